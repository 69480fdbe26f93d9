#!/usr/bin/env python3
"""Spare map of a routed DEF: each spare cell's cluster, place, kind, tie or chain nets, and state."""

import argparse
import re
import sys


def read_def(path):
    cells = {}
    pins = {}
    section = None
    statement = ""
    place = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif re.match(r"^(COMPONENTS|NETS)\s", text):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section:
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                body, statement = statement.strip(), ""
                if section == "COMPONENTS":
                    match = place.match(body)
                    if match and match.group(1).startswith("spare_"):
                        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                elif section == "NETS":
                    net = body.split()[1]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
                        if instance.startswith("spare_"):
                            pins.setdefault(instance, []).append((pin, net))
    if not units:
        raise SystemExit(f"spare_map: no units in {path}")
    if not cells:
        raise SystemExit(f"spare_map: no spare cell in {path}")
    return units, cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    arguments = parser.parse_args()
    units, cells, pins = read_def(arguments.def_file)
    rows = []
    for name, (master, x, y) in cells.items():
        cluster = re.match(r"spare_c(\d+)_", name)
        if not cluster:
            raise SystemExit(f"spare_map: {name} names no cluster")
        nets = sorted(pins.get(name, []))
        tied = all(re.match(r"spare_c\d+_(high|low)$", net) for pin, net in nets if pin not in ("H", "L"))
        if master.startswith(("TIEHI", "TIELO")):
            state = "tie"
        elif master.startswith("SDF"):
            state = "flop in chain"
        else:
            state = "free" if tied else "claimed"
        rows.append((int(cluster.group(1)), name, master, x / units, y / units, state,
                     " ".join(f"{pin}={net}" for pin, net in nets)))
    rows.sort()
    with open(arguments.out, "w") as handle:
        handle.write(f"# {'cluster':>7} {'cell':<26} {'master':<24} {'x um':>8} {'y um':>8} {'state':<13} pins\n")
        for cluster, name, master, x, y, state, connections in rows:
            handle.write(f"  {cluster:>7} {name:<26} {master:<24} {x:8.3f} {y:8.3f} {state:<13} {connections}\n")
    counts = {}
    for row in rows:
        counts[row[5]] = counts.get(row[5], 0) + 1
    print(f"spare_map: {len(rows)} spare cells in {len({row[0] for row in rows})} clusters, "
          + ", ".join(f"{count} {state}" for state, count in sorted(counts.items())))


if __name__ == "__main__":
    sys.exit(main())
