# Floorplan and scan check of the placed top

source checks/common.tcl
source flow/tile/grid.tcl

check inputs {
    read_views
    read_input read_lef $::env(TILE_LEF)
    read_input read_def $::env(DEF)
}
if {$fault_count} {
    finish
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set step [expr {round($grid_step * $dbu)}]
set die [$block getDieArea]
set tile_master [[ord::get_db] findMaster mrx_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Tile array
# Lane i sits at row i/4 (row 0 south) and column i%4 (column 0 west), every tile in R0, on an equal step in x and
# y. Origins and step are on the 0.192 um step, and the channels are at most 10 um wide.
set tiles [dict create]
set lane_of [dict create]
check array {
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tile_master} continue
        if {![regexp {lanes\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
            fail array "no lane in the tile name [plain [$inst getName]]"
            continue
        }
        dict set tiles $lane $inst
        dict set lane_of $inst $lane
    }
    if {[dict size $tiles] != 16} {
        error "[dict size $tiles] tiles, not 16"
    }
    if {$tile_width != $tile_height || $tile_width % $step} {
        fail array "the tile's outline [um $tile_width] x [um $tile_height] um is not a square on the [um $step] um step"
    }
    lassign [[dict get $tiles 0] getLocation] origin_x origin_y
    set step_x [expr {[lindex [[dict get $tiles 1] getLocation] 0] - $origin_x}]
    set step_y [expr {[lindex [[dict get $tiles 4] getLocation] 1] - $origin_y}]
    if {$step_x != $step_y || $step_x % $step} {
        fail array "tile step [um $step_x] x [um $step_y] um is not equal in x and y on the [um $step] um step"
    }
    set channel [expr {$step_x - $tile_width}]
    if {$channel <= 0 || $channel > round(10.0 * $dbu)} {
        fail array "channel of [um $channel] um is not within 10 um"
    }
    for {set lane 0} {$lane < 16} {incr lane} {
        set inst [dict get $tiles $lane]
        lassign [$inst getLocation] x y
        set name [plain [$inst getName]]
        if {[$inst getOrient] ne "R0"} {
            fail array "$name is in [$inst getOrient], not R0"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail array "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x % $step || $y % $step} {
            fail array "$name has its origin at ([um $x], [um $y]), off the [um $step] um step"
        }
        if {$x != $origin_x + $lane % 4 * $step_x || $y != $origin_y + $lane / 4 * $step_y} {
            fail array "$name is at ([um $x], [um $y]), not at row [expr {$lane / 4}] and column [expr {$lane % 4}]"
        }
    }
    pass array "16 tiles of [um $tile_width] um in R0, step [um $step_x] um, channels [um $channel] um"
}

# Keep-outs
# No cell stands inside the array's bounding box, over a tile or in a channel.
check keepouts {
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
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tile_master} continue
        incr cells
        set box [$inst getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            fail keepouts "[plain [$inst getName]] ([[$inst getMaster] getName]) at ([um [$box xMin]], [um [$box yMin]]) is inside the array"
        }
    }
    pass keepouts "none of $cells cells inside the array from ([um $left], [um $bottom]) to ([um $right], [um $top])"
}

# Tile inputs
# Every input pin of every tile is on a net with a driver, which the top's tie cells give on the array's outer
# sides.
check drivers {
    set kinds [dict create]
    dict for {lane inst} $tiles {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            set source [expr {$net eq "NULL" ? "" : [driver $net]}]
            if {$source eq ""} {
                fail drivers "[plain [$inst getName]]/[$mterm getName] is undriven"
                continue
            }
            if {[is_port $source]} {
                dict incr kinds port
            } else {
                set master [[$source getInst] getMaster]
                if {$master eq $tile_master} {
                    dict incr kinds tile
                } elseif {[string match TIE* [$master getName]]} {
                    dict incr kinds tie
                } elseif {[is_flop [$source getInst]]} {
                    dict incr kinds register
                } else {
                    dict incr kinds "other cell"
                }
            }
        }
    }
    pass drivers "every tile input driven: [join [lmap {kind count} $kinds { format "%d by %s" $count $kind }] {, }]"
}

# Pin sides
# Cluster ports, ring, clocks, resets, scan inputs and the ring domain's scan output on the west edge, bank ports
# and the other scan outputs on the east edge, each on a track of its layer, and each lane's cluster and bank pins
# within its tile row's height.
set top_tracks [dict create]
foreach layer {M4 M5 M6 M7} {
    dict set top_tracks $layer [track_set $block $layer]
}

