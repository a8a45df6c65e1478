#!/usr/bin/env python3
"""Nets whose wiring the ECO changed, against the release's routed DEF.

usage: eco_touched.py START.def FINAL.def REROUTED.txt > TOUCHED.txt

REROUTED.txt lists the nets whose wires the ECO stage removed because their pins changed. Every
other net whose wiring differs was moved by the router to make room, and is listed as touched.
"""

import re
import sys

NET = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)


def wiring(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for match in NET.finditer(text, start, end):
        name, body = match.groups()
        cut = body.find("+ ROUTED")
        nets[name] = " ".join(body[cut:].split()) if cut >= 0 else ""
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before = wiring(sys.argv[1])
    after = wiring(sys.argv[2])
    rerouted = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    touched = [name for name in changed if name not in rerouted]
    print(f"nets with changed wiring: {len(changed)}")
    print(f"  of which the stage rerouted for changed pins: {len(changed) - len(touched)}")
    print(f"  of which the router moved to make room: {len(touched)}")
    print(f"nets removed: {len(removed)}")
    for name in touched:
        print(f"touched {name}")


if __name__ == "__main__":
    main()
