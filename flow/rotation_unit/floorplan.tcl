source flow/setup.tcl
source flow/config.tcl
source $::env(LEVEL_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
read_verilog $build/synth.v
link_design ifd_rotation_unit
read_constraints

# RESPIN NETS
# The rotation skip's two zero tests stay single nets as synthesis leaves them, so that the respin finds the
# gate that joins them
set respin_nets [get_nets {rot_mag_high_zero rot_mag_low_zero}]
if {[llength $respin_nets] != 2} { error "the rotation skip's zero tests are not both in the netlist" }
set_dont_touch $respin_nets
puts "respin nets kept [llength $respin_nets]"

set block [ord::get_db_block]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# CELL AREA
# Flops are counted at the area of their scan twins, which the swap puts in after this step, and the spare
# clusters at their share of the instances
set cell_area 0.0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr instances
}
set spare_kinds [concat $spare_gates [lrepeat $spare_flop_count $spare_flop]]
set spare_mean [expr {[tcl::mathop::+ {*}[lmap name $spare_kinds { master_area [[ord::get_db] findMaster $name] }]] / [llength $spare_kinds]}]
set spare_area [expr {$spare_share * $instances * $spare_mean}]

# OUTLINE
# The long edge holds the store's buses and the unit's controls at the pin pitch, and the height gives the
# standard cells the target utilization
set edge_pins [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] { $bterm getName }] scan_*]]
set least_width [expr {($edge_pins - 1) * $pin_pitch + 2 * $pin_edge_margin}]
set die_width [expr {ceil(($least_width - $die_width_remainder) / $strap_pitch) * $strap_pitch + $die_width_remainder}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $spare_area) / $target_utilization / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_box [list 0.0 0.0 $die_width $die_height]
set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

puts [format "cells %d, %.0f um2 with scan flops, spares %.0f um2" $instances $cell_area $spare_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" $core_width $core_height $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}]]
puts [format "starting utilization %.1f%%, target %.0f%%" \
    [expr {100 * ($cell_area + $spare_area) / ($core_width * $core_height)}] [expr {100 * $target_utilization}]]

initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

source flow/rotation_unit/pins.tcl
source flow/rotation_unit/pdn.tcl

write_stage 2_floorplan
