source flow/setup.tcl
source flow/config.tcl
source $::env(LEVEL_CONFIG)
read_db $build/6_4_final.odb
set views $::env(VIEWS_DIR)

# ABSTRACT
# Occupied layers are closed over the die, and each signal pin gets the antenna areas of the cells on its net
write_abstract_lef -bloat_occupied_layers $views/abstract_plain.lef
source flow/rotation_unit/antenna.tcl
add_pin_antennas $views/abstract_plain.lef $views/ifd_rotation_unit.lef
file delete $views/abstract_plain.lef

# NETLIST FOR LVS
write_verilog -include_pwr_gnd $views/ifd_rotation_unit_pg.v
