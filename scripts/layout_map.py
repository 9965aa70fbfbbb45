#!/usr/bin/env python3
"""Pin groups and supply taps of rau_top, from the PINS section of its final DEF.

  layout_map.py write --def build/rau_top/final.def --rst doc/integration.rst --layout TEXT
  layout_map.py check --def build/rau_top/final.def --rst doc/integration.rst
  layout_map.py sources --def build/rau_top/final.def --toml signoff/rau_top.toml [--check]

The sources mode writes the drop check's supply points of signoff/rau_top.toml, one at the centre
of each TopMetal2 tap, between the lines '# generated sources begin' and '# generated sources end';
with --check it only compares them. The points were written by hand once and went stale when the
die changed height (the record run top_signoff_12 stopped on them).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doc_block  # noqa: E402

GROUPS = [
    ("port 0 stream", r"rx0_\w+"),
    ("port 1 stream", r"rx1_\w+"),
    ("port 2 stream", r"rx2_\w+"),
    ("port 3 stream", r"rx3_\w+"),
    ("egress stream", r"eg_\w+"),
    ("core clock and reset", r"clk|rst_n"),
    ("AHB-Lite, its clock and reset", r"ahb_\w+|hclk|hresetn"),
    ("JTAG", r"tck|tms|tdi|tdo|tdo_en|trst_n"),
    ("scan and test", r"scan_in|scan_out|scan_clk_out|scan_en|test_mode"),
]
TAP_DEPTH_UM = 10.0
TAPS_PER_RAIL = 5


class MapError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise MapError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    pins = []
    for entry in re.split(r"\n    - ", "\n" + section.group(1))[1:]:
        name = entry.split()[0]
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N", port)
            if not shapes or not place:
                raise MapError(f"{path}: pin {name} has a port without a shape or an N placement")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in shapes:
                pins.append((name, layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale,
                             (x0 + int(c)) / scale, (y0 + int(d)) / scale))
    return width, height, pins


def edge_of(width, height, box):
    x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                         ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return label
    return None


def build(path):
    width, height, shapes = read_def(path)
    groups = {}
    taps = []
    for shape in shapes:
        name, layer = shape[0], shape[1]
        edge = edge_of(width, height, shape[2:])
        if name in ("VDD", "VSS"):
            x0, y0, x1, y1 = shape[2:]
            if layer == "TopMetal2" and edge in ("north", "south") and abs(y1 - y0 - TAP_DEPTH_UM) < 1e-6:
                taps.append({"rail": name, "edge": edge, "x": (x0 + x1) / 2, "width": x1 - x0})
            continue
        label = group_of(name)
        if label is None:
            raise MapError(f"{path}: pin {name} belongs to no group of the table")
        if edge is None:
            raise MapError(f"{path}: pin {name} is not on one die edge")
        along = (shape[3] + shape[5]) / 2 if edge in ("west", "east") else (shape[2] + shape[4]) / 2
        group = groups.setdefault(label, {"edges": set(), "layers": set(), "names": set(), "along": []})
        group["edges"].add(edge)
        group["layers"].add(layer)
        group["names"].add(name)
        group["along"].append(along)
    missing = [label for label, _ in GROUPS if label not in groups]
    if missing:
        raise MapError(f"{path}: no pins for {', '.join(missing)}")
    for rail in ("VDD", "VSS"):
        count = sum(1 for tap in taps if tap["rail"] == rail)
        if count != TAPS_PER_RAIL:
            raise MapError(f"{path}: {rail} has {count} TopMetal2 taps {TAP_DEPTH_UM:g} um deep at the "
                           f"north and south edges, expected {TAPS_PER_RAIL}")
    taps.sort(key=lambda tap: (tap["rail"], tap["edge"] != "north", tap["x"]))
    return width, height, groups, taps


def pin_lines(width, height, groups):
    lines = [
        ".. list-table:: Signal pins of the top",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Pins",
        "     - Edge",
        "     - Layer",
        "     - Span along the edge (um)",
        "     - Closest pitch (um)",
    ]
    for label, _ in GROUPS:
        group = groups[label]
        along = sorted(group["along"])
        pitch = min((b - a for a, b in zip(along, along[1:])), default=None)
        lines += [
            f"   * - {label}",
            f"     - {len(group['names'])}",
            f"     - {', '.join(sorted(group['edges']))}",
            f"     - {', '.join(sorted(group['layers']))}",
            f"     - {along[0]:,.2f} to {along[-1]:,.2f}",
            f"     - {pitch:.2f}" if pitch is not None else "     - one pin",
        ]
    return lines


def tap_lines(taps):
    lines = [
        ".. list-table:: Supply taps on TopMetal2",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Edge",
        "     - Centre x (um)",
        "     - Width (um)",
        "     - Depth from the edge (um)",
    ]
    for tap in taps:
        lines += [
            f"   * - {tap['rail']}",
            f"     - {tap['edge']}",
            f"     - {tap['x']:,.2f}",
            f"     - {tap['width']:.2f}",
            f"     - {TAP_DEPTH_UM:.2f}",
        ]
    return lines


def source_lines(def_file, height, taps):
    lines = [f"# Generated by scripts/layout_map.py sources from {def_file}, a die {height:,.2f} um high:",
             "# the centre of each TopMetal2 tap, half its depth in from the die's edge. Do not edit."]
    for rail in ("VDD", "VSS"):
        points = []
        for tap in taps:
            if tap["rail"] == rail:
                y = height - TAP_DEPTH_UM / 2 if tap["edge"] == "north" else TAP_DEPTH_UM / 2
                points.append(f'["TopMetal2", {tap["x"]:.2f}, {y:.2f}]')
        lines.append(f"sources.{rail} = [{', '.join(points)}]")
    return lines


def toml_block(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    starts = [k for k, line in enumerate(lines) if line.rstrip() == "# generated sources begin"]
    stops = [k for k, line in enumerate(lines) if line.rstrip() == "# generated sources end"]
    if len(starts) != 1 or len(stops) != 1 or stops[0] < starts[0]:
        raise MapError(f"{path} needs one '# generated sources begin' line followed by one "
                       "'# generated sources end' line")
    return lines, starts[0], stops[0]


def sources(def_file, toml, check):
    width, height, groups, taps = build(def_file)
    block = source_lines(def_file, height, taps)
    lines, start, stop = toml_block(toml)
    same = [line for line in lines[start + 1:stop] if not line.startswith("#")] == \
        [line for line in block if not line.startswith("#")]
    if check:
        print(f"layout_map: {'PASS' if same else 'FAIL'} supply points of {toml} "
              f"{'match' if same else 'differ from'} the taps of {def_file}")
        return 0 if same else 1
    lines[start + 1:stop] = block
    with open(toml, "w") as handle:
        handle.write("\n".join(lines))
    print(f"layout_map: {'kept' if same else 'wrote'} the supply points of {toml} at the {len(taps)} taps of "
          f"{def_file}" + ("" if same else "; commit the file with the layout it follows"))
    return 0


def table_of(block):
    starts = [k for k, line in enumerate(block) if line.startswith(".. list-table::")]
    shown = block[starts[0]:] if starts else []
    while shown and not shown[-1].strip():
        shown.pop()
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check", "sources"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--toml")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--layout")
    arguments = parser.parse_args()
    if arguments.mode == "write" and not arguments.layout:
        parser.error("write needs --layout")
    if arguments.mode == "sources":
        if not arguments.toml:
            parser.error("sources needs --toml")
        try:
            return sources(arguments.def_file, arguments.toml, arguments.check)
        except (MapError, OSError, ValueError) as error:
            print(f"layout_map: FAIL {error}")
            return 1
    if not arguments.rst:
        parser.error(f"{arguments.mode} needs --rst")

    try:
        width, height, groups, taps = build(arguments.def_file)
        blocks = {"pins": pin_lines(width, height, groups), "taps": tap_lines(taps)}
        if arguments.mode == "write":
            source = (f"from ``{os.path.basename(os.path.dirname(arguments.def_file))}/"
                      f"{os.path.basename(arguments.def_file)}`` of {arguments.layout}")
            for name, lines in blocks.items():
                doc_block.replace(arguments.rst, name, [
                    ".. Generated by scripts/layout_map.py, run through scripts/pin_map.sh. Do not edit.",
                    "",
                    f"This table was generated {source}, a die of {width:,.2f} x {height:,.2f} um.",
                    "",
                ] + lines)
            print(f"layout_map: wrote {len(groups)} pin groups and {len(taps)} taps to {arguments.rst}")
            return 0
        problems = [f"{arguments.rst}: the {name} table differs from {arguments.def_file}"
                    for name, lines in blocks.items()
                    if table_of(doc_block.read(arguments.rst, name)) != lines]
    except (MapError, doc_block.BlockError, OSError, ValueError) as error:
        print(f"layout_map: FAIL {error}")
        return 1
    for problem in problems:
        print(f"layout_map: {problem}")
    print(f"layout_map: {'FAIL' if problems else 'PASS'} groups={len(groups)} taps={len(taps)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
