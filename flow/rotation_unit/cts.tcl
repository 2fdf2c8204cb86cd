source flow/setup.tcl
source flow/config.tcl
read_stage 4_4_placed

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too. The skew bound keeps the builder from spending skew
# on timing, so that the insertion delay that the top's tree allows for is one figure for every register.
estimate_parasitics -placement
build_clock_tree $clock_fanout $clock_max_skew $clock_cells
set ::clock_tree_built 1
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again before repair
read_constraints
estimate_parasitics -placement
puts "before timing repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
puts "clock tree"
report_clock_latency -clock clk
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_cts
