#!/usr/bin/env python3
"""Bad inputs for the gate-level checks: swapped scan inputs or a chain list one flop short."""

import re
import sys


def flop_names(chains, chain):
    names = []
    current = None
    with open(chains) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = int(header.group(1))
            elif current == chain and line.strip():
                names.append(line.strip().replace("\\", ""))
    return names


# The two flops' SCD pins trade nets, which takes the first out of the chain
def swap_scan_inputs(netlist, chains, output, chain, position):
    names = flop_names(chains, chain)
    if position + 1 >= len(names):
        sys.exit(f"bad_input: chain {chain} has no flop {position + 1}")
    with open(netlist) as handle:
        text = handle.read()
    spans = []
    for name in names[position:position + 2]:
        instance = re.search(rf"^\s*\w+ \\?{re.escape(name)} +\(", text, re.M)
        if not instance:
            sys.exit(f"bad_input: flop {name} not in {netlist}")
        start = instance.start()
        end = text.index(");", start)
        pin = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if not pin:
            sys.exit(f"bad_input: flop {name} has no SCD pin")
        spans.append((start + pin.start(1), start + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net
            + text[second_end:])
    with open(output, "w") as handle:
        handle.write(text)
    print(f"bad_input: SCD of {names[position]} and {names[position + 1]} swapped in chain {chain}")


# The list drops the chain's last flop, so it claims one flop fewer than the netlist has
def shorten_chain(chains, output, chain):
    lines = open(chains).read().splitlines(keepends=True)
    header = next(i for i, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    last = header + 1
    while last + 1 < len(lines) and not lines[last + 1].startswith("chain "):
        last += 1
    length = int(re.search(r"length (\d+)", lines[header]).group(1))
    lines[header] = re.sub(r"length \d+", f"length {length - 1}", lines[header])
    del lines[last]
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"bad_input: chain {chain} listed with length {length - 1} instead of {length}")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "swap":
        swap_scan_inputs(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), int(sys.argv[6]))
    elif len(sys.argv) == 5 and sys.argv[1] == "shorten":
        shorten_chain(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    else:
        sys.exit("usage: bad_input.py swap NETLIST CHAINS OUTPUT CHAIN POSITION\n"
                 "       bad_input.py shorten CHAINS OUTPUT CHAIN")


if __name__ == "__main__":
    main()
