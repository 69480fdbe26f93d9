#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread
from defread import ReadError

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# PLAN FIGURES
UTILIZATION_TARGET = defread.UTILIZATION_TARGET
UTILIZATION_TOLERANCE = defread.UTILIZATION_TOLERANCE
CHAIN_LENGTH_LIMIT = 700
MACRO_MASTER = "fakeregfile_128x64"
SLICE_PIN_LAYERS = {"M3", "M5"}
SLICE_SUPPLY_LAYER = "M6"
TOP_PIN_LAYERS = {"M4", "M6"}
CHANNEL_LIMIT = defread.CHANNEL_LIMIT
SLICE_PLACES = {
    "u_slice0": ("west", "north", "N"),
    "u_slice1": ("west", "south", "FS"),
    "u_slice2": ("east", "north", "N"),
    "u_slice3": ("east", "south", "FS"),
}
# The clock pin is snapped to a track near its planned place.
CLOCK_TOLERANCE = 1.0
# One row of cells between a macro and the north edge at most.
NORTH_EDGE_TOLERANCE = 0.27
EPSILON = 1e-6
LISTED = 20


class Report:
    def __init__(self):
        self.violations = []

    def fail(self, text):
        self.violations.append(text)

    def many(self, items, text):
        # one line a case, the first few by name
        for item in items[:LISTED]:
            self.fail(text.format(item))
        if len(items) > LISTED:
            self.fail(f"{len(items) - LISTED} more of the kind above")


def layer_over(library, layers, top):
    limit = library.layer_index(top)
    return sorted(layer for layer in layers if library.layer_index(layer) > limit)


def layer_range_top(text):
    match = re.fullmatch(r"(\w+)-(\w+)", text)
    if not match:
        raise ReadError(f"layer range '{text}' is not FIRST-LAST")
    return match.group(2)


# SCAN TRACING
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pins = {}
        self.loads = {}
        for net in design.nets.values():
            loads = []
            for instance, pin in net.connections:
                component = design.components.get(instance)
                if component is None:
                    raise ReadError(f"{design.path}: net {net.name} names the unknown instance {instance}")
                self.pins.setdefault(instance, {})[pin] = net.name
                master = library.macros.get(component.master)
                if master is None:
                    raise ReadError(f"{design.path}: master {component.master} is in no LEF")
                lef_pin = master.pins.get(pin)
                if lef_pin is None:
                    raise ReadError(f"{design.path}: {component.master} has no pin {pin} ({instance})")
                if lef_pin.direction == "INPUT":
                    loads.append((instance, pin))
            self.loads[net.name] = loads

    def output_net(self, instance):
        component = self.design.components[instance]
        master = self.library.macros[component.master]
        for pin, net in self.pins.get(instance, {}).items():
            if master.pins[pin].direction == "OUTPUT":
                return net
        return None

    def sinks(self, net_name):
        # scan inputs, block inputs and output ports that a net reaches through buffers
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            net = self.design.nets.get(name)
            if net is None:
                continue
            for port in net.ports:
                if self.design.ports.get(port) and self.design.ports[port].direction == "OUTPUT":
                    found.append(("port", port, None))
            for instance, pin in self.loads.get(name, []):
                master = self.design.components[instance].master
                if defread.is_scan_flop(master) and pin == "SI":
                    found.append(("flop", instance, pin))
                elif defread.is_buffer(master):
                    following = self.output_net(instance)
                    if following:
                        pending.append(following)
                elif defread.is_block(self.library.macros[master]):
                    found.append(("block", instance, pin))
        return found

    def trace(self, chain, start_port, end_port, report):
        start = self.design.ports.get(start_port)
        if start is None or self.design.ports.get(end_port) is None:
            report.fail(f"scan chain {chain}: port {start_port} or {end_port} is missing")
            return []
        flops = []
        visited = set()
        net = start.net
        while True:
            sinks = self.sinks(net)
            scan_inputs = [sink for sink in sinks if sink[0] == "flop"]
            ends = [sink for sink in sinks if sink[0] == "port" and sink[1] == end_port]
            if len(scan_inputs) > 1:
                report.fail(f"scan chain {chain}: net {net} forks into {len(scan_inputs)} scan inputs")
                return flops
            if scan_inputs and ends:
                report.fail(f"scan chain {chain}: {end_port} taps the chain at net {net} before its end")
                return flops
            if not scan_inputs:
                if not ends:
                    report.fail(f"scan chain {chain}: net {net} after {len(flops)} flops reaches neither a scan input nor {end_port}")
                return flops
            flop = scan_inputs[0][1]
            if flop in visited:
                report.fail(f"scan chain {chain}: loops back to {flop}")
                return flops
            visited.add(flop)
            flops.append(flop)
            net = self.output_net(flop)
            if net is None:
                report.fail(f"scan chain {chain}: {flop} drives no net")
                return flops

    def pass_through(self, chain, start_port, block, block_input, block_output, end_port, report):
        start = self.design.ports.get(start_port)
        if start is None or self.design.ports.get(end_port) is None:
            report.fail(f"scan chain {chain}: port {start_port} or {end_port} is missing")
            return
        sinks = self.sinks(start.net)
        if sinks != [("block", block, block_input)]:
            named = ", ".join(f"{kind} {name}" + (f"/{pin}" if pin else "") for kind, name, pin in sinks) or "nothing"
            report.fail(f"scan chain {chain}: {start_port} reaches {named}, not only {block}/{block_input}")
        inner = self.pins.get(block, {}).get(block_output)
        if inner is None:
            report.fail(f"scan chain {chain}: {block}/{block_output} drives no net")
            return
        sinks = self.sinks(inner)
        if sinks != [("port", end_port, None)]:
            named = ", ".join(f"{kind} {name}" + (f"/{pin}" if pin else "") for kind, name, pin in sinks) or "nothing"
            report.fail(f"scan chain {chain}: {block}/{block_output} reaches {named}, not only {end_port}")


