# Tile track plan: M6 tracks left to the top, supply tracks and the top's M7 supply stubs
#
# The plan repeats on the 0.192 um step that M4 to M7 share, counted from the tile's lower-left corner, so it holds
# in every tile of the array. Units are um.

set grid_step 0.192

# M6 runs horizontally at a 0.064 pitch from y = 0.016. Track j belongs to the top when j is a multiple of 3, so
# the tile owns the two tracks at 0.080 and 0.144 in each 0.192 step.
set m6_first 0.016
set m6_own_offsets {0.080 0.144}

# Supply repeats every 28 steps (5.376 um) in both directions. In y, VDD takes both own M6 tracks of step 7 and VSS
# those of step 21. In x, each M5 strap lies on an M5 track within 4 nm of the top's M7 stub above it, VDD at
# 1.36 um and VSS 2.688 um further on. The supply pins are the pieces of the M6 wires under the stubs.
set supply_period 5.376
set supply_step {VDD 7 VSS 21}
set supply_x {VDD 1.356 VSS 4.044}
set stub_x {VDD 1.360 VSS 4.048}
set m5_strap_width 0.120
set m6_supply_width 0.032
set supply_pin_length 0.192

# Heights of one net's M6 supply wires below a limit
proc supply_m6_tracks {net limit} {
    global grid_step supply_period supply_step m6_own_offsets
    set tracks {}
    set base [expr {[dict get $supply_step $net] * $grid_step}]
    for {} {$base < $limit} {set base [expr {$base + $supply_period}]} {
        foreach offset $m6_own_offsets {
            set y [expr {$base + $offset}]
            if {$y < $limit} {
                lappend tracks [format %.3f $y]
            }
        }
    }
    return $tracks
}

# Places in x of one net's straps or stubs below a limit
proc supply_columns {places net limit} {
    global supply_period
    set columns {}
    for {set x [dict get $places $net]} {$x < $limit} {set x [expr {$x + $supply_period}]} {
        lappend columns [format %.3f $x]
    }
    return $columns
}

# The tile's own M6 tracks that carry no supply, between two heights.
proc free_m6_tracks {low high} {
    global grid_step m6_own_offsets
    set supply [concat [supply_m6_tracks VDD $high] [supply_m6_tracks VSS $high]]
    set tracks {}
    set base [expr {floor($low / $grid_step) * $grid_step}]
    for {} {$base < $high} {set base [expr {$base + $grid_step}]} {
        foreach offset $m6_own_offsets {
            set y [format %.3f [expr {$base + $offset}]]
            if {$y >= $low && $y <= $high && $y ni $supply} {
                lappend tracks $y
            }
        }
    }
    return $tracks
}
