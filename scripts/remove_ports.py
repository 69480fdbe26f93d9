#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_ports.py NETLIST TOP OUT PORT..")
netlist, top, out, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(netlist).read()

# MODULE OF THE TOP
start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
if not start:
    sys.exit("remove_ports.py: no module %s in %s" % (top, netlist))
end = text.index("endmodule", start.end())
module = text[start.start():end]

# PORT LIST AND DECLARATIONS
header_end = module.index(");") + 2
header = module[:header_end]
body = module[header_end:]
for port in ports:
    pattern = r"(?<![\w\\])%s(?![\w\[])" % re.escape(port)
    if not re.search(pattern, header):
        sys.exit("remove_ports.py: %s is no port of %s" % (port, top))
    header = re.sub(r",\s*" + pattern, "", header, count=1)
    header = re.sub(pattern + r"\s*,", "", header, count=1)
    declaration = r"^(\s*)(?:input|output|inout)(\s[^;]*?)(?<![\w\\])%s\s*;" % re.escape(port)
    body, count = re.subn(declaration, r"\1wire\2%s;" % port, body, count=1, flags=re.M)
    if count != 1:
        sys.exit("remove_ports.py: no declaration of %s" % port)

open(out, "w").write(text[:start.start()] + header + body + text[end:])
