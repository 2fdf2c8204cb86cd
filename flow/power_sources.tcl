source flow/setup.tcl
source flow/config.tcl
read_db $build/6_4_final.odb

# CHIP SUPPLY CROSSINGS
# The chip's TopMetal2 straps run across the block, VDD and VSS in turn, and each feeds the block's
# TopMetal1 straps of its own net where they cross. The points are written as sign-off's supply sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set sources [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    set offset [expr {$name eq "VDD" ? $chip_strap_offset : $chip_strap_offset + $chip_strap_pitch / 2}]
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire getDY] <= [$wire getDX]} continue
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            for {set y $offset} {$y < [microns [$die yMax]]} {set y [expr {$y + $chip_strap_pitch}]} {
                if {[dbu $y] > [$wire yMin] && [dbu $y] < [$wire yMax]} {
                    dict lappend sources $name [format {["TopMetal1", %.2f, %.2f]} $x $y]
                }
            }
        }
    }
    puts "$name sources [llength [dict get $sources $name]]"
}

set file [open $build/power_sources.toml w]
foreach name {VDD VSS} {
    puts $file "sources.$name = \[\n    [join [dict get $sources $name] ",\n    "],\n\]"
}
close $file
puts "wrote $build/power_sources.toml"
