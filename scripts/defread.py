import os
import re


class ReadError(Exception):
    pass


# GEOMETRY
# Transforms of the eight DEF orientations about the origin.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


def orient_rect(rect, orientation):
    transform = ORIENTATIONS[orientation]
    x0, y0 = transform(rect[0], rect[1])
    x1, y1 = transform(rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_rect(rect, width, height, orientation, location):
    # a rectangle of a master, in the frame of its placed instance
    box = orient_rect((0, 0, width, height), orientation)
    moved = orient_rect(rect, orientation)
    dx = location[0] - box[0]
    dy = location[1] - box[1]
    return (moved[0] + dx, moved[1] + dy, moved[2] + dx, moved[3] + dy)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.routing_layers = []
        self.via_layers = {}
        self.sites = {}
        self.macros = {}

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise ReadError(f"layer {layer} is no routing layer of the technology LEF")
        return self.routing_layers.index(layer)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            self._parse(handle, path)

    def _parse(self, handle, path):
        stack = []
        macro = pin = None
        layer = layer_name = via = None
        in_quote = False
        for number, raw in enumerate(handle, 1):
            line = raw
            if in_quote or '"' in line:
                # PROPERTY strings may span lines and hold semicolons
                kept = []
                for part_index, part in enumerate(line.split('"')):
                    if part_index > 0:
                        in_quote = not in_quote
                    if not in_quote:
                        kept.append(part)
                line = " ".join(kept)
            line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            where = stack[-1] if stack else None
            if head == "END":
                name = words[1] if len(words) > 1 else None
                if not stack:
                    if name in (None, "LIBRARY"):
                        continue
                    raise ReadError(f"{path}:{number}: END {name} outside any block")
                kind, opened = stack.pop()
                if opened is not None and name != opened:
                    raise ReadError(f"{path}:{number}: END {name} closes {kind} {opened}")
                if kind == "MACRO":
                    macro = None
                elif kind == "PIN":
                    pin = None
                elif kind == "LAYER":
                    layer_name = None
                elif kind == "VIA":
                    via = None
                continue
            if where is None:
                if head == "LAYER":
                    layer_name = words[1]
                    stack.append(("LAYER", layer_name))
                elif head == "VIA":
                    via = words[1]
                    self.via_layers[via] = set()
                    stack.append(("VIA", via))
                elif head == "SITE":
                    stack.append(("SITE", words[1]))
                elif head == "MACRO":
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                    stack.append(("MACRO", macro.name))
                elif head in ("VIARULE", "NONDEFAULTRULE"):
                    stack.append((head, words[1]))
                elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    stack.append((head, head))
                continue
            kind = where[0]
            if kind == "LAYER" and head == "TYPE" and words[1] == "ROUTING":
                if layer_name not in self.routing_layers:
                    self.routing_layers.append(layer_name)
            elif kind == "VIA" and head == "LAYER":
                self.via_layers[via].add(words[1])
            elif kind == "SITE" and head == "SIZE":
                self.sites[where[1]] = (float(words[1]), float(words[3]))
            elif kind == "MACRO":
                if head == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif head == "PIN":
                    pin = Pin(words[1])
                    macro.pins[pin.name] = pin
                    stack.append(("PIN", pin.name))
                elif head == "OBS":
                    stack.append(("OBS", None))
            elif kind == "PIN":
                if head == "DIRECTION":
                    pin.direction = words[1]
                elif head == "USE":
                    pin.use = words[1]
                elif head == "PORT":
                    stack.append(("PORT", None))
                    layer = None
            elif kind == "PORT":
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pin.rects.append((layer, values[0], values[1], values[2], values[3]))
        if stack:
            raise ReadError(f"{path}: {stack[-1][0]} {stack[-1][1]} is never closed")


def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ReadError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names.append("fakeregfile_128x64.lef")
    return [os.path.join(folder, name) for name in names]


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    if not library.routing_layers:
        raise ReadError("no technology LEF among " + " ".join(paths))
    return library


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orientation", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0.0
        self.orientation = "N"
        self.halo = 0.0


class Port:
    __slots__ = ("name", "net", "direction", "use", "special", "shapes")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []


class Net:
    __slots__ = ("name", "connections", "ports", "use", "layers", "vias")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.ports = []
        self.use = "SIGNAL"
        self.layers = set()
        self.vias = set()


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.units = None
        self.die = None
        self.die_polygon = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []
        self.scan_chains = None
        self.via_layers = {}
        self.sections = set()

    def micron(self, value):
        return float(value) / self.units

    def core(self, library):
        # the bounding box of the rows, as the database counts its core
        if not self.rows:
            raise ReadError(f"{self.path}: no ROW, so the core is unknown")
        boxes = []
        for x, y, count_x, count_y, step_x, step_y, site in self.rows:
            if site not in library.sites:
                raise ReadError(f"{self.path}: site {site} of a row is in no LEF")
            width, height = library.sites[site]
            boxes.append((x, y, x + max(count_x * step_x, width), y + max(count_y * step_y, height)))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def component_box(self, component, library):
        master = library.macros[component.master]
        return place_rect((0, 0, master.width, master.height), master.width, master.height,
                          component.orientation, (component.x, component.y))


SKIPPED = {"SPECIALNETS", "TRACKS", "GCELLGRID", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
           "NONDEFAULTRULES", "STYLES", "FILLS", "SLOTS", "PINPROPERTIES", "HISTORY",
           "TECHNOLOGY", "BUSBITCHARS", "DIVIDERCHAR", "VERSION", "NAMESCASESENSITIVE",
           "COMPONENTMASKSHIFT"}
SECTIONS = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SCANCHAINS", "VIAS", "SPECIALNETS",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "FILLS",
            "SLOTS", "PINPROPERTIES"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def read_design(path):
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        _parse_design(design, handle, path)
    if design.units is None or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    if "END DESIGN" not in design.sections:
        raise ReadError(f"{path}: ends before END DESIGN")
    return design


def _parse_design(design, handle, path):
    section = None
    words = []
    start = 0
    for number, line in enumerate(handle, 1):
        if section == "SPECIALNETS" or section in SKIPPED:
            # supply wiring is large and not needed, only its end
            if line.startswith("END "):
                if line.split()[1] != section:
                    raise ReadError(f"{path}:{number}: {line.strip()} inside {section}")
                design.sections.add(section)
                section = None
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if section is None:
            parts = stripped.split()
            head = parts[0]
            if head == "END":
                if parts[1:2] == ["DESIGN"]:
                    design.sections.add("END DESIGN")
                    return
                raise ReadError(f"{path}:{number}: {stripped} outside a section")
            if head in SECTIONS:
                section = head
                if head == "SCANCHAINS":
                    design.scan_chains = []
                continue
            words.extend(parts)
            if words[-1] != ";" and not words[-1].endswith(";"):
                if start == 0:
                    start = number
                continue
            _header(design, _split_end(words), path, start or number)
            words = []
            start = 0
            continue
        if stripped.startswith("END "):
            if words:
                raise ReadError(f"{path}:{start}: statement without ';' before END {section}")
            if stripped.split()[1] != section:
                raise ReadError(f"{path}:{number}: {stripped} inside {section}")
            design.sections.add(section)
            section = None
            continue
        if not words:
            start = number
        words.extend(stripped.split())
        if words[-1] != ";" and not words[-1].endswith(";"):
            continue
        statement = _split_end(words)
        words = []
        try:
            HANDLERS[section](design, statement)
        except ReadError as error:
            raise ReadError(f"{path}:{start}: {error}")
        except (IndexError, ValueError, KeyError):
            raise ReadError(f"{path}:{start}: cannot parse {section} statement: {' '.join(statement[:12])}")


def _split_end(words):
    last = words[-1]
    if last != ";":
        words = words[:-1] + [last[:-1], ";"]
    return words[:-1]


def _points(words, index):
    # '( x y )' pairs from index on, '*' repeating the last value
    points = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        points.append(values)
        index = close + 1
    return points, index


def _header(design, words, path, number):
    head = words[0]
    if head == "DESIGN":
        design.name = words[1]
    elif head == "UNITS":
        design.units = float(words[3])
    elif head == "DIEAREA":
        points, _ = _points(words, 1)
        values = [(float(x), float(y)) for x, y in (point[:2] for point in points)]
        values = [(design.micron(x), design.micron(y)) for x, y in values]
        xs = [x for x, y in values]
        ys = [y for x, y in values]
        design.die = (min(xs), min(ys), max(xs), max(ys))
        if len(values) > 2:
            design.die_polygon = values
    elif head == "ROW":
        x = design.micron(words[3])
        y = design.micron(words[4])
        repeat = words.index("DO") if "DO" in words else None
        count_x = int(words[repeat + 1]) if repeat else 1
        count_y = int(words[repeat + 3]) if repeat else 1
        step = words.index("STEP") if "STEP" in words else None
        step_x = design.micron(words[step + 1]) if step else 0.0
        step_y = design.micron(words[step + 2]) if step else 0.0
        design.rows.append((x, y, count_x, count_y, step_x, step_y, words[2]))
    elif head in SKIPPED:
        pass
    else:
        raise ReadError(f"{path}:{number}: unknown DEF statement {head}")


def _component(design, words):
    if words[0] != "-":
        raise ReadError("component statement does not start with '-'")
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ReadError(f"unexpected '{word}' in component {component.name}")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            component.status = key
            component.x = design.micron(words[index + 1])
            component.y = design.micron(words[index + 2])
            component.orientation = words[index + 4]
            if component.orientation not in ORIENTATIONS:
                raise ReadError(f"orientation {component.orientation} of {component.name}")
            index += 5
        elif key == "UNPLACED":
            component.status = key
        elif key == "HALO":
            if words[index] == "SOFT":
                index += 1
            component.halo = max(design.micron(value) for value in words[index:index + 4])
            index += 4
        else:
            # SOURCE, WEIGHT, REGION, EEQMASTER, ROUTEHALO, PROPERTY, MASKSHIFT
            while index < len(words) and words[index] != "+":
                index += 1
    design.components[component.name] = component


def _pin(design, words):
    if words[0] != "-":
        raise ReadError("pin statement does not start with '-'")
    port = Port(words[1])
    shapes = []
    location = None
    orientation = "N"

    def close_port():
        if shapes and location is None:
            raise ReadError(f"pin {port.name} has a shape and no location")
        for layer, rect in shapes:
            moved = orient_rect(rect, orientation)
            port.shapes.append((layer, (moved[0] + location[0], moved[1] + location[1],
                                        moved[2] + location[0], moved[3] + location[1])))

    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ReadError(f"unexpected '{words[index]}' in pin {port.name}")
        key = words[index + 1]
        index += 2
        if key == "NET":
            port.net = words[index]
            index += 1
        elif key == "SPECIAL":
            port.special = True
        elif key == "DIRECTION":
            port.direction = words[index]
            index += 1
        elif key == "USE":
            port.use = words[index]
            index += 1
        elif key == "PORT":
            close_port()
            shapes = []
            location = None
            orientation = "N"
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2  # MASK, SPACING or DESIGNRULEWIDTH and its value
            points, index = _points(words, index)
            rect = (design.micron(points[0][0]), design.micron(points[0][1]),
                    design.micron(points[1][0]), design.micron(points[1][1]))
            shapes.append((layer, rect))
        elif key == "POLYGON":
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            points, index = _points(words, index)
            xs = [design.micron(point[0]) for point in points]
            ys = [design.micron(point[1]) for point in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key in ("PLACED", "FIXED", "COVER"):
            location = (design.micron(words[index + 1]), design.micron(words[index + 2]))
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise ReadError(f"orientation {orientation} of pin {port.name}")
            index += 5
        else:
            # VIA, ANTENNA figures, GROUNDSENSITIVITY and the like
            while index < len(words) and words[index] != "+":
                index += 1
    close_port()
    design.ports[port.name] = port


def _net(design, words):
    if words[0] != "-":
        raise ReadError("net statement does not start with '-'")
    net = Net(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        inner = words[index + 1:close]
        if inner[0] == "PIN":
            net.ports.append(inner[1])
        elif inner[0] != "*":
            net.connections.append((inner[0], inner[1]))
        index = close + 1
    if index < len(words) and words[index] == "MUSTJOIN":
        raise ReadError(f"MUSTJOIN in net {net.name} is not supported")
    route = False
    expect_layer = False
    while index < len(words):
        word = words[index]
        index += 1
        if word == "+":
            key = words[index]
            index += 1
            route = key in ROUTE_KEYWORDS
            expect_layer = route
            if key == "USE":
                net.use = words[index]
                index += 1
            elif key == "SHAPE":
                index += 1
            continue
        if not route:
            continue
        if word == "NEW":
            expect_layer = True
        elif expect_layer:
            net.layers.add(word)
            expect_layer = False
        elif word == "(":
            index = words.index(")", index) + 1
        elif word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif word == "DO":
            index += 5  # via array: DO x BY y STEP dx dy
        elif word == "TAPER" or word in ORIENTATIONS:
            pass
        else:
            net.vias.add(word)
    design.nets[net.name] = net


def _blockage(design, words):
    if words[0] != "-":
        raise ReadError("blockage statement does not start with '-'")
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    index = 3 if kind == "LAYER" else 2
    while index < len(words):
        word = words[index]
        if word == "RECT":
            points, index = _points(words, index + 1)
            rect = (design.micron(points[0][0]), design.micron(points[0][1]),
                    design.micron(points[1][0]), design.micron(points[1][1]))
            design.blockages.append((kind, layer, rect))
        elif word == "POLYGON":
            points, index = _points(words, index + 1)
            xs = [design.micron(point[0]) for point in points]
            ys = [design.micron(point[1]) for point in points]
            design.blockages.append((kind, layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            index += 1


def _scan_chain(design, words):
    if words[0] != "-":
        raise ReadError("scan chain statement does not start with '-'")
    chain = {"name": words[1], "start": None, "stop": None, "flops": []}
    index = 2
    part = None
    while index < len(words):
        word = words[index]
        if word == "+":
            part = words[index + 1]
            index += 2
            if part in ("START", "STOP"):
                chain[part.lower()] = words[index:index + 2]
                index += 2
            elif part == "PARTITION":
                index += 1
                if index < len(words) and words[index] == "MAXBITS":
                    index += 2
            elif part == "COMMONSCANPINS":
                while index < len(words) and words[index] == "(":
                    index = words.index(")", index) + 1
            continue
        if part in ("FLOATING", "ORDERED"):
            if word == "(":
                index = words.index(")", index) + 1
                continue
            chain["flops"].append(word)
            index += 1
            continue
        raise ReadError(f"unexpected '{word}' in scan chain {chain['name']}")
    design.scan_chains.append(chain)


def _via(design, words):
    if words[0] != "-":
        raise ReadError("via statement does not start with '-'")
    layers = set()
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYERS":
            layers.update(words[index + 2:index + 5])
            index += 5
        elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            layers.add(words[index + 2])
            index += 3
        else:
            index += 1
    design.via_layers[words[1]] = layers


HANDLERS = {
    "COMPONENTS": _component,
    "PINS": _pin,
    "NETS": _net,
    "BLOCKAGES": _blockage,
    "SCANCHAINS": _scan_chain,
    "VIAS": _via,
}


# SETTINGS
# The flow's settings are plain 'set name value' lines under capitalised section comments.
SET_LINE = re.compile(r"^set\s+(\S+)\s+(.*)$")
# A block that only sets a setting from an environment variable of the same run, as the slice folder's override.
OVERRIDE_IF = re.compile(r"^if\s+\{\[info exists ::env\((\w+)\)\]\}\s+\{$")
OVERRIDE_SET = re.compile(r"^set\s+(\S+)\s+\$::env\((\w+)\)$")


class Settings:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.sections = {}
        self.unparsed = []

    def need(self, name):
        if name not in self.values:
            raise ReadError(f"{self.path}: no 'set {name}' line")
        value = self.values[name]
        if value is None:
            raise ReadError(f"{self.path}: the value of {name} is a Tcl expression that this reader does not evaluate")
        return value

    def number(self, name):
        value = self.need(name)
        try:
            return float(value)
        except ValueError:
            raise ReadError(f"{self.path}: {name} is '{value}', not a number")

    def words(self, name):
        return self.need(name).split()

    def check_sections(self, sections):
        for number, section, text in self.unparsed:
            if section in sections:
                raise ReadError(f"{self.path}:{number}: unparsed line in section {section}: {text}")


def _tcl_value(text):
    text = text.strip()
    if text.startswith("{"):
        depth = 0
        for index, char in enumerate(text):
            depth += char == "{"
            depth -= char == "}"
            if depth == 0:
                rest = text[index + 1:].strip()
                if rest and not rest.startswith(";#"):
                    return None
                return text[1:index].strip()
        return None
    if text.startswith('"'):
        close = text.find('"', 1)
        if close < 0 or "$" in text[:close] or "[" in text[:close]:
            return None
        return text[1:close]
    value = text.split(";#", 1)[0].strip()
    if not value or " " in value or "$" in value or "[" in value:
        return None
    return value


def read_settings(path):
    settings = Settings(path)
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read settings {path}: {error.strerror}")
    section = ""
    depth = 0
    override = None
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if override is not None:
                # An environment override of a setting read above: the plain value stays the one judged.
                name, variable, start = override
                if line == "}" and name is not None:
                    override = None
                    continue
                match = OVERRIDE_SET.match(line)
                if name is None and match and match.group(2) == variable and match.group(1) in settings.values:
                    override = (match.group(1), variable, start)
                    continue
                settings.unparsed.append((start, section, f"environment override of {variable} that this reader does not follow"))
                override = None
                depth = line.count("{") - line.count("}")
                continue
            if depth > 0:
                depth += line.count("{") - line.count("}")
                continue
            match = OVERRIDE_IF.match(line)
            if match:
                override = (None, match.group(1), number)
                continue
            if not line:
                continue
            if line.startswith("#"):
                label = line.lstrip("#").strip()
                if label and label == label.upper() and any(char.isalpha() for char in label):
                    section = label
                continue
            match = SET_LINE.match(line)
            if match and match.group(2).count("{") == match.group(2).count("}"):
                settings.values[match.group(1)] = _tcl_value(match.group(2))
                settings.sections[match.group(1)] = section
                continue
            settings.unparsed.append((number, section, line))
            depth = line.count("{") - line.count("}")
    return settings


# PROJECT FIGURES
def package_constant(root, name):
    path = os.path.join(root, "rtl", "vrf_pkg.sv")
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ReadError(f"{path}: no integer localparam {name}")
    return int(match.group(1))


def limits_top_layer(root, design):
    import tomllib
    path = os.path.join(root, "signoff", design + ".limits.toml")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ReadError(f"{path}: {error}")
    layer = limits.get("routing", {}).get("top_layer")
    if not layer:
        raise ReadError(f"{path}: no [routing] top_layer")
    return layer


# SHARED TARGETS
# The outline grows in steps of 2.16 um of height, about 1.5 points of utilization at the
# slice's size, and repair adds buffers after the floorplan, so a placed slice may differ from
# the specification's utilization by up to 2 points.
UTILIZATION_TARGET = 0.53
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT = 12.0


# MEASURES
def cell_areas(design, library):
    standard = physical = macros = 0.0
    for component in design.components.values():
        master = library.macros.get(component.master)
        if master is None or master.width is None:
            raise ReadError(f"{design.path}: master {component.master} of {component.name} is in no LEF")
        area = master.width * master.height
        if is_block(master):
            macros += area
        elif master.kind.startswith("CORE SPACER"):
            continue
        elif is_physical(master):
            physical += area
        elif is_standard(master):
            standard += area
        else:
            raise ReadError(f"{design.path}: {component.master} is of class {master.kind}")
    return standard, physical, macros


def utilization(design, library):
    # cells, taps and macros over the core; fill and decap left out
    standard, physical, macros = cell_areas(design, library)
    core = design.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return (standard + physical + macros) / core_area


def slice_instances(design):
    return {name: component for name, component in design.components.items()
            if component.master == "vrf_slice"}


def channel_width(design, library):
    # between the west pair (u_slice0, u_slice1) and the east pair (u_slice2, u_slice3)
    slices = slice_instances(design)
    boxes = {name: design.component_box(slices[name], library) for name in slices}
    west = [boxes[name] for name in ("u_slice0", "u_slice1") if name in boxes]
    east = [boxes[name] for name in ("u_slice2", "u_slice3") if name in boxes]
    if not west or not east:
        raise ReadError(f"{design.path}: no slice pair on one side, so the channel is unknown")
    return min(box[0] for box in east) - max(box[2] for box in west)


# CELL CLASSES
def is_physical(macro):
    # taps, fill and decap carry no logic
    return macro.kind.startswith("CORE WELLTAP") or macro.kind.startswith("CORE SPACER") \
        or macro.kind.startswith("CORE ENDCAP")


def is_standard(macro):
    return macro.kind.startswith("CORE")


def is_block(macro):
    return macro.kind.startswith("BLOCK")


def is_scan_flop(master):
    return master.startswith("SDF")


def is_plain_flop(master):
    return master.startswith("DFF")


def is_latch(master):
    return master.startswith("DHL") or master.startswith("DLL")


def is_buffer(master):
    return master.startswith("BUF") or master.startswith("INV") or master.startswith("HB")