proc port_side {name} {
    if {[regexp {^(clu|ring)_} $name] || [regexp {^scan_in\[\d+\]$} $name] ||
            $name in {nclk rclk nrst_n rrst_n scan_en scan_out[32]}} {
        return west
    }
    if {[regexp {^bank_} $name] || [regexp {^scan_out\[\d+\]$} $name]} {
        return east
    }
    error "no side rule for port $name"
}

check sides {
    set counts [dict create west 0 east 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [port_side $name]
        set shapes [port_shapes $bterm]
        if {![llength $shapes]} {
            fail sides "$name has no placed shape"
            continue
        }
        dict incr counts $side
        foreach shape $shapes {
            lassign $shape layer box
            set on_edge [expr {$side eq "west" ? [$box xMin] == 0 : [$box xMax] == [$die xMax]}]
            if {!$on_edge || [$box yMin] < 0 || [$box yMax] > [$die yMax]} {
                fail sides "$name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side edge"
            }
            if {![dict exists $top_tracks $layer]} {
                fail sides "$name is on $layer"
                continue
            }
            set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
            set center [expr {$horizontal ? [center_y $box] : [center_x $box]}]
            if {![dict exists [dict get $top_tracks $layer] $center]} {
                fail sides "$name is on no $layer track, at [um $center]"
            }
            if {![regexp {^(clu|bank)_} $name]} continue
            if {![regexp {^(clu|bank)_(reduce|mcast)_(data|valid|last)\[(\d+)\]$} $name -> port path field index]} {
                error "unparsed port name $name"
            }
            set lane [expr {$field eq "data" ? $index / 64 : $index}]
            set row_box [[dict get $tiles [expr {$lane / 4 * 4}]] getBBox]
            if {[$box yMin] < [$row_box yMin] || [$box yMax] > [$row_box yMax]} {
                fail sides "$name of lane $lane at y [um [$box yMin]] is outside its row, [um [$row_box yMin]] to [um [$row_box yMax]]"
            }
        }
    }
    pass sides "[dict get $counts west] pins west, [dict get $counts east] east, on tracks and in their rows"
}

# Tile pins on the top's grid
# Every pin of every tile, and every tile's first reserved M6 track, lies on a track of the top.
check grid {
    set pins {}
    foreach mterm [$tile_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $top_tracks [$layer getName]]} continue
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                lappend pins [$mterm getName] [$layer getName] $horizontal [expr {$horizontal ? [center_y $box] : [center_x $box]}]
            }
        }
    }
    set first [expr {round($m6_first * $dbu)}]
    dict for {lane inst} $tiles {
        lassign [$inst getLocation] x y
        foreach {name layer horizontal center} $pins {
            set position [expr {$center + ($horizontal ? $y : $x)}]
            if {![dict exists [dict get $top_tracks $layer] $position]} {
                fail grid "[plain [$inst getName]]/$name is on no $layer track of the top, at [um $position]"
            }
        }
        if {![dict exists [dict get $top_tracks M6] [expr {$y + $first}]]} {
            fail grid "[plain [$inst getName]]'s reserved M6 tracks are off the top's M6 tracks"
        }
    }
    pass grid "[expr {[llength $pins] / 4}] pin shapes of each of 16 tiles on the top's tracks"
}

# Tile abstract
# The abstract leaves M7 and the reserved M6 tracks free of obstruction, for the top's wires over the tiles.
check abstract {
    set half [expr {[[$tech findLayer M6] getWidth] / 2}]
    set first [expr {round($m6_first * $dbu)}]
    set obstructions 0
    foreach box [$tile_master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        incr obstructions
        set area "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
        if {[$layer getName] eq "M7"} {
            fail abstract "M7 obstruction $area"
        }
        if {[$layer getName] ne "M6"} continue
        set covered 0
        for {set y $first} {$y < $tile_height} {incr y $step} {
            if {[$box yMin] < $y + $half && [$box yMax] > $y - $half} {
                incr covered
            }
        }
        if {$covered} {
            fail abstract "M6 obstruction $area covers $covered reserved tracks"
        }
    }
    pass abstract "$obstructions obstructions clear of M7 and of the reserved M6 tracks"
}

