import argparse
import time

import klayout.db as db

FILL = 22
NO_FILL = 23
ACTIV = 1
GATPOLY = 5
TRANS = 26
EDGE_SEAL = 39
BOUNDARY = 189
NO_METAL_FILL = 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}

# Layers that make a cell an outline to keep clear of: front end, pad openings, memories, the
# seal ring and the placement boundary. Cells with none of them (vias, metal fill) are passed over.
FRONT_END = {1, 3, 5, 6, 7, 9, 14, 24, 25, 26, 27, 28, 31, 32, 33, 36, 39, 41, 44, 46, 99, 128, BOUNDARY}
PAD_OPENING = {9, 41}
MEMORY = 25

# Distances in um. 1.5 from a cell outline covers AFil.c, c1, d, e, i and, with the GatPoly
# overlap below, GFil.d, e, f for any shape inside the cell. Pad openings get the recommended
# Pad.d1R, the seal ring Seal.b.
CELL_CLEARANCE = 1.5
PAD_CLEARANCE = 11.2
SEAL_CLEARANCE = 4.9

# Metal fill keeps MFil.c (0.42) from drawn metal. A larger distance leaves too little room
# between the signal wires of the logic for the 800 um windows of MFil.h.
METAL_CLEARANCE = 0.42
TRANS_CLEARANCE = 1.0

# Fill is the free area cut into the boxes of a grid and opened by half the minimum width, so
# that a piece is at least that wide, no wider than its box and at least the grid gap from the
# next piece. Entries are the box across and along the routing direction and the gap, in um.
# Activ: AFil.a1 1.0 to AFil.a 5.0, AFil.b 0.42. GatPoly covers each Activ piece by 0.2 (GFil.j
# wants 0.18), which leaves 0.8 between GatPoly pieces (GFil.c) and at most 4.8 across (GFil.a).
# Metal: MFil.a1 1.0, MFil.b 0.42, and MFil.a2 bounds the box of a piece to 5.0 both ways.
ACTIV_GRID = (4.4, 4.4, 1.25)
GATPOLY_OVERLAP = 0.2
METAL_GRID = {"Metal1": (3.0, 5.0, 0.8), "Metal2": (3.5, 4.56, 0.44), "Metal3": (2.5, 4.56, 0.44),
              "Metal4": (2.0, 4.0, 2.0), "Metal5": (2.0, 4.0, 2.0)}
MIN_WIDTH = 1.0
METAL_SPACE = 0.42
ACTIV_SPACE = 0.8 + 2 * GATPOLY_OVERLAP
# cuts inside a bent piece leave a little more than the spacing, so that the check for crowded
# pieces, which drops pairs at the spacing or closer, passes them
CUT_MARGIN = 0.02
TILE_UM = 200.0


class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


