import json
import os
import sys

import klayout.db as db


def verdict(name, ok, detail):
    print(f"ITEM {'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


def main():
    gds = os.environ.get("CHECK_GDS", "build/flow/results/6_final.gds")
    tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
    layer_map = os.path.join(tech, "sg13g2.map")
    rules = os.path.join(tech, "drc/rule_decks/sg13g2_tech_default.json")
    for path in (gds, layer_map, rules):
        if not os.path.isfile(path):
            return verdict("top_metal2", False, f"{path} is missing")

    # TopMetal2 drawing and fill layers, by the kit's stream map
    numbers = set()
    with open(layer_map) as stream_map:
        for line in stream_map:
            words = line.split()
            if len(words) == 4 and words[0] == "TopMetal2" and ("NET" in words[1] or words[1] == "FILL"):
                numbers.add((int(words[2]), int(words[3])))
    if not numbers:
        return verdict("top_metal2", False, f"{layer_map} gives no TopMetal2 layer")
    layer_number = {number for number, _ in numbers}
    if len(layer_number) != 1:
        return verdict("top_metal2", False, f"{layer_map} gives TopMetal2 several layer numbers")
    layer_number = layer_number.pop()

    # the kit's figures for TM2.bR: spacing, line width and parallel run, in um
    with open(rules) as rule_file:
        table = json.load(rule_file)
    found = {}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    found[key] = float(value)
                search(value)
        elif isinstance(node, list):
            for value in node:
                search(value)

    search(table)
    if len(found) != 3:
        return verdict("top_metal2", False, f"{rules} lacks some of TM2_bR, TM2_bR_w and TM2_bR_cr")

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        return verdict("top_metal2", False, f"{gds} can't be read: {error}")
    top = layout.top_cells()
    if len(top) != 1:
        return verdict("top_metal2", False, f"{gds} has {len(top)} top cells")
    top = top[0]

    # every shape on the layer, whatever its datatype, counts for the absence
    shapes = 0
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        if (info.layer, info.datatype) in numbers:
            metal += region
    metal.merge()
    absent = verdict("top_metal2", shapes == 0,
                     f"{shapes} shapes on layer {layer_number} (TopMetal2) in {top.name}")

    # TM2.bR: lines wider than the rule's width, side by side with other metal over more than the rule's run
    dbu = layout.dbu
    spacing = round(found["TM2_bR"] / dbu)
    half_width = round(found["TM2_bR_w"] / 2 / dbu)
    run = round(found["TM2_bR_cr"] / dbu)
    # the wide lines are also part of the metal they are checked against, and with shielding on that copy
    # hides every neighbour. Without it no pair is found through a third line, which would be over 5 um
    # away by the layer's own least width and spacing.
    wide = metal.sized(-half_width).sized(half_width) & metal
    pairs = metal.separation_check(wide, spacing, False, db.Metrics.Projection, None, run + 1, None, False)
    wide_area = wide.area() * dbu * dbu
    detail = (f"{pairs.count()} edge pairs under {found['TM2_bR']:g} um beside a line of {found['TM2_bR_w']:g} um or wider "
              f"for more than {found['TM2_bR_cr']:g} um, {wide_area:.0f} um2 of such lines")
    if pairs.count():
        first = pairs[0].first.bbox()
        detail += f", first at ({first.left * dbu:.1f}, {first.bottom * dbu:.1f})"
    spaced = verdict("tm2_br", pairs.count() == 0, detail)
    return absent and spaced


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
