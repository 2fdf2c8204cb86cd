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
set partition_pins {}
foreach iterm [$clock getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] in $partition_masters} {
        lappend partition_pins $iterm
    } else {
        lappend memory_pins $iterm
    }
}
foreach iterm [concat $memory_pins $partition_pins] { $iterm disconnect }
puts "memory clock pins [llength $memory_pins]"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, and the tree's root wires keep the default rule
estimate_parasitics -placement
build_clock_tree $clock_fanout $clock_max_skew $clock_cells
set ::clock_tree_built 1
estimate_parasitics -placement

# MEMORY TAPS
# Each memory gets a buffer of its own at its clock pins, fed from the tree net before any gate whose arrival
# brings the pins nearest its lead on its own capture registers (memory lead in the clock report). A source
# farther than one repeater step is reached through a chain of repeaters. The read paths gain the lead, and
# the write side, whose setup times are negative, pays it.
proc clock_parity {net} {
    set parity 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk" ? $parity : -1}]
        }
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

proc add_cell {master name net output x y} {
    set cell [odb::dbInst_create $::block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    return $cell
}

# The chain runs along x from the source and then along y to the pins, with a repeater at every step
proc place_tap {name source parity output pins x y sx sy} {
    set length [expr {abs($sx - $x) + abs($sy - $y)}]
    set stages [expr {int(ceil($length / double([dbu $::macro_tap_step]))) - 1}]
    set cells {}
    set nets {}
    set net $source
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages + 1)}]
        set run [expr {abs($sx - $x)}]
        if {$along <= $run} {
            set px [expr {round($sx + ($x > $sx ? 1 : -1) * $along)}]
            set py $sy
        } else {
            set px $x
            set py [expr {round($sy + ($y > $sy ? 1 : -1) * ($along - $run))}]
        }
        set wire [odb::dbNet_create $::block ${name}_wire_$stage]
        lappend nets $wire
        lappend cells [add_cell $::chain_master ${name}_repeater_$stage $net $wire $px $py]
        set net $wire
    }
    lappend cells [add_cell [lindex $::tap_masters $parity] ${name}_tap $net $output $x $y]
    foreach iterm $pins { $iterm connect $output }
    return [list $cells $nets]
}

proc remove_tap {built pins} {
    lassign $built cells nets
    foreach iterm $pins { $iterm disconnect }
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach net $nets { odb::dbNet_destroy $net }
}

set taps {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    if {[llength [$net getITerms]] > $clock_fanout} continue
    set parity [clock_parity $net]
    if {$parity < 0} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [pin_center $iterm] sx sy
            lappend taps [list $net $parity [get_property [sta_pin $iterm] arrival_max_rise] $sx $sy]
        }
    }
}
puts "tree nets before any gate [llength $taps]"

# The tree mixes buffers and inverters, and a net that carries the clock inverted feeds an inverter in place
# of the buffer
set tap_masters [list [[ord::get_db] findMaster $macro_tap_buffer] [[ord::get_db] findMaster $macro_tap_inverter]]
set chain_master [[ord::get_db] findMaster $macro_tap_repeater]
set by_macro [dict create]
foreach iterm $memory_pins { dict lappend by_macro [$iterm getInst] $iterm }
# Taps and their nets are numbered, since a memory's name holds brackets that DEF and SPEF would read as a bus
set index 0
dict for {macro pins} $by_macro {
    set name memory_clock_$index
    incr index
    lassign [pin_center [lindex $pins 0]] x y
    set capture [capture_early [$macro getName]]
    set memory_target [expr {$capture - $macro_clock_lead}]

    # Sources are ranked by the arrival that their chain would give, from the tap's and each repeater's
    # delay, and the 40 nearest the target are tried
    set ranked {}
    foreach tap $taps {
        lassign $tap net parity arrival sx sy
        set stages [expr {int(ceil((abs($sx - $x) + abs($sy - $y)) / double([dbu $macro_tap_step]))) - 1}]
        set predicted [expr {$arrival + $macro_tap_delay + max(0, $stages) * $macro_tap_stage_delay}]
        set miss [expr {$predicted > $memory_target ? 2.0 * ($predicted - $memory_target) : $memory_target - $predicted}]
        lappend ranked [list $miss {*}$tap]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 39]

    set output [odb::dbNet_create $block $name]
    set best ""
    set best_error 1e9
    foreach entry $ranked {
        lassign $entry miss net parity arrival sx sy
        set built [place_tap $name $net $parity $output $pins $x $y $sx $sy]
        estimate_parasitics -placement
        set reached [get_property [sta_pin [lindex $pins 0]] arrival_max_rise]
        # A tap that leaves the lead short counts double, since the reads then miss
        set error [expr {$reached > $memory_target ? 2.0 * ($reached - $memory_target) : $memory_target - $reached}]
        if {$error < $best_error} {
            set best $entry
            set best_error $error
            set best_arrival $reached
        }
        remove_tap $built $pins
    }
    lassign $best miss net parity arrival sx sy
    set built [place_tap $name $net $parity $output $pins $x $y $sx $sy]
    puts [format "%s on %s (%.3f ns) through %d cells, %.3f ns for a target of %.3f ns (capture registers %.3f ns)" \
        [$macro getName] [$net getName] $arrival [llength [lindex $built 0]] $best_arrival $memory_target $capture]
}

