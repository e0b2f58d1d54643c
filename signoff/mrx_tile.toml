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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement; the RTL declares the ports and ties scan_out low"
