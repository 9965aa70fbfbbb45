# Layout picture of a placed or routed level, from its DEF and the LEF views
import os
import struct
import sys
import zlib

import klayout.db as db
import numpy

def_file, png_file = sys.argv[1], sys.argv[2]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
lefs += os.environ.get("EXTRA_LEFS", "").split()
lefs = [os.path.abspath(lef) for lef in lefs]
macro_names = set(os.environ.get("MACRO_NAMES", "").split())

# A block's own DEF (PICTURE_BLOCKS="rau_part=build/rau_part/final.def") is drawn inside each of
# its instances; a block without one is drawn as an outlined box.
block_defs = dict(entry.split("=", 1) for entry in os.environ.get("PICTURE_BLOCKS", "").split())

# Signal wires and supply wires come in apart; via geometry and pins are left out, since at
# about 2 um a pixel they only darken the picture.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.routing_suffix = ".NET"
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 100
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_fills = False

SIGNAL = ["Metal2", "Metal3", "Metal4", "Metal5"]
CLASSES = ["power", "cells", "macros", "blocks"] + SIGNAL


def read_level(path):
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    boxes = {name: [] for name in CLASSES}

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name.split(";")[0]
        if name.endswith(".SPNET"):
            target = "power"
        elif name.endswith(".NET") and name[:-4] in SIGNAL:
            target = name[:-4]
        else:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes[target].append((box.left, box.bottom, box.right, box.top))

    # Fillers are left out, so the rows show where the logic is
    inside = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap"):
            continue
        box = instance.dbbox()
        corners = (box.left, box.bottom, box.right, box.top)
        if name in macro_names:
            boxes["macros"].append(corners)
        elif name.startswith("sg13g2_"):
            boxes["cells"].append(corners)
        else:
            boxes["blocks"].append(corners)
            if name in block_defs:
                inside.setdefault(name, []).append(instance.dcplx_trans)

    arrays = {name: numpy.array(boxes[name], dtype=float).reshape(-1, 4) for name in CLASSES}
    for name, placements in inside.items():
        block = read_level(block_defs[name])
        for trans in placements:
            for key in CLASSES:
                arrays[key] = numpy.vstack([arrays[key], transform(block[key], trans)])
    arrays["die"] = top.dbbox()
    return arrays


def transform(boxes, trans):
    origin = trans * db.DPoint(0, 0)
    x_axis = trans * db.DPoint(1, 0) - origin
    y_axis = trans * db.DPoint(0, 1) - origin
    xs = [boxes[:, 0] * x_axis.x + boxes[:, i] * y_axis.x + origin.x for i in (1, 3)]
    xs += [boxes[:, 2] * x_axis.x + boxes[:, i] * y_axis.x + origin.x for i in (1, 3)]
    ys = [boxes[:, 0] * x_axis.y + boxes[:, i] * y_axis.y + origin.y for i in (1, 3)]
    ys += [boxes[:, 2] * x_axis.y + boxes[:, i] * y_axis.y + origin.y for i in (1, 3)]
    return numpy.column_stack([numpy.min(xs, 0), numpy.min(ys, 0), numpy.max(xs, 0), numpy.max(ys, 0)])


level = read_level(def_file)
die = level["die"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
margin = 4
scale = (width - 2 * margin) / die.width()
height = int(round(die.height() * scale)) + 2 * margin

# Coverage of each class on a grid eight times finer than the pixels, averaged down
FINE = 8


def coverage(boxes):
    grid = numpy.zeros((height * FINE, width * FINE), dtype=numpy.uint8)
    fine = scale * FINE
    left = numpy.floor((boxes[:, 0] - die.left) * fine).astype(int) + margin * FINE
    right = numpy.ceil((boxes[:, 2] - die.left) * fine).astype(int) + margin * FINE
    top = height * FINE - margin * FINE - numpy.ceil((boxes[:, 3] - die.bottom) * fine).astype(int)
    bottom = height * FINE - margin * FINE - numpy.floor((boxes[:, 1] - die.bottom) * fine).astype(int)
    for x0, x1, y0, y1 in zip(left, numpy.maximum(right, left + 1), top, numpy.maximum(bottom, top + 1)):
        grid[y0:y1, x0:x1] = 1
    return grid.reshape(height, FINE, width, FINE).mean(axis=(1, 3))


def outline(boxes, thickness):
    grid = numpy.zeros((height, width), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        left = int((x0 - die.left) * scale) + margin
        right = int((x1 - die.left) * scale) + margin
        top = height - margin - int((y1 - die.bottom) * scale)
        bottom = height - margin - int((y0 - die.bottom) * scale)
        grid[top:top + thickness, left:right] = True
        grid[bottom - thickness:bottom, left:right] = True
        grid[top:bottom, left:left + thickness] = True
        grid[top:bottom, right - thickness:right] = True
    return grid


# Colours and weights, bottom first; supply straps stay faint
STYLE = [
    ("power", (150, 150, 150), 0.10),
    ("cells", (100, 170, 100), 0.50),
    ("macros", (185, 185, 195), 0.95),
    ("Metal2", (40, 110, 200), 0.30),
    ("Metal3", (230, 140, 30), 0.35),
    ("Metal4", (210, 40, 40), 0.45),
    ("Metal5", (120, 60, 160), 0.55),
]
picture = numpy.full((height, width, 3), 255.0)
for name, colour, weight in STYLE:
    alpha = coverage(level[name])[:, :, None] * weight
    picture = picture * (1 - alpha) + numpy.array(colour, dtype=float) * alpha

picture[outline(level["macros"], 2)] = (40, 40, 60)
picture[outline(level["blocks"], 2)] = (20, 20, 20)
die_box = numpy.array([[die.left, die.bottom, die.right, die.top]])
picture[outline(die_box, 1)] = (20, 20, 20)

# Colours in steps of 8 and the 'up' filter keep the file small
rows = (numpy.clip(picture, 0, 255).astype(numpy.uint8) // 8) * 8
filtered = rows.astype(numpy.int16)
filtered[1:] -= rows[:-1]
filtered = (filtered % 256).astype(numpy.uint8).reshape(height, width * 3)
raw = numpy.hstack([numpy.full((height, 1), 2, dtype=numpy.uint8), filtered]).tobytes()


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"tEXt", b"Comment\0generated by flow/picture.py from " + def_file.encode()))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
