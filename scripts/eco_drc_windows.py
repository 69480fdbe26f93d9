#!/usr/bin/env python3
"""The DRC windows that an ECO changed, and which of them the sign-off's draws read.

usage: eco_drc_windows.py DIE_WIDTH DIE_HEIGHT START_DEF ECO_DEF [NAME=DRC_FOLDER ...]

A window is changed if it holds the origin of a cell that the ECO added, or a point of the new
wiring of a net whose routing or connections differ between the two DEFs (the window of each
wire's end points and vias; a wire that crosses a window without ending in it is not counted, so
the list is a lower bound). Fill and decap cells count as added only where
no cell of the same master stood at the same place before. The grid and the placement of each draw's clips are those of
scripts/drc_windows.py. A DEF without a COMPONENTS or NETS section, a net statement without its
end, or an unread point stops the script.
"""

import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drc_windows  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def sections(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"eco_drc_windows: {path} has no UNITS")
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise SystemExit(f"eco_drc_windows: {path} has no {name} section")
        found[name] = match.group(1)
    return int(units.group(1)), found


def components(body, path):
    cells = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(" ".join(statement.split()))
        if not match:
            if "+ UNPLACED" in statement:
                continue
            raise SystemExit(f"eco_drc_windows: {path}: unread component: {statement.strip()[:80]}")
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells


def nets(body, path):
    found = {}
    current = []
    for line in body.splitlines():
        if line.startswith("    - ") and current:
            raise SystemExit(f"eco_drc_windows: {path}: net without its end: {current[0][:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found[name] = "\n".join(current)
            current = []
    if current:
        raise SystemExit(f"eco_drc_windows: {path}: net without its end: {current[0][:80]}")
    return found


def wire_points(statement, path):
    points = []
    for line in statement.splitlines():
        if "ROUTED" not in line and not line.strip().startswith("NEW"):
            continue
        x = y = None
        for match in POINT.finditer(line):
            px, py = match.group(1), match.group(2)
            if px == "*" and x is None or py == "*" and y is None:
                raise SystemExit(f"eco_drc_windows: {path}: unread point in: {line.strip()[:80]}")
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
    return points


def main(argv):
    if len(argv) < 5:
        raise SystemExit(__doc__)
    width, height = float(argv[1]), float(argv[2])
    columns, rows = math.ceil(width / drc_windows.WINDOW_UM), math.ceil(height / drc_windows.WINDOW_UM)
    step_x, step_y = width / columns, height / rows
    units, start = sections(argv[3])
    eco_units, eco = sections(argv[4])
    if units != eco_units:
        raise SystemExit("eco_drc_windows: the two DEFs have different units")
    start_cells = components(start["COMPONENTS"], argv[3])
    eco_cells = components(eco["COMPONENTS"], argv[4])
    start_nets = nets(start["NETS"], argv[3])
    eco_nets = nets(eco["NETS"], argv[4])

    def window(x, y):
        column = min(max(int(x / units / step_x), 0), columns - 1)
        row = min(max(int(y / units / step_y), 0), rows - 1)
        return column, row

    # Fill and decap cells are renumbered when fill is placed again, so they count as added only
    # where no cell of the same master stood at the same place.
    def filler(master):
        return FILL.match(master) is not None
    start_fill = {cell for cell in start_cells.values() if filler(cell[0])}
    added = [name for name, cell in eco_cells.items()
             if (cell not in start_fill if filler(cell[0]) else name not in start_cells)]
    changed = [name for name, text in eco_nets.items() if start_nets.get(name) != text]
    cell_windows = {window(eco_cells[name][1], eco_cells[name][2]) for name in added}
    net_windows = set()
    for name in changed:
        for x, y in wire_points(eco_nets[name], argv[4]):
            net_windows.add(window(x, y))
    touched = cell_windows | net_windows
    fills = sum(1 for name in added if filler(eco_cells[name][0]))
    print(f"eco: {len(added)} cells added ({fills} of them fill or decap), {len(changed)} nets changed; "
          f"{len(touched)} windows changed "
          f"({len(cell_windows)} with added cells)")
    print("  windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(touched)))
    read = set()
    for item in argv[5:]:
        name, _, folder = item.partition("=")
        folder = pathlib.Path(folder)
        gds = sorted(folder.glob("window*.gds"))
        if not gds:
            raise SystemExit(f"eco_drc_windows: no window in {folder}")
        windows = set()
        for path in gds:
            place, sliver, _ = drc_windows.clip_place(path, step_x, step_y, columns, rows)
            if not sliver:
                windows.add(place)
        hits = windows & touched
        read |= hits
        print(f"{name}: {len(hits)} of the {len(touched)} changed windows read, union {len(read)} "
              f"({100.0 * len(read) / len(touched):.1f}%)")
    if len(argv) == 5:
        return
    unread = touched - read
    print("  changed windows not read (column,row): " + (" ".join(f"{x},{y}" for x, y in sorted(unread)) or "none"))


if __name__ == "__main__":
    main(sys.argv)