# Scan chains
# Chains 0 to 31 run on nclk from scan_in[k] through west-region flops, the four tiles of one row from west to east
# and east-region flops to scan_out[k]. Chain 32 runs on rclk through the ring node. A chain never mixes the clocks
# and never ends on the first flop of a synchronizer, and every scan flop and every tile chain is on exactly one
# chain. Spare flops, with their clocks tied and their outputs open, stay off the chains.

# A synchronizer's first flop takes its data from a flop on the other clock, and feeds one flop of its own clock
# and nothing else.
proc is_first_stage {flop} {
    if {[string match *first_stage* [$flop getName]]} {
        return 1
    }
    set clock [clock_port $flop CLK]
    lassign [source_of [$flop findITerm D]] source
    if {$source eq "" || [is_port $source] || ![is_flop [$source getInst]] ||
            [clock_port [$source getInst] CLK] eq $clock} {
        return 0
    }
    set loads {}
    foreach load [loads_of [[$flop findITerm QN] getNet]] {
        if {[is_port $load] || [[$load getMTerm] getName] ne "SI"} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1 || [is_port [lindex $loads 0]]} {
        return 0
    }
    set next [lindex $loads 0]
    expr {[[$next getMTerm] getName] eq "D" && [is_flop [$next getInst]] && [clock_port [$next getInst] CLK] eq $clock}
}

check chains {
    set nclk_chains 32
    set chain_count [expr {$nclk_chains + 1}]
    set tile_clock [dict create]
    dict for {lane inst} $tiles {
        dict set tile_clock $inst [clock_port $inst nclk]
        if {[dict get $tile_clock $inst] ne "nclk"} {
            fail chains "[plain [$inst getName]]/nclk comes from '[dict get $tile_clock $inst]', not from nclk"
        }
    }
    set on_chain [dict create]
    set segments [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clock [expr {$chain < $nclk_chains ? "nclk" : "rclk"}]
        set port [$block findBTerm scan_in\[$chain\]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail chains "scan_in\[$chain\] is missing or on no net"
            continue
        }
        set net [$port getNet]
        set elements {}
        set flops {}
        set lanes {}
        set last_flop ""
        while 1 {
            set next {}
            foreach load [loads_of $net] {
                if {[is_port $load]} {
                    if {[string match scan_out* [$load getName]]} {
                        lappend next $load
                    }
                } elseif {[[$load getInst] getMaster] eq $tile_master} {
                    if {[string match scan_in* [[$load getMTerm] getName]]} {
                        lappend next $load
                    }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend next $load
                }
            }
            set here [expr {[llength $elements] ? "'[lindex $elements end]'" : "scan_in\[$chain\]"}]
            if {[llength $next] != 1} {
                fail chains "chain $chain splits or breaks after $here: [llength $next] scan loads"
                break
            }
            set load [lindex $next 0]
            if {[is_port $load]} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    fail chains "chain $chain ends on [$load getName]"
                }
                break
            }
            set inst [$load getInst]
            set name [plain [$inst getName]]
            if {[$inst getMaster] eq $tile_master} {
                regexp {\[(\d+)\]} [[$load getMTerm] getName] -> bit
                if {[dict exists $segments $inst/$bit]} {
                    fail chains "chain $chain passes $name scan_in\[$bit\] again, after $here"
                    break
                }
                dict set segments $inst/$bit $chain
                lappend elements "$name scan_in\[$bit\] to scan_out\[$bit\]"
                lappend lanes [dict get $lane_of $inst]
                set element_clock [dict get $tile_clock $inst]
                set output [$inst findITerm scan_out\[$bit\]]
            } else {
                if {[dict exists $on_chain $inst]} {
                    fail chains "chain $chain meets $name again, after $here"
                    break
                }
                if {![string match SDFH* [[$inst getMaster] getName]]} {
                    fail chains "chain $chain passes $name, a [[$inst getMaster] getName]"
                }
                dict set on_chain $inst $chain
                lappend elements $name
                lappend flops $inst
                set element_clock [clock_port $inst CLK]
                set output [$inst findITerm QN]
            }
            if {$element_clock ne $clock} {
                fail chains "chain $chain on $clock passes $name on '$element_clock'"
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fail chains "chain $chain breaks at $name, whose scan output is on no net"
                break
            }
            set net [$output getNet]
            if {[$inst getMaster] ne $tile_master} {
                set last_flop $inst
            } else {
                set last_flop ""
            }
        }
        lappend lengths [llength $flops]

        # Tiles of the chain, and its last flop
        if {$clock eq "nclk"} {
            set row [expr {[llength $lanes] ? [lindex $lanes 0] / 4 : 0}]
            set row_lanes [list [expr {4 * $row}] [expr {4 * $row + 1}] [expr {4 * $row + 2}] [expr {4 * $row + 3}]]
            if {$lanes ne $row_lanes} {
                fail chains "chain $chain passes the tiles of lanes '$lanes', not one row's from west to east"
            }
        } elseif {[llength $lanes]} {
            fail chains "chain $chain on $clock passes the tiles of lanes $lanes"
        }
        if {$last_flop ne "" && [is_first_stage $last_flop]} {
            fail chains "chain $chain ends on [plain [$last_flop getName]], the first flop of a synchronizer"
        }
        compare_record chains $chain $elements [file join $::env(SCAN_DIR) chain$chain.txt]
    }
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain] && $chain >= $chain_count} {
            fail chains "[$bterm getName] is beyond the $chain_count chains"
        }
    }

    # Tile chains and flops on no chain
    dict for {lane inst} $tiles {
        for {set bit 0} {$bit < 8} {incr bit} {
            if {![dict exists $segments $inst/$bit]} {
                fail chains "[plain [$inst getName]] scan_in\[$bit\] is on no chain"
            }
        }
    }
    set flops 0
    set others {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        if {[is_spare_flop $inst]} {
            incr spares
            continue
        }
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
            if {![dict exists $on_chain $inst]} {
                fail chains "[plain [$inst getName]] is on no chain"
            }
        } else {
            lappend others $inst
        }
    }
    # The reset synchronizers' asynchronous flops have no scan twin, and are the only flops off the chains.
    foreach inst $others {
        if {![string match DFFASRHQN* [[$inst getMaster] getName]] || [llength $others] > 4} {
            fail chains "[plain [$inst getName]] ([[$inst getMaster] getName]) is not a scan flop"
        }
    }

    # Scan enables
    set enables [check_scan_enable chains $block]
    dict for {lane inst} $tiles {
        lassign [source_of [$inst findITerm scan_en]] source inversions
        if {$source eq "" || ![is_port $source] || [$source getName] ne "scan_en" || $inversions % 2} {
            fail chains "[plain [$inst getName]]/scan_en does not come from scan_en"
        }
        incr enables
    }
    pass chains "$chain_count chains ([join $lengths {, }] top flops) hold all $flops scan flops and\
        [dict size $segments] tile chains, [llength $others] synchronizer flops and\
        $spares spare flops off the chains, $enables SE pins on scan_en"
}

