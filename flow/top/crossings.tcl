# Wires across the array
#
# No cell may stand over the array or in its channels, so a net that reaches from one region into the other, or
# into tiles, gets a launch buffer at the inner edge of its driver's region and runs unbuffered on M6 and M7. A net
# into the far region runs round the array through the south margin, with repeaters there, to a receive buffer at
# the far region's inner edge, which repair then fans out. A net into tiles gets a launch buffer per tile row, at
# the row's height, for that row's tile pins, unless a gate drives one row's tile pins and nothing else. The clocks
# are left to the clock tree.

proc sink_side {pin} {
    global block
    if {[string match *_p_odb__dbBTerm $pin]} {
        set box [[lindex [$pin getBPins] 0] getBBox]
        return [expr {[$box xMin] < [[$block getDieArea] xMax] / 2 ? "west" : "east"}]
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "mrx_tile"} {
        return tile
    }
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "" : [region_side [$group getName]]}]
}

# A place in the row nearest to a height, at the inner edge of a region, for a fixed buffer. Buffers in one row
# line up from the edge inwards, within reach of the edge.
proc fix_beside {inst side y} {
    global block dbu crossing_rows
    set region [lindex [[$block findRegion ${side}0] getBoundaries] 0]
    set width [[$inst getMaster] getWidth]
    set reach [expr {round(6.0 * $dbu)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax]} continue
        set used [expr {[dict exists $crossing_rows [$row getName]] ? [dict get $crossing_rows [$row getName]] : 0}]
        if {$used + $width > $reach} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
            set best_used $used
        }
    }
    if {$best eq ""} {
        error "no room at the $side region's inner edge for [$inst getName]"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    dict set crossing_rows [$best getName] [expr {$best_used + $width + $site}]
    set gap [expr {round(1.0 * $dbu) / $site * $site}]
    if {$side eq "west"} {
        set x [expr {([$box xMax] - $gap - $best_used - $width) / $site * $site}]
    } else {
        set x [expr {([$box xMin] + $gap + $best_used + $site - 1) / $site * $site}]
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    [$block findGroup $side[band_at $side [$box yMin]]] addInst $inst
}

proc pin_name {pin} {
    if {[string match *_p_odb__dbBTerm $pin]} {
        return [$pin getName]
    }
    return "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
}

# A buffer for some load pins, fixed beside the inner edge of a region.
proc crossing_buffer {cell pins name side y} {
    global block
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    fix_beside $buffer $side $y
    return $buffer
}

set crossing_rows {}
set crossing_nets {}
# SLVT at both ends, for the long wires between them
set launch_cell BUFx16f_ASAP7_75t_SL
set receive_cell BUFx12f_ASAP7_75t_SL
set row_height {}
dict for {row box} [tile_rows] {
    dict set row_height $row [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}
# The south margin, for nets into the far region
# A wire straight across the array would run some 300 um unrepeated. Round the array it is longer, but the margin
# may hold its repeaters, at most 100 um apart.
set array_box [tile_rows]
set array_bottom [lindex [dict get $array_box 0] 1]
set margin_row_y [expr {[[$block getDieArea] yMin] + $array_bottom / 2}]
set margin_group [$block findGroup margins]
set margin_box [lindex [[$block findRegion margins] getBoundaries] 0]

# x of the repeaters between the regions' inner edges, from the far side back to the home side
proc margin_points {far_side home} {
    global block dbu
    set west_edge [lindex [[$block findRegion west0] getBoundaries] 0]
    set east_edge [lindex [[$block findRegion east0] getBoundaries] 0]
    set left [$west_edge xMax]
    set right [$east_edge xMin]
    set count [expr {int(ceil(double($right - $left) / (100.0 * $dbu)))}]
    set points {}
    for {set step 1} {$step < $count} {incr step} {
        lappend points [expr {$left + ($right - $left) * $step / $count}]
    }
    return [expr {$home eq "west" ? [lreverse $points] : $points}]
}

# Tap cells of a row, as {left right} pairs from west to east
proc row_taps {row} {
    global block row_tap_cache
    set name [$row getName]
    if {![dict exists $row_tap_cache $name]} {
        set box [$row getBBox]
        set taps {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
            set tap_box [$inst getBBox]
            if {[$tap_box yMin] != [$box yMin]} continue
            lappend taps [list [$tap_box xMin] [$tap_box xMax]]
        }
        dict set row_tap_cache $name [lsort -integer -index 0 $taps]
    }
    dict get $row_tap_cache $name
}
set row_tap_cache {}

# A repeater in the south margin row at x
proc margin_buffer {cell pins name x} {
    global block dbu margin_group margin_row_y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        set distance [expr {abs([$box yMin] - $margin_row_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    # Repeaters of several nets at one point line up along the row, stepping over the row's tap cells, which are
    # fixed and which the repeaters, placed firm, would otherwise overlap.
    global margin_used
    set site [[$best getSite] getWidth]
    set width [[$buffer getMaster] getWidth]
    set key [$best getName]/$x
    set offset [expr {[dict exists $margin_used $key] ? [dict get $margin_used $key] : 0}]
    set left [expr {($x + $offset) / $site * $site}]
    foreach tap [row_taps $best] {
        lassign $tap tap_left tap_right
        if {$left < $tap_right && $left + $width > $tap_left} {
            set left [expr {($tap_right + $site - 1) / $site * $site}]
        }
    }
    dict set margin_used $key [expr {$left - $x + $width + $site}]
    $buffer setOrient [$best getOrient]
    $buffer setLocation $left [[$best getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $margin_group addInst $buffer
    return $buffer
}
set margin_used {}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in {nclk rclk}} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            lappend sinks $bterm
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set home [sink_side $driver]
    if {$home ni {west east}} continue
    set far {}
    set rows {}
    foreach sink $sinks {
        set side [sink_side $sink]
        if {$side eq "tile"} {
            regexp {lanes\\?\[(\d+)} [[$sink getInst] getName] -> lane
            dict lappend rows [expr {$lane / 4}] $sink
        } elseif {$side in {west east} && $side ne $home} {
            lappend far $sink
        }
    }
    set label [string map {\\ {} [ _ ] _ . _ $ _} [$net getName]]

    # Into the far region, round the array through the south margin. Tiles in the far half of the array then take
    # the net from the far side, a launch buffer for each row there.
    if {[llength $far]} {
        set far_side [expr {$home eq "west" ? "east" : "west"}]
        set pins [lmap sink $far { pin_name $sink }]
        set near_rows {}
        dict for {row sinks} $rows {
            set far_tiles {}
            foreach sink $sinks {
                set tile_x [lindex [[$sink getInst] getLocation] 0]
                if {($tile_x < [[$block getDieArea] xMax] / 2) == ($far_side eq "west")} {
                    lappend far_tiles [pin_name $sink]
                } else {
                    dict lappend near_rows $row $sink
                }
            }
            if {[llength $far_tiles]} {
                set launch [crossing_buffer $launch_cell $far_tiles tile_launch_${label}_${far_side}_$row $far_side \
                    [dict get $row_height $row]]
                lappend crossing_nets [[[$launch findITerm Y] getNet] getName]
                lappend pins [$launch getName]/A
            }
        }
        set rows $near_rows
        set receive [crossing_buffer $receive_cell $pins cross_receive_$label $far_side $margin_row_y]
        set loads [list [$receive getName]/A]
        set points [margin_points $far_side $home]
        set index [llength $points]
        foreach x $points {
            set repeater [margin_buffer $launch_cell $loads cross_repeat_${label}_$index $x]
            lappend crossing_nets [[[$repeater findITerm Y] getNet] getName]
            set loads [list [$repeater getName]/A]
            incr index -1
        }
        set launch [crossing_buffer $launch_cell $loads cross_launch_$label $home $margin_row_y]
        lappend crossing_nets [[[$launch findITerm Y] getNet] getName]
    }

    # Into tiles, a launch buffer for each row at the row's height where the net has several rows, other loads or a
    # register as its driver. A gate that drives one row's tile pins alone is left to repair, which sizes it for the
    # wire. Tie cells stay as they are.
    set tile_sinks [concat {*}[dict values $rows]]
    if {![llength $tile_sinks]} continue
    set alone [expr {[llength $tile_sinks] == [llength $sinks] && [dict size $rows] == 1}]
    if {[string match *_p_odb__dbITerm $driver]} {
        set master [[$driver getInst] getMaster]
        if {[string match TIE* [$master getName]]} continue
        if {$alone && ![$master isSequential]} continue
    }
    dict for {row sinks} $rows {
        set pins [lmap sink $sinks { pin_name $sink }]
        set launch [crossing_buffer $launch_cell $pins tile_launch_${label}_$row $home [dict get $row_height $row]]
        lappend crossing_nets [[[$launch findITerm Y] getNet] getName]
    }
}
foreach net $crossing_nets {
    set_dont_touch $net
}
puts "[llength $crossing_nets] nets cross the array from launch buffers"
