#!/usr/bin/env python3
"""Functional patch between a routed top and the synthesized netlist of its changed RTL.

Both netlists are read from connection dumps (flow/eco/netlist_dump.tcl). Every net gets a
signature, its value under random words on the registers, ports and block outputs, which are
paired by name. A sink of the new netlist (register D, block input, output port) whose
signature differs from the routed one's, or which is new, is rebuilt from the new netlist's
cells back to the nearest nets whose signatures the routed netlist already carries. Cells of the
routed netlist that then drive nothing are removed. A second set of random words must then give
every sink of the patched netlist the new netlist's value, or the script stops.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys

WORD_BITS = 4096
CHECK_BITS = 4096


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "register"
            elif re.search(r"\b(latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                kind = "gate"
            pins = {}
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = (kind, pins)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if re.search(r"[^\sv\[\]'\w&|^~()]", expression):
        raise ValueError(f"unread function {text!r}")
    return compile(expression, text, "eval")


# DUMPS
class Netlist:
    def __init__(self, path):
        self.ports = {}        # port -> (direction, net)
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: (direction, net)}
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "P" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "C" and len(fields) == 3:
                    current = fields[1]
                    self.cells[current] = fields[2]
                    self.pins[current] = {}
                elif fields[0] == "T" and len(fields) == 4 and current is not None:
                    self.pins[current][fields[1]] = (fields[2], fields[3])
                else:
                    raise SystemExit(f"eco_patch: {path}:{number}: unread line {line.strip()!r}")
        self.index()

    def index(self):
        self.driver = {}       # net -> ("port", name) or (instance, pin)
        self.loads = {}        # net -> set of (instance, pin) or ("port", name)
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, set()).add(("port", port))
        for instance, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, set()).add((instance, pin))


# SIGNATURES
class Evaluator:
    def __init__(self, netlist, library, sources, bits=None):
        self.bits = bits or WORD_BITS
        self.mask = (1 << self.bits) - 1
        self.netlist = netlist
        self.library = library
        self.sources = sources
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(self.bits)
        return self.sources[key]

    def kind(self, instance):
        master = self.netlist.cells[instance]
        if master not in self.library:
            return "block"
        return self.library[master][0]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.values[current] = self.source("port " + pin)
                stack.pop()
                continue
            kind = self.kind(instance)
            if kind == "register":
                state = self.source("register " + instance)
                function = self.library[self.netlist.cells[instance]][1][pin][1] or "IQ"
                self.values[current] = self.evaluate(function, {"IQ": state, "IQN": ~state}) & self.mask
                stack.pop()
                continue
            if kind in ("block", "gate"):
                self.values[current] = self.source(f"output {instance}/{pin}")
                stack.pop()
                continue
            pins = self.netlist.pins[instance]
            function = self.library[self.netlist.cells[instance]][1][pin][1]
            if function is None:
                raise SystemExit(f"eco_patch: {self.netlist.cells[instance]}/{pin} has no function")
            missing = [input_net for name, (direction, input_net) in pins.items()
                       if direction == "INPUT" and input_net != "-" and input_net not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("eco_patch: combinational loop")
                stack.extend(missing)
                continue
            inputs = {name: (self.values[input_net] if input_net != "-" else 0)
                      for name, (direction, input_net) in pins.items() if direction == "INPUT"}
            self.values[current] = self.evaluate(function, inputs) & self.mask
            stack.pop()
        return self.values[net]

    def evaluate(self, function, inputs):
        if function not in self.compiled:
            self.compiled[function] = compile_function(function)
        return eval(self.compiled[function], {}, {"v": inputs})


IGNORED_PORTS = []


def sinks(netlist, library):
    """Every compared input: register D, block and clock-gate inputs, output ports."""
    found = {}
    for port, (direction, net) in netlist.ports.items():
        if direction != "INPUT" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in IGNORED_PORTS):
            found["port " + port] = net
    for instance, master in netlist.cells.items():
        kind = library[master][0] if master in library else "block"
        for pin, (direction, net) in netlist.pins[instance].items():
            if direction != "INPUT" or net == "-":
                continue
            if kind == "register" and pin == "D":
                found[f"{instance}/D"] = net
            elif kind in ("block", "gate") and pin not in ("CLK", "clk"):
                found[f"{instance}/{pin}"] = net
    return found


# PATCH
def build_patch(old, new, library, prefix):
    sources = {}
    old_eval = Evaluator(old, library, sources)
    new_eval = Evaluator(new, library, sources)
    old_sinks = sinks(old, library)
    new_sinks = sinks(new, library)

    # Nets of the routed netlist by signature; a net behind a plain buffer or hold cell is
    # taken only where no other carries the same value.
    def rank(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            return (2, net)
        master = old.cells[driver[0]]
        return (1 if re.match(r"(BUF|HB)", master) else 0, net)

    by_signature = {}
    for net in sorted(set(old.driver), key=rank):
        by_signature.setdefault(old_eval.value(net), net)

    changed = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            changed.append(key)
        elif new_eval.value(net) != old_eval.value(old_sinks[key]):
            changed.append(key)

    added = {}            # new netlist instance -> (name, master)
    connections = []      # (name, pin, net)
    made_nets = {}        # new netlist net -> patched net name
    registers = []
    count = [0]

    def new_name(kind):
        count[0] += 1
        return f"{prefix}_{kind}{count[0]}"

    def realize(net):
        if net in made_nets:
            return made_nets[net]
        signature = new_eval.value(net)
        driver = new.driver.get(net)
        is_new_register = driver is not None and driver[0] != "port" and \
            new_eval.kind(driver[0]) == "register" and driver[0] not in old.cells
        if not is_new_register and signature in by_signature:
            made_nets[net] = by_signature[signature]
            return made_nets[net]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"eco_patch: new net {net} has no counterpart and no cell to copy")
        copy_instance(driver[0])
        return made_nets[net]

    def copy_instance(instance):
        if instance in added:
            return
        kind = new_eval.kind(instance)
        if kind == "register":
            if instance in old.cells:
                raise SystemExit(f"eco_patch: register {instance} reads differently in both netlists")
            name = instance
            registers.append(instance)
        elif kind == "comb":
            name = new_name("cell")
        else:
            raise SystemExit(f"eco_patch: {instance} ({new.cells[instance]}) would have to be copied")
        added[instance] = (name, new.cells[instance])
        for pin, (direction, pin_net) in new.pins[instance].items():
            if direction == "OUTPUT" and pin_net != "-":
                made_nets[pin_net] = new_name("net")
        for pin, (direction, pin_net) in sorted(new.pins[instance].items()):
            if pin_net == "-":
                continue
            if direction == "OUTPUT":
                connections.append((name, pin, made_nets[pin_net]))
            elif kind == "register" and pin == "CLK":
                connections.append((name, pin, "clock"))
            else:
                connections.append((name, pin, realize(pin_net)))

    sys.setrecursionlimit(100000)
    reconnect = []
    for key in changed:
        net = new_sinks[key]
        target = realize(net)
        if key.startswith("port "):
            raise SystemExit(f"eco_patch: output {key} changes, which the patch does not rewire")
        instance, pin = key.rsplit("/", 1)
        if instance in old.cells:
            reconnect.append((instance, pin, target))
        else:
            copy_instance(instance)

    # SWEEP
    loads = {net: set(members) for net, members in old.loads.items()}
    for instance, pin, target in reconnect:
        was = old.pins[instance][pin][1]
        loads[was].discard((instance, pin))
    used = {net for _, _, net in connections} | {net for _, _, net in reconnect}
    # Only cells behind the moved pins are candidates: a cell that drove nothing before the patch
    # is none of its business.
    removed = []
    queue = sorted({old.driver[old.pins[instance][pin][1]][0] for instance, pin, _ in reconnect
                    if old.driver.get(old.pins[instance][pin][1], ("port",))[0] != "port"})
    while queue:
        next_queue = set()
        for instance in queue:
            if instance in removed or instance not in old.cells:
                continue
            master = old.cells[instance]
            if master not in library or library[master][0] != "comb":
                continue
            outputs = [net for pin, (direction, net) in old.pins[instance].items() if direction == "OUTPUT"]
            if not outputs or any(net != "-" and (loads.get(net) or net in used) for net in outputs):
                continue
            removed.append(instance)
            for pin, (direction, net) in old.pins[instance].items():
                if direction == "INPUT" and net != "-":
                    loads[net].discard((instance, pin))
                    driver = old.driver.get(net)
                    if driver and driver[0] != "port":
                        next_queue.add(driver[0])
        queue = sorted(next_queue)
    removed = sorted(set(removed))
    return changed, added, connections, reconnect, removed, registers


# CLOCK GROUPS
def clock_peers(old, new, library, register):
    """Registers of the routed netlist that share the new register's clock net and module."""
    clock = new.pins[register]["CLK"][1]
    def module_of(name):
        return name.rsplit(".", 1)[0] if "." in name else ""
    module = module_of(register)
    peers = sorted(load for load, pin in new.loads.get(clock, ())
                   if pin == "CLK" and load != register and load in old.cells and module_of(load) == module
                   and new.cells[load] in library and library[new.cells[load]][0] == "register")
    if not peers:
        raise SystemExit(f"eco_patch: no register of {module} shares the clock of {register}")
    return peers


