#!/usr/bin/env python3
"""Spare cells whose output pin lies under another net's wiring in the release layout.

usage: eco_spare_access.py RELEASE.def CELL.lef TECH.lef SETTINGS.tcl BLOCKED.txt

A spare's inputs are reached by its tie nets, which a change that uses the spare routes again, but
its output is open, so the router never kept a way to it. Where no Via1 can land on the output's
Metal1 shapes with its Metal2 pad at the Metal2 spacing from every other net's Metal2 and clear of
their Via1 cuts, the router of the change finds no access point while every other wire is held, and
the mapping must take another spare. The group's own tie nets are not counted, since they are routed
again with the change.
"""

import re
import sys

import eco_hold_wires as wires

CHECKED_LAYERS = ("Metal2", "Via1")
BIN = 10000


def cell_outputs(path, masters):
    text = open(path).read()
    cells = {}
    for master in masters:
        block = re.search(rf"^MACRO {master}\b(.*?)^END {master}\b", text, re.M | re.S)
        if not block:
            raise SystemExit(f"{path}: no macro {master}")
        body = block.group(1)
        width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body).groups())
        rects = []
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
            if not re.search(r"DIRECTION OUTPUT", pin_body):
                continue
            layer = None
            for line in pin_body.splitlines():
                match = re.match(r"\s*LAYER (\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+)", line)
                if match and layer == "Metal1":
                    rects.append((pin, *(float(v) for v in match.groups())))
        if not rects:
            raise SystemExit(f"{path}: {master} has no output pin on Metal1")
        cells[master] = (width, height, rects)
    return cells


def placed(rect, x, y, orient, width, height, units):
    pin, x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FS", "FN"):
        raise SystemExit(f"spare orientation {orient} is not handled")
    return (pin, x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))


