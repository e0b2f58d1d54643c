# Top global route on M2 to M7, then repair on the routes' parasitics

source flow/top/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/6_cts.odb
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

# Budgets against the tree
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain_to_tree

# Route
# A route with overflow is kept, so that its figures are reported. The detailed route stage refuses it.
# 15% of each layer is kept for the detailed router. Over the tiles only the reserved M6 tracks and M7 are free,
# and the tiles' obstructions already take the rest out of the capacity.
set reports $::env(REPORTS)
source flow/top/channel_cuts.tcl
set_global_routing_layer_adjustment M2-M7 0.15

# Over the tile rows M6 holds only the reserved tracks, each between two of the tile's own tracks, which the abstract
# blocks. A gcell there holds two or three of them, so the 15% rounds to a whole track, a third of the capacity, and
# the router called a row full with a track in three still free. These wires run straight across the row and the
# channels beside it, with their jogs on M7, so the rows keep no share back on M6. The horizontal channels and
# margins keep 15% across the die, and so do the regions and gaps beside the rows. The bands stay 2 um apart, since a
# gcell on the edge of two bands loses its share twice.
set_global_routing_layer_adjustment M6 0
set die [$block getDieArea]
set tile_rows {}
set tile_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend tile_rows [list [$box yMin] [$box yMax]]
    lappend tile_columns [list [$box xMin] [$box xMax]]
}
set tile_rows [lsort -unique -integer -index 0 $tile_rows]
set tile_columns [lsort -unique -integer -index 0 $tile_columns]
set inset [expr {round(1.0 * $dbu)}]
set array_left [expr {[lindex $tile_columns 0 0] - $inset}]
set array_right [expr {[lindex $tile_columns end 1] + $inset}]
set bands {}
set low [$die yMin]
foreach row $tile_rows {
    lassign $row bottom top
    lappend bands [list [$die xMin] $low [$die xMax] [expr {$bottom - $inset}]]
    lappend bands [list [$die xMin] [expr {$bottom + $inset}] $array_left [expr {$top - $inset}]]
    lappend bands [list $array_right [expr {$bottom + $inset}] [$die xMax] [expr {$top - $inset}]]
    set low [expr {$top + $inset}]
}
lappend bands [list [$die xMin] $low [$die xMax] [$die yMax]]
foreach band $bands {
    set_global_routing_region_adjustment [lmap value $band {expr {$value / double($dbu)}}] -layer M6 -adjustment 0.15
}
route_globally -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage $reports/global_route_before_repair.txt

# Repair
# Each round of repair is a session of edits, whose nets the router takes up again at its end.
global_route -start_incremental
repair_design
detailed_placement
route_globally -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0 -hold_missed_only
set_dont_use $::env(HOLD_CELLS)

# Power recovery
# Cells on paths with more than 20 ps of setup slack at SS give it up for smaller sizes and higher thresholds. The
# 20 ps cover the change from these estimates to the routed parasitics and keep the top's +10 ps margin.
repair_timing -recover_power 100 -setup_margin 20
detailed_placement
route_globally -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
check_placement -verbose
global_connect
check_supply

# Reports
estimate_parasitics -global_routing
report_stage $reports/global_route.txt
report_overflow $reports/global_route.txt
report_clock_skew > $reports/global_route_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/global_route_hold.txt

write_db $::env(RESULTS)/7_global_route.odb
