source flow/setup.tcl
source flow/config.tcl
read_stage 4_2_spares

# SCAN STITCH
# The top's sixteen chains by location, as in the one-unit product: fifteen core chains over stripes of the die
# and one for the register clock. Each partition's two chains, stitched inside it from scan_in[i] to
# scan_out[i], are segments of the core chains: a segment counts as its flops and stands at its pins.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port that clocks a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Down the west half and up the east half, over items {object x y}
proc serpentine {items} {
    set by_x [lsort -integer -index 1 $items]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

proc center_of_iterm {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

# FLOPS BY CLOCK
set scan_masters [dict values $scan_twins]
set core {}
set register {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend core $inst }
        reg_clk { lappend register $inst }
        default { error "[$inst getName] is clocked by neither clk nor reg_clk" }
    }
}
puts "core flops [llength $core], register flops [llength $register]"

# PARTITION SEGMENTS
# A segment's input pin is cut from the constant that the RTL gives it
set segments {}
foreach {name orientation} $partition_units {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no partition instance $name" }
    for {set chain 0} {$chain < 2} {incr chain} {
        set input [$inst findITerm "scan_in\[$chain\]"]
        set output [$inst findITerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} { error "$name has no scan pins of chain $chain" }
        lappend segments [list $name $chain $input $output [lindex $partition_chain_flops $chain]]
    }
}

# CHAINS
# Items sorted by x are cut into fifteen stripes. A stripe closes before a second segment, or before an item
# that would take it past its share by more than half the item, and the share is the rest's weight over the
# stripes left, so that the segments' stripes stay short and the others even.
set items {}
foreach inst $core {
    lappend items [list [list flop $inst] {*}[center $inst] 1]
}
foreach segment $segments {
    lassign $segment name chain input output flops
    lappend items [list [list segment $segment] {*}[center_of_iterm $input] $flops]
}
set items [lsort -integer -index 1 $items]
set rest 0
foreach item $items { incr rest [lindex $item 3] }
set stripes {}
set stripe {}
set weight 0
set has_segment 0
set share [expr {$rest / 15.0}]
foreach item $items {
    set item_weight [lindex $item 3]
    set is_segment [expr {[lindex $item 0 0] eq "segment"}]
    if {[llength $stripes] < 14 && [llength $stripe] && \
            (($is_segment && $has_segment) || $weight + $item_weight / 2.0 > $share)} {
        lappend stripes $stripe
        set rest [expr {$rest - $weight}]
        set share [expr {$rest / double(15 - [llength $stripes])}]
        set stripe {}
        set weight 0
        set has_segment 0
    }
    lappend stripe [lrange $item 0 2]
    incr weight $item_weight
    if {$is_segment} { set has_segment 1 }
}
lappend stripes $stripe
if {[llength $stripes] != 15} { error "[llength $stripes] core stripes" }
set chains [lmap stripe $stripes { serpentine $stripe }]
lappend chains [serpentine [lmap inst $register { list [list flop $inst] {*}[center $inst] }]]

# A chain never ends on the first stage of a synchronizer, whose output would then reach a port directly
set chains [lmap chain $chains {
    lassign [lindex $chain end] kind object
    if {$kind eq "flop" && [regexp $sync_first_stage [$object getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    set chain
}]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set constant_drivers {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set flops 0
    set parts {}
    foreach entry [lindex $chains $chain] {
        lassign $entry kind object
        if {$kind eq "flop"} {
            [$object findITerm SCD] connect $net
            set net [output_net $object]
            incr flops
            set last [$object getName]
        } else {
            lassign $object name segment_chain input output segment_flops
            set old [$input getNet]
            if {$old ne "NULL"} {
                set old_driver [driver_of $old]
                $input disconnect
                if {$old_driver ne ""} { lappend constant_drivers [$old_driver getInst] }
            }
            $input connect $net
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_scan_out_$segment_chain"]
                $output connect $net
            }
            incr flops $segment_flops
            lappend parts "$name chain $segment_chain"
            set last "$name/scan_out\[$segment_chain\]"
        }
    }

    # The output port gets a buffer of its own in place of the constant that the netlist gives it
    set port_net [port_net "scan_out\[$chain\]"]
    set old_driver [driver_of $port_net]
    if {$old_driver ne ""} {
        lappend constant_drivers [$old_driver getInst]
        $old_driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [lindex [lindex $chains $chain] end] kind object
    if {$kind eq "flop"} {
        lassign [center $object] x y
    } else {
        lassign [center_of_iterm [lindex $object 3]] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set through [expr {[llength $parts] ? ", through [join $parts {, }]" : ""}]
    puts "chain $chain: $flops flops$through, last $last"
}

# The cells that gave the outputs their constant, once they drive nothing
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    }
    return 1
}
while {[llength $constant_drivers]} {
    set inst [lindex $constant_drivers 0]
    set constant_drivers [lrange $constant_drivers 1 end]
    if {[lsearch -exact [$block getInsts] $inst] < 0 || ![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            set driver [driver_of $net]
            $iterm disconnect
            if {$driver ne ""} { lappend constant_drivers [$driver getInst] }
        }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
    odb::dbInst_destroy $inst
}

write_stage 4_3_stitched
