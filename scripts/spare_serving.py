#!/usr/bin/env python3
"""How a past change's cells would have been served by a layout's spare cells.

Each cell that the change added (read from the changed layout's DEF, as the cells that its start
lacks) is matched, nearest first, with a free spare of the same function, whatever its drive or
threshold. A cell with no free spare of its function within the reach is reported as short.
"""

import argparse
import math
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")


def components(path):
    found = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not found:
        raise SystemExit(f"spare_serving: no placed component in {path}")
    return found


def function(master):
    base = master.split("_")[0]
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    return re.sub(r"x[0-9p]+f?$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("spares", help="DEF with the spare cells")
    parser.add_argument("--reach", type=float, required=True, help="farthest spare that serves, in um")
    arguments = parser.parse_args()

    start = components(arguments.start)
    changed = components(arguments.changed)
    layout = components(arguments.spares)
    added = {name: value for name, value in changed.items() if name not in start and not PHYSICAL.match(value[0])}
    if not added:
        raise SystemExit("spare_serving: the change added no cell")
    spares = {name: value for name, value in layout.items()
              if re.match(r"spare_c\d+_", name) and not PHYSICAL.match(value[0])}
    if not spares:
        raise SystemExit("spare_serving: the layout has no spare cell")

    # nearest pairs first, each spare serving one cell
    pairs = sorted((math.dist(cell[1:], spare[1:]), name, spare_name)
                   for name, cell in added.items() for spare_name, spare in spares.items()
                   if function(cell[0]) == function(spare[0]))
    served = {}
    used = set()
    for distance, name, spare_name in pairs:
        if name in served or spare_name in used or distance > arguments.reach:
            continue
        served[name] = (spare_name, distance)
        used.add(spare_name)

    print(f"{'cell':<22} {'master':<24} {'spare':<24} {'master':<24} {'um':>6}")
    short = {}
    for name, (master, x, y) in sorted(added.items(), key=lambda item: (function(item[1][0]), item[0])):
        if name in served:
            spare_name, distance = served[name]
            print(f"{name:<22} {master:<24} {spare_name:<24} {spares[spare_name][0]:<24} {distance:6.1f}")
        else:
            short[function(master)] = short.get(function(master), 0) + 1
            print(f"{name:<22} {master:<24} {'-':<24} {'-':<24} {'short':>6}")
    distances = [distance for _, distance in served.values()]
    print(f"spare_serving: {len(served)} of {len(added)} cells served within {arguments.reach:.0f} um, "
          f"farthest {max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um" if distances else
          f"spare_serving: none of {len(added)} cells served within {arguments.reach:.0f} um")
    print("spare_serving: short " + (", ".join(f"{count} {kind}" for kind, count in sorted(short.items())) or "of nothing"))


if __name__ == "__main__":
    sys.exit(main())
