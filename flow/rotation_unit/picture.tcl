# openroad -exit flow/rotation_unit/picture.tcl, with DEF and PNG in the environment
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 1.0 $::env(PNG)
