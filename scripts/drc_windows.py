#!/usr/bin/env python3
"""Windows and rules of the top's DRC runs, by draw.

usage: drc_windows.py DIE_WIDTH DIE_HEIGHT NAME=DRC_FOLDER ...

Each DRC_FOLDER is the drc/ folder of a sign-off run, which holds one clipped GDS per window
(windowN.gds) and violations.txt. A window is named by its column and row on the 10 um grid,
taken from the middle of the clip: the median, on each axis, of the centres of the boxes of the
layers that hold at least ten shapes. Rails, straps and a few large shapes reach past the clip
on one axis each, and the median passes over them.

A window at the notch's edge may hold only a sliver of one row's end cell, and two such windows
can hold the same shapes, so that their clips are equal. Equal clips are counted once, as the
same place, and reported; two different clips on one grid place stop the script.
"""
import collections
import math
import pathlib
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def clip_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    signature = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        signature.append((info.layer, info.datatype, region.count(), str(region.bbox())))
        if region.count() < 10:
            continue
        centre = region.bbox().to_dtype(layout.dbu).center()
        xs.append(centre.x)
        ys.append(centre.y)
    if not xs:
        raise SystemExit(f"drc_windows: no layer of ten shapes in {path}")
    return statistics.median(xs), statistics.median(ys), tuple(sorted(signature))


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    width, height = float(argv[1]), float(argv[2])
    total = math.ceil(width / WINDOW_UM) * math.ceil(height / WINDOW_UM)
    union = set()
    print(f"die {width} x {height} um, {total} windows of {WINDOW_UM:g} um")
    for item in argv[3:]:
        name, _, folder = item.partition("=")
        folder = pathlib.Path(folder)
        gds = sorted(folder.glob("window*.gds"))
        if not gds:
            raise SystemExit(f"drc_windows: no window in {folder}")
        clips = {}
        equal = 0
        for path in gds:
            x, y, signature = clip_centre(path)
            place = (int(x // WINDOW_UM), int(y // WINDOW_UM))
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
              + (f"; {equal} of its {len(gds)} clips equal another and count once" if equal else ""))
        print("  windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(windows)))
        print("  markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))


if __name__ == "__main__":
    main(sys.argv)
