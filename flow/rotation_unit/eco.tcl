source flow/setup.tcl
source flow/config.tcl
source flow/clock_report.tcl
set clock_tree_built 1
set start_time [clock seconds]
read_db $::env(ECO_BASE)
read_constraints
set block [ord::get_db_block]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the base layout" }
    return $net
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc between {a b share} {
    list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
}

proc point_text {point} {
    format "%.1f %.1f" {*}$point
}

# ROTATION SKIP NETS
# Inside the partition the control bit arrives on the skip_enable pin, which the base reads nowhere. The gate
# that joins the two zero tests on the way to rot_skip_q has its pin on the low half moved to the OR with the
# bit, as in the one-unit respin.
set enable [find_net skip_enable]
if {[llength [$enable getITerms]]} { error "skip_enable already has loads in the base layout" }
set enable_point [center [[lindex [$enable getBTerms] 0] getBBox]]
set low [find_net rot_mag_low_zero]
set high [find_net rot_mag_high_zero]
set zero_pins {}
foreach iterm [$low getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] eq $high} { lappend zero_pins $iterm }
    }
}
if {[llength $zero_pins] != 1} { error "[llength $zero_pins] gates join both zero tests" }
set zero_pin [lindex $zero_pins 0]
set zero_master [[[$zero_pin getInst] getMaster] getName]
if {![regexp {^sg13g2_n?and[234]_} $zero_master]} { error "the zero tests meet in $zero_master" }
set zero_point [center [[$zero_pin getInst] getBBox]]
set skip_flop [[driver [find_net rot_skip_q]] getInst]
puts "zero test [pin_name $zero_pin] ($zero_master) at [point_text $zero_point], skip_enable pin at [point_text $enable_point]"

# GATE PLAN
# The skip lines of the one-unit respin's plan, with the unit's nets under the same labels
set nets [dict create skip_enable $enable low_zero $low]
set gates {}
set file [open flow/eco_gates.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set inputs [lassign $line change gate kind output]
    if {$change ne "skip"} continue
    lappend gates $gate
    set gate_kind($gate) $kind
    set gate_output($gate) $output
    set gate_inputs($gate) $inputs
}
close $file
if {[llength $gates] != 3} { error "the plan has [llength $gates] rotation skip gates, not 3" }
set moved_label low_or_enable

# SPARE CELLS
# A spare is free while its output is open and its inputs hang on tie cells
proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp {^spare_\d+_tie(lo|hi)_net_\d+$} [$net getName]]}
}

foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> spare_kind]} continue
    if {$spare_kind in {tielo tiehi flop}} continue
    if {[[output_pin $inst] getNet] ne "NULL"} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_tie $iterm]} { set tied 0 }
    }
    if {$tied} { lappend free($spare_kind) $inst }
}
foreach spare_kind [lsort [array names free]] {
    puts "free spares $spare_kind [llength $free($spare_kind)]"
}

proc take_spare {kind point} {
    set best ""
    set best_distance 1e9
    foreach inst $::free($kind) {
        set spare_distance [distance [center [$inst getBBox]] $point]
        if {$spare_distance < $best_distance} {
            set best $inst
            set best_distance $spare_distance
        }
    }
    if {$best eq ""} { error "no free spare $kind left" }
    set ::free($kind) [lsearch -all -inline -not -exact $::free($kind) $best]
    return $best
}

# Every gate of the change goes beside the zero test, the output gate first
foreach gate [lreverse $gates] {
    set spare($gate) [take_spare $gate_kind($gate) $zero_point]
    set place($gate) [center [$spare($gate) getBBox]]
}

# REPEATERS
# The one-unit respin's rule: a connection longer than the drive reach starts with a spare buffer beside its
# driver and takes another each span. Only the bit's wire from the pin edge is that long.
set drive_reach 300.0
set buffer_span 600.0
set change_limit 30
set enable_gate ""
foreach gate $gates {
    if {"skip_enable" in $gate_inputs($gate)} { set enable_gate $gate }
}
set length [distance $enable_point $place($enable_gate)]
set steps [expr {$length <= $drive_reach ? 0 : int(ceil($length / $buffer_span))}]
set previous skip_enable
for {set step 0} {$step < $steps} {incr step} {
    set buffer enable_buffer$step
    set spare($buffer) [take_spare $spare_repeater [between $enable_point $place($enable_gate) [expr {double($step) / $steps}]]]
    set place($buffer) [center [$spare($buffer) getBBox]]
    set gate_kind($buffer) $spare_repeater
    set gate_output($buffer) skip_enable_$step
    set gate_inputs($buffer) [list $previous]
    lappend gates $buffer
    set previous skip_enable_$step
}
set gate_inputs($enable_gate) [lmap label $gate_inputs($enable_gate) { expr {$label eq "skip_enable" ? $previous : $label} }]
puts [format "skip_enable wire %.0f um to %s, %d repeaters" $length $enable_gate $steps]

