"""TopMetal2 spacing beside wide lines on a GDS (the kit's TM2.bR)."""

import argparse
import os
import sys

import klayout.db as db

# TopMetal2 drawing layer of the kit's layer map
TOPMETAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SHOWN = 20


def fail(message, figures="violations=0 wide_lines=0"):
    print(message)
    print(f"tm2_spacing: FAIL {figures}")
    sys.exit(1)


def read_topmetal2(path, top_name):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)

    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path}: no cell {top_name}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        named = [cell for cell in tops if cell.name in ("rau_top", "rau_part")]
        if len(named) != 1:
            fail(f"{path}: {len(tops)} top cells ({' '.join(c.name for c in tops[:8])}), name one with --top")
        top = named[0]

    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    region = db.Region()
    if layer is not None:
        region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    return layout.dbu, top.name, region


def check(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    dbu, top, topmetal2 = read_topmetal2(path, top_name)

    if topmetal2.is_empty():
        # The partition's grid stops at TopMetal1, so only its GDS may lack TopMetal2
        if top == "rau_part":
            print(f"{path}: cell {top} has no TopMetal2")
            print("tm2_spacing: PASS violations=0 wide_lines=0")
            return 0
        fail(f"{path}: cell {top} has no TopMetal2 shape on {TOPMETAL2[0]}/{TOPMETAL2[1]}")

    # Wide parts are what survives an opening by half the width limit, so a line of exactly 5 um drops out
    half = round(WIDE / 2 / dbu)
    wide = topmetal2.sized(-half).sized(half) & topmetal2
    wide.merge()

    # Each wide part against all TopMetal2, shielding off because every wide edge lies on a TopMetal2 edge
    space = round(SPACE / dbu)
    run = round(RUN / dbu) + 1
    pairs = wide.separation_check(topmetal2, space, False, db.Metrics.Projection, None, run, None, False)

    # Two wide lines report the same gap from both sides
    found = {}
    for pair in pairs.each():
        key = frozenset(tuple(sorted((edge.p1.to_s(), edge.p2.to_s()))) for edge in (pair.first, pair.second))
        found.setdefault(key, pair)

    print(f"{path}: cell {top}, {topmetal2.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE:g} um")
    for pair in sorted(found.values(), key=lambda p: (p.bbox().left, p.bbox().bottom))[:SHOWN]:
        box = pair.bbox()
        gap = pair.distance() * dbu
        run_length = min(pair.first.length(), pair.second.length()) * dbu
        print(f"  space {gap:.3f} um over {run_length:.2f} um at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    if len(found) > SHOWN:
        print(f"  ... {len(found) - SHOWN} more")

    verdict = "FAIL" if found else "PASS"
    print(f"tm2_spacing: {verdict} violations={len(found)} wide_lines={wide.count()}")
    return 1 if found else 0


def write_samples(folder):
    samples = {
        "tm2_close.gds": 4.0,
        "tm2_apart.gds": 6.0,
        "tm2_short.gds": 4.0,
    }
    paths = []
    for name, gap in samples.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("tm2_sample")
        layer = layout.layer(*TOPMETAL2)
        shift = 20.0 if name == "tm2_short.gds" else 0.0
        cell.shapes(layer).insert(db.DBox(0, 0, 10, 60))
        cell.shapes(layer).insert(db.DBox(10 + gap, shift, 20 + gap, 60 + shift))
        path = os.path.join(folder, name)
        layout.write(path)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/rau_top/final.gds")
    parser.add_argument("--top", help="top cell, when the GDS has several")
    parser.add_argument("--samples", metavar="FOLDER", help="write the three sample GDS files and stop")
    arguments = parser.parse_args()

    if arguments.samples:
        os.makedirs(arguments.samples, exist_ok=True)
        for path in write_samples(arguments.samples):
            print(path)
        return 0
    return check(arguments.gds, arguments.top)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print(f"error: {type(error).__name__}: {error}")
        print("tm2_spacing: FAIL violations=0 wide_lines=0")
        sys.exit(1)
