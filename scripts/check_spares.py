#!/usr/bin/env python3
import argparse
import bisect
import heapq
import math
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(c(\d+))_(\S+)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "COVER"}
SKIPPED_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                    "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SHOWN = 5
# bin edge of the overlap search, in microns
BIN_MICRONS = 5.0


class InputError(Exception):
    pass


# LEF
class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lef(path, masters):
    macro = pin = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                head = words[0]
                if macro is None:
                    if head == "MACRO" and len(words) >= 2:
                        macro = Master(words[1])
                    continue
                if head == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        if macro.width is None:
                            raise InputError(f"{path}:{number}: macro {macro.name} has no SIZE")
                        masters[macro.name] = macro
                        macro = pin = None
                elif pin is not None:
                    if head in ("DIRECTION", "USE") and len(words) >= 2:
                        direction, use = macro.pins[pin]
                        macro.pins[pin] = (words[1], use) if head == "DIRECTION" else (direction, words[1])
                elif head == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = ("", "SIGNAL")
                elif head == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE":
                    try:
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unparsed SIZE of {macro.name}: {line.strip()!r}")
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"cannot read LEF {path}: not a text file")
    if macro is not None:
        raise InputError(f"{path}: macro {macro.name} is never closed")


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = ""
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.sections = set()


def parse_count(words, path, number):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise InputError(f"{path}:{number}: unparsed section header: {' '.join(words)!r}")
    return int(words[1])


def parse_component(tokens, path, number):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{path}:{number}: unparsed component: {' '.join(tokens)!r}")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index, end = 3, len(tokens) - 1
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            raise InputError(f"{path}:{number}: unparsed component {name}: {' '.join(tokens)!r}")
        key = tokens[index + 1]
        if key in PLACED:
            group = tokens[index + 2:index + 7]
            try:
                if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTATIONS:
                    raise ValueError
                x, y = int(group[1]), int(group[2])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed placement of {name}: {' '.join(tokens)!r}")
            status, orientation = key, group[4]
            index += 7
        else:
            index += 2
            while index < end and tokens[index] != "+":
                index += 1
    return name, (master, status, x, y, orientation)


