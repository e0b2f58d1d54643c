# Tile pins by the facing rule
#
# Each west pin has its east partner at the same y, and each south pin its north partner at the same x, so every
# tile-to-tile net is a straight wire across its channel. Bits run in the same order up the west and east edges and
# along the south and north edges, and the top-face buses follow that order, so each bit's logic has one place.

set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {[$die xMax] / double($dbu)}]
set edge_margin 1.0
set edge_pin_length 0.192

# The pin that a west or south pin meets in the next tile: the other side, the other direction, and for the far
# exchange the feedthrough group in place of the own group and back.
proc facing {name} {
    if {[regexp {^scan_in(\[\d+\])$} $name -> bit]} {
        return scan_out$bit
    }
    set pattern {^(s\d|thru\d)_(west|south)_(reduce|mcast)_(in|out)(\[\d+\])$}
    if {![regexp $pattern $name -> group edge path direction bit]} {
        error "no facing rule for $name"
    }
    set across [dict get {west east south north} $edge]
    set group [dict get {s0 s0 s2 s2 s1 thru1 thru1 s1 s3 thru3 thru3 s3} $group]
    set direction [dict get {in out out in} $direction]
    return ${group}_${across}_${path}_${direction}$bit
}

# A west or south pin and its partner across the tile: at the same y on a horizontal layer, the same x on a
# vertical one.
proc place_pair {name layer x y size} {
    global side edge_pin_length
    set half [expr {$edge_pin_length / 2}]
    set partner [facing $name]
    if {[lindex $size 0] > [lindex $size 1]} {
        place_pin -pin_name $name -layer $layer -location [list $half $y] -pin_size $size
        place_pin -pin_name $partner -layer $layer -location [list [expr {$side - $half}] $y] -pin_size $size
    } else {
        place_pin -pin_name $name -layer $layer -location [list $x $half] -pin_size $size
        place_pin -pin_name $partner -layer $layer -location [list $x [expr {$side - $half}]] -pin_size $size
    }
}

