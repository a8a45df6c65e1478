#!/usr/bin/env python3
"""Copy a synthesized netlist with one AND2 gate made an OR2.

The gate is the first AND2, by instance name, whose output drives the D pin of a register, so
that the cone comparison must report exactly that register's D pin as changed. The lines that the
comparison must print are written to the third file.
"""
import re
import sys

INSTANCE = re.compile(r"^  (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: change_gate.py NETLIST_IN NETLIST_OUT EXPECTED_OUT")
    text = open(sys.argv[1]).read()
    register_inputs = {}
    gates = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if cell.startswith("sg13g2_dfrbp"):
            register_inputs.setdefault(connections.get("D"), []).append(name.strip())
        if re.match(r"sg13g2_and2_\d+$", cell):
            gates.append((name.strip(), connections.get("X"), match))
    for name, output, match in sorted(gates, key=lambda gate: gate[0]):
        if output in register_inputs and len(register_inputs[output]) == 1:
            start, end = match.span(1)
            text = text[:start] + "sg13g2_or2_1" + text[end:]
            open(sys.argv[2], "w").write(text)
            register = register_inputs[output][0]
            print(f"{name} made an OR2, which feeds {register}/D")
            open(sys.argv[3], "w").write(
                f"endpoints with a changed cone: 1\n  changed {register.lstrip(chr(92)).split('$')[0]}/D\n")
            return
    sys.exit("no AND2 gate drives a register's D pin alone")


if __name__ == "__main__":
    main()
