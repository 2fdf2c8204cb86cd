source flow/setup.tcl
source flow/config.tcl
read_stage 2_floorplan

# SCAN SWAP
# Every flop becomes the scan flop of the same size and outputs. The scan enable joins the test port at once,
# and the scan inputs stay open until the chains are stitched by location after the first placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $old_master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $old_master]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan flops: $swapped"

write_stage 3_scan
