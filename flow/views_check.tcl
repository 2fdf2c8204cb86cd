source flow/config.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS_DIR)
set build $::env(BUILD_DIR)
set corners {slow typ fast}

set failures 0
proc verdict {condition text} {
    set passed [uplevel 1 [list expr $condition]]
    puts "[expr {$passed ? "pass" : "FAIL"}]  $text"
    if {!$passed} { incr ::failures }
}

# The port declarations that open a netlist, as {name direction high low}
proc declarations {file} {
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(wire|sg13g2_|RM_IHP|endmodule)} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
            lappend found [list $name $direction $high $low]
        }
    }
    close $channel
    return $found
}

proc port_bits {declarations} {
    set bits [dict create]
    foreach declaration $declarations {
        lassign $declaration name direction high low
        if {$high eq ""} {
            dict set bits $name $direction
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

proc listed {names} {
    if {![llength $names]} { return "" }
    return ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " ..." : ""}]"
}

proc overlaps {box left bottom right top} {
    expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

# PORTS
set declared [declarations $views/ifd.v]
set ports [port_bits $declared]
verdict {[dict size $ports] > 0} "ifd.v declares [dict size $ports] port bits"

# ABSTRACT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/ifd.lef
set master [[ord::get_db] findMaster ifd]
verdict {$master ne "NULL"} "ifd.lef reads back with macro ifd"
if {$master eq "NULL"} { error "no macro ifd in $views/ifd.lef" }
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set channel [open $build/final.def]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_micron
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} break
}
close $channel
set die_width [expr {($x2 - $x1) / double($def_micron)}]
set die_height [expr {($y2 - $y1) / double($def_micron)}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
verdict {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} \
    "macro size $width x $height um, die $die_width x $die_height um"

set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
set missing {}
set wrong {}
set extra {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $ports $name]} { lappend extra $name }
}
dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend missing $name; continue }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    set strays [lmap layer $layers { if {$layer in $pin_layers} continue; set layer }]
    if {[string tolower [$mterm getIoType]] ne $direction || ![llength $layers] || [llength $strays]} {
        lappend wrong $name
    }
}
verdict {![llength $missing]} "every signal port has a pin, [llength $missing] missing[listed $missing]"
verdict {![llength $extra]} "no pin outside the netlist's ports, [llength $extra] extra[listed $extra]"
verdict {![llength $wrong]} "pins have the netlist's direction and lie on [join $pin_layers { or }], [llength $wrong] wrong[listed $wrong]"

foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    verdict {$mterm ne "NULL" && [$mterm getSigType] eq $type && [lsort -unique $layers] eq "TopMetal1"} \
        "$name is a [string tolower $type] pin of [llength $layers] shapes on [join [lsort -unique $layers] {, }]"
}

# MONITOR OPENING
lassign $monitor_box left bottom right top
set keepout [list [expr {$left - $monitor_halo}] [expr {$bottom - $monitor_halo}] \
    [expr {$right + $monitor_halo}] [expr {$top + $monitor_halo}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $micron)} }]
set intruders 0
set boxes [$master getObstructions]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
}
foreach box $boxes {
    if {[overlaps $box {*}$keepout_dbu]} { incr intruders }
}
verdict {$intruders == 0} "no obstruction or pin in the monitor keep-out ([join $keepout {, }] um), $intruders found"

lassign $keepout left bottom right top
set closed [expr {$width * $height - ($right - $left) * ($top - $bottom)}]
foreach name $monitor_layers {
    set area 0.0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $name} { set area [expr {$area + [$box getDX] * double([$box getDY])}] }
    }
    set area [expr {$area / $micron / $micron}]
    verdict {abs($area - $closed) < 1.0} [format "%s obstructed over %.0f um2, the die less the keep-out is %.0f um2" $name $area $closed]
}

