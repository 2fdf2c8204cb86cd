set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set instances $::env(FLAT_INSTANCES)
set top_spef $::env(FLAT_TOP_SPEF)
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set start_time [clock seconds]

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Every line that the checker reads starts with the corner and mode of this session
proc result {args} {
    puts "flat_timing $::corner $::mode [join $args]"
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "flat timing: no file $path" }
}

# ONE CORNER
# Each session loads one corner's Liberty, as sign-off does, because with several loaded a clock's latency can
# mix them
set libraries {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} { error "flat timing: unknown corner $corner" }
lassign [dict get $libraries $corner] cells memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
    if {[file exists $platform/lib/${master}_$memories.lib]} {
        read_liberty $platform/lib/${master}_$memories.lib
    } else {
        read_liberty $kit/sg13g2_sram/lib/${master}_$memories.lib
    }
}

# NETLISTS
# The partition's module comes first, so that the top's instances of it link to its final netlist
set netlists [concat $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)]
foreach netlist $netlists {
    require_file $netlist
    read_verilog $netlist
}
result inputs {*}$netlists
link_design $top

# A cell that no Liberty or netlist defines links as an empty box, which would leave its paths untimed
set leaves 0
set unlinked {}
set pending [list [sta::top_instance]]
while {[llength $pending]} {
    set pending [lassign $pending parent]
    set children [$parent child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {![$child is_leaf]} {
            lappend pending $child
        } elseif {[$child liberty_cell] eq "NULL"} {
            lappend unlinked [get_full_name $child]
        } else {
            incr leaves
        }
    }
    $children finish
}
result linked cells=$leaves unlinked=[llength $unlinked]
foreach name [lrange $unlinked 0 9] { result unlinked_cell $name }
if {[llength $unlinked]} { error "flat timing: [llength $unlinked] cells are not linked, such as [lindex $unlinked 0]" }

# INSTANCES OF THE PARTITION
# The list must name every instance of the partition exactly once, so that no copy is timed without its own
# parasitics. An empty list serves the partition timed alone.
proc pattern {name} {
    string map {[ \\[ ] \\]} $name
}
set found [lsort [lmap cell [get_cells -hierarchical -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {$found ne [lsort $instances]} {
    error "flat timing: the design holds $partition as [join $found ", "], the list names [expr {[llength $instances] ? [join $instances ", "] : "none"}]"
}

# PARASITICS
if {$top_spef eq "none"} {
    result top_parasitics none
} else {
    require_file $top_spef
    read_spef $top_spef
    result top_parasitics $top_spef
}
foreach instance $instances {
    require_file $::env(FLAT_PARTITION_SPEF)
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    result instance $instance spef=$::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# The clocks are propagated once the top has a tree, and the port budgets then count from the mean clock arrival.
# A top before its tree has unbuffered clock nets, through which propagation would give nanoseconds of latency,
# so its clocks stay ideal.
set clocks $::env(FLAT_CLOCKS)
if {$clocks ni {propagated ideal}} { error "flat timing: clocks must be propagated or ideal, not $clocks" }
if {$clocks eq "propagated" && $top_spef eq "none"} { error "flat timing: no clock tree is timed without the top's parasitics" }
set ::clock_tree_built [expr {$clocks eq "propagated"}]
require_file $::env(FLAT_SDC)
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
result clocks $clocks

# ANNOTATION
# The extraction leaves out nets that have no load, such as the spare cells' outputs, and estimates leave out
# constant nets, so an unannotated driver counts only where it has a load and switches. A partial driver is a
# net whose parasitics stop at a level's edge.
proc has_load {pin} {
    set others [$pin connected_pin_iterator]
    set loaded 0
    while {!$loaded && [$others has_next]} {
        set loaded [[$others next] is_load]
    }
    $others finish
    return $loaded
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set kind ""
set loaded 0
set constant 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        dict set counts unannotated $count
        set kind unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        dict set counts partial $count
        set kind partial
    } elseif {$kind eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "flat timing: no pin $name" }
        if {![has_load $pin]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr constant } else { incr loaded }
    }
}
if {[dict size $counts] != 2} { error "flat timing: no annotation counts in: [string range $annotation 0 200]" }
result annotation unannotated=[dict get $counts unannotated] loaded_unannotated=$loaded constant=$constant \
    partial=[dict get $counts partial]

# SLACK BY CLASS
# Each class takes the worst of its path groups. A path into an instance passes one of its input pins and ends
# inside it, a path out of it starts inside and passes an output pin, and a path through it passes both.
proc worst {check class instance args} {
    set side [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set best ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$best eq ""} {
        result slack $check $class $instance none - -
    } else {
        lassign $best slack from to
        result slack $check $class $instance [format %+.3f $slack] $from $to
    }
}

foreach check {setup hold} {
    worst $check all -
    foreach instance $instances {
        set cell [get_cells [pattern $instance]]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inside [get_cells [pattern $instance]/*]
        worst $check inside $instance -from $inside -to $inside
        worst $check into $instance -through $inputs -to $inside
        worst $check out $instance -from $inside -through $outputs
        worst $check through $instance -through $inputs -through $outputs
    }
}

# RUN TIME AND MEMORY
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
result resources seconds=[expr {[clock seconds] - $start_time}] peak_mb=[expr {$peak / 1024}]
result done
