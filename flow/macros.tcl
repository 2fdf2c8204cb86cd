# MACRO PLACEMENT

proc macro_lane {inst} {
    regexp {(\d+)} [string map {\\ ""} [$inst getName]] -> lane
    return $lane
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

proc place_at {inst x y orientation} {
    set x [snap $x $::site_width]
    set y [snap $y $::row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Accumulator column: each lane's imaginary macro below its channel, mirrored so that its pins face up, and the
# real macro above it, upright, with its pins facing down into the same channel
set placed 0
foreach inst [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
    set lane [macro_lane $inst]
    set bottom [expr {$accumulator_y + $lane * ($sandwich + $sandwich_gap)}]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {imag|_im[._]|\.im[._]|_im$} $name]} {
        place_at $inst $accumulator_x $bottom MX
    } elseif {[regexp {real|_re[._]|\.re[._]|_re$} $name]} {
        place_at $inst $accumulator_x [expr {$bottom + $dual_height + $lane_channel}] R0
    } else {
        error "$name is neither the real nor the imaginary macro of its lane"
    }
    incr placed
}

# Snapshot band: lanes 0 and 1 on the west pair, 2 and 3 on the east pair, lower row mirrored and upper row
# upright, so that all four face the channel between the rows
foreach inst [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
    set lane [macro_lane $inst]
    set x [lindex $snapshot_x [expr {$lane / 2}]]
    if {$lane % 2 == 0} {
        place_at $inst $x $snapshot_y MX
    } else {
        place_at $inst $x [expr {$snapshot_y + $single_height + $snapshot_channel}] R0
    }
    incr placed
}
if {$placed != 12} {
    error "placed $placed macros of the 12"
}

# ROWS AND HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The backs of neighbouring sandwiches, and of the upper snapshot row and the lowest lane, face each other
# across a narrow gap that no cell should use
set column_right [expr {$accumulator_x + $dual_width}]
for {set lane 0} {$lane < 4} {incr lane} {
    set bottom [expr {$accumulator_y + $lane * ($sandwich + $sandwich_gap)}]
    odb::dbBlockage_create $block [dbu $accumulator_x] [dbu [expr {$bottom - $sandwich_gap}]] [dbu $column_right] [dbu $bottom]
}

# SNAPSHOT BAND CORNERS
# Every net between the snapshot band and the rest of the core crosses the band's top edge beside the macro
# rows, where the vertical tracks barely suffice. The corners beside the rows hold no cells, so that their
# tracks serve the snapshot channels and the loader rather than logic from above.
set band_top [dbu $accumulator_y]
set core_box [$block getCoreArea]
odb::dbBlockage_create $block [$core_box xMin] [$core_box yMin] [dbu $band_west_edge] $band_top
odb::dbBlockage_create $block [dbu $band_east_edge] [$core_box yMin] [$core_box xMax] $band_top
