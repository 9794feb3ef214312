# Draws the routed GDS, signal layers M2 to M7 and the macros, into the small PNG that the README shows
import os
import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the platform's layer map, drawn bottom to top
metals = [("M2", 20, 0x9ecae1), ("M3", 30, 0xfdae6b), ("M4", 40, 0xa1d99b),
          ("M5", 50, 0xbcbddc), ("M6", 60, 0xfc9272), ("M7", 70, 0x6baed6)]

layout = db.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, number, colour in metals:
    node = lay.LayerProperties()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

# Macro outlines, from their boundary in the layout
boxes = layout.layer(1000, 0)
for inst in top.each_inst():
    if inst.cell.name.startswith("fake"):
        top.shapes(boxes).insert(inst.bbox())
node = lay.LayerProperties()
node.source = "1000/0"
node.fill_color = 0x404040
node.frame_color = 0x404040
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 840, 620)
