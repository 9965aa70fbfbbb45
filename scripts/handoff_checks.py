"""Read-back of the hand-off: the merged GDS, each abstract LEF against its GDS, the port slacks
of each Liberty view against its full netlist, and the LVS comparison with the SRAMs as black boxes."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

SHOWN = 20
# GDS layer of each routing layer's drawing and pins, and of the die area (the kit's stream map)
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_TYPE = 2
LABEL_TYPE = 25
BOUNDARY = (189, 4)


class Failure(Exception):
    pass


def read_gds(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise Failure(f"{path} has no cell {top}")
    tops = [each.name for each in layout.top_cells()]
    if tops != [top]:
        raise Failure(f"{path} has the top cells {' '.join(tops)}, not {top} alone")
    return layout, cell


def placed_counts(layout, cell, memo=None):
    """Placements of each cell anywhere below the given one, arrays counted by their members."""
    memo = {} if memo is None else memo
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = Counter()
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        number = inst.cell_inst.size()
        counts[child.name] += number
        for name, below in placed_counts(layout, child, memo).items():
            counts[name] += number * below
    memo[cell.cell_index()] = counts
    return counts


def merged(arguments):
    layout, top = read_gds(arguments.gds, arguments.top)
    problems = []

    # Every referenced cell has a layout of its own, the kit's placeholder cells aside
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        problems.append(f"{len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")

    counts = placed_counts(layout, top)
    for expect in arguments.expect:
        name, number = expect.split("=")
        if counts[name] != int(number):
            problems.append(f"{counts[name]} placements of {name}, {number} expected")

    # A merged block holds the same layout as its own GDS: as many shapes of its own on every layer,
    # and as many placements of every cell below it
    for pair in arguments.block:
        name, path = pair.split("=")
        block_layout, block = read_gds(path, name)
        inner = layout.cell(name)
        if inner is None:
            problems.append(f"{arguments.top} holds no cell {name}")
            continue
        for label, found, own in (("placements", placed_counts(layout, inner), placed_counts(block_layout, block)),
                                  ("shapes", shape_counts(layout, inner), shape_counts(block_layout, block))):
            if found != own:
                keys = sorted(key for key in set(found) | set(own) if found[key] != own[key])
                problems.append(f"{name} in {arguments.top} differs from {path} in {label} of "
                                + ", ".join(f"{key} ({found[key]} against {own[key]})" for key in keys[:5]))
    report("merged", problems, f"cells={len(list(top.called_cells()))} "
           + " ".join(f"{name}={counts[name]}" for name in sorted(set(e.split('=')[0] for e in arguments.expect))))


def shape_counts(layout, cell):
    """Shapes of the cell itself on each layer."""
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if cell.shapes(index).size():
            counts[f"{info.layer}/{info.datatype}"] = cell.shapes(index).size()
    return counts


def read_lef(path, name):
    """Outline, pins with their use and shapes, and obstructed layers of one macro."""
    macro = {"pins": {}, "obstructions": set(), "origin": (0.0, 0.0)}
    inside = False
    pin = section = layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": [], "antenna": set()}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                macro["pins"][pin]["antenna"].add(words[0])
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs" and not pin:
                    macro["obstructions"].add(layer)
            elif words[0] == "RECT" and pin:
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line.strip()}")
                macro["pins"][pin]["shapes"].append((layer, box))
    if "size" not in macro:
        raise Failure(f"{path} has no macro {name} with a SIZE")
    return macro


def lef(arguments):
    macro = read_lef(arguments.lef, arguments.top)
    layout, top = read_gds(arguments.gds, arguments.top)
    dbu = layout.dbu
    problems = []

    # Outline: the LEF's size at its origin against the die area drawn in the GDS
    boundary = layout.find_layer(*BOUNDARY)
    boxes = [shape.box for shape in top.shapes(boundary).each()] if boundary is not None else []
    if len(boxes) != 1:
        problems.append(f"{len(boxes)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]} in the GDS, one expected")
    else:
        x0, y0 = (-value for value in macro["origin"])
        outline = db.Box(round(x0 / dbu), round(y0 / dbu), round((x0 + macro["size"][0]) / dbu),
                         round((y0 + macro["size"][1]) / dbu))
        if outline != boxes[0] or top.bbox() != boxes[0]:
            problems.append(f"outline: LEF {outline.to_dtype(dbu)}, GDS boundary {boxes[0].to_dtype(dbu)}, "
                            f"GDS extent {top.bbox().to_dtype(dbu)}")

    # Pin shapes and labels of the GDS by layer and name: a pin shape carries its net's name as a
    # property, and a label sits on it
    shapes = {}
    labels = {}
    for layer, number in LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_TYPE)
        label_layer = layout.find_layer(number, LABEL_TYPE)
        region = {}
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                name = shape.property(1)
                region.setdefault(name, db.Region()).insert(shape.polygon)
        shapes[layer] = region
        labels[layer] = {}
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels[layer].setdefault(shape.text.string, []).append(shape.text.position())

    checked = 0
    for pin, entry in macro["pins"].items():
        if not entry["shapes"]:
            problems.append(f"{pin}: no shape in the LEF")
        for layer, (x0, y0, x1, y1) in entry["shapes"]:
            checked += 1
            if layer not in LAYERS:
                problems.append(f"{pin}: shape on {layer}, which is not a routing layer")
                continue
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            region = shapes[layer].get(pin)
            if region is None or not (db.Region(box) - region).is_empty():
                problems.append(f"{pin}: {layer} {box.to_dtype(dbu)} lies on no {layer} pin shape of that name in the GDS")
        layers = {layer for layer, _ in entry["shapes"]}
        if not any(labelled(shapes[layer].get(pin), labels[layer].get(pin, [])) for layer in layers if layer in LAYERS):
            problems.append(f"{pin}: no {'/'.join(sorted(layers))} label of that name on its pin in the GDS")

    # Supply pins, the signal pins' antenna values and the obstructions
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        if name not in macro["pins"] or macro["pins"][name]["use"] != use:
            problems.append(f"no {use} pin {name}")
    unloaded = read_unloaded(arguments.pins)
    for pin, entry in macro["pins"].items():
        if entry["use"] != "SIGNAL" or pin in unloaded:
            continue
        wanted = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(entry["direction"])
        if wanted and wanted not in entry["antenna"]:
            problems.append(f"{pin}: {entry['direction'].lower()} without {wanted}")
    if not macro["obstructions"]:
        problems.append("no obstruction")
    supplies = sum(1 for entry in macro["pins"].values() if entry["use"] in ("POWER", "GROUND"))
    report("lef", problems, f"pins={len(macro['pins'])} supply_pins={supplies} shapes={checked} "
           f"size={macro['size'][0]}x{macro['size'][1]} obstructed={len(macro['obstructions'])}")


def read_unloaded(path):
    """Ports whose net reaches no cell pin (the partition's test_mode), which have no antenna area."""
    unloaded = set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2:
                unloaded.add(fields[0])
    return unloaded


def labelled(region, points):
    return region is not None and any(polygon.inside(point) for point in points for polygon in region.each())


def report(check, problems, figures):
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    if problems:
        print(f"handoff_{check}: FAIL {figures} problems={len(problems)}")
        sys.exit(1)
    print(f"handoff_{check}: PASS {figures}")


def wrapper(arguments):
    """A module with the level's own ports, holding the level as one cell."""
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    match = re.search(rf"^module {re.escape(arguments.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise Failure(f"{arguments.netlist} has no module {arguments.top}")
    names = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():]
    declarations = []
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] not in ("input", "output", "inout"):
            break
        declarations.append(line)
    declared = {re.sub(r"\[.*?\]", "", line).split()[-1].rstrip(";") for line in declarations}
    if declared != set(names):
        raise Failure(f"{arguments.netlist}: the port list and the declarations of {arguments.top} differ")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(arguments.out, "w") as out:
        out.write(f"// Wrapper for the hand-off view of {arguments.top}, written by scripts/handoff_checks.py\n")
        out.write(f"module {arguments.top}_view ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {arguments.top} u_view (\n    {connections});\n")
        out.write("endmodule\n")
    print(f"handoff_wrapper: wrapper of {len(names)} ports written to {arguments.out}")


