source flow/setup.tcl
source flow/config.tcl
read_stage 4_4_placed
source flow/clock_report.tcl

set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The memories come off the tree while it is built, so that it is balanced over the registers alone, and are
# hung from an earlier point of it afterwards
set clock [$block findNet clk]
set memory_pins {}
foreach iterm [$clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend memory_pins $iterm }
}
foreach iterm $memory_pins { $iterm disconnect }
puts "memory clock pins [llength $memory_pins]"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, and the tree's root wires keep the default rule
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew -apply_ndr none \
    -buf_list $clock_cells
set ::clock_tree_built 1
estimate_parasitics -placement

# MEMORY TAPS
# Each memory gets a buffer of its own at its clock pins, fed from the tree net before any gate whose arrival
# brings the pins closest to the registers' mean latency less the lead. The read paths gain the lead, and the
# write side, whose setup times are negative, pays it.
proc clock_parity {net} {
    set parity 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return $parity }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return -1 }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} { return -1 }
        if {$kind eq "inv"} { set parity [expr {1 - $parity}] }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return -1 }
    }
    return -1
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc place_tap {name net parity output pins x y} {
    set cell [odb::dbInst_create $::block [lindex $::tap_masters $parity] ${name}_tap]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm [expr {$parity ? "Y" : "X"}]] connect $output
    foreach iterm $pins { $iterm connect $output }
    return $cell
}

set registers [lmap pin [all_registers -clock clk -clock_pins] {
    if {[is_block $pin]} continue
    get_property $pin arrival_max_rise
}]
set register_latency [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set memory_target [expr {$register_latency - $macro_clock_lead}]
puts [format "register latency %.3f ns, memory target %.3f ns" $register_latency $memory_target]

set taps {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set parity [clock_parity $net]
    if {$parity < 0} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend taps [list $net $parity [get_property [sta_pin $iterm] arrival_max_rise]]
        }
    }
}
puts "tree nets before any gate [llength $taps]"

# The tree mixes buffers and inverters, and a net that carries the clock inverted feeds an inverter in place
# of the buffer
set tap_masters [list [[ord::get_db] findMaster $macro_tap_buffer] [[ord::get_db] findMaster $macro_tap_inverter]]
set by_macro [dict create]
foreach iterm $memory_pins { dict lappend by_macro [$iterm getInst] $iterm }
# Taps and their nets are numbered, since a memory's name holds brackets that DEF and SPEF would read as a bus
set index 0
dict for {macro pins} $by_macro {
    set name memory_clock_$index
    incr index
    lassign [pin_center [lindex $pins 0]] x y

    # Nets near the pins that arrive early enough for a tap cell and its wire, latest first. Where the tree
    # has none within reach, the reach grows in steps, because the tap's wire is timed with each candidate.
    set near {}
    foreach reach [list $macro_tap_reach [expr {1.5 * $macro_tap_reach}] [expr {2.0 * $macro_tap_reach}]] {
        foreach tap $taps {
            lassign $tap net parity arrival
            if {$arrival > $memory_target - 0.05 || $arrival < $memory_target - 0.7} continue
            if {[llength [$net getITerms]] > $clock_fanout} continue
            set distance 1e12
            foreach iterm [$net getITerms] {
                lassign [pin_center $iterm] px py
                set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
            }
            if {$distance <= [dbu $reach]} { lappend near $tap }
        }
        if {[llength $near]} break
        puts [format "no tree net within %.0f um of %s arrives early enough" $reach [$macro getName]]
    }
    set near [lrange [lsort -real -decreasing -index 2 $near] 0 7]
    if {![llength $near]} { error "no tree net within [expr {2.0 * $macro_tap_reach}] um of [$macro getName] arrives early enough" }

    # Each is tried, and the tap stays on the one that brings the pins nearest the target
    set output [odb::dbNet_create $block $name]
    set best ""
    set best_error 1e9
    foreach entry $near {
        lassign $entry net parity
        set cell [place_tap $name $net $parity $output $pins $x $y]
        estimate_parasitics -placement
        set arrival [get_property [sta_pin [lindex $pins 0]] arrival_max_rise]
        set error [expr {abs($arrival - $memory_target)}]
        if {$error < $best_error} {
            set best $entry
            set best_error $error
            set best_arrival $arrival
        }
        foreach iterm $pins { $iterm disconnect }
        odb::dbInst_destroy $cell
    }
    lassign $best net parity
    set cell [place_tap $name $net $parity $output $pins $x $y]
    puts [format "%s on %s through %s (%s), %.3f ns" [$macro getName] [$net getName] [[$cell getMaster] getName] \
        [$cell getName] $best_arrival]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree_summary

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again before repair. Hold into the memories
# needs a margin, which is kept everywhere.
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
report_clock_tree_summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_cts
