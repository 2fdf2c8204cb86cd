# OUTLINE
# The die and core of release 1.0 are fixed, so that the outline the chip holds does not follow the cell area.
# The starting utilization is reported against them.
set die_box {0.0 0.0 2175.84 2169.72}
set core_box {14.88 15.12 2160.96 2154.60}
set target_utilization 0.62
set max_die_area 7.0e6

# MACROS
set macro_halo 5.0
set accumulator_x 100.0
set accumulator_y 345.0
set sandwich_gap 20.0
# A lane channel carries the read and write buses of both its macros under Metal5 alone, so it is never
# narrower than this, however few cells the lane has
set lane_channel_least 120.0
set snapshot_y 15.0
set snapshot_channel 70.0
set snapshot_x {100.0 1114.0}
set lane_write_strip 100.0
set east_strip 135.0

# MONITOR KEEP-OUT
set monitor_box {1400.0 1350.0 1550.0 1500.0}
set monitor_halo 10.0
set monitor_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ROUTING
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 4.2

# Wire estimates: the platform's, in the one-unit product. A level may give its own (flow/setup.tcl,
# level_wire_rc) as a dict of layers {LAYER {ohm/um fF/um}}, signal and clock {ohm/um fF/um}.
set estimate_rc {}

# Global routes use every track, and setup is repaired on them with a margin for extraction
set route_adjustments {Metal1 0.0 Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set route_overflow_allowed 0
set route_setup_margin 0.05
set antenna_margin 10
set routed_setup_margin 0.02
set routed_hold_margin 0.05
set routed_capacitance_share 0.12
# The routed stage's nets to route again (flow/route_eco.tcl), by block, from the sign-off run's parasitics check
set reroute_nets {ifd {spare_252_tielo_net_1}}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 60.48

# The chip's TopMetal2 straps cross the block horizontally, VDD and VSS in turn, each net every 200 um
set chip_strap_pitch 200.0
set chip_strap_offset 100.0

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set sync_first_stage {meta_q}

# SPARE CELLS
# The respin may use any spare within the reach of a cell. The grid pitch leaves room for a point that moves
# off a macro, and the share is taken before the tree and repair add their cells.
# The mix was set by the respin's margins on the closure layout (spare-cell record, section Margins on the
# closure layout): the overflow flag's long nets need a strong repeater, so each cluster holds a BUF4, and its
# register takes three NOR2, so the gate that a cluster holds twice is a NOR2. A kind is the cell's name without
# its drive, with the drive appended where it is not 1 (buf4).
set spare_gates {sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_4}
set spare_repeater buf4
set spare_flop sg13g2_sdfrbpq_1
set spare_pitch 140.0
set spare_reach 150.0
set spare_margin 30.0
set spare_share 0.025
set spare_footprint 24.0

# REGIONS
set lane_cells {lane}

# MEMORY TIES
# A shared tie's wire runs along the memory's pin edge, on the channel tracks where the data nets turn into the
# pins, so a tie reaches pins at most 20 um either side of its place. That gives 444 tie cells for the 2,856
# constant pins; 30 and 40 um give 392 and 372.
set tie_fanout 8
set tie_reach 20.0

# PLACEMENT
# A little above the starting utilization, so that each unit packs together and repair still finds room
set place_density 0.68
set setup_margin 0.1

# CLOCK TREE
set clock_fanout 8
set clock_max_skew 0.1
# The tree builder's own pick on this netlist was buffers alone, with 2.4 ns of latency and 15.5 mW of clock
# power at sign-off; with inverters allowed the latency is 1.8 ns and the clock power 11.2 mW
set clock_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Each memory's clock leads its capture registers', derates included, so that reads of up to 5.6 ns derated
# meet them at 5.88 ns. The write side keeps about 3.3 ns of logic. The clock stage aims 0.1 ns above the
# least, because routing moved one lead by 0.07 ns.
set macro_clock_lead 0.8
set macro_clock_lead_least 0.7
set macro_tap_buffer sg13g2_buf_8
set macro_tap_inverter sg13g2_inv_8
# A memory's tap takes about 0.3 ns at its pins, and a distant source is reached through repeaters of about
# 0.18 ns each, one every 300 um
set macro_tap_repeater sg13g2_buf_8
set macro_tap_step 300.0
set macro_tap_delay 0.3
set macro_tap_stage_delay 0.18
set capture_delay_buffer sg13g2_buf_2
set capture_trunk_buffer sg13g2_buf_4
set capture_delay_rounds 8
set hold_margin 0.1
# Setup is repaired after the tree with more in hand than at placement, because the gated branches' latency
# and its derate cost the paths out of the matrix store about 0.15 ns more once routed
set cts_setup_margin 0.2

# CHECKS
set region_utilization_max 0.85
set spare_share_least 0.02

# HARDENED PARTITIONS
# None in the one-unit product. A level's own settings, named by LEVEL_SETTINGS, come last and may list them.
set partition_masters {}
if {[info exists ::env(LEVEL_SETTINGS)]} { source $::env(LEVEL_SETTINGS) }
