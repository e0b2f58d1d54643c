# Top detailed route, once the global route needs no more tracks than there are and setup nearly meets

source flow/top/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/7_global_route.odb
source flow/common/timing.tcl
foreach hooks {LAYOUT_HOOKS TOP_LAYOUT_HOOKS} {
    if {[info exists ::env($hooks)]} {
        source $::env($hooks)
    }
}
source flow/top/reports.tcl

# Entry check
# The global route's overflow counts against its capacity less the share kept for the detailed router, and none is
# allowed. Setup may miss by up to 2% of the period here. Hold misses are left to the ECO stage.
set reports $::env(REPORTS)
set figures [read_figures $reports/global_route.txt]
if {[dict get $figures overflow] > 0} {
    error "the global route overflows by [dict get $figures overflow] tracks"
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
# M8 and M9 carry the power mesh alone. The horizontal channels and the margins take more port-bus wires than the
# router can fit: wires that the global route puts on M2 and M4 there must climb to M6 and M7 through M5, which the
# tiles' north and south exchange wires fill. The route therefore has a time limit, and the markers it leaves are
# counted below.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1 \
    -droute_time_limit 2700
if {[info commands layout_finish_route] ne ""} {
    layout_finish_route
}
global_connect
check_supply

write_db $::env(RESULTS)/8_route.odb

# Reports
# The ECO stage reads these parasitics, extracted as sign-off extracts. The layout tool's own extraction read the
# east clock branch about 10 ps faster, and a layout whose ECO repaired hold against it missed hold at FF in
# sign-off by 0.6 ps at a bank input register.
write_def $::env(RESULTS)/8_route.def
source flow/common/extraction.tcl
extract_like_signoff $::env(RESULTS)/8_route.def $::env(RESULTS)/8_route.spef \
    $::env(RESULTS)/logs/route_extraction.log $::env(TILE_LEF)
read_spef $::env(RESULTS)/8_route.spef
report_stage $reports/route.txt
set report [open $reports/route.txt a]
puts $report "router_violations [count_violations $reports/route_drc.rpt]"
close $report
report_clock_skew > $reports/route_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/route_hold.txt
