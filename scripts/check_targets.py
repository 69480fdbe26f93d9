#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread
from defread import ReadError

# SPECIFICATION TARGETS
SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.10
UTILIZATION_TARGET = defread.UTILIZATION_TARGET
UTILIZATION_TOLERANCE = defread.UTILIZATION_TOLERANCE
CHANNEL_LIMIT = defread.CHANNEL_LIMIT
# Hold repair names each buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"hold\d+$")


def functional_cells(design, library):
    # standard cells that carry logic: no tap, fill or decap
    cells = []
    for component in design.components.values():
        master = library.macros.get(component.master)
        if master is None or master.width is None:
            raise ReadError(f"{design.path}: master {component.master} of {component.name} is in no LEF")
        if defread.is_standard(master) and not defread.is_physical(master):
            cells.append((component, master))
    if not cells:
        raise ReadError(f"{design.path}: no standard cell")
    return cells


def slvt_share(cells):
    fast = sum(1 for component, master in cells if component.master.endswith("_SL"))
    return fast / len(cells), fast, len(cells)


def hold_share(cells):
    # None when the hold buffers cannot be told apart
    area = sum(master.width * master.height for component, master in cells)
    held = [(component, master) for component, master in cells if HOLD_NAME.match(component.name)]
    if not held:
        return None, "no instance named hold<N>: the DEF is from before hold repair, or the repair names its buffers otherwise"
    strange = sorted({component.master for component, master in held
                      if not (component.master.startswith("BUF") or component.master.startswith("HB"))})
    if strange:
        return None, f"instances named hold<N> are also of {' '.join(strange[:3])}, which is no buffer or delay cell"
    held_area = sum(master.width * master.height for component, master in held)
    return held_area / area, f"{len(held)} cells, {held_area:.1f} of {area:.1f} um2"


def main():
    parser = argparse.ArgumentParser(description="Measures the targets that sign-off does not measure on a DEF of one level.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice's abstract")
    arguments = parser.parse_args()
    rows = []
    notes = []
    try:
        library = defread.read_library(defread.platform_lefs() + arguments.lef)
        design = defread.read_design(arguments.def_file)
        cells = functional_cells(design, library)

        share, fast, total = slvt_share(cells)
        rows.append(("SLVT share of cells", f"{100 * share:.1f}% ({fast} of {total})", f"<= {100 * SLVT_LIMIT:.0f}%",
                     "pass" if share <= SLVT_LIMIT else "FAIL"))

        share, note = hold_share(cells)
        if share is None:
            rows.append(("hold-buffer share of cell area", "unknown", f"< {100 * HOLD_LIMIT:.0f}%", "UNKNOWN"))
            notes.append(f"hold-buffer share unknown: {note}")
        else:
            rows.append(("hold-buffer share of cell area", f"{100 * share:.1f}% ({note})", f"< {100 * HOLD_LIMIT:.0f}%",
                         "pass" if share < HOLD_LIMIT else "FAIL"))

        if arguments.level == "slice":
            measured = defread.utilization(design, library)
            bound = f"{100 * UTILIZATION_TARGET:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points"
            rows.append(("slice utilization", f"{100 * measured:.1f}%", bound,
                         "pass" if abs(measured - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + 1e-9 else "FAIL"))
        else:
            if "vrf_slice" not in library.macros:
                raise ReadError("no LEF of vrf_slice given (--lef)")
            channel = defread.channel_width(design, library)
            rows.append(("plain channel between the pairs", f"{channel:.3f} um", f"<= {CHANNEL_LIMIT:g} um",
                         "pass" if 0 <= channel <= CHANNEL_LIMIT + 1e-9 else "FAIL"))
    except ReadError as error:
        for row in rows:
            print(f"{row[0]:<34} {row[1]:<44} {row[2]:<22} {row[3]}")
        print(f"check_targets: cannot check: {error}")
        return 2

    widths = [max(len(row[column]) for row in rows + [("figure", "value", "bound", "verdict")]) for column in range(4)]
    for row in [("figure", "value", "bound", "verdict")] + rows:
        print("  ".join(text.ljust(widths[column]) for column, text in enumerate(row)).rstrip())
    for note in notes:
        print(note)
    verdicts = [row[3] for row in rows]
    if "FAIL" in verdicts:
        print(f"check_targets {arguments.level}: FAIL")
        return 1
    if "UNKNOWN" in verdicts:
        print(f"check_targets {arguments.level}: UNKNOWN, a figure could not be measured")
        return 2
    print(f"check_targets {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    # a crash is a check that could not run, never a pass or a plain failure
    try:
        code = main()
    except Exception as error:
        print(f"{os.path.basename(sys.argv[0])}: cannot check: {type(error).__name__}: {error}")
        code = 2
    sys.exit(code)
