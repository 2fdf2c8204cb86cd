source flow/setup.tcl
source flow/config.tcl
read_db $build/6_4_final.odb
set views $::env(VIEWS_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]

# MONITOR OPENING
# The keep-out's own obstructions would close the monitor's square in the abstract, and the bloated wires alone
# would leave gaps that the chip could route through. Each layer of the block is therefore closed over the whole
# die but for the keep-out, where the chip places the monitor. The database is not written back.
lassign $monitor_box left bottom right top
lassign [lmap value [list [expr {$left - $monitor_halo}] [expr {$bottom - $monitor_halo}] \
    [expr {$right + $monitor_halo}] [expr {$top + $monitor_halo}]] { dbu $value }] x1 y1 x2 y2
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach name $monitor_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $y1
    odb::dbObstruction_create $block $layer [$die xMin] $y2 [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer [$die xMin] $y1 $x1 $y2
    odb::dbObstruction_create $block $layer $x2 $y1 [$die xMax] $y2
}

# ABSTRACT
write_abstract_lef $views/ifd.lef

# NETLIST FOR LVS
# Every instance with its supply pins, fill cells included
write_verilog -include_pwr_gnd $views/ifd_pg.v
