# Relayed pieces of the top: each joins one driver to one load, and the spare relays are tied or open

source checks/hier/verdict.tcl
start RELAYS $::env(REPORT)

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

# Tiles and the array's outline
# Lane i sits at row i/4 and column i%4. A relay in column 0 or 1 serves the tile two columns east and its west
# region, and one in column 2 or 3 the tile two columns west and its east region.
set tiles [dict create]
guard tiles {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mrx_tile"} continue
        if {![regexp {^lanes\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> lane]} {
            error "no lane in the tile name [$inst getName]"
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

set array_left inf
set array_bottom inf
set array_right -inf
set array_top -inf
dict for {lane inst} $tiles {
    set box [$inst getBBox]
    set array_left [expr {min($array_left, [$box xMin])}]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
    set array_right [expr {max($array_right, [$box xMax])}]
    set array_top [expr {max($array_top, [$box yMax])}]
}

proc label {inst name} {
    return "[string map {\\ {}} [$inst getName]]/$name"
}

proc terminal_label {iterm} {
    set inst [$iterm getInst]
    set name [label $inst [[$iterm getMTerm] getName]]
    if {[$inst getMaster] eq $::master} {
        return $name
    }
    return "$name ([[$inst getMaster] getName])"
}

# Relay bits
# Bits 0 to 67 run toward the served tile, 68 to 133 from it, 134 to 153 toward it and 154 to 166 from it. In
# columns 2 and 3 bits 134 to 166 are spare: their inputs are tied to the tile's own tie_lo and their outputs are
# open.
set spare_first 134
set relay_count 167

proc toward_tile {bit} {
    expr {$bit < 68 || ($bit >= 134 && $bit < 154)}
}

# The served tile's pin that a relay bit carries
proc served_pin {bit column} {
    set west [expr {$column < 2}]
    if {$bit < 64} {
        return [expr {$west ? "reduce_in_data\[$bit\]" : "mcast_in_data\[$bit\]"}]
    }
    if {$bit < 68} {
        set name [lindex {valid last tag\[0\] tag\[1\]} [expr {$bit - 64}]]
        return [expr {$west ? "reduce_in_$name" : "mcast_in_$name"}]
    }
    if {$bit < 132} {
        set index [expr {$bit - 68}]
        return [expr {$west ? "mcast_out_data\[$index\]" : "reduce_out_data\[$index\]"}]
    }
    if {$bit < 134} {
        set name [lindex {valid last} [expr {$bit - 132}]]
        return [expr {$west ? "mcast_out_$name" : "reduce_out_$name"}]
    }
    if {$bit < 146} {
        return "cfg_data\[[expr {$bit - 134}]\]"
    }
    if {$bit < 148} {
        return "cfg_ctx\[[expr {$bit - 146}]\]"
    }
    if {$bit < 152} {
        return "cfg_tile\[[expr {$bit - 148}]\]"
    }
    if {$bit == 152} {
        return cfg_write
    }
    if {$bit == 153} {
        return reset_n
    }
    if {$bit < 166} {
        return "cfg_read_data\[[expr {$bit - 154}]\]"
    }
    return partner_missing
}

# Relay pins
# Every relay pin of every tile is either active, and then on a piece, or spare. Pieces are kept in the order of
# lane, direction and bit.
set pieces [dict create]
set spare_inputs 0
set spare_outputs 0
guard pins {
    for {set lane 0} {$lane < 16} {incr lane} {
        set inst [dict get $tiles $lane]
        set column [expr {$lane % 4}]
        set tie_net [[$inst findITerm tie_lo] getNet]
        foreach direction {in out} {
            for {set bit 0} {$bit < $relay_count} {incr bit} {
                set name "relay_$direction\[$bit\]"
                set iterm [$inst findITerm $name]
                if {$iterm eq "NULL"} {
                    fail pins "lane $lane has no pin $name"
                    continue
                }
                set net [$iterm getNet]
                if {$column >= 2 && $bit >= $spare_first} {
                    if {$direction eq "in"} {
                        if {$net eq "NULL" || $net ne $tie_net} {
                            fail spares "[label $inst $name] is spare but not on its own tile's tie_lo"
                        } else {
                            incr spare_inputs
                        }
                    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] ||
                                                 [$net getWire] ne "NULL")} {
                        fail spares "[label $inst $name] is spare but its net [$net getName] has other pins or a\
                            wire"
                    } else {
                        incr spare_outputs
                    }
                    continue
                }
                if {$net eq "NULL"} {
                    fail pieces "[label $inst $name] is on no net"
                    continue
                }
                dict lappend pieces [$net getName] [list $lane $direction $bit $iterm]
            }
        }
    }
    figure spare_inputs $spare_inputs
    figure spare_outputs $spare_outputs
    pass spares "$spare_inputs spare relay inputs on their tile's tie_lo and $spare_outputs spare outputs open, in\
        columns 2 and 3"
}

proc pin_list {iterms kind} {
    if {![llength $iterms]} {
        return "no $kind"
    }
    return "[llength $iterms] ${kind}s: [join [lmap iterm $iterms { terminal_label $iterm }] {, }]"
}

# Drivers, loads and ends
# A piece has exactly one driver and one load and no port. The relay pin's far end is the served tile's pin for the
# bit, or a cell of the region that the relay faces, never a cell over the array or in a channel.
set checked {}
set single_driver 0
set single_load 0
set local_loads 0

# Loads that are all pins of region cells, outside the array. The largest spread of such ends is reported.
set widest_end 0
proc local_end {loads} {
    global master array_left array_right dbu widest_end
    set xs {}
    set ys {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $master} {
            return 0
        }
        set box [$inst getBBox]
        if {[$box xMax] > $array_left && [$box xMin] < $array_right} {
            return 0
        }
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                             [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set widest_end [expr {max($widest_end, $spread)}]
    return 1
}
set inside 0
guard pieces {
    dict for {name relays} $pieces {
        set net [$block findNet $name]
        if {[llength $relays] > 1} {
            fail pieces "$name joins [llength $relays] relay pins: [join [lmap relay $relays {
                terminal_label [lindex $relay 3] }] {, }]"
            continue
        }
        lassign [lindex $relays 0] lane direction bit relay
        set from [label [$relay getInst] [[$relay getMTerm] getName]]
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            set type [[$iterm getMTerm] getIoType]
            switch $type {
                OUTPUT { lappend drivers $iterm }
                INPUT { lappend loads $iterm }
                default { fail pieces "$name has the pin [terminal_label $iterm] of type $type" }
            }
            set inst [$iterm getInst]
            if {[$inst getMaster] eq $master} continue
            set box [$inst getBBox]
            if {[$box xMin] < $array_right && [$box xMax] > $array_left && [$box yMin] < $array_top &&
                    [$box yMax] > $array_bottom} {
                incr inside
                fail cells "[terminal_label $iterm] on the piece of $from sits inside the array at\
                    ([um [$box xMin]], [um [$box yMin]])"
            }
        }
        foreach port [$net getBTerms] {
            fail pieces "port [$port getName] is on the piece of $from"
        }
        if {[llength $drivers] != 1} {
            fail drivers "$from is on $name with [pin_list $drivers driver]"
            continue
        }
        incr single_driver
        # A piece into a region may end on several gate pins of the region, as the valid and partner-missing bits
        # do, since only a branch over the array would spoil the piece. The region's own wiring is timed as usual.
        if {[llength $loads] != 1 && ![local_end $loads]} {
            fail loads "$from is on $name with [pin_list $loads load]"
            continue
        }
        if {[llength $loads] == 1} {
            incr single_load
        } else {
            incr local_loads
        }
        set other [lindex [expr {$direction eq "in" ? $drivers : $loads}] 0]
        if {$other eq $relay} {
            fail ends "$from is the [expr {$direction eq "in" ? "driver" : "load"}] of its own piece $name"
            continue
        }
        set column [expr {$lane % 4}]
        set served [expr {$column < 2 ? $lane + 2 : $lane - 2}]
        set region [expr {$column < 2 ? "west" : "east"}]
        set to_region [expr {[toward_tile $bit] == ($direction eq "in")}]
        set inst [$other getInst]
        set to [terminal_label $other]
        if {[$inst getMaster] eq $master} {
            if {$to_region} {
                fail ends "$from reaches $to, not a cell of the $region region"
            } elseif {$inst ne [dict get $tiles $served]} {
                fail ends "$from reaches $to, not lane $served"
            } elseif {[[$other getMTerm] getName] ne [served_pin $bit $column]} {
                fail ends "$from reaches $to, not [label $inst [served_pin $bit $column]]"
            } else {
                lappend checked $net tile
            }
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $array_right && [$box xMax] > $array_left && [$box yMin] < $array_top &&
                [$box yMax] > $array_bottom} {
            continue
        } elseif {!$to_region} {
            fail ends "$from reaches $to, not [label [dict get $tiles $served] [served_pin $bit $column]]"
        } elseif {($region eq "west" && [$box xMax] > $array_left) ||
                  ($region eq "east" && [$box xMin] < $array_right)} {
            fail ends "$from reaches $to at ([um [$box xMin]], [um [$box yMin]]), outside the $region region"
        } else {
            lappend checked $net region
        }
    }
    set count [dict size $pieces]
    set between [llength [lsearch -all -exact $checked tile]]
    set regional [llength [lsearch -all -exact $checked region]]
    figure pieces $count
    figure tile_to_tile_pieces $between
    figure region_pieces $regional
    set active [expr {16 * 2 * $relay_count - $spare_inputs - $spare_outputs}]
    if {$count != $active} {
        fail pieces "$count pieces for $active active relay pins"
    }
    pass pieces "$count pieces, one for each active relay pin"
    pass drivers "$single_driver of $count pieces with one driver"
    figure region_ends_on_several_pins $local_loads
    figure widest_region_end_um [format %.1f $widest_end]
    pass loads "$single_load of those with one load, $local_loads more ending on several pins of region cells\
        (spread over at most [format %.1f $widest_end] um, half-perimeter)"
    pass ends "$between pieces between a relay and its served tile, $regional between a relay and its region"
    figure cells_in_array $inside
    pass cells "$inside cells of the top on pieces over the array or in a channel"
}