# TIMING VIEWS
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/ifd_$corner.lib
}
set voltages {slow 1.08 typ 1.2 fast 1.32}
foreach corner $corners {
    set library [sta::find_liberty ifd_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell ifd]}]
    verdict {$cell ne "NULL"} "ifd_$corner.lib reads back with cell ifd"
    if {$cell eq "NULL"} continue
    set wrong {}
    dict for {name direction} $ports {
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL" || [get_property $port direction] ne $direction} { lappend wrong $name }
    }
    verdict {![llength $wrong]} "ifd_$corner.lib has every port with its direction, [llength $wrong] wrong[listed $wrong]"

    set channel [open $views/ifd_$corner.lib]
    regexp {nom_voltage : ([0-9.]+);} [read $channel 4000] -> voltage
    close $channel
    verdict {[info exists voltage] && $voltage == [dict get $voltages $corner]} \
        "ifd_$corner.lib is at [expr {[info exists voltage] ? $voltage : "no"}] V"
    unset -nocomplain voltage
}

# CLOCK ARCS
# The block's cell is timed in a wrapper at each corner, with every output loaded by 10 fF. Clock to output,
# minimum period and pulse width must each be longest at slow and shortest at fast, because a view written with
# another corner loaded takes some of that corner's figures.
if {[llength $missing] || [llength $extra]} { error "$failures view checks failed, and the wrapper can't be linked" }
set channel [file tempfile wrapper ifd_views.v]
puts $channel "module ifd_views ([join [lmap declaration $declared { lindex $declaration 0 }] {, }]);"
foreach declaration $declared {
    lassign $declaration name direction high low
    puts $channel "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $channel "  ifd u ([join [lmap declaration $declared { format {.%s(%s)} [lindex $declaration 0] [lindex $declaration 0] }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ifd_views
file delete $wrapper
set_load 0.010 [all_outputs]

# {label {corner ns}}: the latest of each arc's delays at each corner, over the given edges
proc latest_delays {edges roles} {
    set latest [dict create]
    foreach edge $edges {
        if {[$edge role] ni $roles} continue
        set label "[$edge role] [get_name [$edge from_pin]] [get_name [$edge to_pin]]"
        foreach arc [$edge timing_arcs] {
            # One early and one late delay for each corner, in the order of define_corners
            foreach corner $::corners {early late} [$edge arc_delays $arc] {
                set previous [expr {[dict exists $latest $label $corner] ? [dict get $latest $label $corner] : 0.0}]
                dict set latest $label $corner [expr {max($previous, $late * 1e9)}]
            }
        }
    }
    return $latest
}

set arcs [dict create]
set unclocked {}
dict for {name direction} $ports {
    if {$direction eq "output"} {
        set found [latest_delays [get_timing_edges -to [get_pins u/$name]] {{Reg Clk to Q}}]
        if {![dict size $found]} { lappend unclocked $name }
        set arcs [dict merge $arcs $found]
    }
    set arcs [dict merge $arcs [latest_delays [get_timing_edges -to [get_pins u/$name]] {period width}]]
}

set shown {chn_ready rpt_valid {rpt_data[0]} reg_ack {reg_rdata[0]} {scan_out[0]} {scan_out[15]}}
puts [format "%-34s %8s %8s %8s" arc {*}$corners]
set unordered {}
dict for {label times} $arcs {
    lassign [lmap corner $corners { dict get $times $corner }] slow typ fast
    if {!($slow > $typ && $typ > $fast)} { lappend unordered $label }
    if {[lindex $label 0] ne "Reg" || [lindex $label end] in $shown} {
        puts [format "%-34s %8.3f %8.3f %8.3f" $label $slow $typ $fast]
    }
}
verdict {[dict size $arcs] > 0 && ![llength $unordered]} \
    "all [dict size $arcs] arcs are slowest at slow and fastest at fast, [llength $unordered] out of order[listed $unordered]"
verdict {![llength $unclocked]} "every output has a clock-to-output arc, [llength $unclocked] without[listed $unclocked]"

set unchecked {}
dict for {name direction} $ports {
    if {$direction ne "input"} continue
    set roles [lmap edge [get_timing_edges -to [get_pins u/$name]] { $edge role }]
    if {"setup" ni $roles} { lappend unchecked $name }
}
puts "note  inputs without a setup check: [join $unchecked {, }]"

if {$failures} { error "$failures view checks failed" }
puts "views pass"