# Every n-th of a list, so that count items spread over all of it.
proc spread {items count} {
    set total [llength $items]
    if {$count > $total} {
        error "$count pins need more than the $total tracks"
    }
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
        lappend chosen [lindex $items [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $chosen
}

# Track coordinates of a layer's grid in its own direction, within the edge margins.
proc track_list {layer} {
    global block dbu side edge_margin
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set values [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set tracks {}
    foreach value [lsort -integer $values] {
        set track [expr {$value / double($dbu)}]
        if {$track >= $edge_margin && $track <= $side - $edge_margin} {
            lappend tracks [format %.3f $track]
        }
    }
    return $tracks
}

# West and east: far exchange on M6
# A feedthrough enters on one track of a step and leaves on the other, so it crosses the tile with one jog.
set far_slots {}
for {set bit 0} {$bit < 66} {incr bit} {
    foreach path {reduce mcast} {
        lappend far_slots [list thru1_west_${path}_in\[$bit\] s1_west_${path}_in\[$bit\]]
        lappend far_slots [list s1_west_${path}_out\[$bit\] thru1_west_${path}_out\[$bit\]]
    }
}
set pairs {}
set free [free_m6_tracks $edge_margin [expr {$side - $edge_margin}]]
foreach y $free {
    set step [expr {int(floor($y / $grid_step))}]
    dict lappend pairs $step $y
}
set steps {}
dict for {step ys} $pairs {
    if {[llength $ys] == 2} {
        lappend steps $ys
    }
}
foreach slot $far_slots ys [spread $steps [llength $far_slots]] {
    foreach name $slot y $ys {
        place_pair $name M6 0 $y [list $edge_pin_length 0.032]
    }
}

# West and east: near exchange on M4
set near_names {}
for {set bit 0} {$bit < 66} {incr bit} {
    foreach path {reduce mcast} {
        lappend near_names s0_west_${path}_in\[$bit\] s0_west_${path}_out\[$bit\]
    }
}
set m4_tracks [track_list M4]
set near_ys [spread $m4_tracks [llength $near_names]]
foreach name $near_names y $near_ys {
    place_pair $name M4 0 $y [list $edge_pin_length 0.024]
}

# Scan links, one in the middle of each eighth of the height, where its chain runs
for {set chain 0} {$chain < 8} {incr chain} {
    set target [expr {($chain + 0.5) * $side / 8}]
    set best ""
    foreach y $m4_tracks {
        if {$y in $near_ys} continue
        if {$best eq "" || abs($y - $target) < abs($best - $target)} {
            set best $y
        }
    }
    lappend near_ys $best
    place_pair scan_in\[$chain\] M4 0 $best [list $edge_pin_length 0.024]
}

# South and north: both exchanges on M5, clear of the supply straps
set strap_keepout [expr {$m5_strap_width / 2 + 0.084}]
set straps [concat [supply_columns $supply_x VDD $side] [supply_columns $supply_x VSS $side]]
set m5_tracks {}
foreach x [track_list M5] {
    set clear 1
    foreach strap $straps {
        if {abs($x - $strap) < $strap_keepout} {
            set clear 0
        }
    }
    if {$clear} {
        lappend m5_tracks $x
    }
}
set vertical_names {}
for {set bit 0} {$bit < 66} {incr bit} {
    foreach path {reduce mcast} {
        lappend vertical_names s2_south_${path}_in\[$bit\] s2_south_${path}_out\[$bit\]
        lappend vertical_names thru3_south_${path}_in\[$bit\] s3_south_${path}_in\[$bit\]
        lappend vertical_names s3_south_${path}_out\[$bit\] thru3_south_${path}_out\[$bit\]
    }
}
foreach name $vertical_names x [spread $m5_tracks [llength $vertical_names]] {
    place_pair $name M5 $x 0 [list 0.024 $edge_pin_length]
}

# Top face
# M6 pins on the tile's own tracks, each in a column of its own on the M7 grid so that the top drops onto it from
# M7, and clear of the columns of the top's supply stubs.
set face_size {0.128 0.032}
set stubs [concat [supply_columns $stub_x VDD $side] [supply_columns $stub_x VSS $side]]
set columns {}
for {set x 0.016} {$x < $side - $edge_margin} {set x [expr {$x + 0.128}]} {
    set clear [expr {$x > $edge_margin}]
    foreach stub $stubs {
        if {abs($x - $stub) < $supply_pin_length} {
            set clear 0
        }
    }
    if {$clear} {
        lappend columns [format %.3f $x]
    }
}
set face_tracks [free_m6_tracks $edge_margin [expr {$side - $edge_margin}]]
set taken {}

# Columns from x onwards (or back, with a negative step) for a list of pins, each on the free track nearest its own
# height. A pin ends where the pin of the next column begins, so neighbouring columns take tracks at least 0.128 um
# apart, with a reserved track between them. On adjacent own tracks, 32 nm apart, their ends would break M6's corner
# and end-of-line spacing, and neither router could reach them cleanly.
set face_track_distance 0.128
proc place_face {names heights x step} {
    global columns face_tracks taken face_size face_track_distance
    set index 0
    while {[lindex $columns $index] < $x} {
        incr index
    }
    foreach name $names height $heights {
        while {[dict exists $taken $index]} {
            incr index $step
        }
        set best ""
        foreach y $face_tracks {
            set crowded 0
            foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
                if {![dict exists $taken $neighbour]} continue
                if {abs([dict get $taken $neighbour] - $y) < $face_track_distance - 0.001} {
                    set crowded 1
                }
            }
            if {$crowded} continue
            if {$best eq "" || abs($y - $height) < abs($best - $height)} {
                set best $y
            }
        }
        dict set taken $index $best
        place_pin -pin_name $name -layer M6 -location [list [lindex $columns $index] $best] -pin_size $face_size
        incr index $step
    }
}

# Height of a flit bit on the edges, where its exchange pins are
proc bit_height {bit} {
    global near_ys
    return [lindex $near_ys [expr {4 * $bit}]]
}

# Cluster-side bus in the west part, bank-side bus in the east part
foreach {side_names x step} [list \
        {reduce_in mcast_out} [expr {0.08 * $side}] 1 \
        {reduce_out mcast_in} [expr {0.92 * $side}] -1] {
    set names {}
    set heights {}
    for {set bit 0} {$bit < 66} {incr bit} {
        foreach bus $side_names {
            lappend names [expr {$bit < 64 ? "${bus}_data\[$bit\]" : ($bit == 64 ? "${bus}_valid" : "${bus}_last")}]
            lappend heights [bit_height $bit]
        }
    }
    foreach bus $side_names {
        if {[$block findBTerm ${bus}_tag\[0\]] ne "NULL"} {
            lappend names ${bus}_tag\[0\] ${bus}_tag\[1\]
            lappend heights [bit_height 64] [bit_height 65]
        }
    }
    if {$step < 0} {
        set x [lindex $columns [lsearch -real -sorted -bisect -increasing $columns $x]]
    }
    place_face $names $heights $x $step
}

# Clock at the centre
set middle [expr {$side / 2}]
place_face nclk $middle [expr {$middle - 0.064}] 1

# Strap, ties, reset and scan enable in a row below the centre
set row {pos[3] pos[2] tie_hi tie_lo pos[1] pos[0] reset_n scan_en}
place_face $row [lrepeat [llength $row] [expr {$middle - 1.5}]] [expr {$middle - 0.5}] 1

# Configuration and status near the north and south edges
# Their top wires to the farther columns cross the vertical channels beside the tile row, where only the reserved M6
# tracks pass. At the centre of the face they doubled the wires there. Near the edges they can take the channels,
# the configuration inputs the one to the north and the read data and partner_missing the one to the south.
set control {cfg_write}
foreach {bus width} {cfg_tile 4 cfg_ctx 2 cfg_data 12} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend control ${bus}\[$bit\]
    }
}
set status {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend status cfg_read_data\[$bit\]
}
lappend status partner_missing
set heights {}
foreach name $control {
    lappend heights [expr {$side - 9.0 + 8.0 * [llength $heights] / [llength $control]}]
}
place_face $control $heights [expr {0.30 * $side}] 1
set heights {}
foreach name $status {
    lappend heights [expr {1.0 + 8.0 * [llength $heights] / [llength $status]}]
}
place_face $status $heights [expr {0.30 * $side}] 1

