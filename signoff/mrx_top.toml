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
lib = { slow = "build/tile/views/mrx_tile_SS.lib", typical = "build/tile/views/mrx_tile_TT.lib", fast = "build/tile/views/mrx_tile_FF.lib" }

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
