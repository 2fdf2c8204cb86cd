# UNIT REGIONS
# The report FIFO stays in the east strip's lower half by the report pins, and the register port with the
# register map in its upper half by the register pins. Other cells may share both regions.

proc fence {name pattern box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "region $name: $count cells in $box"
}

set east_left [expr {$core_left + $core_width - $east_strip}]
set east_right [expr {$core_left + $core_width}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
fence report_fifo u_report_fifo.* [list $east_left $core_bottom $east_right $middle]
fence register_port u_reg* [list $east_left $middle $east_right $core_top]
