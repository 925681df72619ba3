#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Reads the hand-off stream back against the die's abstract.")
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
args = parser.parse_args()

failures = []

# layer names from the kit
names = {}
for properties in ElementTree.parse(args.layers).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source") or ""
    match = re.match(r"(\d+)/(\d+)", source)
    if name and match:
        names[(int(match.group(1)), int(match.group(2)))] = name

with open(args.lef) as lef_file:
    lef = lef_file.read()
size = re.search(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S)
if not size:
    print(f"FAIL: no macro size in {args.lef}")
    sys.exit(1)
macro, width, height = size.group(1), float(size.group(2)), float(size.group(3))
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", lef, re.M)
x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL: {args.gds} cannot be read: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL: {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
    sys.exit(1)
top = tops[0]
if top.name != macro:
    failures.append(f"top cell {top.name}, the abstract's macro is {macro}")

# layers with shapes under the top cell
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.begin_shapes_rec(index).at_end():
        used.append((info.layer, info.datatype))
used.sort()
unnamed = [f"{layer}/{datatype}" for layer, datatype in used if (layer, datatype) not in names]
fill = [names[key] for key in used if names.get(key, "").endswith(".filler")]
seal = [names[key] for key in used if names.get(key, "").startswith("EdgeSeal")]
print(f"gds: top cell {top.name}, {len(used)} layers with shapes, {len(fill)} fill layers, "
      f"seal ring layers: {' '.join(seal) or 'none'}, layers not in the kit's map: {' '.join(unnamed) or 'none'}")
if not fill:
    failures.append("no fill layer has shapes")
if not seal:
    failures.append("no seal ring (EdgeSeal) shapes")

# outline against the abstract
box = top.dbbox()
print(f"gds: bounding box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, "
      f"abstract {macro} {width:.3f} x {height:.3f} um at ({x0:.3f} {y0:.3f})")
grid = layout.dbu
if (abs(box.left - x0) > grid or abs(box.bottom - y0) > grid
        or abs(box.width() - width) > grid or abs(box.height() - height) > grid):
    failures.append(f"bounding box {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f} {box.bottom:.3f}) "
                    f"differs from the abstract's {width:.3f} x {height:.3f} um at ({x0:.3f} {y0:.3f})")

for failure in failures:
    print(f"FAIL: {failure}")
print(f"gds read-back: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
