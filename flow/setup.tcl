set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# TOOL HOOKS
# The steps that the layout tool does with commands or options of its own are procedures in the file that
# LAYOUT_HOOKS names: build_clock_tree, route_on_tracks, route_with_bridges, check_routes and repair_routed
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "LAYOUT_HOOKS names no file of layout hooks"
}
source $::env(LAYOUT_HOOKS)

# VIEWS
# Sign-off reads the platform's views of the cells, and of a memory where the platform has one, so the layout
# is made with the same
proc platform_view {folder file} {
    if {[file exists $::platform/$folder/$file]} { return $::platform/$folder/$file }
    return $::kit/sg13g2_sram/$folder/$file
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters { platform_view lef $master.lef }]

# Both corners that sign-off times. The memories have their fast view at -55 C.
set corners {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C}
define_corners {*}[lmap {name cells memories} $corners { set name }]
foreach {name cells memories} $corners {
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $macro_masters {
        read_liberty -corner $name [platform_view lib ${master}_$memories.lib]
    }
    # A hardened partition's own view of the corner
    if {[info exists ::env(PARTITION_VIEWS)]} {
        read_liberty -corner $name $::env(PARTITION_VIEWS)/ifd_rotation_unit_$name.lib
    }
}

# Gating cells and latches stay where the RTL put them, and scan flops come from the swap alone
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# The flow leaves the test controls free: repair then buffers the scan enable like any other net, and the
# shift paths get their hold repair. Sign-off holds them by each mode's case analysis.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en scan_mode}]
    source $::platform/setRC.tcl
    kit_via_resistance
    level_wire_rc
}

# PARASITICS
# Sign-off takes the cuts' resistance from the technology LEF, ten times what the platform's estimates give
# Via1 to Via4, and spreads the extracted capacitance by 12% up at the slow corner and down at the fast one.
# The flow does the same, so that its routed slack is sign-off's.
proc kit_via_resistance {} {
    foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
}

# A level may replace the platform's wire estimates by its own (estimate_rc in its settings), fitted to its
# routed extraction at nominal. The slow corner then takes 12% more capacitance and the fast one 12% less, as
# the extraction does.
proc level_wire_rc {} {
    if {![info exists ::estimate_rc] || ![dict size $::estimate_rc]} return
    foreach {corner scale} {slow 1.12 fast 0.88} {
        dict for {layer rc} [dict get $::estimate_rc layers] {
            lassign $rc ohms femtofarads
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms / 1000.0}] \
                -capacitance [expr {$femtofarads / 1000.0 * $scale}]
        }
        foreach kind {signal clock} {
            lassign [dict get $::estimate_rc $kind] ohms femtofarads
            set_wire_rc -corner $corner -$kind -resistance [expr {$ohms / 1000.0}] \
                -capacitance [expr {$femtofarads / 1000.0 * $scale}]
        }
    }
}

proc extract_corners {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/extracted.spef
    set file [open $::build/extracted.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $::build/extracted_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $::build/extracted_$corner.spef
    }
    file delete $::build/extracted.spef
}

proc read_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc report_slack_from {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "no timed path from $port" }
    puts [format "slack from %s %.3f" $port [get_property [lindex $paths 0] slack]]
}
