source flow/setup.tcl
source flow/config.tcl
set clock_tree_built 1

# BASE LAYOUT
# The extracted parasitics that the routed run wrote beside its database are read as they are, so that the
# slack is the routed run's own; a database without them is extracted again
set base $::env(MARGIN_BASE)
read_db $base
read_constraints
set spef_files [lmap corner {slow fast} { file join [file dirname $base] extracted_$corner.spef }]
if {[file exists [lindex $spef_files 0]] && [file exists [lindex $spef_files 1]]} {
    foreach corner {slow fast} spef $spef_files { read_spef -corner $corner $spef }
} else {
    extract_corners
}
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CONSTRAINTS
set period [get_property [get_clocks clk] period]
set file [open $::env(SDC_FILE)]
set sdc [read $file]
close $file
foreach {name pattern} {
    setup_uncertainty {set_clock_uncertainty -setup (\S+)}
    hold_uncertainty {set_clock_uncertainty -hold (\S+)}
    late_derate {set_timing_derate -late (\S+) -cell_delay}
    early_derate {set_timing_derate -early (\S+) -cell_delay}
} {
    if {![regexp $pattern $sdc -> value]} { error "no $name in $::env(SDC_FILE)" }
    set $name $value
}

# Each corner: Liberty of the cells, side of the check, derate and the scale of the extracted capacitance
foreach {name cells memories} $corners {
    set liberty_file($name) $platform/lib/sg13g2_stdcell_$cells.lib
}
set side(slow) max
set side(fast) min
set derate(slow) $late_derate
set derate(fast) $early_derate
set capacitance_scale(slow) [expr {1.0 + $routed_capacitance_share}]
set capacitance_scale(fast) [expr {1.0 - $routed_capacitance_share}]

# Wire per micron, in kohm and pF, from the flow's signal wire estimate
set wire_resistance [expr {[rsz::wire_signal_resistance [sta::find_corner slow]] * 1e-9}]
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::find_corner slow]] * 1e6}]

# The respin's repeater rule: a connection longer than the reach starts with a spare buffer at its driver and
# takes another each span
set drive_reach 300.0
set buffer_span 600.0

# NETS
proc plain {name} {
    string map {\\ ""} $name
}

# Patterns are regular expressions on the layout's net names without the DEF's escapes. MARGIN_NETS can replace
# any of them, as a list of label and pattern.
set patterns {
    low_zero {\.rot_mag_low_zero$}
    skip {\.rot_skip_q$}
    control {^u_regs\.control_reserved\[0\]$}
    overflow {\.ovf_(re|im)_q$}
    strobe {^status_read_strobe$}
    read5 {^u_regs\.cross_rdata\[5\]$}
}
if {[info exists ::env(MARGIN_NETS)]} { set patterns [dict merge $patterns $::env(MARGIN_NETS)] }
dict for {label pattern} $patterns { set found($label) {} }
foreach net [$block getNets] {
    set name [plain [$net getName]]
    dict for {label pattern} $patterns {
        if {[regexp $pattern $name]} { lappend found($label) $net }
    }
}

proc expect {label count} {
    set matched [llength $::found($label)]
    if {($count eq "any" && $matched == 0) || ($count ne "any" && $matched != $count)} {
        error "net pattern $label ([dict get $::patterns $label]) matched $matched nets, expected [expr {$count eq "any" ? "at least one" : $count}]"
    }
}
expect low_zero any
expect skip any
expect control 1
expect overflow 8
expect strobe 1
expect read5 1

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc pin_name {iterm} {
    plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc timing_pin {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin [pin_name $iterm]" }
    return $pin
}

proc instance_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

proc middle {values} {
    set values [lsort -real $values]
    set count [llength $values]
    expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc median_point {points} {
    list [middle [lmap point $points { lindex $point 0 }]] [middle [lmap point $points { lindex $point 1 }]]
}

proc point_text {point} {
    format "%.1f %.1f" {*}$point
}

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return "none" }
    format %+.3f $value
}

# Rising-edge clock latency at a clock pin, early or late, at one corner
proc latency {pin corner edge} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    set $edge
}

# The net's total capacitance at a corner, the larger of the range at the slow one
proc net_load {net corner} {
    sta::with_output_to_variable text {report_net -scene $corner -digits 5 [$net getName]}
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no capacitance of net [$net getName] ($corner)"
    }
    expr {$corner eq "slow" && $high ne "" ? $high : $low}
}

