source flow/setup.tcl
source flow/config.tcl
source flow/clock_report.tcl
set clock_tree_built 1
read_stage 6_3_eco

# FILL
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b) beside their neighbours
filler_placement $fill_cells
global_connect
check_placement
check_routes $build/6_4_final_drc.rpt
check_antennas

# FINAL VIEWS
write_db $build/6_4_final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# TIMING
# The port budgets count from a register near the mean clock arrival. Read with the stage, before any
# extraction, they take one whose latency without wires is near the mean, so they are read again once the
# extraction is loaded.
extract_corners
read_constraints
puts "final"
report_clock_tree_summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_slack_from rpt_ready
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