def read_slacks(path):
    """{port: (direction, setup, hold)} from a table of scripts/handoff_slacks.tcl."""
    with open(path) as table:
        rows = [line.split() for line in table if not line.startswith("#")]
    unparsed = [" ".join(row) for row in rows if len(row) != 4]
    if unparsed or not rows:
        raise Failure(f"{path}: {len(rows)} ports, unparsed: {'; '.join(unparsed[:3])}")
    return {row[0]: tuple(row[1:]) for row in rows}


def compare(arguments):
    full = read_slacks(arguments.full)
    view = read_slacks(arguments.view)
    problems = []
    rows = {}
    for port, (direction, *slacks) in full.items():
        if port not in view:
            problems.append(f"{port} missing in the view's table")
            continue
        for index, check in ((0, "setup"), (1, "hold")):
            a, b = slacks[index].upper(), view[port][1 + index].upper()
            if "INF" in (a, b):
                if a != b:
                    problems.append(f"{port} {check}: full {a}, view {b}")
                continue
            rows.setdefault((direction, check), []).append((float(b) - float(a), port, a, b))
    problems.extend(f"{port} missing in the full table" for port in view if port not in full)

    print(f"{'ports':6} {'check':6} {'count':>5} {'mean_ns':>8} {'min_ns':>8} {'max_ns':>8}  worst port (full, view)")
    for (direction, check), group in sorted(rows.items()):
        differences = sorted(row[0] for row in group)
        _, port, a, b = max(group, key=lambda row: abs(row[0]))
        mean = sum(differences) / len(differences)
        print(f"{direction:6} {check:6} {len(group):5d} {mean:+8.4f} {differences[0]:+8.4f} {differences[-1]:+8.4f}"
              f"  {port} ({a}, {b})")
    compared = [(row, check) for (_, check), group in rows.items() for row in group]
    if not compared:
        raise Failure("no port compared")
    problems.extend(f"{port} {check}: full {a}, view {b}" for (difference, port, a, b), check in compared
                    if abs(difference) > arguments.limit)
    (difference, port, _, _), check = max(compared, key=lambda item: abs(item[0][0]))
    worst = (difference, f"{port} {check}")
    report("ports", problems, f"worst_ns={worst[0]:+.4f} at=\"{worst[1]}\" limit_ns={arguments.limit}")