def check_flops(design, report):
    scan = []
    plain = []
    latches = []
    for name, component in design.components.items():
        if defread.is_scan_flop(component.master):
            scan.append(name)
        elif defread.is_plain_flop(component.master):
            plain.append(f"{name} ({component.master})")
        elif defread.is_latch(component.master):
            latches.append(f"{name} ({component.master})")
    report.many(plain, "flop {} is no scan flop")
    report.many(latches, "latch {} is in no scan chain")
    return scan


def check_chains(chains, scan_flops, count, length_limit, report):
    # chains: (name, flops) for each expected chain
    membership = {}
    for name, flops in chains:
        if len(flops) > length_limit:
            report.fail(f"scan chain {name} has {len(flops)} flops, over {length_limit:g}")
        for flop in flops:
            membership.setdefault(flop, []).append(name)
    if len(chains) != count:
        report.fail(f"{len(chains)} scan chains, {count} planned")
    twice = [f"{flop} ({', '.join(names)})" for flop, names in membership.items() if len(names) > 1]
    report.many(twice, "scan flop {} is in more than one chain")
    missing = sorted(set(scan_flops) - set(membership))
    report.many(missing, "scan flop {} is in no chain")
    return max((len(flops) for name, flops in chains), default=0)


def chains_from_section(design):
    chains = []
    for chain in design.scan_chains:
        chains.append((chain["name"], [flop for flop in chain["flops"]]))
    return chains


# ROUTING
def check_wires(design, library, top_layer, report):
    over = []
    for net in design.nets.values():
        layers = set(net.layers)
        for via in net.vias:
            via_layers = design.via_layers.get(via, library.via_layers.get(via))
            if via_layers is None:
                raise ReadError(f"{design.path}: via {via} of net {net.name} is in no LEF or VIAS section")
            layers.update(layer for layer in via_layers if layer in library.routing_layers)
        above = layer_over(library, layers, top_layer)
        if above:
            over.append(f"{net.name} on {' '.join(above)}")
    report.many(over, "net {} is routed above " + top_layer)


# KEEP-OUTS
def standard_boxes(design, library):
    boxes = []
    for component in design.components.values():
        master = library.macros[component.master]
        if defread.is_standard(master) and component.status != "UNPLACED":
            boxes.append((component.name, design.component_box(component, library)))
    return boxes


def check_keepouts(boxes, areas, report):
    # areas: (label, rect) that no standard cell may overlap
    hits = []
    for label, area in areas:
        shrunk = (area[0] + EPSILON, area[1] + EPSILON, area[2] - EPSILON, area[3] - EPSILON)
        for name, box in boxes:
            if defread.overlap(box, shrunk):
                hits.append(f"{name} overlaps {label}")
    report.many(hits, "cell {}")


