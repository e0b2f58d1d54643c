# Tile detailed route, once the global route needs no more tracks than there are and setup nearly meets

source flow/tile/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/7_global_route.odb
source flow/common/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
source flow/tile/reports.tcl

# Entry check
# The global route's overflow counts against its capacity less the 15% kept for the detailed router. Overflow into
# that reserve is allowed where the edges still have free tracks, overflow beyond the tracks is not. Setup may miss
# by up to 2% of the period here, since detailed routes have come out faster than the global route's estimate.
# Hold misses are left to the ECO stage.
set reports $::env(REPORTS)
set figures [read_figures $reports/global_route.txt]
if {[dict get $figures overflow_beyond_tracks] > 0} {
    error "the global route needs [dict get $figures overflow_beyond_tracks] more tracks than there are"
}
set least_slack [expr {-0.02 * [get_property [get_clocks nclk] period]}]
if {[dict get $figures setup_wns_slow_ps] < $least_slack} {
    error "setup misses by [dict get $figures setup_wns_slow_ps] ps at the global route, more than $least_slack"
}

# Budgets against the tree
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
constrain_to_tree

# Route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt -verbose 1
if {[info commands layout_finish_route] ne ""} {
    layout_finish_route
}
global_connect
check_supply

write_db $::env(RESULTS)/8_route.odb

# Reports
# Extraction drops the router's patches, so it comes after the database is written. The ECO stage reads these
# parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/8_route.spef
read_spef $::env(RESULTS)/8_route.spef
report_stage $reports/route.txt
set report [open $reports/route.txt a]
puts $report "router_violations [count_violations $reports/route_drc.rpt]"
close $report
