source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(SCAN_DEF)

write_verilog $::env(SCAN_NETLIST)
