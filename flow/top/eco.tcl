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
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0 -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
set changed [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "ECO: $changed cells more than the routed database"
# The same time limit as the route stage's, for the same reason.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1 \
    -droute_time_limit 1200
if {[info commands layout_finish_route] ne ""} {
    layout_finish_route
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
puts $report "router_violations [count_violations $reports/eco_drc.rpt]"
close $report
