"""Small layout with fill, metal and substrate in its keep-out, for check_keepout's bad input."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("keepout_bad")
x0, y0, x1, y1 = args.keepout


def draw(cell, number, datatype, left, bottom, right, upper):
    cell.shapes(layout.layer(number, datatype)).insert(db.DBox(left, bottom, right, upper))


# Outlines around everything, and a TopMetal1 and TopMetal2 stripe with
# their vias across the keep-out, all allowed
die = (x0 - 100.0, y0 - 100.0, x1 + 50.0, y1 + 50.0)
draw(top, 189, 4, *die)
draw(top, 39, 4, *die)
middle_x = (x0 + x1) / 2
middle_y = (y0 + y1) / 2
draw(top, 126, 0, middle_x - 5.0, die[1], middle_x + 5.0, die[3])
draw(top, 134, 0, die[0], middle_y - 5.0, die[2], middle_y + 5.0)
draw(top, 133, 0, middle_x - 1.0, middle_y - 1.0, middle_x + 1.0, middle_y + 1.0)

# Metal2 that only touches the keep-out's south edge, and Activ outside it
draw(top, 10, 0, x0 + 10.0, y0 - 2.0, x0 + 20.0, y0)
draw(top, 1, 0, x0 - 50.0, y0 - 50.0, x0 - 40.0, y0 - 40.0)

# Metal3 fill cells inside, Metal1 across the west edge, and a substrate
# shape over the whole die
fill = layout.create_cell("Met3_S_FILL_CELL")
draw(fill, 30, 22, 0.0, 0.0, 1.0, 1.0)
origin = db.DVector(x0 + 20.0, y0 + 20.0)
step = 3.0
top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(origin), db.DVector(step, 0), db.DVector(0, step), 4, 3))
draw(top, 8, 0, x0 - 3.0, y0 + 50.0, x0 + 2.0, y0 + 52.0)
draw(top, 40, 0, *die)

layout.write(args.out)
print(f"keepout_bad: {args.out}")