def pin_field(design, library, component):
    # x and y span of a block's signal pins in the placed frame
    master = library.macros[component.master]
    rects = []
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin.rects:
            rects.append(defread.place_rect((x0, y0, x1, y1), master.width, master.height,
                                            component.orientation, (component.x, component.y)))
    if not rects:
        raise ReadError(f"{component.master} has no signal pin shape in its LEF")
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


# SLICE
def check_slice(design, library, settings, report):
    settings.check_sections({"SLICE", "FLOORPLAN", "PIN FIELD", "ROUTING", "SCAN"})
    top_layer = defread.limits_top_layer(ROOT, "vrf_slice")
    chain_count = defread.package_constant(ROOT, "SLICE_SCAN_CHAINS")

    # SETTINGS
    if settings.need("macro_master") != MACRO_MASTER:
        report.fail(f"settings: macro_master is {settings.need('macro_master')}, not {MACRO_MASTER}")
    planned = settings.number("utilization")
    if abs(planned - UTILIZATION_TARGET) > EPSILON:
        report.fail(f"settings: utilization {planned} is not the specification's {UTILIZATION_TARGET}")
    pin_layers = set(settings.words("pin_layers"))
    if not pin_layers <= SLICE_PIN_LAYERS:
        report.fail(f"settings: pin_layers {' '.join(sorted(pin_layers))} are not among {' '.join(sorted(SLICE_PIN_LAYERS))}")
    clock_layer = settings.need("clock_pin_layer")
    if clock_layer not in pin_layers:
        report.fail(f"settings: clock_pin_layer {clock_layer} is not among the pin layers")
    routing_top = settings.need("max_routing_layer")
    if layer_over(library, [routing_top], top_layer):
        report.fail(f"settings: max_routing_layer {routing_top} is above {top_layer}")
    chains = int(settings.number("scan_chains"))
    if chains != chain_count:
        report.fail(f"settings: scan_chains {chains}, the package has {chain_count}")
    length_limit = settings.number("scan_max_length")
    if length_limit > CHAIN_LENGTH_LIMIT:
        report.fail(f"settings: scan_max_length {length_limit:g} over the plan's {CHAIN_LENGTH_LIMIT}")
    length_limit = min(length_limit, CHAIN_LENGTH_LIMIT)

    # UTILIZATION
    measured = defread.utilization(design, library)
    if abs(measured - planned) > UTILIZATION_TOLERANCE + EPSILON:
        report.fail(f"utilization {100 * measured:.1f}% is outside {100 * planned:.1f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points")

    # MACROS
    die = design.die
    macros = {name: component for name, component in design.components.items() if component.master == MACRO_MASTER}
    if len(macros) != 8:
        report.fail(f"{len(macros)} {MACRO_MASTER} macros, eight planned")
    banks = {}
    for name, component in macros.items():
        match = re.fullmatch(r"u_bank([0-3])_([01])(\..*)?", name)
        if not match:
            report.fail(f"macro {name} is no bank macro u_bank<c>_<m>")
            continue
        banks.setdefault(int(match.group(1)), {})[int(match.group(2))] = component
    halo = settings.number("macro_halo")
    boxes = {}
    for name, component in macros.items():
        box = design.component_box(component, library)
        boxes[name] = box
        if component.status == "UNPLACED":
            report.fail(f"macro {name} is not placed")
            continue
        if box[0] < die[0] - EPSILON or box[2] > die[2] + EPSILON or box[1] < die[1] - EPSILON:
            report.fail(f"macro {name} lies outside the die")
        if die[3] - box[3] > NORTH_EDGE_TOLERANCE + EPSILON:
            report.fail(f"macro {name} stands {die[3] - box[3]:.3f} um from the north edge, not along it")
    bank_channel_min = settings.number("bank_channel_min")
    for bank in range(4):
        pair = banks.get(bank, {})
        if len(pair) != 2:
            report.fail(f"bank {bank} has {len(pair)} macros, two planned")
            continue
        west, east = sorted(pair.values(), key=lambda component: component.x)
        west_box = design.component_box(west, library)
        east_box = design.component_box(east, library)
        orientations = {west.orientation, east.orientation}
        if orientations != {"N", "FN"}:
            report.fail(f"bank {bank}: macros {west.name} {west.orientation} and {east.name} {east.orientation}, not one N (R0) and one FN (MY)")
        west_pins = pin_field(design, library, west)
        east_pins = pin_field(design, library, east)
        if (west_pins[0] + west_pins[2]) / 2 < (west_box[0] + west_box[2]) / 2:
            report.fail(f"bank {bank}: pins of {west.name} ({west.orientation}) face west, away from the bank channel")
        if (east_pins[0] + east_pins[2]) / 2 > (east_box[0] + east_box[2]) / 2:
            report.fail(f"bank {bank}: pins of {east.name} ({east.orientation}) face east, away from the bank channel")
        channel = east_box[0] - west_box[2]
        if channel < bank_channel_min - EPSILON:
            report.fail(f"bank {bank}: channel {channel:.3f} um, under bank_channel_min {bank_channel_min:g} um")
        between = [name for name, box in boxes.items()
                   if box[0] >= west_box[2] - EPSILON and box[2] <= east_box[0] + EPSILON and defread.overlap(box, (west_box[2], west_box[1], east_box[0], west_box[3]))]
        if between:
            report.fail(f"bank {bank}: macro {between[0]} stands in the bank channel")

    # KEEP-OUTS
    areas = []
    for name, box in boxes.items():
        margin = max(halo, macros[name].halo)
        areas.append((f"macro {name}" + (f" or its {margin:g} um halo" if margin else ""), defread.grow(box, margin)))
    check_keepouts(standard_boxes(design, library), areas, report)

    # PINS
    start = settings.number("pin_field_start")
    end = start + settings.number("pin_field_width")
    misplaced = []
    for name, port in sorted(design.ports.items()):
        if port.use in ("POWER", "GROUND"):
            wrong = sorted({layer for layer, rect in port.shapes if layer != SLICE_SUPPLY_LAYER})
            if not port.shapes:
                report.fail(f"supply pin {name} has no shape")
            if wrong:
                report.fail(f"supply pin {name} has shapes on {' '.join(wrong)}, not only {SLICE_SUPPLY_LAYER}")
            continue
        if not port.shapes:
            misplaced.append(f"{name} has no placed shape")
            continue
        for layer, rect in port.shapes:
            if rect[1] > die[1] + EPSILON:
                misplaced.append(f"{name} at ({rect[0]:.3f}, {rect[1]:.3f}) is off the south edge")
            elif rect[0] < start - EPSILON or rect[2] > end + EPSILON:
                misplaced.append(f"{name} at x {rect[0]:.3f} is outside the pin field {start:g} to {end:g} um")
            if layer not in pin_layers:
                misplaced.append(f"{name} is on {layer}, not on {' or '.join(sorted(pin_layers))}")
    report.many(misplaced, "pin {}")
    clock = design.ports.get("clk")
    if clock is None or not clock.shapes:
        report.fail("pin clk is missing or not placed")
    else:
        layer, rect = clock.shapes[0]
        centre = (rect[0] + rect[2]) / 2
        middle = (start + end) / 2
        if abs(centre - middle) > CLOCK_TOLERANCE:
            report.fail(f"pin clk at x {centre:.3f} is {abs(centre - middle):.3f} um from the field's middle {middle:g}, over {CLOCK_TOLERANCE:g}")
        if layer != clock_layer:
            report.fail(f"pin clk is on {layer}, not on clock_pin_layer {clock_layer}")

    # ROUTING
    check_wires(design, library, top_layer, report)

    # SCAN
    scan_flops = check_flops(design, report)
    if design.scan_chains is not None:
        traced = chains_from_section(design)
    else:
        netlist = Netlist(design, library)
        traced = [(str(chain), netlist.trace(chain, f"scan_in[{chain}]", f"scan_out[{chain}]", report))
                  for chain in range(chain_count)]
    longest = check_chains(traced, scan_flops, chain_count, length_limit, report)
    return {
        "utilization": f"{100 * measured:.1f}%",
        "macros": len(macros),
        "pins": len(design.ports),
        "scan flops": len(scan_flops),
        "longest chain": longest,
    }


