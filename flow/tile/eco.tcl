# Tile ECO on the routed database: one round of repair on extracted parasitics, then an incremental route

source flow/tile/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/8_route.odb
source flow/common/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands layout_keep_port_buffers] ne ""} {
    layout_keep_port_buffers
}
source flow/tile/reports.tcl
source flow/tile/repair.tcl

# Parasitics of the routed wires, as the route stage extracted them
set results $::env(RESULTS)
set reports $::env(REPORTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
read_spef $results/8_route.spef
constrain_to_tree

# Repair
# The router takes up the nets of new and moved cells at the end of the session of edits, and leaves the other
# wires as they are.
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold_by_group 0
detailed_placement
global_route -end_incremental
set changed [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "ECO: $changed cells more than the routed database"
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/eco_drc.rpt -verbose 1
if {[info commands layout_finish_route] ne ""} {
    layout_finish_route
}
check_placement -verbose
global_connect
check_supply

write_db $results/9_eco.odb

# Reports
# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $rules
write_spef $results/9_eco.spef
read_spef $results/9_eco.spef
report_stage $reports/eco.txt
set report [open $reports/eco.txt a]
puts $report "eco_new_cells $changed"
puts $report "router_violations [count_violations $reports/eco_drc.rpt]"
close $report
