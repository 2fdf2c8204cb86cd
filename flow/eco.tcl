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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc between {a b share} {
    list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
}

proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

proc point_text {point} {
    format "%.1f %.1f" {*}$point
}

# A base net joins the respin under a label of the gate plan. A new load may join it at any of its pins that
# stays, since the net is routed anew.
proc bind {label net} {
    set source [driver $net]
    dict set ::nets $label $net
    set ::pins($label) {}
    foreach iterm [$net getITerms] {
        if {![dict exists $::moves $iterm]} { lappend ::pins($label) [center [$iterm getInst]] }
    }
    puts [format "net %-14s %-44s from %s (%s) at %s, %d pins" $label [$net getName] [pin_name $source] \
        [[[$source getInst] getMaster] getName] [point_text [center [$source getInst]]] [llength $::pins($label)]]
}

# The chain of gates by which one net reaches another, searched backwards through logic only
proc fanin_path {net target depth} {
    if {$net eq $target} { return [list [$net getName]] }
    if {$depth == 0} { return {} }
    set inst [[driver $net] getInst]
    if {[[$inst getMaster] isSequential]} { return {} }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set path [fanin_path [$iterm getNet] $target [expr {$depth - 1}]]
        if {[llength $path]} { return [concat $path [list [$inst getName]]] }
    }
    return {}
}

# ROTATION SKIP NETS
# Synthesis keeps both zero tests, and a single AND or NAND gate, of two inputs or more, joins them on the way
# to rot_skip_q. That gate's pin on the low half is moved to the OR with the control bit, which ORs the bit into
# the low test whatever else the gate takes in.
set nets [dict create]
set moves [dict create]
set skip_flops {}
bind skip_enable [find_net {u_regs.control_reserved[0]}]
set units {}
for {set unit 0} {[$block findNet "u_jacobi.gen_unit\[$unit\].u_unit.rot_mag_low_zero"] ne "NULL"} {incr unit} {
    lappend units $unit
}
if {![llength $units]} { error "no rotation unit with a rot_mag_low_zero net" }
foreach unit $units {
    set prefix "u_jacobi.gen_unit\[$unit\].u_unit"
    set low [find_net $prefix.rot_mag_low_zero]
    set high [find_net $prefix.rot_mag_high_zero]
    set zero_pins {}
    foreach iterm [$low getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] eq $high} { lappend zero_pins $iterm }
        }
    }
    if {[llength $zero_pins] != 1} { error "unit $unit: [llength $zero_pins] gates join both zero tests" }
    set zero_pin [lindex $zero_pins 0]
    set zero_master [[[$zero_pin getInst] getMaster] getName]
    if {![regexp {^sg13g2_n?and[234]_} $zero_master]} { error "unit $unit: the zero tests meet in $zero_master" }
    set skip_flop [[driver [find_net $prefix.rot_skip_q]] getInst]
    lappend skip_flops $skip_flop
    set path [fanin_path [[$skip_flop findITerm D] getNet] [[output_pin [$zero_pin getInst]] getNet] 4]
    if {![llength $path]} { error "unit $unit: [pin_name $zero_pin] does not reach [$skip_flop getName]" }
    puts "unit $unit zero test [pin_name $zero_pin] ($zero_master), to rot_skip_q D through [join $path { > }]"
    dict set moves $zero_pin low_or_enable_$unit
    bind low_zero_$unit $low
}

# OVERFLOW FLAG NETS
# The read flop of bit 5 holds its value through its D mux, and the flag is ORed in ahead of that mux's output.
# A read of STATUS always loads the flop, with a 0 in bit 5.
foreach lane {0 1 2 3} {
    foreach part {re im} {
        bind lane${lane}_$part [find_net "g_lane\[$lane\].u_lane.ovf_${part}_q"]
    }
}
bind strobe [find_net status_read_strobe]
set read5_flop [[driver [find_net {u_regs.cross_rdata[5]}]] getInst]
set read5_pin [$read5_flop findITerm D]
dict set moves $read5_pin read5_bit
bind read5_data [$read5_pin getNet]
puts "read flop [$read5_flop getName] ([[$read5_flop getMaster] getName]) at [point_text [center $read5_flop]]"

# GATE PLAN
# The rotation skip gates are made once for each unit, with their own labels. Every gate that reads the core
# reset gets a branch of its own.
proc add_gate {change gate kind output inputs} {
    lappend ::gates $gate
    set ::change($gate) $change
    set ::kind($gate) $kind
    set ::output($gate) $output
    set ::inputs($gate) $inputs
    set ::driver_gate($output) $gate
}

