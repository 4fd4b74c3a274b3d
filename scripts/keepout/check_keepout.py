"""Skagit-QM keep-out in the GDS: nothing below TopMetal1 in the process monitor's corner."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# TopMetal1, TopMetal2 and the via between them may cross the keep-out
ALLOWED = ("TopMetal1", "TopVia2", "TopMetal2")
SHOWN = 5


def fail(message):
    print(f"KEEPOUT FAIL: {message}")
    sys.exit(1)


def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and found:
            names[(int(found.group(1)), int(found.group(2)))] = name.strip()
    if not names:
        fail(f"no layers in the layer map {path}")
    return names


def keepout_from_database(path):
    if not os.path.exists(path):
        fail(f"no database {path}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "scripts/keepout/keepout_box.tcl"]
    try:
        result = subprocess.run(command, env=dict(os.environ, KEEPOUT_DB=path), capture_output=True,
                                text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot read the keep-out from {path}: {error}")
    found = re.search(r"^KEEPOUT BOX (\S+) (\S+) (\S+) (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or not found:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"no keep-out read from {path}")
    return [float(value) for value in found.groups()]


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default="build/flow/final.gds")
parser.add_argument("--odb", default="build/flow/final.odb", help="database that gives the keep-out")
parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="keep-out in um, instead of the database's")
parser.add_argument("--top", help="top cell; default: the layout's only top cell")
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
args = parser.parse_args()

names = layer_names(args.layer_map)
if args.keepout:
    keepout_um, origin = args.keepout, "given"
else:
    keepout_um, origin = keepout_from_database(args.odb), f"from {args.odb}"

if not os.path.exists(args.gds):
    fail(f"no GDS {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    top = tops[0]

keepout = db.DBox(*keepout_um).to_itype(layout.dbu)
if keepout.empty() or keepout.width() <= 0 or keepout.height() <= 0:
    fail(f"empty keep-out {keepout_um}")
if not top.bbox().contains(keepout.p1) or not top.bbox().contains(keepout.p2):
    fail(f"the keep-out {keepout_um} is not inside {top.name}'s extent {top.dbbox()}")
keepout_region = db.Region(keepout)
interior = keepout.enlarged(-1, -1)
print(f"Keep-out ({keepout_um[0]:.3f}, {keepout_um[1]:.3f}) to ({keepout_um[2]:.3f}, {keepout_um[3]:.3f}) um, "
      f"{keepout.width() * layout.dbu:.3f} x {keepout.height() * layout.dbu:.3f} um, {origin}")
print(f"GDS {args.gds}, top cell {top.name}")


# Each shape that overlaps the keep-out, clipped to it, by layer
found = []
outlines = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "unnamed")
    base, _, purpose = name.partition(".")
    count = 0
    clipped = db.Region()
    first = []
    iterator = layout.begin_shapes_overlapping(top, index, keepout)
    while not iterator.at_end():
        shape = iterator.shape()
        transform = iterator.trans()
        if shape.is_text():
            point = transform * shape.text.trans.disp
            if interior.contains(point):
                count += 1
                if len(first) < SHOWN:
                    first.append(f"text '{shape.text.string}' at ({point.x * layout.dbu:.3f}, "
                                 f"{point.y * layout.dbu:.3f}) in {iterator.cell().name}")
        elif shape.polygon is not None:
            polygon = db.Region(shape.polygon.transformed(transform))
            inside = polygon & keepout_region
            # An outline of the whole die or seal ring is no shape in the keep-out
            outline = purpose == "boundary" and not polygon.covering(keepout_region).is_empty()
            if outline:
                outlines.add(f"{name} {info.layer}/{info.datatype}")
            elif not inside.is_empty():
                count += 1
                clipped += inside
                if len(first) < SHOWN:
                    box = polygon.bbox()
                    first.append(f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
                                 f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) in {iterator.cell().name}")
        iterator.next()
    if count:
        area = clipped.merged().area() * layout.dbu ** 2
        found.append((info.layer, info.datatype, name, count, area, first, base in ALLOWED))

found.sort()
offending = [row for row in found if not row[6]]
print()
print(f"{'layer':24s} {'GDS':>8s} {'shapes':>8s} {'area um2':>12s}")
for number, datatype, name, count, area, _, permitted in found:
    note = "" if permitted else "  below TopMetal1"
    print(f"{name:24s} {f'{number}/{datatype}':>8s} {count:8d} {area:12.3f}{note}")
if not found:
    print("(no shapes)")
if outlines:
    print(f"outlines around the whole keep-out, not counted: {', '.join(sorted(outlines))}")

for number, datatype, name, count, _, first, _ in offending:
    print()
    print(f"{name} {number}/{datatype}, first {len(first)} of {count}:")
    for line in first:
        print(f"  {line}")

print()
if offending:
    fail(f"{len(offending)} layers below TopMetal1 in the keep-out: "
         + ", ".join(f"{row[2]} {row[0]}/{row[1]}" for row in offending))
print(f"KEEPOUT PASS: nothing below TopMetal1 in the keep-out "
      f"({sum(row[3] for row in found)} shapes on {len(found)} top-metal layers)")
