#!/usr/bin/env python3
"""Verdict of the flat timing and of the clock report of both levels.

Reads the summary lines that scripts/flat_timing.tcl and scripts/clock_report.tcl write, and
fails on a figure that misses:

  flat_verdict.py timing [--summary FILE] REPORT...
      Each report holds one line 'flat timing MODE CORNER: setup WNS S TNS T (N violating),
      hold WNS S TNS T (N violating)', and the reports hold each of the modes func and shift at the
      corners SS and FF once. A run misses when its setup or hold WNS is negative or it counts a
      violating endpoint. FILE takes the summary line and the verdict.
  flat_verdict.py clock [--total FILE] REPORT...
      The reports hold one line 'clock budgets CORNER: M met, N missed' for each of SS and FF, each
      after the budget lines of its corner, which mark M budgets met and N MISSED. A combined report
      may end with the line 'clock budgets: M met, N missed', which must give the sums. A budget
      misses when it is marked MISSED. FILE takes that line of the sums.

Exit 0 when every figure is met, 1 when a figure misses, 2 when an input can't be read as above
(a missing file, a summary line that does not parse, a run or corner missing or given twice, or
counts that disagree with the budget lines).
"""

import re
import sys

TIMING_LINE = re.compile(
    r"^flat timing (func|shift) (SS|FF): "
    r"setup WNS (-?\d+(?:\.\d+)?) TNS (-?\d+(?:\.\d+)?) \((\d+) violating\), "
    r"hold WNS (-?\d+(?:\.\d+)?) TNS (-?\d+(?:\.\d+)?) \((\d+) violating\)$")
CORNER_LINE = re.compile(r"^clock budgets (SS|FF): (\d+) met, (\d+) missed$")
TOTAL_LINE = re.compile(r"^clock budgets: (\d+) met, (\d+) missed$")
BUDGET_LINE = re.compile(r"^\s+(\S.*?)\s+([-+]?\d+(?:\.\d+)?) ps\s+(met|MISSED) \((?:target|window|limit) ")
CONTEXT_LINE = re.compile(r"^(u_slice\d) at (SS|FF):|^(Both levels) at (SS|FF)$")
RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def timing(paths, summary):
    runs = {}
    for path in paths:
        found = 0
        for number, line in enumerate(read_lines(path), 1):
            if not line.startswith("flat timing"):
                continue
            match = TIMING_LINE.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: summary line does not parse: {line}")
            mode, corner = match.group(1), match.group(2)
            if (mode, corner) in runs:
                raise Unreadable(f"{path}:{number}: a second summary of {mode} {corner}")
            runs[(mode, corner)] = {
                "setup": (float(match.group(3)), int(match.group(5))),
                "hold": (float(match.group(6)), int(match.group(8))),
                "line": line,
            }
            found += 1
        if found != 1:
            raise Unreadable(f"{path}: {found} summary lines, not 1")
    missing = [f"{mode} {corner}" for mode, corner in RUNS if (mode, corner) not in runs]
    if missing:
        raise Unreadable(f"no summary of {', '.join(missing)}")
    for run in RUNS:
        print(runs[run]["line"])
    worst = {}
    misses = []
    for check in ("setup", "hold"):
        run = min(RUNS, key=lambda run: runs[run][check][0])
        worst[check] = (runs[run][check][0], f"{run[0]} {run[1]}")
        for mode, corner in RUNS:
            wns, violating = runs[(mode, corner)][check]
            if wns < 0 or violating > 0:
                misses.append(f"flat timing FAIL: {check} WNS {wns:.1f} ps in {mode} {corner} "
                              f"({violating} violating endpoints)")
    lines = [f"flat timing: setup WNS {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
             f"hold WNS {worst['hold'][0]:.1f} ps ({worst['hold'][1]})"]
    lines += misses
    lines.append(f"flat timing: {'FAIL, ' + str(len(misses)) + ' runs and checks missed' if misses else 'PASS'}")
    print("\n".join(lines))
    if summary:
        with open(summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


def clock(paths, total_path):
    corners = {}
    missed_lines = []
    total = None
    pending = []
    for path in paths:
        counted = {"met": 0, "MISSED": 0}
        context = ""
        for number, line in enumerate(read_lines(path), 1):
            where = f"{path}:{number}"
            context_match = CONTEXT_LINE.match(line)
            if context_match:
                context = context_match.group(1) or context_match.group(3)
            budget = BUDGET_LINE.match(line)
            if budget:
                counted[budget.group(3)] += 1
                if budget.group(3) == "MISSED":
                    pending.append((context, line.strip()))
                continue
            if not line.startswith("clock budgets"):
                continue
            if total is not None:
                raise Unreadable(f"{where}: a line after the sums: {line}")
            match = CORNER_LINE.match(line)
            if match:
                corner, met, missed = match.group(1), int(match.group(2)), int(match.group(3))
                if corner in corners:
                    raise Unreadable(f"{where}: a second summary of {corner}")
                if (met, missed) != (counted["met"], counted["MISSED"]):
                    raise Unreadable(f"{where}: the summary counts {met} met and {missed} missed, the budget "
                                     f"lines above it {counted['met']} and {counted['MISSED']}")
                if met + missed == 0:
                    raise Unreadable(f"{where}: no budget judged at {corner}")
                corners[corner] = (met, missed)
                missed_lines += [(corner, context, text) for context, text in pending]
                pending = []
                counted = {"met": 0, "MISSED": 0}
                continue
            match = TOTAL_LINE.match(line)
            if not match:
                raise Unreadable(f"{where}: summary line does not parse: {line}")
            total = (int(match.group(1)), int(match.group(2)))
        if counted["met"] or counted["MISSED"]:
            raise Unreadable(f"{path}: {counted['met'] + counted['MISSED']} budget lines after the last summary")
    missing = [corner for corner in ("SS", "FF") if corner not in corners]
    if missing:
        raise Unreadable(f"no summary of {' and '.join(missing)}")
    sums = (sum(met for met, _ in corners.values()), sum(missed for _, missed in corners.values()))
    if total is not None and total != sums:
        raise Unreadable(f"the sums line gives {total[0]} met and {total[1]} missed, the corners {sums[0]} and {sums[1]}")
    total_line = f"clock budgets: {sums[0]} met, {sums[1]} missed"
    if total_path:
        with open(total_path, "a") as handle:
            handle.write(total_line + "\n")
    for corner in ("SS", "FF"):
        print(f"clock budgets {corner}: {corners[corner][0]} met, {corners[corner][1]} missed")
    print(total_line)
    for corner, context, line in missed_lines:
        print(f"clock budgets FAIL: {corner} {context or 'design'}: {line}")
    print(f"clock budgets: {'FAIL, ' + str(sums[1]) + ' missed' if sums[1] else 'PASS'}")
    return 1 if sums[1] else 0


def main(arguments):
    if len(arguments) < 2 or arguments[0] not in ("timing", "clock"):
        print(__doc__.strip().splitlines()[0])
        print("usage: flat_verdict.py timing [--summary FILE] REPORT... | clock [--total FILE] REPORT...")
        return 2
    kind, rest = arguments[0], arguments[1:]
    option = {"timing": "--summary", "clock": "--total"}[kind]
    output = None
    if rest and rest[0] == option:
        if len(rest) < 2:
            print(f"ERROR: {option} names no file")
            return 2
        output, rest = rest[1], rest[2:]
    if not rest:
        print("ERROR: no report given")
        return 2
    try:
        return timing(rest, output) if kind == "timing" else clock(rest, output)
    except Unreadable as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
