# Release 1.2: the crossbar top with STATUS bit 17 (layer changed), made in metal on release 1.1's routed top
include = ["signoff/mrx_top.limits.toml", "signoff/mrx_top.common.toml"]
name = "mrx_top-eco"
# The release 1.1 sources with the change's patch applied, as make copies them
design = "build/eco/src/design.json"

[vars]
top = "build/top_eco"

[files]
synth = "build/eco/synth/mrx_top.v"
def = "$top/final.def"
gds = "$top/final.gds"

# The new bit's crossings join release 1.1's constraints in both modes.
[[mode]]
name = "func"
sdc = ["constraints/mrx_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrx_top_eco.shift.sdc"]

# Metal-only: release 1.1's cells and places, fill included, and every shape on the layers that the change leaves
# alone. The signal routes end at M7, below the grid's V7 to M9. M1 is not among them: every pin that changes net is an
# M1 shape of its cell, and the new wire lands on it through a V1 cut whose M1 enclosure the frozen check counts as a
# change of M1 (26 of them in run R24, and no M1 wire).
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 changes only the routing of the status spare group and of the nets that it joins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The spares that hold the new bit's registers keep their spare names.
[[crossing]]
scheme = "qualified"
from = ["spare_status_reset_flop"]
reason = "hold_data[17] of the ring node, a holding register like the others: it loads only while the handshake is idle and stays stable while the request is high"

[[crossing]]
scheme = "qualified"
from = ["spare_status_scan_flop1"]
reason = "read_data[17] of the configuration agent, loaded with the other read-data bits before the acknowledge rises and stable until the request falls"