def parse_port(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{path}:{number}: unparsed pin: {' '.join(tokens)!r}")
    direction = ""
    for index in range(2, len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
            direction = tokens[index + 2]
    return tokens[1], direction


def read_def(path):
    layout = Layout(path)
    section = None
    declared = 0
    statement, statement_line = [], 0
    net = None
    connecting = routing = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    try:
        with handle:
            for number, line in enumerate(handle, 1):
                # NETS
                # Only the connections ahead of the first option are read. The routing that
                # follows is skipped up to the statement's semicolon.
                if routing:
                    if line.rstrip().endswith(";"):
                        net = None
                        routing = False
                    continue
                if section in SKIPPED_SECTIONS and "END" not in line:
                    continue
                words = line.split()
                if not words:
                    continue
                if section == "NETS":
                    if net is None:
                        if words[0] == "END" and words[1:2] == ["NETS"]:
                            if len(layout.nets) != declared:
                                raise InputError(f"{path}:{number}: NETS declares {declared} nets and holds "
                                                 f"{len(layout.nets)}")
                            section = None
                            continue
                        if words[0] != "-" or len(words) < 2:
                            raise InputError(f"{path}:{number}: unparsed line in NETS: {line.strip()!r}")
                        net = words[1]
                        if net in layout.nets:
                            raise InputError(f"{path}:{number}: net {net} appears twice")
                        pins = layout.nets[net] = []
                        connecting = True
                        words = words[2:]
                    if connecting:
                        index = 0
                        while index < len(words):
                            word = words[index]
                            if word == "(":
                                try:
                                    close = words.index(")", index)
                                except ValueError:
                                    raise InputError(f"{path}:{number}: unclosed connection of net {net}")
                                group = words[index + 1:close]
                                if len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]):
                                    raise InputError(f"{path}:{number}: unparsed connection of net {net}: "
                                                     f"{' '.join(group)!r}")
                                if group[0] == "*":
                                    raise InputError(f"{path}:{number}: net {net} connects to every instance's "
                                                     f"{group[1]}, which this check does not expand")
                                pins.append((None if group[0] == "PIN" else group[0], group[1]))
                                index = close + 1
                            elif word in ("+", ";"):
                                connecting = False
                                break
                            else:
                                raise InputError(f"{path}:{number}: unparsed connection of net {net}: "
                                                 f"{line.strip()!r}")
                    if not connecting:
                        if words and words[-1] == ";":
                            net = None
                        else:
                            routing = True
                    continue

                # COMPONENTS AND PINS
                if section in ("COMPONENTS", "PINS"):
                    if not statement:
                        if words == ["END", section]:
                            held = len(layout.components) if section == "COMPONENTS" else len(layout.ports)
                            if held != declared:
                                raise InputError(f"{path}:{number}: {section} declares {declared} and holds {held}")
                            section = None
                            continue
                        statement_line = number
                    statement.extend(words)
                    if words[-1] != ";":
                        continue
                    if section == "COMPONENTS":
                        name, component = parse_component(statement, path, statement_line)
                        if name in layout.components:
                            raise InputError(f"{path}:{statement_line}: component {name} appears twice")
                        layout.components[name] = component
                    else:
                        name, direction = parse_port(statement, path, statement_line)
                        layout.ports[name] = direction
                    statement = []
                    continue

                # OTHER SECTIONS
                if section is not None:
                    if words[0] == "END" and words[1:2] == [section]:
                        section = None
                    continue

                # HEADER
                head = words[0]
                if head == "DESIGN" and len(words) >= 2:
                    layout.design = words[1]
                elif head == "UNITS":
                    if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise InputError(f"{path}:{number}: unparsed UNITS: {line.strip()!r}")
                    layout.units = int(words[3])
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    if head in layout.sections:
                        raise InputError(f"{path}:{number}: a second {head} section")
                    declared = parse_count(words, path, number)
                    section = head
                    layout.sections.add(head)
                elif head in SKIPPED_SECTIONS:
                    section = head
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
    except UnicodeDecodeError:
        raise InputError(f"cannot read DEF {path}: not a text file")
    if section is not None or statement or net is not None:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, so the file is cut short")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in layout.sections:
            raise InputError(f"{path}: has no {needed} section")
    if not layout.units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


# PLAN AND CLAIMS
class Plan:
    def __init__(self):
        self.cells = {}
        self.flops = set()
        self.ties = set()
        self.minimum_flops = 0


def read_plan(path):
    plan = Plan()
    minimum_given = False
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read plan {path}: {getattr(error, 'strerror', None) or error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) == 3 and words[2].isdigit() and int(words[2]) > 0:
            if words[1] in plan.cells:
                raise InputError(f"{path}:{number}: cell {words[1]} is planned twice")
            plan.cells[words[1]] = int(words[2])
        elif words[0] == "flop" and len(words) == 2:
            plan.flops.add(words[1])
        elif words[0] == "flops" and len(words) == 2 and words[1].isdigit() and not minimum_given:
            plan.minimum_flops = int(words[1])
            minimum_given = True
        elif words[0] == "tie" and len(words) == 2:
            plan.ties.add(words[1])
        else:
            raise InputError(f"{path}:{number}: unparsed plan line: {line!r}")
    if not plan.cells:
        raise InputError(f"{path}: the plan gives no cell line")
    if not any(tie_kind(master) == "tiehi" for master in plan.ties) \
            or not any(tie_kind(master) == "tielo" for master in plan.ties):
        raise InputError(f"{path}: the plan must give a TIEHI and a TIELO master on tie lines")
    if plan.minimum_flops and not plan.flops:
        raise InputError(f"{path}: the plan wants flops and gives no flop master")
    return plan


def read_claims(names, path):
    claimed = set()
    for text in names:
        claimed.update(name for name in text.split(",") if name)
    if path:
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read claimed list {path}: {getattr(error, 'strerror', None) or error}")
        for line in lines:
            claimed.update(line.split("#", 1)[0].split())
    return claimed