# LIBERTY
# Tables are read from the Liberty text of each corner, and looked up bilinearly as the timer does, with
# straight extrapolation past the last index
proc closing_brace {text open} {
    set depth 0
    set index $open
    while {[regexp -start $index -indices {[{}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return $at
        }
        set index [expr {$at + 1}]
    }
    error "unbalanced braces in Liberty text"
}

proc liberty_groups {text type} {
    set result {}
    set index 0
    while {[regexp -start $index -indices {(\w+)\s*\(\s*"?([^()"]*)"?\s*\)\s*\{} $text match word name]} {
        set open [lindex $match 1]
        set close [closing_brace $text $open]
        if {[string range $text {*}$word] eq $type} {
            lappend result [string range $text {*}$name] [string range $text [expr {$open + 1}] [expr {$close - 1}]]
        }
        set index [expr {$close + 1}]
    }
    return $result
}

proc numbers {text} {
    regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

proc liberty_table {body} {
    set body [string map [list "\\\n" " "] $body]
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $body -> rows] || ![regexp {values\s*\(([^)]*)\)} $body -> values]} {
        error "unparsed Liberty table: [string range $body 0 80]"
    }
    set columns 0.0
    regexp {index_2\s*\(\s*"([^"]*)"} $body -> columns
    list [numbers $rows] [numbers $columns] [numbers $values]
}

proc axis_step {axis value} {
    set count [llength $axis]
    if {$count == 1} { return {0 0.0} }
    set index 0
    while {$index < $count - 2 && $value > [lindex $axis [expr {$index + 1}]]} { incr index }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    list $index [expr {($value - $low) / ($high - $low)}]
}

proc lookup {table row_value column_value} {
    lassign $table rows columns values
    lassign [axis_step $rows $row_value] row row_share
    lassign [axis_step $columns $column_value] column column_share
    set width [llength $columns]
    set next_row [expr {[llength $rows] > 1 ? $row + 1 : $row}]
    set next_column [expr {$width > 1 ? $column + 1 : $column}]
    set low_low [lindex $values [expr {$row * $width + $column}]]
    set low_high [lindex $values [expr {$row * $width + $next_column}]]
    set high_low [lindex $values [expr {$next_row * $width + $column}]]
    set high_high [lindex $values [expr {$next_row * $width + $next_column}]]
    set low [expr {$low_low + $column_share * ($low_high - $low_low)}]
    set high [expr {$high_low + $column_share * ($high_high - $high_low)}]
    expr {$low + $row_share * ($high - $low)}
}

# Delay arcs of the output pin, input capacitances and check tables of one cell, read once a corner
proc liberty_cell {corner master} {
    if {[info exists ::cell_data($corner,$master)]} { return $::cell_data($corner,$master) }
    if {![info exists ::liberty_text($corner)]} {
        set file [open $::liberty_file($corner)]
        set ::liberty_text($corner) [read $file]
        close $file
    }
    set text $::liberty_text($corner)
    set start [string first "cell ($master)" $text]
    if {$start < 0} { error "no cell $master in $::liberty_file($corner)" }
    set open [string first "\{" $text $start]
    set body [string range $text [expr {$open + 1}] [expr {[closing_brace $text $open] - 1}]]
    set data [dict create arcs {} capacitance {} checks {}]
    foreach {pin pin_body} [liberty_groups $body pin] {
        if {[regexp {direction\s*:\s*"?input} $pin_body] && [regexp {\n\s*capacitance\s*:\s*([0-9.eE+-]+)} $pin_body -> value]} {
            dict set data capacitance $pin $value
        }
        foreach {unused timing} [liberty_groups $pin_body timing] {
            set type combinational
            regexp {timing_type\s*:\s*"?(\w+)} $timing -> type
            set tables [dict create]
            foreach kind {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint} {
                foreach {unused_name table_body} [liberty_groups $timing $kind] {
                    dict lappend tables $kind [liberty_table $table_body]
                }
            }
            if {[regexp {direction\s*:\s*"?output} $pin_body] && $type in {combinational rising_edge}} {
                dict lappend data arcs $tables
            } elseif {$type in {setup_rising hold_rising}} {
                dict set data checks $pin $type $tables
            }
        }
    }
    if {![llength [dict get $data arcs]]} { error "no delay arc in $master" }
    set ::cell_data($corner,$master) $data
}

proc aggregate {corner values} {
    tcl::mathfunc::$::side($corner) {*}$values
}

# Delay (derated) and output slew of a cell for an input slew and a load, the worst arc for the corner's side
proc cell_drive {corner master slew load} {
    set delays {}
    set slews {}
    foreach arc [dict get [liberty_cell $corner $master] arcs] {
        foreach kind {cell_rise cell_fall} {
            if {[dict exists $arc $kind]} { lappend delays [lookup [lindex [dict get $arc $kind] 0] $slew $load] }
        }
        foreach kind {rise_transition fall_transition} {
            if {[dict exists $arc $kind]} { lappend slews [lookup [lindex [dict get $arc $kind] 0] $slew $load] }
        }
    }
    list [expr {[aggregate $corner $delays] * $::derate($corner)}] [aggregate $corner $slews]
}

proc input_capacitance {corner master pin} {
    set capacitance [dict get [liberty_cell $corner $master] capacitance]
    if {![dict exists $capacitance $pin]} { error "no input $pin on $master" }
    dict get $capacitance $pin
}

# Setup or hold time of a flop's data pin, the larger of rise and fall
proc check_time {corner master pin type data_slew clock_slew} {
    set tables [dict get [liberty_cell $corner $master] checks $pin $type]
    tcl::mathfunc::max {*}[lmap kind {rise_constraint fall_constraint} {
        lookup [lindex [dict get $tables $kind] 0] $data_slew $clock_slew
    }]
}

# WIRE AND CHAIN MODEL
# A wire of the Manhattan length between the cells is taken as distributed RC (Elmore) from the flow's signal
# wire estimate, with the corner's capacitance scale and derate. Its slew degradation is left out.
proc wire_load {corner length} {
    expr {$::wire_capacitance * $::capacitance_scale($corner) * $length}
}

proc wire_delay {corner length load} {
    set resistance [expr {$::wire_resistance * $length}]
    expr {$::derate($corner) * $resistance * ([wire_load $corner $length] / 2.0 + $load)}
}

# The load that one new connection puts on its driver: a repeater's input where it is long, else the wire and
# the pin
proc first_load {corner length load} {
    if {$length > $::drive_reach} { return [input_capacitance $corner $::spare_master(repeater) A] }
    expr {[wire_load $corner $length] + $load}
}

# One connection from a driver to a pin, with the respin's repeaters where it is long. An existing driver keeps
# its base load and counts only the delay that its new loads add, this one and the others on the same net.
# Returns the delay to the far pin, the slew there, the delay added at the driver and the repeaters.
proc connection {corner master slew existing base_load other_load length load} {
    set buffer $::spare_master(repeater)
    set buffers [expr {$length <= $::drive_reach ? 0 : int(ceil($length / $::buffer_span))}]
    set near_length [expr {$buffers ? 0.0 : $length}]
    set near_load [expr {$buffers ? [input_capacitance $corner $buffer A] : $load}]
    lassign [cell_drive $corner $master $slew [expr {$base_load + $other_load + [wire_load $corner $near_length] + $near_load}]] delay out_slew
    if {$existing} {
        set delay [expr {$delay - [lindex [cell_drive $corner $master $slew $base_load] 0]}]
    }
    set driver_delay $delay
    set slew $out_slew
    set delay [expr {$delay + [wire_delay $corner $near_length $near_load]}]
    set segment [expr {$buffers ? $length / $buffers : 0.0}]
    for {set step 0} {$step < $buffers} {incr step} {
        set segment_load [expr {$step < $buffers - 1 ? [input_capacitance $corner $buffer A] : $load}]
        lassign [cell_drive $corner $buffer $slew [expr {[wire_load $corner $segment] + $segment_load}]] stage slew
        set delay [expr {$delay + $stage + [wire_delay $corner $segment $segment_load]}]
    }
    list $delay $slew $driver_delay $buffers
}

proc hop_load {corner kind end_load} {
    expr {$kind eq "" ? $end_load : [input_capacitance $corner $::spare_master($kind) A]}
}

# A new path: from an existing output pin through spare gates to an end pin. Hops are pairs of a length and the
# spare kind reached, the last with an empty kind for the end pin. Returns the arrival and slew at the end pin,
# the chain's delay, the delay added at the start pin, the new wire and the repeaters.
proc path {corner start_iterm hops end_load other_load} {
    set start_pin [timing_pin $start_iterm]
    set start_inst [$start_iterm getInst]
    set master [[$start_inst getMaster] getName]
    set sequential [[$start_inst getMaster] isSequential]
    set input_slews {}
    foreach iterm [$start_inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [timing_pin $iterm]
        if {$sequential && ![get_property $pin is_register_clock]} continue
        lappend input_slews [get_property $pin slew_$::side($corner)]
    }
    set slew [aggregate $corner $input_slews]
    set base_load [net_load [$start_iterm getNet] $corner]
    set start [get_property $start_pin arrival_$::side($corner)]
    set arrival $start
    set existing 1
    set start_added ""
    set wire 0.0
    set buffers 0
    foreach {length kind} $hops {
        set load [hop_load $corner $kind $end_load]
        lassign [connection $corner $master $slew $existing $base_load $other_load $length $load] delay slew driver_delay hop_buffers
        if {$start_added eq ""} { set start_added $driver_delay }
        set arrival [expr {$arrival + $delay}]
        set wire [expr {$wire + $length}]
        incr buffers $hop_buffers
        if {$kind ne ""} {
            set master $::spare_master($kind)
            set existing 0
            set base_load 0
            set other_load 0
        }
    }
    list $arrival $slew [expr {$arrival - $start}] $start_added $wire $buffers
}

# SPARE CELLS
# A spare gate is free while its inputs hang on tie cells, and a spare flop while its D does and its clock is clk
proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp {^spare_\d+_tie(lo|hi)_net_\d+$} [$net getName]]}
}

set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] || $kind in {tielo tiehi}} continue
    incr spare_count
    set spare_master($kind) [[$inst getMaster] getName]
    set tied 1
    if {$kind eq "flop"} {
        if {![on_tie [instance_pin $inst D]]} { set tied 0 }
        set clocks [get_property [timing_pin [instance_pin $inst CLK]] clocks]
        if {"clk" ni [lmap clock $clocks { get_full_name $clock }]} { set tied 0 }
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![on_tie $iterm]} { set tied 0 }
        }
    }
    if {!$tied} continue
    lappend free($kind) $inst
    set spare_point($inst) [center $inst]
    lappend cluster_points($cluster) [center $inst]
}
if {!$spare_count} { error "no spare cells (spare_*) in the layout" }
puts "spare cells $spare_count in [array size cluster_points] clusters, free: [join [lmap kind [lsort [array names free]] { format "%s %d" $kind [llength $free($kind)] }] {, }]"
foreach kind [list inv nand2 nor2 nor3 nand3 $spare_repeater flop] {
    if {![info exists free($kind)]} { error "no free spare $kind" }
}

