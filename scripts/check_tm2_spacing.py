#!/usr/bin/env python3
"""Hold TopMetal2 lines wider than 5 um to 5 um from any TopMetal2 shape beside them for over 50 um."""

import argparse
import sys
import time

import klayout.db as kdb

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
LAYER = 134
# drawing, pin and filler shapes are all metal on the mask
DATATYPES = {0: "drawing", 2: "pin", 22: "filler"}
SHOWN = 10


class CannotRun(Exception):
    pass


def read_metal(path, cell_name):
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for datatype in DATATYPES:
        layer_map.map(kdb.LayerInfo(LAYER, datatype), datatype)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = kdb.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CannotRun("%s is unreadable: %s" % (path, error))

    if cell_name:
        top = layout.cell(cell_name)
        if top is None:
            raise CannotRun("%s has no cell %s" % (path, cell_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun("%s has %d top cells, name one with --cell" % (path, len(tops)))
        top = tops[0]

    metal = kdb.Region()
    for datatype, name in DATATYPES.items():
        index = layout.find_layer(LAYER, datatype)
        shapes = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        print("TopMetal2 %s (%d/%d): %d shapes" % (name, LAYER, datatype, shapes.count()))
        if datatype == 0 and shapes.is_empty():
            raise CannotRun("%s has no TopMetal2 drawing shapes in %s" % (path, top.name))
        metal += shapes
    metal.merge()
    return layout.dbu, top.name, metal


def side_by_side(metal, wide, dbu):
    """Runs closer than SPACE between any metal and a wide part, one per continuous gap."""
    # Shielding stays off: the wide part lies on its own metal, whose coincident edges would
    # otherwise shield it, and a gap between two wide lines would go unseen.
    pairs = metal.separation_check(wide, round(SPACE / dbu), False, kdb.Region.Projection,
                                   None, None, None, False)
    gaps = {"horizontal": [], "vertical": [], "other": []}
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if first.dy() == 0 and second.dy() == 0:
            gaps["horizontal"].append(pair)
        elif first.dx() == 0 and second.dx() == 0:
            gaps["vertical"].append(pair)
        else:
            gaps["other"].append(pair)

    # Pieces of one gap are merged before the run is taken, so that a neighbour whose edge is
    # broken by a joining shape still counts as one run. Gap area covered by metal is no space,
    # and a piece that does not touch a wide part lies behind a nearer shape.
    runs = []
    for direction in ("horizontal", "vertical"):
        markers = (kdb.Region([pair.bbox() for pair in gaps[direction]]) - metal).merged()
        for marker in markers.interacting(wide).each():
            box = marker.bbox()
            run = box.width() if direction == "horizontal" else box.height()
            gap = min(pair.distance() for pair in gaps[direction] if box.overlaps(pair.bbox()))
            runs.append((gap * dbu, run * dbu, box))
    for pair in gaps["other"]:
        first, second = pair.first, pair.second
        run = max(first.length(), second.length())
        runs.append((pair.distance() * dbu, run * dbu, pair.bbox()))
    return len(pairs), runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="final stream of the die")
    parser.add_argument("--cell", help="top cell, when the stream has several")
    args = parser.parse_args()
    start = time.time()

    try:
        dbu, cell, metal = read_metal(args.gds, args.cell)
    except CannotRun as error:
        print("FAIL: %s" % error)
        print("TopMetal2 spacing check: FAIL (cannot be measured)")
        return 2

    # opening by half the width keeps exactly the parts wider than WIDE
    half = round(WIDE / 2.0 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print("%s: %d merged TopMetal2 polygons, %d wider than %.1f um" % (
        cell, metal.count(), wide.count(), WIDE))

    pieces, runs = side_by_side(metal, wide, dbu)
    breaches = sorted((run for run in runs if run[1] > RUN + 1e-6), key=lambda run: (run[0], -run[1]))
    closest = sorted(runs, key=lambda run: (run[0], -run[1]))
    print("%d gaps under %.1f um next to a wide line (%d edge pieces), %d of them over %.0f um long" % (
        len(runs), SPACE, pieces, len(breaches), RUN))
    for gap, run, box in (breaches or closest)[:SHOWN]:
        print("  %s %.3f um apart over %.3f um at (%.3f %.3f) (%.3f %.3f)" % (
            "breach" if run > RUN + 1e-6 else "short run", gap, run,
            box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    print("run time %.1f s" % (time.time() - start))

    if breaches:
        gap, run, box = breaches[0]
        print("TopMetal2 spacing check: FAIL (%d places, worst %.3f um apart over %.3f um)" % (
            len(breaches), gap, run))
        return 1
    print("TopMetal2 spacing check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
