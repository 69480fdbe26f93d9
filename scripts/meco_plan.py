#!/usr/bin/env python3
"""Metal-only table lock on spare cells of a routed top.

The base netlist (a connection dump of the routed top with spares) and the synthesized netlist of
the changed RTL are read as in scripts/eco_patch.py, and every net gets its signature under random
words on the registers, ports and block outputs. The lock file names the registers of the packet's
issue, its warp, bit 1 of its code and the protect bits. The net of the base that carries the
packet's issue is found by its signature, and its loads move to a new enable, the issue qualified
by the protect bit of the packet's warp unless code bit 1 is set, built from free spare cells
nearest the cells it connects to. The plan is kept only if every sink of the rewired base equals
the synthesized netlist's on fresh words.
"""

import argparse
import math
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_patch  # noqa: E402

MASK_BITS = 4096


# PLACES
def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise SystemExit(f"meco_plan: no placed component in {path}")
    return places


def plain(name):
    return re.sub(r"\$_.*$", "", name.replace("\\", ""))


# LOCK FILE
def read_lock(path):
    lock = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] not in ("issue", "warp", "code1", "protect") or len(fields) < 2:
                raise SystemExit(f"meco_plan: {path}:{number}: unread line {line.strip()!r}")
            lock[fields[0]] = fields[1:]
    for key, count in (("issue", 2), ("warp", 2), ("code1", 1), ("protect", 4)):
        if len(lock.get(key, [])) != count:
            raise SystemExit(f"meco_plan: {path} must give {count} registers for {key}")
    return lock


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="dump of the routed top with spares")
    parser.add_argument("new", help="dump of the synthesized netlist of the changed RTL")
    parser.add_argument("def_file", help="DEF of the routed top, for the cells' places")
    parser.add_argument("lock", help="registers of the lock's terms")
    parser.add_argument("plan", help="rewire plan to write")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--claimed", help="file of the spare cells that the plan takes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore-port", action="append", default=[])
    arguments = parser.parse_args()
    eco_patch.IGNORED_PORTS.extend(arguments.ignore_port)

    random.seed(arguments.seed)
    library = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.base)
    new = eco_patch.Netlist(arguments.new)
    places = read_places(arguments.def_file)
    lock = read_lock(arguments.lock)
    mask = (1 << MASK_BITS) - 1

    # SIGNATURES
    sources = {}
    base_eval = eco_patch.Evaluator(base, library, sources, MASK_BITS)
    new_eval = eco_patch.Evaluator(new, library, sources, MASK_BITS)
    registers = {plain(name): name for name in base.cells if base_eval.kind(name) == "register"}

    def state(name):
        if name not in registers:
            raise SystemExit(f"meco_plan: no register {name} in the base")
        return base_eval.source("register " + registers[name])

    issue = state(lock["issue"][0]) & state(lock["issue"][1])
    warp = [state(name) for name in lock["warp"]]
    code1 = state(lock["code1"][0])
    protect = [state(name) for name in lock["protect"]]
    protect_of_warp = 0
    for number in range(4):
        select = (warp[0] if number & 1 else ~warp[0]) & (warp[1] if number & 2 else ~warp[1])
        protect_of_warp |= select & protect[number]
    enable = issue & ~(protect_of_warp & ~code1) & mask

    by_signature = {}
    for net in sorted(base.driver):
        if base.driver[net][0] == "port":
            continue
        by_signature.setdefault(base_eval.value(net), []).append(net)

    # THE PACKET'S ISSUE
    issue_nets = by_signature.get(issue, [])
    if not issue_nets:
        raise SystemExit("meco_plan: no net of the base carries the packet's issue")
    loads = sorted((instance, pin) for net in issue_nets for instance, pin in base.loads.get(net, ())
                   if instance != "port")
    print(f"meco_plan: the packet's issue is on {' '.join(issue_nets)}, with {len(loads)} loads: "
          + " ".join(f"{instance}/{pin}" for instance, pin in loads))

    # TERMS
    def net_of(signature, name):
        found = by_signature.get(signature & mask)
        return found[0] if found else None

    terms = {}
    for label, signature in [("w0", warp[0]), ("w1", warp[1]), ("c1", code1)] + \
            [(f"p{number}", protect[number]) for number in range(4)]:
        terms[label] = net_of(signature, label)
        terms["n" + label] = net_of(~signature, "n" + label)
    print("meco_plan: terms " + " ".join(f"{label}={net}" for label, net in sorted(terms.items())))

    # SPARES
    spares = {}
    for name, master in base.cells.items():
        match = re.match(r"spare_c\d+_", name)
        if not match or base_eval.kind(name) != "comb":
            continue
        inputs = [net for pin, (direction, net) in base.pins[name].items() if direction == "INPUT"]
        outputs = [net for pin, (direction, net) in base.pins[name].items() if direction == "OUTPUT"]
        tied = all(re.match(r"spare_c\d+_(high|low)$", net) for net in inputs)
        free = all(net == "-" or not base.loads.get(net) for net in outputs)
        if tied and free:
            spares.setdefault(master.split("_")[0], []).append(name)
    taken = []

    def centre(names):
        points = [places[plain(name)] for name in names if plain(name) in places]
        if not points:
            raise SystemExit("meco_plan: no placed cell to aim at")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def take(kind, near):
        free = [name for name in spares.get(kind, []) if name not in taken]
        if not free:
            raise SystemExit(f"meco_plan: no free spare {kind}")
        best = min(free, key=lambda name: math.dist(places[plain(name)], near))
        taken.append(best)
        return best

    def driver_cell(net):
        driver = base.driver.get(net)
        return driver[0] if driver and driver[0] != "port" else None

    plan = []
    made = [0]

    def new_net():
        made[0] += 1
        return f"meco_net{made[0]}"

    def gate(kind, pins, output_pin, near_cells):
        near = centre([cell for cell in near_cells if cell])
        name = take(kind, near)
        for pin, net in pins.items():
            plan.append(f"connect {name} {pin} {net}")
        output = new_net()
        plan.append(f"connect {name} {output_pin} {output}")
        return name, output

    def literal(label):
        if terms[label]:
            return terms[label]
        other = label[1:] if label.startswith("n") else "n" + label
        if not terms[other]:
            raise SystemExit(f"meco_plan: neither polarity of {label} is on a net of the base")
        _, net = gate("INVx1", {"A": terms[other]}, "Y", [driver_cell(terms[other])])
        terms[label] = net
        return net

    load_cells = [instance for instance, _ in loads]

    # protect bit of the packet's warp: two multiplexers by warp bit 0, one by warp bit 1
    polarity = "np" if all(terms[f"np{number}"] for number in range(4)) else "p"
    bits = [literal(f"{polarity}{number}") for number in range(4)]
    w0, nw0, w1, nw1 = literal("w0"), literal("nw0"), literal("w1"), literal("nw1")
    low_cell, low = gate("AO22x1", {"A1": w0, "A2": bits[1], "B1": nw0, "B2": bits[0]}, "Y",
                         [driver_cell(net) for net in (w0, nw0, bits[0], bits[1])] + load_cells)
    high_cell, high = gate("AO22x1", {"A1": w0, "A2": bits[3], "B1": nw0, "B2": bits[2]}, "Y",
                           [driver_cell(net) for net in (w0, nw0, bits[2], bits[3])] + load_cells)
    select_cell, selected = gate("AOI22x1", {"A1": w1, "A2": high, "B1": nw1, "B2": low}, "Y",
                                 [low_cell, high_cell, driver_cell(w1), driver_cell(nw1)] + load_cells)
    # selected is the protect bit of the warp when the multiplexers took inverted bits, else its inverse
    if polarity == "np":
        nc1 = literal("nc1")
        allow_cell, allow = gate("NAND2x1", {"A": selected, "B": nc1}, "Y", [select_cell, driver_cell(nc1)] + load_cells)
        final_cell, enable_net = gate("AND2x2", {"A": issue_nets[0], "B": allow}, "Y",
                                      [allow_cell, driver_cell(issue_nets[0])] + load_cells)
    else:
        c1 = literal("c1")
        final_cell, enable_net = gate("OA21x2", {"A1": selected, "A2": c1, "B": issue_nets[0]}, "Y",
                                      [select_cell, driver_cell(c1), driver_cell(issue_nets[0])] + load_cells)
    for instance, pin in loads:
        if instance not in taken:
            plan.append(f"move {instance} {pin} {enable_net}")

    # CHECK
    # The rewired base, evaluated on fresh words, must equal the synthesized netlist at every sink
    # that both have.
    for line in plan:
        fields = line.split()
        if fields[0] == "connect":
            name, pin, net = fields[1:]
            direction = library[base.cells[name]][1][pin][0]
            base.pins[name][pin] = (direction.upper(), net)
        else:
            name, pin, net = fields[1:]
            base.pins[name][pin] = ("INPUT", net)
    base.index()
    random.seed(arguments.seed + 1)
    check_sources = {}
    check_base = eco_patch.Evaluator(base, library, check_sources, MASK_BITS)
    check_new = eco_patch.Evaluator(new, library, check_sources, MASK_BITS)
    base_sinks = eco_patch.sinks(base, library)
    new_sinks = eco_patch.sinks(new, library)
    compared = 0
    differing = []
    for key, net in sorted(new_sinks.items()):
        if key not in base_sinks:
            continue
        compared += 1
        if check_new.value(net) != check_base.value(base_sinks[key]):
            differing.append(key)
    missing = [key for key in new_sinks if key not in base_sinks]
    if differing or compared == 0:
        for key in differing[:20]:
            print(f"meco_plan: rewired base differs at {key}")
        raise SystemExit(f"meco_plan: {len(differing)} of {compared} sinks differ after the rewire")
    if missing:
        raise SystemExit(f"meco_plan: {len(missing)} sinks of the synthesized netlist are not in the base, "
                         f"such as {missing[0]}")

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    if arguments.claimed:
        with open(arguments.claimed, "w") as handle:
            handle.write("\n".join(taken) + "\n")
    kinds = {}
    for name in taken:
        kinds[base.cells[name]] = kinds.get(base.cells[name], 0) + 1
    print("meco_plan: spares taken " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for name in taken:
        print(f"meco_plan:   {name} {base.cells[name]} at "
              f"{places[plain(name)][0] / 1000:.2f} {places[plain(name)][1] / 1000:.2f} um")
    print(f"meco_plan: {len(loads)} loads moved to {enable_net}; all {compared} sinks of the rewired base "
          f"equal the synthesized netlist's on fresh words")


if __name__ == "__main__":
    main()
