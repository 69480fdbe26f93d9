#!/usr/bin/env python3
import sys

if len(sys.argv) < 5:
    sys.exit("usage: flat_join.py TOP_SPEF SLICE_SPEF OUT INSTANCE..")
top_file, slice_file, out_file, instances = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    sys.exit("ERROR: flat_join.py: " + message)


# READING
# header lines, name map {index: name}, ports as lines, nets as [name, total, lines]
def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith("*D_NET"):
                fields = line.split()
                net = [fields[1], float(fields[2]), []]
                nets.append(net)
                section = "net"
            elif section == "net":
                if line.strip():
                    net[2].append(line)
                if line.startswith("*END"):
                    section = "nets"
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif section == "ports" and line.strip():
                ports.append(line)
            elif section == "header" and line.strip():
                header.append(line)
    if not nets:
        fail("%s holds no net" % path)
    return header, names, ports, nets


def header_value(header, key):
    for line in header:
        if line.split()[0] == key:
            return line[len(key):].strip()
    return ""


# lines of a net by section: conn, cap, res
def sections(lines):
    found = {"conn": [], "cap": [], "res": []}
    section = None
    for line in lines:
        word = line.split()[0]
        if word in ("*CONN", "*CAP", "*RES"):
            section = word[1:].lower()
        elif word == "*END":
            section = None
        elif section:
            found[section].append(line)
    return found


# nodes of a capacitor or resistor line, and the rest
def line_nodes(line):
    fields = line.split()
    return fields[1:-1], fields[-1]


top_header, top_names, top_ports, top_nets = read_spef(top_file)
slice_header, slice_names, slice_ports, slice_nets = read_spef(slice_file)
for path, header, design in ((top_file, top_header, "vrf"), (slice_file, slice_header, "vrf_slice")):
    found = header_value(header, "*DESIGN").strip('"')
    if found != design:
        fail("%s is for design '%s', not %s" % (path, found, design))
for key in HEADER_KEYS:
    if header_value(top_header, key) != header_value(slice_header, key):
        fail("%s differs: %s in %s, %s in %s" % (key, header_value(top_header, key), top_file,
                                                   header_value(slice_header, key), slice_file))
delimiter = header_value(top_header, "*DELIMITER")
divider = header_value(top_header, "*DIVIDER")

# INSTANCES AND INDICES
# The slice's names move above the top's, one block of indices for each instance.
instance_index = {name: name for name in instances}
for index, name in top_names.items():
    if name in instances:
        instance_index[name] = index
index_instance = {index: name for name, index in instance_index.items()}
top_last = max((int(index[1:]) for index in top_names), default=0)
slice_last = max((int(index[1:]) for index in slice_names), default=0)
offsets = {name: top_last + number * slice_last for number, name in enumerate(instances)}
slice_port_names = {slice_names.get(line.split()[0], line.split()[0]) for line in slice_ports}
port_net = {}
for net in slice_nets:
    for line in net[2]:
        if line.startswith("*P "):
            port_net[line.split()[1]] = net


# (instance, port) of a node that is a slice pin, or None
def slice_pin(token):
    base, _, port = token.rpartition(delimiter)
    instance = index_instance.get(base, base)
    if port and instance in instance_index:
        return instance, port
    return None


# JOINS
# Each top net that meets a slice pin takes that instance's part of the port's net. Both files
# name the pin node, so the two parts meet there. The slice's inner nodes of that net are renamed
# as nodes of the top net, numbered above the top's own: a timer grounds a coupling capacitor only
# on nodes of the net that it reads, and would drop those of the slice's part under their old name.
# A coupling capacitor may name another net's pin, so only connections and resistors place a join.
joins = {}
renamed = {}
for name, total, lines in top_nets:
    parts = sections(lines)
    tokens = [line.split()[1] for line in parts["conn"]]
    for line in parts["res"]:
        tokens += line_nodes(line)[0]
    last = 0
    for line in parts["cap"] + parts["res"]:
        for token in line_nodes(line)[0]:
            base, _, number = token.rpartition(delimiter)
            if base == name and number.isdigit():
                last = max(last, int(number))
    for token in tokens:
        pin = slice_pin(token)
        if not pin:
            continue
        if pin in joins:
            if joins[pin][0] != name:
                fail("%s: pin %s%s%s lies on two nets" % (top_file, pin[0], delimiter, pin[1]))
            continue
        instance, port = pin
        if port not in slice_port_names:
            fail("%s: net %s meets %s%s%s, which is no port of the slice" % (top_file, name, instance, delimiter, port))
        joins[pin] = (name, last)
        if port in port_net:
            inner = port_net[port]
            renamed[(instance, inner[0])] = (name, last)
            inner_last = 0
            for line in sections(inner[2])["cap"] + sections(inner[2])["res"]:
                for node in line_nodes(line)[0]:
                    base, _, number = node.rpartition(delimiter)
                    if base == inner[0] and number.isdigit():
                        inner_last = max(inner_last, int(number))
            last += inner_last
