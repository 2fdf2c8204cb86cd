source flow/setup.tcl
source flow/config.tcl
set clock_tree_built 1
read_stage 6_2_route

# ROUTED TIMING REPAIR
# The last misses after extraction are mended on the routed database: cells are sized or buffered, the nets
# they touch are routed and extracted again, and a round that loses is taken back. The repair extracts at
# nominal capacitance, so it keeps sign-off's 12% of wire capacitance in hand.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed $routed_setup_margin $routed_hold_margin $extraction [expr {$routed_capacitance_share / 10.0}]

# WIRES ROUTED AGAIN
# Sign-off's extraction reads the router's wire of each listed net in two parts, although LVS finds the net
# whole; routed again from its global route, the net extracts whole
set top [[ord::get_db_block] getName]
set names [expr {[dict exists $reroute_nets $top] ? [dict get $reroute_nets $top] : {}}]
if {[llength $names]} {
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "net $name of reroute_nets is not in the layout" }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route
    puts "routed again: [join $names {, }]"
}
check_routes $build/6_3_eco_drc.rpt
check_antennas
write_stage 6_3_eco

# TIMING
extract_corners
puts "repaired"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
