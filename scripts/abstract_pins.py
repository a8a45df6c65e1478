#!/usr/bin/env python3
"""Outline and pins of a block's LEF abstract, with the checksum of its pin order file, one line each in a fixed
order, so that two releases' abstracts compare line by line."""
import hashlib
import re
import sys


def fail(text):
    print(f"FAIL abstract: {text}", file=sys.stderr)
    sys.exit(1)


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = f"{float(words[1]):.3f} {float(words[3]):.3f}"
        elif keyword == "PIN":
            pin = words[1]
            section = "pin"
            pins[pin] = {"direction": "", "use": "", "shapes": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstruction_layers.add(layer)
        elif keyword == "RECT" and section == "pin":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the rectangle '{line.strip()}'")
            pins[pin]["shapes"].append(f"{layer} " + " ".join(f"{value:.3f}" for value in box))
    if macro is None or size is None:
        fail(f"{path} holds no macro with a size")
    if not pins:
        fail(f"{path} has no pins")
    return macro, size, pins, obstruction_layers


if len(sys.argv) != 3:
    fail("usage: abstract_pins.py LEF PIN_ORDER_CSV")
macro, size, pins, obstruction_layers = read_abstract(sys.argv[1])
try:
    order = open(sys.argv[2], "rb").read()
except OSError as error:
    fail(f"cannot read {sys.argv[2]}: {error.strerror}")
print(f"macro {macro} size {size}")
print(f"pin order sha256 {hashlib.sha256(order).hexdigest()}")
print(f"obstruction layers {' '.join(sorted(obstruction_layers))}")
for name in sorted(pins, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
    pin = pins[name]
    for shape in sorted(pin["shapes"]):
        print(f"pin {name} {pin['direction']} {pin['use'] or 'SIGNAL'} {shape}")
