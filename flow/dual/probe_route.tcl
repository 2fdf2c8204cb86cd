source flow/setup.tcl
source flow/config.tcl
read_stage 4_1_global

# LEGALIZE
# Global placement leaves some cells on top of the memories and partitions, where no signal track is free, and a
# global route from those places reports their pins as overflow. The probe therefore routes a legal placement.
detailed_placement

# PROBE ROUTE
# Every track is offered, so the figures show the floorplan's own capacity; the flow's routing stages derate
set_global_routing_layer_adjustment Metal1-Metal5 0.0
global_route -congestion_iterations 30 -congestion_report_file $build/probe_congestion.rpt -allow_congestion -verbose
