# Crossbar top, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# nclk
create_clock -name nclk -period 10000 [get_ports nclk]
set_clock_uncertainty -setup 28 [get_clocks nclk]
set_clock_uncertainty -hold 8 [get_clocks nclk]

# rclk
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 28 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive during shift, since the synchronizer flops are on no chain.
set_case_analysis 1 [get_ports nrst_n]
set_case_analysis 1 [get_ports rrst_n]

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
# Every input, the clocks included, comes from a port buffer of mid size.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
# A neighbour's input buffer (about 0.6 fF) and some 12 um of wire to it at about 0.19 fF/um.
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at this level's registers.
set nclk_outside [at_mean_arrival nclk]
set rclk_outside [at_mean_arrival rclk]

# Tester budget
# The tester's pads and the chip's scan routing take up to a fifth of the 10 ns shift period on each side. The
# functional ports get the same budget, since only the scan ports carry data in this mode.
set nclk_inputs {clu_reduce_* bank_mcast_*}
set nclk_outputs {clu_mcast_* bank_reduce_*}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend nclk_inputs "scan_in\[$chain\]"
    lappend nclk_outputs "scan_out\[$chain\]"
}
set nclk_inputs [get_ports $nclk_inputs]
set nclk_outputs [get_ports $nclk_outputs]
set rclk_inputs [get_ports {ring_in_* ring_node_id* scan_in[32]}]
set rclk_outputs [get_ports {ring_out_* scan_out[32]}]
set_input_delay {*}$nclk_outside -max 2000 $nclk_inputs
set_input_delay {*}$nclk_outside -min 0 $nclk_inputs
set_output_delay {*}$nclk_outside -max 2000 $nclk_outputs
set_output_delay {*}$nclk_outside -min 0 $nclk_outputs
set_input_delay {*}$rclk_outside -max 2000 $rclk_inputs
set_input_delay {*}$rclk_outside -min 0 $rclk_inputs
set_output_delay {*}$rclk_outside -max 2000 $rclk_outputs
set_output_delay {*}$rclk_outside -min 0 $rclk_outputs

# Crossings
# The clocks stay asynchronous, and no chain runs between them. The functional crossings keep their bounds of one
# nclk period, the shorter clock, as in functional operation.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_ring_node.request*}] -to [get_clocks nclk]
set_false_path -hold -from [get_cells {u_ring_node.request*}] -to [get_clocks nclk] ;# synchronized, no hold relation
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_ring_node.hold_*}] -to [get_clocks nclk]
set_false_path -hold -from [get_cells {u_ring_node.hold_*}] -to [get_clocks nclk] ;# stable while sampled, no hold relation
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_config_agent.acknowledge*}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_config_agent.acknowledge*}] -to [get_clocks rclk] ;# synchronized, no hold relation
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_config_agent.read_data*}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_config_agent.read_data*}] -to [get_clocks rclk] ;# stable while sampled, no hold relation
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_nclk_reset_sync.u_second}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_nclk_reset_sync.u_second}] -to [get_clocks rclk] ;# synchronized, no hold relation
# The agent's armed and active levels enter a two-flop synchronizer each on rclk.
set_max_delay 937 -ignore_clock_latency -from [get_cells {u_config_agent.armed* u_config_agent.active*}] -to [get_clocks rclk]
set_false_path -hold -from [get_cells {u_config_agent.armed* u_config_agent.active*}] -to [get_clocks rclk] ;# synchronized, no hold relation
