set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS_DIR)

set failures 0
proc verdict {condition text} {
    set passed [uplevel 1 [list expr $condition]]
    puts "[expr {$passed ? "pass" : "FAIL"}]  $text"
    if {!$passed} { incr ::failures }
}

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    if {[file exists $platform/lib/${master}_typ_1p20V_25C.lib]} {
        read_liberty $platform/lib/${master}_typ_1p20V_25C.lib
    } else {
        read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
}

# NETLIST FOR SIMULATION AND TIMING
read_verilog $views/ifd.v
with_output_to_variable messages { link_design ifd }
set instances [llength [get_cells *]]
set ports [lsort [lmap port [get_ports *] { get_name $port }]]
set others [split [string trim $messages] \n]
verdict {![llength $others] && $instances > 0} "ifd.v links with $instances instances and [llength $ports] port bits, messages: [llength $others] [lindex $others 0]"

# NETLIST FOR LVS
# Linking by Liberty leaves the supply pins of the cells and memories unconnected, and every other message is
# a fault
read_verilog $views/ifd_pg.v
with_output_to_variable messages { link_design ifd }
set supplies {VDD VSS VDD! VDDARRAY! VSS!}
set others [lsearch -all -inline -not -regexp [split [string trim $messages] \n] \
    "port ([join $supplies |]) not found"]
set fill [llength [get_cells -filter {ref_name =~ sg13g2_fill_*} *]]
set supplied [lsort [lmap port [get_ports *] { get_name $port }]]
verdict {![llength $others]} "ifd_pg.v links with [llength [get_cells *]] instances, messages besides the supply pins: [llength $others] [lindex $others 0]"
verdict {[llength [get_cells *]] - $fill == $instances} "ifd_pg.v has the instances of ifd.v and $fill fill cells"
verdict {$supplied eq [lsort [concat $ports VDD VSS]]} "ifd_pg.v has the ports of ifd.v and VDD, VSS"

if {$failures} { error "$failures netlist checks failed" }
puts "netlists pass"
