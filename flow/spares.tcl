source flow/setup.tcl
source flow/config.tcl
read_stage 4_1_global

set block [ord::get_db_block]
set row_height [microns [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getHeight]]
set site_width [microns [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getWidth]]

# FREE AREA
# A cluster goes where its whole footprint lies on rows and outside every placement blockage
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
set blocked_boxes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
    }
    return 0
}

proc free_point {x y} {
    set half_width [expr {$::spare_footprint / 2.0}]
    foreach dx [list -$half_width 0 $half_width] {
        foreach dy {-6.0 0 6.0} {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![inside $px $py $::row_boxes] || [inside $px $py $::blocked_boxes]} { return 0 }
        }
    }
    return 1
}

# The nearest free point, searched on growing diamonds around the wanted one
proc nearest_free {x y} {
    if {[free_point $x $y]} { return [list $x $y] }
    for {set radius 5.0} {$radius <= $::spare_pitch} {set radius [expr {$radius + 5.0}]} {
        for {set step 0.0} {$step < $radius} {set step [expr {$step + 5.0}]} {
            set other [expr {$radius - $step}]
            foreach {dx dy} [list $step $other $other -$step -$step -$other -$other $step] {
                set px [expr {$x + $dx}]
                set py [expr {$y + $dy}]
                if {[free_point $px $py]} { return [list $px $py] }
            }
        }
    }
    return {}
}

# CLUSTER GRID
# A grid over the whole core; a point that falls on a macro, a halo or a blockage moves to the nearest free
# place, and is dropped where another cluster already stands close by
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set clusters {}
for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y < $core_top} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_left + $spare_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_pitch}]} {
        set point [nearest_free $x $y]
        if {![llength $point]} continue
        set crowded 0
        foreach other $clusters {
            if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < $spare_pitch / 2} {
                set crowded 1
                break
            }
        }
        if {!$crowded} { lappend clusters $point }
    }
}
set grid_clusters [llength $clusters]

# COVERAGE
# Cells are binned, and a cluster is added at the farthest bin that no cluster reaches, until every bin is
# reached with a margin for the legalizer and the cells that the tree and repair add later. Global placement
# leaves some cells over blockages and halos, which legalization moves onto the rows next to them, so only
# bins on free rows count.
set bin 10.0
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {int(([$box xMin] + [$box xMax]) / 2 / [dbu $bin])}] [expr {int(([$box yMin] + [$box yMax]) / 2 / [dbu $bin])}]]
    if {[dict exists $bins $key]} continue
    lassign $key i j
    set x [expr {($i + 0.5) * $bin}]
    set y [expr {($j + 0.5) * $bin}]
    if {[inside $x $y $row_boxes] && ![inside $x $y $blocked_boxes]} { dict set bins $key 1 }
}

