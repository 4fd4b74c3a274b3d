"""Small layout of TopMetal2 lines for check_tm2's bad input: one pair of 10 um
lines 4 um apart over a 200 um run (breaks TM2.bR), and three pairs that meet
it: 10 um lines 6 um apart, a 10 um and a 4 um line 4 um apart over a 40 um
run, and two 4 um lines 3 um apart over 200 um."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_space_bad")
topmetal2 = layout.layer(134, 0)


def line(left, bottom, right, upper):
    top.shapes(topmetal2).insert(db.DBox(left, bottom, right, upper))


# Breaks TM2.bR: 10 um wide, 4 um apart, 200 um of parallel run
line(0.0, 0.0, 200.0, 10.0)
line(0.0, 14.0, 200.0, 24.0)
# Meets it: 6 um apart
line(0.0, 100.0, 200.0, 110.0)
line(0.0, 116.0, 200.0, 126.0)
# Meets it: 4 um apart over a run of 40 um only
line(0.0, 200.0, 200.0, 210.0)
line(80.0, 214.0, 120.0, 218.0)
# Meets it: neither line wider than 5 um (TM2.b asks 2 um)
line(0.0, 300.0, 200.0, 304.0)
line(0.0, 307.0, 200.0, 311.0)

layout.write(args.out)
