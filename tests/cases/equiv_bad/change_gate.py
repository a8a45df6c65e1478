#!/usr/bin/env python3
"""Copy a flat netlist with one AND2 gate changed to an OR2.

The gate is the first AND2, by instance name, whose output drives the data pin of a flip-flop, so the
change reaches a register on every cycle in which the two inputs differ.
"""
import re
import sys

AND_CELL = re.compile(r"sg13g2_and2_(\d+)$")
FLOP_CELL = re.compile(r"sg13g2_s?dfr")
INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: change_gate.py NETLIST_IN NETLIST_OUT")
    text = open(sys.argv[1]).read()

    flop_data_nets = set()
    gates = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if FLOP_CELL.match(cell) and "D" in connections:
            flop_data_nets.add(connections["D"])
        elif AND_CELL.match(cell):
            gates.append((name.strip(), connections.get("X"), match))

    candidates = sorted((gate for gate in gates if gate[1] in flop_data_nets), key=lambda gate: gate[0])
    if not candidates:
        sys.exit("no AND2 gate drives a flip-flop's data pin")
    name, net, match = candidates[0]

    cell = match.group(1)
    changed = cell.replace("and2", "or2")
    start = match.start(1)
    text = text[:start] + changed + text[start + len(cell):]
    open(sys.argv[2], "w").write(text)
    print(f"changed {name} from {cell} to {changed}, output {net}")


if __name__ == "__main__":
    main()
