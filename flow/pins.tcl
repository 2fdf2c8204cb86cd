# PINS

proc place_column {names x center layer} {
    set y [expr {$center - ([llength $names] - 1) * $::pin_pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $::pin_pitch}]
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# West edge: the channelizer link in beam order, lowest bit to the south, with the core clock and reset
# between beams 3 and 4 at the middle of the edge
set west [concat chn_valid chn_ready [bus chn_data 0 95] clk rst_n [bus chn_data 96 199]]
set west_center [expr {$die_height / 2.0 + 2 * $pin_pitch}]
place_column $west 0 $west_center $pin_layer_horizontal

# East edge: the report link by the excess test in the lower half, the register port in the upper half
set report [concat rpt_valid rpt_ready [bus rpt_data 0 63]]
place_column $report $die_width [expr {$die_height * 0.3}] $pin_layer_horizontal
set register [concat reg_req reg_we [bus reg_addr 0 7] [bus reg_wdata 0 31] reg_clk reg_rst_n reg_ack [bus reg_rdata 0 31]]
place_column $register $die_width [expr {$die_height * 0.75}] $pin_layer_horizontal

# North edge: each core chain's input and output side by side over its stripe of the core, the register
# chain over the east strip, and the test controls in the middle
set stripe [expr {$core_width / 15.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 15} {
        set x [expr {$core_left + ($chain + 0.5) * $stripe}]
    } else {
        set x [expr {$die_width - $east_strip / 2.0}]
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - $pin_pitch / 2}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + $pin_pitch / 2}] $die_height] -force_to_die_boundary
}
set middle [expr {$core_left + 7.5 * $stripe}]
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$middle - 3 * $pin_pitch}] $die_height] -force_to_die_boundary
place_pin -pin_name scan_mode -layer $pin_layer_vertical -location [list [expr {$middle + 3 * $pin_pitch}] $die_height] -force_to_die_boundary
