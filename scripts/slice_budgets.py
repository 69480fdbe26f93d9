#!/usr/bin/env python3
"""usage: slice_budgets.py ports SDC CONFIG OUT
       slice_budgets.py clock CLOCK_REPORT OUT"""
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))


class BudgetError(Exception):
    pass


# CONFIGURATION
def read_config(path):
    """The sign-off configuration with its included files, as lists of tables by key."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"{path}: {error}")
    merged = {"files": [path]}
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(include).items():
            merged.setdefault(key, []).extend(value)
    for key, value in config.items():
        if key == "timing":
            for name, entries in value.items():
                merged.setdefault(f"timing.{name}", []).extend(entries)
        elif isinstance(value, list):
            merged.setdefault(key, []).extend(value)
    return merged


def in_mode(entry, mode):
    return mode in entry.get("modes", [mode])


# PORT BUDGETS
def sdc_delays(sdc, mode):
    command = ["tclsh", os.path.join(HERE, "sdc_port_delays.tcl"), sdc, mode]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BudgetError(f"{' '.join(command)}: {error}")
    if result.returncode != 0:
        raise BudgetError(result.stderr.strip() or f"{' '.join(command)} exited {result.returncode}")
    clocks, delays = {}, []
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if words[0] == "clock" and len(words) == 3:
            clocks[words[1]] = float(words[2])
        elif words[0] == "delay" and len(words) == 8:
            direction, side, value, reference, source, number, ports = words[1:]
            delays.append({"direction": direction, "side": side, "value": float(value), "reference": reference,
                           "source": source, "line": int(number), "ports": ports.split()})
        else:
            raise BudgetError(f"sdc_port_delays.tcl printed a line that is not read here: {line!r}")
    return clocks, delays


def group_label(delay, sources):
    """The comment above the delay's statement, up to its first comma; the ports where there is none."""
    if delay["source"] not in sources:
        try:
            sources[delay["source"]] = open(delay["source"]).read().splitlines()
        except OSError:
            sources[delay["source"]] = []
    lines = sources[delay["source"]]
    for number in range(delay["line"] - 2, -1, -1):
        text = lines[number].strip() if number < len(lines) else ""
        if not text:
            break
        if text.startswith("#"):
            return text.lstrip("# ").split(",")[0]
    return " ".join(delay["ports"])


def port_limit(config, mode, ports, direction, period_ps):
    """(most for -min, least for -max) in ps from the first [[timing.port]] entry that matches."""
    for entry in config.get("timing.port", []):
        if not in_mode(entry, mode):
            continue
        if not all(fnmatch.fnmatchcase(port.split("[")[0], entry["name"]) for port in ports):
            continue
        if f"{direction}_pct" in entry:
            low, high = entry[f"{direction}_pct"]
            return low / 100 * period_ps, high / 100 * period_ps, f"{low:g}% and {high:g}%"
        if f"{direction}_ns" in entry:
            low, high = entry[f"{direction}_ns"]
            return low * 1000, high * 1000, f"{low * 1000:g} and {high * 1000:g} ps"
    return None


def ports_table(sdc, config_path):
    config = read_config(config_path)
    modes = [entry["name"] for entry in config.get("mode", [])]
    if not modes:
        raise BudgetError(f"{config_path} names no mode")
    sources = {}
    rows, limits_text = [], {}
    for mode in modes:
        clocks, delays = sdc_delays(sdc, mode)
        if len(clocks) != 1:
            raise BudgetError(f"{sdc} creates {len(clocks)} clocks in mode {mode}; the table takes one")
        (clock, period), = clocks.items()
        locked = [entry for entry in config.get("timing.clock", [])
                  if in_mode(entry, mode) and fnmatch.fnmatchcase(clock, entry["name"])]
        if not locked:
            raise BudgetError(f"no [[timing.clock]] for {clock} in mode {mode} in {' '.join(config['files'])}")
        # The SDC's time unit, from its period against the longest that the limits allow.
        ratio = period / locked[0]["period_ns"]
        units = [to_ps for to_ps, low in ((1000, 0.5), (1, 500)) if low <= ratio <= low * 2 * (1 + 1e-9)]
        if not units:
            raise BudgetError(f"{sdc} gives {clock} a period of {period:g} in mode {mode}, which is neither ns "
                              f"nor ps against the limits' {locked[0]['period_ns']:g} ns")
        to_ps = units[0]
        period_ps = period * to_ps
        if not delays:
            raise BudgetError(f"{sdc} sets no port delay in mode {mode}")

        groups = {}
        for delay in delays:
            key = (group_label(delay, sources), delay["direction"])
            group = groups.setdefault(key, {"ports": [], "max": None, "min": None, "reference": set()})
            group["ports"] += [port for port in delay["ports"] if port not in group["ports"]]
            group[delay["side"]] = delay["value"] * to_ps
            group["reference"].add(delay["reference"])

        for (label, direction), group in groups.items():
            limit = port_limit(config, mode, group["ports"], direction, period_ps)
            verdict = "no limit"
            if limit:
                most_min, least_max, text = limit
                limits_text[direction] = text
                verdict = "met" if ((group["min"] is None or group["min"] <= most_min + 1e-6) and
                                    (group["max"] is None or group["max"] >= least_max - 1e-6)) else "MISSED"
            references = {"mean": "mean arrival", "clock": "clock edge", "pin": "a register pin"}
            rows.append([mode, f"{period_ps:g} ps", label, direction,
                         ", ".join(references[reference] for reference in sorted(group["reference"])),
                         share(group["max"], period_ps), share(group["min"], period_ps), verdict,
                         " ".join(group["ports"])])

    lines = [f"Port budgets of the slice, read from {sdc} in each mode as the sign-off reads it.",
             "Each delay is the share of the period taken outside the slice, counted from the clock",
             "arrival in the column 'from' (the mean arrival at the slice's registers once the tree is built)."]
    for direction in ("input", "output"):
        if direction in limits_text:
            lines.append(f"The sign-off's limits for {direction}s ({config_path}): -min at most "
                         f"{limits_text[direction].replace(' and ', ', -max at least ')}.")
    lines.append("")
    lines += table(["mode", "period", "group", "direction", "from", "max", "min", "limits", "ports"], rows)
    return lines


