# Top placement: global placement in the region fences, repair and detailed placement, with an ideal clock

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/tile_views.tcl
read_db $::env(RESULTS)/4_scan.odb
source flow/common/timing.tcl
source flow/top/regions.tcl
foreach hooks {LAYOUT_HOOKS TOP_LAYOUT_HOOKS} {
    if {[info exists ::env($hooks)]} {
        source $::env($hooks)
    }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# New cells since the floorplan, the scan output buffers, join their side's fence.
assign_regions

# Wires across the array
source flow/top/crossings.tcl

# Unbuffered nets
# Every net on a tile pin stays as it is from here on: tile-to-tile nets are straight wires across a channel, and the
# port buses, configuration, reset and status wires run unbuffered over the array on a layer chosen by length. The
# clock is left to its tree.
set unbuffered 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] eq "nclk"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mrx_tile"} {
            set_dont_touch [$net getName]
            incr unbuffered
            break
        }
    }
}
puts "$unbuffered nets on tile pins left unbuffered"

# Global placement
# The placer's own repair stays off, since its buffers would have no room outside the fences.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# Layers by length
# A net that crosses the array runs over it or along a channel, where no cell may stand, so it takes the upper
# layers like the port buses, whose layer follows their length: M6 and M7 beyond about 260 um, M4 and up beyond
# about 170 um. The estimates and repairs then see the wire that the router will build. Clock nets and the scan
# enable are left to their trees.
set array_left inf
set array_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mrx_tile"} {
        set array_left [expr {min($array_left, [[$inst getBBox] xMin])}]
        set array_right [expr {max($array_right, [[$inst getBBox] xMax])}]
    }
}
proc layers_by_length {} {
    global block dbu array_left array_right
    set long_nets {}
    set middle_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in {nclk rclk scan_en}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {[$box xMin] < $array_left && [$box xMax] > $array_right || $length > 260} {
            lappend long_nets [$net getName]
        } elseif {$length > 170} {
            lappend middle_nets [$net getName]
        }
    }
    puts "[llength $long_nets] nets on M6 and M7, [llength $middle_nets] on M4 and up"
    if {[info commands layout_net_layers] ne ""} {
        layout_net_layers M6-M7 $long_nets
        layout_net_layers M4-M7 $middle_nets
    }
}
layers_by_length
source flow/top/scan_enable.tcl

# Repair
# The west and east fences have done their work once the cells are spread, and are opened so that port, repair and
# clock buffers may go anywhere in the regions. The margins keep only their tie cells.
open_regions
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Port inputs as delay cells
# The cluster and bank inputs have no minimum input delay, so at FF each needs about 35 ps between its pin and its
# register. The port buffer itself is made the delay cell that gives the most delay per area (HB4xp67, 35 ps at FF
# for 0.102 um2), in place of a buffer with a chain of small delay cells behind it. The buffers are held against
# resizing, and hold repair adds a cell behind one only where it still misses. An input that also feeds logic, such
# as the valid and last bits that the sequencer decodes, keeps its buffer, since the logic needs the time.
set delay_ports 0
foreach port [get_ports {clu_reduce_* bank_mcast_*}] {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne "BUFx2_ASAP7_75t_R"} {
        error "port [get_full_name $port] has no port buffer of its own"
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set registers_only 1
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {![get_property [get_cells -of_objects $load] is_sequential] || [get_property $load name] ne "D"} {
            set registers_only 0
        }
    }
    if {!$registers_only} continue
    replace_cell $buffer HB4xp67_ASAP7_75t_R
    set_dont_touch $buffer
    incr delay_ports
}
puts "$delay_ports port buffers made delay cells"
repair_design
layers_by_length
repair_timing -setup
detailed_placement
layers_by_length
check_placement -verbose
global_connect
check_supply

# Constraints
# The reset pins are asynchronous and bounded by set_max_delay alone, so they have no input delay. Without the
# tile's timing view, a register fed straight from a tile pin has no arrival, and only such registers may be
# unconstrained.
with_output_to_variable setup_messages { check_setup -verbose }
set faults [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_messages]
set section ""
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} {
            lappend faults $line
        }
        continue
    }
    if {$section eq "input ports missing set_input_delay" && $name in {nrst_n rrst_n}} continue
    if {$section eq "unconstrained endpoints" && ![file exists $::env(TILE_LIB)]} {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set fed_by_tile 0
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal] && [[[$source getInst] getMaster] getName] eq "mrx_tile"} {
                    set fed_by_tile 1
                }
            }
            if {$fed_by_tile} continue
        }
    }
    lappend faults "$section: $name"
}
if {[llength $faults]} {
    error "constraints: [join [lrange $faults 0 9] {; }]"
}
source flow/top/spares.tcl

# Reports
set reports $::env(REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
if {[info commands layout_report_paths] ne ""} {
    layout_report_paths $reports/place_failing.txt
}

# Tie cells beside their pins
# Each tie that drives a tile pin must lie within a short reach of it, in the facing region or margin: the 10 um
# gap and a few rows up or down, where the port registers crowd the region's edge.
set tie_reach [expr {round(20.0 * $dbu)}]
set far_ties 0
set longest_tie 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} continue
    set origin [$inst getLocation]
    foreach iterm [[[$inst findITerm [expr {[string match TIELO* $master] ? "L" : "H"}]] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "mrx_tile"} continue
        set box [$iterm getBBox]
        set reach [expr {abs([$box xMin] - [lindex $origin 0]) + abs([$box yMin] - [lindex $origin 1])}]
        set longest_tie [expr {max($longest_tie, $reach)}]
        if {$reach > $tie_reach} {
            incr far_ties
        }
    }
}

# Summary
set counts [dict create]
set area 0.0
set tap_area 0.0
set row_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr cells
    set area [expr {$area + $size}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set summary [open $reports/place.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" [expr {$area / $dbu / $dbu}]]
# Utilization of the rows, with the taps, since cells go only into the regions and margins.
puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * ($area + $tap_area) / $row_area}]]
foreach {flavor name} {L LVT R RVT SL SLVT} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $summary [format "%s_pct %.1f" [string tolower $name] [expr {100.0 * $count / $cells}]]
}
puts $summary [format "longest_tie_um %.1f" [expr {$longest_tie / double($dbu)}]]
puts $summary "ties_beyond_20um $far_ties"
if {[file exists $::env(TILE_LIB)]} {
    puts $summary "tile_timing_view $::env(TILE_LIB)"
} else {
    puts $summary "tile_timing_view none: paths into and out of the tiles are not timed"
}
close $summary
if {$far_ties} {
    error "$far_ties tie cells lie over 20 um from their tile pins"
}

write_db $::env(RESULTS)/5_place.odb
write_def $::env(RESULTS)/5_place.def
