source flow/setup.tcl
source flow/config.tcl
set clock_tree_built 1
read_stage 6_1_groute

# DETAILED ROUTE
detailed_route -output_drc $build/6_2_route_drc.rpt
check_antennas

# The database is written before extraction, which drops the router's patches
write_stage 6_2_route

# TIMING
extract_corners
puts "routed"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
