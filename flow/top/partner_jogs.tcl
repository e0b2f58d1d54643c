# Tile-to-tile nets that leave their track in a routed top, and what lies on the track where they leave it

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Tiles by lane, row and column
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrx_tile"} continue
    regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
    dict set tiles $lane $inst
}
if {[dict size $tiles] != 16} {
    error "[dict size $tiles] tiles, not 16"
}
set master [[dict get $tiles 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Pin edges of the tile, and the face pins by kind
set pin_edge [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set edge face
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == $height} {
        set edge north
    }
    dict set pin_edge [$mterm getName] [list $edge [[lindex [$mterm getMPins] 0] getGeometry]]
}
proc face_kind {name} {
    if {[regexp {^(reduce_in|mcast_out|reduce_out|mcast_in)_} $name]} {
        return "port bus"
    }
    if {[regexp {^relay_} $name]} {
        return "relayed bus"
    }
    if {$name eq "nclk"} {
        return clock
    }
    return control
}

# Nets by kind: exchange (tile to tile), nets on tile face pins, and the rest
set net_kind [dict create]
set links {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set tile_pins {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} {
            lappend tile_pins $iterm
        } else {
            incr others
        }
    }
    set edges {}
    set kind ""
    foreach iterm $tile_pins {
        lassign [dict get $pin_edge [[$iterm getMTerm] getName]] edge
        if {$edge eq "face"} {
            set kind [face_kind [[$iterm getMTerm] getName]]
        }
        lappend edges $edge
    }
    if {[llength $tile_pins] == 2 && !$others && [llength [$net getBTerms]] == 0 && "face" ni $edges} {
        dict set net_kind [$net getName] exchange
        lappend links $net $tile_pins
    } elseif {$kind ne ""} {
        dict set net_kind [$net getName] $kind
    } elseif {[$net getSigType] eq "CLOCK"} {
        dict set net_kind [$net getName] clock
    } else {
        dict set net_kind [$net getName] "other top net"
    }
}

# Corridor of each exchange net: its layer, the centre of its track, and the span from one pin's outer end to the
# other's, with the channel between them.
proc pin_box {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set box [lindex [dict get $::pin_edge [[$iterm getMTerm] getName]] 1 0]
    list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
        [expr {[$box yMax] + $y}]
}
proc lane_of {iterm} {
    regexp {lanes\\?\[(\d+)} [[$iterm getInst] getName] -> lane
    return $lane
}
set corridors [dict create]
foreach {net pins} $links {
    lassign [pin_box [lindex $pins 0]] layer ax1 ay1 ax2 ay2
    lassign [pin_box [lindex $pins 1]] - bx1 by1 bx2 by2
    set lanes [lsort -integer [lmap pin $pins { lane_of $pin }]]
    set horizontal [expr {$ay1 == $by1}]
    if {$horizontal} {
        set centre [expr {($ay1 + $ay2) / 2}]
        set span [list [expr {min($ax1, $bx1)}] [expr {max($ax2, $bx2)}]]
        set channel [list [expr {min($ax2, $bx2)}] [expr {max($ax1, $bx1)}]]
        lassign [lmap lane $lanes { expr {$lane % 4} }] west east
        set where "row [expr {[lindex $lanes 0] / 4}], columns $west-$east"
    } else {
        set centre [expr {($ax1 + $ax2) / 2}]
        set span [list [expr {min($ay1, $by1)}] [expr {max($ay2, $by2)}]]
        set channel [list [expr {min($ay2, $by2)}] [expr {max($ay1, $by1)}]]
        lassign [lmap lane $lanes { expr {$lane / 4} }] south north
        set where "column [expr {[lindex $lanes 0] % 4}], rows $south-$north"
    }
    dict set corridors [$net getName] [dict create net $net layer $layer horizontal $horizontal centre $centre \
        span $span channel $channel where $where]
}

# A shape's extent along the track's direction and across it
proc extents {shape horizontal} {
    if {$horizontal} {
        return [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
    }
    return [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
}
proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
        }
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName]]
    }
    set name [[$shape getTechLayer] getName]
    return [list $name $name ""]
}

