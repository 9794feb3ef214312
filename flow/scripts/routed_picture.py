# Routed layout picture for the README: macros, standard-cell density and the top supply straps, from the GDS
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

source = db.Layout()
source.read(os.environ["PICTURE_GDS"])
top = source.top_cell()
dbu = source.dbu
die = top.bbox()

# Macro kinds by master, with their fill colours
macro_kinds = [("fakeregfile_128x64", "reorder buffer", 0x3b5b92),
               ("fakeram_256x64", "descriptor ring", 0x2e8b57),
               ("fakeram7_128x64", "queue-pair contexts", 0x8b5a2b),
               ("fakeram7_64x256", "region table", 0x7b3f8c)]
physical = ("FILLER", "DECAP", "TAPCELL")

# The macros' GDS cells are empty, so their outlines come from the platform's LEF
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
outlines = {}
for master, _, _ in macro_kinds:
    with open(os.path.join(lef_dir, master + ".lef")) as lef:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
    outlines[master] = db.Box(0, 0, int(round(float(width) / dbu)), int(round(float(height) / dbu)))

# Standard-cell area per bin, fillers, decaps and taps left out
step = int(round(2.0 / dbu))
columns = die.width() // step + 1
rows = die.height() // step + 1
area = numpy.zeros((columns, rows))
macros = {master: [] for master, _, _ in macro_kinds}
for inst in top.each_inst():
    name = inst.cell.name
    if name in macros:
        macros[name].append(inst.trans * outlines[name])
    elif not name.startswith(physical):
        box = inst.bbox()
        centre = box.center()
        area[(centre.x - die.left) // step, (centre.y - die.bottom) // step] += box.area()
density = area / (step * step)
if not all(macros.values()):
    sys.exit("routed_picture: no instance of " + ", ".join(master for master, boxes in macros.items() if not boxes))

# Supply straps on M7 to M9, drawn as centre lines
# Signal wires on M7 are narrow, so only wide shapes are kept there.
strap_layers = [("M7", 70, 0xd08000), ("M8", 80, 0xd7301f), ("M9", 90, 0x1f78b4)]
strap_min_width = int(round(0.3 / dbu))
line_width = int(round(0.5 / dbu))
straps = {}
for name, number, _ in strap_layers:
    index = source.find_layer(number, 0)
    lines = []
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) < strap_min_width:
                continue
            centre = box.center()
            if box.width() > box.height():
                lines.append(db.Box(box.left, centre.y - line_width // 2, box.right, centre.y + line_width // 2))
            else:
                lines.append(db.Box(centre.x - line_width // 2, box.bottom, centre.x + line_width // 2, box.top))
    straps[name] = lines
if not straps["M8"] or not straps["M9"]:
    sys.exit("routed_picture: no supply straps on M8 or M9")

# Picture layout, with a legend strip under the die
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view_layers = []


def add_layer(number, fill, frame, dither=0):
    index = picture.layer(number, 0)
    node = lay.LayerProperties()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view_layers.append(node)
    return index


# Density in five shades, lightest for the sparsest bins
shades = [0xefebe3, 0xddd6c9, 0xc9c0af, 0xb4a994, 0x9d917b]
for level, shade in enumerate(shades):
    index = add_layer(10 + level, shade, shade)
    low = level / len(shades)
    high = (level + 1) / len(shades) if level + 1 < len(shades) else numpy.inf
    region = db.Region()
    for column, row in zip(*numpy.nonzero((density > low) & (density <= high))):
        left = die.left + int(column) * step
        bottom = die.bottom + int(row) * step
        region.insert(db.Box(left, bottom, left + step, bottom + step))
    canvas.shapes(index).insert(region.merged() & db.Region(die))

# Die outline
outline = add_layer(20, 0x000000, 0x000000, dither=1)
canvas.shapes(outline).insert(die)

# Macros
for number, (master, _, colour) in enumerate(macro_kinds):
    index = add_layer(30 + number, colour, 0x000000)
    for box in macros[master]:
        canvas.shapes(index).insert(box)

# Straps over everything
for number, (name, _, colour) in enumerate(strap_layers):
    index = add_layer(40 + number, colour, colour)
    for box in straps[name]:
        canvas.shapes(index).insert(box)

# Legend, three entries a row under the die
text_layer = add_layer(50, 0x000000, 0x000000)
entries = [([30 + number], f"{label} ({len(macros[master])})")
           for number, (master, label, _) in enumerate(macro_kinds)]
entries.append(([10 + level for level in range(len(shades))], "standard-cell density"))
entries += [([40 + number], f"{name} supply straps ({len(straps[name])})")
            for number, (name, _, _) in enumerate(strap_layers)]
micron = int(round(1.0 / dbu))
column_pitch = die.width() // 3
for number, (layers, label) in enumerate(entries):
    left = die.left + (number % 3) * column_pitch
    bottom = die.bottom - (6 + 10 * (number // 3)) * micron
    width = 6 * micron // len(layers)
    for position, layer_number in enumerate(layers):
        swatch = db.Box(left + position * width, bottom, left + (position + 1) * width, bottom + 3 * micron)
        canvas.shapes(picture.layer(layer_number, 0)).insert(swatch)
    # The text's origin sits on the swatch edge, where KLayout's origin dot is not seen
    text = db.Text("  " + label, db.Trans(left + 6 * micron, bottom + 3 * micron // 2))
    text.valign = db.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(text)

view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for node in view_layers:
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 800, 680)
