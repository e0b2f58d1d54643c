# Lane tile sign-off
include = "signoff/mrx_tile.limits.toml"
design = "designs/mrx_tile.json"

[files]
synth = "build/tile/synth_adders2/mrx_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrx_tile.shift.sdc"]

# Tie outputs
# The spare cells (spare_*) need no entry: the structure check flags none of them, and an entry that matches no
# finding fails.
[[allow]]
what = "constant_output"
names = ["tie_hi", "tie_lo"]
reason = "tie-high and tie-low outputs beside the strap pins, from which the top ties each tile's position"

# Multicast sends
# The top's ports never show what a tile drives toward a partner that keeps, so this bench checks the exchange
# outputs of the tile alone, at straps with both values of every bit.
[[extra_bench]]
top = "mrx_tile_send_tb"
files = [
  "rtl/mrx_clock_gate.v",
  "rtl/mrx_fp32_add.v",
  "rtl/mrx_reduce_stage.v",
  "rtl/mrx_mcast_stage.v",
  "rtl/mrx_tile_config.v",
  "rtl/mrx_tile.v",
  "tb/mrx_tile_send_tb.sv",
]
plusargs = ["+pos=5", "+pos=10", "+pos=3"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement; the RTL declares the ports and ties scan_out low"

# Port budgets
# The tile's share of the specification's budgets, from the mean clock arrival, as its sections Far exchange and
# Near-exchange hold derive them. A port's -min may be no later and its -max no earlier than these.

# Exchange inputs
[[timing.port]]
name = "s0_*_in*"
input_ns = [-0.005, 0.709]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s2_*_in*"
input_ns = [-0.005, 0.709]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s1_*_in*"
input_ns = [0.015, 0.709]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s3_*_in*"
input_ns = [0.015, 0.709]
driver = "BUFx2_ASAP7_75t_R"

# Exchange outputs
# The sender holds its outputs 40 ps past the mean arrival, its share of the exchange's minimum delay.
[[timing.port]]
name = "s*_*_out*"
output_ns = [-0.040, 0.709]
load_ff = 3

# Feedthroughs
[[timing.port]]
name = "thru*_in*"
input_ns = [0.0, 0.215]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "thru*_out*"
output_ns = [-0.022, 0.574]
load_ff = 3

# Scan chain links
[[timing.port]]
name = "scan_in*"
input_ns = [-0.015, 0.709]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [-0.040, 0.709]
load_ff = 3

# Top-driven buses, configuration, reset and scan enable
[[timing.port]]
name = "reduce_in_*"
input_ns = [-0.005, 0.759]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mcast_in_*"
input_ns = [-0.005, 0.759]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [-0.005, 0.759]
output_ns = [0.0, 0.709]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 60

[[timing.port]]
name = "reset_n"
input_ns = [-0.005, 0.759]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [-0.005, 0.759]
driver = "BUFx4_ASAP7_75t_R"

# Tile-driven buses and status
[[timing.port]]
name = "reduce_out_*"
output_ns = [0.0, 0.709]
load_ff = 60

[[timing.port]]
name = "mcast_out_*"
output_ns = [0.0, 0.709]
load_ff = 60

[[timing.port]]
name = "partner_missing"
output_ns = [0.0, 0.709]
load_ff = 60

# Strap and ties
# The strap never changes, and gets the delay of the top's short wires to it.
[[timing.port]]
name = "pos*"
input_ns = [0.0, 0.015]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tie_*"
output_ns = [0.0, 0.0]
load_ff = 40

# Bus relays: 120 ps from pin to pin, out of the relayed wire's share of the bus budgets
[[timing.port]]
name = "relay_in*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "relay_out*"
output_ns = [0.0, 0.389]
load_ff = 60

# Clock
[[timing.port]]
name = "nclk"
driver = "BUFx4_ASAP7_75t_R"

# The tile's power over the traffic window, held at or below release 1.3's 15.45 mW (runs R32 and R33)
[[goal]]
figure = "power_mw"
max = 15.45

# Release 1.4's outline, fitted to release 1.3's netlist: 62.784 um square
[[goal]]
figure = "die_area_um2"
max = 3941.9

[power]
# Activity for power: the workload run's sustained traffic, from its first to its last driven cycle
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
