source flow/setup.tcl
source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $build/synth.v
link_design ifd
read_constraints

# RESPIN NETS
# The rotation skip's two zero tests stay single nets as synthesis leaves them, so that the respin finds the
# gate that joins them. Repair would otherwise buffer one of them.
set respin_nets [get_nets {*.rot_mag_high_zero *.rot_mag_low_zero}]
if {![llength $respin_nets]} { error "no rotation skip zero tests in the netlist" }
set_dont_touch $respin_nets
puts "respin nets kept [llength $respin_nets]"

set block [ord::get_db_block]
set site [[ord::get_db] findMaster sg13g2_inv_1]
set site_width [microns [[$site getSite] getWidth]]
set row_height [microns [[$site getSite] getHeight]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# CELL AREA
# Flops are counted at the area of their scan twins, which the swap puts in after this step
set cell_area 0.0
set lane_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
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

# LANE CHANNELS
# Each lane fills the channel between its two macros at the target utilization, with the halos kept free
set lane_channel [expr {$lane_area / 4.0 / $target_utilization / $dual_width + 2 * $macro_halo}]
set lane_channel [snap [expr {max($lane_channel, $lane_channel_least)}] $row_height]
set sandwich [expr {2 * $dual_height + $lane_channel}]
set column_top [expr {$accumulator_y + 4 * $sandwich + 3 * $sandwich_gap}]

# OUTLINE
# The die and core are fixed settings. The blocked area is the macros with their halos, the gaps between
# sandwiches, the monitor keep-out and the corners of the snapshot band beside the macro rows, which hold no
# cells (macros.tcl).
lassign $die_box die_left die_bottom die_right die_top
lassign $core_box core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

lassign $monitor_box monitor_left monitor_bottom monitor_right monitor_top
set monitor_area [expr {($monitor_right - $monitor_left + 2 * $monitor_halo) * ($monitor_top - $monitor_bottom + 2 * $monitor_halo)}]
set halo_area 0.0
foreach {width height} [list $dual_width $dual_height $single_width $single_height] count {8 4} {
    set halo_area [expr {$halo_area + $count * (($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height)}]
}
set gap_area [expr {3 * $dual_width * ($sandwich_gap - 2 * $macro_halo)}]
set band [expr {$accumulator_y - $core_bottom}]
set band_west_edge [expr {[lindex $snapshot_x 0] - $macro_halo}]
set band_east_edge [expr {[lindex $snapshot_x end] + $single_width + $macro_halo}]
set corner_area [expr {($band_west_edge - $core_left + $core_right - $band_east_edge) * $band}]
set blocked [expr {$macro_area + $halo_area + $gap_area + $monitor_area + $corner_area}]
set free_area [expr {$core_width * $core_height - $blocked}]

puts [format "cells %.0f um2 (lanes %.0f), macros %.0f um2, blocked %.0f um2" $cell_area $lane_area $macro_area $blocked]
puts [format "lane channel %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $lane_channel $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
puts [format "starting utilization %.1f%% of %.0f um2 free, target %.0f%%" \
    [expr {100 * $cell_area / $free_area}] $free_area [expr {100 * $target_utilization}]]
if {$die_width * $die_height > $max_die_area} {
    error "the outline exceeds [expr {$max_die_area / 1e6}] mm2"
}

# The column of sandwiches and the east strip must fit in the fixed core
if {$column_top + $macro_halo > $core_top} {
    error [format "the accumulator column reaches %.2f um, above the core's top at %.2f um" [expr {$column_top + $macro_halo}] $core_top]
}
set snapshot_right [expr {[lindex $snapshot_x end] + $single_width}]
set least_right [expr {max($monitor_right + $monitor_halo, $snapshot_right) + $east_strip + 20.0}]
if {$least_right > $core_right} {
    error [format "the snapshot band and the east strip need the core to reach %.2f um, not %.2f um" $least_right $core_right]
}

initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

# TRACKS
# Every routing layer gets tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

source flow/macros.tcl
source flow/keepout.tcl
source flow/pins.tcl
source flow/pdn.tcl

write_stage 2_floorplan
