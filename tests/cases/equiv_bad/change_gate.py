#!/usr/bin/env python3
"""Copy a flat netlist with one AND2 gate changed to an OR2.

The gate is the AND2 nearest an output port through logic alone (no flip-flop between), the first by
instance name among those at the least depth, so that a difference shows at the port within a few
cycles of a start and the proof finds it well inside its time budget.
"""
import re
import sys

AND_CELL = re.compile(r"sg13g2_and2_(\d+)$")
FLOP_CELL = re.compile(r"sg13g2_(s?dfr|dll|slgcp|lgcp)")
INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MAX_DEPTH = 12


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: change_gate.py NETLIST_IN NETLIST_OUT")
    text = open(sys.argv[1]).read()

    ports = []
    for high, low, name in OUTPUT_PORT.findall(text):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)
    if not ports:
        sys.exit("the netlist declares no output port")

    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        inputs = [net for pin, net in connections.items() if pin not in OUTPUT_PINS and net]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name.strip(), inputs, match)

    # breadth first from the ports back through logic, stopping at flip-flops, latches and clock gates
    seen = set(ports)
    level = list(ports)
    found = []
    for depth in range(MAX_DEPTH):
        following = []
        for net in level:
            if net not in drivers:
                continue
            cell, name, inputs, match = drivers[net]
            if FLOP_CELL.match(cell):
                continue
            if AND_CELL.match(cell):
                found.append((name, net, match))
            for input_net in inputs:
                if input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
        if found:
            break
        level = following
    if not found:
        sys.exit(f"no AND2 gate lies within {MAX_DEPTH} levels of logic before an output port")
    name, net, match = min(found, key=lambda gate: gate[0])

    cell = match.group(1)
    changed = cell.replace("and2", "or2")
    start = match.start(1)
    text = text[:start] + changed + text[start + len(cell):]
    open(sys.argv[2], "w").write(text)
    print(f"changed {name} from {cell} to {changed}, output {net}, {depth} levels of logic before a port")


if __name__ == "__main__":
    main()
