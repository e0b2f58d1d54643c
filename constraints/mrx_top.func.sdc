# Crossbar top, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# nclk
create_clock -name nclk -period 937 [get_ports nclk]
set_clock_uncertainty -setup 28 [get_clocks nclk]
set_clock_uncertainty -hold 8 [get_clocks nclk]

# rclk
create_clock -name rclk -period 4000 [get_ports rclk]
set_clock_uncertainty -setup 28 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_en is low in functional operation. Holding it also keeps the clock gates' test enable from being timed as
# a gating input.
set_case_analysis 0 [get_ports scan_en]

# Tile straps and array edges
# Each tile's tie outputs are constants, and so are the feedthrough outputs of the edge tiles, which carry the tied
# inputs of the array's outer sides on to the next tile. The tile's timing view passes no constant from pin to pin,
# so the constants are stated here, or the inputs behind them would be left without an arrival.
set_case_analysis 1 [get_pins {lanes[*].u_tile/tie_hi}]
set_case_analysis 0 [get_pins {lanes[*].u_tile/tie_lo}]
set_case_analysis 0 [get_pins {lanes[0].u_tile/thru1_east_*_out* lanes[4].u_tile/thru1_east_*_out* \
    lanes[8].u_tile/thru1_east_*_out* lanes[12].u_tile/thru1_east_*_out*}]
set_case_analysis 0 [get_pins {lanes[3].u_tile/thru1_west_*_out* lanes[7].u_tile/thru1_west_*_out* \
    lanes[11].u_tile/thru1_west_*_out* lanes[15].u_tile/thru1_west_*_out*}]
set_case_analysis 0 [get_pins {lanes[0].u_tile/thru3_north_*_out* lanes[1].u_tile/thru3_north_*_out* \
    lanes[2].u_tile/thru3_north_*_out* lanes[3].u_tile/thru3_north_*_out*}]
set_case_analysis 0 [get_pins {lanes[12].u_tile/thru3_south_*_out* lanes[13].u_tile/thru3_south_*_out* \
    lanes[14].u_tile/thru3_south_*_out* lanes[15].u_tile/thru3_south_*_out*}]

# Drivers
# Every input, the clocks included, comes from a neighbour's port buffer of mid size.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
# A neighbour's input buffer (about 0.6 fF) and some 12 um of wire to it at about 0.19 fF/um.
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at this level's registers.
set nclk_outside [at_mean_arrival nclk]
set rclk_outside [at_mean_arrival rclk]

# Cluster ports
set_input_delay {*}$nclk_outside -max 470 [get_ports {clu_reduce_*}]
set_input_delay {*}$nclk_outside -min 0 [get_ports {clu_reduce_*}]
set_output_delay {*}$nclk_outside -max 470 [get_ports {clu_mcast_*}]
set_output_delay {*}$nclk_outside -min 0 [get_ports {clu_mcast_*}]

# Bank ports
set_input_delay {*}$nclk_outside -max 375 [get_ports {bank_mcast_*}]
set_input_delay {*}$nclk_outside -min 0 [get_ports {bank_mcast_*}]
set_output_delay {*}$nclk_outside -max 375 [get_ports {bank_reduce_*}]
set_output_delay {*}$nclk_outside -min 0 [get_ports {bank_reduce_*}]

# Ring ports
# ring_node_id is a strap that never changes in operation, and gets the ring budget against the clock of the node that reads it.
set_input_delay {*}$rclk_outside -max 1800 [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$rclk_outside -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$rclk_outside -max 1800 [get_ports {ring_out_*}]
set_output_delay {*}$rclk_outside -min 0 [get_ports {ring_out_*}]

# Scan ports
# In this mode scan_in reaches no register. scan_out follows the last register of each chain, an ordinary register of
# the east region or the ring node, so it gets the budget of the neighbours on its side.
set nclk_scan_in {}
set nclk_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend nclk_scan_in "scan_in\[$chain\]"
    lappend nclk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$nclk_outside -max 470 [get_ports $nclk_scan_in]
set_input_delay {*}$nclk_outside -min 0 [get_ports $nclk_scan_in]
set_output_delay {*}$nclk_outside -max 375 [get_ports $nclk_scan_out]
set_output_delay {*}$nclk_outside -min 0 [get_ports $nclk_scan_out]
set_input_delay {*}$rclk_outside -max 1800 [get_ports {scan_in[32]}]
set_input_delay {*}$rclk_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$rclk_outside -max 1800 [get_ports {scan_out[32]}]
set_output_delay {*}$rclk_outside -min 0 [get_ports {scan_out[32]}]

# Asynchronous resets
# Each reset pin clears its synchronizer and masks the valid outputs at once, with no clock. The bound keeps the
# assertion within one cycle of the domain's clock at every register and output that it reaches.
set_max_delay 937 -ignore_clock_latency -from [get_ports nrst_n]
set_false_path -hold -from [get_ports nrst_n] ;# asynchronous assertion, released through the synchronizer
set_max_delay 4000 -ignore_clock_latency -from [get_ports rrst_n]
set_false_path -hold -from [get_ports rrst_n] ;# asynchronous assertion, released through the synchronizer

# Ring node to nclk
# The request enters a two-flop synchronizer. The bound of one nclk period, the shorter clock, keeps its settling
# time and its spread against the holding registers below small.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_ring_node.request*}] -to [get_clocks nclk]
set_false_path -hold -from [get_cells {u_ring_node.request*}] -to [get_clocks nclk] ;# synchronized, no hold relation
# The holding registers load only while the handshake is idle and stay stable while the request is high, and the
# agent reads them at least two nclk edges after the request reaches its synchronizer. They must settle within the
# same bound as the request.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_ring_node.hold_*}] -to [get_clocks nclk]
set_false_path -hold -from [get_cells {u_ring_node.hold_*}] -to [get_clocks nclk] ;# stable while sampled, no hold relation

# nclk to the ring node
# The acknowledge enters a two-flop synchronizer on rclk.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_config_agent.acknowledge*}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_config_agent.acknowledge*}] -to [get_clocks rclk] ;# synchronized, no hold relation
# The read data is loaded before the acknowledge rises and stays stable until the request falls, so the ring node
# takes it two rclk edges after the acknowledge reaches its synchronizer.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_config_agent.read_data*}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_config_agent.read_data*}] -to [get_clocks rclk] ;# stable while sampled, no hold relation
# The nclk reset indication, the nclk synchronizer's output, enters a two-flop synchronizer on rclk.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_nclk_reset_sync.u_second}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_nclk_reset_sync.u_second}] -to [get_clocks rclk] ;# synchronized, no hold relation
# The agent's armed and active levels enter a two-flop synchronizer each on rclk.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_config_agent.armed* u_config_agent.active*}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_config_agent.armed* u_config_agent.active*}] -to [get_clocks rclk] ;# synchronized, no hold relation