# Jogs
# A net leaves its track where the centre line of a wire or via lies more than one pitch beside the pins' centres, or
# beyond the pins' outer ends, as the partner-pin check judges it. The gap is the part of the span that the net's own
# wire on the pin layer does not cover on its track.
proc centre_line {low high width} {
    if {$high - $low > $width} {
        return [list [expr {$low + $width / 2}] [expr {$high - $width / 2}]]
    }
    set centre [expr {($low + $high) / 2}]
    return [list $centre $centre]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set jogs {}
dict for {name corridor} $corridors {
    dict with corridor {}
    set pitch [$layer getPitch]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set off {}
    set covered {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lassign [extents $shape $horizontal] low high across_low across_high
            lassign [centre_line $across_low $across_high [expr {$high - $low}]] line_low line_high
            lassign [shape_layers $shape] bottom top via
            set middle [expr {($line_low + $line_high) / 2}]
            if {$line_low < $centre - $pitch || $line_high > $centre + $pitch ||
                    $low < [lindex $span 0] - $pitch || $high > [lindex $span 1] + $pitch} {
                lappend off [list [expr {$via eq "" ? $bottom : $via}] $low $high $middle]
            } elseif {$via eq "" && $bottom eq [$layer getName] && abs($middle - $centre) < $pitch / 2} {
                lappend covered [list $low $high]
            }
        }
    }
    if {![llength $off]} continue

    # The gap on the track, between the covered pieces that reach the tile edges
    lassign $channel start end
    set reach_low $start
    set reach_high $end
    foreach piece [lsort -integer -index 0 $covered] {
        lassign $piece low high
        if {$low <= $reach_low + $pitch} {
            set reach_low [expr {max($reach_low, $high)}]
        }
    }
    foreach piece [lsort -integer -decreasing -index 1 $covered] {
        lassign $piece low high
        if {$high >= $reach_high - $pitch} {
            set reach_high [expr {min($reach_high, $low)}]
        }
    }
    if {$reach_low >= $reach_high} {
        set low [tcl::mathfunc::min {*}[lmap item $off { lindex $item 1 }]]
        set high [tcl::mathfunc::max {*}[lmap item $off { lindex $item 2 }]]
        set reach_low [expr {max($start, $low)}]
        set reach_high [expr {min($end, $high)}]
    }
    set deviation [tcl::mathfunc::max {*}[lmap item $off { expr {abs([lindex $item 3] - $centre)} }]]
    set off_layers [lsort -unique [lmap item $off { lindex $item 0 }]]
    lappend jogs $name [dict create gap [list $reach_low $reach_high] deviation $deviation off_layers $off_layers]
}
puts "[expr {[llength $jogs] / 2}] of [dict size $corridors] tile-to-tile nets leave their track"

# Occupants
# Every other net's wire or via on the pin layer, and every special wire on it, whose box comes within the layer's
# spacing of the net's own wire on its track inside the gap.
set index [dict create]
foreach {name jog} $jogs {
    set corridor [dict get $corridors $name]
    set key [[dict get $corridor layer] getName]/[dict get $corridor horizontal]
    dict lappend index $key $name
}
set occupants [dict create]
proc consider {owner layer_name box_list via} {
    global index corridors jogs_by_name occupants
    foreach horizontal {0 1} {
        set key $layer_name/$horizontal
        if {![dict exists $index $key]} continue
        lassign $box_list x1 y1 x2 y2
        foreach name [dict get $index $key] {
            if {$name eq $owner} continue
            set corridor [dict get $corridors $name]
            set layer [dict get $corridor layer]
            set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
            set centre [dict get $corridor centre]
            lassign [dict get $jogs_by_name $name gap] gap_low gap_high
            if {$horizontal} {
                set low $x1; set high $x2; set across_low $y1; set across_high $y2
            } else {
                set low $y1; set high $y2; set across_low $x1; set across_high $x2
            }
            if {$high <= $gap_low || $low >= $gap_high} continue
            if {$across_high <= $centre - $reach || $across_low >= $centre + $reach} continue
            set what [expr {$via eq "" ? "$layer_name wire" : "via $via"}]
            dict lappend occupants $name [list $owner $what $low $high [expr {($across_low + $across_high) / 2}]]
        }
    }
}
set jogs_by_name [dict create {*}$jogs]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set owner [$net getName]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        lassign [shape_layers $shape] bottom top via
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        consider $owner $bottom $box $via
        if {$top ne $bottom} {
            consider $owner $top $box $via
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} continue
                consider [$net getName] [[$via getBottomLayer] getName] $corners [$via getName]
                consider [$net getName] [[$via getTopLayer] getName] $corners [$via getName]
            } else {
                consider [$net getName] [[$box getTechLayer] getName] $corners ""
            }
        }
    }
}

