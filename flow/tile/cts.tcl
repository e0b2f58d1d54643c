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

# Feedthrough buffers
# A feedthrough crosses the tile on about 60 um of wire between its two port buffers, within a narrow window: at
# least 41 ps at FF (30 ps pin to pin and 11 ps of derate on the reference register's clock) and at most 100 ps at
# SS (120 ps less 20 ps of the same derate). Hold repair puts no delay cell between the two port buffers, and sized
# for setup they leave about 7 ps of hold missing. The input's buffer therefore becomes a BUFx4f, which drives the
# wire, and the output's a delay cell HB2xp67 in SLVT, whose delay changes least between the corners. Both keep
# their cells through every repair.
unset_dont_use $::env(HOLD_CELLS)
foreach port [get_ports {thru1_*_in* thru3_*_in*}] {
    set entry [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set input_buffer [get_cells -of_objects $entry]
    set wire [get_nets -of_objects [get_pins -of_objects $input_buffer -filter "direction == output"]]
    set output_buffer [get_cells -of_objects [get_pins -of_objects $wire -filter "direction == input"]]
    replace_cell $input_buffer BUFx4f_ASAP7_75t_L
    replace_cell $output_buffer HB2xp67_ASAP7_75t_SL
    set_dont_touch [list $input_buffer $output_buffer]
}
set_dont_use $::env(HOLD_CELLS)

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
