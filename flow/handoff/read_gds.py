"""Skagit-QM hand-off: the GDS read back by KLayout."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--die", required=True, help="die box in microns: x0 y0 x1 y1")
args = parser.parse_args()


def fail(message):
    print(f"HANDOFF FAIL {args.gds}: {message}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"not readable: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells {tops}, not [{args.top}]")

# Outline to the nearest grid step
box = layout.top_cell().bbox()
die = [round(float(value) / layout.dbu) for value in args.die.split()]
if [box.left, box.bottom, box.right, box.top] != die:
    fail(f"box {layout.top_cell().dbbox()} is not the die {args.die}")

print(f"GDS {args.gds}: top {args.top}, {layout.cells()} cells, box {layout.top_cell().dbbox()} = die, dbu {layout.dbu}")