# CHECK
def check_patch(old, new, library, added, connections, reconnect, removed):
    """The patched routed netlist against the new one, on fresh random words."""
    patched = Netlist.__new__(Netlist)
    patched.ports = dict(old.ports)
    patched.cells = {name: master for name, master in old.cells.items() if name not in set(removed)}
    patched.pins = {name: dict(pins) for name, pins in old.pins.items() if name in patched.cells}
    directions = {}
    for instance, (name, master) in added.items():
        patched.cells[name] = master
        patched.pins[name] = {}
        directions[name] = {pin: direction for pin, (direction, _) in new.pins[instance].items()}
    for name, pin, net in connections:
        if net == "clock":
            continue
        patched.pins[name][pin] = (directions[name][pin], net)
    for instance, pin, net in reconnect:
        patched.pins[instance][pin] = ("INPUT", net)
    patched.index()
    random.seed(20261221)
    sources = {}
    patched_eval = Evaluator(patched, library, sources, CHECK_BITS)
    new_eval = Evaluator(new, library, sources, CHECK_BITS)
    new_sinks = sinks(new, library)
    patched_sinks = sinks(patched, library)
    differing = [key for key, net in new_sinks.items()
                 if key not in patched_sinks or new_eval.value(net) != patched_eval.value(patched_sinks[key])]
    return differing, len(new_sinks)