set gates {}
set file [open flow/eco_gates.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set line_inputs [lassign $line line_change line_gate line_kind line_output]
    set line_inputs [lmap input $line_inputs { expr {$input eq "rst" ? "rst_$line_gate" : $input} }]
    if {$line_change ne "skip"} {
        add_gate $line_change $line_gate $line_kind $line_output $line_inputs
        continue
    }
    foreach unit $units {
        set unit_inputs [lmap input $line_inputs { expr {[dict exists $nets $input] ? $input : "${input}_$unit"} }]
        add_gate skip ${line_gate}_$unit $line_kind ${line_output}_$unit $unit_inputs
    }
}
close $file

set reset_labels {}
foreach gate $gates {
    foreach label $inputs($gate) {
        if {[string match rst_* $label]} {
            lappend reset_labels $label
        } elseif {![info exists driver_gate($label)] && ![dict exists $nets $label]} {
            error "gate $gate reads $label, which nothing drives"
        }
    }
}
dict for {pin label} $moves {
    if {![info exists driver_gate($label)]} { error "no gate of the plan drives $label" }
}

# SPARE CELLS
# A spare is free while its inputs hang on tie cells; a flop counts only on a clock leaf of clk, reached through
# buffers and an even number of inverters (the tree's root stages are inverters)
proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp {^spare_\d+_tie(lo|hi)_net_\d+$} [$net getName]]}
}

proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
        set inst [[driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> spare_kind]} continue
    if {$spare_kind eq "flop"} {
        if {![on_tie [$inst findITerm D]] || [clock_source [[$inst findITerm CLK] getNet]] ne "clk"} continue
    } elseif {$spare_kind ni {tielo tiehi}} {
        if {[[output_pin $inst] getNet] ne "NULL"} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![on_tie $iterm]} { set tied 0 }
        }
        if {!$tied} continue
    } else {
        continue
    }
    lappend free($spare_kind) $inst
}
foreach spare_kind [lsort [array names free]] {
    puts "free spares $spare_kind [llength $free($spare_kind)]"
}

proc take_spare {kind point} {
    set best ""
    set best_distance 1e9
    foreach inst $::free($kind) {
        set spare_distance [distance [center $inst] $point]
        if {$spare_distance < $best_distance} {
            set best $inst
            set best_distance $spare_distance
        }
    }
    if {$best eq ""} { error "no free spare $kind left" }
    set ::free($kind) [lsearch -all -inline -not -exact $::free($kind) $best]
    return $best
}

# GATE PLACES
# Each gate goes to the middle (the median in x and in y) of the pins that it joins, repeated until the places
# settle, so that the gates of one group gather beside it and a long net runs between groups. A base net counts
# with its pin nearest the gate. The reset branches are chosen after the gates, so they pull on none of them.
proc load_gates {label} {
    set loads {}
    foreach gate $::gates {
        if {$label in $::inputs($gate)} { lappend loads $gate }
    }
    return $loads
}

proc sink_points {label} {
    set points {}
    dict for {pin pin_label} $::moves {
        if {$pin_label eq $label} { lappend points [center [$pin getInst]] }
    }
    return $points
}

proc source_point {label near} {
    if {[info exists ::driver_gate($label)]} { return $::place($::driver_gate($label)) }
    if {![info exists ::pins($label)]} { return "" }
    set best ""
    set best_distance 1e9
    foreach point $::pins($label) {
        if {[distance $point $near] < $best_distance} {
            set best $point
            set best_distance [distance $point $near]
        }
    }
    return $best
}

