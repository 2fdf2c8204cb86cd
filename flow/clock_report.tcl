# CLOCK TREE SUMMARY
# Latency at the register clock pins and at the memories' clock pins, late at the slow corner and early at the
# fast one, with the spread of the registers and the memories' lead on them
proc latency_line {label values} {
    if {![llength $values]} { return }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-34s %6d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $label [llength $values] $low $mean $high [expr {$high - $low}]]
    return $mean
}

proc is_block {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

proc report_clock_tree_summary {} {
    foreach clock {clk reg_clk} {
        foreach {side property} {late arrival_max_rise early arrival_min_rise} {
            set registers {}
            set memories {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set value [get_property $pin $property]
                if {[is_block $pin]} {
                    lappend memories $value
                } else {
                    lappend registers $value
                }
            }
            set register_mean [latency_line "clock $clock registers $side" $registers]
            set memory_mean [latency_line "clock $clock memories $side" $memories]
            if {$memory_mean ne ""} {
                puts [format "clock %s memories lead the registers by %.3f ns ($side)" $clock [expr {$register_mean - $memory_mean}]]
            }
        }
    }
    report_clock_skew -digits 3
}
