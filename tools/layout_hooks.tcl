# Layout steps that laypnr does with commands or options of its own, which OpenROAD does not have. The scripts of
# flow/ call these procedures; flow/setup.tcl sources this file from LAYOUT_HOOKS, which tools.mk sets. Another
# OpenROAD-compatible tool needs a file of its own with the same procedures.

# The clock tree, its skew bounded: laypnr's tree builder otherwise spends skew on timing
proc build_clock_tree {fanout max_skew buffers} {
    clock_tree_synthesis -sink_clustering_size $fanout -max_skew $max_skew -apply_ndr none -buf_list $buffers
}

# Global routes held to the routing tracks, so that an overflow shows at global route rather than in the
# detailed router
proc route_on_tracks {args} {
    global_route -keep_to_tracks {*}$args
}

# The respin's detailed route: antennas cured by bridges on upper metal alone, and the listed nets routed first
proc route_with_bridges {first_nets drc_report} {
    detailed_route -bridge_antennas -first_nets $first_nets -output_drc $drc_report
}

# Repair of the last misses on the routed database: cells sized or buffered, the nets they touch routed and
# extracted again, and a round that loses taken back
proc repair_routed {setup_margin hold_margin extraction fill_share} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction \
        -fill_share $fill_share
}

# The router's own check of the routed database, with its report of the violations it finds
proc check_routes {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}
