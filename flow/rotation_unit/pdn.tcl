# POWER GRID

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rows' Metal1 rails hang from TopMetal1 straps, which are the partition's supply pins and lie on the top's
# strap positions. Metal5 runs parallel to the rails, so it has no straps and stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_first_vss - $core_margin_x}] \
    -nets {VSS VDD}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

pdngen
