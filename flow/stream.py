"""Skagit-QM GDS: the final DEF with the kit's cell, pad and SRAM layouts merged in."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the LEF/DEF layer mapping")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF list is empty and relative to the DEF, so the LEFs and
# the map are given here by absolute path.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# Cells from the LEF abstracts are emptied and filled from the kit's GDS.
# The routing vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(layout.cell(args.top))

# Every cell that the DEF places must have a layout now. (Deeper cells may be
# empty: the SRAMs' bit-cell kit has a few such.)
empty = []
for index in result_top.each_child_cell():
    cell = result.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

result.write(args.out)
print(f"stream: {args.out} with {result.cells()} cells")