# CELL KINDS
def tie_kind(master):
    if master.startswith("TIEHI"):
        return "tiehi"
    if master.startswith("TIELO"):
        return "tielo"
    return None


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return master.startswith("BUF") or master.startswith("HB")


def is_inverter(master):
    return master.startswith("INV")


def is_standard(macro):
    return macro is not None and macro.kind.startswith("CORE")


def is_physical(macro):
    return macro.name.startswith(PHYSICAL_PREFIXES) or macro.kind.startswith(("CORE SPACER", "CORE WELLTAP",
                                                                                  "CORE ENDCAP"))


def box(component, macro, units):
    master, status, x, y, orientation = component
    width, height = round(macro.width * units), round(macro.height * units)
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(rectangle):
    return ((rectangle[0] + rectangle[2]) / 2, (rectangle[1] + rectangle[3]) / 2)


# CHECK
class Check:
    def __init__(self, layout, masters, plan, claimed, bound):
        self.layout = layout
        self.masters = masters
        self.plan = plan
        self.claimed = claimed
        self.bound = bound
        self.breaches = defaultdict(list)
        self.lines = []
        self.pin_net = {}
        for net, pins in layout.nets.items():
            for pin in pins:
                if pin[0] is not None and pin[0] not in layout.components:
                    raise InputError(f"{layout.path}: net {net} reaches {pin[0]}, which is no component")
                self.pin_net[pin] = net

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def breach(self, rule, text):
        self.breaches[rule].append(text)

    def macro(self, component_name):
        return self.masters.get(self.layout.components[component_name][0])

    def others(self, net, pin):
        return [other for other in self.layout.nets.get(net, ()) if other != pin]

    # a pin that can drive its net: an output, a block's pin or a block input port
    def drives(self, pin):
        component, name = pin
        if component is None:
            return self.layout.ports.get(name, "") in ("INPUT", "INOUT", "")
        macro = self.macro(component)
        if not is_standard(macro):
            return True
        return macro.pins.get(name, ("", ""))[0] in ("OUTPUT", "INOUT")

    def register_pin(self, pin, name, spare_too=False):
        component, pin_name = pin
        if component is None or pin_name != name:
            return False
        if not spare_too and component in self.spares:
            return False
        return is_register(self.layout.components[component][0])

    def run(self):
        layout = self.layout
        self.collect()
        if not self.spares:
            return f"no spare cell (no instance named spare_c<N>_<item>) in {layout.path}"
        if not self.logic:
            return f"no logic cell in {layout.path}"
        self.check_names()
        self.check_placement()
        self.check_distance()
        self.check_plan()
        self.check_claims()
        self.check_ties()
        self.check_spare_pins()
        self.report_free()
        return None

    # SPARES AND LOGIC CELLS
    def collect(self):
        layout = self.layout
        self.spares = {}
        self.clusters = defaultdict(list)
        self.logic = []
        self.unplaced_logic = 0
        blocks = Counter()
        for name, component in layout.components.items():
            macro = self.masters.get(component[0])
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if not match:
                    self.breach("names", f"{name} is not named spare_c<N>_<item>")
                    continue
                self.spares[name] = (match.group(1), match.group(3))
                self.clusters[match.group(1)].append(name)
                continue
            if not is_standard(macro):
                blocks[component[0]] += 1
                continue
            if is_physical(macro) or tie_kind(macro.name):
                continue
            if component[1] not in PLACED:
                self.unplaced_logic += 1
                continue
            self.logic.append(name)
        self.say(f"design {layout.design or '?'}: {len(layout.components)} components, {len(layout.nets)} nets, "
                 f"{len(layout.ports)} pins, {layout.units} units per um")
        self.say(f"spare cells: {len(self.spares)} in {len(self.clusters)} clusters, logic cells: {len(self.logic)}")
        if blocks:
            listed = ", ".join(f"{master} ({count}{'' if master in self.masters else ', in no LEF'})"
                               for master, count in sorted(blocks.items()))
            self.say(f"blocks, left out of the logic cells: {listed}")
            if any(master not in self.masters for master in blocks):
                self.say("the blocks in no LEF have no size, so spares are not checked for overlaps with them")
        if self.unplaced_logic:
            self.say(f"{self.unplaced_logic} logic cells are not placed and are left out of the distances")

    def kind(self, name):
        master = self.layout.components[name][0]
        if tie_kind(master):
            return tie_kind(master)
        return "flop" if is_scan_flop(master) else "cell"

    # NAMES AND TIE CELLS
    def check_names(self):
        self.tie_cells = {}
        for cluster, names in self.clusters.items():
            found = defaultdict(list)
            for name in names:
                item = self.spares[name][1]
                kind = self.kind(name)
                master = self.layout.components[name][0]
                if kind in ("tiehi", "tielo"):
                    found[kind].append(name)
                    if item != kind:
                        self.breach("names", f"{name} is a {master}, so it must be named spare_{cluster}_{kind}")
                elif item in ("tiehi", "tielo"):
                    self.breach("names", f"{name} is a {master}, no tie cell")
                elif (kind == "flop") != item.startswith("flop"):
                    self.breach("names", f"{name} is a {master}, but spare flops are SDF cells named "
                                         f"spare_{cluster}_flop<N>, and no other cell is")
            for kind in ("tiehi", "tielo"):
                if not found[kind]:
                    self.breach("ties", f"cluster {cluster} has no {kind.upper()} cell")
                elif len(found[kind]) > 1:
                    self.breach("ties", f"cluster {cluster} has {len(found[kind])} {kind.upper()} cells")
                else:
                    self.tie_cells[(cluster, kind)] = found[kind][0]

    # PLACEMENT
    def check_placement(self):
        layout = self.layout
        units = layout.units
        self.spare_boxes = {}
        for name in sorted(self.spares):
            component = layout.components[name]
            macro = self.masters.get(component[0])
            if macro is None:
                self.breach("placement", f"{name}: master {component[0]} is in no LEF")
            elif not is_standard(macro):
                self.breach("placement", f"{name}: master {component[0]} is no standard cell ({macro.kind})")
            elif component[1] not in PLACED:
                self.breach("placement", f"{name} is not placed")
            else:
                self.spare_boxes[name] = box(component, macro, units)

        # overlaps
        edge = BIN_MICRONS * units
        bins = defaultdict(list)
        for name, rectangle in self.spare_boxes.items():
            for key in bin_keys(rectangle, edge):
                bins[key].append(name)
        overlaps = set()
        for name, component in layout.components.items():
            macro = self.masters.get(component[0])
            if macro is None or component[1] not in PLACED:
                continue
            rectangle = box(component, macro, units)
            for key in bin_keys(rectangle, edge):
                for spare in bins.get(key, ()):
                    if spare != name and overlap(rectangle, self.spare_boxes[spare]):
                        overlaps.add(tuple(sorted((spare, name))) if name in self.spares else (spare, name))
        for first, second in sorted(overlaps):
            self.breach("placement", f"{first} overlaps {second}")

        # cluster positions
        self.positions = {}
        for cluster, names in self.clusters.items():
            centres = [centre(self.spare_boxes[name]) for name in names if name in self.spare_boxes]
            if centres:
                self.positions[cluster] = (sum(x for x, y in centres) / len(centres),
                                           sum(y for x, y in centres) / len(centres))

    # DISTANCE TO THE NEAREST CLUSTER
    def check_distance(self):
        self.say()
        self.say("DISTANCE TO THE NEAREST CLUSTER")
        if not self.positions:
            self.breach("distance", "no cluster has a placed cell, so no distance can be measured")
            self.say("  no cluster position")
            return
        ordered = sorted(self.positions.values())
        keys = [x for x, y in ordered]
        distances = []
        for name in self.logic:
            component = self.layout.components[name]
            x, y = centre(box(component, self.masters[component[0]], self.layout.units))
            distances.append((math.sqrt(nearest(ordered, keys, x, y)) / self.layout.units, name))
        self.worst = max(distances)[0]
        beyond = [item for item in distances if item[0] > self.bound]
        mean = sum(distance for distance, name in distances) / len(distances)
        self.say(f"  {len(distances)} logic cells: max {self.worst:.3f} um, mean {mean:.3f} um, "
                 f"{len(beyond)} beyond {self.bound:.3f} um")
        for distance, name in heapq.nlargest(SHOWN, distances):
            self.say(f"  {name:<40} {self.layout.components[name][0]:<28} {distance:9.3f} um")
        for distance, name in sorted(beyond, reverse=True):
            self.breach("distance", f"{name} is {distance:.3f} um from the nearest cluster")

    # PLAN
    def check_plan(self):
        plan = self.plan
        totals = Counter()
        mixes = Counter()
        flops = 0
        for cluster in sorted(self.clusters, key=cluster_order):
            names = self.clusters[cluster]
            masters = Counter(self.layout.components[name][0] for name in names)
            totals.update(masters)
            mixes[tuple(sorted(masters.items()))] += 1
            cells = Counter()
            for name in names:
                master = self.layout.components[name][0]
                kind = self.kind(name)
                if kind == "flop":
                    flops += 1
                    if master not in plan.flops:
                        self.breach("plan", f"{name}: flop master {master} is not in the plan")
                elif kind in ("tiehi", "tielo"):
                    if master not in plan.ties:
                        self.breach("plan", f"{name}: tie master {master} is not in the plan")
                else:
                    cells[master] += 1
            for master, wanted in plan.cells.items():
                if cells[master] < wanted:
                    self.breach("plan", f"cluster {cluster} lacks {master}: has {cells[master]}, "
                                        f"the plan gives {wanted}")
                elif cells[master] > wanted:
                    self.breach("plan", f"cluster {cluster} has {cells[master]} {master}, the plan gives {wanted}")
            for master in sorted(set(cells) - set(plan.cells)):
                self.breach("plan", f"cluster {cluster} has {master}, which the plan does not list")
        if flops < plan.minimum_flops:
            self.breach("plan", f"{flops} spare flops, the plan wants at least {plan.minimum_flops}")
        self.flops = flops
        self.totals = totals

        self.say()
        self.say("SPARE MASTERS")
        for master, count in sorted(totals.items()):
            self.say(f"  {master:<28} {count:6d}")
        self.say()
        self.say("CLUSTER MIXES")
        for mix, count in sorted(mixes.items(), key=lambda item: (-item[1], item[0])):
            self.say(f"  {count:5d} clusters: " + ", ".join(f"{master} {number}" for master, number in mix))

    # CLAIMED SPARES
    def check_claims(self):
        for name in sorted(self.claimed):
            if name not in self.spares:
                self.breach("claimed", f"claimed {name} is no spare cell of the layout")
            elif self.kind(name) in ("tiehi", "tielo"):
                self.breach("claimed", f"claimed {name} is a tie cell")
        listed = sorted(name for name in self.claimed if name in self.spares)
        if listed:
            self.say()
            self.say("CLAIMED")
            for name in listed:
                self.say(f"  claimed {name:<40} {self.layout.components[name][0]}")

    # TIE NETS
    def tie_net(self, cluster, kind):
        name = self.tie_cells.get((cluster, kind))
        macro = self.macro(name) if name else None
        if macro is None:
            return None, None
        outputs = macro.signal_pins("OUTPUT")
        if len(outputs) != 1:
            self.breach("ties", f"{name}: master {macro.name} has {len(outputs)} output pins")
            return None, None
        pin = (name, outputs[0])
        return self.pin_net.get(pin), pin

    def check_ties(self):
        self.own_ties = {}
        self.all_ties = {}
        for cluster in self.clusters:
            nets = set()
            for kind in ("tiehi", "tielo"):
                net, pin = self.tie_net(cluster, kind)
                if net is None:
                    continue
                nets.add(net)
                self.all_ties[net] = cluster
                for other in self.others(net, pin):
                    if self.drives(other):
                        self.breach("ties", f"tie net {net} of cluster {cluster} has another driver, "
                                            f"{describe(other)}")
            self.own_ties[cluster] = nets

    def tie_breach(self, name, pin, cluster):
        net = self.pin_net.get((name, pin))
        if net is None:
            return f"{name} {pin} is on no net"
        if net in self.own_ties[cluster]:
            return None
        if net in self.all_ties:
            return f"{name} {pin} is on net {net}, the tie net of cluster {self.all_ties[net]}, not of its own"
        return f"{name} {pin} is on net {net}, which no tie cell of cluster {cluster} drives"

    # SPARE PINS
    def check_spare_pins(self):
        self.scan_enables = self.buffered_nets("scan_en")
        for name in sorted(self.spares):
            if name in self.claimed:
                continue
            macro = self.macro(name)
            kind = self.kind(name)
            if macro is None or kind in ("tiehi", "tielo"):
                continue
            cluster = self.spares[name][0]
            if kind == "flop":
                self.check_flop(name, macro, cluster)
                continue
            for pin in macro.signal_pins("INPUT"):
                problem = self.tie_breach(name, pin, cluster)
                if problem:
                    self.breach("inputs", problem)
            for pin in macro.signal_pins("OUTPUT"):
                net = self.pin_net.get((name, pin))
                others = self.others(net, (name, pin)) if net else []
                if others:
                    self.breach("outputs", f"{name} {pin} is on net {net}, which also reaches {reach(others)}")

    # nets reached from a port through buffers
    def buffered_nets(self, port):
        start = self.pin_net.get((None, port))
        if start is None:
            return set()
        reached = {start}
        pending = [start]
        while pending:
            net = pending.pop()
            for component, pin in self.layout.nets[net]:
                if component is None or component in self.spares:
                    continue
                macro = self.macro(component)
                if macro is None or not is_buffer(macro.name) or macro.pins.get(pin, ("",))[0] != "INPUT":
                    continue
                for output in macro.signal_pins("OUTPUT"):
                    following = self.pin_net.get((component, output))
                    if following and following not in reached:
                        reached.add(following)
                        pending.append(following)
        return reached

    def check_flop(self, name, macro, cluster):
        needed = ("D", "CLK", "SE", "SI", "QN")
        missing = [pin for pin in needed if pin not in macro.pins]
        if missing:
            self.breach("flops", f"{name}: master {macro.name} has no pin {' '.join(missing)}")
            return
        problem = self.tie_breach(name, "D", cluster)
        if problem:
            self.breach("flops", problem)

        clock = self.pin_net.get((name, "CLK"))
        if clock is None:
            self.breach("flops", f"{name} CLK is on no net")
        elif not any(self.register_pin(pin, "CLK") for pin in self.layout.nets[clock]):
            self.breach("flops", f"{name} CLK is on net {clock}, which reaches the clock of no other register")

        enable = self.pin_net.get((name, "SE"))
        if enable is None:
            self.breach("flops", f"{name} SE is on no net")
        elif enable not in self.scan_enables \
                and not any(self.register_pin(pin, "SE") for pin in self.layout.nets[enable]):
            self.breach("flops", f"{name} SE is on net {enable}, which is neither scan_en, nor buffered from it, "
                                 f"nor the scan enable of another flop")

        # scan input
        shift_in = self.pin_net.get((name, "SI"))
        if shift_in is None:
            self.breach("flops", f"{name} SI is on no net, so the flop is in no scan chain")
        elif shift_in in self.all_ties:
            self.breach("flops", f"{name} SI is tied on net {shift_in}, so the flop is in no scan chain")
        elif not any(self.drives(pin) for pin in self.others(shift_in, (name, "SI"))):
            self.breach("flops", f"{name} SI is on net {shift_in}, which nothing drives, so the flop is in no "
                                 f"scan chain")

        # scan output
        shift_out = self.pin_net.get((name, "QN"))
        others = self.others(shift_out, (name, "QN")) if shift_out else []
        if not others:
            self.breach("flops", f"{name} QN reaches no pin, so the flop is in no scan chain")
            return
        used = [pin for pin in others if not self.chain_sink(pin)]
        if used:
            self.breach("flops", f"{name} QN is on net {shift_out}, which also reaches {reach(used)}: no scan "
                                 f"input, port or buffer")

    def chain_sink(self, pin):
        component, name = pin
        if component is None or self.register_pin(pin, "SI", spare_too=True):
            return True
        macro = self.macro(component)
        if not is_standard(macro):
            return True
        return (is_buffer(macro.name) or is_inverter(macro.name)) and macro.pins.get(name, ("",))[0] == "INPUT"

    # FREE SPARES
    def report_free(self):
        self.say()
        self.say("FREE SPARES")
        self.say(f"  {'master':<28} {'free':>6} {'claimed':>8}")
        free, claimed = Counter(), Counter()
        for name in self.spares:
            if self.kind(name) in ("tiehi", "tielo"):
                continue
            master = self.layout.components[name][0]
            (claimed if name in self.claimed else free)[master] += 1
        for master in sorted(set(free) | set(claimed)):
            self.say(f"  {master:<28} {free[master]:6d} {claimed[master]:8d}")
        self.free = sum(free.values())