# Boxes inside a bent piece that runs upwards. Its slabs are joined while the joint box keeps at
# least the area of the two apart, and the spacing is left between the boxes.
def straighten(polygon, minimum, space):
    slabs = sorted((part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_simple)),
                   key=lambda box: (box.bottom, box.left))
    if len({box.bottom for box in slabs}) < len(slabs):
        found = [db.Box(box.left, box.bottom + space // 2, box.right, box.top - space // 2) for box in slabs]
    else:
        found = []
        left, bottom, right, top = slabs[0].left, slabs[0].bottom, slabs[0].right, slabs[0].top
        for slab in slabs[1:]:
            joint_left, joint_right = max(left, slab.left), min(right, slab.right)
            joint = (joint_right - joint_left) * (slab.top - bottom)
            apart = (right - left) * max(0, top - bottom) + slab.width() * max(0, slab.height() - space)
            if joint_right - joint_left >= minimum and joint >= apart:
                left, right, top = joint_left, joint_right, slab.top
            else:
                found.append(db.Box(left, bottom, right, top))
                left, bottom, right, top = slab.left, slab.bottom + space, slab.right, slab.top
        found.append(db.Box(left, bottom, right, top))
    return [box for box in found if box.width() >= minimum and box.height() >= minimum]


# Fill pieces in the free area. The tiles of the processor are whole multiples of the grid pitch,
# so that no box of the grid is cut by a tile edge.
def pieces(top, cell, horizontal, space, inside, blocked, shapes, kept, threads):
    layout = top.layout()
    um = round(1 / layout.dbu)
    across, along, gap = (round(value * um) for value in cell)
    width, height = (along, across) if horizontal else (across, along)
    die = top.bbox()
    grid = db.Region()
    for x in range(die.left, die.right, width + gap):
        for y in range(die.bottom, die.top, height + gap):
            grid.insert(db.Box(x, y, x + width, y + height))
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = top.dbbox()
    processor.tile_origin(die.left / um, die.bottom / um)
    processor.tile_size(*((pitch * max(1, round(TILE_UM * um / pitch))) / um for pitch in (width + gap, height + gap)))
    processor.tile_border(2 * METAL_CLEARANCE, 2 * METAL_CLEARANCE)
    processor.var("half_width", round(MIN_WIDTH * um / 2))
    processor.var("clearance", round(METAL_CLEARANCE * um))
    processor.input("inside", inside)
    processor.input("blocked", blocked)
    processor.input("grid", grid)
    free = "(inside & _tile) - blocked"
    if shapes is not None:
        processor.input("drawn", shapes)
        processor.input("kept", kept)
        free += " - drawn.sized(clearance) - kept"
    found = Collector()
    processor.output("found", found)
    # the opening is clipped to the piece, since it squares off a 45 degree corner
    processor.queue(f"var piece = ({free}) & grid; _output(found, piece.sized(-half_width).sized(half_width) & piece)")
    processor.execute("tile fill")

    # A piece beside a 45 degree wire of the pad ring is dropped. An opened piece can still bend,
    # which leaves a diagonal neck under the minimum width, so bent pieces are made straight.
    straight = found.region.rectilinear()
    boxes = straight.rectangles()
    turn = db.Trans(db.Trans.M45) if horizontal else db.Trans()
    for polygon in straight.non_rectangles().each():
        for box in straighten(turn * polygon, round(MIN_WIDTH * um), round((space + CUT_MARGIN) * um)):
            boxes.insert(turn * box)

    # Where the free area narrows to a point, two pieces of one grid box can come as close as the
    # spacing or closer. Both are dropped.
    boxes.merged_semantics = False
    crowded = boxes.sized(round(space * um / 2)).merged().interacting(boxes, 2)
    return boxes.not_interacting(crowded)


def main():
    parser = argparse.ArgumentParser(description="Activ, GatPoly and metal fill in tiles, inside the seal ring")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="nerine")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"{arguments.input}: no cell {arguments.top}")
    um = round(1 / layout.dbu)
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes.setdefault(info.layer, {})[info.datatype] = index
    for number in (ACTIV, GATPOLY):
        index = indexes.get(number, {}).get(FILL)
        if index is not None and not top.bbox(index).empty():
            raise SystemExit(f"{arguments.input}: already holds fill on {number}/{FILL}")

    # inside of the seal ring
    seal = db.Region()
    if 0 in indexes.get(EDGE_SEAL, {}):
        seal.insert(top.begin_shapes_rec(indexes[EDGE_SEAL][0]))
    if seal.is_empty():
        raise SystemExit(f"{arguments.input}: no seal ring (EdgeSeal) in {arguments.top}")
    # Each slab of the inside is cut back to the rectangle within it, so that a seal ring with 45
    # degree corners gives no fill edge off the manufacturing grid. The kit's corners are steps.
    inside = db.Region()
    for slab in seal.merged().holes().sized(-round(SEAL_CLEARANCE * um)).decompose_trapezoids_to_region().each():
        bottom, top_edge = slab.bbox().bottom, slab.bbox().top
        lower = sorted(point.x for point in slab.each_point_hull() if point.y == bottom)
        upper = sorted(point.x for point in slab.each_point_hull() if point.y == top_edge)
        left, right = max(lower[0], upper[0]), min(lower[-1], upper[-1])
        if left < right:
            inside.insert(db.Box(left, bottom, right, top_edge))
    inside.merge()

    # cell outlines
    def held(cell):
        return {number for number, datatypes in indexes.items() if any(not cell.bbox(index).empty() for index in datatypes.values())}

    layers_of = {cell.cell_index(): held(cell) for cell in layout.each_cell()}
    outlines, metal_outlines, whole_cells = db.Region(), db.Region(), set()
    for instance in top.each_inst():
        layers = layers_of[instance.cell_index]
        if instance.cell.bbox().empty():
            raise SystemExit(f"{arguments.input}: {instance.cell.name} has no layout, so its outline is unknown")
        if EDGE_SEAL in layers or not layers & FRONT_END:
            continue
        distance = round((PAD_CLEARANCE if layers & PAD_OPENING else CELL_CLEARANCE) * um)
        outlines.insert(instance.bbox().enlarged(distance, distance))
        # memories and pads get no metal fill inside: their marker layers change the metal rules
        if layers & (PAD_OPENING | {MEMORY}):
            distance = round(METAL_CLEARANCE * um)
            metal_outlines.insert(instance.bbox().enlarged(distance, distance))
            whole_cells.add(instance.cell_index)
    for number in FRONT_END - {EDGE_SEAL, BOUNDARY}:
        for index in indexes.get(number, {}).values():
            outlines += db.Region(top.shapes(index)).sized(round(CELL_CLEARANCE * um))
    if TRANS in indexes:
        for index in indexes[TRANS].values():
            metal_outlines += db.Region(top.begin_shapes_rec(index)).sized(round(TRANS_CLEARANCE * um))

    # free area and fill pieces, in tiles
    blocked = outlines.merged()
    activ = pieces(top, ACTIV_GRID, True, ACTIV_SPACE, inside, blocked, None, None, arguments.threads)
    found = {"Activ": activ, "GatPoly": activ.sized(round(GATPOLY_OVERLAP * um))}
    blocked = metal_outlines.merged()
    for name, number in METALS.items():
        drawn = [index for datatype, index in indexes.get(number, {}).items() if datatype in (0, 2, FILL, 24)]
        shapes = db.RecursiveShapeIterator(layout, top, drawn)
        shapes.unselect_cells(list(whole_cells))
        kept = [index for datatype, index in indexes.get(number, {}).items() if datatype == NO_FILL]
        kept += list(indexes.get(NO_METAL_FILL, {}).values())
        found[name] = pieces(top, METAL_GRID[name], name in HORIZONTAL, METAL_SPACE, inside, blocked, shapes,
                             db.RecursiveShapeIterator(layout, top, kept), arguments.threads)

    fill = layout.create_cell(f"{arguments.top}_tile_fill")
    numbers = {"Activ": ACTIV, "GatPoly": GATPOLY} | METALS
    for name, region in found.items():
        fill.shapes(layout.layer(numbers[name], FILL)).insert(region)
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(arguments.output, options)

    die = top.bbox().area()
    for name, region in found.items():
        print(f"tile fill: {name} {region.count()} pieces, {100 * region.area() / die:.2f}% of the die")
    print(f"tile fill: {time.time() - start:.0f} s, written to {arguments.output}")


if __name__ == "__main__":
    main()