# The repeaters are the spare mix's repeater kind (spare_repeater), as in the respin's script. MARGIN_REPEATER
# names another buffer master for them, to weigh a change of the spare mix.
set spare_master(repeater) $spare_master($spare_repeater)
if {[info exists ::env(MARGIN_REPEATER)]} {
    set spare_master(repeater) $::env(MARGIN_REPEATER)
}
puts "repeaters modelled as $spare_master(repeater)"

proc nearest_spare {kind point {used {}}} {
    set best ""
    set best_distance 1e9
    foreach inst $::free($kind) {
        if {$inst in $used} continue
        set spare_distance [distance $::spare_point($inst) $point]
        if {$spare_distance < $best_distance} {
            set best $inst
            set best_distance $spare_distance
        }
    }
    if {$best eq ""} { error "no free spare $kind left" }
    return $best
}

# A spare for one gate of a chain, never one taken already for the same change
proc take {kind point} {
    set inst [nearest_spare $kind $point $::taken]
    lappend ::taken $inst
    return $inst
}

# The nearest spare of each kind to any pin of a net
proc report_near {change label net kinds} {
    set points [lmap iterm [$net getITerms] { center [$iterm getInst] }]
    set fields {}
    foreach kind $kinds {
        set best_distance 1e9
        foreach point $points {
            set inst [nearest_spare $kind $point]
            set spare_distance [distance $::spare_point($inst) $point]
            if {$spare_distance < $best_distance} {
                set best_distance $spare_distance
                set best $inst
            }
        }
        lappend fields [format "%s %s %.1f" $kind [$best getName] $best_distance]
        set ::worst_near($change) [expr {max($::worst_near($change), $best_distance)}]
    }
    puts [format "near     %-5s %-46s %s" $change $label [join $fields {, }]]
}