def net_shapes(text, path, technology, holder, entry):
    name, connections, statements = wires.split_net(entry.tokens, path)
    rule = None
    for position, statement in statements:
        if statement[0] == "NONDEFAULTRULE":
            rule = statement[1]
    shapes = []
    for position, statement in statements:
        if statement[0] not in wires.WIRING:
            continue
        kind, paths = wires.parse_wiring(statement, name, path)
        for layer, taper, items in paths:
            previous = None
            for item in items:
                if item[0] == "point":
                    point = item[1:]
                    if previous is not None and layer in CHECKED_LAYERS:
                        width = technology.width(layer, rule if taper is None else (taper or None), name)
                        (x1, y1, e1), (x2, y2, e2) = previous, point
                        e1 = width // 2 if e1 is None else e1
                        e2 = width // 2 if e2 is None else e2
                        if x1 == x2:
                            shapes.append((layer, x1 - width // 2, min(y1, y2) - (e1 if y1 < y2 else e2),
                                           x1 + width // 2, max(y1, y2) + (e2 if y1 < y2 else e1)))
                        else:
                            shapes.append((layer, min(x1, x2) - (e1 if x1 < x2 else e2), y1 - width // 2,
                                           max(x1, x2) + (e2 if x1 < x2 else e1), y1 + width // 2))
                    previous = point
                elif item[0] == "virtual":
                    previous = (item[1], item[2], None)
                elif item[0] == "rect":
                    if layer in CHECKED_LAYERS:
                        x, y = previous[:2]
                        shapes.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
                else:
                    via = technology.via(item[1])
                    x, y = previous[:2]
                    transform = wires.ORIENTS[item[2]]
                    for shape_layer, x1, y1, x2, y2 in via["shapes"]:
                        if shape_layer not in CHECKED_LAYERS:
                            continue
                        ax, ay = transform(x1, y1)
                        bx, by = transform(x2, y2)
                        shapes.append((shape_layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                    layer = via["top"] if layer == via["bottom"] else via["bottom"]
    return name, shapes


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    def_path, cell_lef, tech_lef, settings, out_path = sys.argv[1:]
    text = open(settings).read()
    block = re.search(r"set spare_cells \{(.*?)\}", text, re.S)
    prefix = re.search(r"set spare_prefix (\S+)", text)
    spacing = re.search(r"\n\s*LAYER Metal2\b.*?\n\s*SPACING\s+(\S+)", open(tech_lef).read(), re.S)
    if not block or not prefix or not spacing:
        raise SystemExit("the spare cells, their prefix or the Metal2 spacing can't be read")
    words = block.group(1).split()
    roles = {role: cell for role, cell in zip(words[0::2], words[1::2]) if role not in ("tie_high", "tie_low")}
    prefix = prefix.group(1)

    text = wires.read_text(def_path)
    units = wires.units_of(text, def_path)
    margin = round(float(spacing.group(1)) * units)
    via = re.search(r"\n\s*Via\s+Via1_XY\s.*?\n\s*LAYER Metal2 ;\s*RECT (\S+) (\S+) (\S+) (\S+)", open(tech_lef).read(), re.S | re.I)
    if not via:
        raise SystemExit(f"{tech_lef}: no Via1_XY with a Metal2 shape")
    pad = [round(float(v) * units) for v in via.groups()]
    cells = cell_outputs(cell_lef, set(roles.values()))

    # output pins of the logic spares, binned
    pins = []
    bins = {}
    pattern = re.compile(rf"^\s*- ({re.escape(prefix)}(\d+)_(\w+)) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, group, role, master, x, y, orient in pattern.findall(text):
        if role not in roles:
            continue
        width, height, rects = cells[master]
        # a register's change uses Q alone
        for rect in (rect for rect in rects if role != "register" or rect[0] == "Q"):
            pin, x1, y1, x2, y2 = placed(rect, int(x), int(y), orient, width, height, units)
            index = len(pins)
            pins.append((name, group, pin, x1, y1, x2, y2))
            for column in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
                for row in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
                    bins.setdefault((column, row), []).append(index)
    if not pins:
        raise SystemExit(f"{def_path}: no spare cell found")

    vias = wires.find_section(text, "VIAS", def_path) if "\nVIAS " in text else None
    rules = wires.find_section(text, "NONDEFAULTRULES", def_path) if "\nNONDEFAULTRULES " in text else None
    technology = wires.Technology(tech_lef, text, vias, rules, def_path, units)
    holder = wires.Holder(technology)
    near = {}
    for entry in wires.entries(text, wires.find_section(text, "NETS", def_path), def_path):
        name, shapes = net_shapes(text, def_path, technology, holder, entry)
        tie = re.match(rf"{re.escape(prefix)}(\d+)_(high|low)$", name)
        for layer, x1, y1, x2, y2 in shapes:
            seen = set()
            for column in range(x1 // BIN, x2 // BIN + 1):
                for row in range(y1 // BIN, y2 // BIN + 1):
                    for index in bins.get((column, row), []):
                        if index in seen:
                            continue
                        seen.add(index)
                        spare, group, pin, a1, b1, a2, b2 = pins[index]
                        if tie and tie.group(1) == group:
                            continue
                        if x1 < a2 + margin and x2 > a1 - margin and y1 < b2 + margin and y2 > b1 - margin:
                            near.setdefault(spare, []).append((name, layer, x1, y1, x2, y2))
    # A pin is open where a Via1 can land on it with its Metal2 pad at the spacing from every other
    # net's Metal2, tried on a grid of 10 nm over the pin's shapes.
    blocked = {}
    by_spare = {}
    for index, (spare, group, pin, x1, y1, x2, y2) in enumerate(pins):
        by_spare.setdefault(spare, []).append((x1, y1, x2, y2))
    for spare, shapes in near.items():
        metal = [shape for shape in shapes if shape[1] == "Metal2"]
        cuts = [shape for shape in shapes if shape[1] == "Via1"]
        open_pin = False
        for x1, y1, x2, y2 in by_spare[spare]:
            for x in range(x1, x2 + 1, 10):
                for y in range(y1, y2 + 1, 10):
                    box = (x + pad[0], y + pad[1], x + pad[2], y + pad[3])
                    if all(box[0] >= b[4] + margin or box[2] <= b[2] - margin or box[1] >= b[5] + margin or box[3] <= b[3] - margin
                           for b in metal) and all(abs(x - (b[2] + b[4]) // 2) >= 2 * margin or abs(y - (b[3] + b[5]) // 2) >= 2 * margin
                                                   for b in cuts):
                        open_pin = True
                        break
                if open_pin:
                    break
            if open_pin:
                break
        if not open_pin:
            blocked[spare] = sorted({f"{shape[0]} on {shape[1]}" for shape in shapes})
    with open(out_path, "w") as out:
        out.write("# generated by scripts/eco_spare_access.py: spares whose output lies under another net's wiring\n")
        for spare in sorted(blocked):
            out.write(f"{spare}\t{'; '.join(blocked[spare])}\n")
    spares = len({pin[0] for pin in pins})
    print(f"eco spare access: {len(blocked)} of {spares} logic spares have their output under another net's wiring")


if __name__ == "__main__":
    main()