proc middle {values} {
    set values [lsort -real $values]
    set count [llength $values]
    expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc settle {pinned} {
    for {set round 0} {$round < 100} {incr round} {
        foreach gate $::gates {
            if {$gate in $pinned} continue
            set points [sink_points $::output($gate)]
            foreach load [load_gates $::output($gate)] { lappend points $::place($load) }
            foreach label $::inputs($gate) {
                set point [source_point $label $::place($gate)]
                if {$point ne ""} { lappend points $point }
            }
            set ::place($gate) [list [middle [lmap point $points { lindex $point 0 }]] \
                [middle [lmap point $points { lindex $point 1 }]]]
        }
    }
}

# The connections of the plan, each as change, label, start and end point
proc connections {} {
    set result {}
    foreach gate $::gates {
        foreach label $::inputs($gate) {
            set point [source_point $label $::place($gate)]
            if {$point ne ""} { lappend result [list $::change($gate) $label $point $::place($gate)] }
        }
    }
    dict for {pin label} $::moves {
        set gate $::driver_gate($label)
        lappend result [list $::change($gate) $label $::place($gate) [center [$pin getInst]]]
    }
    return $result
}

# The longest wire from a base pin or from the flag flop to a gate's input, along the gates between
proc reach {gate} {
    set longest 0.0
    foreach label $::inputs($gate) {
        set point [source_point $label $::place($gate)]
        if {$point eq ""} continue
        set length [distance $point $::place($gate)]
        if {[info exists ::driver_gate($label)] && $::kind($::driver_gate($label)) ne "flop"} {
            set length [expr {$length + [reach $::driver_gate($label)]}]
        }
        set longest [expr {max($longest, $length)}]
    }
    return $longest
}

proc longest_path {} {
    set longest [reach flag]
    dict for {pin label} $::moves {
        set gate $::driver_gate($label)
        set longest [expr {max($longest, [reach $gate] + [distance $::place($gate) [center [$pin getInst]]])}]
    }
    return $longest
}

# REPEATER RULE
# A gate or a base net drives a cell within the reach itself. A longer connection starts with a spare buffer
# beside its driver, so that neither a weak gate nor a base net's own paths carry the wire, and takes another
# each span along the way.
set drive_reach 300.0
set buffer_span 600.0
set change_limit 30

proc buffer_count {length} {
    expr {$length <= $::drive_reach ? 0 : int(ceil($length / $::buffer_span))}
}

proc cell_counts {} {
    set counts [dict create]
    foreach gate $::gates { dict incr counts $::change($gate) }
    foreach connection [connections] {
        lassign $connection change label from to
        dict incr counts $change [buffer_count [distance $from $to]]
    }
    return $counts
}

# FLAG FLOP PLACE
# Some signals cross the core whichever side the flop takes: the overflow bits from the lanes' OR tree to a
# flop beside the register block, or the strobe and the flag from the register block to a flop beside the
# lanes. Places along the line between the two are tried. Of those whose buffers keep every change within its
# limit, the one with the shortest longest path is taken, since that path sets the slack.
set lane_point [mean_point [lmap label {lane0_re lane0_im lane1_re lane1_im lane2_re lane2_im lane3_re lane3_im} { \
    center [[driver [dict get $nets $label]] getInst] }]]
set register_point [mean_point [list [center [[driver [dict get $nets strobe]] getInst]] [center $read5_flop]]]
set best_length 1e9
for {set step 0} {$step <= 10} {incr step} {
    set point [between $lane_point $register_point [expr {$step / 10.0}]]
    foreach gate $gates { set place($gate) $point }
    settle flag
    set longest [longest_path]
    set counts [cell_counts]
    set fits [expr {[tcl::mathfunc::max {*}[dict values $counts]] <= $change_limit}]
    puts [format "flag flop at %s, %3d%% of the way from the lanes to the register block: longest path %4.0f um, cells %s" \
        [point_text $point] [expr {$step * 10}] $longest $counts]
    if {$fits && $longest < $best_length} {
        set best_length $longest
        set flop_point $point
    }
}
if {![info exists flop_point]} { error "no place of the flag flop keeps every change within $change_limit cells" }
foreach gate $gates { set place($gate) $flop_point }
settle flag
puts "flag flop at [point_text $flop_point]"

# SPARE CHOICE
# The flop first, since each cluster holds only one, and then the gates nearest it, so that its loop stays short
set order [lsort -real -index 1 [lmap gate $gates { list $gate [distance $place($gate) $flop_point] }]]
foreach pair [concat [list {flag 0}] [lsearch -all -inline -not -index 0 $order flag]] {
    set gate [lindex $pair 0]
    set spare($gate) [take_spare $kind($gate) $place($gate)]
}
foreach gate $gates { set place($gate) [center $spare($gate)] }

# RESET BRANCHES
# A gate's reset comes from the branch of the core reset tree that passes nearest it, in its own polarity
# and below the fanout limit
proc reset_branches {net inverted} {
    set branches {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set branch_inverted [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
            lappend branches {*}[reset_branches [[output_pin $inst] getNet] $branch_inverted]
        }
    }
    if {!$inverted && $loads < $::fanout_limit} { lappend branches $net }
    return $branches
}

set fanout_limit 8
set reset_root [find_net u_core_reset_sync.rst]
set branches [reset_branches $reset_root 0]
foreach label $reset_labels {
    set gate [string range $label 4 end]
    set reset_net ""
    set reset_distance 1e9
    foreach net $branches {
        set branch_distance [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] { distance [center [$iterm getInst]] $place($gate) }]]
        if {$branch_distance < $reset_distance} {
            set reset_net $net
            set reset_distance $branch_distance
        }
    }
    if {$reset_net eq ""} { error "no branch of [$reset_root getName] can take another load" }
    bind $label $reset_net
    set branches [lsearch -all -inline -not -exact $branches $reset_net]
}

# REPEATERS
# Each buffer is the free one of the repeater kind (spare_repeater) nearest its step
proc repeat {change label from to} {
    set steps [buffer_count [distance $from $to]]
    set previous $label
    for {set step 0} {$step < $steps} {incr step} {
        set buffer ${label}_buffer$step
        add_gate $change $buffer $::spare_repeater ${label}_$step [list $previous]
        set ::spare($buffer) [take_spare $::spare_repeater [between $from $to [expr {double($step) / $steps}]]]
        set ::place($buffer) [center $::spare($buffer)]
        set previous ${label}_$step
    }
    return $previous
}

