# Climbs of the port buses kept off the tracks of the tile-to-tile nets
#
# A port bus that changes layer or track inside a channel puts a via on the track of an exchange wire or beside it,
# and the router then moves the exchange wire off its track. The bars below keep such vias out. They reach 0.5 um
# into the tiles on both sides, past the edge pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set into_tile [expr {round(0.5 * $dbu)}]

set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer -index 0 $rows]

# Vertical channels
# The east-west nets hold the M4 and the tile's own M6 tracks across each vertical channel, so cuts V2 to V6 are
# barred over the whole channel beside every tile row. Buses still cross these channels on their own layer, and they
# climb over the tiles or in the channel crossings.
set cut_bars 0
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set left [expr {[lindex $west 1] - $into_tile}]
    set right [expr {[lindex $east 0] + $into_tile}]
    foreach row $rows {
        lassign $row bottom top
        foreach cut {V2 V3 V4 V5 V6} {
            odb::dbObstruction_create $block [$tech findLayer $cut] $left $bottom $right $top
            incr cut_bars
        }
    }
}

# Horizontal channels
# The north-south nets take 792 of the M5 tracks across each horizontal channel beside a tile, and the buses in the
# channel climb from M2 and M4 to M6 through the M5 tracks between them. Cuts V4 and V5 are barred on each exchange
# track alone, so the climbs keep to the free tracks.
set master ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        break
    }
}
set north_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMax] == [$master getHeight] && [[$shape getTechLayer] getName] eq "M5"} {
                lappend north_pins [list [$shape xMin] [$shape xMax]]
            }
        }
    }
}
foreach south [lrange $rows 0 end-1] north [lrange $rows 1 end] {
    set bottom [expr {[lindex $south 1] - $into_tile}]
    set top [expr {[lindex $north 0] + $into_tile}]
    foreach column $columns {
        set origin [lindex $column 0]
        foreach pin $north_pins {
            lassign $pin left right
            foreach cut {V4 V5} {
                odb::dbObstruction_create $block [$tech findLayer $cut] [expr {$origin + $left}] $bottom \
                    [expr {$origin + $right}] $top
                incr cut_bars
            }
        }
    }
}
puts "$cut_bars cut bars over [expr {[llength $columns] - 1}] vertical channels in [llength $rows] rows and\
    [llength $north_pins] exchange tracks in each horizontal channel beside a tile"
