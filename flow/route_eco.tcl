source flow/setup.tcl
source flow/config.tcl
set clock_tree_built 1
read_stage 6_2_route

# ROUTED TIMING REPAIR
# The last misses after extraction are mended on the routed database: cells are sized or buffered, the nets
# they touch are routed and extracted again, and a round that loses is taken back. The repair extracts at
# nominal capacitance, so it keeps sign-off's 12% of wire capacitance in hand.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args $extraction \
    -fill_share [expr {$routed_capacitance_share / 10.0}]
detailed_route -check_only -output_drc $build/6_3_eco_drc.rpt
check_antennas
write_stage 6_3_eco

# TIMING
extract_corners
puts "repaired"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
