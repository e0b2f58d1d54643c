# Crossbar top of release 1.2, functional mode: release 1.1's constraints and the crossings of the layer-changed bit

source [file join [file dirname [file normalize [info script]]] mrx_top.func.sdc]

# Ring node to nclk
# The spare flop that holds hold_data[17] keeps its spare name, so the holding registers' bound names it too.
set_max_delay 937 -ignore_clock_latency -from [get_cells {spare_status_reset_flop}] -to [get_clocks nclk]
set_false_path -hold -from [get_cells {spare_status_reset_flop}] -to [get_clocks nclk] ;# stable while sampled, no hold relation

# nclk to the ring node
# Likewise the spare flop that holds read_data[17].
set_max_delay 937 -ignore_clock_latency -from [get_cells {spare_status_scan_flop1}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {spare_status_scan_flop1}] -to [get_clocks rclk] ;# stable while sampled, no hold relation
