#!/usr/bin/env python3
"""Hold the top's DRC markers of given rules to the SRAM macros' supply pins inside the slices.

usage: check_sram_pin_markers.py VIOLATIONS TOP_DEF SLICE_DEF SRAM_LEF RULE..

The SRAM macros have no layout, so the slice's GDS leaves them empty. At the slice's own sign-off
they are black boxes drawn as their pins, and a marker on a pin's layer inside a pin is the
abstract's own. At the top the slice is drawn from its GDS, the SRAMs inside it are not drawn,
and the via landings on their M4 supply bars stand alone, as tall as the bars (0.096 um). This
check passes only if every marker of the named rules lies, on that rule's layer, inside an M4
supply pin of an SRAM placed in a slice placed at the top, and fails on any other marker, on
an empty or unreadable violations file, and on a design without slices or SRAMs.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

TOLERANCE = 0.002  # um, for rounding in the markers' coordinates


def supply_rects(library, master):
    """M4 rectangles of the macro's supply pins, in the macro's own frame."""
    macro = library.macros.get(master)
    if macro is None:
        raise defread.ReadError(f"no macro {master} in the SRAM's LEF")
    rects = []
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.name in ("VDD", "VSS"):
            rects += [rect[1:] for rect in pin.rects if rect[0] == "M4"]
    if not rects:
        raise defread.ReadError(f"{master} has no M4 supply pin")
    return macro, rects


def main(argv):
    if len(argv) < 6:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    violations, top_def, slice_def, sram_lef, rules = argv[1], argv[2], argv[3], argv[4], set(argv[5:])
    try:
        library = defread.read_library([defread.platform_lefs()[0], sram_lef])
        top = defread.read_design(top_def)
        block = defread.read_design(slice_def)
    except (OSError, defread.ReadError) as error:
        print(f"check_sram_pin_markers: FAIL: {error}")
        return 1

    srams = [c for c in block.components.values() if c.master in library.macros]
    slices = [c for c in top.components.values() if c.master == block.name]
    if not srams or not slices:
        print(f"check_sram_pin_markers: FAIL: {len(slices)} slices at the top, {len(srams)} SRAMs in the slice")
        return 1
    block_width = block.die[2] - block.die[0]
    block_height = block.die[3] - block.die[1]

    # every SRAM supply bar, in the top's frame
    bars = []
    for sram in srams:
        macro, rects = supply_rects(library, sram.master)
        for rect in rects:
            inner = defread.place_rect(rect, macro.width, macro.height, sram.orientation, (sram.x, sram.y))
            for instance in slices:
                bars.append(defread.place_rect(inner, block_width, block_height, instance.orientation,
                                               (instance.x, instance.y)))

    counted, outside = 0, []
    try:
        lines = open(violations).read().splitlines()
    except OSError as error:
        print(f"check_sram_pin_markers: FAIL: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"[-+0-9.eE]+( [-+0-9.eE]+){3}", " ".join(words[1:])):
            print(f"check_sram_pin_markers: FAIL: {violations}:{number} is no marker line: {line!r}")
            return 1
        if words[0] not in rules:
            continue
        counted += 1
        box = [float(word) for word in words[1:]]
        if not any(bar[0] - TOLERANCE <= box[0] and box[2] <= bar[2] + TOLERANCE and
                   bar[1] - TOLERANCE <= box[1] and box[3] <= bar[3] + TOLERANCE for bar in bars):
            outside.append(line)
    if counted == 0:
        print(f"check_sram_pin_markers: FAIL: no marker of {' '.join(sorted(rules))} in {violations}")
        return 1
    print(f"{counted} markers of {' '.join(sorted(rules))}: {counted - len(outside)} inside the M4 supply pins of "
          f"{len(srams)} SRAMs in each of {len(slices)} slices, {len(outside)} elsewhere")
    for line in outside[:10]:
        print(f"  elsewhere: {line}")
    verdict = "PASS" if not outside else "FAIL"
    print(f"check_sram_pin_markers: {verdict}")
    return 0 if not outside else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
