# Crossbar top sign-off, with the lane tile as a hardened block
include = "signoff/mrx_top.limits.toml"
design = "design.json"
patience = 4

# The top's build folder; -D top=FOLDER judges another build of the same design
[vars]
top = "build/top"

[files]
synth = "$top/synth/mrx_top.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrx_top.shift.sdc"]

# Drivers and loads at every port: a neighbouring block's BUFx4 output and 3 fF of its input and wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Scan ports in functional mode, held to the port budgets of their edges
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.375]

# Every port in scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "mrx_tile"
lef = "build/tile/views/mrx_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/mrx_tile_ss.lib", typical = "build/tile/views/mrx_tile_tt.lib", fast = "build/tile/views/mrx_tile_ff.lib" }

# The spare cells (spare_*) need no [[allow]] entry: the structure check flags none of them, and an entry that matches
# no finding fails.

# MODE reads with differing data
# The main bench passes with a partner-write decode that takes a MODE read for a write. This bench reads the registers
# with data fields that differ from them and sends copy traffic behind the reads.
[[extra_bench]]
top = "mrx_mode_read_tb"
files = [
  "rtl/mrx_clock_gate.v",
  "rtl/mrx_sync.v",
  "rtl/mrx_reset_sync.v",
  "rtl/mrx_fp32_add.v",
  "rtl/mrx_reduce_stage.v",
  "rtl/mrx_mcast_stage.v",
  "rtl/mrx_tile_config.v",
  "rtl/mrx_tile.v",
  "rtl/mrx_cluster_ports.v",
  "rtl/mrx_bank_ports.v",
  "rtl/mrx_sequencer.v",
  "rtl/mrx_ring_node.v",
  "rtl/mrx_config_agent.v",
  "rtl/mrx_top.v",
  "tb/mrx_tb_pkg.sv",
  "tb/mrx_mode_read_tb.sv",
]
inc = ["tb"]
plusargs = ["+seed=1", "+seed=2"]