# Tile obstructions beside the gap
foreach {name jog} $jogs {
    set corridor [dict get $corridors $name]
    dict with corridor {}
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    lassign [dict get $jog gap] gap_low gap_high
    dict for {lane inst} $tiles {
        lassign [$inst getLocation] origin_x origin_y
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            set box [list [expr {[$obstruction xMin] + $origin_x}] [expr {[$obstruction yMin] + $origin_y}] \
                [expr {[$obstruction xMax] + $origin_x}] [expr {[$obstruction yMax] + $origin_y}]]
            lassign $box x1 y1 x2 y2
            if {$horizontal} {
                set low $x1; set high $x2; set across_low $y1; set across_high $y2
            } else {
                set low $y1; set high $y2; set across_low $x1; set across_high $x2
            }
            if {$high <= $gap_low || $low >= $gap_high} continue
            if {$across_high <= $centre - $reach || $across_low >= $centre + $reach} continue
            dict lappend occupants $name [list "lane $lane" "tile obstruction" $low $high \
                [expr {($across_low + $across_high) / 2}]]
        }
    }
}

# Cause of each jog: the kind of net or object that lies on its track in the gap, the nearest to the centre first
proc occupant_kind {owner what} {
    global net_kind block
    if {$what eq "tile obstruction"} {
        return "tile obstruction"
    }
    set net [$block findNet $owner]
    if {$net ne "NULL" && [$net isSpecial]} {
        return supply
    }
    set kind [expr {[dict exists $net_kind $owner] ? [dict get $net_kind $owner] : "other top net"}]
    if {[string match via* $what] && $kind ne "exchange"} {
        return "$kind via"
    }
    if {$kind eq "exchange"} {
        return "exchange net"
    }
    return "$kind wire"
}

set report [open $::env(OUT) w]
puts $report [format "%-10s %-28s %-6s %-22s %-9s %-20s %s" net channel layer "gap (um)" "off (um)" "off-track" \
    "occupant on the track"]
set by_channel [dict create]
set by_cause [dict create]
foreach {name jog} $jogs {
    set corridor [dict get $corridors $name]
    dict with corridor {}
    lassign [dict get $jog gap] gap_low gap_high
    set found [expr {[dict exists $occupants $name] ? [dict get $occupants $name] : {}}]
    set found [lsort -real -index 4 [lmap item $found {
        lset item 4 [expr {abs([lindex $item 4] - $centre)}]
        set item
    }]]
    set cause "nothing on the track"
    set detail ""
    if {[llength $found]} {
        lassign [lindex $found 0] owner what low high distance
        set cause [occupant_kind $owner $what]
        set detail ": $owner ($what, [um $low] to [um $high], [um $distance] off centre)"
        if {[llength $found] > 1} {
            append detail " and [expr {[llength $found] - 1}] more"
        }
    }
    set position [expr {$horizontal ? "x" : "y"}]
    set line [format "%-10s %-28s %-6s %-22s %-9s %-20s %s%s" $name $where [$layer getName] \
        "$position [um $gap_low]-[um $gap_high]" [um [dict get $jog deviation]] [join [dict get $jog off_layers] ,] \
        $cause $detail]
    puts $report $line
    set kind_channel "[$layer getName] [expr {$horizontal ? {vertical channel} : {horizontal channel}}] $where"
    dict incr by_channel "$kind_channel|$cause"
    dict incr by_cause $cause
}
puts $report ""
puts $report "By cause"
dict for {cause count} $by_cause {
    puts $report [format "  %-40s %4d" $cause $count]
}
puts $report ""
puts $report "By channel and cause"
foreach key [lsort [dict keys $by_channel]] {
    lassign [split $key |] channel cause
    puts $report [format "  %-50s %-30s %4d" $channel $cause [dict get $by_channel $key]]
}
puts $report "jogging_nets [expr {[llength $jogs] / 2}]"
close $report
