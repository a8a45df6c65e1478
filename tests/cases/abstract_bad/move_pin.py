#!/usr/bin/env python3
"""Copy of a LEF with the first rectangle of one pin moved 0.48 um east."""
import sys

source, target, name = sys.argv[1:4]
inside = False
moved = False
lines = []
for line in open(source):
    words = line.split()
    if words[:2] == ["PIN", name]:
        inside = True
    elif inside and not moved and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        line = f"        RECT  {x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;\n"
        moved = True
    lines.append(line)
if not moved:
    sys.exit(f"pin {name} not found in {source}")
open(target, "w").writelines(lines)