def bin_keys(rectangle, edge):
    for column in range(int(rectangle[0] // edge), int(rectangle[2] // edge) + 1):
        for row in range(int(rectangle[1] // edge), int(rectangle[3] // edge) + 1):
            yield column, row


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# squared distance to the nearest position, sweeping outward along x
def nearest(ordered, keys, x, y):
    best = math.inf
    start = bisect.bisect_left(keys, x)
    for step, stop in ((1, len(ordered)), (-1, -1)):
        index = start if step == 1 else start - 1
        while index != stop:
            dx = ordered[index][0] - x
            if dx * dx >= best:
                break
            dy = ordered[index][1] - y
            best = min(best, dx * dx + dy * dy)
            index += step
    return best


def cluster_order(cluster):
    return int(cluster[1:])


def describe(pin):
    component, name = pin
    return f"port {name}" if component is None else f"{component} {name}"


def reach(pins):
    more = f" and {len(pins) - 1} more" if len(pins) > 1 else ""
    return describe(pins[0]) + more


RULES = {
    "names": "names",
    "placement": "placement",
    "distance": "distance",
    "plan": "plan",
    "claimed": "claimed list",
    "ties": "tie cells",
    "inputs": "spare inputs off their tie net",
    "outputs": "spare outputs in use",
    "flops": "spare flops",
}


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest distance in um from a logic cell to the "
                                                                   "nearest cluster")
    parser.add_argument("--claimed", action="append", default=[], help="spares in use, NAME[,NAME...]")
    parser.add_argument("--claimed-file")
    parser.add_argument("--report", help="a copy of the printed report")
    arguments = parser.parse_args()

    check = None
    try:
        if arguments.bound <= 0:
            raise InputError(f"the bound must be positive, not {arguments.bound}")
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        if not masters:
            raise InputError("no macro in the LEF files")
        plan = read_plan(arguments.plan)
        claimed = read_claims(arguments.claimed, arguments.claimed_file)
        layout = read_def(arguments.def_file)
        check = Check(layout, masters, plan, claimed, arguments.bound)
        stop = check.run()
    except InputError as error:
        lines = check.lines if check else []
        lines.append(f"spares: FAIL cannot check: {error}")
        print(lines[-1])
        write_report(arguments.report, lines)
        return 2

    if stop:
        check.say(f"spares: FAIL {stop}")
        code = 1
    elif check.breaches:
        check.say()
        check.say("BREACHES")
        reasons = []
        for rule, title in RULES.items():
            found = check.breaches.get(rule)
            if not found:
                continue
            check.say(f"  {title}: {len(found)}")
            for text in found[:SHOWN]:
                check.say(f"    {text}")
            reasons.append(f"{title} ({len(found)})")
        check.say("spares: FAIL " + ", ".join(reasons))
        code = 1
    else:
        check.say(f"spares: PASS {len(check.clusters)} clusters, {len(check.spares)} spare cells "
                  f"({check.flops} flops, {check.free} free, {len(claimed)} claimed), {len(check.logic)} logic cells "
                  f"within {arguments.bound:.3f} um (max {check.worst:.3f} um)")
        code = 0
    if not write_report(arguments.report, check.lines):
        return 2
    return code


def write_report(path, lines):
    if not path:
        return True
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"spares: FAIL cannot write the report {path}: {error.strerror}")
        return False
    return True


if __name__ == "__main__":
    sys.exit(main())
