#!/usr/bin/env python3
"""Routing of a metal-only ECO with every other wire held.

usage:
  eco_hold_wires.py hold PATCHED.def CHANGED_NETS.txt SCRATCH.def [--lef TECH.lef]
  eco_hold_wires.py splice PATCHED.def ROUTED_SCRATCH.def CHANGED_NETS.txt OUT.def

hold writes a scratch DEF in which every routed net that CHANGED_NETS.txt does not list is a special
net with the same shapes, which the router takes as fixed, and the listed nets have no wiring.
splice copies the listed nets' wiring from the routed scratch DEF into PATCHED.def.
"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATEMENTS = {"USE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SECTION_ORDER = ["VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS"]

# via orientations as DEF gives them, applied to a point about the via's origin
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def fail(message):
    raise DefError(message)


# files

def read_text(path):
    try:
        with open(path, "rb") as channel:
            return channel.read().decode("latin-1")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write_text(path, pieces):
    with open(path, "wb") as channel:
        for piece in pieces:
            channel.write(piece.encode("latin-1"))


def read_net_list(path):
    names = []
    for line in read_text(path).splitlines():
        name = line.strip()
        if name and not name.startswith("#"):
            if len(name.split()) != 1:
                fail(f"{path}: not one net name: {line!r}")
            if name not in names:
                names.append(name)
    if not names:
        fail(f"{path} lists no net")
    return names


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# DEF sections and entries

class Section:
    def __init__(self, name, head, body, end, count):
        self.name = name
        self.head = head
        self.body = body
        self.end = end
        self.count = count


def find_section(text, name, path):
    heads = list(re.finditer(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;[^\n]*\n", text, re.M))
    if not heads:
        return None
    if len(heads) > 1:
        fail(f"{path}: {len(heads)} {name} sections")
    head = heads[0]
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end())
    if end is None:
        fail(f"{path}: {name} section at line {line_of(text, head.start())} has no END {name}")
    return Section(name, head.start(), head.end(), end.start(), int(head.group(1)))


class Entry:
    def __init__(self, start, stop, tokens, offsets):
        self.start = start
        self.stop = stop
        self.tokens = tokens
        self.offsets = offsets


def entries(text, section, path, keep_offsets=None):
    tokens = []
    offsets = []
    start = None
    count = 0
    for match in TOKEN.finditer(text, section.body, section.end):
        token = match.group()
        if not tokens:
            if token != "-":
                fail(f"{path}: line {line_of(text, match.start())}: expected '-' to begin a {section.name} entry, found {token!r}")
            start = match.start()
        tokens.append(token)
        offsets.append(match.start())
        if token == ";":
            count += 1
            if len(tokens) < 3:
                fail(f"{path}: line {line_of(text, start)}: empty {section.name} entry")
            keep = keep_offsets is None or tokens[1] in keep_offsets
            yield Entry(start, match.end(), tokens, offsets if keep else None)
            tokens = []
            offsets = []
    if tokens:
        fail(f"{path}: line {line_of(text, start)}: {section.name} entry {tokens[1] if len(tokens) > 1 else ''} has no ';'")
    if count != section.count:
        fail(f"{path}: {section.name} says {section.count} entries and holds {count}")


def split_net(tokens, path):
    """Name, connection tokens and '+' statements of a NETS entry, with each statement's first token index."""
    index = 2
    depth = 0
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == "+" and depth == 0:
            break
        index += 1
    if depth != 0:
        fail(f"{path}: net {tokens[1]}: unbalanced parentheses in its connections")
    connections = tokens[2:index]
    statements = []
    for position in range(index, len(tokens) - 1):
        if tokens[position] == "+":
            statements.append([position, []])
        else:
            statements[-1][1].append(tokens[position])
    for position, statement in statements:
        if not statement:
            fail(f"{path}: net {tokens[1]}: '+' without a keyword")
    return tokens[1], connections, statements


def connection_set(name, connections, path):
    pins = set()
    index = 0
    while index < len(connections):
        token = connections[index]
        if token == "MUSTJOIN":
            index += 1
            continue
        if token != "(":
            fail(f"{path}: net {name}: unexpected {token!r} in its connections")
        close = connections.index(")", index) if ")" in connections[index:] else -1
        if close < 0 or close - index < 3:
            fail(f"{path}: net {name}: unreadable connection")
        pins.add((connections[index + 1], connections[index + 2]))
        index = close + 1
    return pins


