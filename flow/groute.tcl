source flow/setup.tcl
source flow/config.tcl
set clock_tree_built 1
read_stage 5_cts

# GLOBAL ROUTE
# Routes stay on the tracks, so that an overflow shows here rather than in the detailed router
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [expr {$route_overflow_allowed ? "-allow_congestion" : ""}]
route_on_tracks {*}$congestion -verbose -congestion_report_file $build/6_1_congestion.rpt
estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Setup reads worse on the global routes than on the placement, so it is repaired again here, and hold after
# it, each with its margin
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes on the nets whose global routes break the ratio, with a margin for the detailed routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement

# TIMING
estimate_parasitics -global_routing
puts "repaired"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 6_1_groute
