# Wires across the array
#
# No cell may stand over the array or in its channels, so a net that reaches from one region into the other, or
# into several tiles, gets a launch buffer at the inner edge of its driver's region and runs unbuffered on M6 and
# M7. A net into the far region runs along the middle horizontal channel to a receive buffer at the far region's
# inner edge, which repair then fans out there. A net into several tiles, such as a row's configuration bus or the
# scan enable, gets a launch buffer per tile row, at the row's height, for that row's tile pins. The clocks are left
# to the clock tree.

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

# A free site of the row nearest to a height, at the inner edge of a region, for a fixed buffer.
proc fix_beside {inst side y} {
    global block dbu crossing_rows
    set region [lindex [[$block findRegion ${side}0] getBoundaries] 0]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {[dict exists $crossing_rows [$row getName]]} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    dict set crossing_rows [$best getName] 1
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set gap [expr {round(1.0 * $dbu) / $site * $site}]
    if {$side eq "west"} {
        set x [expr {([$box xMax] - $gap - $width) / $site * $site}]
    } else {
        set x [expr {([$box xMin] + $gap + $site - 1) / $site * $site}]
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
# SLVT at both ends: the wire between them takes some 200 ps at SS, and the reset synchronizer's path to the
# bank-side valid outputs crosses it within the 562 ps that the port budget leaves.
set launch_cell BUFx16f_ASAP7_75t_SL
set receive_cell BUFx12f_ASAP7_75t_SL
set row_height {}
dict for {row box} [tile_rows] {
    dict set row_height $row [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}
set channel_y [expr {([dict get $row_height 1] + [dict get $row_height 2]) / 2}]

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

    # Into the far region
    if {[llength $far]} {
        set far_side [expr {$home eq "west" ? "east" : "west"}]
        set pins [lmap sink $far { pin_name $sink }]
        set receive [crossing_buffer $receive_cell $pins cross_receive_$label $far_side $channel_y]
        set launch [crossing_buffer $launch_cell [list [$receive getName]/A] cross_launch_$label $home $channel_y]
        lappend crossing_nets [[[$launch findITerm Y] getNet] getName]
    }

    # Into several tiles, a launch buffer for each row
    if {[llength [concat {*}[dict values $rows]]] < 2} continue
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
