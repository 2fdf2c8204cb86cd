source flow/setup.tcl

# PLACED TOP
# Before the top is routed, the flat timing reads the placement's wire estimates in place of an extraction
read_db $::env(FLAT_ESTIMATE_DB)
source $platform/setRC.tcl
kit_via_resistance
set out $::env(FLAT_ESTIMATE_DIR)
estimate_parasitics -placement -spef_file $out/top.spef
write_verilog $out/top.v
foreach corner {slow fast} {
    if {![file isfile $out/top_$corner.spef]} { error "flat estimate: no $out/top_$corner.spef" }
}
puts "estimate written"
