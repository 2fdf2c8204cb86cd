# PIN ANTENNAS
# The layout tool's abstract has no antenna values, so the top's antenna check would not see the gates behind
# an input pin or the diffusion behind an output. Each pin gets the sum of the cells' gate areas on its net,
# and the diffusion area of its drivers, from the cells' own LEF.

proc area_of {areas cell pin kind} {
    if {[dict exists $areas $cell $pin $kind]} { return [dict get $areas $cell $pin $kind] }
    return 0.0
}

proc read_cell_antennas {lef} {
    set file [open $lef]
    set macro ""
    set pin ""
    set areas [dict create]
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} continue
        if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
        foreach kind {GATE DIFF} {
            if {[regexp "ANTENNA${kind}AREA (\[0-9.eE+-\]+)" $line -> area]} {
                dict set areas $macro $pin $kind [expr {[area_of $areas $macro $pin $kind] + $area}]
            }
        }
    }
    close $file
    return $areas
}

proc pin_antennas {areas} {
    set result [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set gate [expr {$gate + [area_of $areas $cell $pin GATE]}]
            }
            if {[$iterm isOutputSignal]} {
                set diff [expr {$diff + [area_of $areas $cell $pin DIFF]}]
            }
        }
        dict set result [$bterm getName] [list $gate $diff]
    }
    return $result
}

proc add_pin_antennas {source target} {
    set pins [pin_antennas [read_cell_antennas $::cell_lef]]
    set in [open $source]
    set out [open $target w]
    set pin ""
    set written 0
    while {[gets $in line] >= 0} {
        regexp {^\s+PIN (\S+)} $line -> pin
        puts $out $line
        if {[regexp {^\s+DIRECTION } $line] && [dict exists $pins $pin]} {
            lassign [dict get $pins $pin] gate diff
            if {$gate > 0} {
                puts $out "    ANTENNAMODEL OXIDE1 ;"
                puts $out [format "    ANTENNAGATEAREA %.4f ;" $gate]
            }
            if {$diff > 0} {
                puts $out [format "    ANTENNADIFFAREA %.4f ;" $diff]
            }
            incr written
        }
    }
    close $in
    close $out
    if {$written != [dict size $pins]} {
        error "antenna areas written for $written of [dict size $pins] signal pins"
    }
    puts "pin antennas $written"
}
