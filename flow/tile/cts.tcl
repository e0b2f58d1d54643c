# Tile clock tree from the centre pin, then setup repair at the slow corner and hold repair at the fast one

source flow/tile/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/5_place.odb
source flow/common/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands layout_keep_port_buffers] ne ""} {
    layout_keep_port_buffers
}
source flow/tile/reports.tcl
source flow/tile/repair.tcl

# Clock tree
# The platform prices clock wires at 51 ohm/um, where the M5 that carries most of the tree has 19, which would
# make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
# 30 ps of the tile's 40 ps skew budget go to the tree, the rest to routing. Leaf clusters stay within 12 um, so
# that the boundary registers along each edge get leaf buffers of their own beside them.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew 30 -sink_clustering_max_diameter 12
set_propagated_clock [all_clocks]

# Budgets against the tree
estimate_parasitics -placement
constrain_to_tree
report_stage $::env(REPORTS)/cts_before_repair.txt

# Setup at the slow corner
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
estimate_parasitics -placement

# Hold at the fast corner
repair_hold_by_group 3
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# Reports
estimate_parasitics -placement
report_stage $::env(REPORTS)/cts.txt
report_clock_skew > $::env(REPORTS)/cts_skew.txt
report_boundary_clock $::env(REPORTS)/cts_boundary.txt

write_db $::env(RESULTS)/6_cts.odb