proc report_endpoint {change label iterm} {
    set pin [timing_pin $iterm]
    puts [format "endpoint %-5s %-46s %-52s setup %s hold %s" $change $label [pin_name $iterm] \
        [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}

proc report_start {change label iterm added} {
    set pin [timing_pin $iterm]
    set setup [get_property $pin slack_max]
    set after [expr {abs($setup) > 1e6 ? $setup : $setup - $added}]
    puts [format "start    %-5s %-46s %-52s setup %s hold %s arrival %.3f, new load adds %.3f ns, setup then %s" \
        $change $label [pin_name $iterm] [slack_text $setup] [slack_text [get_property $pin slack_min]] \
        [get_property $pin arrival_max] $added [slack_text $after]]
    if {abs($setup) <= 1e6} { set ::worst_start($change) [expr {min($::worst_start($change), $after)}] }
}

# Setup and hold of the new paths of a change at both corners. Each path is a label, its start pin, its hops and
# its end: an existing pin, whose required time is its worst arrival and slack taken together, or a spare flop,
# whose required time comes from its clock latency and the Liberty check. The latter gets no credit for clock
# reconvergence pessimism, so it errs low. The new loads of one start pin are summed on its driver. Returns the
# delay added at each start pin.
proc end_load {corner end} {
    lassign $end end_kind end_object
    if {$end_kind eq "pin"} {
        return [input_capacitance $corner [[[$end_object getInst] getMaster] getName] [[$end_object getMTerm] getName]]
    }
    input_capacitance $corner $::spare_master(flop) D
}

proc required {corner end slew} {
    lassign $end end_kind end_object
    if {$end_kind eq "pin"} {
        set pin [timing_pin $end_object]
        if {$corner eq "slow"} { return [expr {[get_property $pin arrival_max] + [get_property $pin slack_max]}] }
        return [expr {[get_property $pin arrival_min] - [get_property $pin slack_min]}]
    }
    set clock_pin [timing_pin [instance_pin $end_object CLK]]
    set clock_slew [get_property $clock_pin slew_$::side($corner)]
    if {$corner eq "slow"} {
        return [expr {$::period + [latency $clock_pin slow early] \
            - [check_time slow $::spare_master(flop) D setup_rising $slew $clock_slew] - $::setup_uncertainty}]
    }
    expr {[latency $clock_pin fast late] + [check_time fast $::spare_master(flop) D hold_rising $slew $clock_slew] \
        + $::hold_uncertainty}
}

proc report_paths {change paths} {
    foreach corner {slow fast} {
        foreach spec $paths {
            lassign $spec label start hops end
            set own [first_load $corner [lindex $hops 0] [hop_load $corner [lindex $hops 1] [end_load $corner $end]]]
            dict set own_load $corner,$spec $own
            set key $corner,[pin_name $start]
            set total($key) [expr {[info exists total($key)] ? $total($key) + $own : $own}]
        }
    }
    set added [dict create]
    foreach spec $paths {
        lassign $spec label start hops end
        foreach corner {slow fast} {
            set other [expr {$total($corner,[pin_name $start]) - [dict get $own_load $corner,$spec]}]
            lassign [path $corner $start $hops [end_load $corner $end] $other] arrival slew chain($corner) start_added wire buffers
            set required [required $corner $end $slew]
            set slack($corner) [expr {$corner eq "slow" ? $required - $arrival : $arrival - $required}]
            if {$corner eq "slow"} { dict set added $start $start_added }
        }
        puts [format "path     %-5s %-52s wire %6.1f um, %d repeaters, chain %.3f ns (fast %.3f), setup %s hold %s" \
            $change $label $wire $buffers $chain(slow) $chain(fast) [slack_text $slack(slow)] [slack_text $slack(fast)]]
        if {$slack(slow) < $::worst_setup($change)} {
            set ::worst_setup($change) $slack(slow)
            set ::worst_setup_path($change) $label
        }
        if {$slack(fast) < $::worst_hold($change)} {
            set ::worst_hold($change) $slack(fast)
            set ::worst_hold_path($change) $label
        }
    }
    return $added
}

foreach change {skip flag} {
    set worst_near($change) 0.0
    set worst_start($change) 1e9
    set worst_setup($change) 1e9
    set worst_hold($change) 1e9
}

# WIRE CHECK
# Extracted wire capacitance per micron of Manhattan distance on long two-pin nets of the base, against the
# model's, so that detours show
set ratios {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    lassign $iterms first second
    if {[[[$first getInst] getMaster] isBlock] || [[[$second getInst] getMaster] isBlock]} continue
    set length [distance [center [$first getInst]] [center [$second getInst]]]
    if {$length < $drive_reach} continue
    sta::with_output_to_variable text {report_net -scene slow -digits 5 [$net getName]}
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} { error "no wire capacitance of net [plain [$net getName]]" }
    lappend ratios [expr {$capacitance / $length * 1000.0}]
    if {[llength $ratios] == 400} break
}
if {![llength $ratios]} { error "no two-pin net over $drive_reach um to check the wire model against" }
set ratios [lsort -real $ratios]
set count [llength $ratios]
puts [format "wire check: %d two-pin nets over %.0f um, extracted %.3f fF/um median (%.3f to %.3f for 80%%), model %.3f fF/um" \
    $count $drive_reach [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {$count / 10}]] \
    [lindex $ratios [expr {$count * 9 / 10}]] [expr {[wire_load slow 1.0] * 1000.0}]]

