# OUTLINE
# From the drawing of the Jacobi region (specification, section Two-unit derivative: outline). Not frozen:
# the first placement with the partition's own outline decides the height.
set die_box {0.0 0.0 2749.92 2207.52}
set core_box {14.88 15.12 2735.04 2192.40}

# PARTITIONS
# The partition has its pins on its south edge, so the upper unit is upright and the lower unit is mirrored
# about the x axis, and both pin edges face the store band. Mirroring about x keeps every TopMetal1 strap of the
# partition at its x, and an origin on a whole strap pitch puts them on the top's positions.
set partition_master ifd_rotation_unit
set partition_masters [list $partition_master]
set partition_units {
    u_jacobi.gen_unit[0].u_unit MX
    u_jacobi.gen_unit[1].u_unit R0
}
set partition_x 1149.12
set partition_y {375.0 1592.72}
set partition_halo 10.0
set loader_channel {902.83 1134.0}
# The partition's chains as its layout stitched them, for the balance of the top's chains
set partition_chain_flops {662 663}

# POWER GRID
# The top's straps land on VSS at 30.00 + 60.48k um and VDD 30.24 um east of it, the partition's positions
set strap_offset [expr {30.0 - [lindex $core_box 0]}]

# CHECKS
set target_utilization_band 0.02

# CLOCK TREE
# The partition's own tree reaches its registers 0.91 to 0.95 ns after its clk pin at the slow corner, so the
# top drives that pin earlier than its own registers by the mean
set partition_clock_lead 0.93

# PLACEMENT
# At the one-unit product's 0.68 the store band reached 90% after repair and the tree, and global routing
# overflowed on 1,920 gcell edges; at 0.60 the same floorplan left one
set place_density 0.60

# GLOBAL ROUTE
# The stage goes on past an overflow, so that scripts/check_overflow.py reports its count against
# signoff/pending rather than the router stopping at the first try
set route_overflow_allowed 1

# WIRE ESTIMATES
# Fitted by scripts/fit_wire_rc.py to the extraction of a routed trial of this top with signals on Metal2 to
# Metal5 (10,578 nets of 200 um or more, median error 7.6%); Metal1, which that trial did not route, takes
# Metal2's. The platform's own estimates give Metal1 no capacitance, Metal5 half of it and every layer 1.4 to
# 12 times its resistance, and global routes read 0.18 of their capacitance short of the routed nets (median),
# 0.31 on the nets into the partitions (runs/top_layout_2.0.rst, section Estimates and routes).
set estimate_rc {
    layers {
        Metal1 {0.438 0.2088}
        Metal2 {0.438 0.2088}
        Metal3 {0.439 0.1925}
        Metal4 {0.439 0.1896}
        Metal5 {0.439 0.1716}
    }
    signal {0.440 0.1888}
    clock {0.442 0.1597}
}

# ROUTED STAGE
set reroute_nets {}
# Sign-off's extraction reads the top's routed read paths into the partitions 0.04 to 0.09 ns slower than the
# flow's (about 6% more capacitance on their nets), so the routed repair keeps 0.1 ns in hand, not 0.02
set routed_setup_margin 0.10
