"""Antenna areas on the pins of the partition's abstract LEF, from the routed partition's connections."""

import argparse
import re
import sys

# Digits of the written areas (um2); the check compares to this precision
DIGITS = 4
SHOWN = 20


class Failure(Exception):
    pass


def read_cell_antennas(paths):
    """Gate and diffusion area of each cell pin: {(master, pin): {"gate": um2, "diff": um2}}."""
    areas = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and master and pin:
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = areas.setdefault((master, pin), {})
                    # Per layer the largest, as OpenROAD's checker reads a pin
                    entry[kind] = max(entry.get(kind, 0.0), float(words[1]))
    if not areas:
        raise Failure(f"no antenna areas in {' '.join(paths)}")
    return areas


def read_pins(path):
    """Each port of the routed partition with the cell pins on its net: {port: (direction, [(master, pin, io)])}."""
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in ("INPUT", "OUTPUT", "INOUT"):
                raise Failure(f"{path}:{number}: unparsed line {line.strip()}")
            cells = []
            for entry in fields[2:]:
                parts = entry.split("/")
                if len(parts) != 3:
                    raise Failure(f"{path}:{number}: unparsed cell pin {entry}")
                cells.append(tuple(parts))
            ports[fields[0]] = (fields[1], cells)
    if not ports:
        raise Failure(f"{path} lists no ports")
    return ports


def pin_areas(ports, areas):
    """Gate area reached by each input and diffusion area of the drivers of each output."""
    values = {}
    problems = []
    for port, (direction, cells) in ports.items():
        if direction == "INPUT":
            kind, io = "gate", "INPUT"
        elif direction == "OUTPUT":
            kind, io = "diff", "OUTPUT"
        else:
            continue
        total = 0.0
        for master, pin, pin_io in cells:
            if pin_io != io:
                continue
            entry = areas.get((master, pin), {})
            # A diode on an input net has a diffusion area and no gate
            if kind not in entry and not (kind == "gate" and "diff" in entry):
                problems.append(f"{port}: {master}/{pin} has no {kind} area in the cell LEFs")
                continue
            total += entry.get(kind, 0.0)
        # A port whose net reaches no gate, or has no driver, gets no statement
        if total > 0:
            values[port] = (kind, round(total, DIGITS))
    return values, problems


def read_abstract(path):
    """The pins of the abstract with their lines, port layers and antenna statements."""
    with open(path) as lef:
        lines = lef.read().split("\n")
    pins = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"start": index, "layers": set(), "antennas": []}
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            pins[name]["end"] = index
            name = None
        elif name and words[0] == "LAYER" and len(words) >= 2:
            pins[name]["layers"].add(words[1])
        elif name and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
            if len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
                raise Failure(f"{path}:{index + 1}: unparsed antenna line {line.strip()}")
            pins[name]["antennas"].append((words[0], float(words[1]), words[3]))
    if not pins:
        raise Failure(f"{path} has no pins")
    return lines, pins


def layer_of(port, pin):
    if len(pin["layers"]) != 1:
        raise Failure(f"{port} has its shapes on {len(pin['layers'])} layers ({' '.join(sorted(pin['layers']))})")
    return next(iter(pin["layers"]))


def write(arguments):
    ports = read_pins(arguments.pins)
    values, problems = pin_areas(ports, read_cell_antennas(arguments.cells))
    if problems:
        raise Failure(f"{len(problems)} pins without an area: " + "; ".join(problems[:SHOWN]))
    lines, pins = read_abstract(arguments.bare)
    inserts = {}
    for port, (kind, value) in values.items():
        if port not in pins:
            raise Failure(f"{port} is not a pin of {arguments.bare}")
        pin = pins[port]
        if pin["antennas"]:
            raise Failure(f"{port} already has antenna values in {arguments.bare}")
        statement = "ANTENNAGATEAREA" if kind == "gate" else "ANTENNADIFFAREA"
        text = [f"    {statement} {value:.{DIGITS}f} LAYER {layer_of(port, pin)} ;"]
        if kind == "gate":
            text.insert(0, "    ANTENNAMODEL OXIDE1 ;")
        # After DIRECTION and USE, ahead of the first PORT
        at = next(index for index in range(pin["start"], pin["end"]) if lines[index].split() == ["PORT"])
        inserts[at] = text
    output = []
    for index, line in enumerate(lines):
        output.extend(inserts.get(index, []))
        output.append(line)
    with open(arguments.out, "w") as lef:
        lef.write("\n".join(output))
    gates = sum(1 for kind, _ in values.values() if kind == "gate")
    print(f"lef_antenna: {gates} inputs with a gate area and {len(values) - gates} outputs with a diffusion area"
          f" written to {arguments.out}")


def check(arguments):
    ports = read_pins(arguments.pins)
    values, problems = pin_areas(ports, read_cell_antennas(arguments.cells))
    _, pins = read_abstract(arguments.lef)
    for port, (direction, _) in ports.items():
        if port not in pins:
            problems.append(f"{port}: not a pin of the LEF")
    for port, pin in pins.items():
        if port not in ports:
            problems.append(f"{port}: a pin of the LEF that the partition does not have")
            continue
        expected = values.get(port)
        found = pin["antennas"]
        if expected is None:
            if found:
                problems.append(f"{port}: {found[0][0]} {found[0][1]} where none belongs")
            continue
        kind, value = expected
        statement = "ANTENNAGATEAREA" if kind == "gate" else "ANTENNADIFFAREA"
        if len(found) != 1 or found[0][0] != statement:
            problems.append(f"{port}: {len(found)} antenna statements, one {statement} expected")
            continue
        _, written, layer = found[0]
        if abs(written - value) > 0.5 * 10 ** -DIGITS:
            problems.append(f"{port}: {statement} {written} where the cells give {value:.{DIGITS}f}")
        try:
            if layer != layer_of(port, pin):
                problems.append(f"{port}: {statement} on {layer}, its pin on {layer_of(port, pin)}")
        except Failure as failure:
            problems.append(str(failure))
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    figures = (f"pins={len(pins)} gate_pins={sum(1 for kind, _ in values.values() if kind == 'gate')}"
               f" diff_pins={sum(1 for kind, _ in values.values() if kind == 'diff')}")
    if problems:
        print(f"lef_antenna: FAIL {figures} problems={len(problems)}")
        sys.exit(1)
    for port in arguments.show:
        if port in values:
            print(f"  {port}: {values[port][0]} {values[port][1]:.{DIGITS}f} um2")
    print(f"lef_antenna: PASS {figures}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="add the areas to a bare abstract")
    writer.add_argument("--pins", required=True, help="ports and their nets' cell pins, from flow/views.tcl")
    writer.add_argument("--bare", required=True, help="abstract LEF without antenna values")
    writer.add_argument("--out", required=True)
    writer.add_argument("cells", nargs="+", help="standard-cell and macro LEFs")
    checker = commands.add_parser("check", help="compare an abstract's areas with the cells'")
    checker.add_argument("--pins", required=True)
    checker.add_argument("--lef", required=True)
    checker.add_argument("--show", action="append", default=[], help="a port whose areas are printed")
    checker.add_argument("cells", nargs="+")
    arguments = parser.parse_args()
    try:
        write(arguments) if arguments.command == "write" else check(arguments)
    except (Failure, OSError, ValueError) as failure:
        print(failure)
        print("lef_antenna: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
