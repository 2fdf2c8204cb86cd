# MEMORY TIE CELLS
# The memories' constant test and mask pins hang on the two tie cells of synthesis, through the buffer trees that
# global placement builds, and the repair below would give each of those pins a tie cell of its own. Instead,
# the pins of each memory are grouped by value and pin edge, at most tie_fanout neighbours within tie_reach of
# the group's middle, and each group gets one tie cell in front of it, which the repairs leave as it is.

set block [ord::get_db_block]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The constant on a net, followed back through buffers and inverters to a tie cell, and the cells passed
proc constant_of {net} {
    set value ""
    set inverted 0
    set passed {}
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} { set value $inverted ; break }
        if {$master eq "sg13g2_tiehi"} { set value [expr {!$inverted}] ; break }
        set cell [lindex [get_lib_cells */$master] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
        if {[get_property $cell is_inverter]} { set inverted [expr {!$inverted}] }
        lappend passed $inst
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    list $value $passed
}

# The edge of the memory that a pin lies on, and the pin's place along that edge
proc pin_edge {iterm} {
    set memory [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set gaps [list \
        bottom [expr {[$pin yMin] - [$memory yMin]}] top [expr {[$memory yMax] - [$pin yMax]}] \
        left [expr {[$pin xMin] - [$memory xMin]}] right [expr {[$memory xMax] - [$pin xMax]}]]
    set edge bottom
    foreach {name gap} $gaps {
        if {$gap < [dict get $gaps $edge]} { set edge $name }
    }
    if {$edge in {bottom top}} {
        set along [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    } else {
        set along [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    list $edge $along
}

# CONSTANT PINS
set groups [dict create]
set tree_cells [dict create]
set constant_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        lassign [constant_of $net] value passed
        if {$value eq ""} continue
        lassign [pin_edge $iterm] edge along
        dict lappend groups [list $inst $edge $value] [list $along $iterm]
        foreach cell $passed { dict set tree_cells $cell 1 }
        incr constant_pins
    }
}

# SHARED TIE CELLS
# Each tie cell stands on the row in front of the middle of its group, beyond the halo. Legalization after the
# repair moves it to the nearest free site.
proc place_tie {inst x y} {
    set best ""
    foreach row $::rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $row $distance] }
    }
    if {$best eq ""} { error "no row under [$inst getName] at [microns $x] [microns $y] um" }
    set row [lindex $best 0]
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set site_x [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {min($site_x, [$box xMax] - [[$inst getMaster] getWidth])}] [$box yMin]
    $inst setPlacementStatus PLACED
}

set rows [$block getRows]
set row_height [microns [[[lindex $rows 0] getSite] getHeight]]
set tie_cells {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
set made 0
dict for {key pins} $groups {
    lassign $key memory edge value
    lassign [dict get $tie_cells $value] master port
    set kind [string map {sg13g2_ ""} $master]
    set box [$memory getBBox]

    # Neighbouring pins along the edge, cut into groups by count and reach
    set chunks {}
    set chunk {}
    foreach pin [lsort -real -index 0 $pins] {
        if {[llength $chunk] == $tie_fanout || ([llength $chunk] && [lindex $pin 0] - [lindex $chunk 0 0] > 2 * $tie_reach)} {
            lappend chunks $chunk
            set chunk {}
        }
        lappend chunk $pin
    }
    lappend chunks $chunk

    foreach chunk $chunks {
        set middle [dbu [expr {([lindex $chunk 0 0] + [lindex $chunk end 0]) / 2}]]
        set front [dbu [expr {$macro_halo + $row_height / 2}]]
        switch $edge {
            bottom { set point [list $middle [expr {[$box yMin] - $front}]] }
            top { set point [list $middle [expr {[$box yMax] + $front}]] }
            left { set point [list [expr {[$box xMin] - $front}] $middle] }
            right { set point [list [expr {[$box xMax] + $front}] $middle] }
        }

        # Tie nets are named apart from their cells, which a Verilog reader needs
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] memory_${kind}_$made]
        set net [odb::dbNet_create $block memory_${kind}_net_$made]
        [$tie findITerm $port] connect $net
        foreach pin $chunk {
            set iterm [lindex $pin 1]
            $iterm disconnect
            $iterm connect $net
        }
        place_tie $tie {*}$point
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr made
    }
}

# BUFFERS LEFT WITHOUT LOADS
# The trees that fed the memories keep the branches that reach other constant pins
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [dict keys $tree_cells] {
        set net [[output_of $inst] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        dict unset tree_cells $inst
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
puts "memory tie cells $made for $constant_pins constant pins, $removed buffers removed"
