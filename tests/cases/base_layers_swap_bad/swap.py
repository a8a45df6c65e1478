#!/usr/bin/env python3
"""Copy of a layout's DEF with the master of one component replaced by another standard cell of the same
width, which leaves the placement legal and changes only the cell's own layout."""
import os
import re
import subprocess
import sys


def cell_widths():
    lef = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs $cell_lef\n",
                         capture_output=True, text=True, check=True).stdout.strip()
    widths = {}
    with open(lef) as channel:
        text = channel.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            widths[match.group(1)] = float(size.group(1))
    return lef, widths


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap.py SOURCE.def TARGET.def INSTANCE MASTER")
    source, target, instance, master = sys.argv[1:]
    lef, widths = cell_widths()
    if master not in widths:
        sys.exit(f"{lef} has no cell {master}")

    component = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$", re.S)
    swapped = []
    inside = False
    # written under another name first, so that a stopped run leaves no DEF behind
    partial = target + ".partial"
    with open(source) as reader, open(partial, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = component.match(line)
                if match and match.group(2) == instance:
                    old = match.group(4)
                    if old not in widths:
                        os.remove(partial)
                        sys.exit(f"{instance} is {old}, which {lef} does not hold")
                    if old == master or abs(widths[old] - widths[master]) > 1e-6:
                        os.remove(partial)
                        sys.exit(f"{instance} is {old}, {widths[old]} um wide, and {master} is {widths[master]} um wide")
                    line = match.expand(r"\g<1>\g<2>\g<3>") + master + match.group(5)
                    swapped.append(old)
            writer.write(line)
    if len(swapped) != 1:
        os.remove(partial)
        sys.exit(f"{source} has {len(swapped)} components named {instance}")
    os.replace(partial, target)
    print(f"{instance}: {swapped[0]} replaced by {master}, both {widths[master]:.2f} um wide")


main()
