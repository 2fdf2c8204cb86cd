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
    report_memory_lead
}

# MEMORY LEAD
# A memory's lead is the earliest clock of the registers that capture its read data less the latest clock of
# the memory, both at the slow corner with their derates, and without the credit of their common path. The
# early arrival there is the late one scaled by the derates, since both run through the same cells and wires.
set clock_derate_early 0.95
set clock_derate_late 1.05

proc capture_clock_pins {macro} {
    if {[info exists ::capture_pins($macro)]} { return $::capture_pins($macro) }
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set clock_pins {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin is_port] || [is_block $pin]} continue
        foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_clock"] {
            lappend clock_pins $clock_pin
        }
    }
    set ::capture_pins($macro) [lsort -unique $clock_pins]
    return $::capture_pins($macro)
}

proc capture_early {macro} {
    set pins [capture_clock_pins $macro]
    if {![llength $pins]} { error "no register captures the read data of $macro" }
    set late [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    expr {$late * $::clock_derate_early / $::clock_derate_late}
}

proc memory_lead {macro} {
    set clock_pins [get_pins -of_objects [get_cells $macro] -filter "is_clock"]
    set late [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
    expr {[capture_early $macro] - $late}
}

proc report_memory_lead {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        if {[[$inst getMaster] getName] in $::partition_masters} {
            set clock_pin [get_pins -of_objects [get_cells $macro] -filter "is_clock"]
            puts [format "partition clock %s %.3f ns late, %.3f ns early" $macro \
                [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
            continue
        }
        puts [format "memory lead %s %.3f ns over %d registers, least %.3f ns" $macro [memory_lead $macro] \
            [llength [capture_clock_pins $macro]] $::macro_clock_lead_least]
    }
}