# regular wiring

def number(token, name, path):
    try:
        return int(token)
    except ValueError:
        fail(f"{path}: net {name}: expected an integer, found {token!r}")


def parse_wiring(statement, name, path):
    """Paths of a regular wiring statement: layer, taper rule and items with '*' resolved."""
    kind = statement[0]
    if kind == "NOSHIELD":
        fail(f"{path}: net {name}: NOSHIELD wiring is not converted")
    raw = []
    for token in statement[1:]:
        if token == "NEW" or not raw:
            raw.append([])
            if token == "NEW":
                continue
        raw[-1].append(token)
    if not raw:
        fail(f"{path}: net {name}: {kind} without a path")
    paths = []
    for tokens in raw:
        if not tokens:
            fail(f"{path}: net {name}: NEW without a path")
        layer = tokens[0]
        index = 1
        taper = None
        if index < len(tokens) and tokens[index] == "TAPER":
            taper = ""
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            taper = tokens[index + 1]
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            fail(f"{path}: net {name}: wire STYLE is not converted")
        items = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                close = tokens.index(")", index) if ")" in tokens[index:] else -1
                values = tokens[index + 1:close]
                if tokens[index] != "(" or close < 0 or len(values) not in (2, 3):
                    fail(f"{path}: net {name}: unreadable point in {' '.join(tokens)}")
                if values[0] == "*" or values[1] == "*":
                    if last is None:
                        fail(f"{path}: net {name}: '*' in the first point of a path")
                x = last[0] if values[0] == "*" else number(values[0], name, path)
                y = last[1] if values[1] == "*" else number(values[1], name, path)
                extension = number(values[2], name, path) if len(values) == 3 else None
                if virtual and extension is not None:
                    fail(f"{path}: net {name}: extension on a VIRTUAL point")
                items.append(("virtual" if virtual else "point", x, y, extension))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                if index + 6 > len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"{path}: net {name}: unreadable RECT in {' '.join(tokens)}")
                if last is None:
                    fail(f"{path}: net {name}: RECT before the first point")
                items.append(("rect",) + tuple(number(value, name, path) for value in tokens[index + 2:index + 6]))
                index += 7
            elif token == "MASK":
                fail(f"{path}: net {name}: MASK in wiring is not converted")
            elif token in (")", "NEW", "+", ";") or token.lstrip("-").isdigit():
                fail(f"{path}: net {name}: unexpected {token!r} in {' '.join(tokens)}")
            else:
                if last is None:
                    fail(f"{path}: net {name}: via {token} before the first point")
                orient = "N"
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    fail(f"{path}: net {name}: via arrays (DO) are not converted")
                items.append(("via", token, orient))
                index += 1
        if not items or items[0][0] != "point":
            fail(f"{path}: net {name}: path without a starting point: {' '.join(tokens)}")
        paths.append((layer, taper, items))
    return kind, paths


# technology

def lef_tokens(path):
    text = read_text(path)
    text = re.sub(r"#[^\n]*", "", text)
    return TOKEN.findall(text)


def read_technology(path, units):
    tokens = lef_tokens(path)
    layers = {}
    order = []
    vias = {}
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            name = tokens[index + 1] if keyword not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else keyword
            start = index + (2 if name != keyword else 1)
            stop = start
            while stop + 1 < len(tokens) and not (tokens[stop].upper() == "END" and tokens[stop + 1] == name):
                stop += 1
            if stop + 1 >= len(tokens):
                fail(f"{path}: {keyword} {name} has no END")
            body = tokens[start:stop]
            if keyword == "LAYER":
                layers[name] = read_layer(name, body, units, path)
                order.append(name)
            elif keyword == "VIA":
                vias[name] = read_lef_via(name, body, units, path)
            index = stop + 2
        elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    for position, name in enumerate(order):
        layers[name]["order"] = position
    return layers, vias


def statements_of(body):
    statement = []
    for token in body:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def to_units(value, units, path):
    try:
        return round(float(value) * units)
    except ValueError:
        fail(f"{path}: expected a number, found {value!r}")