for instance in instances:
    if not any(pin[0] == instance for pin in joins):
        fail("no net of %s meets a pin of %s" % (top_file, instance))


# A slice node under one instance: a port becomes the instance's pin, an inner node of a joined
# net the top net's node, and any other index moves to the instance's block.
def node_for(instance, token):
    if token in slice_port_names:
        return instance_index[instance] + delimiter + token
    base, _, rest = token.partition(delimiter)
    if (instance, base) in renamed and rest.isdigit():
        net, first = renamed[(instance, base)]
        return "%s%s%d" % (net, delimiter, first + int(rest))
    if base.startswith("*") and base[1:].isdigit():
        return "*%d%s" % (int(base[1:]) + offsets[instance], token[len(base):])
    if rest:
        return instance + divider + token
    fail("%s: node %s is no port" % (slice_file, token))


def slice_lines(instance, lines, section, first):
    result = []
    for number, line in enumerate(lines, first):
        fields = line.split()
        if section == "conn":
            fields[1] = node_for(instance, fields[1])
        else:
            nodes, value = line_nodes(line)
            fields = [str(number)] + [node_for(instance, node) for node in nodes] + [value]
        result.append(" ".join(fields))
    return result


# WRITING
out = open(out_file, "w")


def write_net(name, total, parts):
    out.write("*D_NET %s %.6g\n" % (name, total))
    for title in ("conn", "cap", "res"):
        if parts[title]:
            out.write("*%s\n" % title.upper())
            for line in parts[title]:
                out.write(line + "\n")
    out.write("*END\n\n")


for line in top_header:
    out.write(line + "\n")
if top_names or slice_names:
    out.write("\n*NAME_MAP\n")
for index, name in top_names.items():
    out.write("%s %s\n" % (index, name))
for instance in instances:
    for index, name in slice_names.items():
        out.write("*%d %s%s%s\n" % (int(index[1:]) + offsets[instance], instance, divider, name))
if top_ports:
    out.write("\n*PORTS\n")
for line in top_ports:
    out.write(line + "\n")
out.write("\n")

# The pin leaves the connections, since it is no leaf of the flat design, but its node stays.
net_pins = {}
for pin, (net, first) in joins.items():
    net_pins.setdefault(net, []).append(pin)
joined_nets = 0
for name, total, lines in top_nets:
    parts = sections(lines)
    pins = net_pins.get(name, [])
    if pins:
        parts["conn"] = [line for line in parts["conn"] if not slice_pin(line.split()[1])]
        joined_nets += 1
    for instance, port in pins:
        if port not in port_net:
            continue
        inside = sections(port_net[port][2])
        parts["conn"] += slice_lines(instance, [line for line in inside["conn"] if not line.startswith("*P ")], "conn", 0)
        for title in ("cap", "res"):
            parts[title] += slice_lines(instance, inside[title], title, len(parts[title]) + 1)
        total += port_net[port][1]
    write_net(name, total, parts)

# SLICE NETS
# Every other net of each instance, and a port's net where no top net meets the pin.
slice_count = 0
for instance in instances:
    for name, total, lines in slice_nets:
        if (instance, name) in renamed:
            continue
        parts = sections(lines)
        parts["conn"] = [line for line in parts["conn"] if not line.startswith("*P ")]
        for title in ("conn", "cap", "res"):
            parts[title] = slice_lines(instance, parts[title], title, 1)
        write_net(node_for(instance, name), total, parts)
        slice_count += 1
out.close()
print("flat_join.py: %d top nets, %d of them joined at %d slice pins; %d slice nets over %d instances"
      % (len(top_nets), joined_nets, len(joins), slice_count, len(instances)))