# ROTATION SKIP
# Each unit's low half of the zero test has one load, the gate that ANDs it with the high half on the way to
# rot_skip_q; the respin puts the OR with the control bit in front of that pin
set control_net [lindex $found(control) 0]
set control_q [driver $control_net]
set control_flop [$control_q getInst]
set control_clock [lmap clock [get_property [timing_pin [instance_pin $control_flop CLK]] clocks] { get_full_name $clock }]
puts "control bit [pin_name $control_q] ([[$control_flop getMaster] getName]) on $control_clock at [point_text [center $control_flop]]"
set skip_kinds {inv nand2}
set skip_paths {}
foreach low_net $found(low_zero) {
    set unit [plain [$low_net getName]]
    regexp {^(.*)\.[^.]+$} $unit -> prefix
    set skip_nets [lmap net $found(skip) { if {[string first $prefix. [plain [$net getName]]] == 0} { set net } else continue }]
    if {[llength $skip_nets] != 1} { error "unit $prefix: [llength $skip_nets] nets match the skip pattern" }
    set skip_flop [[driver [lindex $skip_nets 0]] getInst]
    set skip_d [instance_pin $skip_flop D]
    set low_loads [loads $low_net]
    if {[llength $low_loads] != 1} { error "$unit has [llength $low_loads] loads, expected the zero-test gate alone" }
    set zero_pin [lindex $low_loads 0]
    set zero_gate [$zero_pin getInst]
    set low_driver [driver $low_net]
    puts "unit $prefix: zero test [pin_name $zero_pin] ([[$zero_gate getMaster] getName]) at [point_text [center $zero_gate]]"

    report_endpoint skip "$prefix rot_skip_q D" $skip_d
    report_endpoint skip "$prefix zero test" $zero_pin
    report_near skip $unit $low_net $skip_kinds
    report_near skip "$prefix rot_skip_q D net" [$skip_d getNet] $skip_kinds

    set taken {}
    set gate_point [center $zero_gate]
    set low_inv [take inv $gate_point]
    set low_or [take nand2 $gate_point]
    set enable_inv [take inv $gate_point]
    puts "spares   skip  [join [lmap inst [list $low_inv $low_or $enable_inv] { format "%s at %s" [$inst getName] [point_text $spare_point($inst)] }] {, }]"
    set back [distance $spare_point($low_or) $gate_point]
    lappend skip_paths [list "$prefix low zero to zero test" $low_driver \
        [list [distance [center [$low_driver getInst]] $spare_point($low_inv)] inv \
            [distance $spare_point($low_inv) $spare_point($low_or)] nand2 $back ""] [list pin $zero_pin]]
    lappend skip_paths [list "$prefix CONTROL\[4\] to zero test" $control_q \
        [list [distance [center $control_flop] $spare_point($enable_inv)] inv \
            [distance $spare_point($enable_inv) $spare_point($low_or)] nand2 $back ""] [list pin $zero_pin]]
}
report_near skip "CONTROL\[4\] [plain [$control_net getName]]" $control_net $skip_kinds
set added [report_paths skip $skip_paths]
report_start skip "CONTROL\[4\]" $control_q [dict get $added $control_q]

