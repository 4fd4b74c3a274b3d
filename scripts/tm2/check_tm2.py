"""TopMetal2 space beside wide lines (the kit's rule TM2.bR) on a GDS.

The kit's layout rules (section 5.25, TopMetal2) ask 5.0 um of space beside a
TopMetal2 line wider than 5.0 um where the two run side by side for more than
50.0 um. The kit's KLayout deck states the rule as a separation between
TopMetal2 and its own wide part; on overlapping layers that separation finds
nothing, so two 10 um lines 4 um apart pass it (tests/cases/tm2_space_bad.py).
This check takes every TopMetal2 space under 5.0 um with more than 50.0 um of
facing run, and reports those where one side lies, over more than 50.0 um, on
the edge of a part of TopMetal2 wider than 5.0 um.

Reads the drawing layer (134/0) of the top cell and everything below it.
Prints each marker and then "TM2 PASS: ..." or "TM2 FAIL: ...". It fails when
the GDS or the top cell is missing or holds no TopMetal2.
"""
import argparse
import sys

import klayout.db as db

SPACE_UM, WIDTH_UM, RUN_UM = 5.0, 5.0, 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()


def fail(why):
    print(f"TM2 FAIL: {why}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:  # klayout raises RuntimeError and its own kinds
    fail(f"cannot read {args.gds}: {error}")
if not layout.has_cell(args.top):
    fail(f"no cell {args.top} in {args.gds}")
top = layout.cell(args.top)
index = layout.find_layer(134, 0)
if index is None:
    fail(f"{args.gds} has no TopMetal2 drawing layer (134/0)")

dbu = layout.dbu
topmetal2 = db.Region(top.begin_shapes_rec(index)).merged()
if topmetal2.is_empty():
    fail(f"{args.top} holds no TopMetal2")
half = round(WIDTH_UM / 2 / dbu)
wide_edges = topmetal2.sized(-half).sized(half).edges()

# Facing spaces under 5.0 um with a projected run of more than 50.0 um
run_dbu = round(RUN_UM / dbu)
pairs = topmetal2.space_check(round(SPACE_UM / dbu), False, db.Region.Projection, None, run_dbu + 1, None)

markers = []
for pair in pairs.each():
    beside_wide = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
    if beside_wide > run_dbu:
        box = pair.bbox()
        markers.append((pair.distance() * dbu, beside_wide * dbu, box.center().x * dbu, box.center().y * dbu,
                        box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

print(f"TopMetal2 polygons {topmetal2.count()}, spaces under {SPACE_UM} um over a run of more than {RUN_UM} um: "
      f"{pairs.count()}, beside a line wider than {WIDTH_UM} um: {len(markers)}")
for space, run, x, y, left, bottom, right, upper in sorted(markers, key=lambda m: (m[2], m[3])):
    print(f"TM2.bR space {space:.3f} um over {run:.2f} um at ({x:.2f}, {y:.2f}), box ({left:.2f}, {bottom:.2f}) "
          f"({right:.2f}, {upper:.2f})")
if markers:
    fail(f"{len(markers)} space{'' if len(markers) == 1 else 's'} under {SPACE_UM} um beside a TopMetal2 line wider than {WIDTH_UM} um in {args.top}")
print(f"TM2 PASS: no space under {SPACE_UM} um beside a TopMetal2 line wider than {WIDTH_UM} um in {args.top} of {args.gds}")
