#!/usr/bin/env python3
"""Two layouts compared by XOR on every layer but the metals and vias, which a metal-only ECO may change."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
SHOWN_BOXES = 3
WRITTEN_POLYGONS = 100000
TEXT_KEY = "text"


class CheckError(Exception):
    pass


def kit_layers(path):
    if not os.path.isfile(path):
        raise CheckError(f"the kit's layer properties {path} are missing")
    entries = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and match:
            entries.append((name, int(match.group(1)), int(match.group(2))))
    names = {}
    for name, layer, datatype in entries:
        names.setdefault((layer, datatype), name)

    # metal and via layer numbers by name
    metals = {}
    for metal in METAL_LAYERS:
        numbers = {layer for name, layer, _ in entries if name.split(".")[0] == metal}
        if len(numbers) != 1:
            raise CheckError(f"{path} gives {metal} {len(numbers) or 'no'} layer numbers")
        metals[numbers.pop()] = metal

    # a base layer on a metal's number would be left out unseen
    for name, layer, datatype in entries:
        if layer in metals and name.split(".")[0] != metals[layer]:
            raise CheckError(f"{path} names layer {layer} both {metals[layer]} and {name} ({layer}/{datatype})")
    return names, metals


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells: " + " ".join(cell.name for cell in tops[:5]))
    return layout, tops[0]


def used_layers(layout, top):
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def text_marks(top, index, store):
    if index is None:
        return db.Region()
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, TEXT_KEY)


def write_difference(difference, output, top, pair):
    layer = output.layer(pair[0], pair[1])
    if difference.count() <= WRITTEN_POLYGONS:
        difference.insert_into(output, top.cell_index(), layer)
        return

    # a layout that differs everywhere would give a file as large as both inputs
    shapes = top.shapes(layer)
    for number, polygon in enumerate(difference.each(), 1):
        shapes.insert(polygon.downcast())
        if number == WRITTEN_POLYGONS:
            break
    print(f"written the first {WRITTEN_POLYGONS} of {difference.count()} differing polygons on {pair[0]}/{pair[1]}")


def micron_box(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--xor", help="GDS for the differing shapes, on their own layers")
    options = parser.parse_args()
    started = time.time()

    names, metals = kit_layers(options.layer_properties)
    print("metal and via layers by the kit's layer properties: "
          + ", ".join(f"{name} {layer}" for layer, name in sorted(metals.items(), key=lambda item: METAL_LAYERS.index(item[1]))))

    layout_a, top_a = read_layout(options.gds_a)
    layout_b, top_b = read_layout(options.gds_b)
    if top_a.name != top_b.name:
        raise CheckError(f"the top cells differ: {top_a.name} in A, {top_b.name} in B")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"the database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")
    dbu = layout_a.dbu
    print(f"read A {options.gds_a} and B {options.gds_b}, top cell {top_a.name}, in {time.time() - started:.1f} s")

    layers_a = used_layers(layout_a, top_a)
    layers_b = used_layers(layout_b, top_b)
    every = sorted(set(layers_a) | set(layers_b))
    left_out = [pair for pair in every if pair[0] in metals]
    base = [pair for pair in every if pair[0] not in metals]
    print("left out: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in left_out))
    if not base:
        raise CheckError("neither layout has a base layer")

    store = db.DeepShapeStore()
    store.threads = options.threads
    output = None
    if options.xor:
        output = db.Layout()
        output.dbu = dbu
        output_top = output.create_cell(top_a.name)

    differing = []
    for pair in base:
        layer_started = time.time()
        label = f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}"
        index_a = layers_a.get(pair)
        index_b = layers_b.get(pair)
        problems = []
        if index_a is None or index_b is None:
            problems.append(f"only in {'B' if index_a is None else 'A'}")

        # polygons, boxes and paths of the flattened top cell, compared hierarchically
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        difference = region_a ^ region_b
        count = difference.count()
        if count:
            boxes = []
            for polygon in difference.each():
                boxes.append(micron_box(polygon.bbox(), dbu))
                if len(boxes) == SHOWN_BOXES:
                    break
            area = difference.area() * dbu * dbu
            problems.append(f"{count} polygons, {area:.3f} um2, within {micron_box(difference.bbox(), dbu)}, "
                            f"first at {' '.join(boxes)}")
            if output is not None:
                write_difference(difference, output, output_top, pair)

        # texts do not reach the mask, but a changed one still marks a changed base layer. Each text becomes a
        # small square that carries its string, so that a renamed text differs too.
        texts_a = text_marks(top_a, index_a, store)
        texts_b = text_marks(top_b, index_b, store)
        only_a = texts_a.not_(texts_b, db.Region.SamePropertiesConstraint)
        only_b = texts_b.not_(texts_a, db.Region.SamePropertiesConstraint)
        if only_a.count() or only_b.count():
            first = next(iter(only_a.each() if only_a.count() else only_b.each()))
            centre = first.bbox().center()
            problems.append(f"{only_a.count()} texts only in A and {only_b.count()} only in B, "
                            f"first '{first.property(TEXT_KEY)}' at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")

        polygons = f"{region_a.count()} and {region_b.count()} polygons, {texts_a.count()} and {texts_b.count()} texts"
        print(f"compared {label}: {polygons}, {'differs' if problems else 'equal'} ({time.time() - layer_started:.1f} s)")
        if problems:
            differing.append(label)
            print(f"FAIL base_layers: {label} differs: " + ", ".join(problems))

    if output is not None:
        output.write(options.xor)
        print(f"wrote the differences to {options.xor}")
    elapsed = time.time() - started
    if differing:
        print(f"FAIL base_layers: {len(differing)} of {len(base)} base layers of {top_a.name} differ "
              f"({', '.join(differing)}), in {elapsed:.1f} s")
        return 1
    print(f"PASS base_layers: {len(base)} base layers of {top_a.name} equal, {len(left_out)} metal and via "
          f"layer/datatypes left out, in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL base_layers: {error}")
        sys.exit(1)
