# gatesyn tools/synth.tcl out=DIR [top=ifd] [rot_units=N] [define=NAME=VALUE] [blackbox=MODULE] [threads=N] [sdc=FILE]

array set option {top ifd rot_units "" define "" blackbox "" threads 4 sdc constraints/ifd_func.sdc out build/ifd}
foreach word $argv {
    set key [lindex [split $word =] 0]
    set option($key) [string range $word [string length $key]+1 end]
}
set out $option(out)
file mkdir $out/synth

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Sign-off reads the platform's views of the cells, and of a memory where the platform has one
proc platform_view {folder file} {
    if {[file exists $::platform/$folder/$file]} { return $::platform/$folder/$file }
    return $::kit/sg13g2_sram/$folder/$file
}

set_thread_count $option(threads)

# LIBRARIES
# The cell library comes first, because it sets the time unit, and the macros after it
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty [platform_view lib ${macro}_$corner.lib]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library [platform_view lef $macro.lef]
}

# Scan flops come in at layout, and the gating cells only where the RTL places them
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the equivalence and RTL checks pair them
# one to one and the respin finds its nets where the RTL puts them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources [lsort [glob rtl/*.sv]]
set read_options [list -top $option(top)]
if {$option(rot_units) ne ""} { lappend read_options -parameter ROT_UNITS=$option(rot_units) }
if {$option(define) ne ""} { lappend read_options -define $option(define) }
# A hardened partition stays an empty instance, so that the level above keeps its pins and nothing inside it
if {$option(blackbox) ne ""} { lappend read_options -blackbox $option(blackbox) }
read_rtl {*}$read_options {*}$sources
link_design $option(top)

read_sdc -read_dir /opt/signoff $option(sdc)

# KEPT CELLS AND NETS
# The clock gates stay even where an enable is constant, and the respin's nets keep their names and get no buffers
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }
puts "kept clock gates: [llength $gates]"
foreach pattern {*rot_mag_q* *rot_skip_q* *rot_mag_high_zero* *rot_mag_low_zero* *ovf_re_q* *ovf_im_q* *status_read_strobe*} {
    set nets [get_nets -hierarchical -quiet $pattern]
    puts "kept nets $pattern: [llength $nets]"
    if {[llength $nets]} { set_dont_touch $nets }
}

# SYNTHESIS
synthesize -stages $out/synth/stages

report_results > $out/synth/results.rpt
report_estimate -path_count 20 > $out/synth/estimate.rpt
report_cell_usage > $out/synth/cells.rpt
write_netlist $out/synth.v
