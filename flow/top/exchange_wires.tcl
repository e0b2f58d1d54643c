# Tile-to-tile nets drawn straight before the detailed route
#
# Each net that joins two facing edge pins of two tiles gets one ordinary wire on the pins' layer and track, from
# pin centre to pin centre. The router takes these wires as routed and routes the other nets around them, and
# extraction sees them as it sees every other wire. The nets are marked dont_touch, so that no repair buffers them.

set block [ord::get_db_block]

# The pin's shape on the tile's edge, in the top's coordinates, or nothing for a pin on the top face
proc edge_shape {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] ||
                    [$box yMax] == [$master getHeight]} {
                return [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2 + $x}] \
                    [expr {([$box yMin] + [$box yMax]) / 2 + $y}]]
            }
        }
    }
    return ""
}

set exchange_nets {}
set by_layer [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    set ends {}
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} break
        set end [edge_shape $iterm]
        if {$end eq ""} break
        lappend ends $end
    }
    if {[llength $ends] != 2} continue
    lassign [lindex $ends 0] layer from_x from_y
    lassign [lindex $ends 1] other to_x to_y
    if {$layer ne $other || ($from_x != $to_x && $from_y != $to_y)} {
        error "[$net getName] joins pins that do not face each other"
    }

    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $from_x $from_y
    $encoder addPoint $to_x $to_y
    $encoder end
    lappend exchange_nets [$net getName]
    dict incr by_layer [$layer getName]
}
set_dont_touch $exchange_nets
puts "[llength $exchange_nets] tile-to-tile nets drawn straight: $by_layer"