# PARTITION TAPS
# A partition's clk pin is hung in the same way, aimed at the mean latency of the top's registers less the
# partition's own insertion delay, so that its registers are clocked with the top's
if {[llength $partition_pins]} {
    set latencies {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![is_block $pin]} { lappend latencies [get_property $pin arrival_max_rise] }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set partition_target [expr {$register_mean - $partition_clock_lead}]
}
set index 0
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set name partition_clock_$index
    incr index
    lassign [pin_center $iterm] x y
    set ranked {}
    foreach tap $taps {
        lassign $tap net parity arrival sx sy
        set stages [expr {int(ceil((abs($sx - $x) + abs($sy - $y)) / double([dbu $macro_tap_step]))) - 1}]
        set predicted [expr {$arrival + $macro_tap_delay + max(0, $stages) * $macro_tap_stage_delay}]
        lappend ranked [list [expr {abs($predicted - $partition_target)}] {*}$tap]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 39]
    set output [odb::dbNet_create $block $name]
    set best ""
    set best_error 1e9
    foreach entry $ranked {
        lassign $entry miss net parity arrival sx sy
        set built [place_tap $name $net $parity $output [list $iterm] $x $y $sx $sy]
        estimate_parasitics -placement
        set reached [get_property [sta_pin $iterm] arrival_max_rise]
        set error [expr {abs($reached - $partition_target)}]
        if {$error < $best_error} {
            set best $entry
            set best_error $error
            set best_arrival $reached
        }
        remove_tap $built [list $iterm]
    }
    lassign $best miss net parity arrival sx sy
    set built [place_tap $name $net $parity $output [list $iterm] $x $y $sx $sy]
    puts [format "%s on %s (%.3f ns) through %d cells, %.3f ns for a target of %.3f ns (registers %.3f ns)" \
        [$inst getName] [$net getName] $arrival [llength [lindex $built 0]] $best_arrival $partition_target $register_mean]
}
detailed_placement
estimate_parasitics -placement

# CAPTURE DELAY
# Where no tap gives a memory its lead, its capture registers take their clock through buffers of their own,
# one on each leaf that they share. Each further step puts one trunk buffer ahead of up to eight of the
# buffers before it, fed from the first one's source, so that the delay grows without a chain on every leaf.
# The capture registers' outputs keep the slack that this costs, and hold is repaired after.
proc centroid {iterms} {
    set xs 0
    set ys 0
    foreach iterm $iterms {
        lassign [pin_center $iterm] px py
        incr xs $px
        incr ys $py
    }
    list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
}

set leaf_master [[ord::get_db] findMaster $capture_delay_buffer]
set trunk_master [[ord::get_db] findMaster $capture_trunk_buffer]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partition_masters} continue
    set macro [$inst getName]
    set heads {}
    for {set round 0} {$round < $capture_delay_rounds && [memory_lead $macro] < $macro_clock_lead} {incr round} {
        set added {}
        if {$round == 0} {
            set by_leaf [dict create]
            foreach pin [capture_clock_pins $macro] {
                set iterm [$block findITerm [get_full_name $pin]]
                dict lappend by_leaf [[$iterm getNet] getName] $iterm
            }
            dict for {leaf iterms} $by_leaf {
                set output [odb::dbNet_create $block memory_capture_$index]
                lassign [centroid $iterms] x y
                lappend added [add_cell $leaf_master memory_capture_${index}_buffer [$block findNet $leaf] $output $x $y]
                incr index
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
        } else {
            set inputs [lsort -integer -index 1 [lmap head $heads { list [$head findITerm A] [lindex [pin_center [$head findITerm A]] 0] }]]
            for {set first 0} {$first < [llength $inputs]} {incr first $clock_fanout} {
                set group [lmap entry [lrange $inputs $first [expr {$first + $clock_fanout - 1}]] { lindex $entry 0 }]
                set source [[lindex $group 0] getNet]
                set output [odb::dbNet_create $block memory_capture_$index]
                lassign [centroid $group] x y
                lappend added [add_cell $trunk_master memory_capture_${index}_trunk $source $output $x $y]
                incr index
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
        }
        set heads $added
        detailed_placement
        estimate_parasitics -placement
        puts [format "%s capture registers delayed, step %d through %d buffers, lead %.3f ns" $macro $round \
            [llength $added] [memory_lead $macro]]
    }
}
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
report_slack_from rpt_ready
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_cts
