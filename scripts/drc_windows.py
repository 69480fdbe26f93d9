#!/usr/bin/env python3
"""Windows and rules of a level's DRC runs, by draw.

usage: drc_windows.py DIE_WIDTH DIE_HEIGHT NAME=DRC_FOLDER ...

Each DRC_FOLDER is the drc/ folder of a sign-off run, which holds one clipped GDS per window
(windowN.gds) and violations.txt. The deck cuts the die into equal columns and rows, as many
as windows of 10 um need (the slice's clips show it: 9.216 x 9.531 um), and a clip holds every
wire and via that touches its window or a margin of about 0.6 um around it, whole; cells come
whole with all their layers, so only the routing layers (M2 to M9 and V1 to V8 of the kit's
layer map) place a window.

On each axis, the shapes of those layers that are at most 1 um wide on it lie inside the window
widened by the margin and that width. The column (row) is the one whose widened band holds all
of them. A clip that no band holds, or two different clips on one place, stop the script; two
equal clips count once. A
window inside the top's notch holds no wire, only the notch's outline and at most one row-end
cell from beside it; such a clip is not placed, and it is counted apart, since it reads nothing.
"""
import collections
import math
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0
NARROW_UM = 1.0
BAND_UM = 0.6 + NARROW_UM + 0.5
BOUNDARY = (235, 0)
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def fitting(low, high, step, count):
    """Indices whose band, widened by BAND_UM, holds the span low..high (in um)."""
    first = max(math.ceil((high - BAND_UM) / step - 1 - 1e-9), 0)
    last = min(math.floor((low + BAND_UM) / step + 1e-9), count - 1)
    return list(range(first, last + 1))


def clip_place(path, step_x, step_y, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    dbu = layout.dbu
    narrow = int(round(NARROW_UM / dbu))
    signature = []
    every = db.Box()
    narrow_x, narrow_y = db.Box(), db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        signature.append((info.layer, info.datatype, region.count(), str(region.bbox())))
        every += region.bbox()
        if info.layer not in ROUTING_LAYERS:
            continue
        narrow_x += region.with_bbox_width(0, narrow + 1, False).bbox()
        narrow_y += region.with_bbox_height(0, narrow + 1, False).bbox()
    if every.empty():
        raise SystemExit(f"drc_windows: no shape in {path}")
    place = []
    for box, low, high, step, count in (
            (narrow_x, narrow_x.left, narrow_x.right, step_x, columns),
            (narrow_y, narrow_y.bottom, narrow_y.top, step_y, rows)):
        if box.empty():
            return None, True, None
        fits = fitting(low * dbu, high * dbu, step, count)
        if len(fits) != 1:
            raise SystemExit(f"drc_windows: {len(fits)} windows of the grid hold the clip {path}")
        place.append(fits[0])
    sliver = False
    return tuple(place), sliver, tuple(sorted(signature))


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    width, height = float(argv[1]), float(argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    step_x, step_y = width / columns, height / rows
    total = columns * rows
    union = set()
    print(f"die {width} x {height} um, {total} windows of {step_x:.3f} x {step_y:.3f} um")
    for item in argv[3:]:
        name, _, folder = item.partition("=")
        folder = pathlib.Path(folder)
        gds = sorted(folder.glob("window*.gds"))
        if not gds:
            raise SystemExit(f"drc_windows: no window in {folder}")
        clips = {}
        equal = 0
        slivers = 0
        for path in gds:
            place, sliver, signature = clip_place(path, step_x, step_y, columns, rows)
            if sliver:
                slivers += 1
                continue
            if place in clips:
                if clips[place] != signature:
                    raise SystemExit(f"drc_windows: two different clips in {folder} fall on grid place {place}")
                equal += 1
            clips[place] = signature
        windows = set(clips)
        rules = collections.Counter()
        violations = folder / "violations.txt"
        if not violations.exists():
            raise SystemExit(f"drc_windows: {violations} is missing")
        for line in violations.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"drc_windows: {violations}: unread line: {line}")
            rules[fields[0]] += 1
        new = windows - union
        union |= windows
        print(f"{name}: {len(windows)} windows, {len(new)} not read before, union {len(union)} "
              f"({100.0 * len(union) / total:.1f}%)"
              + (f"; {equal} of its {len(gds)} clips equal another and count once" if equal else "")
              + (f"; {slivers} of its {len(gds)} clips hold no wire and are not placed" if slivers else ""))
        print("  windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(windows)))
        print("  markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))


if __name__ == "__main__":
    main(sys.argv)
