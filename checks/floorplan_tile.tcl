# Floorplan and scan check of the placed lane tile

source checks/common.tcl
source flow/tile/grid.tcl

check inputs {
    read_views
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
set side [$die xMax]

# Outline
check outline {
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        fail outline "origin at ([um [$die xMin]], [um [$die yMin]]), not at 0"
    }
    if {[$die dx] != [$die dy]} {
        fail outline "[um [$die dx]] x [um [$die dy]] um is not square"
    }
    if {[$die dx] % $step || [$die dy] % $step} {
        fail outline "[um [$die dx]] x [um [$die dy]] um is off the [um $step] um step"
    }
    pass outline "[um $side] um square, [expr {$side / $step}] steps of [um $step] um"
}

# Utilization at the first placement
# Cells of the synthesized netlist over the rows, without taps, each plain flop counted as the scan flop that
# replaces it before the first placement. The placed layout can't give this figure, since repair has added buffers
# and resized cells by then. Every instance statement of the netlist ends with a line of its own, and their count
# guards the parse.
check utilization {
    set cell_area 0
    set cells 0
    set statements 0
    foreach line [split [read_file $::env(NETLIST)] \n] {
        if {[regexp {^\s*\);$} $line]} {
            incr statements
        }
        if {![regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> name]} continue
        set name [regsub {^DFFHQNx(\d)_} $name {SDFHx\1_}]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "the netlist's cell $name has no view"
        }
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
        incr cells
    }
    if {!$cells || $cells != $statements} {
        error "$cells cell instances read from $statements instance statements of $::env(NETLIST)"
    }
    set row_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        incr row_area [expr {[$box dx] * [$box dy]}]
    }
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set detail [format "%.1f%% (%d cells, %.1f um2 on %.1f um2 of rows)" $utilization $cells \
        [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}]]
    if {abs($utilization - 52.0) > 1.0} {
        fail utilization "$detail, not within 1 point of 52%"
    }
    pass utilization $detail
}

# Pin sides and layers
# West and east exchange groups and the scan links sit on their edges on M4 or M6, north and south groups on M5,
# and everything else is a top-face pin on M6.
proc pin_edge {name} {
    if {[regexp {^(s0|s1|thru1)_(west|east)_} $name -> group edge]} {
        return $edge
    }
    if {[regexp {^(s2|s3|thru3)_(north|south)_} $name -> group edge]} {
        return $edge
    }
    if {[regexp {^scan_in\[\d+\]$} $name]} {
        return west
    }
    if {[regexp {^scan_out\[\d+\]$} $name]} {
        return east
    }
    return face
}

set pin_box [dict create]
set pin_layer [dict create]
set edge_pins [dict create west {} east {} north {} south {} face {}]
check sides {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set shapes [port_shapes $bterm]
        if {[llength $shapes] != 1} {
            fail sides "$name has [llength $shapes] placed shapes, not one"
            continue
        }
        lassign [lindex $shapes 0] layer box
        set edge [pin_edge $name]
        dict set pin_box $name $box
        dict set pin_layer $name $layer
        dict lappend edge_pins $edge $name
        set layers [dict get {west {M4 M6} east {M4 M6} north M5 south M5 face M6} $edge]
        if {$layer ni $layers} {
            fail sides "$name is on $layer, not on [join $layers { or }]"
        }
        set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $side && [$box yMax] <= $side}]
        set edges {}
        foreach {touch_edge touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $side}] \
                south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $side}]] {
            if {$touches} {
                lappend edges $touch_edge
            }
        }
        if {!$inside} {
            fail sides "$name reaches outside the outline"
        } elseif {$edge eq "face" && [llength $edges]} {
            fail sides "top-face pin $name lies on the [join $edges { and }] edge"
        } elseif {$edge ne "face" && $edges ne [list $edge]} {
            fail sides "$name lies on the edges '$edges', not on the $edge edge"
        }
    }
    set counts [lmap edge {west east north south face} { list $edge [llength [dict get $edge_pins $edge]] }]
    pass sides "pins by side: [join $counts {, }]"
}

# Facing pins
# An east pin takes the y of its west partner and a north pin the x of its south partner, on the same layer, so that
# every tile-to-tile net is a straight wire across its channel.
proc facing {name} {
    if {[regexp {^scan_out(\[\d+\])$} $name -> bit]} {
        return scan_in$bit
    }
    if {![regexp {^(s\d|thru\d)_(east|north)_(reduce|mcast)_(in|out)(\[\d+\])$} $name -> group edge path direction bit]} {
        error "no facing rule for $name"
    }
    set group [dict get {s0 s0 s1 thru1 thru1 s1 s2 s2 s3 thru3 thru3 s3} $group]
    set edge [dict get {east west north south} $edge]
    set direction [dict get {in out out in} $direction]
    return ${group}_${edge}_${path}_${direction}$bit
}

