# Draws the placed instances, coloured by unit, into the small PNG that the README shows
import os
import re
import klayout.db as db
import klayout.lay as lay

colours = {
    "macro": 0x404040, "u_slots": 0x4e79a7, "u_packer": 0xf28e2b, "u_capsule": 0xe15759,
    "u_order": 0x76b7b2, "u_sgl": 0x59a14f, "u_fetch": 0xedc948, "u_cpl": 0xb07aa1,
    "u_region": 0xff9da7, "u_cmd_in": 0x9c755f, "u_cfg": 0xbab0ac, "u_batcher": 0x86bcb6,
    "other": 0xd0d0d0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("quinault_sqp")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}

with open(os.environ["PICTURE_LIST"]) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / float(fields[5])
            box = [int(float(v) * scale) for v in fields[1:5]]
            die = db.Box(*box)
            continue
        box = db.Box(*[int(float(v) * scale) for v in fields[2:6]])
        unit = "macro" if fields[0] == "macro" else re.sub(r"[.\\/].*", "", fields[1])
        if unit not in colours:
            unit = "other"
        top.shapes(layers[unit]).insert(box)

# Detailed-route markers, when a report is given, as small black squares on top
if os.environ.get("PICTURE_MARKERS"):
    colours["marker"] = 0x000000
    layers["marker"] = layout.layer(len(colours) - 1, 0)
    with open(os.environ["PICTURE_MARKERS"]) as report:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\)", report.read()):
            x, y = (int(float(v) * 1000.0) for v in match.groups())
            top.shapes(layers["marker"]).insert(db.Box(x - 150, y - 150, x + 150, y + 150))

outline = layout.layer(len(colours), 0)
top.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                    db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                    db.Point(die.left, die.bottom)], 400))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-font", "0")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
names = list(colours) + ["outline"]
for node in view.each_layer():
    name = names[node.source_layer]
    colour = colours.get(name, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 840, 620)
