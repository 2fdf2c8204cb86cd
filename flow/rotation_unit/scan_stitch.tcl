source flow/setup.tcl
source flow/config.tcl
read_stage 4_2_spares

# SCAN STITCH
# Two chains by location, one over each half of the partition. A chain runs from its input down the west half
# of its stripe and back up the east half to its output.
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

# Down the west half and up the east half
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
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

# FLOPS
# Every flop of the partition, the spare flops included, takes the core clock
set scan_masters [dict values $scan_twins]
set core {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[clock_port [$inst findITerm CLK]] ne "clk"} { error "[$inst getName] is not clocked by clk" }
    lappend core $inst
}
puts "core flops [llength $core]"

# CHAINS
set chain_count 2
set chains {}
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core { list $inst {*}[center $inst] }]] { lindex $entry 0 }]
set count [llength $by_x]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}

# A chain never ends on the first stage of a synchronizer, whose output would then reach a port directly
set chains [lmap flops $chains {
    if {[regexp $sync_first_stage [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    set flops
}]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set constant_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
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
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $flops] flops, last [[lindex $flops end] getName]"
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
