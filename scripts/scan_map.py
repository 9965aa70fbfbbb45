#!/usr/bin/env python3
"""Scan pin map of rau_top, traced through the netlists of both levels and compared with the
chain lists of the scan stitch.

  scan_map.py write --csv doc/scan_chains.csv --rst doc/integration.rst --layout TEXT  (inputs)
  scan_map.py check --csv doc/scan_chains.csv [--rst doc/integration.rst]  (inputs)
  scan_map.py list --top-netlist FILE --out FILE

list writes the top's chain list as traced in its netlist, in the format of chains.txt, for a
layout whose own list has been overwritten by a later scan stage.

Inputs: --part-netlist, --top-netlist, --part-chains, --top-chains, --package.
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

FIELDS = ["scan_in", "scan_out", "domain", "clock", "phase_ns", "flops", "first_flop", "last_flop"]
RING_BUFFER = re.compile(r"u_scan_ring\.g_buffer\[(\d)\]\.u_buffer\.u_cell$")
PHASE_NS = 10


class MapError(Exception):
    pass


def package_value(package, name):
    with open(package) as handle:
        text = handle.read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        raise MapError(f"{name} not found in {package}")
    expression = re.sub(r"[A-Z_]+", lambda other: str(package_value(package, other.group(0))),
                        match.group(1))
    if not re.fullmatch(r"[0-9\s*+]+", expression):
        raise MapError(f"cannot evaluate {name} = {match.group(1)}")
    return eval(expression)


# chains.txt: a header per chain, then one flop per indented line
def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\S+) clock (\S+) length (\d+)\s*", line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise MapError(f"{path}:{number}: chain {index} listed twice")
                current = {"scan_in": header.group(2), "scan_out": header.group(3),
                           "length": int(header.group(5)), "flops": []}
                chains[index] = current
            elif line[0].isspace() and current is not None:
                current["flops"].append(netlist.plain(line))
            else:
                raise MapError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not chains:
        raise MapError(f"{path}: no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise MapError(f"{path}: chain {index} lists {len(chain['flops'])} flops for length "
                           f"{chain['length']}")
    return chains


def ring_phase(module, net, what):
    driver = netlist.trace_clock(module, net, lambda driver: driver[0] != "port"
                                 and RING_BUFFER.search(driver[0]) is not None)
    match = RING_BUFFER.search(driver[0]) if driver[0] != "port" else None
    if not match:
        raise MapError(f"{what}: clock traces to {driver}, not to a scan clock ring buffer")
    return int(match.group(1))


def compare_list(chain_file, index, listed, traced):
    if listed == traced:
        return
    if len(listed) != len(traced):
        raise MapError(f"{chain_file}: chain {index} lists {len(listed)} flops, the netlist has "
                       f"{len(traced)}")
    position = next(k for k, (a, b) in enumerate(zip(listed, traced)) if a != b)
    raise MapError(f"{chain_file}: chain {index} flop {position} is {listed[position]} in the "
                   f"list and {traced[position]} in the netlist")


def build(arguments):
    ports = package_value(arguments.package, "NUM_PORTS")
    per_part = package_value(arguments.package, "PART_CHAINS")
    total = package_value(arguments.package, "SCAN_CHAINS")

    part_modules = netlist.read(arguments.part_netlist)
    if "rau_part" not in part_modules:
        raise MapError(f"{arguments.part_netlist} has no module rau_part")
    part = part_modules["rau_part"]
    part_outputs = {port for port, (direction, _) in part.ports.items() if direction == "output"}
    top_modules = netlist.read(arguments.top_netlist, {"rau_part": part_outputs})
    if "rau_top" not in top_modules:
        raise MapError(f"{arguments.top_netlist} has no module rau_top")
    top = top_modules["rau_top"]
    part_chains = read_chains(arguments.part_chains)
    top_chains = read_chains(arguments.top_chains)

    # Partition chains inside rau_part, every flop on the partition's clock pin
    inside = {}
    for k in range(per_part):
        flops, driver = netlist.trace_scan(part, f"scan_out[{k}]", lambda d: d[0] == "port")
        match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
        if not match:
            raise MapError(f"rau_part scan_out[{k}] traces back to port {driver[1]}")
        for flop in flops:
            clock = netlist.trace_clock(part, netlist.pin_net(part, flop, "CLK"), lambda d: False)
            if clock != ("port", "clk"):
                raise MapError(f"rau_part flop {flop} is clocked from {clock}, not from clk")
        if k not in part_chains:
            raise MapError(f"{arguments.part_chains} has no chain {k}")
        compare_list(arguments.part_chains, k, part_chains[k]["flops"], flops)
        if (part_chains[k]["scan_in"], part_chains[k]["scan_out"]) != (driver[1], f"scan_out[{k}]"):
            raise MapError(f"{arguments.part_chains}: chain {k} names "
                           f"{part_chains[k]['scan_in']} and {part_chains[k]['scan_out']}, the "
                           f"netlist joins {driver[1]} to scan_out[{k}]")
        inside[k] = (int(match.group(1)), flops)
    if sorted(part_chains) != list(range(per_part)):
        raise MapError(f"{arguments.part_chains} lists chains {sorted(part_chains)}")

    # Forwarded clocks
    forwarded = {}
    for k in range(5):
        phase = ring_phase(top, f"scan_clk_out[{k}]", f"scan_clk_out[{k}]")
        if phase in forwarded:
            raise MapError(f"scan_clk_out[{forwarded[phase]}] and [{k}] come from one ring flop")
        forwarded[phase] = k

    def is_partition_pin(driver):
        return driver[0] != "port" and top.cells[driver[0]][0] == "rau_part"

    rows = []
    seen_top = set()
    for out_bit in range(total):
        flops, driver = netlist.trace_scan(
            top, f"scan_out[{out_bit}]", lambda d: d[0] == "port" or is_partition_pin(d))
        if driver[0] == "port":
            in_port = driver[1]
            if not flops:
                raise MapError(f"scan_out[{out_bit}] is wired straight to {in_port}")
            phases = {ring_phase(top, netlist.pin_net(top, flop, "CLK"), flop) for flop in flops}
            if len(phases) != 1:
                raise MapError(f"top chain to scan_out[{out_bit}] spans ring phases {sorted(phases)}")
            phase = phases.pop()
            matches = [index for index, chain in top_chains.items()
                       if chain["scan_out"] == f"scan_out[{out_bit}]"]
            if len(matches) != 1:
                raise MapError(f"{arguments.top_chains} has {len(matches)} chains on scan_out[{out_bit}]")
            index = matches[0]
            seen_top.add(index)
            compare_list(arguments.top_chains, index, top_chains[index]["flops"], flops)
            if top_chains[index]["scan_in"] != in_port:
                raise MapError(f"{arguments.top_chains}: chain {index} starts at "
                               f"{top_chains[index]['scan_in']}, the netlist at {in_port}")
            domain = "top"
            names = flops
        else:
            instance, pin, bit = driver
            if flops:
                raise MapError(f"scan_out[{out_bit}] passes {len(flops)} top flops after {instance}")
            if pin != "scan_out" or bit not in inside:
                raise MapError(f"scan_out[{out_bit}] traces to {instance}/{pin}[{bit}]")
            partition = int(re.fullmatch(r"u_part(\d+)", instance).group(1)) if re.fullmatch(
                r"u_part\d+", instance) else None
            if partition is None:
                raise MapError(f"partition instance {instance} is not named u_partP")
            in_bit, part_flops = inside[bit]
            upstream, source = netlist.trace_scan(
                top, netlist.pin_net(top, instance, "scan_in", in_bit), lambda d: d[0] == "port")
            if upstream:
                raise MapError(f"{instance} scan_in[{in_bit}] passes {len(upstream)} top flops")
            in_port = source[1]
            phase = ring_phase(top, netlist.pin_net(top, instance, "clk"), f"{instance}/clk")
            domain = f"partition {partition}"
            names = [f"{instance}/{flop}" for flop in part_flops]
        if phase not in forwarded:
            raise MapError(f"ring flop {phase} has no forwarded clock")
        rows.append({"scan_in": in_port, "scan_out": f"scan_out[{out_bit}]", "domain": domain,
                     "clock": f"scan_clk_out[{forwarded[phase]}]", "phase_ns": str(PHASE_NS * phase),
                     "flops": str(len(names)), "first_flop": names[0], "last_flop": names[-1]})
    missing = sorted(set(top_chains) - seen_top)
    if missing:
        raise MapError(f"{arguments.top_chains} lists chains {missing} that reach no scan_out port")
    rows.sort(key=lambda row: int(re.search(r"\d+", row["scan_in"]).group(0)))
    return rows


def list_top(arguments):
    modules = netlist.read(arguments.top_netlist, {"rau_part": {"scan_out"}})
    top = modules.get("rau_top")
    if top is None:
        raise MapError(f"{arguments.top_netlist} has no module rau_top")
    lines = []
    for port in top.port_bits("scan_out"):
        flops, driver = netlist.trace_scan(
            top, port, lambda d: d[0] == "port" or top.cells[d[0]][0] == "rau_part")
        if driver[0] != "port":
            continue
        phases = {ring_phase(top, netlist.pin_net(top, flop, "CLK"), flop) for flop in flops}
        if len(phases) != 1:
            raise MapError(f"top chain to {port} spans ring phases {sorted(phases)}")
        index = re.search(r"\d+", port).group(0)
        lines.append(f"chain {index} {driver[1]} {port} clock scan_clk{phases.pop()} length {len(flops)}")
        lines += [f"  {flop}" for flop in flops]
    if not lines:
        raise MapError(f"{arguments.top_netlist} has no top chain")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sum(1 for line in lines if line.startswith("chain"))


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
        ".. list-table:: Scan chains",
        "   :header-rows: 1",
        "",
        "   * - ``scan_in``",
        "     - ``scan_out``",
        "     - Domain",
        "     - Clock, phase",
        "     - Flops",
        "     - First flop (at ``scan_in``)",
        "     - Last flop (at ``scan_out``)",
    ]
    for row in rows:
        lines += [
            f"   * - ``{row['scan_in']}``",
            f"     - ``{row['scan_out']}``",
            f"     - {row['domain']}",
            f"     - ``{row['clock']}``, {row['phase_ns']} ns",
            f"     - {int(row['flops']):,}",
            f"     - ``{row['first_flop']}``",
            f"     - ``{row['last_flop']}``",
        ]
    return lines


def write(arguments, rows):
    inputs = (arguments.part_netlist, arguments.top_netlist, arguments.part_chains, arguments.top_chains)
    sources = ", ".join(f"``{os.path.basename(os.path.dirname(path))}/{os.path.basename(path)}`` "
                        f"(sha256 {digest(path)})" for path in inputs)
    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# Generated by scripts/scan_map.py (scripts/pin_map.sh) from the netlists and "
                     f"chain lists named in {arguments.rst}. Do not edit.\n")
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    block = [
        ".. Generated by scripts/scan_map.py, run through scripts/pin_map.sh. Do not edit.",
        "",
        f"This table was traced on {arguments.layout}, from {sources}.",
        "",
    ] + table_lines(rows)
    doc_block.replace(arguments.rst, "scan_chains", block)


def check(arguments, rows):
    table = read_csv(arguments.csv)
    problems = []
    by_port = {row["scan_out"]: row for row in table}
    if len(by_port) != len(table):
        problems.append(f"{arguments.csv} lists a scan_out port twice")
    for row in rows:
        listed = by_port.pop(row["scan_out"], None)
        if listed is None:
            problems.append(f"{row['scan_out']} is not in {arguments.csv}")
            continue
        for field in FIELDS:
            if listed[field] != row[field]:
                problems.append(f"{row['scan_out']} {field}: table {listed[field]}, netlist {row[field]}")
    for port in by_port:
        problems.append(f"{arguments.csv} lists {port}, which the netlist does not have")

    # The document's copy of the table
    if arguments.rst:
        block = doc_block.read(arguments.rst, "scan_chains")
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
            problems.append(f"{arguments.rst}: scan table line {differ + 1} reads {seen!r}, "
                            f"the netlist gives {wanted!r}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check", "list"])
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-chains")
    parser.add_argument("--top-chains")
    parser.add_argument("--package", default="rtl/rau_pkg.sv")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--layout")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.mode == "list":
        if not arguments.out:
            parser.error("list needs --out")
    elif not (arguments.part_netlist and arguments.part_chains and arguments.top_chains
              and arguments.csv):
        parser.error(f"{arguments.mode} needs --part-netlist, --part-chains, --top-chains and --csv")
    if arguments.mode == "write" and not (arguments.rst and arguments.layout):
        parser.error("write needs --rst and --layout")

    try:
        if arguments.mode == "list":
            count = list_top(arguments)
            print(f"scan_map: wrote {count} top chains to {arguments.out}")
            return 0
        rows = build(arguments)
        if arguments.mode == "write":
            write(arguments, rows)
            print(f"scan_map: wrote {len(rows)} chains to {arguments.csv} and {arguments.rst}")
            return 0
        problems = check(arguments, rows)
    except (MapError, netlist.NetlistError, doc_block.BlockError, OSError, ValueError,
            KeyError) as error:
        print(f"scan_map: FAIL {error}")
        return 1
    for problem in problems:
        print(f"scan_map: {problem}")
    print(f"scan_map: {'FAIL' if problems else 'PASS'} chains={len(rows)} table={arguments.csv}"
          + (f" misses={len(problems)}" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
