source flow/setup.tcl
source flow/config.tcl
set clock_tree_built 1
set stage $::env(STUDY_STAGE)
set out $::env(STUDY_OUT)
# Clocks are propagated here, so only a stage with its clock tree can be timed
if {![regexp {^(5|6)_} $stage]} { error "$stage has no clock tree" }
read_db $build/$stage.odb
set ::env(SDC_FILE) $::env(STUDY_SDC)
read_constraints

# PARASITICS
# A routed stage is timed on the extraction that its own run wrote, an unrouted one on placement estimates
if {[file exists $build/extracted_slow.spef] && [string match 6_* $stage]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/extracted_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

puts [format "clk period %.3f ns" [get_property [get_clocks clk] period]]
report_worst_slack -max -digits 3
report_tns -max -digits 3

# FAILING ENDPOINTS
# The worst path to each failing endpoint, with the kind of its start and end, its depth in cells, its launch
# time and the required and arrival times at the end
proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} { return memory }
    return register
}

set file [open $out w]
puts $file "slack,start,start_kind,end,end_kind,cells,launch_ns,required_ns,arrival_ns"
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0 \
    -sort_by_slack]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]
    set instances {}
    foreach point $points {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} { dict set instances [get_full_name [get_property $pin instance]] 1 }
    }
    set launch [get_property [lindex $points 0] arrival]
    set data [get_property [lindex $points end] arrival]
    puts $file [format "%.3f,%s,%s,%s,%s,%d,%.3f,%.3f,%.3f" [get_property $path slack] [get_full_name $start] \
        [pin_kind $start] [get_full_name $end] [pin_kind $end] [dict size $instances] $launch \
        [get_property $path required] $data]
}
close $file
puts "failing endpoints [llength $paths]"