check facing {
    set partnered [dict create]
    set pairs 0
    foreach {edge across low high} {east west yMin yMax north south xMin xMax} {
        foreach name [dict get $edge_pins $edge] {
            set partner [facing $name]
            if {$partner ni [dict get $edge_pins $across]} {
                fail facing "$name has no partner $partner on the $across edge"
                continue
            }
            dict incr partnered $partner
            set box [dict get $pin_box $name]
            set other [dict get $pin_box $partner]
            if {[dict get $pin_layer $name] ne [dict get $pin_layer $partner]} {
                fail facing "$name is on [dict get $pin_layer $name] and $partner on [dict get $pin_layer $partner]"
            } elseif {[$box $low] != [$other $low] || [$box $high] != [$other $high]} {
                fail facing "$name spans [um [$box $low]] to [um [$box $high]] and $partner\
                    [um [$other $low]] to [um [$other $high]]"
            }
            incr pairs
        }
    }
    foreach edge {west south} {
        foreach name [dict get $edge_pins $edge] {
            if {![dict exists $partnered $name]} {
                fail facing "$name faces no pin on the opposite edge"
            } elseif {[dict get $partnered $name] > 1} {
                fail facing "$name faces [dict get $partnered $name] pins"
            }
        }
    }
    pass facing "$pairs pairs, exact to the database unit"
}

# Tracks
# The tile's tracks lie on the platform's grid, as the top's do, and every pin lies on a track of its layer.
check tracks {
    foreach layer {M4 M5 M6} {
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        set options [platform_tracks $layer]
        set offset [expr {round([dict get $options [expr {$horizontal ? "-y_offset" : "-x_offset"}]] * $dbu)}]
        set pitch [expr {round([dict get $options [expr {$horizontal ? "-y_pitch" : "-x_pitch"}]] * $dbu)}]
        set off_grid 0
        dict for {value unused} [track_set $block $layer] {
            if {($value - $offset) % $pitch} {
                incr off_grid
            }
        }
        if {$off_grid} {
            fail tracks "$off_grid $layer tracks are off the platform's grid of [um $pitch] um from [um $offset] um"
        }
        dict set platform_grid $layer [list $offset $pitch]
    }
    set shapes {}
    dict for {name box} $pin_box {
        lappend shapes $name [dict get $pin_layer $name] $box
    }
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            fail tracks "no $net pin"
            continue
        }
        foreach shape [port_shapes $bterm] {
            lappend shapes $net {*}$shape
        }
    }
    set track_sets [dict create]
    foreach layer {M4 M5 M6} {
        dict set track_sets $layer [track_set $block $layer]
    }
    foreach {name layer box} $shapes {
        if {![dict exists $track_sets $layer]} {
            fail tracks "$name has a shape on $layer"
            continue
        }
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        set center [expr {$horizontal ? [center_y $box] : [center_x $box]}]
        if {![dict exists [dict get $track_sets $layer] $center]} {
            fail tracks "$name is on no $layer track, at [um $center]"
        }
    }
    pass tracks "[expr {[llength $shapes] / 3}] signal and supply pin shapes on tracks of M4, M5 and M6"
}

# Reserved M6 tracks
# Every third M6 track of the platform's grid belongs to the top, from the flow's first reserved track on. Those
# tracks hold no pin and no supply wire, each carries an obstruction across the whole tile, and the tile owns
# exactly the others.
check reserved {
    set m6 [$tech findLayer M6]
    set half [expr {[$m6 getWidth] / 2}]
    set first [expr {round($m6_first * $dbu)}]
    lassign [dict get $platform_grid M6] offset pitch
    if {($first - $offset) % $pitch || $step != 3 * $pitch} {
        error "reserved tracks from [um $first] um every [um $step] um are not every third track of the platform"
    }
    set reserved {}
    for {set y $first} {$y < $side} {incr y $step} {
        lappend reserved $y
    }
    set own [track_set $block M6]
    for {set y $offset} {$y < $side} {incr y $pitch} {
        set is_reserved [expr {($y - $first) % $step == 0}]
        if {$is_reserved && [dict exists $own $y]} {
            fail reserved "the tile has a track of its own on the reserved track at [um $y]"
        } elseif {!$is_reserved && ![dict exists $own $y]} {
            fail reserved "the tile lacks its own M6 track at [um $y]"
        }
    }

    # Shapes on M6: signal pins, supply pins and supply wires
    set shapes {}
    dict for {name box} $pin_box {
        if {[dict get $pin_layer $name] eq "M6"} {
            lappend shapes "pin $name" $box
        }
    }
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            fail reserved "no $net net"
            continue
        }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m6} {
                    lappend shapes "$net wire" $box
                }
            }
        }
        set bterm [$block findBTerm $net]
        if {$bterm ne "NULL"} {
            foreach shape [port_shapes $bterm] {
                lassign $shape layer box
                if {$layer eq "M6"} {
                    lappend shapes "$net pin" $box
                }
            }
        }
    }
    foreach {what box} $shapes {
        set nearest [expr {$first + round(double([center_y $box] - $first) / $step) * $step}]
        foreach y [list [expr {$nearest - $step}] $nearest [expr {$nearest + $step}]] {
            if {[$box yMin] < $y + $half && [$box yMax] > $y - $half} {
                fail reserved "$what at [um [$box xMin]] to [um [$box xMax]] covers the reserved track at [um $y]"
            }
        }
    }

    # Obstructions
    set blocks {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set blocked 0
    foreach y $reserved {
        set covered 0
        foreach area $blocks {
            lassign $area left bottom right top
            if {$left <= 0 && $right >= $side && $bottom <= $y - $half && $top >= $y + $half} {
                set covered 1
                break
            }
        }
        if {$covered} {
            incr blocked
        } else {
            fail reserved "the reserved track at [um $y] is not blocked across the tile"
        }
    }
    pass reserved "[llength $reserved] tracks from [um $first] um every [um $step] um, all blocked, clear of\
        [expr {[llength $shapes] / 2}] M6 pins and supply wires"
}

