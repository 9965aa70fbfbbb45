#!/usr/bin/env python3
"""Prints each given SDC file and every file that it sources, depth first, each once.

The stages' stamps and the view rules hash this list, so that a change to a sourced file
(a port budget, the environment, the scan clocks) reruns every stage that reads the mode.
A source line whose path is not one of the two forms below, or a sourced file that does not
exist, is printed as 'unreadable-sdc-source:FILE:LINE', which the stamp script rejects as a
missing input, and the reason goes to standard error.

  source [file join [file dirname [info script]] PART...]   relative to the sourcing file
  source /ABSOLUTE/PATH
"""
import os
import re
import sys

RELATIVE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]((?:\s+[^\s\[\]]+)+)\]\s*$")
ABSOLUTE = re.compile(r"^\s*source\s+(/[^\s\[\]]+)\s*$")
ANY_SOURCE = re.compile(r"^\s*source\b")


def sources(path, seen, out, bad):
    if path in seen:
        return
    seen.add(path)
    out.append(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not ANY_SOURCE.match(line):
            continue
        relative = RELATIVE.match(line)
        absolute = ABSOLUTE.match(line)
        if relative:
            target = os.path.normpath(os.path.join(os.path.dirname(path), *relative.group(1).split()))
        elif absolute:
            target = absolute.group(1)
        else:
            bad.append(f"{path}:{number}: source line not understood: {line.strip()}")
            out.append(f"unreadable-sdc-source:{path}:{number}")
            continue
        if not os.path.isfile(target):
            bad.append(f"{path}:{number}: sourced file {target} does not exist")
            out.append(f"unreadable-sdc-source:{path}:{number}")
            continue
        sources(target, seen, out, bad)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: sdc_files.py SDC...")
    seen, out, bad = set(), [], []
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            bad.append(f"{path}: no such SDC file")
            out.append(f"unreadable-sdc-source:{path}:0")
            continue
        sources(os.path.normpath(path), seen, out, bad)
    for reason in bad:
        print(f"sdc_files: {reason}", file=sys.stderr)
    print(" ".join(out))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
