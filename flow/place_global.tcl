source flow/setup.tcl
source flow/config.tcl
read_stage 3_scan

# TIMING- AND ROUTABILITY-DRIVEN GLOBAL PLACEMENT
# The buffers of synthesis inside the logic are dropped and built again where the cells land. Cells in
# crowded spots are spread, because at 5.88 ns the repairs fill the corners of the monitor keep-out and the gaps
# between the snapshot memories until global routing overflows there.
global_placement -timing_driven -routability_driven -density $place_density

write_stage 4_1_global
