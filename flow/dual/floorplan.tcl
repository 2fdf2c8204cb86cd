source flow/setup.tcl
source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# The partition's floorplan abstract, with its pins
set partition_lef $::env(PARTITION_LEF)
if {![file exists $partition_lef]} { error "no partition abstract at $partition_lef" }
read_lef $partition_lef
read_verilog $build/synth.v
link_design ifd
read_constraints

set block [ord::get_db_block]
set site [[ord::get_db] findMaster sg13g2_inv_1]
set site_width [microns [[$site getSite] getWidth]]
set row_height [microns [[$site getSite] getHeight]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# CELL AREA
# Flops at the area of their scan twins, as in the one-unit floorplan
set cell_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $lane_cells [$inst getName]]} {
        set lane_area [expr {$lane_area + $area}]
    }
}

# MACRO SIZES
set dual [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set single [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set dual_width [microns [$dual getWidth]]
set dual_height [microns [$dual getHeight]]
set single_width [microns [$single getWidth]]
set single_height [microns [$single getHeight]]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

set lane_channel [expr {$lane_area / 4.0 / $target_utilization / $dual_width + 2 * $macro_halo}]
set lane_channel [snap [expr {max($lane_channel, $lane_channel_least)}] $row_height]
set sandwich [expr {2 * $dual_height + $lane_channel}]

lassign $die_box die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set band_west_edge [expr {[lindex $snapshot_x 0] - $macro_halo}]
set band_east_edge [expr {[lindex $snapshot_x end] + $single_width + $macro_halo}]

initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# PARTITIONS
# Placed before the memories, so that the row cut below clears both
foreach {name orientation} $partition_units y $partition_y {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no partition instance $name" }
    set x [snap $partition_x $site_width]
    set y [snap $y $row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "partition %s at %.2f %.2f %s" $name $x $y $orientation]
}

source flow/macros.tcl

# The partitions' halo is wider than the memories', so the rest of it is a placement blockage
foreach {name orientation} $partition_units {
    set box [[$block findInst $name] getBBox]
    set margin [dbu $partition_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

source flow/keepout.tcl

# The strip between the snapshot band and the lower partition's halo is the channel for the top's nets around
# that partition. Placed there, about 1,400 cells reached the store band only around the partition, and the
# global router sent some of those nets across it.
set lower [[$block findInst [lindex $partition_units 0]] getBBox]
set halo [dbu $partition_halo]
set snapshot_top [expr {$snapshot_y + 2 * $single_height + $snapshot_channel}]
odb::dbBlockage_create $block [expr {[$lower xMin] - $halo}] [dbu $snapshot_top] [[$block getCoreArea] xMax] \
    [expr {[$lower yMin] - $halo}]

source flow/pins.tcl
source flow/dual/pdn.tcl

# SUMMARY
puts [format "cells %.0f um2 (lanes %.0f), lane channel %.2f um, partition %.2f x %.2f um" \
    $cell_area $lane_area $lane_channel $partition_width $partition_height]
puts [format "die %.2f x %.2f um (%.3f mm2)" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

write_stage 2_floorplan
