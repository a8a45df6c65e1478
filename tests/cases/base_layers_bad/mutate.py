#!/usr/bin/env python3
"""Copy of a final GDS with one change in its top cell: a logic cell moved east by one placement site
(move-cell), or Metal2 wires moved, removed and added (metal2)."""
import sys

import klayout.db as db

SITE_WIDTH = 0.48
METAL2 = (10, 0)
SKIPPED = ("fill", "decap", "tap", "antenna")


def nearest(items, centre):
    return min(items, key=lambda item: (abs(item[0].center().x - centre.x) + abs(item[0].center().y - centre.y),
                                         item[0].left, item[0].bottom))


def move_cell(layout, top):
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in SKIPPED) \
                and not instance.is_regular_array():
            candidates.append((instance.bbox(), instance))
    if not candidates:
        sys.exit(f"no standard cell in {top.name}")
    box, instance = nearest(candidates, top.bbox().center())
    name = instance.cell.name
    instance.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
    print(f"moved {name} at {box.to_dtype(layout.dbu)} east by {SITE_WIDTH} um")


def change_metal2(layout, top):
    shapes = top.shapes(layout.find_layer(*METAL2))
    wires = [(shape.bbox(), shape) for shape in shapes.each() if shape.is_box() or shape.is_path() or shape.is_polygon()]
    if len(wires) < 2:
        sys.exit(f"fewer than two Metal2 shapes in {top.name}")
    centre = top.bbox().center()
    step = round(SITE_WIDTH / layout.dbu)

    box, moved = nearest(wires, centre)
    removed_box, removed = nearest([wire for wire in wires if wire[0] != box], db.Point(centre.x + 100 * step, centre.y))
    shapes.transform(moved, db.Trans(step, 0))
    shapes.erase(removed)
    added = db.Box(centre.x, centre.y + 20 * step, centre.x + 10 * step, centre.y + 20 * step + round(0.2 / layout.dbu))
    shapes.insert(added)
    print(f"Metal2 in {top.name}: moved {box.to_dtype(layout.dbu)} east by {SITE_WIDTH} um, "
          f"removed {removed_box.to_dtype(layout.dbu)}, added {added.to_dtype(layout.dbu)}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("move-cell", "metal2"):
        sys.exit("usage: mutate.py move-cell|metal2 SOURCE.gds TARGET.gds")
    kind, source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{source} has {len(tops)} top cells")
    if kind == "move-cell":
        move_cell(layout, tops[0])
    else:
        change_metal2(layout, tops[0])
    layout.write(target)


main()
