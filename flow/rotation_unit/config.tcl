# OUTLINE
# The pin edge is the south edge, so the instance under the store is placed R0 and the one over it MX, and the
# vertical straps keep their x positions in both
set target_utilization 0.62
set pin_edge_margin 8.0
set core_margin_x 14.88
set core_margin_y 15.12

# The supply straps lie on the top's positions, VSS at 30.00 um plus a multiple of the pitch from the die's
# lower-left corner and VDD 30.24 um east of it. A die width of a whole number of pitches plus 29.76 um puts the
# straps of an instance mirrored about its vertical axis on the same positions after a shift of half a pitch
# (positions are strap centers).
set strap_first_vss 30.00
set die_width_remainder 29.76

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch 4.2

# ROUTING
set signal_layers Metal1-Metal5
set abstract_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# SPARE CELLS
# The partition has its own spares, since a metal change inside it can use no cell of the top
set spare_flop_count 1
