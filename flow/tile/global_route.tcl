# Tile global route on M2 to M6, then repair on the routes' parasitics

source flow/tile/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/6_cts.odb
source flow/common/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands layout_keep_port_buffers] ne ""} {
    layout_keep_port_buffers
}
source flow/tile/reports.tcl
source flow/tile/repair.tcl

# Budgets against the tree
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain_to_tree

# Route
# A route with overflow is kept, so that its figures are reported. The detailed route stage refuses it.
# 15% of each layer is kept for the detailed router; at 25% and 20% a few edges beside the south pins overflowed.
# The reserved M6 tracks carry obstructions from the floorplan, which the router takes out of M6's capacity, so
# M6 needs no adjustment of its own for them.
set reports $::env(REPORTS)
set_global_routing_layer_adjustment M2-M6 0.15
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
repair_hold_by_group 2
detailed_placement
route_globally -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
check_placement -verbose
global_connect
check_supply

# Reports
estimate_parasitics -global_routing
report_stage $reports/global_route.txt
report_overflow $reports/global_route.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/global_route_hold.txt

write_db $::env(RESULTS)/7_global_route.odb
