import sys

import klayout.db as db

if len(sys.argv) != 4:
    raise SystemExit("usage: check_gds_box.py GDS WIDTH HEIGHT")
path = sys.argv[1]
width = float(sys.argv[2])
height = float(sys.argv[3])

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"{path}: {len(tops)} top cells, expected one")
box = tops[0].dbbox()
print(f"{path}: {tops[0].name} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

# within one database unit of the die box
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    raise SystemExit(f"{path}: box {box.width():.3f} x {box.height():.3f} um, die {width:.3f} x {height:.3f} um")