def share(value, period_ps):
    if value is None:
        return "-"
    return f"{value:.1f} ps ({100 * value / period_ps:.1f}%)"


# CLOCK BUDGETS
NUMBER = r"[-+]?\d+(?:\.\d+)?"
HEADING = re.compile(r"^Clock arrival at both levels, (\S+) mode, (\S+) corner$")
INSTANCE = re.compile(rf"^(\S+) at (\S+): clock pin driven by (\S+), arriving at ({NUMBER}) ps$")
BOTH = re.compile(r"^Both levels at (\S+)$")
GROUP = re.compile(rf"^  (\S.*?)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"
                   rf"(?:\s+({NUMBER})\s+({NUMBER}))?$")
BUDGET = re.compile(rf"^  (\S.*?)\s+({NUMBER}) ps\s+(met|MISSED) \((.+)\)$")
CORNER_COUNT = re.compile(r"^clock budgets (\S+): (\d+) met, (\d+) missed$")
TOTAL_COUNT = re.compile(r"^clock budgets: (\d+) met, (\d+) missed$")


def common_name(group, instance):
    """The group's name with the instance's number on its last word as *, so that rows line up."""
    number = re.search(r"\d+$", instance)
    if number:
        return re.sub(rf"(?<=[A-Za-z_]){number.group()}$", "*", group)
    return group


def read_clock_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BudgetError(str(error))
    corner = where = None
    groups, budgets, counts, total, preamble = {}, {}, {}, None, []
    for number, line in enumerate(lines, 1):
        if match := HEADING.match(line):
            corner, where = match.group(2), None
        elif match := INSTANCE.match(line):
            if match.group(2) != corner:
                raise BudgetError(f"{path}:{number}: {match.group(1)} at {match.group(2)} under the {corner} heading")
            where = match.group(1)
        elif match := BOTH.match(line):
            where = "both levels"
        elif match := BUDGET.match(line):
            if where is None:
                raise BudgetError(f"{path}:{number}: budget line outside an instance: {line!r}")
            name, value, verdict, bound = match.groups()
            budgets.setdefault((corner, name, bound), {})[where] = (float(value), verdict)
        elif (match := GROUP.match(line)) and where not in (None, "both levels") and match.group(7):
            groups.setdefault((corner, common_name(match.group(1), where)), {})[where] = \
                (float(match.group(8)), float(match.group(6)))
        elif match := CORNER_COUNT.match(line):
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := TOTAL_COUNT.match(line):
            total = (int(match.group(1)), int(match.group(2)))
        elif "ps   " in line and ("met" in line or "MISSED" in line):
            raise BudgetError(f"{path}:{number}: a budget line that is not read here: {line!r}")
        elif corner and where is None and not counts and line.strip():
            preamble.append(line.strip())

    if not budgets:
        raise BudgetError(f"{path} has no budget line")
    for corner_name in {key[0] for key in budgets}:
        found = [verdict for key, values in budgets.items() if key[0] == corner_name for _, verdict in values.values()]
        read = (found.count("met"), found.count("MISSED"))
        if counts.get(corner_name) != read:
            raise BudgetError(f"{path}: {read[0]} met and {read[1]} missed read at {corner_name}, the report "
                              f"counts {counts.get(corner_name)}")
    if total is not None and total != tuple(map(sum, zip(*counts.values()))):
        raise BudgetError(f"{path}: the closing count {total} is not the sum of the corners' {counts}")
    return groups, budgets, preamble


def clock_table(report):
    groups, budgets, preamble = read_clock_report(report)
    places = []
    for values in list(groups.values()) + list(budgets.values()):
        places += [place for place in values if place not in places]
    places.sort(key=lambda place: (place == "both levels", place))
    instances = [place for place in places if place != "both levels"]

    lines = [f"Clock budgets of the slice, read from {report}, whose first corner says:", ""]
    lines += [f"  {line}" for line in preamble]
    lines += ["", "Insertion from the slice clock pin in ps, mean (spread), for each placed instance"]
    rows = [[corner, name] + [f"{values[place][0]:.1f} ({values[place][1]:.1f})" if place in values else "-"
                              for place in instances]
            for (corner, name), values in groups.items()]
    lines += table(["corner", "group"] + instances, rows)
    lines += ["", "Budgets as the clock report judges them"]
    rows = [[corner, name, bound] + [f"{values[place][0]:.1f} {values[place][1]}" if place in values else "-"
                                     for place in places]
            for (corner, name, bound), values in budgets.items()]
    lines += table(["corner", "budget", "bound"] + places, rows)
    return lines


# OUTPUT
def table(heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heads] + rows]


def main(argv):
    if len(argv) == 5 and argv[1] == "ports":
        make, inputs, out = ports_table, argv[2:4], argv[4]
    elif len(argv) == 4 and argv[1] == "clock":
        make, inputs, out = clock_table, argv[2:3], argv[3]
    else:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        lines = make(*inputs)
    except BudgetError as error:
        print(f"slice_budgets: {error}", file=sys.stderr)
        return 1
    with open(out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".part", out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
