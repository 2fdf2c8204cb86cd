source flow/setup.tcl
source flow/config.tcl
source $::env(LEVEL_CONFIG)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# CLOSED LAYERS
# At the floorplan the partition holds no cells or wires yet, so each signal layer is closed over the whole
# die but for a strip along the edges, where the pins stand. The database is not written back.
set pin_depth [dbu 2.0]
foreach name $abstract_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [expr {[$die xMin] + $pin_depth}] [expr {[$die yMin] + $pin_depth}] \
        [expr {[$die xMax] - $pin_depth}] [expr {[$die yMax] - $pin_depth}]
}

write_abstract_lef $build/abstract_plain.lef
source flow/rotation_unit/antenna.tcl
add_pin_antennas $build/abstract_plain.lef $build/ifd_rotation_unit_floorplan.lef
