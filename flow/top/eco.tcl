# Top ECO on the routed database: one round of repair on extracted parasitics, then an incremental route

source flow/top/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/8_route.odb
source flow/common/timing.tcl
foreach hooks {LAYOUT_HOOKS TOP_LAYOUT_HOOKS} {
    if {[info exists ::env($hooks)]} {
        source $::env($hooks)
    }
}
if {[info commands layout_keep_port_buffers] ne ""} {
    layout_keep_port_buffers
}
source flow/top/reports.tcl

# Parasitics of the routed wires, as the route stage extracted them
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
read_spef $results/8_route.spef
constrain_to_tree
report_stage $reports/eco_before.txt

# Repair
# The router takes up the nets of new and moved cells at the end of the session of edits, and leaves the other
# wires as they are.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design

# Slow wires into and out of tiles
# Repair leaves every net on a tile pin unbuffered, and sizes its driver for the wire that placement estimated. Where
# the router took a detour, often along M2 in a channel, the wire can end near the slew limit. A net whose slew
# at a pin exceeds 285 ps here is routed again on M4 to M7, and gets a driver two sizes larger where the top drives
# it. In run R38 a larger driver alone left lane 9's relay_in[30] at 337.6 ps in sign-off: its wire ran 290 um for
# 144 um between its pins, down into a channel and up again.
proc larger_cell {master steps} {
    if {![regexp {^(.*?x)([p0-9]+)(f?)_(ASAP7_75t_\w+)$} $master -> stem size suffix flavour]} {
        return ""
    }
    set sizes {}
    foreach cell [get_lib_cells */${stem}*_$flavour] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem](\[p0-9\]+)${suffix}_$flavour\$" $name -> other]} {
            lappend sizes [list [string map {p .} $other] $name]
        }
    }
    # Each cell comes once from each corner's library.
    set sizes [lsort -unique -real -index 0 $sizes]
    set index [lsearch -exact -index 1 $sizes $master]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
        return ""
    }
    lindex $sizes [expr {min($index + $steps, [llength $sizes] - 1)}] 1
}
set slow_limit 285.0
set slow_driven {}
set slow_rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set tile_load 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            set tile_load 1
        }
    }
    if {$driver eq "" || !($tile_load || [[[$driver getInst] getMaster] isBlock])} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst <= $slow_limit} continue
    set inst [$driver getInst]
    lappend slow_rerouted [$net getName]
    if {[[$inst getMaster] isBlock]} {
        puts "slow wire [$net getName]: [format %.1f $worst] ps from a tile pin, routed again on M4 to M7"
        continue
    }
    set larger [larger_cell [[$inst getMaster] getName] 2]
    if {$larger eq "" || [$inst isDoNotTouch]} {
        puts "slow wire [$net getName]: [format %.1f $worst] ps, routed again on M4 to M7, and its driver\
            [$inst getName] cannot grow"
        continue
    }
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $larger
    lappend slow_driven [$net getName]
    puts "slow wire [$net getName]: [format %.1f $worst] ps, routed again on M4 to M7, driver [$inst getName] now\
        $larger"
}
if {[llength $slow_rerouted] && [info commands layout_net_layers] ne ""} {
    layout_net_layers M4-M7 $slow_rerouted
}
# The global router takes up a net again only where its pins changed, so each load is joined to the net anew.
foreach name $slow_rerouted {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    $net setDoNotTouch 1
}

# Hold is repaired to 6 ps on these parasitics. With none, the input ports' first registers ended at +1.7 ps in
# sign-off (run R38), under the top's 3 ps of hold margin, and with 4 ps at +3.0 ps.
repair_timing -setup

# Input ports against the fast corner's own reference register
# With both corners loaded, the port budgets count from the one register that lies nearest the mean arrival at both,
# while sign-off takes each corner's own. In run R42 the fast corner's register arrived 4.9 ps before the shared one,
# and the scan inputs' first registers ended at +2.1 ps of hold in sign-off after 7.0 ps here. Hold repair therefore
# times the nclk inputs' minimum delays from the fast corner's register, and the SDC is read again afterwards.
set fast_sinks [dict get [::clock_arrival::sinks nclk] fast]
set fast_mean [::clock_arrival::mean $fast_sinks]
set fast_reference ""
dict for {pin time} $fast_sinks {
    if {$fast_reference eq "" || abs($time - $fast_mean) < $fast_gap} {
        set fast_reference $pin
        set fast_gap [expr {abs($time - $fast_mean)}]
    }
}
puts "hold repair: nclk inputs from [get_full_name $fast_reference], [format %.1f $fast_gap] ps from the fast mean"
set_input_delay -clock nclk -reference_pin $fast_reference -min 0 \
    [get_ports [list clu_reduce_* bank_mcast_* {*}$::nclk_scan_in]]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 6 -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