# TOP
def notch_of(design, library, report):
    die = design.die
    if design.die_polygon:
        points = design.die_polygon
        corners = {(die[0], die[1]), (die[0], die[3]), (die[2], die[1]), (die[2], die[3])}
        inner = [point for point in points if point not in corners]
        xs = sorted({x for x, y in inner})
        ys = sorted({y for x, y in inner})
        if len(points) != 8 or len(inner) != 4 or len(xs) != 2 or xs[1] != die[2] or len(ys) != 2:
            report.fail("the die outline is not a rectangle with one notch in its east edge")
            return None
        return (xs[0], ys[0], die[2], ys[1])
    placement = [rect for kind, layer, rect in design.blockages
                 if kind == "PLACEMENT" and abs(rect[2] - die[2]) < EPSILON]
    if not placement:
        report.fail("the die has no notch on its east edge")
        return None
    if len(placement) > 1:
        report.fail(f"{len(placement)} placement blockages reach the east edge, one notch planned")
        return None
    notch = placement[0]
    for layer in library.routing_layers:
        covered = any(kind == "LAYER" and name == layer and rect[0] <= notch[0] + EPSILON and rect[1] <= notch[1] + EPSILON
                      and rect[2] >= notch[2] - EPSILON and rect[3] >= notch[3] - EPSILON
                      for kind, name, rect in design.blockages)
        if not covered:
            report.fail(f"the notch has no routing blockage on {layer}")
    return notch