# Relays in the middle of the face
# Each relay's input and output take columns two apart in the middle third of the face, at the height of the bit
# that the relay carries, so that both pieces of a relayed wire stay short. The columns there already hold one pin
# each, so a column holds several pins at heights at least relay_gap apart. The top reaches each pin from M7 within
# a track or two of its height, so pins far apart in one column never share a wire. A relay pin keeps 0.192 um from
# the pins of the columns beside it, where the top's vias onto neighbouring pins would otherwise crowd.
set relay_gap 2.0
set relay_distance 0.192
set pairs {}
for {set index 0} {$index < [llength $columns] - 2} {incr index} {
    set x [lindex $columns $index]
    if {$x >= $side / 3 && [lindex $columns [expr {$index + 2}]] <= 2 * $side / 3} {
        lappend pairs $index
    }
}
set relay_heights {}
for {set bit 0} {$bit < 68} {incr bit} {
    lappend relay_heights [bit_height [expr {$bit < 66 ? $bit : $bit - 2}]]
}
for {set bit 0} {$bit < 66} {incr bit} {
    lappend relay_heights [bit_height $bit]
}
# The configuration relays lie near the north edge and the status relays near the south edge, as their pins do.
for {set bit 0} {$bit < 20} {incr bit} {
    lappend relay_heights [expr {$side - 17.0 + 16.0 * $bit / 20}]
}
for {set bit 0} {$bit < 13} {incr bit} {
    lappend relay_heights [expr {1.0 + 16.0 * $bit / 13}]
}
set stacked {}
proc stack_clear {index y} {
    global taken stacked relay_gap relay_distance
    foreach {other gap} [list $index $relay_gap [expr {$index - 1}] $relay_distance \
            [expr {$index + 1}] $relay_distance] {
        set heights [expr {[dict exists $stacked $other] ? [dict get $stacked $other] : {}}]
        if {[dict exists $taken $other]} {
            lappend heights [dict get $taken $other]
        }
        foreach height $heights {
            if {abs($height - $y) < $gap - 0.001} {
                return 0
            }
        }
    }
    return 1
}
# The free track nearest a height in a column, clear of the pins stacked there and beside it
proc stack_track {index height} {
    global face_tracks relay_gap
    set best ""
    foreach y $face_tracks {
        if {![stack_clear $index $y]} continue
        if {$best eq "" || abs($y - $height) < abs($best - $height)} {
            set best $y
        }
    }
    if {$best ne "" && abs($best - $height) > $relay_gap} {
        return ""
    }
    return $best
}
set relay 0
foreach height $relay_heights {
    set placed 0
    for {set turn 0} {$turn < [llength $pairs] && !$placed} {incr turn} {
        set index [lindex $pairs [expr {(7 * $relay + $turn) % [llength $pairs]}]]
        set input_y [stack_track $index $height]
        if {$input_y eq ""} continue
        dict lappend stacked $index $input_y
        set output_y [stack_track [expr {$index + 2}] $height]
        if {$output_y eq ""} {
            dict set stacked $index [lrange [dict get $stacked $index] 0 end-1]
            continue
        }
        dict lappend stacked [expr {$index + 2}] $output_y
        place_pin -pin_name relay_in\[$relay\] -layer M6 -location [list [lindex $columns $index] $input_y] \
            -pin_size $face_size
        place_pin -pin_name relay_out\[$relay\] -layer M6 \
            -location [list [lindex $columns [expr {$index + 2}]] $output_y] -pin_size $face_size
        set placed 1
    }
    if {!$placed} {
        error "no free column pair for relay $relay near [format %.2f $height] um"
    }
    incr relay
}
puts "[llength $relay_heights] relays in columns from [lindex $columns [lindex $pairs 0]] to [lindex $columns [expr {[lindex $pairs end] + 2}]] um"

# Every signal port has its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        error "pin [$bterm getName] has no place"
    }
}