foreach gate $gates {
    set inputs($gate) [lmap label $inputs($gate) { repeat $change($gate) $label [source_point $label $place($gate)] $place($gate) }]
}
dict for {pin label} $moves {
    dict set moves $pin [repeat $change($driver_gate($label)) $label $place($driver_gate($label)) [center [$pin getInst]]]
}

# SPARES USED
foreach gate $gates {
    puts [format "spare %-5s %-22s %-22s %-16s at %s" $change($gate) $gate [$spare($gate) getName] \
        [[$spare($gate) getMaster] getName] [point_text $place($gate)]]
}
set counts [dict create]
foreach gate $gates { dict incr counts $change($gate) }
dict for {change_name count} $counts {
    puts "change $change_name: $count spare cells"
    if {$count > $change_limit} { error "change $change_name takes $count spare cells, over $change_limit" }
}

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

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return "none" }
    format %.3f $value
}

set endpoints [lmap flop $skip_flops { list rot_skip [$flop findITerm D] }]
lappend endpoints [list flag [$spare(flag) findITerm D]]
lappend endpoints [list read5 $read5_pin]

proc endpoint_slacks {} {
    foreach endpoint $::endpoints {
        lassign $endpoint label iterm
        set pin [sta::find_pin [pin_name $iterm]]
        puts [format "endpoint %-8s %-50s setup %s hold %s" $label [pin_name $iterm] \
            [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
    }
}

set base_placement [placement]
set base_wiring [wiring]
extract_corners
puts "before timing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
endpoint_slacks

# TIGHT NETS
# The router may move a neighbour's wire to make room for the rewired nets, and a detour on a tight path costs
# more than the path has: one of 29 um on an XOR's output took 0.19 ns from the rotation unit's element update.
# Nets whose driver has less setup slack in the base than a tenth of the period are routed first and give way
# last, so the rewired nets go round them.
set tight_share 0.1
set tight_slack [expr {$tight_share * [get_property [get_clocks clk] period]}]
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
# Tie nets, the rotation skip's zero tests and spare gates are held against the repairs, so the hold is lifted
# while they are edited and set again once the nets are routed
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

set input_pins {inv {A} buf {A} buf4 {A} nand2 {A B} nor2 {A B} nand3 {A B C} nor3 {A B C} flop {D}}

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
    set pin [output_pin $inst]
    if {[$pin getNet] eq "NULL"} {
        if {[$block findNet eco_$output($gate)] ne "NULL"} { error "net eco_$output($gate) exists already" }
        $pin connect [odb::dbNet_create $block eco_$output($gate)]
    }
    dict set nets $output($gate) [$pin getNet]
    lappend touched [$pin getNet]
}
foreach gate $gates {
    foreach label $inputs($gate) pin_label [dict get $input_pins $kind($gate)] {
        connect_pin [$spare($gate) findITerm $pin_label] [dict get $nets $label]
    }
}
dict for {pin label} $moves {
    puts "moved [pin_name $pin] from [[$pin getNet] getName] to [[dict get $nets $label] getName]"
    connect_pin $pin [dict get $nets $label]
}

set touched [lsort -unique $touched]

# FANOUT
# A tap takes a load on a base net, so the net must have one to spare under the library's fanout limit, as
# the reset branches have. A base whose repair left a tapped net at the limit stops the respin here.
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
# Antennas are cured by bridges on upper metal alone, because a diode would add a cell. The tight nets keep
# their wires where they can.
set route_start [clock seconds]
route_with_bridges $tight_nets $build/6_4_route_drc.rpt
puts "detailed route [expr {[clock seconds] - $route_start}] s"
foreach net $held_nets { $net setDoNotTouch 1 }
foreach inst $held_cells { $inst setDoNotTouch 1 }

# UNCHANGED LAYOUT
# Every instance keeps its master and place, and only the rewired nets should carry new wires; the router
# may still have moved a neighbour's wire to make room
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
# Port budgets taken again on the extraction, as at the base's last step (flow/finish.tcl)
extract_corners
read_constraints
puts "final"
report_clock_tree_summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_slack_from rpt_ready
report_worst_slack -min -digits 3
report_tns -min -digits 3
endpoint_slacks
foreach endpoint $endpoints {
    set pin [sta::find_pin [pin_name [lindex $endpoint 1]]]
    report_checks -to $pin -path_delay max -digits 3 -fields {slew cap fanout}
    report_checks -to $pin -path_delay min -digits 3
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "runtime [expr {[clock seconds] - $start_time}] s"
