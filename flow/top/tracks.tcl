# Track table of the port buses, for each tile row, at the row's most crowded vertical cut
#
# A port-bus wire runs from its cell in a region to a pin on a tile's top face, mostly along the pin's row. Its
# layer follows its length, since the wires are unbuffered against the 320 ps slew limit at SS: M6 beyond 260 um,
# M4 from 170 um (M6 takes what M4 can't hold under 85%), and M2 below. Configuration, reset, scan enable and
# status wires to the tiles count as control, on M6. A row owns the reserved M6 tracks over its tiles and the tracks
# of the channel or margin north of it.
#
# Wires to the far columns are cut by the tiles' relays into pieces, each between a relay pin and a region cell or
# the served tile's pin, which count as a class of their own. A piece may take any layer that its length allows, and
# each goes to the one of those layers that is least used after it. The spare relays, tied to their own tile's tie_lo
# or open, carry no wire.

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_db $::env(RESULTS)/5_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set limit 0.85
set m6_long [expr {260 * $dbu}]
set m4_long [expr {170 * $dbu}]

# Tiles by row, and the array's columns
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrx_tile"} continue
    regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
    dict set tiles $lane $inst
}
set tile_box [[dict get $tiles 0] getBBox]
set tile_width [$tile_box dx]
set tile_height [$tile_box dy]
set step [expr {[[[dict get $tiles 1] getBBox] xMin] - [$tile_box xMin]}]
set channel [expr {$step - $tile_width}]

# Vertical cuts: the middle of each channel between columns
set cuts {}
for {set column 0} {$column < 3} {incr column} {
    lappend cuts [expr {[$tile_box xMin] + $column * $step + $tile_width + $channel / 2}]
}

# Tracks of a layer whose y lies in a band; with reserved set, only every third M6 track from the tile's origin.
proc tracks_in {layer low high {origin ""}} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set count 0
    foreach y [$grid getGridY] {
        if {$y < $low || $y >= $high} continue
        if {$origin ne "" && (($y - $origin - 16) / 64) % 3 != 0} continue
        incr count
    }
    return $count
}