# scan
[[inserted]]
hold = { scan_en = 0, "mrx_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement; the RTL declares the ports and ties scan_out low. The stitching rewires the scan inputs of each row's first tile from the scan_in ports to the west region's last flop of each chain; inside the tile they reach only the scan flops' scan inputs, which scan_en = 0 deselects, so they are held at 0 in both designs"

# resets and crossings
[[crossing]]
scheme = "reset"
from = ["nrst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its domain's reset synchronizer"

# ring node and configuration agent
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config_agent.acknowledge", "u_config_agent.armed", "u_config_agent.active"]
reason = "the four-phase handshake between the ring node and the configuration agent: each side takes the other's request or acknowledge through a two-flop synchronizer, and the node takes the agent's armed and active levels through one each"

[[crossing]]
scheme = "reset"
from = ["u_nclk_reset_sync.u_second"]
reason = "the synchronized nclk reset reaches the ring node through a two-flop synchronizer on rclk, which tells the node that nclk is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "holding registers that load only while the handshake is idle and stay stable while the request is high; the agent reads them only after its request synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_config_agent.read_data"]
reason = "loaded before the acknowledge rises and stable until the request falls; the ring node takes it only after its acknowledge synchronizer has seen the acknowledge"

# Power feed
# Release 1.3's power target: 10% below release 1.2's 303.9 mW over the same window (runs R25 and R26), the tiles
# counted at their own run's figure
[[goal]]
figure = "power_mw"
max = 273.5

# Each rail has a bump every 50 um in both directions, the VSS array 25 um above the VDD one, and each bump is a
# 16 um pad that lands on the rail's M9 straps under it, as the integration notes state.
[power]
# Activity for power: the workload run's sustained traffic, from its first to its last driven cycle
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# Feed points, printed by signoff/power_sources.py
sources.VDD = [
    ["M9", 18.128, 17.8], ["M9", 18.128, 21.4], ["M9", 18.128, 25.0], ["M9", 18.128, 28.6],
    ["M9", 18.128, 32.2], ["M9", 28.880, 17.8], ["M9", 28.880, 21.4], ["M9", 28.880, 25.0],
    ["M9", 28.880, 28.6], ["M9", 28.880, 32.2], ["M9", 71.888, 17.8], ["M9", 71.888, 21.4],
    ["M9", 71.888, 25.0], ["M9", 71.888, 28.6], ["M9", 71.888, 32.2], ["M9", 125.648, 17.8],
    ["M9", 125.648, 21.4], ["M9", 125.648, 25.0], ["M9", 125.648, 28.6], ["M9", 125.648, 32.2],
    ["M9", 168.656, 17.8], ["M9", 168.656, 21.4], ["M9", 168.656, 25.0], ["M9", 168.656, 28.6],
    ["M9", 168.656, 32.2], ["M9", 179.408, 17.8], ["M9", 179.408, 21.4], ["M9", 179.408, 25.0],
    ["M9", 179.408, 28.6], ["M9", 179.408, 32.2], ["M9", 222.416, 17.8], ["M9", 222.416, 21.4],
    ["M9", 222.416, 25.0], ["M9", 222.416, 28.6], ["M9", 222.416, 32.2], ["M9", 276.176, 17.8],
    ["M9", 276.176, 21.4], ["M9", 276.176, 25.0], ["M9", 276.176, 28.6], ["M9", 276.176, 32.2],
    ["M9", 319.184, 17.8], ["M9", 319.184, 21.4], ["M9", 319.184, 25.0], ["M9", 319.184, 28.6],
    ["M9", 319.184, 32.2], ["M9", 329.936, 17.8], ["M9", 329.936, 21.4], ["M9", 329.936, 25.0],
    ["M9", 329.936, 28.6], ["M9", 329.936, 32.2], ["M9", 18.128, 67.8], ["M9", 18.128, 71.4],
    ["M9", 18.128, 75.0], ["M9", 18.128, 78.6], ["M9", 18.128, 82.2], ["M9", 28.880, 67.8],
    ["M9", 28.880, 71.4], ["M9", 28.880, 75.0], ["M9", 28.880, 78.6], ["M9", 28.880, 82.2],
    ["M9", 71.888, 67.8], ["M9", 71.888, 71.4], ["M9", 71.888, 75.0], ["M9", 71.888, 78.6],
    ["M9", 71.888, 82.2], ["M9", 125.648, 67.8], ["M9", 125.648, 71.4], ["M9", 125.648, 75.0],
    ["M9", 125.648, 78.6], ["M9", 125.648, 82.2], ["M9", 168.656, 67.8], ["M9", 168.656, 71.4],
    ["M9", 168.656, 75.0], ["M9", 168.656, 78.6], ["M9", 168.656, 82.2], ["M9", 179.408, 67.8],
    ["M9", 179.408, 71.4], ["M9", 179.408, 75.0], ["M9", 179.408, 78.6], ["M9", 179.408, 82.2],
    ["M9", 222.416, 67.8], ["M9", 222.416, 71.4], ["M9", 222.416, 75.0], ["M9", 222.416, 78.6],
    ["M9", 222.416, 82.2], ["M9", 276.176, 67.8], ["M9", 276.176, 71.4], ["M9", 276.176, 75.0],
    ["M9", 276.176, 78.6], ["M9", 276.176, 82.2], ["M9", 319.184, 67.8], ["M9", 319.184, 71.4],
    ["M9", 319.184, 75.0], ["M9", 319.184, 78.6], ["M9", 319.184, 82.2], ["M9", 329.936, 67.8],
    ["M9", 329.936, 71.4], ["M9", 329.936, 75.0], ["M9", 329.936, 78.6], ["M9", 329.936, 82.2],
    ["M9", 18.128, 117.8], ["M9", 18.128, 121.4], ["M9", 18.128, 125.0], ["M9", 18.128, 128.6],
    ["M9", 18.128, 132.2], ["M9", 28.880, 117.8], ["M9", 28.880, 121.4], ["M9", 28.880, 125.0],
    ["M9", 28.880, 128.6], ["M9", 28.880, 132.2], ["M9", 71.888, 117.8], ["M9", 71.888, 121.4],
    ["M9", 71.888, 125.0], ["M9", 71.888, 128.6], ["M9", 71.888, 132.2], ["M9", 125.648, 117.8],
    ["M9", 125.648, 121.4], ["M9", 125.648, 125.0], ["M9", 125.648, 128.6], ["M9", 125.648, 132.2],
    ["M9", 168.656, 117.8], ["M9", 168.656, 121.4], ["M9", 168.656, 125.0], ["M9", 168.656, 128.6],
    ["M9", 168.656, 132.2], ["M9", 179.408, 117.8], ["M9", 179.408, 121.4], ["M9", 179.408, 125.0],
    ["M9", 179.408, 128.6], ["M9", 179.408, 132.2], ["M9", 222.416, 117.8], ["M9", 222.416, 121.4],
    ["M9", 222.416, 125.0], ["M9", 222.416, 128.6], ["M9", 222.416, 132.2], ["M9", 276.176, 117.8],
    ["M9", 276.176, 121.4], ["M9", 276.176, 125.0], ["M9", 276.176, 128.6], ["M9", 276.176, 132.2],
    ["M9", 319.184, 117.8], ["M9", 319.184, 121.4], ["M9", 319.184, 125.0], ["M9", 319.184, 128.6],
    ["M9", 319.184, 132.2], ["M9", 329.936, 117.8], ["M9", 329.936, 121.4], ["M9", 329.936, 125.0],
    ["M9", 329.936, 128.6], ["M9", 329.936, 132.2], ["M9", 18.128, 167.8], ["M9", 18.128, 171.4],
    ["M9", 18.128, 175.0], ["M9", 18.128, 178.6], ["M9", 18.128, 182.2], ["M9", 28.880, 167.8],
    ["M9", 28.880, 171.4], ["M9", 28.880, 175.0], ["M9", 28.880, 178.6], ["M9", 28.880, 182.2],
    ["M9", 71.888, 167.8], ["M9", 71.888, 171.4], ["M9", 71.888, 175.0], ["M9", 71.888, 178.6],
    ["M9", 71.888, 182.2], ["M9", 125.648, 167.8], ["M9", 125.648, 171.4], ["M9", 125.648, 175.0],
    ["M9", 125.648, 178.6], ["M9", 125.648, 182.2], ["M9", 168.656, 167.8], ["M9", 168.656, 171.4],
    ["M9", 168.656, 175.0], ["M9", 168.656, 178.6], ["M9", 168.656, 182.2], ["M9", 179.408, 167.8],
    ["M9", 179.408, 171.4], ["M9", 179.408, 175.0], ["M9", 179.408, 178.6], ["M9", 179.408, 182.2],
    ["M9", 222.416, 167.8], ["M9", 222.416, 171.4], ["M9", 222.416, 175.0], ["M9", 222.416, 178.6],
    ["M9", 222.416, 182.2], ["M9", 276.176, 167.8], ["M9", 276.176, 171.4], ["M9", 276.176, 175.0],
    ["M9", 276.176, 178.6], ["M9", 276.176, 182.2], ["M9", 319.184, 167.8], ["M9", 319.184, 171.4],
    ["M9", 319.184, 175.0], ["M9", 319.184, 178.6], ["M9", 319.184, 182.2], ["M9", 329.936, 167.8],
    ["M9", 329.936, 171.4], ["M9", 329.936, 175.0], ["M9", 329.936, 178.6], ["M9", 329.936, 182.2],
    ["M9", 18.128, 217.8], ["M9", 18.128, 221.4], ["M9", 18.128, 225.0], ["M9", 18.128, 228.6],
    ["M9", 18.128, 232.2], ["M9", 28.880, 217.8], ["M9", 28.880, 221.4], ["M9", 28.880, 225.0],
    ["M9", 28.880, 228.6], ["M9", 28.880, 232.2], ["M9", 71.888, 217.8], ["M9", 71.888, 221.4],
    ["M9", 71.888, 225.0], ["M9", 71.888, 228.6], ["M9", 71.888, 232.2], ["M9", 125.648, 217.8],
    ["M9", 125.648, 221.4], ["M9", 125.648, 225.0], ["M9", 125.648, 228.6], ["M9", 125.648, 232.2],
    ["M9", 168.656, 217.8], ["M9", 168.656, 221.4], ["M9", 168.656, 225.0], ["M9", 168.656, 228.6],
    ["M9", 168.656, 232.2], ["M9", 179.408, 217.8], ["M9", 179.408, 221.4], ["M9", 179.408, 225.0],
    ["M9", 179.408, 228.6], ["M9", 179.408, 232.2], ["M9", 222.416, 217.8], ["M9", 222.416, 221.4],
    ["M9", 222.416, 225.0], ["M9", 222.416, 228.6], ["M9", 222.416, 232.2], ["M9", 276.176, 217.8],
    ["M9", 276.176, 221.4], ["M9", 276.176, 225.0], ["M9", 276.176, 228.6], ["M9", 276.176, 232.2],
    ["M9", 319.184, 217.8], ["M9", 319.184, 221.4], ["M9", 319.184, 225.0], ["M9", 319.184, 228.6],
    ["M9", 319.184, 232.2], ["M9", 329.936, 217.8], ["M9", 329.936, 221.4], ["M9", 329.936, 225.0],
    ["M9", 329.936, 228.6], ["M9", 329.936, 232.2], ["M9", 18.128, 267.8], ["M9", 18.128, 271.4],
    ["M9", 18.128, 275.0], ["M9", 18.128, 278.6], ["M9", 18.128, 282.2], ["M9", 28.880, 267.8],
    ["M9", 28.880, 271.4], ["M9", 28.880, 275.0], ["M9", 28.880, 278.6], ["M9", 28.880, 282.2],
    ["M9", 71.888, 267.8], ["M9", 71.888, 271.4], ["M9", 71.888, 275.0], ["M9", 71.888, 278.6],
    ["M9", 71.888, 282.2], ["M9", 125.648, 267.8], ["M9", 125.648, 271.4], ["M9", 125.648, 275.0],
    ["M9", 125.648, 278.6], ["M9", 125.648, 282.2], ["M9", 168.656, 267.8], ["M9", 168.656, 271.4],
    ["M9", 168.656, 275.0], ["M9", 168.656, 278.6], ["M9", 168.656, 282.2], ["M9", 179.408, 267.8],
    ["M9", 179.408, 271.4], ["M9", 179.408, 275.0], ["M9", 179.408, 278.6], ["M9", 179.408, 282.2],
    ["M9", 222.416, 267.8], ["M9", 222.416, 271.4], ["M9", 222.416, 275.0], ["M9", 222.416, 278.6],
    ["M9", 222.416, 282.2], ["M9", 276.176, 267.8], ["M9", 276.176, 271.4], ["M9", 276.176, 275.0],
    ["M9", 276.176, 278.6], ["M9", 276.176, 282.2], ["M9", 319.184, 267.8], ["M9", 319.184, 271.4],
    ["M9", 319.184, 275.0], ["M9", 319.184, 278.6], ["M9", 319.184, 282.2], ["M9", 329.936, 267.8],
    ["M9", 329.936, 271.4], ["M9", 329.936, 275.0], ["M9", 329.936, 278.6], ["M9", 329.936, 282.2],
]
sources.VSS = [
    ["M9", 23.504, 42.8], ["M9", 23.504, 46.4], ["M9", 23.504, 50.0], ["M9", 23.504, 53.6],
    ["M9", 23.504, 57.2], ["M9", 77.264, 42.8], ["M9", 77.264, 46.4], ["M9", 77.264, 50.0],
    ["M9", 77.264, 53.6], ["M9", 77.264, 57.2], ["M9", 120.272, 42.8], ["M9", 120.272, 46.4],
    ["M9", 120.272, 50.0], ["M9", 120.272, 53.6], ["M9", 120.272, 57.2], ["M9", 131.024, 42.8],
    ["M9", 131.024, 46.4], ["M9", 131.024, 50.0], ["M9", 131.024, 53.6], ["M9", 131.024, 57.2],
    ["M9", 174.032, 42.8], ["M9", 174.032, 46.4], ["M9", 174.032, 50.0], ["M9", 174.032, 53.6],
    ["M9", 174.032, 57.2], ["M9", 227.792, 42.8], ["M9", 227.792, 46.4], ["M9", 227.792, 50.0],
    ["M9", 227.792, 53.6], ["M9", 227.792, 57.2], ["M9", 270.800, 42.8], ["M9", 270.800, 46.4],
    ["M9", 270.800, 50.0], ["M9", 270.800, 53.6], ["M9", 270.800, 57.2], ["M9", 281.552, 42.8],
    ["M9", 281.552, 46.4], ["M9", 281.552, 50.0], ["M9", 281.552, 53.6], ["M9", 281.552, 57.2],
    ["M9", 324.560, 42.8], ["M9", 324.560, 46.4], ["M9", 324.560, 50.0], ["M9", 324.560, 53.6],
    ["M9", 324.560, 57.2], ["M9", 23.504, 92.8], ["M9", 23.504, 96.4], ["M9", 23.504, 100.0],
    ["M9", 23.504, 103.6], ["M9", 23.504, 107.2], ["M9", 77.264, 92.8], ["M9", 77.264, 96.4],
    ["M9", 77.264, 100.0], ["M9", 77.264, 103.6], ["M9", 77.264, 107.2], ["M9", 120.272, 92.8],
    ["M9", 120.272, 96.4], ["M9", 120.272, 100.0], ["M9", 120.272, 103.6], ["M9", 120.272, 107.2],
    ["M9", 131.024, 92.8], ["M9", 131.024, 96.4], ["M9", 131.024, 100.0], ["M9", 131.024, 103.6],
    ["M9", 131.024, 107.2], ["M9", 174.032, 92.8], ["M9", 174.032, 96.4], ["M9", 174.032, 100.0],
    ["M9", 174.032, 103.6], ["M9", 174.032, 107.2], ["M9", 227.792, 92.8], ["M9", 227.792, 96.4],
    ["M9", 227.792, 100.0], ["M9", 227.792, 103.6], ["M9", 227.792, 107.2], ["M9", 270.800, 92.8],
    ["M9", 270.800, 96.4], ["M9", 270.800, 100.0], ["M9", 270.800, 103.6], ["M9", 270.800, 107.2],
    ["M9", 281.552, 92.8], ["M9", 281.552, 96.4], ["M9", 281.552, 100.0], ["M9", 281.552, 103.6],
    ["M9", 281.552, 107.2], ["M9", 324.560, 92.8], ["M9", 324.560, 96.4], ["M9", 324.560, 100.0],
    ["M9", 324.560, 103.6], ["M9", 324.560, 107.2], ["M9", 23.504, 142.8], ["M9", 23.504, 146.4],
    ["M9", 23.504, 150.0], ["M9", 23.504, 153.6], ["M9", 23.504, 157.2], ["M9", 77.264, 142.8],
    ["M9", 77.264, 146.4], ["M9", 77.264, 150.0], ["M9", 77.264, 153.6], ["M9", 77.264, 157.2],
    ["M9", 120.272, 142.8], ["M9", 120.272, 146.4], ["M9", 120.272, 150.0], ["M9", 120.272, 153.6],
    ["M9", 120.272, 157.2], ["M9", 131.024, 142.8], ["M9", 131.024, 146.4], ["M9", 131.024, 150.0],
    ["M9", 131.024, 153.6], ["M9", 131.024, 157.2], ["M9", 174.032, 142.8], ["M9", 174.032, 146.4],
    ["M9", 174.032, 150.0], ["M9", 174.032, 153.6], ["M9", 174.032, 157.2], ["M9", 227.792, 142.8],
    ["M9", 227.792, 146.4], ["M9", 227.792, 150.0], ["M9", 227.792, 153.6], ["M9", 227.792, 157.2],
    ["M9", 270.800, 142.8], ["M9", 270.800, 146.4], ["M9", 270.800, 150.0], ["M9", 270.800, 153.6],
    ["M9", 270.800, 157.2], ["M9", 281.552, 142.8], ["M9", 281.552, 146.4], ["M9", 281.552, 150.0],
    ["M9", 281.552, 153.6], ["M9", 281.552, 157.2], ["M9", 324.560, 142.8], ["M9", 324.560, 146.4],
    ["M9", 324.560, 150.0], ["M9", 324.560, 153.6], ["M9", 324.560, 157.2], ["M9", 23.504, 192.8],
    ["M9", 23.504, 196.4], ["M9", 23.504, 200.0], ["M9", 23.504, 203.6], ["M9", 23.504, 207.2],
    ["M9", 77.264, 192.8], ["M9", 77.264, 196.4], ["M9", 77.264, 200.0], ["M9", 77.264, 203.6],
    ["M9", 77.264, 207.2], ["M9", 120.272, 192.8], ["M9", 120.272, 196.4], ["M9", 120.272, 200.0],
    ["M9", 120.272, 203.6], ["M9", 120.272, 207.2], ["M9", 131.024, 192.8], ["M9", 131.024, 196.4],
    ["M9", 131.024, 200.0], ["M9", 131.024, 203.6], ["M9", 131.024, 207.2], ["M9", 174.032, 192.8],
    ["M9", 174.032, 196.4], ["M9", 174.032, 200.0], ["M9", 174.032, 203.6], ["M9", 174.032, 207.2],
    ["M9", 227.792, 192.8], ["M9", 227.792, 196.4], ["M9", 227.792, 200.0], ["M9", 227.792, 203.6],
    ["M9", 227.792, 207.2], ["M9", 270.800, 192.8], ["M9", 270.800, 196.4], ["M9", 270.800, 200.0],
    ["M9", 270.800, 203.6], ["M9", 270.800, 207.2], ["M9", 281.552, 192.8], ["M9", 281.552, 196.4],
    ["M9", 281.552, 200.0], ["M9", 281.552, 203.6], ["M9", 281.552, 207.2], ["M9", 324.560, 192.8],
    ["M9", 324.560, 196.4], ["M9", 324.560, 200.0], ["M9", 324.560, 203.6], ["M9", 324.560, 207.2],
    ["M9", 23.504, 242.8], ["M9", 23.504, 246.4], ["M9", 23.504, 250.0], ["M9", 23.504, 253.6],
    ["M9", 23.504, 257.2], ["M9", 77.264, 242.8], ["M9", 77.264, 246.4], ["M9", 77.264, 250.0],
    ["M9", 77.264, 253.6], ["M9", 77.264, 257.2], ["M9", 120.272, 242.8], ["M9", 120.272, 246.4],
    ["M9", 120.272, 250.0], ["M9", 120.272, 253.6], ["M9", 120.272, 257.2], ["M9", 131.024, 242.8],
    ["M9", 131.024, 246.4], ["M9", 131.024, 250.0], ["M9", 131.024, 253.6], ["M9", 131.024, 257.2],
    ["M9", 174.032, 242.8], ["M9", 174.032, 246.4], ["M9", 174.032, 250.0], ["M9", 174.032, 253.6],
    ["M9", 174.032, 257.2], ["M9", 227.792, 242.8], ["M9", 227.792, 246.4], ["M9", 227.792, 250.0],
    ["M9", 227.792, 253.6], ["M9", 227.792, 257.2], ["M9", 270.800, 242.8], ["M9", 270.800, 246.4],
    ["M9", 270.800, 250.0], ["M9", 270.800, 253.6], ["M9", 270.800, 257.2], ["M9", 281.552, 242.8],
    ["M9", 281.552, 246.4], ["M9", 281.552, 250.0], ["M9", 281.552, 253.6], ["M9", 281.552, 257.2],
    ["M9", 324.560, 242.8], ["M9", 324.560, 246.4], ["M9", 324.560, 250.0], ["M9", 324.560, 253.6],
    ["M9", 324.560, 257.2], ["M9", 23.504, 292.8], ["M9", 23.504, 296.4], ["M9", 23.504, 300.0],
    ["M9", 77.264, 292.8], ["M9", 77.264, 296.4], ["M9", 77.264, 300.0], ["M9", 120.272, 292.8],
    ["M9", 120.272, 296.4], ["M9", 120.272, 300.0], ["M9", 131.024, 292.8], ["M9", 131.024, 296.4],
    ["M9", 131.024, 300.0], ["M9", 174.032, 292.8], ["M9", 174.032, 296.4], ["M9", 174.032, 300.0],
    ["M9", 227.792, 292.8], ["M9", 227.792, 296.4], ["M9", 227.792, 300.0], ["M9", 270.800, 292.8],
    ["M9", 270.800, 296.4], ["M9", 270.800, 300.0], ["M9", 281.552, 292.8], ["M9", 281.552, 296.4],
    ["M9", 281.552, 300.0], ["M9", 324.560, 292.8], ["M9", 324.560, 296.4], ["M9", 324.560, 300.0],
]
