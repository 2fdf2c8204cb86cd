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
# The partition's own TopMetal1 straps, which are its supply pins, begin about 15 um inside its outline, and the
# generator stops the top's straps on the same positions one spacing short of them. Each end is drawn on to the
# partition's strap, so that the two overlap.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set reach [dbu 5.0]
set master [[ord::get_db] findMaster $partition_master]
set strap_bottom [$master getHeight]
set strap_top 0
foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $top_metal} continue
            set strap_bottom [expr {min($strap_bottom, [$box yMin])}]
            set strap_top [expr {max($strap_top, [$box yMax])}]
        }
    }
}
# The partition's straps begin as far inside its south edge as they end inside its north edge
set strap_inset [expr {$strap_bottom + 1000}]
if {$strap_inset != [$master getHeight] - $strap_top + 1000} { error "the partition's straps are not centred in its outline" }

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
                set south_strap [expr {[$partition yMin] + $strap_inset}]
                set north_strap [expr {[$partition yMax] - $strap_inset}]
                if {$y2 > [$partition yMin] - $reach && $y2 < $south_strap} {
                    odb::dbSBox_create $swire $top_metal [$box xMin] $y2 [$box xMax] $south_strap STRIPE
                    incr joined
                }
                if {$y1 < [$partition yMax] + $reach && $y1 > $north_strap} {
                    odb::dbSBox_create $swire $top_metal [$box xMin] $north_strap [$box xMax] $y1 STRIPE
                    incr joined
                }
            }
        }
    }
}
puts "partition strap ends joined $joined"
check_power_grid -net VDD
check_power_grid -net VSS
