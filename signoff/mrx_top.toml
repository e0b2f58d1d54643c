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