def main():
    global WORD_BITS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="dump of the routed netlist")
    parser.add_argument("new", help="dump of the synthesized netlist of the changed RTL")
    parser.add_argument("patch", help="patch to write, read by flow/eco/patch.tcl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports left out, such as scan outputs that the RTL ties low")
    parser.add_argument("--match-bits", type=int, default=WORD_BITS,
                        help="random words for matching nets; the check always takes 4096")
    arguments = parser.parse_args()
    WORD_BITS = arguments.match_bits
    IGNORED_PORTS.extend(arguments.ignore_port)

    random.seed(arguments.seed)
    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    changed, added, connections, reconnect, removed, registers = build_patch(old, new, library, arguments.prefix)
    differing, compared = check_patch(old, new, library, added, connections, reconnect, removed)
    if differing:
        for key in differing[:20]:
            print(f"eco_patch: patched netlist differs at {key}")
        raise SystemExit(f"eco_patch: {len(differing)} of {compared} sinks differ after the patch")

    with open(arguments.patch, "w") as handle:
        for instance, (name, master) in sorted(added.items(), key=lambda item: item[1][0]):
            handle.write(f"cell {name} {master}\n")
        for name, pin, net in connections:
            handle.write(f"connect {name} {pin} {net}\n")
        for instance, pin, net in reconnect:
            handle.write(f"reconnect {instance} {pin} {net}\n")
        for instance in removed:
            handle.write(f"remove {instance}\n")
        for register in registers:
            handle.write(f"clock {register} {' '.join(clock_peers(old, new, library, register))}\n")
    print(f"eco_patch: {len(changed)} sinks changed: {' '.join(changed)}")
    print(f"eco_patch: {len(added)} cells added ({len(registers)} registers), "
          f"{len(reconnect)} pins rewired, {len(removed)} cells removed")
    print(f"eco_patch: all {compared} sinks of the patched netlist equal the new netlist's on fresh words")


if __name__ == "__main__":
    main()
