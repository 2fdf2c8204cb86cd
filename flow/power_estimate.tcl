set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set activity_file $::env(ACTIVITY)
set activity_scope ifd_power_tb/bench/dut
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set core_period 5.88
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Below this share of annotated register outputs the figures would rest on default activity, so the run stops
set least_register_share 0.95

# TYPICAL CORNER
# Sign-off reads power at the kit's typical corner, with the platform's view of a memory where it has one
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    set view $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $view]} { set view $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    read_liberty $view
}

read_db $build/$stage.odb
read_sdc $::env(SDC_FILE)
set period [get_property [get_clocks clk] period]
if {abs($period - $core_period) > 1e-6} { error "clk has a period of $period ns, not $core_period ns" }

set block [ord::get_db_block]

# CLOCK NETWORK
# Traced from each clock port through buffers, inverters and gating cells. A register is gated when a gating
# cell lies between it and the port.
set tree_cells [dict create]
set gate_cells [dict create]
set register_gated [dict create]
set clock_nets [dict create]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set front [list [list [[$block findBTerm [get_full_name $port]] getNet] 0]]
        while {[llength $front]} {
            set next {}
            foreach entry $front {
                lassign $entry net gated
                if {[dict exists $clock_nets [$net getName]]} continue
                dict set clock_nets [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set name [$inst getName]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^sg13g2_s?lgcp_} $master]} {
                        dict set gate_cells $name 1
                        lappend next [list [[$inst findITerm GCLK] getNet] 1]
                    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                        dict set tree_cells $name 1
                        set output [expr {[regexp {^sg13g2_inv_} $master] ? "Y" : "X"}]
                        lappend next [list [[$inst findITerm $output] getNet] $gated]
                    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                        dict set register_gated $name $gated
                    }
                }
            }
            set front [lsearch -all -inline -not -exact $next {NULL *}]
        }
    }
}
puts [format "clock network: %d tree cells, %d gating cells, %d clocked cells" [dict size $tree_cells] \
    [dict size $gate_cells] [dict size $register_gated]]

# PARASITICS
# A routed stage is extracted, an earlier one estimated from placement. The clocks are propagated once a tree
# is built, so that the registers see its slews.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(POWER_DIR)/power_$stage.spef
    read_spef $::env(POWER_DIR)/power_$stage.spef
    file delete $::env(POWER_DIR)/power_$stage.spef
    puts "parasitics: extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
if {[dict size $tree_cells]} {
    set_propagated_clock [all_clocks]
}