constrain_to_tree
detailed_placement
global_route -end_incremental
foreach name $slow_rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changed [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "ECO: $changed cells more than the routed database, [llength $slow_driven] drivers of slow wires made\
    larger, [llength $slow_rerouted] slow wires routed again"
# The same time limit as the route stage's, for the same reason.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1 \
    -droute_time_limit 1200
if {[info commands layout_finish_route] ne ""} {
    layout_finish_route
}

# Markers left at the tile pins
# Where several pins of the top face lie close together, the router can drop onto a pin through two cuts 64 nm apart
# (from the reserved track beside it), which V6's spacing forbids. Each round takes the wires of the nets at the
# markers, and of the other nets on tile pins within 1 um of them (3 um after five rounds and 8 um after ten), and
# routes them again.
proc marker_boxes {file} {
    set boxes {}
    set nets {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            set nets [regexp -all -inline {net:(\S+)} $sources]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2 [lmap {match name} $nets { set name }]]
        }
    }
    close $stream
    return $boxes
}
proc nets_near_markers {boxes distance} {
    global block dbu
    set names {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2 nets
        lappend names {*}$nets
        set reach [expr {round($distance * $dbu)}]
        set left [expr {round($x1 * $dbu) - $reach}]
        set bottom [expr {round($y1 * $dbu) - $reach}]
        set right [expr {round($x2 * $dbu) + $reach}]
        set top [expr {round($y2 * $dbu) + $reach}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set tile [$inst getBBox]
            if {[$tile xMax] < $left || [$tile xMin] > $right || [$tile yMax] < $bottom || [$tile yMin] > $top} continue
            lassign [$inst getLocation] origin_x origin_y
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[$shape xMax] + $origin_x < $left || [$shape xMin] + $origin_x > $right} continue
                        if {[$shape yMax] + $origin_y < $bottom || [$shape yMin] + $origin_y > $top} continue
                        lappend names [$net getName]
                    }
                }
            }
        }
    }
    return [lsort -unique $names]
}
# From the sixth round on, each cut that a marker names is also barred for that round's route, so that the router
# reaches the pin another way. The router reports its own markers against the bars, so each round ends with the
# bars taken away and the router's checker run on the layout alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cut_layer [[ord::get_db_tech] findLayer V6]
set marker_rounds {}
for {set round 1} {$round <= 14} {incr round} {
    set boxes [marker_boxes $reports/eco_drc.rpt]
    if {![llength $boxes]} break
    set names [nets_near_markers $boxes [expr {$round <= 5 ? 1.0 : ($round <= 10 ? 3.0 : 8.0)}]]
    puts "marker round $round: [llength $boxes] markers, [llength $names] nets routed again"
    lappend marker_rounds [list $round [llength $boxes] [llength $names] [expr {$round > 5}]]
    set bars {}
    if {$round > 5} {
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            lappend bars [odb::dbObstruction_create $block $cut_layer [expr {round($x1 * $dbu)}] \
                [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_round_drc.rpt \
        -verbose 0 -droute_time_limit 1200
    foreach bar $bars {
        odb::dbObstruction_destroy $bar
    }
    layout_check_routes $reports/eco_drc.rpt
}
check_placement -verbose
global_connect
check_supply

write_db $results/9_eco.odb

# Reports
# Extraction drops the router's patches, so it comes after the database is written.
extract_routes
write_spef $results/9_eco.spef
read_spef $results/9_eco.spef
report_stage $reports/eco.txt
set report [open $reports/eco.txt a]
puts $report "eco_new_cells $changed"
puts $report "slow_wire_drivers [llength $slow_driven]"
puts $report "slow_wires_rerouted [llength $slow_rerouted]"
puts $report "router_violations [count_violations $reports/eco_drc.rpt]"
puts $report "marker_rounds [llength $marker_rounds]"
foreach entry $marker_rounds {
    lassign $entry round markers nets barred
    puts $report "marker_round $round markers $markers nets_rerouted $nets cuts_barred [expr {$barred ? "yes" : "no"}]"
}
close $report
