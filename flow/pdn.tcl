# POWER GRID

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: the rows' Metal1 rails hang from TopMetal1 straps, which are the block's supply pins and meet the
# chip's TopMetal2 grid. Metal5 runs parallel to the rails and stays free for signals between the memories.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: the memories' supply pins run upright on Metal4, and some cover only part of the macro's height,
# so Metal5 straps cross each macro at half the TopMetal1 pitch and carry its supply up to TopMetal1
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width -pitch [expr {$strap_pitch / 2}] -offset [expr {$strap_pitch / 8}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