# OVERFLOW FLAG
set flag_kinds [list inv nand2 nor2 nor3 nand3 $spare_repeater flop]
set lane_flops [lmap net $found(overflow) { [driver $net] getInst }]
set lane_centroid [mean_point [lmap flop $lane_flops { center $flop }]]
set strobe_net [lindex $found(strobe) 0]
set strobe_driver [driver $strobe_net]
set read5_flop [[driver [lindex $found(read5) 0]] getInst]
set read5_d [instance_pin $read5_flop D]
set read5_data [driver [$read5_d getNet]]
set read_point [center $read5_flop]
set register_point [mean_point [list [center [$strobe_driver getInst]] $read_point]]
set centroid_flop [nearest_spare flop $lane_centroid]
puts [format "overflow flops centroid %s, nearest spare flop %s at %s, %.1f um" [point_text $lane_centroid] \
    [$centroid_flop getName] [point_text $spare_point($centroid_flop)] [distance $spare_point($centroid_flop) $lane_centroid]]
puts "strobe driver [pin_name $strobe_driver] ([[[$strobe_driver getInst] getMaster] getName]) at [point_text [center [$strobe_driver getInst]]]"
puts "read flop [plain [$read5_flop getName]] at [point_text $read_point], register point [point_text $register_point]"

report_endpoint flag "cross_rdata\[5\] D" $read5_d
foreach net $found(overflow) { report_near flag [plain [$net getName]] $net $flag_kinds }
report_near flag [plain [$strobe_net getName]] $strobe_net $flag_kinds
report_near flag "cross_rdata\[5\] D net" [$read5_d getNet] $flag_kinds

