source flow/setup.tcl

set stage $::env(AREA_STAGE)

# STAGE DATABASE
# Synthesis leaves a netlist, which is linked over the cells' and memories' abstracts. Later stages are read
# from their databases and never written.
if {$stage eq "synth"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $build/synth.v
    link_design ifd
} else {
    read_db $build/$stage.odb
}
set block [ord::get_db_block]

# CELL KINDS
# Function comes from Liberty, and a cell without a signal input is a tie cell
set kinds [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            dict set kinds $name none
            continue
        }
        set kind other
        if {[get_property $cell is_clock_gate]} {
            set kind clock_gate
        } elseif {[get_property $cell is_sequential]} {
            set kind flop
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind buffer
        }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        if {$kind eq "other" && $inputs == 0} { set kind tie }
        dict set kinds $name $kind
    }
}

# CLASSES
# The repair and the tree builder mark the cells they insert as timing cells, while synthesis and the flow's own
# scripts leave the source empty. A buffer on a clock net belongs to the tree. Of the inserted cells, the repair
# names the port buffers input* and output*, and the cells of the logic cones it rebuilds remap*, which are
# counted as rebuilt logic even where they are inverters.
set classes {logic rebuilt flop clock_gate clock_tree port_buffer repair_buffer tie spare fill macro}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {SPACER|ANTENNA|WELLTAP|ENDCAP} [$master getType]]} { return fill }
    if {[string match spare_* $name]} { return spare }
    set kind [dict get $::kinds [$master getName]]
    if {$kind eq "none"} { error "no Liberty view of [$master getName], used by $name" }
    if {$kind in {clock_gate flop tie}} { return $kind }
    if {$kind eq "buffer" && [on_clock $inst]} { return clock_tree }
    if {[$inst getSourceType] ne "TIMING"} { return logic }
    if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
    if {$kind eq "buffer" && ![string match remap* $name]} { return repair_buffer }
    return rebuilt
}

# UNITS FROM NAMES
# Names keep the RTL hierarchy, where a generate scope (g_lane[2]) stands before the instance (u_lane) that it
# holds, so a unit ends at the first instance of the path. The Jacobi array is split one level further,
# because it holds most of the cells.
set split_units {u_jacobi}

proc name_unit {name} {
    set unit ""
    set path {}
    foreach part [lrange [split [string map {\\ {}} $name] .] 0 end-1] {
        lappend path $part
        if {![string match u_* $part]} continue
        set unit [join $path .]
        if {$unit ni $::split_units} break
    }
    return $unit
}

# Spare and fill cells belong to the block, not to a unit
set class_of [dict create]
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    dict set class_of $inst $class
    set unit [name_unit [$inst getName]]
    if {$class in {spare fill}} {
        dict set unit_of $inst block
    } elseif {$unit ne ""} {
        dict set unit_of $inst $unit
    } else {
        lappend open $inst
    }
}
set named [dict size $unit_of]
puts "cells named by unit or of the block $named, to attribute [llength $open]"

# ATTRIBUTION
# A cell without a unit in its name takes the unit held by most of its attributed loads, so attribution runs
# backwards from the named flops and memories, nearest loads first. A cell that reaches no such load takes the
# unit of most of its drivers. Cells of the block do not vote.
proc neighbours {inst side} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$side eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend cells [$other getInst] }
        }
    }
    return $cells
}

proc vote {inst side} {
    set votes [dict create]
    foreach other [neighbours $inst $side] {
        if {[dict exists $::unit_of $other]} {
            set unit [dict get $::unit_of $other]
            if {$unit ne "block"} { dict incr votes $unit }
        }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

proc attribute {side} {
    set back [expr {$side eq "loads" ? "drivers" : "loads"}]
    set frontier [dict keys $::unit_of]
    while {[llength $frontier]} {
        set candidates [dict create]
        foreach inst $frontier {
            foreach other [neighbours $inst $back] {
                if {![dict exists $::unit_of $other]} { dict set candidates $other 1 }
            }
        }
        set frontier {}
        set units {}
        foreach inst [dict keys $candidates] {
            set unit [vote $inst $side]
            if {$unit ne ""} {
                lappend frontier $inst
                lappend units $unit
            }
        }
        foreach inst $frontier unit $units {
            dict set ::unit_of $inst $unit
        }
    }
}

attribute loads
set by_loads [dict size $unit_of]
attribute drivers
puts "attributed by loads [expr {$by_loads - $named}], by drivers [expr {[dict size $unit_of] - $by_loads}]"
foreach inst $open {
    if {![dict exists $unit_of $inst]} {
        dict set unit_of $inst unattributed
        puts "unattributed [$inst getName] [[$inst getMaster] getName] [dict get $class_of $inst]"
    }
}

# COUNTS
set units [lsort -dictionary [lsort -unique [dict values $unit_of]]]
set units [concat all [lsearch -all -inline -not -regexp $units {^(block|unattributed)$}] block unattributed]
set counts [dict create]
set areas [dict create]
set names [dict create]
foreach inst [$block getInsts] {
    set class [dict get $class_of $inst]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    foreach unit [list all [dict get $unit_of $inst]] {
        dict incr counts $unit,$class
        dict incr areas $unit,$class $area
    }
    if {$class in {clock_tree port_buffer repair_buffer rebuilt}} {
        dict incr names $class,[regsub -all {\d+} [lindex [split [$inst getName] .] end] N]
    }
}

# TABLE
# Standard cells are every class but fill, decap, antenna and tap cells, and the macros
set micron_squared [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
set file [open $::env(AREA_CSV) w]
puts $file "stage,unit,class,cells,area_um2"
foreach unit $units {
    set total_cells 0
    set total_area 0
    foreach class $classes {
        set cells [expr {[dict exists $counts $unit,$class] ? [dict get $counts $unit,$class] : 0}]
        set area [expr {[dict exists $areas $unit,$class] ? [dict get $areas $unit,$class] : 0}]
        if {$class ni {fill macro}} {
            incr total_cells $cells
            incr total_area $area
        }
        puts $file [format "%s,%s,%s,%d,%.2f" $stage $unit $class $cells [expr {$area / $micron_squared}]]
        if {$unit eq "all"} { puts [format "%-14s %8d cells %14.2f um2" $class $cells [expr {$area / $micron_squared}]] }
    }
    puts $file [format "%s,%s,standard_cells,%d,%.2f" $stage $unit $total_cells [expr {$total_area / $micron_squared}]]
    puts [format "unit %-26s %8d cells %14.2f um2" $unit $total_cells [expr {$total_area / $micron_squared}]]
    dict set totals $unit [list $total_cells [expr {$total_area / $micron_squared}]]
}
close $file

foreach key [lsort [dict keys $names]] {
    lassign [split $key ,] class stem
    puts "names $class $stem [dict get $names $key]"
}
set repair [expr {[dict exists $counts all,repair_buffer] ? [dict get $counts all,repair_buffer] : 0}]
lassign [dict get $totals all] cells area
puts [format "standard-cell area %.2f um2 in %d cells, fill, decap, antenna, tap and macros left out" $area $cells]
puts "repair buffers $repair"
lassign [dict get $totals unattributed] cells area
puts [format "unattributed %d cells, %.2f um2" $cells $area]