def check_top(design, library, settings, report):
    settings.check_sections({"FLOORPLAN", "TOP PINS", "ROUTING", "SCAN"})
    top_layer = defread.limits_top_layer(ROOT, "vrf")
    top_chains = defread.package_constant(ROOT, "TOP_SCAN_CHAINS")
    slice_chains = defread.package_constant(ROOT, "SLICE_SCAN_CHAINS")
    if "vrf_slice" not in library.macros:
        raise ReadError("no LEF of vrf_slice given (--lef)")

    # SETTINGS
    planned_channel = settings.number("channel_width")
    if planned_channel > CHANNEL_LIMIT + EPSILON:
        report.fail(f"settings: channel_width {planned_channel:g} um over {CHANNEL_LIMIT:g} um")
    pin_layers = set(settings.words("pin_layers"))
    if not pin_layers <= TOP_PIN_LAYERS:
        report.fail(f"settings: pin_layers {' '.join(sorted(pin_layers))} are not among {' '.join(sorted(TOP_PIN_LAYERS))}")
    routing_tops = []
    for name in ("signal_layers", "clock_layers"):
        layer = layer_range_top(settings.need(name))
        routing_tops.append(layer)
        if layer_over(library, [layer], top_layer):
            report.fail(f"settings: {name} {settings.need(name)} reaches above {top_layer}")
    chains = int(settings.number("scan_chains"))
    if chains != top_chains:
        report.fail(f"settings: scan_chains {chains}, the package has {top_chains}")
    length_limit = settings.number("scan_max_length")
    if length_limit > CHAIN_LENGTH_LIMIT:
        report.fail(f"settings: scan_max_length {length_limit:g} over the plan's {CHAIN_LENGTH_LIMIT}")
    length_limit = min(length_limit, CHAIN_LENGTH_LIMIT)

    # SLICES
    die = design.die
    slices = defread.slice_instances(design)
    if sorted(slices) != sorted(SLICE_PLACES):
        report.fail(f"slice instances {' '.join(sorted(slices)) or 'none'}, planned {' '.join(sorted(SLICE_PLACES))}")
    boxes = {name: design.component_box(component, library) for name, component in slices.items()}
    for name, component in slices.items():
        if name not in SLICE_PLACES:
            continue
        orientation = SLICE_PLACES[name][2]
        if component.orientation != orientation:
            report.fail(f"{name} is placed {component.orientation}, planned {orientation}")
        box = boxes[name]
        if box[0] < die[0] - EPSILON or box[1] < die[1] - EPSILON or box[2] > die[2] + EPSILON or box[3] > die[3] + EPSILON:
            report.fail(f"{name} lies outside the die")
    for first, second in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        if first in boxes and second in boxes and boxes[first][1] < boxes[second][3] - EPSILON:
            report.fail(f"{first} is not north of {second}")
    west = [boxes[name] for name in ("u_slice0", "u_slice1") if name in boxes]
    east = [boxes[name] for name in ("u_slice2", "u_slice3") if name in boxes]
    channel = None
    if west and east:
        channel = min(box[0] for box in east) - max(box[2] for box in west)
        if channel < 0:
            report.fail("the east pair overlaps the west pair")
        elif channel > CHANNEL_LIMIT + EPSILON:
            report.fail(f"channel between the pairs {channel:.3f} um, over {CHANNEL_LIMIT:g} um")
    south_top = max((boxes[name][3] for name in ("u_slice1", "u_slice3") if name in boxes), default=die[1])
    north_bottom = min((boxes[name][1] for name in ("u_slice0", "u_slice2") if name in boxes), default=die[3])

    # NOTCH
    notch = notch_of(design, library, report)
    if notch is not None:
        if notch[1] <= die[1] + EPSILON or notch[3] >= die[3] - EPSILON:
            report.fail("the notch reaches a corner of the east edge, not its middle")
        if notch[1] < south_top - EPSILON or notch[3] > north_bottom + EPSILON:
            report.fail(f"the notch ({notch[1]:.3f} to {notch[3]:.3f} um) reaches beyond the spine band ({south_top:.3f} to {north_bottom:.3f} um)")
        for name in ("u_slice2", "u_slice3"):
            if name in slices:
                field = pin_field(design, library, slices[name])
                if field[2] > notch[0] + EPSILON:
                    report.fail(f"the pin field of {name} reaches {field[2]:.3f} um, into the notch at {notch[0]:.3f} um")
        for name, box in boxes.items():
            if defread.overlap(box, notch):
                report.fail(f"{name} overlaps the notch")

    # KEEP-OUTS
    areas = [(f"slice {name}", box) for name, box in boxes.items()]
    if notch is not None:
        areas.append(("the notch", notch))
    check_keepouts(standard_boxes(design, library), areas, report)

    # PINS
    misplaced = []
    for name, port in sorted(design.ports.items()):
        if port.use in ("POWER", "GROUND"):
            continue
        if not port.shapes:
            misplaced.append(f"{name} has no placed shape")
            continue
        for layer, rect in port.shapes:
            if rect[0] > die[0] + EPSILON:
                misplaced.append(f"{name} at ({rect[0]:.3f}, {rect[1]:.3f}) is off the west edge")
            if layer not in pin_layers:
                misplaced.append(f"{name} is on {layer}, not on {' or '.join(sorted(pin_layers))}")
    report.many(misplaced, "pin {}")
    clock = design.ports.get("clk")
    if clock is None or not clock.shapes:
        report.fail("pin clk is missing or not placed")
    else:
        layer, rect = clock.shapes[0]
        centre = (rect[1] + rect[3]) / 2
        spine = (south_top + north_bottom) / 2
        if abs(centre - spine) > CLOCK_TOLERANCE:
            report.fail(f"pin clk at y {centre:.3f} is {abs(centre - spine):.3f} um from the spine's centre line {spine:.3f}, over {CLOCK_TOLERANCE:g}")

    # ROUTING
    check_wires(design, library, top_layer, report)

    # SCAN
    scan_flops = check_flops(design, report)
    if design.scan_chains is not None:
        traced = [(name, flops) for name, flops in chains_from_section(design)]
    else:
        netlist = Netlist(design, library)
        traced = [(str(chain), netlist.trace(chain, f"scan_in[{chain}]", f"scan_out[{chain}]", report))
                  for chain in range(top_chains)]
        for number in range(4):
            for chain in range(slice_chains):
                port = top_chains + slice_chains * number + chain
                netlist.pass_through(port, f"scan_in[{port}]", f"u_slice{number}", f"scan_in[{chain}]",
                                     f"scan_out[{chain}]", f"scan_out[{port}]", report)
    longest = check_chains(traced, scan_flops, top_chains, length_limit, report)
    return {
        "channel": f"{channel:.3f} um" if channel is not None else "unknown",
        "notch": "none" if notch is None else f"{notch[0]:.3f} {notch[1]:.3f} {notch[2]:.3f} {notch[3]:.3f}",
        "pins": len(design.ports),
        "scan flops": len(scan_flops),
        "longest chain": longest,
    }


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("settings", metavar="SETTINGS")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice's abstract")
    arguments = parser.parse_args()
    report = Report()
    try:
        library = defread.read_library(defread.platform_lefs() + arguments.lef)
        settings = defread.read_settings(arguments.settings)
        design = defread.read_design(arguments.def_file)
        if arguments.level == "slice":
            summary = check_slice(design, library, settings, report)
        else:
            summary = check_top(design, library, settings, report)
    except ReadError as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for line in report.violations:
        print(f"VIOLATION {line}")
    figures = ", ".join(f"{key} {value}" for key, value in summary.items())
    verdict = "FAIL" if report.violations else "PASS"
    print(f"check_floorplan {arguments.level} {arguments.def_file}: {figures}")
    print(f"check_floorplan {arguments.level}: {verdict}, {len(report.violations)} violations")
    return 1 if report.violations else 0


if __name__ == "__main__":
    # a crash is a check that could not run, never a pass or a plain failure
    try:
        code = main()
    except Exception as error:
        print(f"{os.path.basename(sys.argv[0])}: cannot check: {type(error).__name__}: {error}")
        code = 2
    sys.exit(code)
