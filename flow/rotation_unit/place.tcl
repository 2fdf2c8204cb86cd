source flow/setup.tcl
source flow/config.tcl
read_stage 4_3_stitched

# DESIGN REPAIR
# Every switching port gets a buffer of its own, and the reset and scan enable, which reach every flop, get
# buffer trees from the fanout limit. The respin's nets keep no buffer.
set_dont_touch [get_nets {rot_mag_high_zero rot_mag_low_zero rot_skip_q}]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "before timing repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
puts "placed"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 4_4_placed
write_def $build/placed.def
