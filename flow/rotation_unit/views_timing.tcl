set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# ONE CORNER
# Each view is written in a session that holds only its own corner's Liberty. With both corners loaded, the fast
# view took the slow corner's minimum period.
set libraries {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
lassign [dict get $libraries $corner] cells
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib

# ROUTED DESIGN
read_db $build/6_4_final.odb
read_spef $views/ifd_rotation_unit_$corner.spef

# The constraints' port budgets follow the built tree, and the clocks are propagated through it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name ifd_rotation_unit_$corner -cell_name ifd_rotation_unit $views/ifd_rotation_unit_$corner.lib
