# Crossbar top of release 1.2, scan shift mode: release 1.1's constraints and the crossings of the layer-changed bit

source [file join [file dirname [file normalize [info script]]] mrx_top.shift.sdc]

# Crossings
# The two spare flops that hold hold_data[17] and read_data[17] keep their spare names, so they get the holding and
# read-data registers' bounds here as in functional operation. Without them the path from hold_data[17] into
# status[17] is timed as if both clocks were one, and misses hold at FF, since the rclk tree is far shorter than the
# nclk tree.
set_max_delay 937 -ignore_clock_latency -from [get_cells {spare_status_reset_flop}] -to [get_clocks nclk]
set_false_path -hold -from [get_cells {spare_status_reset_flop}] -to [get_clocks nclk] ;# stable while sampled, no hold relation
set_max_delay 937 -ignore_clock_latency -from [get_cells {spare_status_scan_flop1}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {spare_status_scan_flop1}] -to [get_clocks rclk] ;# stable while sampled, no hold relation
