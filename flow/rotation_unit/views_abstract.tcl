source flow/setup.tcl
source flow/config.tcl
source $::env(LEVEL_CONFIG)
read_db $build/6_4_final.odb
set views $::env(VIEWS_DIR)

# ABSTRACT
# Occupied layers are closed over the die, and each signal pin gets the antenna areas of the cells on its net
write_abstract_lef -bloat_occupied_layers $views/abstract_plain.lef

# TopMetal1 holds only the supply straps, which are the partition's pins. Closed over the outline, that layer
# would short the pins and the top's strap ends drawn onto them, so its obstruction is left out.
set file [open $views/abstract_plain.lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
    if {[regexp {^\s*END\s*$} $line]} { set obstruction 0 ; set skipping 0 }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set skipping [expr {$layer eq "TopMetal1"}] }
    if {$skipping} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} { error "no TopMetal1 obstruction found in the abstract" }
set file [open $views/abstract_plain.lef w]
puts -nonewline $file [join $kept "\n"]
close $file
source flow/rotation_unit/antenna.tcl
add_pin_antennas $views/abstract_plain.lef $views/ifd_rotation_unit.lef
file delete $views/abstract_plain.lef

# NETLIST FOR LVS
write_verilog -include_pwr_gnd $views/ifd_rotation_unit_pg.v
