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

# Ring node around resets
# The order of the node's refusals after rrst_n and nrst_n, with nclk stopped, running and never started, and writes
# met by short nrst_n pulses read back once the ring has settled. The mutant check simulates a flattened design, so
# the bench leaves out its force on the agent's acknowledge flop here and relies on the pins alone.
[[extra_bench]]
top = "mrx_ring_reset_tb"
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
  "tb/mrx_ring_reset_tb.sv",
]
inc = ["tb"]
defines = ["MRX_TB_PORTS_ONLY"]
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

# Release 1.4's die: the array of 62.784 um tiles on a 72.768 um step, with the port regions and margins of release
# 1.3, 345.984 by 301.056 um
[[goal]]
figure = "die_area_um2"
max = 104160.6

# Each rail has a bump every 50 um in both directions, the VSS array 25 um above the VDD one and the pattern centred
# on the die, and each bump is a 16 um pad that lands on the rail's M9 straps under it, as the integration notes state.
[power]
# Activity for power: the workload run's sustained traffic, from its first to its last driven cycle
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# Feed points, printed by signoff/power_sources.py
sources.VDD = [
    ["M9", 18.128, 13.0], ["M9", 18.128, 16.6], ["M9", 18.128, 20.2], ["M9", 28.880, 13.0],
    ["M9", 28.880, 16.6], ["M9", 28.880, 20.2], ["M9", 71.888, 13.0], ["M9", 71.888, 16.6],
    ["M9", 71.888, 20.2], ["M9", 125.648, 13.0], ["M9", 125.648, 16.6], ["M9", 125.648, 20.2],
    ["M9", 168.656, 13.0], ["M9", 168.656, 16.6], ["M9", 168.656, 20.2], ["M9", 179.408, 13.0],
    ["M9", 179.408, 16.6], ["M9", 179.408, 20.2], ["M9", 222.416, 13.0], ["M9", 222.416, 16.6],
    ["M9", 222.416, 20.2], ["M9", 276.176, 13.0], ["M9", 276.176, 16.6], ["M9", 276.176, 20.2],
    ["M9", 319.184, 13.0], ["M9", 319.184, 16.6], ["M9", 319.184, 20.2], ["M9", 329.936, 13.0],
    ["M9", 329.936, 16.6], ["M9", 329.936, 20.2], ["M9", 18.128, 55.8], ["M9", 18.128, 59.4],
    ["M9", 18.128, 63.0], ["M9", 18.128, 66.6], ["M9", 18.128, 70.2], ["M9", 28.880, 55.8],
    ["M9", 28.880, 59.4], ["M9", 28.880, 63.0], ["M9", 28.880, 66.6], ["M9", 28.880, 70.2],
    ["M9", 71.888, 55.8], ["M9", 71.888, 59.4], ["M9", 71.888, 63.0], ["M9", 71.888, 66.6],
    ["M9", 71.888, 70.2], ["M9", 125.648, 55.8], ["M9", 125.648, 59.4], ["M9", 125.648, 63.0],
    ["M9", 125.648, 66.6], ["M9", 125.648, 70.2], ["M9", 168.656, 55.8], ["M9", 168.656, 59.4],
    ["M9", 168.656, 63.0], ["M9", 168.656, 66.6], ["M9", 168.656, 70.2], ["M9", 179.408, 55.8],
    ["M9", 179.408, 59.4], ["M9", 179.408, 63.0], ["M9", 179.408, 66.6], ["M9", 179.408, 70.2],
    ["M9", 222.416, 55.8], ["M9", 222.416, 59.4], ["M9", 222.416, 63.0], ["M9", 222.416, 66.6],
    ["M9", 222.416, 70.2], ["M9", 276.176, 55.8], ["M9", 276.176, 59.4], ["M9", 276.176, 63.0],
    ["M9", 276.176, 66.6], ["M9", 276.176, 70.2], ["M9", 319.184, 55.8], ["M9", 319.184, 59.4],
    ["M9", 319.184, 63.0], ["M9", 319.184, 66.6], ["M9", 319.184, 70.2], ["M9", 329.936, 55.8],
    ["M9", 329.936, 59.4], ["M9", 329.936, 63.0], ["M9", 329.936, 66.6], ["M9", 329.936, 70.2],
    ["M9", 18.128, 105.8], ["M9", 18.128, 109.4], ["M9", 18.128, 113.0], ["M9", 18.128, 116.6],
    ["M9", 18.128, 120.2], ["M9", 28.880, 105.8], ["M9", 28.880, 109.4], ["M9", 28.880, 113.0],
    ["M9", 28.880, 116.6], ["M9", 28.880, 120.2], ["M9", 71.888, 105.8], ["M9", 71.888, 109.4],
    ["M9", 71.888, 113.0], ["M9", 71.888, 116.6], ["M9", 71.888, 120.2], ["M9", 125.648, 105.8],
    ["M9", 125.648, 109.4], ["M9", 125.648, 113.0], ["M9", 125.648, 116.6], ["M9", 125.648, 120.2],
    ["M9", 168.656, 105.8], ["M9", 168.656, 109.4], ["M9", 168.656, 113.0], ["M9", 168.656, 116.6],
    ["M9", 168.656, 120.2], ["M9", 179.408, 105.8], ["M9", 179.408, 109.4], ["M9", 179.408, 113.0],
    ["M9", 179.408, 116.6], ["M9", 179.408, 120.2], ["M9", 222.416, 105.8], ["M9", 222.416, 109.4],
    ["M9", 222.416, 113.0], ["M9", 222.416, 116.6], ["M9", 222.416, 120.2], ["M9", 276.176, 105.8],
    ["M9", 276.176, 109.4], ["M9", 276.176, 113.0], ["M9", 276.176, 116.6], ["M9", 276.176, 120.2],
    ["M9", 319.184, 105.8], ["M9", 319.184, 109.4], ["M9", 319.184, 113.0], ["M9", 319.184, 116.6],
    ["M9", 319.184, 120.2], ["M9", 329.936, 105.8], ["M9", 329.936, 109.4], ["M9", 329.936, 113.0],
    ["M9", 329.936, 116.6], ["M9", 329.936, 120.2], ["M9", 18.128, 155.8], ["M9", 18.128, 159.4],
    ["M9", 18.128, 163.0], ["M9", 18.128, 166.6], ["M9", 18.128, 170.2], ["M9", 28.880, 155.8],
    ["M9", 28.880, 159.4], ["M9", 28.880, 163.0], ["M9", 28.880, 166.6], ["M9", 28.880, 170.2],
    ["M9", 71.888, 155.8], ["M9", 71.888, 159.4], ["M9", 71.888, 163.0], ["M9", 71.888, 166.6],
    ["M9", 71.888, 170.2], ["M9", 125.648, 155.8], ["M9", 125.648, 159.4], ["M9", 125.648, 163.0],
    ["M9", 125.648, 166.6], ["M9", 125.648, 170.2], ["M9", 168.656, 155.8], ["M9", 168.656, 159.4],
    ["M9", 168.656, 163.0], ["M9", 168.656, 166.6], ["M9", 168.656, 170.2], ["M9", 179.408, 155.8],
    ["M9", 179.408, 159.4], ["M9", 179.408, 163.0], ["M9", 179.408, 166.6], ["M9", 179.408, 170.2],
    ["M9", 222.416, 155.8], ["M9", 222.416, 159.4], ["M9", 222.416, 163.0], ["M9", 222.416, 166.6],
    ["M9", 222.416, 170.2], ["M9", 276.176, 155.8], ["M9", 276.176, 159.4], ["M9", 276.176, 163.0],
    ["M9", 276.176, 166.6], ["M9", 276.176, 170.2], ["M9", 319.184, 155.8], ["M9", 319.184, 159.4],
    ["M9", 319.184, 163.0], ["M9", 319.184, 166.6], ["M9", 319.184, 170.2], ["M9", 329.936, 155.8],
    ["M9", 329.936, 159.4], ["M9", 329.936, 163.0], ["M9", 329.936, 166.6], ["M9", 329.936, 170.2],
    ["M9", 18.128, 205.8], ["M9", 18.128, 209.4], ["M9", 18.128, 213.0], ["M9", 18.128, 216.6],
    ["M9", 18.128, 220.2], ["M9", 28.880, 205.8], ["M9", 28.880, 209.4], ["M9", 28.880, 213.0],
    ["M9", 28.880, 216.6], ["M9", 28.880, 220.2], ["M9", 71.888, 205.8], ["M9", 71.888, 209.4],
    ["M9", 71.888, 213.0], ["M9", 71.888, 216.6], ["M9", 71.888, 220.2], ["M9", 125.648, 205.8],
    ["M9", 125.648, 209.4], ["M9", 125.648, 213.0], ["M9", 125.648, 216.6], ["M9", 125.648, 220.2],
    ["M9", 168.656, 205.8], ["M9", 168.656, 209.4], ["M9", 168.656, 213.0], ["M9", 168.656, 216.6],
    ["M9", 168.656, 220.2], ["M9", 179.408, 205.8], ["M9", 179.408, 209.4], ["M9", 179.408, 213.0],
    ["M9", 179.408, 216.6], ["M9", 179.408, 220.2], ["M9", 222.416, 205.8], ["M9", 222.416, 209.4],
    ["M9", 222.416, 213.0], ["M9", 222.416, 216.6], ["M9", 222.416, 220.2], ["M9", 276.176, 205.8],
    ["M9", 276.176, 209.4], ["M9", 276.176, 213.0], ["M9", 276.176, 216.6], ["M9", 276.176, 220.2],
    ["M9", 319.184, 205.8], ["M9", 319.184, 209.4], ["M9", 319.184, 213.0], ["M9", 319.184, 216.6],
    ["M9", 319.184, 220.2], ["M9", 329.936, 205.8], ["M9", 329.936, 209.4], ["M9", 329.936, 213.0],
    ["M9", 329.936, 216.6], ["M9", 329.936, 220.2], ["M9", 18.128, 255.8], ["M9", 18.128, 259.4],
    ["M9", 18.128, 263.0], ["M9", 18.128, 266.6], ["M9", 18.128, 270.2], ["M9", 28.880, 255.8],
    ["M9", 28.880, 259.4], ["M9", 28.880, 263.0], ["M9", 28.880, 266.6], ["M9", 28.880, 270.2],
    ["M9", 71.888, 255.8], ["M9", 71.888, 259.4], ["M9", 71.888, 263.0], ["M9", 71.888, 266.6],
    ["M9", 71.888, 270.2], ["M9", 125.648, 255.8], ["M9", 125.648, 259.4], ["M9", 125.648, 263.0],
    ["M9", 125.648, 266.6], ["M9", 125.648, 270.2], ["M9", 168.656, 255.8], ["M9", 168.656, 259.4],
    ["M9", 168.656, 263.0], ["M9", 168.656, 266.6], ["M9", 168.656, 270.2], ["M9", 179.408, 255.8],
    ["M9", 179.408, 259.4], ["M9", 179.408, 263.0], ["M9", 179.408, 266.6], ["M9", 179.408, 270.2],
    ["M9", 222.416, 255.8], ["M9", 222.416, 259.4], ["M9", 222.416, 263.0], ["M9", 222.416, 266.6],
    ["M9", 222.416, 270.2], ["M9", 276.176, 255.8], ["M9", 276.176, 259.4], ["M9", 276.176, 263.0],
    ["M9", 276.176, 266.6], ["M9", 276.176, 270.2], ["M9", 319.184, 255.8], ["M9", 319.184, 259.4],
    ["M9", 319.184, 263.0], ["M9", 319.184, 266.6], ["M9", 319.184, 270.2], ["M9", 329.936, 255.8],
    ["M9", 329.936, 259.4], ["M9", 329.936, 263.0], ["M9", 329.936, 266.6], ["M9", 329.936, 270.2],
]
sources.VSS = [
    ["M9", 23.504, 30.8], ["M9", 23.504, 34.4], ["M9", 23.504, 38.0], ["M9", 23.504, 41.6],
    ["M9", 23.504, 45.2], ["M9", 66.512, 30.8], ["M9", 66.512, 34.4], ["M9", 66.512, 38.0],
    ["M9", 66.512, 41.6], ["M9", 66.512, 45.2], ["M9", 77.264, 30.8], ["M9", 77.264, 34.4],
    ["M9", 77.264, 38.0], ["M9", 77.264, 41.6], ["M9", 77.264, 45.2], ["M9", 120.272, 30.8],
    ["M9", 120.272, 34.4], ["M9", 120.272, 38.0], ["M9", 120.272, 41.6], ["M9", 120.272, 45.2],
    ["M9", 174.032, 30.8], ["M9", 174.032, 34.4], ["M9", 174.032, 38.0], ["M9", 174.032, 41.6],
    ["M9", 174.032, 45.2], ["M9", 217.040, 30.8], ["M9", 217.040, 34.4], ["M9", 217.040, 38.0],
    ["M9", 217.040, 41.6], ["M9", 217.040, 45.2], ["M9", 227.792, 30.8], ["M9", 227.792, 34.4],
    ["M9", 227.792, 38.0], ["M9", 227.792, 41.6], ["M9", 227.792, 45.2], ["M9", 270.800, 30.8],
    ["M9", 270.800, 34.4], ["M9", 270.800, 38.0], ["M9", 270.800, 41.6], ["M9", 270.800, 45.2],
    ["M9", 324.560, 30.8], ["M9", 324.560, 34.4], ["M9", 324.560, 38.0], ["M9", 324.560, 41.6],
    ["M9", 324.560, 45.2], ["M9", 23.504, 80.8], ["M9", 23.504, 84.4], ["M9", 23.504, 88.0],
    ["M9", 23.504, 91.6], ["M9", 23.504, 95.2], ["M9", 66.512, 80.8], ["M9", 66.512, 84.4],
    ["M9", 66.512, 88.0], ["M9", 66.512, 91.6], ["M9", 66.512, 95.2], ["M9", 77.264, 80.8],
    ["M9", 77.264, 84.4], ["M9", 77.264, 88.0], ["M9", 77.264, 91.6], ["M9", 77.264, 95.2],
    ["M9", 120.272, 80.8], ["M9", 120.272, 84.4], ["M9", 120.272, 88.0], ["M9", 120.272, 91.6],
    ["M9", 120.272, 95.2], ["M9", 174.032, 80.8], ["M9", 174.032, 84.4], ["M9", 174.032, 88.0],
    ["M9", 174.032, 91.6], ["M9", 174.032, 95.2], ["M9", 217.040, 80.8], ["M9", 217.040, 84.4],
    ["M9", 217.040, 88.0], ["M9", 217.040, 91.6], ["M9", 217.040, 95.2], ["M9", 227.792, 80.8],
    ["M9", 227.792, 84.4], ["M9", 227.792, 88.0], ["M9", 227.792, 91.6], ["M9", 227.792, 95.2],
    ["M9", 270.800, 80.8], ["M9", 270.800, 84.4], ["M9", 270.800, 88.0], ["M9", 270.800, 91.6],
    ["M9", 270.800, 95.2], ["M9", 324.560, 80.8], ["M9", 324.560, 84.4], ["M9", 324.560, 88.0],
    ["M9", 324.560, 91.6], ["M9", 324.560, 95.2], ["M9", 23.504, 130.8], ["M9", 23.504, 134.4],
    ["M9", 23.504, 138.0], ["M9", 23.504, 141.6], ["M9", 23.504, 145.2], ["M9", 66.512, 130.8],
    ["M9", 66.512, 134.4], ["M9", 66.512, 138.0], ["M9", 66.512, 141.6], ["M9", 66.512, 145.2],
    ["M9", 77.264, 130.8], ["M9", 77.264, 134.4], ["M9", 77.264, 138.0], ["M9", 77.264, 141.6],
    ["M9", 77.264, 145.2], ["M9", 120.272, 130.8], ["M9", 120.272, 134.4], ["M9", 120.272, 138.0],
    ["M9", 120.272, 141.6], ["M9", 120.272, 145.2], ["M9", 174.032, 130.8], ["M9", 174.032, 134.4],
    ["M9", 174.032, 138.0], ["M9", 174.032, 141.6], ["M9", 174.032, 145.2], ["M9", 217.040, 130.8],
    ["M9", 217.040, 134.4], ["M9", 217.040, 138.0], ["M9", 217.040, 141.6], ["M9", 217.040, 145.2],
    ["M9", 227.792, 130.8], ["M9", 227.792, 134.4], ["M9", 227.792, 138.0], ["M9", 227.792, 141.6],
    ["M9", 227.792, 145.2], ["M9", 270.800, 130.8], ["M9", 270.800, 134.4], ["M9", 270.800, 138.0],
    ["M9", 270.800, 141.6], ["M9", 270.800, 145.2], ["M9", 324.560, 130.8], ["M9", 324.560, 134.4],
    ["M9", 324.560, 138.0], ["M9", 324.560, 141.6], ["M9", 324.560, 145.2], ["M9", 23.504, 180.8],
    ["M9", 23.504, 184.4], ["M9", 23.504, 188.0], ["M9", 23.504, 191.6], ["M9", 23.504, 195.2],
    ["M9", 66.512, 180.8], ["M9", 66.512, 184.4], ["M9", 66.512, 188.0], ["M9", 66.512, 191.6],
    ["M9", 66.512, 195.2], ["M9", 77.264, 180.8], ["M9", 77.264, 184.4], ["M9", 77.264, 188.0],
    ["M9", 77.264, 191.6], ["M9", 77.264, 195.2], ["M9", 120.272, 180.8], ["M9", 120.272, 184.4],
    ["M9", 120.272, 188.0], ["M9", 120.272, 191.6], ["M9", 120.272, 195.2], ["M9", 174.032, 180.8],
    ["M9", 174.032, 184.4], ["M9", 174.032, 188.0], ["M9", 174.032, 191.6], ["M9", 174.032, 195.2],
    ["M9", 217.040, 180.8], ["M9", 217.040, 184.4], ["M9", 217.040, 188.0], ["M9", 217.040, 191.6],
    ["M9", 217.040, 195.2], ["M9", 227.792, 180.8], ["M9", 227.792, 184.4], ["M9", 227.792, 188.0],
    ["M9", 227.792, 191.6], ["M9", 227.792, 195.2], ["M9", 270.800, 180.8], ["M9", 270.800, 184.4],
    ["M9", 270.800, 188.0], ["M9", 270.800, 191.6], ["M9", 270.800, 195.2], ["M9", 324.560, 180.8],
    ["M9", 324.560, 184.4], ["M9", 324.560, 188.0], ["M9", 324.560, 191.6], ["M9", 324.560, 195.2],
    ["M9", 23.504, 230.8], ["M9", 23.504, 234.4], ["M9", 23.504, 238.0], ["M9", 23.504, 241.6],
    ["M9", 23.504, 245.2], ["M9", 66.512, 230.8], ["M9", 66.512, 234.4], ["M9", 66.512, 238.0],
    ["M9", 66.512, 241.6], ["M9", 66.512, 245.2], ["M9", 77.264, 230.8], ["M9", 77.264, 234.4],
    ["M9", 77.264, 238.0], ["M9", 77.264, 241.6], ["M9", 77.264, 245.2], ["M9", 120.272, 230.8],
    ["M9", 120.272, 234.4], ["M9", 120.272, 238.0], ["M9", 120.272, 241.6], ["M9", 120.272, 245.2],
    ["M9", 174.032, 230.8], ["M9", 174.032, 234.4], ["M9", 174.032, 238.0], ["M9", 174.032, 241.6],
    ["M9", 174.032, 245.2], ["M9", 217.040, 230.8], ["M9", 217.040, 234.4], ["M9", 217.040, 238.0],
    ["M9", 217.040, 241.6], ["M9", 217.040, 245.2], ["M9", 227.792, 230.8], ["M9", 227.792, 234.4],
    ["M9", 227.792, 238.0], ["M9", 227.792, 241.6], ["M9", 227.792, 245.2], ["M9", 270.800, 230.8],
    ["M9", 270.800, 234.4], ["M9", 270.800, 238.0], ["M9", 270.800, 241.6], ["M9", 270.800, 245.2],
    ["M9", 324.560, 230.8], ["M9", 324.560, 234.4], ["M9", 324.560, 238.0], ["M9", 324.560, 241.6],
    ["M9", 324.560, 245.2], ["M9", 23.504, 280.8], ["M9", 23.504, 284.4], ["M9", 23.504, 288.0],
    ["M9", 66.512, 280.8], ["M9", 66.512, 284.4], ["M9", 66.512, 288.0], ["M9", 77.264, 280.8],
    ["M9", 77.264, 284.4], ["M9", 77.264, 288.0], ["M9", 120.272, 280.8], ["M9", 120.272, 284.4],
    ["M9", 120.272, 288.0], ["M9", 174.032, 280.8], ["M9", 174.032, 284.4], ["M9", 174.032, 288.0],
    ["M9", 217.040, 280.8], ["M9", 217.040, 284.4], ["M9", 217.040, 288.0], ["M9", 227.792, 280.8],
    ["M9", 227.792, 284.4], ["M9", 227.792, 288.0], ["M9", 270.800, 280.8], ["M9", 270.800, 284.4],
    ["M9", 270.800, 288.0], ["M9", 324.560, 280.8], ["M9", 324.560, 284.4], ["M9", 324.560, 288.0],
]
