#!/usr/bin/env python3
"""Copy a synthesized netlist with one register's input changed behind a decode of 16 registers.

The register is the first plain register, by instance name, whose D pin has a net of its own. Its D
becomes the old value XOR the AND of 16 other registers' outputs, a change that random values reach
once in 65,536, so that only the cone comparison's solver finds it. The lines that the comparison
must print are written to the third file.
"""
import re
import sys

INSTANCE = re.compile(r"^  (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
WIDTH = 16


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: add_decode.py NETLIST_IN NETLIST_OUT EXPECTED_OUT")
    text = open(sys.argv[1]).read()
    registers = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if not cell.startswith("sg13g2_dfrbp"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        registers.append((name.strip(), connections, match))
    registers.sort(key=lambda register: register[0])
    if len(registers) < WIDTH + 1:
        sys.exit("the netlist has too few registers")
    target, connections, match = registers[0]
    outputs = [register[1]["Q"] for register in registers[1:] if register[1].get("Q")][:WIDTH]
    data = connections["D"]

    # the decode as a tree of AND2 gates, then an XOR2 into the register's input
    cells = []
    wires = []
    level = outputs
    count = 0
    while len(level) > 1:
        following = []
        for first, second in zip(level[0::2], level[1::2]):
            net = f"rare_decode_{count}"
            wires.append(net)
            cells.append(f"  sg13g2_and2_1 rare_and_{count} (\n    .A({first}),\n    .B({second}),\n    .X({net})\n  );\n")
            following.append(net)
            count += 1
        level = following
    wires.append("rare_data")
    cells.append(f"  sg13g2_xor2_1 rare_xor (\n    .A({data}),\n    .B({level[0]}),\n    .X(rare_data)\n  );\n")
    start, end = match.span(3)
    pins = re.sub(r"\.D\(\s*[^()]*\)", ".D(rare_data)", text[start:end], count=1)
    text = text[:start] + pins + text[end:]
    declarations = "".join(f"  wire {net};\n" for net in wires)
    body = text.index(");") + 2
    text = text[:body] + "\n" + declarations + text[body:]
    text = text.replace("\nendmodule", "\n" + "".join(cells) + "endmodule", 1)
    open(sys.argv[2], "w").write(text)
    base = target.lstrip(chr(92)).split("$")[0]
    print(f"{target}/D now changes only where {WIDTH} registers are all 1")
    open(sys.argv[3], "w").write(f"endpoints found changed by the solver: 1\n  changed {base}/D\n")


if __name__ == "__main__":
    main()
