# Tile GDS from the final DEF, with the kit's cells kept as instances of their own layouts

import os

import klayout.db as db

# Layer map
# The platform's technology gives the layer map and the reader's settings. Its LEF paths count from the DEF's
# folder, so the LEF files are named here in full, or the vias of the routing would be lost without an error.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
lefdef.macro_layout_files = os.environ["SC_GDS"].split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Checks
# Every placed cell must have found its layout in the kit's GDS, and the routing must have its vias, which the
# reader makes as cells of their own.
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(empty))
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55)):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        raise RuntimeError(f"no {name} shapes in the routing")

layout.write(os.environ["GDS"])
print(f"wrote {os.environ['GDS']}: {top.name}, {top.child_instances()} instances")
