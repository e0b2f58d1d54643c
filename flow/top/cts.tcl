# Top clock trees: the nclk distribution from the west pin, register trees in both regions, the rclk tree, then
# setup repair at the slow corner and hold repair at the fast one

source flow/top/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/5_place.odb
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

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS)

# Placed design at both corners, with ideal clocks
estimate_parasitics -placement
report_stage $reports/place_corners.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/place_hold_fast.txt

# Distribution
source flow/top/clock_balance.tcl
source flow/top/clock_tree.tcl
detailed_placement

# Register trees
# Trees behind the clock gates come first, so that the trees above them see the gates' own insertion and balance
# gated registers against free ones. The platform prices clock wires at 51 ohm/um, where the M5 that carries most of
# a tree has 19.
set_wire_rc -clock -layer M5
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew 15 -clk_nets $gated
set roots [list rclk]
foreach root [dict values $register_roots] {
    lappend roots [[output_net $root] getName]
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew 15 -clk_nets $roots
set_propagated_clock [all_clocks]
detailed_placement

# Balance
# The long wires over the array and round it are judged on a global route, since estimates from the placement
# took the tile clocks round the tiles as shorter than they are. Each round of delay buffers
# is placed and routed before the next is judged. The tile pins come first, then the top's registers against the
# tiles' registers behind those pins, with the input registers 53 ps ahead for their hold. A lead of about 58 ps or
# more would take them past sign-off's 46.9 ps window round the mean at SS. Each delay buffer is about 15 ps, and an
# RVT trim of one of them lands the lead within about 4 ps.
proc refresh_routes {} {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}
set ::clock_tree_built 1
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_iterations 100 -allow_congestion
global_route -start_incremental
balance_tiles 15 refresh_routes
balance_registers 15 53 refresh_routes
detailed_placement
global_route -end_incremental -allow_congestion

# Budgets against the tree
estimate_parasitics -global_routing
constrain_to_tree
report_stage $reports/cts_before_repair.txt
report_clock_skew > $reports/cts_skew_before_repair.txt

# Repair
# On the global route's parasitics, in a session of edits whose nets the router takes up again at its end. Setup at
# the slow corner first, then hold at the fast corner with the delay cells that hold repair alone may use.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
check_supply

# Reports
estimate_parasitics -global_routing
report_stage $reports/cts.txt
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_hold.txt
report_checks -path_delay min -corner fast -from [get_ports {bank_mcast_data[87] clu_reduce_data[87]}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_port_hold.txt

write_db $::env(RESULTS)/6_cts.odb
