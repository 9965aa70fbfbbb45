#!/usr/bin/env python3
"""Scan shift stimulus and its check against the chain lists of both levels."""

import argparse
import csv
import re
import sys

MARKER_BITS = 16
BALANCE = 0.9


class CheckError(Exception):
    pass


def package_value(package, name):
    with open(package) as handle:
        text = handle.read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        raise CheckError(f"{name} not found in {package}")
    expression = re.sub(r"[A-Z_]+", lambda other: str(package_value(package, other.group(0))),
                        match.group(1))
    if not re.fullmatch(r"[0-9\s*+]+", expression):
        raise CheckError(f"cannot evaluate {name} = {match.group(1)}")
    return eval(expression)


# Chain list: a header per chain, then one flop per indented line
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
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = {"length": int(header.group(5)), "flops": []}
                chains[index] = current
            elif line[0].isspace() and current is not None:
                current["flops"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                             f"for length {chain['length']}")
    return chains


# Top scan port -> (name, length); partition chain k of u_partP is on port 4P + k
def port_map(package, part_chains, top_chains):
    ports = package_value(package, "NUM_PORTS")
    per_part = package_value(package, "PART_CHAINS")
    total = package_value(package, "SCAN_CHAINS")
    if sorted(part_chains) != list(range(per_part)):
        raise CheckError(f"partition chains {sorted(part_chains)}, expected 0 to {per_part - 1}")
    chains = {}
    for part in range(ports):
        for index, chain in part_chains.items():
            chains[part * per_part + index] = (f"u_part{part} chain {index}", chain["length"])
    for index, chain in top_chains.items():
        if index in chains:
            raise CheckError(f"top chain {index} uses a partition's scan port")
        chains[index] = (f"top chain {index}", chain["length"])
    if sorted(chains) != list(range(total)):
        raise CheckError(f"scan ports {sorted(chains)}, expected 0 to {total - 1}")
    return chains


# Per chain: a marker with the port number, then 0011 over a whole chain load,
# then the inverted marker that pushes it out
def streams(chains):
    longest = max(length for _, length in chains.values())
    body = longest + 4
    result = {}
    for port in chains:
        marker = [int(bit) for bit in f"{0xA500 | port:016b}"]
        pattern = [(k // 2) % 2 for k in range(body)]
        tail = [1 - bit for bit in marker]
        result[port] = marker + pattern + tail
    shifts = len(result[0]) + longest
    for port in result:
        result[port] += [k % 2 for k in range(shifts - len(result[port]))]
    return result, shifts


# Chain lengths of the published pin map (doc/scan_chains.csv), by scan_out port
def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    lengths = {}
    for row in rows:
        match = re.fullmatch(r"scan_out\[(\d+)\]", row.get("scan_out") or "")
        if not match or not (row.get("flops") or "").isdigit():
            raise CheckError(f"{path}: unparsed row {row}")
        lengths[int(match.group(1))] = int(row["flops"])
    if not lengths:
        raise CheckError(f"{path}: no chain")
    return lengths


def write_stimulus(path, bits, shifts):
    width = (len(bits) + 3) // 4
    with open(path, "w") as handle:
        for n in range(shifts):
            value = 0
            for port, stream in bits.items():
                value |= stream[n] << port
            handle.write(f"{value:0{width}x}\n")


def read_trace(path, shifts):
    samples = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\d+) ([0-9a-fA-F]+)\s*", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            samples[int(match.group(1))] = int(match.group(2), 16)
    if sorted(samples) != list(range(shifts + 1)):
        raise CheckError(f"{path}: {len(samples)} samples, expected {shifts + 1}")
    return samples


def arrives(samples, stream, port, delay, shifts):
    return all((samples[n] >> port) & 1 == stream[n - delay] for n in range(delay, shifts + 1))


def check(chains, bits, shifts, samples):
    problems = []
    for port, (name, length) in sorted(chains.items()):
        if arrives(samples, bits[port], port, length, shifts):
            continue
        seen = [delay for delay in range(1, shifts - MARKER_BITS)
                if arrives(samples, bits[port], port, delay, shifts)]
        found = f"data arrives after {seen[0]} shifts" if seen else "data never arrives intact"
        problems.append(f"scan_out[{port}] ({name}): length {length} expected, {found}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["stimulus", "check"])
    parser.add_argument("--package", required=True)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--trace")
    parser.add_argument("--table")
    arguments = parser.parse_args()

    try:
        chains = port_map(arguments.package, read_chains(arguments.part_chains),
                          read_chains(arguments.top_chains))
        bits, shifts = streams(chains)
        lengths = [length for _, length in chains.values()]
        longest = max(lengths)
        shortest = min(lengths)

        if arguments.mode == "stimulus":
            write_stimulus(arguments.stimulus, bits, shifts)
            print(shifts)
            return 0

        if not arguments.trace:
            raise CheckError("check needs --trace")
        samples = read_trace(arguments.trace, shifts)
        problems = check(chains, bits, shifts, samples)

        # The published table must give the length that the pins show
        if arguments.table:
            table = read_table(arguments.table)
            if sorted(table) != sorted(chains):
                problems.append(f"{arguments.table} lists ports {sorted(table)}, the chains {sorted(chains)}")
            for port in sorted(set(table) & set(chains)):
                if arrives(samples, bits[port], port, table[port], shifts):
                    continue
                problems.append(f"scan_out[{port}]: {arguments.table} gives {table[port]} flops, "
                                f"the data does not arrive after {table[port]} shifts")
        if shortest < BALANCE * longest:
            short = [f"scan_out[{port}]" for port, (_, length) in sorted(chains.items())
                     if length < BALANCE * longest]
            problems.append(f"{', '.join(short)} shorter than 90% of the longest chain "
                            f"({shortest} against {longest})")
    except (CheckError, OSError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    for problem in problems:
        print(f"scan_shift: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"scan_shift: {verdict} chains={len(chains)} longest={longest} shortest={shortest} "
          f"shifts={shifts}" + (f" misses={len(problems)}" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