# ACTIVITY
# The workload's toggle counts are kept per RTL signal. Synthesis names a flop's output net after its signal,
# with the hierarchy joined by dots, so each signal whose net survives gives its activity to that net's driver.
# The tool's own SAIF reader matches only the ports of a flat netlist, so the file is read here.
if {![file readable $activity_file]} { error "no activity file $activity_file" }
set handle [open $activity_file]
set levels {}
set duration 0
set timescale 0
set line_number 0
set annotated [dict create]
set net_activity [dict create]
set wrapper_ports {read_data {u_macro A_DOUT} enable {u_cell GATE}}
set signals 0
set unknown 0
while {[gets $handle line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {[regexp {^\((\S+)((?: \([A-Z0-9]+ \d+\))+)\)$} $text -> signal counts]} {
        if {[lindex $levels end] ne "NET"} { error "line $line_number of $activity_file is a signal outside a NET list" }
        if {$duration == 0 || $timescale == 0} { error "$activity_file gives no timescale or duration before its signals" }
        set path [lmap level $levels { regsub -all {\\(.)} $level {\1} }]
        set scope [join [lrange $path 1 end-1] /]
        if {$scope ne $activity_scope && ![string match $activity_scope/* $scope]} continue
        incr signals
        set values [dict create]
        foreach {-> key value} [regexp -all -inline {\(([A-Z0-9]+) (\d+)\)} $counts] { dict set values $key $value }
        # A signal that stays unknown never toggles, as a register that the workload never loads holds its
        # start value in a two-state run
        set high [dict get $values T1]
        set known [expr {[dict get $values T0] + $high}]
        set duty [expr {$known ? double($high) / $known : 0.5}]
        if {$known == 0} { incr unknown }
        set inside [lrange $path [expr {[llength [split $activity_scope /]] + 1}] end-1]
        set name [join [concat $inside [list [regsub -all {\\(.)} $signal {\1}]]] .]
        # Synthesis drops the index of a one-bit vector, and the simulator that of an array of one element
        set net "NULL"
        foreach candidate [list $name [regsub {\[0\]$} $name {}] [regsub {(\[\d+\])$} $name {[0]\1}]] {
            if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $candidate]] }
            if {$net eq "NULL"} { set net [$block findNet $candidate] }
        }
        # Synthesis names the nets at a kit cell afresh, so the port of its wrapper gives them
        if {$net eq "NULL" && [regexp {^([a-z_]+)(\[\d+\])?$} [lindex [split $name .] end] -> port bit] &&
                [dict exists $wrapper_ports $port]} {
            lassign [dict get $wrapper_ports $port] child pin
            set cell [$block findInst [string map {[ \\[ ] \\]} [join [concat $inside [list $child]] .]]]
            if {$cell ne "NULL" && [set iterm [$cell findITerm $pin$bit]] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        set density [expr {[dict get $values TC] / ($duration * $timescale / 1e-9)}]

        # The driver takes the activity, and so does each driver before it through buffers and inverters that
        # the layout added, as at a flop that feeds a port. The clocks keep their own.
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
                dict set annotated [$bterm getName] 1
                dict set net_activity $net [list [expr {$density * $core_period}] $duty]
            }
        }
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm; break }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set pin [get_full_name [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
            if {[dict exists $annotated $pin]} break
            set_power_activity -pins [get_pins [$inst getName]/[[$driver getMTerm] getName]] -density $density -duty $duty
            dict set annotated $pin 1
            dict set net_activity $net [list [expr {$density * $core_period}] $duty]
            set net "NULL"
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] && ![regexp {^_\d+_$|\.} [$inst getName]]} {
                set net [[$inst findITerm A] getNet]
                if {$kind eq "inv"} { set duty [expr {1.0 - $duty}] }
            }
        }
    } elseif {[regexp {^\((INSTANCE|NET|SAIFILE)(?: (\S+))?$} $text -> kind name]} {
        lappend levels [expr {$kind eq "INSTANCE" ? $name : $kind}]
    } elseif {$text eq ")"} {
        if {![llength $levels]} { error "line $line_number of $activity_file closes more levels than it opens" }
        set levels [lrange $levels 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $text -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (1|10|100) (fs|ps|ns|us)\)$} $text -> multiplier unit]} {
        set timescale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|VENDOR|DATE|DIVIDER)\M.*\)$} $text]} {
    } elseif {$text ne ""} {
        error "line $line_number of $activity_file is not read: $text"
    }
}
close $handle
if {[llength $levels]} { error "$activity_file ends inside [join $levels /]" }
if {$timescale == 0 || $duration == 0} { error "$activity_file gives no timescale or duration" }
puts [format "activity: %s, %.1f us, %d signals under %s, %d never known, %d drivers annotated" \
    $activity_file [expr {$duration * $timescale * 1e6}] $signals $activity_scope $unknown [dict size $annotated]]
if {![dict size $annotated]} { error "the activity in $activity_file matches no pin of $stage" }

# ANNOTATION CHECK
# The design's own flops must take their activity from the workload, or the figures would rest on the tool's
# defaults. Spare flops are tied off and have no signal in the RTL.
set registers 0
set registers_annotated 0
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[string match spare_* $name] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    incr registers
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[dict exists $annotated [get_full_name $pin]]} { incr registers_annotated; break }
    }
}
set memory_outputs 0
set memory_annotated 0
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
        incr memory_outputs
        if {[dict exists $annotated [get_full_name $pin]]} { incr memory_annotated }
    }
}
set register_share [expr {$registers ? double($registers_annotated) / $registers : 0.0}]
puts [format "annotated register outputs: %d of %d (%.1f%%), memory outputs: %d of %d" \
    $registers_annotated $registers [expr {100.0 * $register_share}] $memory_annotated $memory_outputs]
if {$register_share < $least_register_share} {
    error [format "only %.1f%% of the register outputs of %s match the activity in %s, fewer than %.0f%%" \
        [expr {100.0 * $register_share}] $stage $activity_file [expr {100.0 * $least_register_share}]]
}

# ZERO-DELAY ACTIVITY
# The tool spreads activity through logic by transition density, which adds the input rates at every XOR and
# so gives the accumulators' carry chains tens of transitions a cycle at the register inputs, where the
# workload's zero-delay run has at most one. The logic between the annotated registers is therefore evaluated
# here cycle by cycle. A net is a two-state signal with its high share and its chance of changing in a core
# cycle, the inputs of a cell are taken as independent, and the output changes when the cell's function differs
# between two successive input vectors. The clock network keeps the tool's own propagation through the gates.
set registers_and_gates [dict create]
foreach cell [all_registers -cells] { dict set registers_and_gates [[sta::sta_to_db_inst $cell] getName] 1 }

# Pin directions and functions of the cells, from the Liberty itself, since OpenROAD gives no function property
set pins_of [dict create]
set handle [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell_name]} {
        dict set pins_of $cell_name {}
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin_name]} {
        dict set pins_of $cell_name $pin_name {direction "" function ""}
    } elseif {[regexp {^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
        dict set pins_of $cell_name $pin_name $key $value
    }
}
close $handle

proc cell_model {master} {
    global models pins_of
    if {[dict exists $models $master]} { return [dict get $models $master] }
    if {![dict exists $pins_of $master]} { error "$master is not in the cells' Liberty" }
    set inputs {}
    set outputs {}
    dict for {pin_name pin} [dict get $pins_of $master] {
        switch [dict get $pin direction] {
            input { lappend inputs $pin_name }
            output { lappend outputs $pin_name [dict get $pin function] }
        }
    }
    set model [list $inputs]
    foreach {output function} $outputs {
        if {$function eq ""} { error "$master/$output has no function in the Liberty" }
        set expression [string map {* && + ||} [regsub -all {\m[A-Za-z_]\w*\M} $function {$value(&)}]]
        set ones {}
        for {set vector 0} {$vector < (1 << [llength $inputs])} {incr vector} {
            foreach input $inputs bit [lrange [split [format %016b $vector] ""] end-[expr {[llength $inputs] - 1}] end] {
                set value($input) $bit
            }
            if {[expr $expression]} { lappend ones $vector }
        }
        lappend model $output $ones
    }
    dict set models $master $model
    return $model
}
set models [dict create]

# Cells, their input nets and the cells that drive those nets
set logic {}
set waiting [dict create]
set readers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $registers_and_gates $name] || [dict exists $tree_cells $name] ||
        [dict exists $gate_cells $name]} continue
    if {[get_lib_cells -quiet [$master getName]] eq ""} continue
    if {![llength [lsearch -all -inline -not [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 0]]} continue
    lappend logic $inst
    dict set waiting $inst 0
}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [dict exists $waiting [$driver getInst]]} {
                dict incr waiting $inst
                dict lappend readers [$driver getInst] $inst
            }
        }
    }
}

# Nets that no annotated or evaluated driver gives take the tool's own figure
proc net_value {net} {
    global net_activity core_period
    if {[dict exists $net_activity $net]} { return [dict get $net_activity $net] }
    set value {0.0 0.0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] activity] density duty
            set value [list [expr {$density * 1e-9 * $core_period}] $duty]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [get_property [get_ports [$bterm getName]] activity] density duty
            set value [list [expr {$density * 1e-9 * $core_period}] $duty]
        }
    }
    dict set net_activity $net $value
    return $value
}

set ready [lmap inst $logic { if {[dict get $waiting $inst]} continue; set inst }]
set evaluated {}
while {[llength $ready]} {
    set next {}
    foreach inst $ready {
        set model [cell_model [[$inst getMaster] getName]]
        set joint {}
        set high {}
        foreach input [lindex $model 0] {
            set iterm [$inst findITerm $input]
            set net [$iterm getNet]
            lassign [expr {$net eq "NULL" ? {0.0 0.0} : [net_value $net]}] toggles duty
            set toggles [expr {min($toggles, 2.0 * min($duty, 1.0 - $duty))}]
            lappend joint [list [expr {1.0 - $duty - $toggles / 2}] [expr {$toggles / 2}] [expr {$toggles / 2}] \
                [expr {$duty - $toggles / 2}]]
            lappend high $duty
        }
        set count [llength $high]
        foreach {output ones} [lrange $model 1 end] {
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || [dict exists $net_activity $net]} continue

            # Share high, and the chance that two successive vectors both give a one
            set duty 0.0
            foreach vector $ones {
                set product 1.0
                for {set index 0} {$index < $count} {incr index} {
                    set bit [expr {($vector >> ($count - 1 - $index)) & 1}]
                    set share [lindex $high $index]
                    set product [expr {$product * ($bit ? $share : 1.0 - $share)}]
                }
                set duty [expr {$duty + $product}]
            }
            set both 0.0
            foreach before $ones {
                foreach after $ones {
                    set product 1.0
                    for {set index 0} {$index < $count && $product > 0.0} {incr index} {
                        set shift [expr {$count - 1 - $index}]
                        set code [expr {((($before >> $shift) & 1) << 1) | (($after >> $shift) & 1)}]
                        set product [expr {$product * [lindex $joint $index $code]}]
                    }
                    set both [expr {$both + $product}]
                }
            }
            set duty [expr {min(1.0, max(0.0, $duty))}]
            set toggles [expr {max(0.0, 2.0 * ($duty - $both))}]
            dict set net_activity $net [list $toggles $duty]
            lappend evaluated [list [$inst getName]/$output $toggles $duty]
        }
        if {[dict exists $readers $inst]} {
            foreach reader [dict get $readers $inst] {
                dict incr waiting $reader -1
                if {[dict get $waiting $reader] == 0} { lappend next $reader }
            }
        }
        dict unset waiting $inst
    }
    set ready $next
}
set looped [llength [lmap {inst count} $waiting { if {$count == 0} continue; set inst }]]
if {$looped} { error "$looped logic cells of $stage lie on combinational loops, which the cycle model cannot order" }
foreach entry $evaluated {
    lassign $entry pin toggles duty
    set_power_activity -pins [get_pins $pin] -density [expr {$toggles / $core_period}] -duty $duty
}
puts [format "logic evaluated cycle by cycle: %d cells, %d outputs" [llength $logic] [llength $evaluated]]

# POWER BY GROUP
report_power -digits 3
set groups [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro} {
    puts [format "%-14s %8.2f mW" $group [expr {1e3 * [lindex $groups 3]}]]
    set groups [lrange $groups 4 end]
}

# POWER BY CLASS AND UNIT
# A cell's unit is the top-level instance that its name starts with. Synthesis and the layout name the cells
# that they make without one, so such a cell takes the unit that most of its neighbours have, over nets of 32
# pins or fewer, one net further in each round.
set unit [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^([^.]+)\.} $name -> prefix]} { dict set unit $name [regsub -all {\\} $prefix {}] }
}
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    set members [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    if {[llength $members] < 2 || [llength $members] > 32} continue
    foreach member $members { dict lappend neighbours $member {*}$members }
}
set front [lsearch -all -inline -not [dict keys $neighbours] spare_*]
while {[llength $front]} {
    set found [dict create]
    foreach name $front {
        if {[dict exists $unit $name] || [dict exists $tree_cells $name] || [string match spare_* $name]} continue
        set votes [dict create]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $unit $other]} { dict incr votes [dict get $unit $other] }
        }
        if {[dict size $votes]} {
            dict set found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    set front {}
    dict for {name value} $found {
        dict set unit $name $value
        lappend front {*}[dict get $neighbours $name]
    }
    set front [lsort -unique $front]
}

# UNITS INSIDE A UNIT
# POWER_SCOPES may name instances inside a top-level unit (u_jacobi.u_store, say), which then count apart from
# the rest of that unit. The top-level units stay as above: only the cells of a scope's own top-level unit vote
# again, among neighbours of that unit, and the clock tree below a scope's gating cells counts with the scope.
set scopes [expr {[info exists ::env(POWER_SCOPES)] ? $::env(POWER_SCOPES) : {}}]
if {[llength $scopes]} {
    set scope_parents [lsort -unique [lmap scope $scopes { lindex [split $scope .] 0 }]]
    set scope_of [dict create]
    dict for {name value} $unit {
        if {$value ni $scope_parents} continue
        set plain [regsub -all {\\} $name {}]
        if {[string first $value. $plain] != 0} continue
        set found $value
        foreach scope $scopes {
            if {[string first $scope. $plain] == 0 && [string length $scope] > [string length $found]} { set found $scope }
        }
        dict set scope_of $name $found
    }
    foreach scope $scopes {
        if {[lsearch -exact [dict values $scope_of] $scope] < 0} { error "POWER_SCOPES: no cell of $stage lies in $scope" }
    }

    set front [lmap name [dict keys $unit] {
        if {[dict get $unit $name] ni $scope_parents || [dict exists $scope_of $name]} continue
        set name
    }]
    while {[llength $front]} {
        set found [dict create]
        foreach name $front {
            if {[dict exists $scope_of $name] || ![dict exists $neighbours $name]} continue
            set votes [dict create]
            foreach other [dict get $neighbours $name] {
                if {[dict exists $scope_of $other] && [dict get $unit $other] eq [dict get $unit $name]} {
                    dict incr votes [dict get $scope_of $other]
                }
            }
            if {[dict size $votes]} {
                dict set found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        set front {}
        dict for {name value} $found {
            dict set scope_of $name $value
            foreach other [dict get $neighbours $name] {
                if {[dict exists $unit $other] && [dict get $unit $other] eq [dict get $unit $name]} { lappend front $other }
            }
        }
        set front [lsort -unique $front]
    }
    dict for {name value} $scope_of { dict set unit $name $value }

    set scope_tree [dict create]
    foreach gate [dict keys $gate_cells] {
        if {![dict exists $scope_of $gate] || [dict get $scope_of $gate] ni $scopes} continue
        set front [list [[[$block findInst $gate] findITerm GCLK] getNet]]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || ![dict exists $tree_cells [$inst getName]]} continue
                    dict set scope_tree [$inst getName] [dict get $scope_of $gate]
                    set output [expr {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]] ? "Y" : "X"}]
                    lappend next [[$inst findITerm $output] getNet]
                }
            }
            set front [lsearch -all -inline -not -exact $next NULL]
        }
    }
    puts [format "scopes: %s, %d cells, %d clock tree cells below their gates" [join $scopes " "] \
        [llength [lmap {name value} $scope_of { if {$value ni $scopes} continue; set name }]] [dict size $scope_tree]]
}

set report [open $::env(POWER_DIR)/power_$stage.tsv w]
puts $report "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set classes [dict create]
set units [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [get_property $cell ref_name]
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} {
        set class "fill and antenna cells"
    } elseif {[dict exists $gate_cells $name]} {
        set class "clock gates"
    } elseif {[dict exists $tree_cells $name]} {
        set class "clock tree"
    } elseif {[string match spare_* $name]} {
        set class "spare cells"
    } elseif {[lsearch -exact $macro_masters $master] >= 0} {
        set class "memories"
    } elseif {[dict exists $register_gated $name]} {
        set class [expr {[dict get $register_gated $name] ? "flops, gated" : "flops, ungated"}]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![regexp {^_\d+_$|\.} $name]} {
        set class "repair buffers"
    } else {
        set class "other logic"
    }
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set watts [lindex $power 3]
    if {$class eq "clock tree" && [llength $scopes] && [dict exists $scope_tree $name]} {
        set cell_unit "(clock tree of [dict get $scope_tree $name])"
    } elseif {$class in {"clock tree" "spare cells" "fill and antenna cells"}} {
        set cell_unit "($class)"
    } elseif {[dict exists $unit $name]} {
        set cell_unit [dict get $unit $name]
    } else {
        set cell_unit "(no unit)"
    }
    puts $report [join [concat [list [get_full_name $cell] $master $class $cell_unit] $power] \t]

    if {![dict exists $classes $class]} { dict set classes $class {0 0.0} }
    lassign [dict get $classes $class] count sum
    dict set classes $class [list [incr count] [expr {$sum + $watts}]]

    if {![dict exists $units $cell_unit]} { dict set units $cell_unit {0 0.0 0.0 0.0} }
    lassign [dict get $units $cell_unit] count flops memories other
    switch -glob -- $class {
        flops* { set flops [expr {$flops + $watts}] }
        memories { set memories [expr {$memories + $watts}] }
        default { set other [expr {$other + $watts}] }
    }
    dict set units $cell_unit [list [incr count] $flops $memories $other]
}
close $report

puts [format "\n%-22s %8s %9s" class cells mW]
foreach class {"flops, gated" "flops, ungated" "clock gates" "clock tree" memories "repair buffers" "other logic"
        "spare cells" "fill and antenna cells"} {
    lassign [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 0.0}}] count watts
    puts [format "%-22s %8d %9.2f" $class $count [expr {1e3 * $watts}]]
}

puts [format "\n%-22s %8s %9s %9s %9s %9s" unit cells flops memories other total]
foreach cell_unit [lsort -dictionary [dict keys $units]] {
    lassign [dict get $units $cell_unit] count flops memories other
    puts [format "%-22s %8d %9.2f %9.2f %9.2f %9.2f" $cell_unit $count [expr {1e3 * $flops}] \
        [expr {1e3 * $memories}] [expr {1e3 * $other}] [expr {1e3 * ($flops + $memories + $other)}]]
}
