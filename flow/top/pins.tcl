# Top pins on the west and east edges
#
# Each lane's cluster pins face its tile row on the west edge and its bank pins on the east edge, lanes in order
# from south to north, so the wiring to cluster i and bank i needs no crossing. The ring, clocks, resets, the scan
# enable and the ring domain's scan chain sit at mid height on the west edge, beside the clock root.

# Every second M4 track
set pin_layer M4
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_offset [lindex [lsort -integer [$track_grid getGridY]] 0]
set pin_pitch [expr {round(0.096 * $dbu)}]
set pin_size {0.192 0.024}

# Places names from south to north on one edge, centred on a height.
proc place_column {names edge center} {
    global die_width pin_layer track_offset pin_pitch pin_size dbu
    set half_length [expr {[lindex $pin_size 0] / 2}]
    set x [expr {$edge eq "west" ? $half_length : $die_width / double($dbu) - $half_length}]
    set first [expr {$center - [llength $names] * $pin_pitch / 2}]
    set first [expr {($first - $track_offset) / $pin_pitch * $pin_pitch + $track_offset}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$first / double($dbu)}]] -pin_size $pin_size
        incr first $pin_pitch
    }
}

proc bus_bits {bus lane} {
    set bits [list ${bus}_valid\[$lane\] ${bus}_last\[$lane\]]
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend bits ${bus}_data\[[expr {64 * $lane + $bit}]\]
    }
    return $bits
}

# Lanes, a tile row at a time
for {set row 0} {$row < 4} {incr row} {
    set west {}
    set east {}
    for {set lane [expr {4 * $row}]} {$lane < 4 * $row + 4} {incr lane} {
        lappend west {*}[bus_bits clu_reduce $lane] {*}[bus_bits clu_mcast $lane]
        lappend east {*}[bus_bits bank_mcast $lane] {*}[bus_bits bank_reduce $lane]
    }
    for {set chain [expr {8 * $row}]} {$chain < 8 * $row + 8} {incr chain} {
        lappend west scan_in\[$chain\]
        lappend east scan_out\[$chain\]
    }
    set center [expr {$array_bottom + $row * $step_y + $tile_height / 2}]
    place_column $west west $center
    place_column $east east $center
}

# Ring, clocks, resets and scan enable
# nclk takes the middle of the west edge, in the middle horizontal channel, where the clock root starts.
set middle [expr {$array_bottom + 2 * $step_y - ($step_y - $tile_height) / 2}]
set below {ring_in_valid}
set above {nrst_n scan_en scan_in[32] scan_out[32] ring_out_valid}
for {set bit 0} {$bit < 51} {incr bit} {
    lappend below ring_in_data\[$bit\]
    lappend above ring_out_data\[$bit\]
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend below ring_node_id\[$bit\]
}
lappend below rclk rrst_n
place_column [concat $below nclk $above] west [expr {$middle + ([llength $above] - [llength $below] + 1) * $pin_pitch / 2}]


# Every port has a pin.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
