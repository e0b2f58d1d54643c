# Lane tile, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name nclk -period 937 [get_ports nclk]
set_clock_uncertainty -setup 28 [get_clocks nclk]
set_clock_uncertainty -hold 8 [get_clocks nclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_en is low in functional operation. Holding it also keeps the clock gates' test enable from being timed as a
# gating input.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set near_in [get_ports {s0_*_in* s2_*_in*}]
set far_in [get_ports {s1_*_in* s3_*_in*}]
set exchange_out [get_ports {s0_*_out* s1_*_out* s2_*_out* s3_*_out*}]
set thru_in [get_ports {thru1_*_in* thru3_*_in*}]
set thru_out [get_ports {thru1_*_out* thru3_*_out*}]
set bus_in [get_ports {reduce_in_* mcast_in_* cfg_write cfg_tile* cfg_ctx* cfg_data* reset_n scan_en}]
set bus_out [get_ports {reduce_out_* mcast_out_* cfg_read_data* partner_missing}]
set relay_in [get_ports relay_in*]
set relay_out [get_ports relay_out*]

# Loads
# Tile-to-tile: one channel under 10 um at about 0.19 fF/um, and the port buffer of the pin across it.
set_load 3 [concat $exchange_out $thru_out [get_ports scan_out*]]
# Ties: the strap pins beside them and, in columns 2 and 3, the 33 spare relay inputs near the north and south edges
# (25 fF on the tie_lo net of lane 2 in the routed top of run R38).
set_load 40 [get_ports {tie_hi tie_lo}]
# Top-face outputs: up to about 200 um of M6 and M7 at 0.176 fF/um and the region register or relay, with the
# wire's resistance counted as the same again, so that the buffers drive the distributed wire within the slew limit.
set_load 100 $bus_out
# Relay outputs: the same wires as the bus outputs.
set_load 100 $relay_out

# Drivers
# A driving cell stands for each input's driver. The timing views are written without these lines, because a model
# would count the driver into every arc.
# Tile-to-tile: the partner's port buffer, one channel away. The strap is tied by the top with short wires.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $near_in $far_in $thru_in [get_ports {scan_in* pos*}]]
# Top-face inputs: the top's bus drivers. The driving cell leaves out the slew of their unbuffered wires, up to the
# 320 ps limit at SS, which only the flat timing of the array sees.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $bus_in
# Relay inputs: a region driver or the served tile's output buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $relay_in
# Clock: the top's own driver for this pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports nclk]

# Budgets
# Every delay counts from the mean clock arrival at this tile's registers. Both ends of a tile-to-tile path are
# registers of this same macro, and the top balances its port registers to that mean, so the figures hold at every
# corner without a term for the tile's insertion (150 ps nominal at SS, which the budgets below take out).
set outside [at_mean_arrival nclk]

# Exchange, receiving side
# 709 = 937 period - 28 setup uncertainty - 200 from pin to setup.
# Far exchange: 709 = 200 sender (350 clock pin to output pin - 150 insertion) + 30 two channels + 120 feedthrough
#   + 30 pin skew + 70 derates + 259 margin. The near exchange has one channel and no feedthrough, 135 ps more margin.
set_input_delay {*}$outside -max 709 [concat $near_in $far_in]
# Hold: the 80 ps of minimum delay that an exchange needs at FF are split between the two tiles. The sender holds
#   its outputs 40 ps past the mean arrival, and the receiver takes the rest on its inputs.
# Near exchange: -5 = 40 - (20 pin skew within a region + 15 between boundary registers + 10 derate on the sender).
set_input_delay {*}$outside -min -5 $near_in
# Far exchange: 15 = 40 - (30 pin skew between regions + 15 + 10) + 30 that the feedthrough tile guarantees.
set_input_delay {*}$outside -min 15 $far_in

# Exchange, sending side
# 709 = 937 - 28 - 200 sender (350 clock pin to output pin - 150 insertion).
set_output_delay {*}$outside -max 709 $exchange_out
# Hold: -40, the sender's share of the 80 ps. The pins keep their value 40 ps past the mean arrival, and the
#   receiver's input delays carry the skew from there. Hold repair puts delay cells before the pins, where the
#   sender's paths have about 90 ps of setup room at SS.
set_output_delay {*}$outside -min -40 $exchange_out

# Feedthroughs
# In: 215 = 200 sender + 15 one channel.
# Out: 574 = 15 one channel + 30 pin skew + 70 derates + 259 margin + 200 receiver.
# Between them 937 - 28 - 215 - 574 = 120 from pin to pin.
set_input_delay {*}$outside -max 215 $thru_in
set_output_delay {*}$outside -max 574 $thru_out
# Hold: pin to pin at least 30 ps, the figure the far exchange's hold budget counts on (0 in, 30 - 8 uncertainty out).
set_input_delay {*}$outside -min 0 $thru_in
set_output_delay {*}$outside -min -22 $thru_out

# Scan chain links
# scan_out faces the next tile's scan_in across one channel, between clock regions at the middle of a row.
set_input_delay {*}$outside -max 709 [get_ports scan_in*]
# Hold: -40 out, and -15 in = 40 - (30 pin skew between regions + 15 between boundary registers + 10 derate),
#   since the link from lane 1 to 2 (5 to 6, 9 to 10, 13 to 14) in each row crosses between the clock regions.
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
set_output_delay {*}$outside -max 709 [get_ports scan_out*]
set_output_delay {*}$outside -min -40 [get_ports scan_out*]

# Top-driven buses, configuration, reset and scan enable
# 759 = 350 top register, driver and wire + 409 skew, derates and margin; the tile keeps 150 from pin to setup.
set_input_delay {*}$outside -max 759 $bus_in
# Hold: -5 = 50 that the top holds its bus outputs past the mean arrival - (30 top register skew to the mean + 15
#   between boundary registers + 10 derate on the top's side). The top's regions take the delay cells for that.
set_input_delay {*}$outside -min -5 $bus_in

# Tile-driven buses and status
# 709 = 350 wire and region input + 209 skew, derates and margin + 150 tile insertion, after the mean arrival;
#   the tile keeps 350 from clock pin to output pin.
set_output_delay {*}$outside -max 709 $bus_out
# Hold: 0, since the top's region registers take their own hold repair.
set_output_delay {*}$outside -min 0 $bus_out

# Strap and ties
# pos comes from the top's tie cells and never changes. It is timed as if it changed at the mean clock arrival, with
# 15 ps, as for one channel, for the top's short wires to the pins.
set_input_delay {*}$outside -max 15 [get_ports pos*]
set_input_delay {*}$outside -min 0 [get_ports pos*]
set_output_delay {*}$outside -max 0 [get_ports {tie_hi tie_lo}]
set_output_delay {*}$outside -min 0 [get_ports {tie_hi tie_lo}]

# Bus relays
# A relay stands in the wire between a region and a far tile, so it takes its time from that wire's share of the
# bus budgets above. 120 ps from pin to pin: 937 - 28 - 400 in - 389 out.
set_input_delay {*}$outside -max 400 $relay_in
set_output_delay {*}$outside -max 389 $relay_out
# Hold: the relay only has to pass its input on, and both ends hold their own budgets.
set_input_delay {*}$outside -min 0 $relay_in
set_output_delay {*}$outside -min 0 $relay_out
