name,figure,value
ifd,bench_channel_cycles,4993
ifd,bench_channel_cycles_ports,4999
ifd,bench_cycles,341870
ifd,bench_rotation_units,1
ifd,bench_vector_cycles,9
ifd,cell_area_um2,2.23123e+06
ifd,core_area_um2,4.5915e+06
ifd,decomposition_work,4993
ifd,die_area_um2,4.72096e+06
ifd,excepted_endpoints,280
ifd,exceptions,16
ifd,hold_slack_ns,0.040552
ifd,max_delays_ns,9.45
ifd,period_ns,6.45
ifd,power_mw,79.0517
ifd,setup_slack_ns,0.020285
ifd,synth_cells,126508
ifd,timed_endpoints,58164
ifd,wire_length_um,9.7267e+06
ifd_eco,bench_channel_cycles,4993
ifd_eco,bench_channel_cycles_ports,4999
ifd_eco,bench_cycles,341870
ifd_eco,bench_rotation_units,1
ifd_eco,bench_vector_cycles,9
ifd_eco,cell_area_um2,2.23123e+06
ifd_eco,core_area_um2,4.5915e+06
ifd_eco,decomposition_work,4993
ifd_eco,die_area_um2,4.72096e+06
ifd_eco,excepted_endpoints,280
ifd_eco,exceptions,16
ifd_eco,hold_slack_ns,0.041897
ifd_eco,max_delays_ns,9.45
ifd_eco,period_ns,6.45
ifd_eco,power_mw,79.0619
ifd_eco,setup_slack_ns,0.02397
ifd_eco,synth_cells,126116
ifd_eco,timed_endpoints,58166
ifd_eco,wire_length_um,9.73459e+06
