# Tile-to-tile nets of the top: partner pins face each other across one channel, with no top-level cell

source checks/hier/verdict.tcl
start PARTNER-PINS $::env(REPORT)

guard inputs {
    read_layout read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_layout read_lef $lef
    }
    read_layout read_lef $::env(TILE_LEF)
    read_layout read_def $::env(DEF)
}
if {$verdict_faults} {
    finish
}
figure layout $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Tiles
# Lane i sits at row i/4 (row 0 south) and column i%4 (column 0 west), every tile in R0.
set tiles [dict create]
guard tiles {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mrx_tile"} continue
        if {![regexp {^lanes\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> lane]} {
            error "no lane in the tile name [$inst getName]"
        }
        if {[$inst getOrient] ne "R0"} {
            error "lane $lane is in [$inst getOrient]; pins are matched for R0 only"
        }
        dict set tiles $lane $inst
    }
    if {[dict size $tiles] != 16} {
        error "[dict size $tiles] tiles, not 16"
    }
}
if {$verdict_faults} {
    finish
}
set master [[dict get $tiles 0] getMaster]

proc neighbour {lane edge} {
    set row [expr {$lane / 4}]
    set column [expr {$lane % 4}]
    switch $edge {
        east { expr {$column < 3 ? $lane + 1 : ""} }
        west { expr {$column > 0 ? $lane - 1 : ""} }
        north { expr {$row < 3 ? $lane + 4 : ""} }
        south { expr {$row > 0 ? $lane - 4 : ""} }
    }
}

# Pin shapes of the tile
# Each signal pin has its layer, its box and its edge, or "face" for the pins on the tile's top face.
set pins [dict create]
guard pins {
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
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
                if {$edge ne "face" || ![dict exists $pins [$mterm getName]]} {
                    dict set pins [$mterm getName] [list $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}

# The pin's box in the top, its layer and its position along its edge
proc placed_pin {inst name} {
    lassign [dict get $::pins $name] edge layer left bottom right top
    lassign [$inst getLocation] x y
    set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    set along [expr {$edge in {west east} ? ($bottom + $top) / 2 + $y : ($left + $right) / 2 + $x}]
    list $edge $layer $box $along
}

proc label {inst name} {
    return "[string map {\\ {}} [$inst getName]]/$name"
}

# Tile-to-tile nets
# Every output on an edge that faces another tile drives exactly one pin, an input of that tile on the facing edge
# and the same layer, whose centre lies within one track of the output's along the edge. No port and no cell of the
# top is on the net.
set opposite {west east east west north south south north}
set links {}
set partnered [dict create]
set worst_offset 0
set worst_link ""
guard nets {
    dict for {lane inst} $tiles {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set name [$mterm getName]
            if {[$mterm getIoType] ne "OUTPUT" || ![dict exists $pins $name]} continue
            lassign [placed_pin $inst $name] edge layer box along
            if {$edge eq "face"} continue
            set other [neighbour $lane $edge]
            if {$other eq ""} continue
            set from [label $inst $name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail nets "$from faces lane $other and is on no net"
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                if {[[$load getInst] getMaster] eq $master} {
                    lappend loads $load
                } else {
                    set cell [$load getInst]
                    set cell_name [string map {\\ {}} [$cell getName]]
                    fail cells "$cell_name ([[$cell getMaster] getName]) is on the net from $from"
                }
            }
            foreach port [$net getBTerms] {
                fail nets "port [$port getName] is on the net from $from"
            }
            if {[llength $loads] != 1} {
                fail nets "$from reaches [llength $loads] tile pins, not one"
                continue
            }
            set load [lindex $loads 0]
            set load_name [[$load getMTerm] getName]
            set to [label [$load getInst] $load_name]
            if {[$load getInst] ne [dict get $tiles $other]} {
                fail facing "$from drives $to, not a pin of lane $other across its $edge edge"
                continue
            }
            if {[[$load getMTerm] getIoType] ne "INPUT" || ![dict exists $pins $load_name]} {
                fail facing "$from drives $to, which is no signal input"
                continue
            }
            lassign [placed_pin [$load getInst] $load_name] load_edge load_layer load_box load_along
            dict incr partnered $to
            if {$load_edge ne [dict get $opposite $edge]} {
                fail facing "$from on the $edge edge drives $to on the $load_edge edge"
                continue
            }
            if {$load_layer ne $layer} {
                fail facing "$from is on [$layer getName] and $to on [$load_layer getName]"
                continue
            }
            set offset [expr {abs($along - $load_along)}]
            if {$offset > [$layer getPitch]} {
                fail facing "$from and $to lie [um $offset] um apart along the edge, more than one [$layer getName]\
                    track ([um [$layer getPitch]] um)"
            }
            if {$offset > $worst_offset || $worst_link eq ""} {
                set worst_offset $offset
                set worst_link "$from to $to"
            }
            lappend links $net $layer $box $load_box
        }
    }

    # Every input on an edge that faces another tile has its partner.
    set expected 0
    dict for {lane inst} $tiles {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set name [$mterm getName]
            if {[$mterm getIoType] ne "INPUT" || ![dict exists $pins $name]} continue
            set edge [lindex [dict get $pins $name] 0]
            if {$edge eq "face" || [neighbour $lane $edge] eq ""} continue
            incr expected
            set to [label $inst $name]
            if {![dict exists $partnered $to]} {
                fail nets "$to has no partner driving it across the $edge channel"
            } elseif {[dict get $partnered $to] > 1} {
                fail nets "$to is driven from [dict get $partnered $to] partner pins"
            }
        }
    }
    figure tile_to_tile_nets [expr {[llength $links] / 4}]
    figure facing_inputs $expected
    figure worst_offset_um [um $worst_offset]
    pass nets "[expr {[llength $links] / 4}] nets from one output to one input, for $expected inputs that face another\
        tile"
    pass facing "worst offset along the edge [um $worst_offset] um ($worst_link)"
    pass cells "[expr {[dict exists $verdict_items cells] ? [dict get $verdict_items cells] : 0}] top-level cells on\
        tile-to-tile nets"
}