proc nearest_cluster {x y} {
    set best 1e9
    foreach cluster $::clusters {
        set distance [expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

set reach [expr {$spare_reach - $spare_margin}]
set distances [dict create]
dict for {key value} $bins {
    lassign $key i j
    dict set distances $key [nearest_cluster [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
}
while 1 {
    set worst ""
    set worst_distance $reach
    dict for {key distance} $distances {
        if {$distance > $worst_distance} {
            set worst $key
            set worst_distance $distance
        }
    }
    if {$worst eq ""} break
    lassign $worst i j
    set point [nearest_free [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
    if {![llength $point]} { error "no free place for a spare cluster near bin $worst" }
    lappend clusters $point
    lassign $point cx cy
    dict for {key distance} $distances {
        lassign $key i j
        set new [expr {abs(($i + 0.5) * $bin - $cx) + abs(($j + 0.5) * $bin - $cy)}]
        if {$new < $distance} { dict set distances $key $new }
    }
}
puts "spare clusters [llength $clusters] ($grid_clusters on the grid)"

# CLUSTER CONTENTS
# Every cluster holds one gate of each kind and a scan flop, and then more gates in the same order, so that
# the spares make up their share of the instances, counted now, before the tree and repair add theirs
set kinds [concat $spare_flop $spare_gates]
set instances [llength [$block getInsts]]
set per_cluster [expr {max([llength $kinds], int(ceil($spare_share * $instances / double([llength $clusters]))))}]
puts "spare cells per cluster $per_cluster, [expr {$per_cluster * [llength $clusters]}] for $instances instances"

# CONNECTIONS
# Every input is tied through cells that drive at most the fanout limit. The flops take the core clock
# before any gate, the scan enable, and their place on a chain from the stitch that follows.
set clock [$block findNet clk]
set scan_enable [$block findNet scan_en]
set fanout_limit 8

# A tie net never takes its cell's name, which a Verilog reader refuses
proc tie_pins {cluster master port pins} {
    set made {}
    set nets {}
    set count 0
    foreach pin $pins {
        if {$count % $::fanout_limit == 0} {
            set index [llength $made]
            set kind [string map {sg13g2_ ""} $master]
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] spare_${cluster}_${kind}_$index]
            set net [odb::dbNet_create $::block spare_${cluster}_${kind}_net_$index]
            [$tie findITerm $port] connect $net
            lappend made $tie
            lappend nets $net
        }
        $pin connect $net
        incr count
    }
    foreach net $nets { $net setDoNotTouch 1 }
    return $made
}

proc place_block {cells x y} {
    set width 0.0
    foreach inst $cells { set width [expr {$width + [microns [[$inst getMaster] getWidth]]}] }
    set rows [expr {max(1, int(ceil($width / $::spare_footprint)))}]
    set row [expr {-($rows / 2)}]
    set left [expr {$x - $::spare_footprint / 2}]
    set cursor $left
    foreach inst $cells {
        set cell_width [microns [[$inst getMaster] getWidth]]
        if {$cursor + $cell_width > $left + $::spare_footprint} {
            set cursor $left
            incr row
        }
        set cell_x [expr {round($cursor / $::site_width) * $::site_width}]
        set cell_y [expr {round(($y + $row * $::row_height) / $::row_height) * $::row_height}]
        $inst setLocation [dbu $cell_x] [dbu $cell_y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $cell_width}]
    }
}

# A kind is the cell's name without its drive, with the drive appended where it is not 1
proc spare_kind {master} {
    regexp {^sg13g2_(.*)_(\d+)$} $master -> name drive
    expr {$drive eq "1" ? $name : "$name$drive"}
}

# SPARE CLUSTERS
set spare_count 0
set cluster_index 0
foreach point $clusters {
    set cells {}
    set gates {}
    set low_pins {}
    set high_pins {}
    for {set index 0} {$index < $per_cluster} {incr index} {
        if {$index < [llength $kinds]} {
            set master [lindex $kinds $index]
        } else {
            set master [lindex $spare_gates [expr {($index - [llength $kinds]) % [llength $spare_gates]}]]
        }
        set kind [expr {$master eq $spare_flop ? "flop" : [spare_kind $master]}]
        set copy 0
        while {[$block findInst spare_${cluster_index}_${kind}_$copy] ne "NULL"} { incr copy }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster_index}_${kind}_$copy]
        lappend cells $inst
        incr spare_count
        if {$master eq $spare_flop} {
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SCE] connect $scan_enable
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
            continue
        }
        lappend gates $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend low_pins $iterm }
        }
    }
    set ties [concat [tie_pins $cluster_index sg13g2_tielo L_LO $low_pins] [tie_pins $cluster_index sg13g2_tiehi L_HI $high_pins]]
    foreach inst [concat $gates $ties] { $inst setDoNotTouch 1 }
    place_block [concat $cells $ties] {*}$point
    incr cluster_index
}
global_connect
puts "spare cells $spare_count in $cluster_index clusters"

# LEGALIZATION
# Once legal, the spares are held where they are, because the repairs that follow move cells along late paths
# and would scatter a cluster
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

write_stage 4_2_spares
