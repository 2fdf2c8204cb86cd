# PINS

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# South edge, facing the store: each matrix side keeps its read data beside its operand copy and its write
# value, lowest bit first, and the controls with the clock at their middle lie between the two sides
set x_side [concat [bus read_data_x 48] [bus operand_x 48] [bus write_x 48]]
set y_side [concat [bus write_y 48] [bus operand_y 48] [bus read_data_y 48]]
set controls [concat issue_valid [bus issue_tag 11] turn_active [bus turn_offset 6] unit_enable skip_enable \
    clk rst write_enable [bus write_tag 11]]
set south [concat $x_side $controls $y_side]
if {[llength $south] != $edge_pins} {
    error "[llength $south] pins ordered on the south edge, [expr {$edge_pins}] expected"
}
set x [expr {($die_width - ([llength $south] - 1) * $pin_pitch) / 2.0}]
foreach name $south {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# West edge: the two chains and their enable, which the top stitches into its own chains
set y [expr {$die_height / 2.0 - 2 * $pin_pitch}]
foreach name {scan_in[0] scan_out[0] scan_en scan_in[1] scan_out[1]} {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
