# Top GDS from the final DEF, with the lane tile's GDS and the kit's cells kept as instances of their own layouts

import os

import klayout.db as db

# Layer map
# The platform's technology gives the layer map and the reader's settings. Its LEF paths count from the DEF's
# folder, so every LEF and GDS file is named here in full, or the vias of the routing and the tiles would be lost.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + [os.environ["TILE_LEF"]]
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
layouts = os.environ["SC_GDS"].split() + [os.environ["TILE_GDS"]]
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Checks
# Every placed cell, the tiles too, must have found its layout, and the routing must have its vias, which the reader
# makes as cells of their own. The tiles must carry their own routing on every layer up to M6.
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(empty))
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        raise RuntimeError(f"no {name} shapes in the routing")
tiles = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("mrx_tile")]
if len(tiles) != 16:
    raise RuntimeError(f"{len(tiles)} tile instances in the layout")
tile = layout.cell(tiles[0].cell_index)
for name, number in (("M2", 20), ("M4", 40), ("M6", 60)):
    index = layout.find_layer(number, 0)
    if index is None or tile.begin_shapes_rec(index).at_end():
        raise RuntimeError(f"the tile's layout has no {name} shapes")

layout.write(os.environ["GDS"])
print(f"wrote {os.environ['GDS']}: {top.name}, {top.child_instances()} instances, {len(tiles)} tiles")
