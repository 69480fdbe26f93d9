#!/usr/bin/env python3
"""Checks an ECO's scan chains against the chains that the start layout was stitched with.

Reads the start layout's chain file (written when its chains were stitched), the chain file
traced from the ECO's database (scripts/scan_chains.tcl) and the ECO's patch list
(scripts/eco_patch.py). Passes only if every chain keeps its scan ports, its order and its end
register; the registers that the patch adds (its 'clock' lines) each appear exactly once, in one
block just ahead of some chain's end register; the cells that it removes appear nowhere; and no
other register is added, dropped or moved. So the scan shift on the traced file also proves the
chains that release 1.0 was stitched with.

Usage: check_eco_chains.py START_CHAINS ECO_CHAINS PATCH_LIST
"""

import re
import sys

HEADER = re.compile(r"^chain (\d+) (\d+) (\S+) (\S+)$")
ENTRY = re.compile(r"^  (\S+)$")


class CheckError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        entry = ENTRY.match(line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} appears twice")
            current = {"length": int(header.group(2)), "ports": (header.group(3), header.group(4)),
                       "cells": []}
            chains[index] = current
        elif entry and current is not None:
            current["cells"].append(entry.group(1))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    for index, chain in chains.items():
        if chain["length"] != len(chain["cells"]):
            raise CheckError(f"{path}: chain {index} names {chain['length']} flops in its header and lists "
                             f"{len(chain['cells'])}")
    return chains


def read_patch(path):
    added, removed = [], set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and len(words) >= 3:
            added.append(words[1])
        elif words[0] == "remove" and len(words) == 2:
            removed.add(words[1])
        elif words[0] in ("cell", "connect", "reconnect") and len(words) in (3, 4):
            continue
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if len(set(added)) != len(added):
        raise CheckError(f"{path}: a register has two clock lines")
    return added, removed


def check(start, eco, added, removed):
    problems = []
    if sorted(start) != sorted(eco):
        problems.append(f"chains {sorted(start)} at the start, {sorted(eco)} after the ECO")
    new = set(added)
    seen = {}
    for index in sorted(set(start) & set(eco)):
        before, after = start[index], eco[index]
        if before["ports"] != after["ports"]:
            problems.append(f"chain {index}: ports {before['ports']} at the start, {after['ports']} after")
        cells = after["cells"]
        positions = [position for position, name in enumerate(cells) if name in new]
        for position in positions:
            seen.setdefault(cells[position], []).append(index)
        if positions:
            block = list(range(len(cells) - 1 - len(positions), len(cells) - 1))
            if positions != block:
                problems.append(f"chain {index}: the added registers stand at {positions}, not in one block just "
                                f"ahead of the end register at {len(cells) - 1}")
        kept = [name for name in cells if name not in new]
        expected = [name for name in before["cells"] if name not in removed]
        if kept != expected:
            differ = next((position for position, pair in enumerate(zip(kept, expected)) if pair[0] != pair[1]),
                          min(len(kept), len(expected)))
            problems.append(f"chain {index}: differs from the start's order at flop {differ} "
                            f"({expected[differ] if differ < len(expected) else 'end'} expected, "
                            f"{kept[differ] if differ < len(kept) else 'end'} found)")
        if cells and before["cells"] and cells[-1] != before["cells"][-1]:
            problems.append(f"chain {index}: ends at {cells[-1]}, the start ended at {before['cells'][-1]}")
    for name in added:
        if name not in seen:
            problems.append(f"added register {name} is in no chain")
        elif len(seen[name]) > 1:
            problems.append(f"added register {name} stands {len(seen[name])} times, in chains {seen[name]}")
    for index, chain in eco.items():
        for name in chain["cells"]:
            if name in removed:
                problems.append(f"chain {index}: removed cell {name} still stands")
    return problems, seen


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        start = read_chains(sys.argv[1])
        eco = read_chains(sys.argv[2])
        added, removed = read_patch(sys.argv[3])
    except CheckError as error:
        print(f"eco chains: FAIL, {error}")
        return 1
    problems, seen = check(start, eco, added, removed)
    for problem in problems:
        print(f"eco chains: {problem}")
    if problems:
        print(f"eco chains: FAIL, {len(problems)} problems")
        return 1
    grown = sorted({index for indices in seen.values() for index in indices})
    for index in grown:
        print(f"eco chains: chain {index} from {start[index]['length']} to {eco[index]['length']} flops, "
              f"still ending at {eco[index]['cells'][-1]}")
    print(f"eco chains: PASS, {len(eco)} chains, {len(added)} added registers stitched ahead of their chain's end, "
          f"every other flop in the start's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
