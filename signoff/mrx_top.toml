# Crossbar top sign-off, with the lane tile as a hardened block
include = "signoff/mrx_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/mrx_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement; the RTL declares the ports and ties scan_out low"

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
# The chip's bumps feed each rail on its M9 straps, at a point every 50 um in both directions, the strap nearest
# each point of the 50 um grid.
[power]
sources.VDD = [
    ["M9", 28.880, 25.0], ["M9", 71.888, 25.0], ["M9", 125.648, 25.0], ["M9", 179.408, 25.0],
    ["M9", 222.416, 25.0], ["M9", 276.176, 25.0], ["M9", 329.936, 25.0], ["M9", 28.880, 75.0],
    ["M9", 71.888, 75.0], ["M9", 125.648, 75.0], ["M9", 179.408, 75.0], ["M9", 222.416, 75.0],
    ["M9", 276.176, 75.0], ["M9", 329.936, 75.0], ["M9", 28.880, 125.0], ["M9", 71.888, 125.0],
    ["M9", 125.648, 125.0], ["M9", 179.408, 125.0], ["M9", 222.416, 125.0], ["M9", 276.176, 125.0],
    ["M9", 329.936, 125.0], ["M9", 28.880, 175.0], ["M9", 71.888, 175.0], ["M9", 125.648, 175.0],
    ["M9", 179.408, 175.0], ["M9", 222.416, 175.0], ["M9", 276.176, 175.0], ["M9", 329.936, 175.0],
    ["M9", 28.880, 225.0], ["M9", 71.888, 225.0], ["M9", 125.648, 225.0], ["M9", 179.408, 225.0],
    ["M9", 222.416, 225.0], ["M9", 276.176, 225.0], ["M9", 329.936, 225.0], ["M9", 28.880, 275.0],
    ["M9", 71.888, 275.0], ["M9", 125.648, 275.0], ["M9", 179.408, 275.0], ["M9", 222.416, 275.0],
    ["M9", 276.176, 275.0], ["M9", 329.936, 275.0],
]
sources.VSS = [
    ["M9", 23.504, 25.0], ["M9", 77.264, 25.0], ["M9", 120.272, 25.0], ["M9", 174.032, 25.0],
    ["M9", 227.792, 25.0], ["M9", 270.800, 25.0], ["M9", 324.560, 25.0], ["M9", 23.504, 75.0],
    ["M9", 77.264, 75.0], ["M9", 120.272, 75.0], ["M9", 174.032, 75.0], ["M9", 227.792, 75.0],
    ["M9", 270.800, 75.0], ["M9", 324.560, 75.0], ["M9", 23.504, 125.0], ["M9", 77.264, 125.0],
    ["M9", 120.272, 125.0], ["M9", 174.032, 125.0], ["M9", 227.792, 125.0], ["M9", 270.800, 125.0],
    ["M9", 324.560, 125.0], ["M9", 23.504, 175.0], ["M9", 77.264, 175.0], ["M9", 120.272, 175.0],
    ["M9", 174.032, 175.0], ["M9", 227.792, 175.0], ["M9", 270.800, 175.0], ["M9", 324.560, 175.0],
    ["M9", 23.504, 225.0], ["M9", 77.264, 225.0], ["M9", 120.272, 225.0], ["M9", 174.032, 225.0],
    ["M9", 227.792, 225.0], ["M9", 270.800, 225.0], ["M9", 324.560, 225.0], ["M9", 23.504, 275.0],
    ["M9", 77.264, 275.0], ["M9", 120.272, 275.0], ["M9", 174.032, 275.0], ["M9", 227.792, 275.0],
    ["M9", 270.800, 275.0], ["M9", 324.560, 275.0],
]