set bus_pins {reduce_in_* mcast_out_* reduce_out_* mcast_in_*}
set report [open $::env(REPORTS)/tracks.txt w]
puts $report [format "%-4s %-18s %7s %7s %7s %7s %7s %7s %6s" row layer tracks long middle short control relay use]
for {set row 0} {$row < 4} {incr row} {
    set first [[dict get $tiles [expr {4 * $row}]] getBBox]
    set bottom [$first yMin]
    set top [$first yMax]

    # Wires into this row's tiles. A net that reaches several tiles of the row is one wire, as long as its run to
    # the farthest pin.
    set nets {}
    for {set lane [expr {4 * $row}]} {$lane < 4 * $row + 4} {incr lane} {
        foreach iterm [[dict get $tiles $lane] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[regexp {_(west|east|north|south)_|^scan_(in|out)|^(pos|tie_hi|tie_lo|nclk)} $pin]} continue
            dict lappend nets $net $iterm
        }
    }
    set wires {}
    dict for {net iterms} $nets {
        set kind control
        foreach pattern $bus_pins {
            if {[string match $pattern [[[lindex $iterms 0] getMTerm] getName]]} {
                set kind bus
            }
        }
        set pins [$net getITerms]
        foreach pin $pins {
            if {[string match relay_* [[$pin getMTerm] getName]]} {
                set kind relay
            }
        }
        if {$kind eq "relay"} {
            if {[llength [lsort -unique [lmap pin $pins { $pin getInst }]]] < 2} continue
            set iterms $pins
        }
        set ends {}
        foreach other $pins {
            if {$kind ne "relay" && [[[$other getInst] getMaster] getName] eq "mrx_tile"} continue
            set box [$other getBBox]
            lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {![llength $ends]} continue
        lassign [lindex $ends 0] x y
        set left $x
        set right $x
        set length 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set left [expr {min($left, $pin_x)}]
            set right [expr {max($right, $pin_x)}]
            set length [expr {max($length, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$kind eq "control"} {
            set class control
        } elseif {$length > $m6_long} {
            set class long
        } elseif {$length > $m4_long} {
            set class middle
        } else {
            set class short
        }
        if {$kind eq "relay"} {
            set class relay_$class
        }
        lappend wires [list $left $right $class]
    }

    # The most crowded cut
    set worst ""
    foreach cut $cuts {
        set counts {long 0 middle 0 short 0 control 0 relay_long 0 relay_middle 0 relay_short 0}
        foreach wire $wires {
            lassign $wire left right class
            if {$left < $cut && $right > $cut} {
                dict incr counts $class
            }
        }
        set total [tcl::mathop::+ {*}[dict values $counts]]
        if {$worst eq "" || $total > [lindex $worst 1]} {
            set worst [list $cut $total $counts]
        }
    }
    lassign $worst cut total counts

    # Capacity
    set channel_top [expr {$top + $channel}]
    set m6_reserved [tracks_in M6 $bottom $top $bottom]
    set m6_channel [tracks_in M6 $top $channel_top]
    set m4_channel [tracks_in M4 $top $channel_top]
    set m2_channel [tracks_in M2 $top $channel_top]

    # M4 takes the middle-length wires up to the limit, M6 the rest with the long and control wires.
    set m4_room [expr {int(floor($limit * $m4_channel))}]
    set on_m4 [expr {min([dict get $counts middle], $m4_room)}]
    set m6_middle [expr {[dict get $counts middle] - $on_m4}]
    set m6_total [expr {$m6_reserved + $m6_channel}]
    set on_m6 [expr {[dict get $counts long] + $m6_middle + [dict get $counts control]}]
    set cut_um [format %.1f [expr {$cut / double($dbu)}]]

    # Relayed pieces, one at a time, on the least used layer that their length allows
    set tracks [dict create M6 $m6_total M4 $m4_channel M2 $m2_channel]
    set used [dict create M6 $on_m6 M4 $on_m4 M2 [dict get $counts short]]
    set relays {M6 0 M4 0 M2 0}
    foreach {class layers} {relay_long {M6} relay_middle {M6 M4} relay_short {M6 M4 M2}} {
        for {set piece 0} {$piece < [dict get $counts $class]} {incr piece} {
            set best ""
            foreach layer $layers {
                set use [expr {([dict get $used $layer] + 1.0) / [dict get $tracks $layer]}]
                if {$best eq "" || $use < $best_use} {
                    set best $layer
                    set best_use $use
                }
            }
            dict incr used $best
            dict incr relays $best
        }
    }
    set relay_total [tcl::mathop::+ {*}[dict values $relays]]

    puts $report [format "%-4d %-18s %7d %7s %7s %7s %7s %7s %6s" $row "M6 reserved" $m6_reserved - - - - - -]
    puts $report [format "%-4d %-18s %7d %7s %7s %7s %7s %7s %6s" $row "M6 channel" $m6_channel - - - - - -]
    puts $report [format "%-4d %-18s %7d %7d %7d %7s %7d %7d %5.0f%%" $row "M6 total" $m6_total \
        [dict get $counts long] $m6_middle - [dict get $counts control] [dict get $relays M6] \
        [expr {100.0 * [dict get $used M6] / $m6_total}]]
    puts $report [format "%-4d %-18s %7d %7s %7d %7s %7s %7d %5.0f%%" $row "M4 channel" $m4_channel - $on_m4 - - \
        [dict get $relays M4] [expr {100.0 * [dict get $used M4] / $m4_channel}]]
    puts $report [format "%-4d %-18s %7d %7s %7s %7d %7s %7d %5.0f%%" $row "M2 channel" $m2_channel - - \
        [dict get $counts short] - [dict get $relays M2] [expr {100.0 * [dict get $used M2] / $m2_channel}]]
    puts $report "     worst cut at x = $cut_um um, $total wires, $relay_total of them relayed pieces"
}

# Reserved tracks beside the vertical channels
# A wire that crosses a vertical channel beside a tile row does so on a reserved M6 track, or in a horizontal channel
# or margin, where buses may change layer. The router keeps a wire on the reserved tracks near the height of its
# tile pin unless they are full, since the channel costs it a long M7 drop at each end. The table gives the wires
# across each cut by the height of that pin, in bands of 8 um from the row's south edge, per reserved track in the
# band. Above 1.0 a band must send some of its wires to a channel, and the farther the band from a channel, the
# less readily the router does so.
set band [expr {8 * $dbu}]
set bands [expr {int(ceil(double($tile_height) / $band))}]
puts $report ""
puts $report [format "%-4s %-8s %7s  %s" row cut wires "wires per reserved track, by band"]
for {set row 0} {$row < 4} {incr row} {
    set first [[dict get $tiles [expr {4 * $row}]] getBBox]
    set bottom [$first yMin]
    set top [$first yMax]
    foreach cut $cuts {
        set counts {}
        set total 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set xs {}
            set height ""
            set edge_net 0
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                if {![[[$iterm getInst] getMaster] isBlock]} continue
                if {[regexp {_(west|east|north|south)_|^scan_} [[$iterm getMTerm] getName]]} {
                    set edge_net 1
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$height eq "" && $y >= $bottom && $y <= $top} {
                    set height [expr {$y - $bottom}]
                }
            }
            if {$edge_net || $height eq "" || [llength $xs] < 2} continue
            if {[tcl::mathfunc::min {*}$xs] >= $cut || [tcl::mathfunc::max {*}$xs] <= $cut} continue
            dict incr counts [expr {min($bands - 1, $height / $band)}]
            incr total
        }
        set ratios {}
        for {set index 0} {$index < $bands} {incr index} {
            set low [expr {$bottom + $index * $band}]
            set tracks [tracks_in M6 $low [expr {min($top, $low + $band)}] $bottom]
            set wires [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
            lappend ratios [format %.1f [expr {double($wires) / $tracks}]]
        }
        puts $report [format "%-4d %-8.1f %7d  %s" $row [expr {$cut / double($dbu)}] $total [join $ratios "  "]]
    }
}

# Horizontal channels
# Wires that cross the middle of a horizontal channel or margin, by their pins, against the vertical tracks of M3,
# M5 and M7 along it. The north-south exchange wires hold their M5 tracks beside each tile and are not counted.
proc vertical_tracks {layer low high} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set count 0
    foreach x [$grid getGridX] {
        if {$x >= $low && $x < $high} {
            incr count
        }
    }
    return $count
}
set die [$block getDieArea]
puts $report ""
puts $report [format "%-10s %9s %7s %7s %7s %7s %6s" channel y wires M3 M5 M7 use]
set levels {}
for {set row 0} {$row < 3} {incr row} {
    set below [[dict get $tiles [expr {4 * $row}]] getBBox]
    lappend levels channel$row [expr {[$below yMax] + $channel / 2}]
}
foreach {name level} $levels {
    set wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set ys {}
        set edge_net 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [regexp {_(north|south)_} [[$iterm getMTerm] getName]]} {
                set edge_net 1
            }
            set box [$iterm getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {$edge_net || [llength $ys] < 2} continue
        if {[tcl::mathfunc::min {*}$ys] < $level && [tcl::mathfunc::max {*}$ys] > $level} {
            incr wires
        }
    }
    set m3 [vertical_tracks M3 [$die xMin] [$die xMax]]
    set m5 [expr {[vertical_tracks M5 [$die xMin] [$die xMax]] - 4 * 792}]
    set m7 [vertical_tracks M7 [$die xMin] [$die xMax]]
    puts $report [format "%-10s %9.1f %7d %7d %7d %7d %5.0f%%" $name [expr {$level / double($dbu)}] $wires $m3 $m5 \
        $m7 [expr {100.0 * $wires / ($m3 + $m5 + $m7)}]]
}
close $report

# The table, and a fault where a layer is over the limit
set report [open $::env(REPORTS)/tracks.txt]
set table [read $report]
close $report
puts -nonewline $table
foreach line [split $table \n] {
    if {[regexp {(\d+)%$} $line -> use] && $use > 100 * $limit} {
        error "track use over [expr {round(100 * $limit)}]%: $line"
    }
}
