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