def lvs(arguments):
    """The deck's layout and schematic netlists compared again with the kit's macros as black boxes."""
    run = db.LayoutVsSchematic()
    run.read(arguments.lvsdb)
    layout, schematic = run.netlist(), run.reference
    if layout is None or schematic is None:
        raise Failure(f"{arguments.lvsdb} holds no layout or no schematic netlist")
    for netlist in (layout, schematic):
        netlist.case_sensitive = False
        for pattern in arguments.blank:
            netlist.blank_circuit(pattern)
        netlist.simplify()
    # The deck's own limits on extracted resistors and capacitors
    comparer = db.NetlistComparer()
    comparer.max_resistance = 1e9
    comparer.min_capacitance = 1e-18
    cross = db.NetlistCrossReference()
    comparer.compare(layout, schematic, cross)
    problems = []
    top = None
    for pair in cross.each_circuit_pair():
        first, second = pair.first(), pair.second()
        name = (first or second).name
        if name.lower() == arguments.top.lower():
            top = pair.status()
        if pair.status() == db.NetlistCrossReference.Match:
            continue
        problems.append(f"circuit {name}: {pair.status()}")
        for nets in cross.each_net_pair(pair):
            if nets.status() != db.NetlistCrossReference.Match:
                problems.append(f"  net layout {nets.first().expanded_name() if nets.first() else '-'},"
                                f" schematic {nets.second().expanded_name() if nets.second() else '-'}: {nets.status()}")
    if top is None:
        problems.append(f"no circuit {arguments.top} in the comparison")
    report("lvs", problems, f"top={arguments.top} circuits={sum(1 for _ in cross.each_circuit_pair())}"
           f" black_boxes={','.join(arguments.blank)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    merge = commands.add_parser("merged", help="the GDS holds every cell's layout")
    merge.add_argument("--gds", required=True)
    merge.add_argument("--top", required=True)
    merge.add_argument("--expect", action="append", default=[], help="CELL=N placements below the top")
    merge.add_argument("--block", action="append", default=[], help="CELL=GDS whose layout the top holds")
    merge.add_argument("--allow-empty", default="", help="cells that may be empty (a regular expression)")
    abstract = commands.add_parser("lef", help="an abstract LEF against its GDS")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--gds", required=True)
    abstract.add_argument("--top", required=True)
    abstract.add_argument("--pins", required=True, help="ports and their nets' cell pins, from flow/views.tcl")
    wrap = commands.add_parser("wrapper", help="a module that places the level as one cell")
    wrap.add_argument("--netlist", required=True)
    wrap.add_argument("--top", required=True)
    wrap.add_argument("--out", required=True)
    check = commands.add_parser("ports", help="the view's port slacks against the full netlist's")
    check.add_argument("--full", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--limit", type=float, default=0.020)
    versus = commands.add_parser("lvs", help="an LVS run's netlists compared with the macros as black boxes")
    versus.add_argument("--lvsdb", required=True)
    versus.add_argument("--top", required=True)
    versus.add_argument("--blank", action="append", default=[], help="circuits compared by their pins alone")
    arguments = parser.parse_args()
    commands = {"merged": merged, "lef": lef, "wrapper": wrapper, "ports": compare, "lvs": lvs}
    try:
        commands[arguments.command](arguments)
    except (Failure, OSError, RuntimeError, ValueError) as failure:
        print(f"  {failure}")
        print(f"handoff_{arguments.command}: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
