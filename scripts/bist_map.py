#!/usr/bin/env python3
"""BIST map of rau_top: the fail bit, status bits, engine and test order of every SRAM macro,
from the macro instances of both netlists and the BIST wiring of the RTL.

  bist_map.py write --csv doc/bist_map.csv --rst doc/integration.rst --layout TEXT  (inputs)
  bist_map.py check --csv doc/bist_map.csv [--rst doc/integration.rst]  (inputs)

Inputs: --part-netlist, --top-netlist, --rtl (the rtl folder).
"""

import argparse
import csv
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doc_block  # noqa: E402
import netlist  # noqa: E402

FIELDS = ["fail_bit", "bist_status_bit", "instance", "cell", "words", "bits", "engine", "order"]
MACRO_CELL = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+$")
STATUS_OFFSET = 3


class MapError(Exception):
    pass


def read_text(path):
    with open(path) as handle:
        return handle.read()


def package_value(package, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", read_text(package))
    if not match:
        raise MapError(f"{name} not found in {package}")
    return int(match.group(1))


# Top engine index of each top macro wrapper, from the BIST controller and the datapath RTL
def top_order(rtl):
    bist = read_text(os.path.join(rtl, "top", "rau_ctl_bist.sv"))
    if not re.search(r"assign\s+bist_fail\s*=\s*\{\s*top_fail\s*,\s*part_bist_fail\s*\}\s*;", bist):
        raise MapError("rau_ctl_bist.sv no longer assigns bist_fail = {top_fail, part_bist_fail}")
    index_of = {name: int(index) for name, index in
                re.findall(r"assign\s+mbist_(\w+)_en\s*=\s*top_en\[(\d+)\]\s*;", bist)}
    wrappers = {}
    for name in ("rau_dp_egress.sv", "rau_dp_collector.sv"):
        text = read_text(os.path.join(rtl, "top", name))
        for instance, body in re.findall(r"rau_sram_\w+\s+(u_\w+)\s*\((.*?)\);", text, re.S):
            port = re.search(r"\.bist_en\s*\(\s*mbist_(\w+)_en\s*\)", body)
            if not port or port.group(1) not in index_of:
                raise MapError(f"{name}: {instance} has no BIST enable from the controller")
            wrappers[instance] = index_of[port.group(1)]
    if sorted(wrappers.values()) != list(range(len(wrappers))):
        raise MapError(f"top engine indices {sorted(wrappers.values())} are not 0 to {len(wrappers) - 1}")
    return wrappers


def macros(module):
    found = []
    for instance, (cell, _) in module.cells.items():
        match = MACRO_CELL.match(cell)
        if match:
            found.append((instance, cell, int(match.group(1)), int(match.group(2))))
    return found


def build(arguments):
    ports = package_value(arguments.package, "NUM_PORTS")
    total = package_value(arguments.package, "NUM_MACROS")
    part = netlist.read(arguments.part_netlist).get("rau_part")
    if part is None:
        raise MapError(f"{arguments.part_netlist} has no module rau_part")
    top = netlist.read(arguments.top_netlist, {"rau_part": {"scan_out"}}).get("rau_top")
    if top is None:
        raise MapError(f"{arguments.top_netlist} has no module rau_top")

    rows = []
    window = macros(part)
    partitions = sorted(instance for instance, (cell, _) in top.cells.items() if cell == "rau_part")
    if partitions != [f"u_part{p}" for p in range(ports)]:
        raise MapError(f"partition instances {partitions}, expected u_part0 to u_part{ports - 1}")
    for p in range(ports):
        for instance, cell, words, bits in window:
            match = re.fullmatch(r"u_window\.g_macro\[(\d)\]\.u_sram\.u_macro", instance)
            if not match:
                raise MapError(f"rau_part macro {instance} is not a window macro")
            m = int(match.group(1))
            rows.append({"fail_bit": 4 * p + m, "instance": f"u_part{p}/{instance}", "cell": cell,
                         "words": words, "bits": bits, "engine": f"u_part{p}/u_bist.u_engine",
                         "order": m + 1})
    if sorted(row["order"] for row in rows[:len(window)]) != list(range(1, 5)):
        raise MapError(f"rau_part has {len(window)} window macros, expected g_macro[0] to [3]")

    order = top_order(arguments.rtl)
    for instance, cell, words, bits in macros(top):
        match = re.search(r"\.(u_\w+)\.u_macro$", instance)
        if not match or match.group(1) not in order:
            raise MapError(f"top macro {instance} has no BIST engine index in the RTL")
        index = order[match.group(1)]
        rows.append({"fail_bit": 4 * ports + index, "instance": instance, "cell": cell,
                     "words": words, "bits": bits, "engine": "u_control.u_bist.u_engine",
                     "order": index + 1})
    rows.sort(key=lambda row: row["fail_bit"])
    if [row["fail_bit"] for row in rows] != list(range(total)):
        raise MapError(f"fail bits {[row['fail_bit'] for row in rows]}, expected 0 to {total - 1}")
    for row in rows:
        row["bist_status_bit"] = row["fail_bit"] + STATUS_OFFSET
    return [{field: str(row[field]) for field in FIELDS} for row in rows]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def read_csv(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        raise MapError(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
    return list(reader)


def table_lines(rows):
    lines = [
        ".. list-table:: Macros and their fail bits",
        "   :header-rows: 1",
        "",
        "   * - Fail bit (BIST register)",
        "     - BIST_STATUS bit",
        "     - Macro instance",
        "     - Words x bits",
        "     - Engine",
        "     - Order in its engine",
    ]
    for row in rows:
        lines += [
            f"   * - {row['fail_bit']}",
            f"     - {row['bist_status_bit']}",
            f"     - ``{row['instance']}``",
            f"     - {row['words']} x {row['bits']}",
            f"     - ``{row['engine']}``",
            f"     - {row['order']}",
        ]
    return lines


def write(arguments, rows):
    sources = ", ".join(f"``{os.path.basename(os.path.dirname(path))}/{os.path.basename(path)}`` "
                        f"(sha256 {digest(path)})"
                        for path in (arguments.part_netlist, arguments.top_netlist))
    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# Generated by scripts/bist_map.py (scripts/pin_map.sh) from the netlists named "
                     f"in {arguments.rst} and the BIST wiring of rtl/. Do not edit.\n")
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    block = [
        ".. Generated by scripts/bist_map.py, run through scripts/pin_map.sh. Do not edit.",
        "",
        f"This table was generated on {arguments.layout}, from {sources} and the BIST wiring of "
        "the RTL.",
        "",
    ] + table_lines(rows)
    doc_block.replace(arguments.rst, "bist_map", block)


def check(arguments, rows):
    table = read_csv(arguments.csv)
    problems = []
    listed = {row["fail_bit"]: row for row in table}
    if len(listed) != len(table):
        problems.append(f"{arguments.csv} lists a fail bit twice")
    for row in rows:
        entry = listed.pop(row["fail_bit"], None)
        if entry is None:
            problems.append(f"fail bit {row['fail_bit']} is not in {arguments.csv}")
            continue
        for field in FIELDS:
            if entry[field] != row[field]:
                problems.append(f"fail bit {row['fail_bit']} {field}: table {entry[field]}, "
                                f"netlist and RTL {row[field]}")
    for bit in listed:
        problems.append(f"{arguments.csv} lists fail bit {bit}, which no macro has")

    # The document's copy of the table
    if arguments.rst:
        block = doc_block.read(arguments.rst, "bist_map")
        expected = table_lines(rows)
        starts = [k for k, line in enumerate(block) if line.startswith(".. list-table::")]
        shown = block[starts[0]:] if starts else []
        while shown and not shown[-1].strip():
            shown.pop()
        if shown != expected:
            differ = next((k for k, (a, b) in enumerate(zip(shown, expected)) if a != b),
                          min(len(shown), len(expected)))
            seen = shown[differ].strip() if differ < len(shown) else "(end of table)"
            wanted = expected[differ].strip() if differ < len(expected) else "(end of table)"
            problems.append(f"{arguments.rst}: BIST table line {differ + 1} reads {seen!r}, "
                            f"the netlist and RTL give {wanted!r}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", default="rtl/rau_pkg.sv")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--layout")
    arguments = parser.parse_args()
    if arguments.mode == "write" and not (arguments.rst and arguments.layout):
        parser.error("write needs --rst and --layout")

    try:
        rows = build(arguments)
        if arguments.mode == "write":
            write(arguments, rows)
            print(f"bist_map: wrote {len(rows)} macros to {arguments.csv} and {arguments.rst}")
            return 0
        problems = check(arguments, rows)
    except (MapError, netlist.NetlistError, doc_block.BlockError, OSError, ValueError,
            KeyError) as error:
        print(f"bist_map: FAIL {error}")
        return 1
    for problem in problems:
        print(f"bist_map: {problem}")
    print(f"bist_map: {'FAIL' if problems else 'PASS'} macros={len(rows)} table={arguments.csv}"
          + (f" misses={len(problems)}" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
