#!/usr/bin/env python3
"""Verdict of the gate-level BIST runs: a clean run and a run with one planted read fault."""

import argparse
import csv
import re
import sys

MACROS = 19


class CheckError(Exception):
    pass


# Fail bit and words of every macro from the published map (doc/bist_map.csv), by the
# instance path as the simulator prints it
def read_map(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    macros = {}
    for row in rows:
        try:
            macros[row["instance"].replace("/", ".")] = (int(row["fail_bit"]), int(row["words"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unparsed row {row}")
    if len(macros) != MACROS:
        raise CheckError(f"{path} lists {len(macros)} macros, expected {MACROS}")
    return macros


def lookup(table, path):
    found = [entry for instance, entry in table.items() if f".{instance}." in f"{path}."]
    if len(found) != 1:
        raise CheckError(f"macro {path} matches {len(found)} rows of the BIST map")
    return found[0]


def fail_bit(table, path):
    return lookup(table, path)[0]


def read_run(path):
    run = {"plants": [], "macros": [], "errors": None}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("GATE FAIL"):
                run.setdefault("failures", []).append(line[10:])
            elif match := re.fullmatch(r"GATE (\w+) ([0-9a-fA-F]+)", line):
                run[match.group(1)] = int(match.group(2), 16 if match.group(1) != "bist_us" else 10)
            elif match := re.fullmatch(r"GATE end errors=(\d+)", line):
                run["errors"] = int(match.group(1))
            elif match := re.fullmatch(r"PLANT read fault at (\S.*) address (\d+) bit (\d+)", line):
                run["plants"].append(match.group(1))
            elif match := re.fullmatch(r"MACRO (\S.*) words (\d+) bist_writes (\d+) bist_reads (\d+)", line):
                run["macros"].append((match.group(1), int(match.group(2)), int(match.group(3)),
                                      int(match.group(4))))
            elif line.startswith(("GATE", "PLANT", "MACRO")):
                raise CheckError(f"{path}: unparsed line {line!r}")
    if run["errors"] is None:
        raise CheckError(f"{path}: the run did not finish")
    if run["errors"]:
        raise CheckError(f"{path}: {'; '.join(run.get('failures', ['bench errors']))}")
    for field in ("idcode", "bist_status", "bist_register", "bist_us"):
        if field not in run:
            raise CheckError(f"{path}: no {field} line")
    return run


# Fail bits as seen over the TAP and over AHB, which must agree
def fail_bits(run, name):
    status = run["bist_status"]
    register = run["bist_register"]
    if not status & 2 or status & 1 or status & 4:
        raise CheckError(f"{name} run: BIST status {status:022b} is not done, or running or refused")
    if register >> 24 & 7 != 1:
        raise CheckError(f"{name} run: BIST register 0x{register:08x} is not done alone")
    if status >> 3 != register & 0x7FFFF:
        raise CheckError(f"{name} run: TAP fail bits 0x{status >> 3:05x}, AHB 0x{register & 0x7FFFF:05x}")
    return status >> 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clean", required=True)
    parser.add_argument("--planted", required=True)
    parser.add_argument("--map", required=True)
    arguments = parser.parse_args()

    try:
        table = read_map(arguments.map)
        clean = read_run(arguments.clean)
        planted = read_run(arguments.planted)
        if clean["idcode"] != 0x15241001:
            raise CheckError(f"IDCODE 0x{clean['idcode']:08x}")

        problems = []
        failed = fail_bits(clean, "clean")
        if failed:
            names = ", ".join(str(bit) for bit in range(MACROS) if failed >> bit & 1)
            problems.append(f"clean run: macros {names} failed")
        if clean["plants"]:
            problems.append("clean run has a planted fault")

        # The planted run also counts every macro's march accesses
        if len(planted["plants"]) != 1:
            raise CheckError(f"planted run has {len(planted['plants'])} planted macros, expected 1")
        target = fail_bit(table, planted["plants"][0])
        seen = fail_bits(planted, "planted")
        if seen != 1 << target:
            names = ", ".join(str(bit) for bit in range(MACROS) if seen >> bit & 1) or "none"
            problems.append(f"planted run: fault in macro {target}, failed macros {names}")
        bits = sorted(fail_bit(table, path) for path, _, _, _ in planted["macros"])
        if bits != list(range(MACROS)):
            raise CheckError(f"planted run lists macros {bits}, expected 0 to {MACROS - 1}")
        for path, words, writes, reads in planted["macros"]:
            bit, listed_words = lookup(table, path)
            if words != listed_words:
                problems.append(f"macro {bit}: {words} words in the model, {listed_words} in {arguments.map}")
            if writes != 10 * words or reads != 10 * words:
                problems.append(f"macro {bit}: {writes} BIST writes and {reads} reads "
                                f"for {words} words, expected {10 * words} each")
    except (CheckError, OSError, ValueError) as error:
        print(f"bist_gate: FAIL {error}")
        return 1

    for problem in problems:
        print(f"bist_gate: {problem}")
    verdict = "FAIL" if problems else "PASS"
    result = "detected" if seen == 1 << target else "missed"
    print(f"bist_gate: {verdict} macros={MACROS} planted={result} planted_macro={target} "
          f"bist_us={clean['bist_us']}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
