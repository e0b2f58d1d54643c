# Scan: plain flops become SDFH, then a first placement, then 33 chains stitched by location
#
# Chain 8r+j runs from scan_in[8r+j] through west-region flops of tile row r into scan_in[j] of the row's west
# tile, along the row's tiles, and from scan_out[j] of its east tile through east-region flops to scan_out[8r+j].
# Chain 32 runs through the ring node's flops on rclk. SDFH has only QN, so every flop inverts the data that passes.

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_db $::env(RESULTS)/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops
# Each plain flop is replaced by a new instance of the same name and region, since the two masters differ in pins.
# The reset synchronizers' asynchronous flops have no scan twin and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    set group [$inst getGroup]
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    lappend flops $flop
}
global_connect
puts "[llength $flops] flops now scan flops"

# The constraints name registers, so they are read once the scan flops have taken the plain flops' names.
source flow/common/timing.tcl

# First placement, for the flops' places
global_placement -density $::env(PLACE_DENSITY)
detailed_placement

# Clock of each flop: the port at the root of its clock pin's net, through clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [[$gate getMaster] getName] ni {ICGx1_ASAP7_75t_R}} {
            error "the clock of [$inst getName] comes from no port"
        }
        set net [[$gate findITerm CLK] getNet]
    }
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in the order of a walk from a start point to the nearest flop not yet taken, and so on.
proc walk {flops start} {
    set order {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign [center $flop] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set here [center $flop]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# A chain, or its part before a tile's scan input, must not end on the first flop of a synchronizer, whose output
# may be metastable in shift. The last flop that is no such first stage moves to the end.
proc guard_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} {
            set flop [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $flop]]
        }
    }
    return $order
}

# Threads a list of flops from a net, and returns the net of the last flop's output.
proc thread {flops from} {
    global block
    foreach flop $flops {
        [$flop findITerm SI] connect $from
        set output [$flop findITerm QN]
        set from [$output getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $from
        }
    }
    return $from
}

# Drives a scan output port from a net through a buffer, in place of what drove it before.
proc drive_port {name from} {
    global block db
    set port [[$block findBTerm $name] getNet]
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match TIELO* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            } else {
                $iterm disconnect
            }
        }
    }
    # A bracket inside a name, as in scan_out[3]_buffer, is read differently from the parasitics and the netlist.
    set link [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [regsub {\[(\d+)\]} $name {_\1}]_buffer]
    [$link findITerm A] connect $from
    [$link findITerm Y] connect $port
}

proc record {chain entries} {
    set file [open $::env(RESULTS)/scan/chain$chain.txt w]
    puts $file "# chain $chain, position and element; each flop inverts"
    set position 0
    foreach entry $entries {
        puts $file "[incr position] [string map {\\ {}} $entry]"
    }
    close $file
}

# Flops by clock, side and tile row
# Each nclk flop joins the chains of the tile row whose band of its region holds it.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrx_tile"} continue
    regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
    dict set tiles $lane $inst
}
set ring {}
for {set row 0} {$row < 4} {incr row} {
    dict set west $row {}
    dict set east $row {}
}
foreach flop $flops {
    set clock [clock_port $flop]
    if {$clock eq "rclk"} {
        lappend ring $flop
        continue
    }
    if {$clock ne "nclk"} {
        error "[$flop getName] is clocked by $clock"
    }
    set group [$flop getGroup]
    if {$group eq "NULL" || ![regexp {^(west|east)(\d)$} [$group getName] -> side row]} {
        error "[$flop getName] lies in no band of a region"
    }
    dict lappend $side $row $flop
}

# Flops that take an input port's data through buffers alone
# The clock tree puts these on register roots of their own, clocked ahead of the other flops, so a scan hop from
# one of them into another flop needs delay cells for hold. Each chain therefore passes them as one run: first on
# the west side, straight from the scan input, and last on the east side, straight to the scan output.
set early {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set early $inst 1
                } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
}

# Splits flops into the early ones and the rest
proc split_early {flops} {
    global early
    set first {}
    set rest {}
    foreach flop $flops {
        if {[dict exists $early $flop]} {
            lappend first $flop
        } else {
            lappend rest $flop
        }
    }
    return [list $first $rest]
}

# nclk chains
# A row's flops on each side are cut into eight slices by height, one for each of the row's chains.
proc slices {flops count} {
    set sorted [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [center $flop] 1] }]]
    set size [expr {double([llength $sorted]) / $count}]
    set result {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {round($slice * $size)}]
        set last [expr {round(($slice + 1) * $size) - 1}]
        lappend result [lmap entry [lrange $sorted $first $last] { lindex $entry 0 }]
    }
    return $result
}

for {set row 0} {$row < 4} {incr row} {
    set first_tile [dict get $tiles [expr {4 * $row}]]
    set last_tile [dict get $tiles [expr {4 * $row + 3}]]
    set west_slices [slices [dict get $west $row] 8]
    set east_slices [slices [dict get $east $row] 8]
    for {set bit 0} {$bit < 8} {incr bit} {
        set chain [expr {8 * $row + $bit}]

        # scan_in to the west flops, then into the row's west tile
        set tile_in [$first_tile findITerm scan_in\[$bit\]]
        set from [[$block findBTerm scan_in\[$chain\]] getNet]
        $tile_in disconnect
        lassign [split_early [lindex $west_slices $bit]] west_early west_rest
        set west_order [walk $west_early [port_center scan_in\[$chain\]]]
        set west_start [expr {[llength $west_order] ? [center [lindex $west_order end]] : [port_center scan_in\[$chain\]]}]
        lappend west_order {*}[guard_end [walk $west_rest $west_start]]
        set from [thread $west_order $from]
        $tile_in connect $from

        # Out of the row's east tile through the east flops to scan_out
        set tile_out [$last_tile findITerm scan_out\[$bit\]]
        $tile_out disconnect
        set from [odb::dbNet_create $block tile_scan_out_$chain]
        $tile_out connect $from
        lassign [split_early [lindex $east_slices $bit]] east_early east_rest
        set east_order [guard_end [walk $east_rest [pin_center $tile_out]]]
        set east_start [expr {[llength $east_order] ? [center [lindex $east_order end]] : [pin_center $tile_out]}]
        lappend east_order {*}[walk $east_early $east_start]
        set from [thread $east_order $from]
        drive_port scan_out\[$chain\] $from

        set entries [list scan_in\[$chain\] {*}[lmap flop $west_order { $flop getName }]]
        for {set lane [expr {4 * $row}]} {$lane < 4 * $row + 4} {incr lane} {
            lappend entries "[[dict get $tiles $lane] getName] scan_in\[$bit\] to scan_out\[$bit\]"
        }
        lappend entries {*}[lmap flop $east_order { $flop getName }] scan_out\[$chain\]
        record $chain $entries
    }
}

# rclk chain through the ring node
# scan_in[32] has no load before stitching, and may have no net yet.
set ring_in [$block findBTerm scan_in\[32\]]
if {[$ring_in getNet] eq "NULL"} {
    $ring_in connect [odb::dbNet_create $block scan_in\[32\]]
}
set ring_order [guard_end [walk $ring [port_center scan_in\[32\]]]]
set from [thread $ring_order [$ring_in getNet]]
drive_port scan_out\[32\] $from
record 32 [list scan_in\[32\] {*}[lmap flop $ring_order { $flop getName }] scan_out\[32\]]

# Every scan flop is on a chain.
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
        error "[$flop getName] is on no chain"
    }
}
puts "chains: 32 on nclk, ring chain of [llength $ring] flops"

write_db $::env(RESULTS)/4_scan.odb
