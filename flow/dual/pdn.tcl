# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width -pitch [expr {$strap_pitch / 2}] -offset [expr {$strap_pitch / 8}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# PARTITION STRAPS
# The generator stops the top's TopMetal1 straps about 3.3 um short of a partition, whose own straps on the same
# positions are its supply pins. Each such end is drawn on to the partition's edge, so that the two meet.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set reach [dbu 5.0]
set partition_boxes [lmap {name orientation} $partition_units { [$block findInst $name] getBBox }]
set joined 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top_metal || [$box isVia]} continue
            foreach partition $partition_boxes {
                if {[$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} continue
                set y1 [$box yMin]
                set y2 [$box yMax]
                set gap_below [expr {[$partition yMin] - $y2}]
                set gap_above [expr {$y1 - [$partition yMax]}]
                if {$gap_below > 0 && $gap_below <= $reach} {
                    odb::dbSBox_create $swire $top_metal [$box xMin] $y2 [$box xMax] [$partition yMin] STRIPE
                    incr joined
                }
                if {$gap_above > 0 && $gap_above <= $reach} {
                    odb::dbSBox_create $swire $top_metal [$box xMin] [$partition yMax] [$box xMax] $y1 STRIPE
                    incr joined
                }
            }
        }
    }
}
puts "partition strap ends joined $joined"
check_power_grid -net VDD
check_power_grid -net VSS
