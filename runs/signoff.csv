name,figure,value
ifd,bench_channel_cycles,6225
ifd,bench_channel_cycles_ports,6231
ifd,bench_cycles,371481
ifd,bench_rotation_units,1
ifd,bench_vector_cycles,9
ifd,cell_area_um2,2.24143e+06
ifd,core_area_um2,4.5915e+06
ifd,decomposition_work,6225
ifd,die_area_um2,4.72096e+06
ifd,excepted_endpoints,280
ifd,exceptions,16
ifd,hold_slack_ns,0.057151
ifd,max_delays_ns,8.88
ifd,period_ns,5.88
ifd,power_mw,82.7964
ifd,setup_slack_ns,0.068107
ifd,synth_cells,122556
ifd,timed_endpoints,59112
ifd,wire_length_um,9.46036e+06
ifd_eco,bench_channel_cycles,6225
ifd_eco,bench_channel_cycles_ports,6231
ifd_eco,bench_cycles,371481
ifd_eco,bench_rotation_units,1
ifd_eco,bench_vector_cycles,9
ifd_eco,cell_area_um2,2.24143e+06
ifd_eco,core_area_um2,4.5915e+06
ifd_eco,decomposition_work,6225
ifd_eco,die_area_um2,4.72096e+06
ifd_eco,excepted_endpoints,280
ifd_eco,exceptions,16
ifd_eco,hold_slack_ns,0.057212
ifd_eco,max_delays_ns,8.88
ifd_eco,period_ns,5.88
ifd_eco,power_mw,82.8046
ifd_eco,setup_slack_ns,0.045839
ifd_eco,synth_cells,122587
ifd_eco,timed_endpoints,59114
ifd_eco,wire_length_um,9.46653e+06
ifd_rotation_unit,bench_channel_cycles,2529
ifd_rotation_unit,bench_channel_cycles_ports,2535
ifd_rotation_unit,bench_cycles,172134
ifd_rotation_unit,bench_rotation_units,2
ifd_rotation_unit,bench_vector_cycles,9
ifd_rotation_unit,cell_area_um2,543866
ifd_rotation_unit,core_area_um2,778203
ifd_rotation_unit,die_area_um2,837817
ifd_rotation_unit,excepted_endpoints,0
ifd_rotation_unit,exceptions,2
ifd_rotation_unit,hold_slack_ns,0.100077
ifd_rotation_unit,period_ns,5.88
ifd_rotation_unit,power_mw,12.1541
ifd_rotation_unit,setup_slack_ns,0.096648
ifd_rotation_unit,synth_cells,40427
ifd_rotation_unit,timed_endpoints,5632
ifd_rotation_unit,wire_length_um,1.73175e+06
ifd_rotation_unit_eco,bench_channel_cycles,2529
ifd_rotation_unit_eco,bench_channel_cycles_ports,2535
ifd_rotation_unit_eco,bench_cycles,172134
ifd_rotation_unit_eco,bench_rotation_units,2
ifd_rotation_unit_eco,bench_vector_cycles,9
ifd_rotation_unit_eco,cell_area_um2,543866
ifd_rotation_unit_eco,core_area_um2,778203
ifd_rotation_unit_eco,die_area_um2,837817
ifd_rotation_unit_eco,excepted_endpoints,0
ifd_rotation_unit_eco,exceptions,2
ifd_rotation_unit_eco,hold_slack_ns,0.100086
ifd_rotation_unit_eco,period_ns,5.88
ifd_rotation_unit_eco,power_mw,12.1547
ifd_rotation_unit_eco,setup_slack_ns,0.096647
ifd_rotation_unit_eco,synth_cells,40193
ifd_rotation_unit_eco,timed_endpoints,5632
ifd_rotation_unit_eco,wire_length_um,1.73285e+06
