source flow/setup.tcl
source flow/config.tcl
read_stage 3_scan

# TIMING-DRIVEN GLOBAL PLACEMENT
# The buffers of synthesis inside the logic are dropped and built again where the cells land
global_placement -timing_driven -density $place_density

write_stage 4_1_global