def read_layer(name, body, units, path):
    layer = {"type": None, "width": None, "spacing": None}
    spacings = []
    for statement in statements_of(body):
        keyword = statement[0].upper()
        if keyword == "TYPE":
            layer["type"] = statement[1].upper()
        elif keyword == "WIDTH" and len(statement) == 2:
            layer["width"] = to_units(statement[1], units, path)
        elif keyword == "SPACING":
            spacings.append(to_units(statement[1], units, path))
        elif keyword == "SPACINGTABLE" and len(statement) > 1 and statement[1].upper() == "PARALLELRUNLENGTH":
            lengths = 0
            position = 2
            while position < len(statement) and statement[position].upper() != "WIDTH":
                lengths += 1
                position += 1
            while position < len(statement) and statement[position].upper() == "WIDTH":
                spacings.extend(to_units(value, units, path) for value in statement[position + 2:position + 2 + lengths])
                position += 2 + lengths
    if spacings:
        layer["spacing"] = min(spacings)
    return layer


def read_lef_via(name, body, units, path):
    shapes = []
    layer = None
    for statement in statements_of(body):
        keyword = statement[0].upper()
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            values = [value for value in statement[1:] if value.upper() != "MASK"]
            if len(values) != 4 or layer is None:
                return {"error": f"unreadable RECT in LEF via {name}"}
            x1, y1, x2, y2 = (to_units(value, units, path) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("POLYGON", "VIARULE"):
            return {"error": f"LEF via {name} uses {keyword}, which is not converted"}
    return {"shapes": shapes}


def read_def_vias(text, section, path):
    vias = {}
    if section is None:
        return vias
    for entry in entries(text, section, path):
        tokens = entry.tokens
        name = tokens[1]
        fields = {}
        rects = []
        index = 2
        while index < len(tokens) - 1:
            if tokens[index] != "+":
                fail(f"{path}: via {name}: unexpected {tokens[index]!r}")
            keyword = tokens[index + 1]
            stop = index + 2
            while stop < len(tokens) - 1 and tokens[stop] != "+":
                stop += 1
            values = tokens[index + 2:stop]
            if keyword == "RECT":
                values = [value for value in values if value not in ("(", ")")]
                if values[1] == "+":
                    fail(f"{path}: via {name}: masked RECT is not converted")
                layer, x1, y1, x2, y2 = values[0], *(number(value, name, path) for value in values[1:5])
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                fields[keyword] = values
            index = stop
        vias[name] = {"tokens": tokens, "fields": fields, "rects": rects, "text": text[entry.start:entry.stop]}
    return vias


def rule_via_shapes(name, fields, path):
    """Metal and cut shapes of a via that a DEF VIAS entry generates from a via rule."""
    if "POLYGON" in fields or "PATTERN" in fields:
        fail(f"{path}: via {name} uses POLYGON or PATTERN, which is not converted")
    try:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        fail(f"{path}: via {name}: unreadable via rule parameters")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        shapes.append((layer, left - enclosure_x + shift_x, low - enclosure_y + shift_y,
                       left + width + enclosure_x + shift_x, low + height + enclosure_y + shift_y))
    return shapes


class Technology:
    def __init__(self, lef_path, text, vias_section, rules_section, path, units):
        self.layers, lef_vias = read_technology(lef_path, units)
        self.lef_vias = lef_vias
        self.def_vias = read_def_vias(text, vias_section, path)
        self.rules = read_rules(text, rules_section, path)
        self.path = path
        self.via_cache = {}

    def width(self, layer, rule, name):
        if layer not in self.layers or self.layers[layer]["type"] != "ROUTING":
            fail(f"{self.path}: net {name}: {layer} is no routing layer of the technology LEF")
        if rule:
            if rule not in self.rules:
                fail(f"{self.path}: net {name}: no non-default rule {rule} in the DEF")
            entry = self.rules[rule].get(layer)
            if entry:
                if entry.get("wireext") is not None:
                    fail(f"{self.path}: non-default rule {rule} gives WIREEXT on {layer}, which is not converted")
                return entry["width"]
        width = self.layers[layer]["width"]
        if width is None:
            fail(f"{self.path}: layer {layer} has no WIDTH in the technology LEF")
        return width

    def extra_spacing(self, layer, rule):
        if not rule or rule not in self.rules:
            return 0
        entry = self.rules[rule].get(layer)
        if not entry or entry.get("spacing") is None:
            return 0
        minimum = self.layers[layer]["spacing"]
        if minimum is None:
            fail(f"{self.path}: layer {layer} has no spacing in the technology LEF")
        return max(0, entry["spacing"] - minimum)

    def via(self, name):
        if name in self.via_cache:
            return self.via_cache[name]
        if name in self.def_vias:
            via = self.def_vias[name]
            shapes = via["rects"] if via["rects"] else rule_via_shapes(name, via["fields"], self.path)
        elif name in self.lef_vias:
            via = self.lef_vias[name]
            if "error" in via:
                fail(f"{self.path}: {via['error']}")
            shapes = via["shapes"]
        else:
            fail(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")
        metals = sorted({shape[0] for shape in shapes if self.layers.get(shape[0], {}).get("type") == "ROUTING"},
                        key=lambda layer: self.layers[layer]["order"])
        if len(metals) != 2:
            fail(f"{self.path}: via {name} does not join two routing layers")
        result = {"shapes": shapes, "bottom": metals[0], "top": metals[1]}
        self.via_cache[name] = result
        return result


def read_rules(text, section, path):
    rules = {}
    if section is None:
        return rules
    for entry in entries(text, section, path):
        tokens = entry.tokens
        layers = {}
        index = 2
        while index < len(tokens) - 1:
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                values = {"width": None, "spacing": None, "wireext": None}
                index += 3
                while index < len(tokens) - 1 and tokens[index] != "+":
                    keyword = tokens[index]
                    if keyword in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                        values[keyword.lower()] = number(tokens[index + 1], tokens[1], path)
                        index += 2
                    else:
                        fail(f"{path}: non-default rule {tokens[1]}: unexpected {keyword!r}")
                layers[layer] = values
            else:
                index += 1
        rules[tokens[1]] = layers
    return rules


# special wiring of a held net

class Holder:
    def __init__(self, technology):
        self.technology = technology
        self.new_vias = {}
        self.counts = {"nets": 0, "segments": 0, "vias": 0, "rects": 0, "widened": 0}

    def via_name(self, name, orient):
        if orient == "N":
            return name
        # the reader takes no orientation on a special via, so a rotated copy is defined instead
        held = f"{name}_held_{orient}"
        if held not in self.new_vias:
            transform = ORIENTS[orient]
            rects = []
            for layer, x1, y1, x2, y2 in self.technology.via(name)["shapes"]:
                ax, ay = transform(x1, y1)
                bx, by = transform(x2, y2)
                rects.append(f"+ RECT {layer} ( {min(ax, bx)} {min(ay, by)} ) ( {max(ax, bx)} {max(ay, by)} )")
            self.new_vias[held] = f"    - {held} " + " ".join(rects) + " ;\n"
        return held

    def convert(self, name, statements, rule, path):
        wires = []
        for position, statement in statements:
            if statement[0] not in WIRING:
                continue
            kind, paths = parse_wiring(statement, name, path)
            segments = []
            rects = []
            for layer, taper, items in paths:
                self.convert_path(name, layer, taper, items, rule, segments, rects, path)
            text = f"+ {kind}"
            if segments:
                text += " " + "\n      NEW ".join(segments)
            for layer, x1, y1, x2, y2 in (piece for rect in rects for piece in even_pieces(rect, name, path)):
                text += f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
            wires.append(text)
        self.counts["nets"] += 1
        return wires

    def convert_path(self, name, layer, taper, items, rule, segments, rects, path):
        technology = self.technology
        path_rule = rule if taper is None else (taper or None)
        previous = None
        for item in items:
            kind = item[0]
            if kind == "point":
                point = item[1:]
                if previous is not None:
                    self.segment(name, layer, path_rule, previous, point, segments, rects, path)
                previous = point
            elif kind == "virtual":
                previous = (item[1], item[2], None)
            elif kind == "rect":
                x, y = previous[:2]
                _, dx1, dy1, dx2, dy2 = item
                box = (layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
                rects.append(self.widen(box, path_rule))
                self.counts["rects"] += 1
            else:
                _, via, orient = item
                x, y = previous[:2]
                geometry = technology.via(via)
                if layer == geometry["bottom"]:
                    next_layer = geometry["top"]
                elif layer == geometry["top"]:
                    next_layer = geometry["bottom"]
                else:
                    fail(f"{path}: net {name}: via {via} at ( {x} {y} ) does not touch {layer}")
                segments.append(f"{geometry['bottom']} 0 ( {x} {y} ) {self.via_name(via, orient)}")
                self.counts["vias"] += 1
                transform = ORIENTS[orient]
                for shape_layer, x1, y1, x2, y2 in geometry["shapes"]:
                    extra = technology.extra_spacing(shape_layer, path_rule) if shape_layer in technology.layers else 0
                    if extra:
                        ax, ay = transform(x1, y1)
                        bx, by = transform(x2, y2)
                        rects.append((shape_layer, x + min(ax, bx) - extra, y + min(ay, by) - extra,
                                      x + max(ax, bx) + extra, y + max(ay, by) + extra))
                        self.counts["widened"] += 1
                layer = next_layer

    def segment(self, name, layer, rule, start, end, segments, rects, path):
        width = self.technology.width(layer, rule, name)
        if width % 2:
            fail(f"{path}: net {name}: odd wire width {width} on {layer}, whose default extension is no whole unit")
        x1, y1, e1 = start
        x2, y2, e2 = end
        e1 = width // 2 if e1 is None else e1
        e2 = width // 2 if e2 is None else e2
        extra = self.technology.extra_spacing(layer, rule)
        if extra:
            self.counts["widened"] += 1
        if x1 != x2 and y1 != y2:
            fail(f"{path}: net {name}: diagonal segment ( {x1} {y1} ) ( {x2} {y2} ) on {layer}")
        if (x1, y1) == (x2, y2):
            # a zero-length wire is the square of its width, which only a rectangle can carry
            if e1 != width // 2 or e2 != width // 2:
                fail(f"{path}: net {name}: zero-length segment at ( {x1} {y1} ) with an explicit extension")
            half = width // 2 + extra
            rects.append((layer, x1 - half, y1 - half, x1 + half, y1 + half))
        else:
            segments.append(f"{layer} {width + 2 * extra} ( {x1} {y1} {e1 + extra} ) ( {x2} {y2} {e2 + extra} )")
        self.counts["segments"] += 1

    def widen(self, box, rule):
        layer, x1, y1, x2, y2 = box
        extra = self.technology.extra_spacing(layer, rule) if layer in self.technology.layers else 0
        if extra:
            self.counts["widened"] += 1
        return (layer, x1 - extra, y1 - extra, x2 + extra, y2 + extra)


def even_pieces(rect, name, path):
    """A rectangle as special wiring, which the reader takes only with one side of even length."""
    layer, x1, y1, x2, y2 = rect
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [rect]
    # two overlapping pieces one unit shorter cover the same area
    if x2 - x1 > 1:
        return [(layer, x1, y1, x2 - 1, y2), (layer, x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(layer, x1, y1, x2, y2 - 1), (layer, x1, y1 + 1, x2, y2)]
    fail(f"{path}: net {name}: a patch of one unit square on {layer} cannot be held")


def units_of(text, path):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS statement")
    return int(match.group(1))


def rewrite_head(text, section, count):
    old = text[section.head:section.body]
    return re.sub(r"\d+", str(count), old, count=1)


def hold(arguments):
    path = arguments.patched
    text = read_text(path)
    changed = read_net_list(arguments.changed)
    listed = set(changed)
    units = units_of(text, path)
    lef = arguments.lef
    if lef is None:
        if "FLOW_HOME" not in os.environ:
            fail("no technology LEF: give --lef or set FLOW_HOME")
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    nets_section = find_section(text, "NETS", path)
    if nets_section is None:
        fail(f"{path}: no NETS section")
    special_section = find_section(text, "SPECIALNETS", path)
    vias_section = find_section(text, "VIAS", path)
    technology = Technology(lef, text, vias_section, find_section(text, "NONDEFAULTRULES", path), path, units)
    holder = Holder(technology)

    if special_section is not None:
        for entry in entries(text, special_section, path):
            if entry.tokens[1] in listed:
                fail(f"{path}: listed net {entry.tokens[1]} is a special net")

    # the nets, held or cleared
    kept = []
    held = []
    found = set()
    for entry in entries(text, nets_section, path):
        name, connections, statements = split_net(entry.tokens, path)
        wiring = [statement for statement in statements if statement[1][0] in WIRING]
        others = [statement for position, statement in statements if statement[0] not in WIRING]
        if name in listed:
            found.add(name)
            if not wiring:
                kept.append(text[entry.start:entry.stop])
                continue
            parts = ["    -", name] + connections + ["+ " + " ".join(statement) for statement in others]
            kept.append(" ".join(parts) + " ;")
            continue
        if not wiring:
            kept.append(text[entry.start:entry.stop])
            continue
        rule = None
        properties = []
        for statement in others:
            keyword = statement[0]
            if keyword == "NONDEFAULTRULE":
                rule = statement[1]
            elif keyword in SPECIAL_STATEMENTS:
                properties.append("+ " + " ".join(statement))
            else:
                fail(f"{path}: net {name}: + {keyword} has no special-net form")
        wires = holder.convert(name, statements, rule, path)
        head = " ".join(["    -", name] + connections + properties)
        held.append(head + "\n      " + "\n      ".join(wires) + " ;\n")
    missing = [name for name in changed if name not in found]
    if missing:
        fail(f"{path}: listed nets not in NETS: {' '.join(missing[:10])}")

    # scratch DEF, with the sections in their places
    pieces = []
    cursor = 0
    if holder.new_vias:
        if vias_section is None:
            anchor = next_section_start(text, path, after="VIAS")
            pieces += [text[:anchor], f"VIAS {len(holder.new_vias)} ;\n", *holder.new_vias.values(), "END VIAS\n"]
            cursor = anchor
        else:
            pieces += [text[:vias_section.head], rewrite_head(text, vias_section, vias_section.count + len(holder.new_vias)),
                       text[vias_section.body:vias_section.end], *holder.new_vias.values()]
            cursor = vias_section.end
    special_count = len(held) + (special_section.count if special_section else 0)
    if special_section is None:
        pieces += [text[cursor:nets_section.head], f"SPECIALNETS {special_count} ;\n", *held, "END SPECIALNETS\n"]
    else:
        pieces += [text[cursor:special_section.head], rewrite_head(text, special_section, special_count),
                   text[special_section.body:special_section.end], *held, text[special_section.end:nets_section.head]]
    pieces += [rewrite_head(text, nets_section, len(kept))]
    pieces += [entry + "\n" for entry in kept]
    pieces.append(text[nets_section.end:])
    write_text(arguments.scratch, pieces)

    counts = holder.counts
    print(f"held nets: {counts['nets']}")
    print(f"held segments: {counts['segments']}, vias: {counts['vias']}, patches: {counts['rects']}")
    print(f"shapes widened for non-default spacing: {counts['widened']}")
    print(f"rotated vias defined: {len(holder.new_vias)}")
    print(f"listed nets left to route: {len(changed)}")


def next_section_start(text, path, after):
    names = SECTION_ORDER[SECTION_ORDER.index(after) + 1:] + ["PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                                                               "SPECIALNETS", "NETS"]
    starts = [section.head for section in (find_section(text, name, path) for name in names) if section]
    if not starts:
        fail(f"{path}: no section to place VIAS before")
    return min(starts)


# splice

def wiring_text(text, entry, statements):
    """Source text of each wiring statement of an entry, from its '+' to the next '+' or the ';'."""
    positions = [position for position, statement in statements] + [len(entry.tokens) - 1]
    spans = []
    for index, (position, statement) in enumerate(statements):
        if statement[0] in WIRING:
            start = entry.offsets[position]
            stop = entry.offsets[positions[index + 1]]
            spans.append((start, stop))
    return spans


def splice(arguments):
    changed = read_net_list(arguments.changed)
    wanted = set(changed)
    patched_path = arguments.patched
    scratch_path = arguments.routed
    patched = read_text(patched_path)
    scratch = read_text(scratch_path)

    # new wiring
    scratch_nets = find_section(scratch, "NETS", scratch_path)
    if scratch_nets is None:
        fail(f"{scratch_path}: no NETS section")
    scratch_special = find_section(scratch, "SPECIALNETS", scratch_path)
    if scratch_special is not None:
        for entry in entries(scratch, scratch_special, scratch_path, keep_offsets=set()):
            if entry.tokens[1] in wanted:
                fail(f"{scratch_path}: listed net {entry.tokens[1]} is a special net there, not routed")
    routed = {}
    for entry in entries(scratch, scratch_nets, scratch_path, keep_offsets=wanted):
        if entry.tokens[1] not in wanted:
            continue
        name, connections, statements = split_net(entry.tokens, scratch_path)
        spans = wiring_text(scratch, entry, statements)
        # a net left with one pin, such as the old input net of a moved endpoint, needs no wire
        if not spans and len(connection_set(name, connections, scratch_path)) > 1:
            fail(f"{scratch_path}: listed net {name} is left unrouted")
        vias = set()
        for position, statement in statements:
            if statement[0] in WIRING:
                kind, paths = parse_wiring(statement, name, scratch_path)
                for layer, taper, items in paths:
                    vias.update(item[1] for item in items if item[0] == "via")
        wires = [scratch[start:stop].rstrip() for start, stop in spans]
        routed[name] = (connection_set(name, connections, scratch_path), wires, vias)
    missing = [name for name in changed if name not in routed]
    if missing:
        fail(f"{scratch_path}: listed nets not in NETS: {' '.join(missing[:10])}")

    # the patched entries that take it
    patched_nets = find_section(patched, "NETS", patched_path)
    if patched_nets is None:
        fail(f"{patched_path}: no NETS section")
    replacements = []
    found = set()
    for entry in entries(patched, patched_nets, patched_path, keep_offsets=wanted):
        if entry.tokens[1] not in wanted:
            continue
        name, connections, statements = split_net(entry.tokens, patched_path)
        pins, wires, vias = routed[name]
        if connection_set(name, connections, patched_path) != pins:
            fail(f"net {name} connects other pins in {scratch_path} than in {patched_path}")
        found.add(name)
        spans = wiring_text(patched, entry, statements)
        body = ""
        cursor = entry.start
        for start, stop in spans:
            body += patched[cursor:start]
            cursor = stop
        close = entry.offsets[-1]
        body = (body + patched[cursor:close]).rstrip()
        replacements.append((entry.start, close, body + "\n      " + "\n      ".join(wires) + " "))
    missing = [name for name in changed if name not in found]
    if missing:
        fail(f"{patched_path}: listed nets not in NETS: {' '.join(missing[:10])}")

    # via definitions that the new wiring needs
    patched_vias_section = find_section(patched, "VIAS", patched_path)
    patched_vias = read_def_vias(patched, patched_vias_section, patched_path)
    scratch_vias = read_def_vias(scratch, find_section(scratch, "VIAS", scratch_path), scratch_path)
    used = set()
    for name in changed:
        used |= routed[name][2]
    added = []
    for via in sorted(used):
        if via not in scratch_vias:
            continue
        if via in patched_vias:
            if patched_vias[via]["tokens"] != scratch_vias[via]["tokens"]:
                fail(f"via {via} is defined differently in {patched_path} and {scratch_path}")
            continue
        added.append("    " + " ".join(scratch_vias[via]["tokens"]) + "\n")
    if added:
        if patched_vias_section is None:
            anchor = next_section_start(patched, patched_path, after="VIAS")
            replacements.append((anchor, anchor, f"VIAS {len(added)} ;\n" + "".join(added) + "END VIAS\n"))
        else:
            replacements.append((patched_vias_section.head, patched_vias_section.body,
                                 rewrite_head(patched, patched_vias_section, patched_vias_section.count + len(added))))
            replacements.append((patched_vias_section.end, patched_vias_section.end, "".join(added)))

    pieces = []
    cursor = 0
    for start, stop, replacement in sorted(replacements):
        pieces += [patched[cursor:start], replacement]
        cursor = stop
    pieces.append(patched[cursor:])
    write_text(arguments.out, pieces)
    print(f"nets spliced: {len(changed)}")
    print(f"via definitions added: {len(added)}")


def main():
    parser = argparse.ArgumentParser(description="Hold routed nets as special wiring for an ECO route, and splice the result.")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("scratch")
    hold_parser.add_argument("--lef", help="technology LEF; the IHP platform's of FLOW_HOME by default")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        else:
            splice(arguments)
    except DefError as error:
        sys.exit(f"eco_hold_wires {arguments.command}: error: {error}")


if __name__ == "__main__":
    main()
