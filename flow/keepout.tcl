# MONITOR KEEP-OUT
# The chip feeds the monitor from TopMetal2, so the block keeps every cell, signal wire and supply wire out of
# the monitor and its halo on all of its own layers
lassign $monitor_box left bottom right top
set keepout [list [expr {$left - $monitor_halo}] [expr {$bottom - $monitor_halo}] \
                  [expr {$right + $monitor_halo}] [expr {$top + $monitor_halo}]]
lassign [lmap value $keepout { dbu $value }] x1 y1 x2 y2

set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# The grid generator cuts its TopMetal1 straps at the obstruction without leaving the layer's spacing to it,
# so that layer's obstruction is one spacing wider than the keep-out
foreach name $monitor_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set margin [expr {$name eq "TopMetal1" ? [$layer getSpacing] : 0}]
    odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# Rows that cross the keep-out are split, so that no rail is drawn inside it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set sites_left [expr {($x1 - $origin_x) / $pitch}]
    set right_start [expr {$origin_x + (($x2 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set sites_right [expr {([$box xMax] - $right_start) / $pitch}]
    odb::dbRow_destroy $row
    if {$sites_left > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $sites_left $pitch
    }
    if {$sites_right > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_start $origin_y $orient HORIZONTAL $sites_right $pitch
    }
}
