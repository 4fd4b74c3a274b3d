"""Skagit-QM Activ and GatPoly fill: squares inside the seal ring, outside every placed cell and the keep-out."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="keep-out in um, left without fill")
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill_activ: no cell {args.top}")


def um(value):
    return int(round(value / layout.dbu))


# Inside the seal ring (the holes of EdgeSeal), as the kit's fill does
edge_seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
edge_seal.merge()
inside = edge_seal.holes()
if inside.is_empty():
    sys.exit("fill_activ: no seal ring (EdgeSeal) in the layout")

# Every placed cell (standard cells, pads, bond pads, SRAMs) is kept clear by
# 2 um, which covers the rules' distances to Activ, GatPoly, NWell and
# PWell:block (at most 1.5 um). Routing vias and metal fill are instances of
# their own cells too, and are left out, as is the seal ring.
cells = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_", "bondpad_")):
        cells.insert(instance.bbox())
cells.merge()
# 5 um inside the seal ring's inner edge: at the die's chamfered corners the
# ring's own Activ and implant layers reach inside it, and the first full DRC
# run found GatPoly fill within 1.1 um of them there (GFil.d, 4 markers).
free = inside.sized(-um(5.0)) - cells.sized(um(2.0))
free -= db.Region(db.DBox(*args.keepout).to_itype(layout.dbu))

# Tiles of 5.8 um: a 5 um GatPoly square (the widest allowed, 0.8 um apart)
# over a 4.6 um Activ square, which it overlaps by 0.2 um on every side.
# The cells alone give about a quarter of the die's Activ and a twentieth of
# its GatPoly, against minimums of 35% and 15%, so both layers are filled
# as densely as their rules allow.
pitch = um(5.8)
die = top.bbox()
grid = db.Region()
# The tiles abut, so they must not be merged into one polygon
grid.merged_semantics = False
for x in range(die.left, die.right - pitch, pitch):
    for y in range(die.bottom, die.top - pitch, pitch):
        grid.insert(db.Box(x, y, x + pitch, y + pitch))
tiles = grid.inside(free)

gatpoly = top.shapes(layout.layer(5, 22))
activ = top.shapes(layout.layer(1, 22))
for tile in tiles.each():
    box = tile.bbox()
    gatpoly.insert(box.enlarged(-um(0.4), -um(0.4)))
    activ.insert(box.enlarged(-um(0.6), -um(0.6)))

count = tiles.count()
print(f"fill_activ: {count} tiles over {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of free area, "
      f"{count * 4.6 * 4.6 / 1e6:.3f} mm2 of Activ and {count * 5.0 * 5.0 / 1e6:.3f} mm2 of GatPoly")
layout.write(args.out)