# Routing layers
# The top's signal and clock layers stop at the specification's top layer, and its supply reaches the supply layers
# above.
check layers {
    set top [layer_number [limit $::env(LIMITS) routing top_layer]]
    set supply_top [layer_number [limit $::env(LIMITS) routing top_supply_layer]]
    set signal [highest_layer $::env(SIGNAL_LAYERS)]
    set clock [highest_layer $::env(CLOCK_LAYERS)]
    if {$signal != $top} {
        fail layers "signal layers $::env(SIGNAL_LAYERS) stop at M$signal, not at M$top"
    }
    if {$clock > $top} {
        fail layers "clock layers $::env(CLOCK_LAYERS) reach above M$top"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach shape [port_shapes $bterm] {
            if {[layer_number [lindex $shape 0]] > $top} {
                fail layers "pin [$bterm getName] is on [lindex $shape 0]"
            }
        }
    }
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            fail layers "no $net net"
            continue
        }
        set layers [dict create]
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        }
        for {set number [expr {$top + 1}]} {$number <= $supply_top} {incr number} {
            if {![dict exists $layers M$number]} {
                fail layers "$net has no wire on M$number"
            }
        }
        foreach layer [dict keys $layers] {
            if {[regexp {^M\d+$} $layer] && [layer_number $layer] > $supply_top} {
                fail layers "$net has a wire on $layer"
            }
        }
    }
    pass layers "signal $::env(SIGNAL_LAYERS), clock $::env(CLOCK_LAYERS), supply up to M$supply_top"
}

finish
