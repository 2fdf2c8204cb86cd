set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# ONE CORNER
# Each view is written in a session that holds only its own corner's Liberty. With both corners loaded, the fast
# view took the slow corner's minimum period.
set libraries {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
    if {[file exists $platform/lib/${master}_$memories.lib]} {
        read_liberty $platform/lib/${master}_$memories.lib
    } else {
        read_liberty $kit/sg13g2_sram/lib/${master}_$memories.lib
    }
}

# ROUTED DESIGN
read_db $build/6_4_final.odb
read_spef $views/ifd_$corner.spef

# The constraints' port budgets follow the built tree, and the clocks are propagated through it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name ifd_$corner -cell_name ifd $views/ifd_$corner.lib
