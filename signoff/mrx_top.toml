# Crossbar top sign-off, with the lane tile as a hardened block
include = ["signoff/mrx_top.limits.toml", "signoff/mrx_top.common.toml"]
design = "design.json"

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
