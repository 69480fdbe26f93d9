#!/usr/bin/env python3
import re
import sys

# Two flops of different chains, as (chain, position from scan_in)
FIRST = (1, 100)
SECOND = (6, 300)


def chain_flops(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip().replace("\\", ""))
    return chains


def scan_input(text, name):
    pattern = r"\s\\?" + re.escape(name) + r"\s+\("
    found = re.search(pattern, text)
    if found is None:
        sys.exit(f"swap_scan_inputs: no instance {name}")
    end = text.index(";", found.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, found.end(), end)
    if pin is None:
        sys.exit(f"swap_scan_inputs: {name} has no SI connection")
    return pin.start(1), pin.end(1), pin.group(1)


# The SI nets of the two flops are exchanged, so the tail of each chain is fed from the head of
# the other, and both chains change length.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_scan_inputs.py NETLIST CHAIN_FILE BROKEN_NETLIST")
    netlist, chain_file, broken = sys.argv[1:]
    chains = chain_flops(chain_file)
    names = [chains[chain][position] for chain, position in (FIRST, SECOND)]
    text = open(netlist).read()
    first, second = (scan_input(text, name) for name in names)
    for (start, end, _), (_, _, net) in sorted([(first, second), (second, first)], reverse=True):
        text = text[:start] + net + text[end:]
    open(broken, "w").write(text)
    print(f"swap_scan_inputs: SI of {names[0]} ({first[2]}) and {names[1]} ({second[2]}) exchanged")


main()
