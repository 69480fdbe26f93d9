#!/usr/bin/env python3
"""Writes the case reports of the flat verdict's self-test (cases.txt) into this folder.

The reports follow the lines that scripts/flat_timing.tcl and scripts/clock_report.tcl write:
the summary line of each flat timing run, and the budget lines and summary of each corner's clock
report. Run it in this folder; the reports are committed with it.
"""

HEAD = "Case input of the flat verdict's self-test, written by make_cases.py in this folder."


def write(name, lines):
    with open(name, "w") as handle:
        handle.write("\n".join([HEAD, ""] + lines) + "\n")


# FLAT TIMING
def timing_line(mode, corner, setup, setup_count, hold, hold_count):
    def part(check, wns, count):
        total = min(wns, 0.0) * max(count, 0)
        return f"{check} WNS {wns:.1f} TNS {total:.1f} ({count} violating)"
    return f"flat timing {mode} {corner}: {part('setup', setup, setup_count)}, {part('hold', hold, hold_count)}"


def timing_report(mode, corner, line):
    return [f"Flat timing of vrf with four vrf_slice instances, {mode} mode, {corner} corner", "",
            "SETUP: worst path to each endpoint, slack in ps", "", line]


MET = {("func", "SS"): (15.6, 2.4), ("func", "FF"): (160.2, 6.4),
       ("shift", "SS"): (8741.0, 2.4), ("shift", "FF"): (9102.3, 6.4)}
for (mode, corner), (setup, hold) in MET.items():
    write(f"timing_{mode}_{corner}.rpt", timing_report(mode, corner, timing_line(mode, corner, setup, 0, hold, 0)))
write("timing_func_SS_setup_miss.rpt", timing_report("func", "SS", timing_line("func", "SS", -85.0, 3, 2.4, 0)))
write("timing_func_SS_hold_miss.rpt", timing_report("func", "SS", timing_line("func", "SS", 15.6, 0, -31.0, 2)))
write("timing_func_SS_both_miss.rpt", timing_report("func", "SS", timing_line("func", "SS", -85.0, 3, -31.0, 2)))
# a slack of -0.04 ps prints as -0.0, and its endpoint is counted
write("timing_func_SS_rounded.rpt", timing_report("func", "SS", timing_line("func", "SS", 15.6, 0, -0.0, 1)
                                                   .replace("TNS 0.0 (1", "TNS -0.0 (1")))
write("timing_func_SS_garbled.rpt", timing_report("func", "SS", "flat timing func SS: setup WNS n/a, hold WNS 2.4 "
                                                   "TNS 0.0 (0 violating)"))
line = timing_line("func", "SS", 15.6, 0, 2.4, 0)
write("timing_func_SS_twice.rpt", timing_report("func", "SS", line) + [line])
write("timing_func_SS_cut.rpt", timing_report("func", "SS", "")[:-1])


# CLOCK REPORT
def judge_max(name, value, limit):
    verdict = "met" if value <= limit else "MISSED"
    return f"  {name:<52} {value:8.1f} ps   {verdict} (limit {limit:.0f})", verdict


def judge_window(name, value, low, high):
    verdict = "met" if low <= value <= high else "MISSED"
    return f"  {name:<52} {value:+8.1f} ps   {verdict} (window {low:+.1f} to {high:+.1f})", verdict


def judge(name, value, target, within):
    verdict = "met" if abs(value - target) <= within else "MISSED"
    return f"  {name:<52} {value:8.1f} ps   {verdict} (target {target:.0f}, within {within:.1f})", verdict


def clock_report(corner, insertion=150.3):
    """The lines of one corner's report, with the second slice's insertion as given."""
    lines = [f"Clock arrival at both levels, func mode, {corner} corner", ""]
    counts = {"met": 0, "MISSED": 0}
    for number in range(2):
        lines.append(f"u_slice{number} at {corner}: clock pin driven by u_clkbuf{number}/Y, arriving at 290.1 ps")
        budgets = []
        if corner == "SS":
            budgets.append(judge_max("register insertion from the slice clock pin",
                                     insertion if number == 1 else 150.3, 200))
            budgets.append(judge("SRAM clock pins ahead of the registers", 24.0, 25, 12.0))
        budgets.append(judge_window("forward offset O_f, forward spine less port registers", 12.1, -20.0, 30.0))
        lines.append(f"  {'forward spine after the port registers':<52} {12.1:8.1f} ps   the flow's aim 15, no budget")
        budgets.append(judge_max("skew in the slice, registers and SRAM pins", 41.0, 80))
        for text, verdict in budgets:
            lines.append(text)
            counts[verdict] += 1
        lines.append("")
    lines.append(f"Both levels at {corner}")
    for text, verdict in [judge_max("skew across both levels", 61.2, 100),
                          judge_max("insertion from the clock port, latest sink", 470.0, 595)]:
        lines.append(text)
        counts[verdict] += 1
    lines += ["", f"clock budgets {corner}: {counts['met']} met, {counts['MISSED']} missed"]
    return lines, counts


ss, ss_counts = clock_report("SS")
ff, ff_counts = clock_report("FF")
write("clock_SS.rpt", ss)
write("clock_FF.rpt", ff)
write("clock_SS_missed.rpt", clock_report("SS", insertion=212.4)[0])
# a summary that does not count the MISSED line above it
missed, counts = clock_report("SS", insertion=212.4)
missed[-1] = f"clock budgets SS: {counts['met'] + 1} met, 0 missed"
write("clock_SS_miscount.rpt", missed)
# a summary line alone, without the budget lines that it counts
write("clock_SS_bare.rpt", ["clock budgets SS: 60 met, 28 missed"])
# both corners joined, with the line of their sums right and wrong
met = ss_counts["met"] + ff_counts["met"]
write("clock_joined.rpt", ss + ff + [f"clock budgets: {met} met, 0 missed"])
write("clock_joined_wrong_sum.rpt", ss + ff + [f"clock budgets: {met + 1} met, 0 missed"])
# cut off before its summary
write("clock_FF_cut.rpt", ff[:-1])
