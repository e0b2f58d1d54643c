# Tile placement: timing-driven global placement, repair and detailed placement, with an ideal clock

source flow/common/platform.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/4_scan.odb
source flow/common/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands layout_keep_port_buffers] ne ""} {
    layout_keep_port_buffers
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair
# A buffer at every port keeps each tile-to-tile net to one driver and one load across its channel.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply
check_constraints
source flow/tile/spares.tcl

# Reports
set reports $::env(REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
if {[info commands layout_report_paths] ne ""} {
    layout_report_paths $reports/place_failing.txt
}

set block [ord::get_db_block]
set counts [dict create]
set area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ne "CORE"} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr cells
    set area [expr {$area + $size}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set summary [open $reports/place.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" [expr {$area / $dbu / $dbu}]]
# Utilization counts the taps, as sign-off does.
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($area + $tap_area) / [$core dx] / [$core dy]}]]
foreach {flavor name} {L LVT R RVT SL SLVT} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $summary [format "%s_pct %.1f" [string tolower $name] [expr {100.0 * $count / $cells}]]
}
close $summary

# Netlist for the equivalence check, without the cells that have no timing model (taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS)/5_place.v

write_db $::env(RESULTS)/5_place.odb
write_def $::env(RESULTS)/5_place.def