# Routing layers
# The flow's signal and clock layers stop at the specification's top layer, and no pin or supply wire lies above it.
check layers {
    set top [layer_number [limit $::env(LIMITS) routing top_layer]]
    set signal [highest_layer $::env(SIGNAL_LAYERS)]
    set clock [highest_layer $::env(CLOCK_LAYERS)]
    if {$signal != $top} {
        fail layers "signal layers $::env(SIGNAL_LAYERS) stop at M$signal, not at M$top"
    }
    if {$clock > $top} {
        fail layers "clock layers $::env(CLOCK_LAYERS) reach above M$top"
    }
    dict for {name layer} $pin_layer {
        if {[layer_number $layer] > $top} {
            fail layers "pin $name is on $layer"
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {[regexp {^M\d+$} $layer] && [layer_number $layer] > $top} {
                    fail layers "$net has a shape on $layer"
                }
            }
        }
    }
    pass layers "signal $::env(SIGNAL_LAYERS), clock $::env(CLOCK_LAYERS), pins and supply up to M$top"
}

# Scan chains
# Each chain runs from scan_in[k] through the SI and QN pins of scan flops, through buffers where repair put them,
# to scan_out[k]. Every flop is on exactly one chain, the chains differ in length by one at most, and each chain
# starts west of where it ends. Spare flops, with their clocks tied and their outputs open, stay off the chains.
check chains {
    set chain_count 8
    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm scan_in\[$chain\]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail chains "scan_in\[$chain\] is missing or on no net"
            continue
        }
        set net [$port getNet]
        set flops {}
        while 1 {
            set next {}
            foreach load [loads_of $net] {
                if {[is_port $load] && [string match scan_out* [$load getName]]} {
                    lappend next $load
                } elseif {![is_port $load] && [[$load getMTerm] getName] eq "SI"} {
                    lappend next $load
                }
            }
            set here [expr {[llength $flops] ? "[plain [[lindex $flops end] getName]]" : "scan_in\[$chain\]"}]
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
            set flop [$load getInst]
            if {[dict exists $on_chain $flop]} {
                fail chains "chain $chain meets [plain [$flop getName]] again, after $here"
                break
            }
            if {![string match SDFH* [[$flop getMaster] getName]]} {
                fail chains "chain $chain passes [plain [$flop getName]], a [[$flop getMaster] getName]"
            }
            dict set on_chain $flop $chain
            lappend flops $flop
            set output [$flop findITerm QN]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fail chains "chain $chain breaks at [plain [$flop getName]], whose QN is on no net"
                break
            }
            set net [$output getNet]
        }
        lappend lengths [llength $flops]
        if {[llength $flops] > 1} {
            set first [lindex [[lindex $flops 0] getLocation] 0]
            set last [lindex [[lindex $flops end] getLocation] 0]
            if {$first >= $last} {
                fail chains "chain $chain starts at x [um $first] and ends at x [um $last], not west to east"
            }
        }
        compare_record chains $chain [lmap flop $flops { plain [$flop getName] }] \
            [file join $::env(SCAN_DIR) chain$chain.txt]
    }

    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        if {[is_spare_flop $inst]} {
            incr spares
            continue
        }
        incr flops
        if {![dict exists $on_chain $inst]} {
            fail chains "[plain [$inst getName]] ([[$inst getMaster] getName]) is on no chain"
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fail chains "chain lengths $lengths differ by $spread"
    }
    set enables [check_scan_enable chains $block]
    pass chains "$chain_count chains of [join $lengths {, }] flops hold all $flops flops, $enables SE pins on scan_en,\
        $spares spare flops off the chains"
}

finish
