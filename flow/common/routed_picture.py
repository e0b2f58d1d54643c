# Picture of a routed level from its DEF and the marks that the level's picture script wrote

import os

import klayout.db as db
import klayout.lay as lay

# Routing, each shape named by its net
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ.get("BLOCK_LEFS", "").split()
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.net_property_name = "net"
for setting in ("produce_special_routing", "produce_pins", "produce_lef_pins", "produce_obstructions",
                "produce_via_geometry", "produce_blockages", "produce_placement_blockages", "produce_regions",
                "produce_labels", "produce_lef_labels", "produce_cell_outlines", "produce_fills"):
    setattr(lefdef, setting, False)
routed = db.Layout()
routed.read(os.environ["DEF"], options)
routed_top = routed.top_cell()

# Marks
title = ""
styles = []
areas = {}
boxes = {}
labels = []
net_styles = {}
with open(os.environ["MARKS"]) as marks:
    for line in marks:
        words = line.split()
        if not words:
            continue
        if words[0] == "title":
            title = line.split(None, 1)[1].strip()
        elif words[0] == "die":
            die = db.Box(*[int(value) for value in words[1:5]])
        elif words[0] == "style":
            name, kind, colour, wire_pixels = words[1:5]
            styles.append((name, kind, int(colour[1:], 16), float(wire_pixels), " ".join(words[5:])))
            areas[name] = db.Region()
            boxes[name] = db.Region()
        elif words[0] == "area":
            areas[words[1]].insert(db.Box(*[int(value) for value in words[2:6]]))
        elif words[0] == "cell":
            boxes[words[1]].insert(db.Box(*[int(value) for value in words[2:6]]))
        elif words[0] == "block":
            box = db.Box(*[int(value) for value in words[3:7]])
            boxes[words[1]].insert(box)
            labels.append((words[1], words[2], box))
        elif words[0] == "net":
            net_styles[words[2]] = words[1]

# Scale
# Sizes are set in pixels of the saved image and turned into database units here.
width = int(os.environ.get("WIDTH", "1100"))
margin = die.width() // 40
units_per_pixel = (die.width() + 2 * margin) / width


def pixels(count):
    return int(round(count * units_per_pixel))


def tint(colour, share):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    return sum(int(round(part + (255 - part) * share)) << shift for part, shift in ((red, 16), (green, 8), (blue, 0)))


picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("picture")
layer_order = []


def new_layer(fill, frame, frame_width=1, transparent=False):
    index = picture.layer(len(layer_order) + 1, 0)
    layer_order.append((index, fill, frame, frame_width, transparent))
    return canvas.shapes(index)


# Wires by style
signal = db.Region()
highlighted = {style[0]: db.Region() for style in styles if style[1] == "wires"}
drawn_nets = set()
for layer_index in routed.layer_indexes():
    for shape in routed_top.shapes(layer_index).each():
        net = shape.property("net")
        style = net_styles.get(net)
        if style in highlighted:
            highlighted[style].insert(shape.polygon)
            drawn_nets.add(net)
        else:
            signal.insert(shape.polygon)

# A highlighted net without wires means that the names of the marks and the DEF disagree, and the picture would
# leave out what it claims to show.
missing = sorted(set(net_styles) - drawn_nets)
if signal.is_empty() or missing:
    raise RuntimeError(f"no routing for {len(missing)} marked nets (first {missing[:3]}) or for the signal nets")

# Areas, blocks and cells under the routing
# Signal wires keep their own width, a fraction of a pixel, and show as a grey of their density. They are drawn
# transparent, which the viewer does as a bitwise AND of the colours, so the grey 0xbf takes 0x40 off every channel
# of a light colour below it and a block or a cell keeps its hue under its wiring.
outline_colour = 0x3c4658
for name, kind, colour, wire_pixels, text in styles:
    if not areas[name].is_empty():
        new_layer(tint(colour, 0.85), tint(colour, 0.85)).insert(areas[name])
for name, kind, colour, wire_pixels, text in styles:
    if kind != "wires":
        new_layer(colour, colour).insert(boxes[name])
signal_colour = 0xbfbfbf
new_layer(signal_colour, signal_colour, 1, True).insert(signal)

# Block outlines and label patches
# A label sits in the upper part of its block on a patch of the block colour, so that the wires crossing the block
# leave it readable.
font = db.TextGenerator.default_generator()
font_height = font.height() * font.dbu()
label_glyphs = db.Region()
for name, kind, colour, wire_pixels, text in styles:
    if kind == "block":
        new_layer(None, outline_colour, 2).insert(boxes[name])
        patches = new_layer(colour, colour)
        for style, label, box in labels:
            if style == name:
                glyphs = font.text(label, picture.dbu, box.height() * 0.2 * picture.dbu / font_height)
                glyphs.move(db.Point(box.center().x, box.bottom + box.height() * 4 // 5) - glyphs.bbox().center())
                patches.insert(glyphs.bbox().enlarged(pixels(6)))
                label_glyphs += glyphs

# Highlighted wires, widened to their width in pixels so that they stay visible when the picture is shown small
for name, kind, colour, wire_pixels, text in styles:
    if kind == "wires":
        wires = highlighted[name].merged()
        if wire_pixels > 0:
            wires = wires.sized(pixels(wire_pixels / 2))
        new_layer(colour, colour).insert(wires)

# Block labels
new_layer(outline_colour, outline_colour).insert(label_glyphs)

# Title and legend below the die
text_pixels = 32
line_pixels = 50
text_scale = pixels(text_pixels) * picture.dbu / font_height
swatch = pixels(text_pixels)
text_colour = 0x202020
text_shapes = new_layer(text_colour, text_colour)
y = die.bottom - margin - pixels(line_pixels)
text_shapes.insert(font.text(title, picture.dbu, text_scale).moved(db.Vector(die.left, y)))
entries = [("Other wiring", "wires", signal_colour, 2)]
entries += [(text, kind, colour, wire_pixels) for name, kind, colour, wire_pixels, text in styles]
column_width = (die.width() + 2 * margin) // 2
for position, (text, kind, colour, wire_pixels) in enumerate(entries):
    column = position % 2
    if column == 0:
        y -= pixels(line_pixels)
    x = die.left + column * column_width
    if kind == "wires":
        half = pixels(max(wire_pixels, 2) / 2)
        sample = db.Box(x, y + swatch // 2 - half, x + 2 * swatch, y + swatch // 2 + half)
        new_layer(colour, colour).insert(sample)
    else:
        # Cell and block samples take the colour that they show under a wire, where most of their area is seen.
        sample = db.Box(x, y, x + 2 * swatch, y + swatch)
        shade = colour & signal_colour
        new_layer(shade, outline_colour if kind == "block" else shade, 2 if kind == "block" else 1).insert(sample)
    text_shapes.insert(font.text(text, picture.dbu, text_scale).moved(db.Vector(x + 3 * swatch, y)))
bottom = y - margin

# Image
view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, frame_width, transparent in layer_order:
    info = picture.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.width = frame_width
    node.transparent = transparent
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
area = db.Box(die.left - margin, bottom, die.right + margin, die.top + margin)
height = int(round(area.height() / units_per_pixel))
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 2, 0, area.to_dtype(picture.dbu), False)
