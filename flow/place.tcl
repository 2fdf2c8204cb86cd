source flow/setup.tcl
source flow/config.tcl
read_stage 4_2_stitched

# DESIGN REPAIR
# The scan enable reaches every flop and clock gate, so the fanout limit gives it a buffer tree
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 4_3_placed
write_def $build/placed.def