foreach gate $gates {
    puts [format "spare skip %-16s %-22s %-16s at %s" $gate [$spare($gate) getName] \
        [[$spare($gate) getMaster] getName] [point_text $place($gate)]]
}
puts "change skip: [llength $gates] spare cells"
if {[llength $gates] > $change_limit} { error "the rotation skip takes [llength $gates] spare cells, over $change_limit" }

# BEFORE
proc placement {} {
    set result [dict create]
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $result
}

proc wiring {} {
    set result [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set text ""
        for {set index 0} {$index < [$wire count]} {incr index} {
            append text [$wire getOpcode $index] " " [$wire getData $index] " "
        }
        dict set result [$net getName] [zlib crc32 $text]
    }
    return $result
}

proc endpoint_slack {} {
    set pin [sta::find_pin [pin_name [$::skip_flop findITerm D]]]
    puts [format "endpoint rot_skip %s setup %.3f hold %.3f" [pin_name [$::skip_flop findITerm D]] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}

set base_placement [placement]
set base_wiring [wiring]
extract_corners
puts "before timing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
endpoint_slack

# TIGHT NETS
# As in the one-unit respin, nets whose driver has less setup slack than a tenth of the period are routed first
# and give way last, so that the rewired nets go round them
set tight_slack [expr {0.1 * [get_property [get_clocks clk] period]}]
set tight_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [sta::find_pin [pin_name $iterm]] slack_max]
        if {$slack ne "INF" && $slack < $tight_slack} { lappend tight_nets [$net getName] }
        break
    }
}
puts [format "tight nets %d below %.3f ns" [llength $tight_nets] $tight_slack]

# RECONNECTION
# Tie nets, the zero tests and the spares are held against the repairs, so the hold is lifted while they are
# edited and set again once the nets are routed
set touched {}
set held_nets {}
set held_cells {}

proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::held_nets $old
        }
        $iterm disconnect
        lappend ::touched $old
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
    $iterm connect $net
    lappend ::touched $net
}

set input_pins {inv {A} buf {A} buf4 {A} nand2 {A B}}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

foreach gate $gates {
    set inst $spare($gate)
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_cells $inst
    }
    set name eco_$gate_output($gate)
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    set net [odb::dbNet_create $block $name]
    [output_pin $inst] connect $net
    dict set nets $gate_output($gate) $net
    lappend touched $net
}
foreach gate $gates {
    foreach label $gate_inputs($gate) pin_label [dict get $input_pins $gate_kind($gate)] {
        connect_pin [$spare($gate) findITerm $pin_label] [dict get $nets $label]
    }
}
puts "moved [pin_name $zero_pin] from [$low getName] to [[dict get $nets $moved_label] getName]"
connect_pin $zero_pin [dict get $nets $moved_label]
set touched [lsort -unique $touched]

# FANOUT
set fanout_limit 8
foreach net $touched {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > $fanout_limit} {
        error "net [$net getName] would drive $loads loads after the respin, over the fanout limit of $fanout_limit"
    }
}
puts "rewired nets within the fanout limit of $fanout_limit"

foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets rewired [llength $touched]"
global_route -end_incremental

# DETAILED ROUTE
# Antennas are cured by bridges on upper metal alone, because a diode would add a cell
set route_start [clock seconds]
route_with_bridges $tight_nets $build/6_4_route_drc.rpt
puts "detailed route [expr {[clock seconds] - $route_start}] s"
foreach net $held_nets { $net setDoNotTouch 1 }
foreach inst $held_cells { $inst setDoNotTouch 1 }

# UNCHANGED LAYOUT
set final_placement [placement]
set changed_cells 0
dict for {name cell} $base_placement {
    if {![dict exists $final_placement $name] || [dict get $final_placement $name] ne $cell} {
        if {[incr changed_cells] <= 10} { puts "changed instance $name" }
    }
}
puts "instances [dict size $final_placement], base [dict size $base_placement], changed $changed_cells"
if {$changed_cells || [dict size $final_placement] != [dict size $base_placement]} {
    error "the respin changed the placement"
}

set final_wiring [wiring]
set touched_names [lmap net $touched { $net getName }]
set rewired 0
set others {}
dict for {name signature} $final_wiring {
    if {[dict exists $base_wiring $name] && [dict get $base_wiring $name] == $signature} continue
    if {$name in $touched_names} {
        incr rewired
    } else {
        lappend others $name
    }
}
puts "nets with new wires: $rewired rewired, [llength $others] others"

# CHECKS
check_placement
check_routes $build/6_4_final_drc.rpt
check_antennas

# FINAL VIEWS
write_db $build/6_4_final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# TIMING
extract_corners
puts "final"
report_clock_tree_summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
endpoint_slack
set pin [sta::find_pin [pin_name [$skip_flop findITerm D]]]
report_checks -to $pin -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -to $pin -path_delay min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "runtime [expr {[clock seconds] - $start_time}] s"