# Routed length and layers
# The length of a piece is the centre-line length of its wires; vias count no length.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc routed_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $::path]} {
        set point [$::path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$shapes getNextShape $::path_shape]} {
            set point [$::path_shape cget -point]
            if {![[$::path_shape cget -shape] isVia]} {
                set layer [[$::path_shape cget -layer] getName]
                dict incr lengths $layer [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
    return $lengths
}

set bin_width 50
guard routing {
    set routed 0
    set longest 0
    set longest_piece ""
    set bins [dict create]
    set layer_length [dict create]
    set layer_pieces [dict create]
    table "net relay_pin length_um length_by_layer_um"
    foreach {name relays} $pieces {
        set net [$block findNet $name]
        set relay [lindex $relays 0 3]
        set lengths [routed_lengths $net]
        set from [label [$relay getInst] [[$relay getMTerm] getName]]
        if {![dict size $lengths]} {
            fail routing "$name, the piece of $from, has no routed wire"
            continue
        }
        incr routed
        set length [tcl::mathop::+ {*}[dict values $lengths]]
        set layers {}
        foreach layer [lsort [dict keys $lengths]] {
            dict incr layer_length $layer [dict get $lengths $layer]
            dict incr layer_pieces $layer
            lappend layers "$layer [um [dict get $lengths $layer]]"
        }
        dict incr bins [expr {int($length / ($bin_width * $dbu))}]
        if {$length > $longest} {
            set longest $length
            set longest_piece "$name ($from)"
        }
        table "$name $from [um $length] [join $layers {, }]"
    }
    set count [dict size $pieces]
    figure routed_pieces $routed
    figure longest_um [um $longest]
    figure longest_piece [lindex $longest_piece 0]
    foreach bin [lsort -integer [dict keys $bins]] {
        set low [expr {$bin * $bin_width}]
        figure length_${low}_[expr {$low + $bin_width}]_um [dict get $bins $bin]
    }
    foreach layer [lsort [dict keys $layer_length]] {
        figure ${layer}_um [um [dict get $layer_length $layer]]
        figure ${layer}_pieces [dict get $layer_pieces $layer]
    }
    if {!$routed} {
        fail routing "could not run: none of the $count pieces has a routed wire in [file tail $::env(DEF)]"
    }
    pass routing "$routed of $count pieces routed, the longest [um $longest] um, $longest_piece"
    pass lengths [join [lmap bin [lsort -integer [dict keys $bins]] {
        set low [expr {$bin * $bin_width}]
        format "%d to %d um: %d" $low [expr {$low + $bin_width}] [dict get $bins $bin]
    }] {, }]
    pass layers [join [lmap layer [lsort [dict keys $layer_length]] {
        format "%s %.0f um on %d pieces" $layer [um [dict get $layer_length $layer]] [dict get $layer_pieces $layer]
    }] {, }]
}

finish