# Channels
# No cell of the top, fill and taps included, lies inside the array, whether in a channel or over a tile.
guard channels {
    set left inf
    set bottom inf
    set right -inf
    set top -inf
    dict for {lane inst} $tiles {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set cells 0
    set inside 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} continue
        incr cells
        set box [$inst getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            incr inside
            fail channels "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName]) at\
                ([um [$box xMin]], [um [$box yMin]]) is inside the array"
        }
    }
    figure cells_in_array $inside
    pass channels "$inside of $cells top-level cells inside the array from ([um $left], [um $bottom]) to ([um $right],\
        [um $top])"
}

# Routed wires
# Each tile-to-tile net runs straight across its channel. Along the edge, the centre line of every wire and via
# stays within one track of the pins' centres, so a wire may move to the next track but no further. Across the edge,
# every shape stays between the pins' outer ends, widened by one track for a via's enclosure there. A net may change
# layer on the way, and those that do are counted.
proc centre_line {low high width} {
    if {$high - $low > $width} {
        return [list [expr {$low + $width / 2}] [expr {$high - $width / 2}]]
    }
    set centre [expr {($low + $high) / 2}]
    return [list $centre $centre]
}

guard routing {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set routed 0
    set straight 0
    set layer_changes 0
    foreach {net layer box load_box} $links {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set pitch [$layer getPitch]
        lassign $box left bottom right top
        lassign $load_box load_left load_bottom load_right load_top
        set horizontal [expr {$left == $load_left ? 0 : 1}]
        if {$horizontal} {
            set centres [list [expr {($bottom + $top) / 2}] [expr {($load_bottom + $load_top) / 2}]]
            set outer [list [expr {min($left, $load_left) - $pitch}] [expr {max($right, $load_right) + $pitch}]]
        } else {
            set centres [list [expr {($left + $right) / 2}] [expr {($load_left + $load_right) / 2}]]
            set outer [list [expr {min($bottom, $load_bottom) - $pitch}] [expr {max($top, $load_top) + $pitch}]]
        }
        set lowest [expr {[tcl::mathfunc::min {*}$centres] - $pitch}]
        set highest [expr {[tcl::mathfunc::max {*}$centres] + $pitch}]
        set faults {}
        set vias 0
        set shapes [odb::dbWirePathItr]
        $shapes begin $wire
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    incr vias
                    set what via
                } else {
                    set what "[[$shape getTechLayer] getName] wire"
                }
                if {$horizontal} {
                    set along [centre_line [$shape yMin] [$shape yMax] [expr {[$shape xMax] - [$shape xMin]}]]
                    set across [list [$shape xMin] [$shape xMax]]
                } else {
                    set along [centre_line [$shape xMin] [$shape xMax] [expr {[$shape yMax] - [$shape yMin]}]]
                    set across [list [$shape yMin] [$shape yMax]]
                }
                if {[lindex $along 0] < $lowest || [lindex $along 1] > $highest ||
                        [lindex $across 0] < [lindex $outer 0] || [lindex $across 1] > [lindex $outer 1]} {
                    lappend faults "$what from ([um [$shape xMin]], [um [$shape yMin]]) to ([um [$shape xMax]],\
                        [um [$shape yMax]])"
                }
            }
        }
        if {$vias} {
            incr layer_changes
        }
        if {[llength $faults]} {
            fail routing "[$net getName] leaves its track across the channel: [join [lrange $faults 0 2] {, }]"
        } else {
            incr straight
        }
    }
    set count [expr {[llength $links] / 4}]
    figure routed_nets $routed
    figure straight_nets $straight
    figure nets_changing_layer $layer_changes
    if {!$routed} {
        fail routing "could not run: none of the $count tile-to-tile nets has a routed wire in [file tail $::env(DEF)]"
    } elseif {$routed < $count} {
        fail routing "[expr {$count - $routed}] of the $count tile-to-tile nets have no routed wire"
    }
    pass routing "$straight of $count nets routed straight across their channel, $layer_changes of all with a change\
        of layer"
}

finish