# The flag flop may sit anywhere from the lanes to the register block. The spare flops nearest to eleven points
# on that line are tried.
set candidates {}
for {set step 0} {$step <= 10} {incr step} {
    set share [expr {$step / 10.0}]
    set point [list [expr {[lindex $lane_centroid 0] + $share * ([lindex $register_point 0] - [lindex $lane_centroid 0])}] \
        [expr {[lindex $lane_centroid 1] + $share * ([lindex $register_point 1] - [lindex $lane_centroid 1])}]]
    set flop [nearest_spare flop $point]
    if {$flop ni $candidates} { lappend candidates $flop }
}

# Lane flops in three groups up the block, as the plan's OR tree takes them
set lane_order [lsort -real -index 1 [lmap flop $lane_flops { list $flop [lindex [center $flop] 1] }]]
set lane_groups [list [lrange $lane_order 0 2] nor3 [lrange $lane_order 3 5] nor3 [lrange $lane_order 6 7] nor2]

set best_setup -1e9
foreach flop $candidates {
    set clock_pin [timing_pin [instance_pin $flop CLK]]
    puts [format "candidate %s at %s, %.1f um from the lane centroid and %.1f um from the register point, clock latency slow %.3f:%.3f fast %.3f:%.3f" \
        [$flop getName] [point_text $spare_point($flop)] [distance $spare_point($flop) $lane_centroid] \
        [distance $spare_point($flop) $register_point] [latency $clock_pin slow early] [latency $clock_pin slow late] \
        [latency $clock_pin fast early] [latency $clock_pin fast late]]
    report_endpoint flag "candidate flop D (tied low)" [instance_pin $flop D]
    set worst_setup(flag) 1e9
    set worst_hold(flag) 1e9
    set taken [list $flop]
    set flop_point $spare_point($flop)

    # Gates beside the flop and beside the read flop, the one nearest its pin first
    set reset_nor [take nor2 $flop_point]
    set next_nor [take nor2 $flop_point]
    set hold_nor [take nor2 $flop_point]
    set flag_inv [take inv $flop_point]
    set read5_or [take nand2 $read_point]
    set read5_inv [take inv $read_point]
    set read5_nand [take nand2 $read_point]

    # OR tree beside its lanes, and the nand3 between the groups and the flop
    set tree_gates {}
    foreach {group kind} $lane_groups {
        lappend tree_gates [take $kind [median_point [lmap pair $group { center [lindex $pair 0] }]]] $group $kind
    }
    set any_nand [take nand3 [median_point [concat [lmap {gate group kind} $tree_gates { set spare_point($gate) }] [list $flop_point]]]]
    puts "spares   flag  [join [lmap inst [concat [list $flop $reset_nor $next_nor $hold_nor $flag_inv $any_nand] \
        [lmap {gate group kind} $tree_gates { set gate }] [list $read5_or $read5_inv $read5_nand]] { $inst getName }] {, }]"

    set flag_paths {}
    set to_flop [list [distance $spare_point($next_nor) $spare_point($reset_nor)] nor2 [distance $spare_point($reset_nor) $flop_point] ""]
    foreach {gate group kind} $tree_gates {
        foreach pair $group {
            set lane_flop [lindex $pair 0]
            lappend flag_paths [list "[plain [$lane_flop getName]] to flag D" [instance_pin $lane_flop Q] \
                [concat [list [distance [center $lane_flop] $spare_point($gate)] $kind \
                    [distance $spare_point($gate) $spare_point($any_nand)] nand3 \
                    [distance $spare_point($any_nand) $spare_point($next_nor)] nor2] $to_flop] [list flop $flop]]
        }
    }
    set strobe_point [center [$strobe_driver getInst]]
    lappend flag_paths [list "strobe to flag D" $strobe_driver [concat [list [distance $strobe_point $spare_point($hold_nor)] nor2 \
        [distance $spare_point($hold_nor) $spare_point($next_nor)] nor2] $to_flop] [list flop $flop]]
    set flag_q [instance_pin $flop Q]
    lappend flag_paths [list "flag Q round to flag D" $flag_q [concat [list [distance $flop_point $spare_point($flag_inv)] inv \
        [distance $spare_point($flag_inv) $spare_point($hold_nor)] nor2 \
        [distance $spare_point($hold_nor) $spare_point($next_nor)] nor2] $to_flop] [list flop $flop]]
    set to_read [list [distance $spare_point($read5_or) $read_point] ""]
    lappend flag_paths [list "flag Q to cross_rdata\[5\] D" $flag_q [concat [list [distance $flop_point $spare_point($read5_nand)] nand2 \
        [distance $spare_point($read5_nand) $spare_point($read5_or)] nand2] $to_read] [list pin $read5_d]]
    lappend flag_paths [list "strobe to cross_rdata\[5\] D" $strobe_driver [concat [list [distance $strobe_point $spare_point($read5_nand)] nand2 \
        [distance $spare_point($read5_nand) $spare_point($read5_or)] nand2] $to_read] [list pin $read5_d]]
    lappend flag_paths [list "read data to cross_rdata\[5\] D" $read5_data [concat [list [distance [center [$read5_data getInst]] $spare_point($read5_inv)] inv \
        [distance $spare_point($read5_inv) $spare_point($read5_or)] nand2] $to_read] [list pin $read5_d]]
    set added [report_paths flag $flag_paths]
    puts [format "candidate %s: worst new path setup %s (%s), hold %s (%s)" [$flop getName] [slack_text $worst_setup(flag)] \
        $worst_setup_path(flag) [slack_text $worst_hold(flag)] $worst_hold_path(flag)]
    if {$worst_setup(flag) > $best_setup} {
        set best_setup $worst_setup(flag)
        set best [list $flop $worst_hold(flag) $worst_setup_path(flag) $worst_hold_path(flag) $added]
    }
}
lassign $best best_flop worst_hold(flag) worst_setup_path(flag) worst_hold_path(flag) best_added
set worst_setup(flag) $best_setup
puts "flag flop with the most setup slack: [$best_flop getName]"
foreach net [concat $found(overflow) [list $strobe_net]] {
    set iterm [driver $net]
    report_start flag [plain [$net getName]] $iterm [dict get $best_added $iterm]
}

# VERDICT
# Close means every kind that a change needs lies within the spare reach of every net that it taps or drives.
# The margins are the worst new path and the worst start point after its new load, against the routed margins.
foreach {change name} {skip "rotation skip" flag "overflow flag"} {
    set close [expr {$worst_near($change) <= $spare_reach}]
    set setup_ok [expr {$worst_setup($change) >= $routed_setup_margin && $worst_start($change) >= $routed_setup_margin}]
    set hold_ok [expr {$worst_hold($change) >= $routed_hold_margin}]
    puts [format "verdict  %-5s %s: spares %s (farthest needed kind %.1f um, reach %.0f um, grid %.0f um); worst new path setup %s (%s), hold %s (%s); worst start point setup %s; margins %.2f and %.2f ns: %s" \
        $change $name [expr {$close ? "close" : "not close"}] $worst_near($change) $spare_reach $spare_pitch \
        [slack_text $worst_setup($change)] $worst_setup_path($change) [slack_text $worst_hold($change)] \
        $worst_hold_path($change) [slack_text $worst_start($change)] $routed_setup_margin $routed_hold_margin \
        [expr {$close && $setup_ok && $hold_ok ? "closes" : "does not close plainly"}]]
}
