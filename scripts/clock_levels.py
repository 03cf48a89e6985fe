# Clock tree picture by level

import math
import os

import pya

shapes = shapes  # noqa: F821 (given with -rd)
image = image  # noqa: F821

# Read the shapes that the layout picture script wrote
boxes = {"die": [], "keepout": [], "macro": [], "cell": []}
markers = []
clocks = []
title = ""
with open(shapes) as rows:
    for row in rows:
        fields = row.rstrip("\n").split("\t")
        if fields[0] in boxes:
            boxes[fields[0]].append(pya.DBox(*map(float, fields[1:5])))
        elif fields[0] == "tree":
            markers.append((int(fields[1]), fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
        elif fields[0] == "clock":
            clocks.append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
        elif fields[0] == "title":
            title = fields[1]
        else:
            raise RuntimeError(f"unknown row in {shapes}: {row.strip()}")
if not markers or len(boxes["die"]) != 1 or len(boxes["keepout"]) != 1:
    raise RuntimeError(f"{shapes} has no tree cells, die or keep-out")

# Group the levels into at most eight colours, from blue at the port to red at the leaves
palette = [0x4F7CFF, 0x00C2FF, 0x00E0A0, 0x9AE62E, 0xFFE12E, 0xFFA629, 0xFF6A2B, 0xFF2E7E]
deepest = max(entry[0] for entry in markers)
span = (deepest + 7) // 8
bins = (deepest + span - 1) // span


def bin_colour(index):
    return palette[round(index * 7 / (bins - 1)) if bins > 1 else 0]


# Size a marker by the cell's drive, in micrometres of radius
def radius(master):
    drive = master.rsplit("_", 1)[-1]
    if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")) or not drive.isdigit():
        return 8.0
    return {16: 8.5, 8: 6.5}.get(int(drive), 5.0 if int(drive) >= 4 else 4.0)


def marker(shape, x, y, size):
    if shape == "none":
        return pya.DPolygon()
    if shape == "circle":
        return pya.DPolygon.ellipse(pya.DBox(x - size, y - size, x + size, y + size), 20)
    if shape == "triangle":
        return pya.DPolygon([pya.DPoint(x - size, y - 0.8 * size), pya.DPoint(x + size, y - 0.8 * size),
                             pya.DPoint(x, y + 1.1 * size)])
    return pya.DPolygon([pya.DPoint(x, y - 1.2 * size), pya.DPoint(x + size, y), pya.DPoint(x, y + 1.2 * size),
                         pya.DPoint(x - size, y)])


def shape_of(clock, kind):
    if kind == "clock_gate":
        return "diamond"
    return "circle" if clock == "core_clk" else "triangle"


# Make one layer for each colour and style, the trunk's levels above the leaves
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_levels")
styles = []


def add_layer(colour, filled, width=1):
    number = len(styles) + 1
    styles.append((number, colour, filled, width))
    return layout.layer(number, 0)


cell_layer = add_layer(0x454545, True)
outline_layer = add_layer(0x9A9A9A, False, 2)
level_layers = [add_layer(bin_colour(index), True) for index in reversed(range(bins))][::-1]
text_layer = add_layer(0xFFFFFF, True)
note_layer = add_layer(0xB0B0B0, True)

# Draw the standard cells dim and outline the die, keep-out and macros
cells = pya.Region()
for box in boxes["cell"]:
    cells.insert(box.to_itype(layout.dbu))
top.shapes(cell_layer).insert(cells.merged())
for kind in ("die", "keepout", "macro"):
    for box in boxes[kind]:
        top.shapes(outline_layer).insert(box)

# Draw the tree cells
for level, clock, kind, master, x, y in markers:
    top.shapes(level_layers[(level - 1) // span]).insert(marker(shape_of(clock, kind), x, y, radius(master)))

# Write the legend east of the die
die = boxes["die"][0]
margin = 0.02 * die.width()
panel = die.right + 2 * margin
line = 0.04 * die.height()
text_height = 0.5 * line
indent = 1.2 * line
generator = pya.TextGenerator.default_generator()
cursor = die.top - 0.5 * line


def write(text, layer=text_layer, scale=1.0, shape=None, size=7.5):
    global cursor
    if shape:
        top.shapes(layer).insert(marker(shape, panel + 0.4 * line, cursor + 0.05 * line, size))
    region = generator.text(text, layout.dbu, scale * text_height / generator.dheight())
    region.move(pya.DVector(panel + (indent if shape else 0.0), cursor - 0.5 * scale * text_height).to_itype(layout.dbu))
    top.shapes(layer).insert(region)
    cursor -= line * max(scale, 1.0)


keepout = boxes["keepout"][0]
label = generator.text("keep-out", layout.dbu, text_height / generator.dheight())
label.move(pya.DVector(keepout.center().x - 0.5 * label.bbox().width() * layout.dbu,
                       keepout.center().y - 0.5 * text_height).to_itype(layout.dbu))
top.shapes(note_layer).insert(label)

write("Clock tree by level", scale=1.3)
write("/".join(title.split("/")[-2:]), note_layer)
cursor -= 0.4 * line
for name, buffers, gates, levels in clocks:
    write(f"{name}, {levels} levels", shape=shape_of(name, "clock_tree"), size=11.0)
    write(f"{buffers} cells" + (f", {gates} gates" if gates else ""), note_layer, shape="none")
write("clock gate", shape="diamond", size=10.0)
cursor -= 0.4 * line
write("Colour: level from port")
for index in range(bins):
    first = index * span + 1
    last = min(first + span - 1, deepest)
    write(f"{first}" if first == last else f"{first} to {last}", level_layers[index], shape="circle", size=11.0)
cursor -= 0.4 * line
write("Size: drive")
for size, text in ((radius("sg13g2_buf_4"), "buf_4 or less"), (radius("sg13g2_buf_8"), "buf_8"),
                   (radius("sg13g2_buf_16"), "buf_16")):
    write(text, note_layer, shape="circle", size=size)
cursor -= 0.4 * line
write("Dim: standard cells", note_layer)
write("Outlined: macros,", note_layer)
write("keep-out", note_layer)

# Set the colours, each layer drawn over those before it
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, colour, filled, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Save the picture about 1200 pixels wide
area = pya.DBox(die.left - margin, die.bottom - margin, panel + 0.3 * die.width(), die.top + margin)
width = 1200
height = math.ceil(width * area.height() / area.width())
view.save_image_with_options(image, width, height, 0, 2, 0, area, False)
print(f"picture: {len(markers)} tree cells in {bins} colours of {span} levels, {len(boxes['cell'])} standard cells, "
      f"{width} x {height} pixels, {os.path.getsize(image)} bytes")
