# Layout picture of a placed database, from its DEF and the LEF views
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
lefs += os.environ.get("EXTRA_LEFS", "").split()
lefs = [os.path.abspath(lef) for lef in lefs]

# LEF geometry gives each cell its extent
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Instances become boxes: standard cells, macros and blocks apart
cells = layout.layer(1000, 0)
blocks = layout.layer(1001, 0)
largest_cell = 20.0 / layout.dbu
for instance in top.each_inst():
    box = instance.bbox()
    target = blocks if box.height() > largest_cell else cells
    top.shapes(target).insert(box)
top.clear_insts()
outline = layout.layer(1002, 0)
top.shapes(outline).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
boxes = png_file + ".oas"
top.write(boxes)
view.load_layout(boxes, True)
os.remove(boxes)
view.clear_layers()
sources = {}
for info in layout.layer_infos():
    sources[f"{info.layer}/{info.datatype}"] = f"{info.layer}/{info.datatype}@1"
    if info.name:
        sources[info.name] = f"{info.layer}/{info.datatype}@1"
# The first layer in the list is drawn on top
styles = [
    ("Metal3.PIN", "#d62728", 0),
    ("Metal4.PIN", "#d62728", 0),
    ("1002/0", "#202020", 1),
    ("1001/0", "#606060", 2),
    ("1000/0", "#4f7fc0", 0),
    ("TopMetal1", "#f0c890", 1),
    ("TopMetal2", "#e0b080", 1),
]
for name, color, pattern in styles:
    if name not in sources:
        continue
    node = lay.LayerPropertiesNode()
    node.source = sources[name]
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(os.environ.get("PICTURE_HEIGHT", "600"))
view.save_image(png_file, width, height)
