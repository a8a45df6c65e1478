import os
import re
import subprocess
import sys

import pya

# klayout -b -r scripts/merge_gds.py -rd def_file=DEF -rd gds_file=GDS
settings = subprocess.run(
    ["tclsh"],
    input="source flow/settings.tcl\n"
    "puts [list $tech_lef $cell_lef {*}$sram_lefs]\n"
    "puts [list $cell_gds {*}$sram_gds]\n"
    "puts $klayout_tech\n",
    capture_output=True,
    text=True,
    check=True,
).stdout.splitlines()
lef_files = settings[0].split()
gds_files = settings[1].split()
technology_file = settings[2]

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# the technology's LEF list counts from the DEF's folder, so the views are named here with full paths
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(os.path.dirname(technology_file), lefdef.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# the LEF abstracts give way to the cells' and SRAMs' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"merged {path}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# the SRAMs' bit-cell arrays hold empty filler cells by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1

pin_layers = {}
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == 2:
        pin_layers[info.layer] = merged_top.shapes(index).size()
print("top-level pin shapes by layer (datatype 2): " + ", ".join(f"{layer}: {count}" for layer, count in sorted(pin_layers.items())))

merged.write(gds_file)
print(f"wrote {gds_file}")
sys.exit(1 if errors else 0)
