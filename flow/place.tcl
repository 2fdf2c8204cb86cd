source flow/setup.tcl
source flow/config.tcl
read_stage 4_3_stitched

# MEMORY CLOCK LEAD
# The clock stage hangs the memories from an earlier point of the tree than the registers. The ideal clock
# carries that lead at the memories' clock pins here, so that repair sees the read paths with their gain and
# the write paths with their loss, as the routed design will have them. The tree builder reads no latency.
# A partition's pin gets none: its timing view's clock tree path already puts the partition's registers at the
# top's ideal clock edge, and a lead on the pin as well took 0.93 ns from every path into a partition and gave it
# to every path out of one.
set block [ord::get_db_block]
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getName] in $partition_masters} continue
        set_clock_latency -$macro_clock_lead [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}

source flow/memory_ties.tcl

# DESIGN REPAIR
# Every switching port gets a buffer of its own, and the scan enable, which reaches every flop and clock gate,
# gets a buffer tree from the fanout limit
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "before timing repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# TIMING REPAIR
# Setup is repaired here with a margin, since it reads worse at global routing than after the tree, and
# repair there is slow. Hold waits for the tree.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
puts "placed"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_slack_from rpt_ready
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 4_4_placed
write_def $build/placed.def
