#!/usr/bin/env python3
"""Hold every core grid wire and via to its share of the technology's DC current limit."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import die_layout

# the sign-off currents are at the workload's power, and current scales with power, so the
# limit of 50% at 1.25 x that power is 40% at the power itself
MARGIN = 1.25
LIMIT = 0.50
SHARE = LIMIT / MARGIN

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# merged solver nodes sit at most half of 10 um from the via they stand for
VIA_REACH = 10.0
BUCKET = 20.0
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# a pad's connection is the grid between the pad ring and the core box within two I/O cells of it
PAD_REACH = 160.0


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun("%s: '%s' is not a number" % (where, text))
    if not math.isfinite(value):
        raise CannotRun("%s: '%s' is not a finite number" % (where, text))
    return value


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


# technology lef: layer stack, limits and fixed vias

def read_lef(path):
    if not os.path.isfile(path):
        raise CannotRun("no technology LEF at %s" % path)
    words = []
    with open(path) as stream:
        for line in stream:
            words.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]))
    stack = []
    kinds = {}
    limits = {}
    vias = {}
    index = 0
    while index < len(words):
        key = words[index].upper()
        if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"):
            name = words[index + 1]
            end = index + 2
            while end + 1 < len(words) and not (words[end].upper() == "END" and words[end + 1] == name):
                end += 1
            body = list(statements(words[index + 2:end]))
            if key == "LAYER":
                read_layer(path, name, body, stack, kinds, limits)
            elif key == "VIA":
                vias[name] = read_lef_via(path, name, body)
            index = end + 2
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            end = index + 1
            while end + 1 < len(words) and not (words[end].upper() == "END" and words[end + 1].upper() == key):
                end += 1
            index = end + 2
        elif key == "END":
            index += 2
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1
    if not stack:
        raise CannotRun("%s defines no routing or cut layer" % path)
    return stack, kinds, limits, vias


def read_layer(path, name, body, stack, kinds, limits):
    for statement in body:
        if not statement:
            continue
        head = statement[0].upper()
        if head == "TYPE" and len(statement) > 1:
            kinds[name] = statement[1].upper()
            if kinds[name] in ("ROUTING", "CUT"):
                stack.append(name)
        # only a single value is read; a width or cut-area table leaves the limit unknown
        elif head == "DCCURRENTDENSITY" and len(statement) == 3 and statement[1].upper() == "AVERAGE":
            limits[name] = number(statement[2], "%s layer %s" % (path, name))


def read_lef_via(path, name, body):
    rects = defaultdict(list)
    layer = None
    for statement in body:
        head = statement[0].upper() if statement else ""
        if head == "LAYER" and len(statement) > 1:
            layer = statement[1]
        elif head == "RECT" and layer is not None and len(statement) >= 5:
            box = [number(value, "%s via %s" % (path, name)) for value in statement[-4:]]
            rects[layer].append(normal(box))
        elif head in ("VIARULE", "POLYGON"):
            return None
    return dict(rects) or None


def normal(box):
    return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# routed def: supply wires, via definitions and placed vias

def via_from_rule(name, fields, scale):
    def values(key, count, default=None):
        if key not in fields:
            if default is None:
                raise CannotRun("DEF via %s has no %s" % (name, key))
            return default
        words = fields[key]
        if len(words) < count:
            raise CannotRun("DEF via %s: short %s" % (name, key))
        return [number(word, "DEF via %s %s" % (name, key)) / scale for word in words[:count]]

    if "PATTERN" in fields:
        raise CannotRun("DEF via %s has a cut PATTERN, which this check does not read" % name)
    layers = fields.get("LAYERS", [])
    if len(layers) != 3:
        raise CannotRun("DEF via %s has no LAYERS" % name)
    cut_width, cut_height = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = 1, 1
    if "ROWCOL" in fields:
        try:
            rows, columns = (int(word) for word in fields["ROWCOL"][:2])
        except ValueError:
            raise CannotRun("DEF via %s: bad ROWCOL" % name)
    origin_x, origin_y = values("ORIGIN", 2, [0.0, 0.0])
    shift = values("OFFSET", 4, [0.0, 0.0, 0.0, 0.0])
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    cut = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
    rects = {
        layers[0]: [(cut[0] - bottom_x + shift[0], cut[1] - bottom_y + shift[1],
                     cut[2] + bottom_x + shift[0], cut[3] + bottom_y + shift[1])],
        layers[1]: [cut] * (rows * columns),
        layers[2]: [(cut[0] - top_x + shift[2], cut[1] - top_y + shift[3],
                     cut[2] + top_x + shift[2], cut[3] + top_y + shift[3])],
    }
    return rects


def read_via_statement(statement, scale):
    name = statement[1]
    fields = {}
    rects = defaultdict(list)
    index = 2
    while index < len(statement):
        if statement[index] != "+":
            index += 1
            continue
        key = statement[index + 1] if index + 1 < len(statement) else ""
        end = index + 2
        while end < len(statement) and statement[end] != "+":
            end += 1
        words = statement[index + 2:end]
        if key in ("RECT", "POLYGON"):
            if words[:1] == ["+"] or not words:
                raise CannotRun("DEF via %s: bad %s" % (name, key))
            if words[0] == "MASK":
                words = words[2:]
            layer = words[0]
            points = [number(word, "DEF via %s" % name) / scale for word in words[1:] if word not in ("(", ")")]
            if len(points) < 4:
                raise CannotRun("DEF via %s: bad %s" % (name, key))
            xs = points[0::2]
            ys = points[1::2]
            rects[layer].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            fields[key] = words
        index = end
    if "VIARULE" in fields:
        return name, via_from_rule(name, fields, scale)
    if not rects:
        raise CannotRun("DEF via %s has neither a rule nor shapes" % name)
    return name, rects


def rotate(box, orient):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
        "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0),
    }
    return turned[orient]


def def_statements(path):
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            fields = line.split("#", 1)[0].replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "UNITS" or (section is None and fields[0] in ("VIAS", "SPECIALNETS")):
                if fields[0] != "UNITS":
                    section = fields[0]
                yield section, fields
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            for word in fields:
                if word == ";":
                    yield section, words
                    words = []
                else:
                    words.append(word)


def read_def(path, nets, stack, kinds, lef_vias):
    if not os.path.isfile(path):
        raise CannotRun("no routed DEF at %s" % path)
    scale = None
    definitions = {name: rects for name, rects in lef_vias.items() if rects}
    wires = {net: defaultdict(list) for net in nets}
    placed = {net: [] for net in nets}
    found = set()
    for section, statement in def_statements(path):
        if statement[0] == "UNITS":
            if statement[1:3] != ["DISTANCE", "MICRONS"]:
                raise CannotRun("DEF %s: unreadable UNITS" % path)
            scale = number(statement[3], "DEF units")
            continue
        if not statement or statement[0] != "-":
            continue
        if scale is None:
            raise CannotRun("DEF %s gives no UNITS DISTANCE MICRONS" % path)
        if section == "VIAS":
            name, rects = read_via_statement(statement, scale)
            definitions[name] = rects
        elif statement[1] in nets:
            net = statement[1]
            found.add(net)
            read_special_net(statement, net, scale, definitions, wires[net], placed[net],
                             stack, kinds)
    missing = [net for net in nets if net not in found]
    if missing:
        raise CannotRun("DEF %s has no special net %s" % (path, ", ".join(missing)))
    return wires, placed


def read_special_net(statement, net, scale, definitions, wires, placed, stack, kinds):
    where = "DEF net %s" % net
    index = 2
    layer = None
    width = 0.0
    points = []

    def place_via(name, x, y, orient="N", repeat=(1, 1, 0.0, 0.0)):
        if name not in definitions:
            raise CannotRun("%s uses via %s, which neither the DEF nor the LEF defines" % (where, name))
        rects = definitions[name]
        cuts = [layer_name for layer_name in rects if kinds.get(layer_name) == "CUT"]
        if len(cuts) != 1:
            raise CannotRun("%s: via %s has %d cut layers" % (where, name, len(cuts)))
        cut = cuts[0]
        position = stack.index(cut)
        if position == 0 or position == len(stack) - 1:
            raise CannotRun("%s: via %s has no metal on both sides" % (where, name))
        bottom = stack[position - 1]
        top = stack[position + 1]
        for column in range(repeat[0]):
            for row in range(repeat[1]):
                at_x = x + column * repeat[2]
                at_y = y + row * repeat[3]
                moved = {name_of: [shift(rotate(box, orient), at_x, at_y) for box in boxes]
                         for name_of, boxes in rects.items()}
                for metal in (bottom, top):
                    for box in moved.get(metal, []):
                        wires[metal].append(box)
                placed.append({"bottom": bottom, "cut": cut, "top": top,
                               "box": bounds(moved[cut]), "cuts": len(moved[cut]),
                               "x": at_x, "y": at_y})

    while index < len(statement):
        word = statement[index]
        if word == "+":
            key = statement[index + 1] if index + 1 < len(statement) else ""
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                layer = statement[index]
                width = number(statement[index + 1], where) / scale
                points = []
                index += 2
                continue
            if key == "RECT":
                words = statement[index + 2:]
                if words[0] == "+" and words[1] == "MASK":
                    words = words[3:]
                values = [number(value, where) / scale for value in words[2:8] if value not in ("(", ")")]
                wires[words[0]].append(normal(values[:4]))
                index += 2
                layer = None
                continue
            if key == "POLYGON":
                raise CannotRun("%s has a POLYGON, which this check does not read" % where)
            if key == "VIA":
                name = statement[index + 2]
                orient = "N"
                at = index + 3
                if statement[at] in ORIENTS:
                    orient = statement[at]
                    at += 1
                while at < len(statement) and statement[at] == "(":
                    x = number(statement[at + 1], where) / scale
                    y = number(statement[at + 2], where) / scale
                    place_via(name, x, y, orient)
                    at += 4
                index = at
                layer = None
                continue
            if key in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            layer = None
            index += 2
            continue
        if word == "NEW":
            layer = statement[index + 1]
            width = number(statement[index + 2], where) / scale
            points = []
            index += 3
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            previous = points[-1] if points else None
            x = previous[0] if values[0] == "*" and previous else number(values[0], where) / scale
            y = previous[1] if values[1] == "*" and previous else number(values[1], where) / scale
            extension = number(values[2], where) / scale if len(values) > 2 else 0.0
            if previous is not None and width > 0:
                wires[layer].append(segment(previous, (x, y, extension), width))
            points.append((x, y, extension))
            index = close + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if points:
            repeat = (1, 1, 0.0, 0.0)
            after = index + 1
            if statement[after:after + 1] == ["DO"]:
                repeat = (int(statement[after + 1]), int(statement[after + 3]),
                          number(statement[after + 5], where) / scale,
                          number(statement[after + 6], where) / scale)
                after += 7
            place_via(word, points[-1][0], points[-1][1], "N", repeat)
            index = after
            continue
        raise CannotRun("%s: cannot read '%s'" % (where, word))


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# special wires end flush unless a point gives an extension
def segment(start, end, width):
    half = width / 2
    if start[1] == end[1]:
        low, high = sorted((start, end))
        return (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    raise CannotRun("a supply wire runs diagonally from (%g, %g)" % start[:2])


# solver currents

def read_currents(path, stack, kinds):
    if not os.path.isfile(path):
        raise CannotRun("no current file %s" % path)
    routing = [layer for layer in stack if kinds[layer] == "ROUTING"]
    wires = []
    vias = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CannotRun("%s:1: not the header of a current file" % path)
        for row in reader:
            where = "%s:%d" % (path, reader.line_num)
            if len(row) != 7:
                raise CannotRun("%s: %d fields, not 7" % (where, len(row)))
            layer0 = row[0].strip()
            layer1 = row[3].strip()
            for layer in (layer0, layer1):
                if layer not in routing:
                    raise CannotRun("%s: '%s' is not a routing layer" % (where, layer))
            x0, y0, x1, y1, amperes = (number(row[column], where) for column in (1, 2, 4, 5, 6))
            amperes = abs(amperes)
            if layer0 == layer1:
                wires.append((layer0, x0, y0, x1, y1, amperes))
                continue
            low, high = sorted((stack.index(layer0), stack.index(layer1)))
            if high - low != 2 or kinds[stack[low + 1]] != "CUT":
                raise CannotRun("%s: %s and %s are not neighbours" % (where, layer0, layer1))
            vias.append((stack[low + 1], x0, y0, x1, y1, amperes))
    if not wires and not vias:
        raise CannotRun("%s holds no segment" % path)
    return wires, vias


# wires: the current through each cross-section of each grid shape

def buckets(boxes):
    table = defaultdict(list)
    for index, box in enumerate(boxes):
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                table[column, row].append(index)
    return table


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def check_wires(net, wires, shapes, limits, results, left_out):
    by_layer = defaultdict(list)
    for wire in wires:
        by_layer[wire[0]].append(wire)
    for layer, rows in by_layer.items():
        boxes = shapes.get(layer, [])
        table = buckets(boxes)
        members = defaultdict(list)
        for row in rows:
            mid_x = (row[1] + row[3]) / 2
            mid_y = (row[2] + row[4]) / 2
            hits = [index for index in table.get((int(mid_x // BUCKET), int(mid_y // BUCKET)), [])
                    if inside(boxes[index], mid_x, mid_y)]
            if not hits:
                left_out[layer] = (left_out[layer][0] + 1, max(left_out[layer][1], row[5]))
            for index in hits:
                members[index].append(row)
        density = limits[layer] * 1e-3
        for index, members_of in members.items():
            box = boxes[index]
            length_x = box[2] - box[0]
            length_y = box[3] - box[1]
            axes = [0] if length_x >= length_y else [1]
            if max(length_x, length_y) < 2 * min(length_x, length_y):
                axes = [0, 1]
            worst = None
            for axis in axes:
                width = length_y if axis == 0 else length_x
                for amperes, at in sweep(members_of, axis, box):
                    share = amperes / (density * width)
                    if worst is None or share > worst[0]:
                        place = (at, (box[1] + box[3]) / 2) if axis == 0 else ((box[0] + box[2]) / 2, at)
                        worst = (share, place, width, amperes)
            if worst is not None:
                results.append({"net": net, "layer": layer, "x": worst[1][0], "y": worst[1][1],
                                "size": worst[2], "amperes": worst[3],
                                "limit": density * worst[2], "share": worst[0]})


# the solver gives magnitudes only, so every segment that spans a cut is added: an upper bound
def sweep(rows, axis, box):
    low_edge, high_edge = (box[0], box[2]) if axis == 0 else (box[1], box[3])
    spans = []
    for row in rows:
        start, end = sorted((row[1], row[3]) if axis == 0 else (row[2], row[4]))
        if end > start:
            spans.append((start, end, row[5]))
    if not spans:
        return []
    cuts = sorted({value for span in spans for value in span[:2]})
    position = {value: index for index, value in enumerate(cuts)}
    steps = [0.0] * (len(cuts) + 1)
    for start, end, amperes in spans:
        steps[position[start]] += amperes
        steps[position[end]] -= amperes
    found = []
    running = 0.0
    for index in range(len(cuts) - 1):
        running += steps[index]
        middle = (cuts[index] + cuts[index + 1]) / 2
        if low_edge <= middle <= high_edge:
            found.append((running, middle))
    return found


# vias: every solver via is charged to the nearest placed via of its layers, whose cuts share it

def check_vias(net, vias, placed, limits, results):
    by_cut = defaultdict(list)
    for via in placed:
        by_cut[via["cut"]].append(via)
    tables = {cut: buckets([via["box"] for via in group]) for cut, group in by_cut.items()}
    load = defaultdict(float)
    for cut, x0, y0, x1, y1, amperes in vias:
        group = by_cut.get(cut, [])
        table = tables.get(cut, {})
        best = None
        for x, y in ((x0, y0), (x1, y1)):
            column = int(x // BUCKET)
            row = int(y // BUCKET)
            for near_column in (column - 1, column, column + 1):
                for near_row in (row - 1, row, row + 1):
                    for index in table.get((near_column, near_row), []):
                        box = group[index]["box"]
                        distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                        if best is None or distance < best[0]:
                            best = (distance, index)
        if best is None or best[0] > VIA_REACH:
            raise CannotRun("%s: the %s via at (%.3f, %.3f) matches no via of the grid in the DEF"
                            % (net, cut, x0, y0))
        load[cut, best[1]] += amperes
    for (cut, index), amperes in load.items():
        via = by_cut[cut][index]
        limit = limits[cut] * 1e-3 * via["cuts"]
        results.append({"net": net, "layer": cut, "x": via["x"], "y": via["y"], "size": via["cuts"],
                        "amperes": amperes, "limit": limit, "share": amperes / limit})


# pads: the current that leaves each bond pad, and the grid that joins the pad ring to the core ring

def crosses(box, row):
    return inside(box, row[1], row[2]) != inside(box, row[3], row[4])


def pad_connections(die, currents, shapes, wire_results):
    rows = []
    for name, net, box, edge in die.supply_pads():
        bond = die.bonds.get("IO_BOND_" + name)
        if bond is None:
            raise CannotRun("pad %s has no bond pad IO_BOND_%s in the DEF" % (name, name))
        wires = currents[net][0]
        delivered = sum(row[5] for row in wires if crosses(bond, row))
        if delivered <= 0:
            raise CannotRun("no current leaves the bond pad of %s" % name)

        # the strip between the pad's inner face and the core box, two I/O cells either side
        across = 0 if edge in ("west", "east") else 1
        along = 1 - across
        face = {"west": box[2], "east": box[0], "south": box[3], "north": box[1]}[edge]
        # the zone stops 1 um short of the core box, so that the first row's rails stay out
        core_edge = {"west": die.core[0] - 1, "east": die.core[2] + 1, "south": die.core[1] - 1,
                     "north": die.core[3] + 1}[edge]
        low, high = box[along] - PAD_REACH, box[along + 2] + PAD_REACH
        zone = [0.0] * 4
        zone[across], zone[across + 2] = min(face, core_edge), max(face, core_edge)
        zone[along], zone[along + 2] = low, high

        stubs = [(layer, shape) for layer, boxes in shapes[net].items() for shape in boxes
                 if shape[across] < face < shape[across + 2]
                 and shape[along] < high and shape[along + 2] > low]
        layers = sorted({layer for layer, shape in stubs})
        spans = sorted({(round(shape[along], 2), round(shape[along + 2], 2)) for layer, shape in stubs})
        through = 0.0
        for row in wires:
            start, end = (row[1], row[2]), (row[3], row[4])
            if row[0] in layers and start[across] != end[across] \
                    and min(start[across], end[across]) < face < max(start[across], end[across]) \
                    and low < start[along] < high:
                through += row[5]
        grid = [item for item in wire_results if item["net"] == net and inside(zone, item["x"], item["y"])]
        worst = max(grid, key=lambda item: item["share"]) if grid else None
        rows.append({"pad": name, "net": net, "edge": edge, "delivered": delivered, "stubs": len(spans),
                     "layers": layers, "widths": sorted({round(span[1] - span[0], 2) for span in spans}),
                     "through": through, "worst": worst})
    if not rows:
        raise CannotRun("the DEF has no core supply pad")
    return rows


# the north arm's joint: every wire that crosses the analog corner's south edge line

def crossing_kind(die, x, grid):
    if x < die.core[0]:
        return "core ring, west side" if grid else "pad ring, west"
    if x < die.analog[0]:
        return "straps" if grid else "memory and cell pins"
    if x <= die.core[2]:
        return "analog block" if not grid else "straps east of the analog corner"
    return "core ring and stubs, east" if grid else "pad ring, east"


def joint_crossings(die, currents, shapes, limits):
    line = die.joint_y
    rows = []
    for net, (wires, vias) in currents.items():
        found = defaultdict(float)
        loose = defaultdict(float)
        for layer, x0, y0, x1, y1, amperes in wires:
            if x0 != x1 or not min(y0, y1) < line < max(y0, y1):
                continue
            boxes = [box for box in shapes[net].get(layer, [])
                     if box[0] <= x0 <= box[2] and box[1] < line < box[3]]
            if boxes:
                found[layer, max(boxes, key=lambda item: item[3] - item[1])] += amperes
            else:
                loose[layer, crossing_kind(die, x0, False)] += amperes
        if not found:
            raise CannotRun("no %s grid wire crosses the north arm's joint at y %.2f" % (net, line))
        for (layer, box), amperes in found.items():
            width = box[2] - box[0]
            limit = limits[layer] * 1e-3 * width
            x = (box[0] + box[2]) / 2
            rows.append({"net": net, "layer": layer, "x": x, "y": line, "size": width, "amperes": amperes,
                         "limit": limit, "share": amperes / limit, "grid": True,
                         "kind": crossing_kind(die, x, True)})
        for (layer, kind), amperes in loose.items():
            rows.append({"net": net, "layer": layer, "x": None, "y": line, "size": None, "amperes": amperes,
                         "limit": None, "share": None, "grid": False, "kind": kind})
    return rows


def channel_metal5(die, shapes):
    rows = []
    memories = sorted((box for master, box in die.macros.values() if master.startswith("RM_IHPSG13_2P")),
                      key=lambda box: (box[1], box[0]))
    # a channel is the gap between two memories that face each other across it
    for lower in memories:
        for upper in memories:
            gap = upper[1] - lower[3]
            if lower[0] == upper[0] and 0 < gap <= 150:
                channel = (lower[0], lower[3], lower[2], upper[1])
                for net in shapes:
                    area = 0.0
                    count = 0
                    longest = 0.0
                    for box in shapes[net].get("Metal5", []):
                        x0, y0 = max(box[0], channel[0]), max(box[1], channel[1])
                        x1, y1 = min(box[2], channel[2]), min(box[3], channel[3])
                        if x0 < x1 and y0 < y1:
                            area += (x1 - x0) * (y1 - y0)
                            count += 1
                            longest = max(longest, x1 - x0, y1 - y0)
                    rows.append({"channel": channel, "net": net, "area": area, "shapes": count,
                                 "longest": longest,
                                 "channel_area": (channel[2] - channel[0]) * (channel[3] - channel[1])})
    if not rows:
        raise CannotRun("no pair of line memories faces a channel")
    return rows


# a build folder is named from the checkout's root, wherever the checkout lies
def shown(path):
    path = os.path.abspath(path)
    index = path.rfind("/build/")
    return path[index + 1:] if index >= 0 else path


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def rst_table(title, header, rows, source):
    lines = [".. generated by scripts/em_check.py from %s; do not edit" % source, "",
             ".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % value for value in row[1:])
    return "\n".join(lines) + "\n"


def write_tables(folder, rst_folder, source, die, wire_results, via_results, pads, joint, channels, count):
    def scaled(item):
        return ["%.4f" % (item["amperes"] * 1e3), "%.4f" % (MARGIN * item["amperes"] * 1e3),
                "%.4f" % (item["limit"] * 1e3), "%.1f" % (100 * MARGIN * item["share"])]

    worst_wires = sorted(wire_results, key=lambda entry: -entry["share"])[:count]
    worst_vias = sorted(via_results, key=lambda entry: -entry["share"])[:count]
    worst_rows = []
    for kind, items, size in (("wire", worst_wires, "%.2f"), ("via", worst_vias, "%d")):
        for item in items:
            worst_rows.append([kind, item["net"], item["layer"], size % item["size"], "%.2f" % item["x"],
                               "%.2f" % item["y"], die.describe(item["x"], item["y"])] + scaled(item))
    write_csv(os.path.join(folder, "em_worst.csv"),
              ["kind", "net", "layer", "width_um_or_cuts", "x_um", "y_um", "place", "current_ma",
               "current_ma_at_1.25x", "limit_ma", "share_pct_at_1.25x"], worst_rows)

    pad_rows = []
    for row in pads:
        worst = row["worst"]
        pad_rows.append([row["pad"], row["net"], row["edge"], "%.2f" % (row["delivered"] * 1e3),
                         "%.2f" % (MARGIN * row["delivered"] * 1e3), str(row["stubs"]),
                         " ".join(row["layers"]) or "none",
                         " ".join("%.2f" % width for width in row["widths"]) or "-",
                         "%.2f" % (MARGIN * row["through"] * 1e3),
                         "%s %.2f um at %.1f, %.1f" % (worst["layer"], worst["size"], worst["x"], worst["y"])
                         if worst else "-",
                         "%.1f" % (100 * MARGIN * worst["share"]) if worst else "-"])
    write_csv(os.path.join(folder, "em_pads.csv"),
              ["pad", "net", "edge", "pad_current_ma", "pad_current_ma_at_1.25x", "stubs", "stub_layers",
               "stub_widths_um", "stub_current_ma_at_1.25x", "worst_grid_wire", "worst_share_pct_at_1.25x"],
              pad_rows)

    joint_rows = []
    for item in sorted(joint, key=lambda entry: (entry["net"], not entry["grid"], entry["x"] or 0)):
        row = [item["net"], item["kind"], item["layer"]]
        if item["grid"]:
            joint_rows.append(row + ["%.2f" % item["x"], "%.2f" % item["size"]] + scaled(item))
        else:
            joint_rows.append(row + ["-", "-", "%.4f" % (item["amperes"] * 1e3),
                                     "%.4f" % (MARGIN * item["amperes"] * 1e3), "-", "-"])
    write_csv(os.path.join(folder, "em_joint.csv"),
              ["net", "crossing", "layer", "x_um", "width_um", "current_ma", "current_ma_at_1.25x",
               "limit_ma", "share_pct_at_1.25x"], joint_rows)

    channel_rows = [["%.1f %.1f %.1f %.1f" % row["channel"], row["net"], "%.0f" % row["area"],
                     "%.2f" % (100 * row["area"] / row["channel_area"]), str(row["shapes"]),
                     "%.2f" % row["longest"]] for row in channels]
    write_csv(os.path.join(folder, "em_channels.csv"),
              ["channel_um", "net", "metal5_um2", "metal5_pct", "metal5_shapes", "longest_um"], channel_rows)

    if not rst_folder:
        return
    os.makedirs(rst_folder, exist_ok=True)
    for kind, size in (("wire", "width (um)"), ("via", "cuts")):
        header = ["net", "layer", size, "x, y (um)", "place", "current at 1.25 x (mA)", "limit (mA)",
                  "share at 1.25 x"]
        body = [[row[1], row[2], row[3], "%s, %s" % (row[4], row[5]), row[6], row[8], row[9], row[10] + "%"]
                for row in worst_rows if row[0] == kind]
        with open(os.path.join(rst_folder, "em_%ss.rst" % kind), "w") as stream:
            stream.write(rst_table("Worst grid %ss" % kind, header, body, source))
    body = [[row[0], row[2], row[4], row[5], row[6], row[8], row[9],
             row[10] + ("%" if row[10] != "-" else "")] for row in pad_rows]
    with open(os.path.join(rst_folder, "em_pads.rst"), "w") as stream:
        stream.write(rst_table("Core supply pad connections at 1.25 x",
                               ["pad", "edge", "pad current (mA)", "stubs", "stub layers",
                                "stub current (mA)", "worst grid wire within two I/O cells", "share"],
                               body, source))
    body = []
    kinds = ["core ring, west side", "straps", "straps east of the analog corner",
             "core ring and stubs, east", "pad ring, west", "memory and cell pins", "analog block",
             "pad ring, east"]
    for net in sorted({item["net"] for item in joint}):
        for kind in kinds:
            items = [item for item in joint if item["net"] == net and item["kind"] == kind]
            if not items:
                continue
            grid = [item for item in items if item["grid"]]
            layers = sorted({item["layer"] for item in items})
            worst = max(grid, key=lambda item: item["share"]) if grid else None
            body.append([net, kind, " ".join(layers), str(len(grid)) if grid else "-",
                         "%.2f" % (MARGIN * sum(item["amperes"] for item in items) * 1e3),
                         "%s %.2f um at x %.1f" % (worst["layer"], worst["size"], worst["x"])
                         if worst else "-",
                         "%.1f%%" % (100 * MARGIN * worst["share"]) if worst else "-"])
    with open(os.path.join(rst_folder, "em_joint.rst"), "w") as stream:
        stream.write(rst_table("Current across the north arm's joint at 1.25 x (y = %.2f um)" % die.joint_y,
                               ["net", "crossing", "layers", "grid wires", "current (mA)", "worst grid wire",
                                "share"], body, source))

    body = []
    for row in channels:
        x0, y0, x1, y1 = row["channel"]
        body.append([row["net"], "%.1f to %.1f, %.1f to %.1f" % (x0, x1, y0, y1), "%.0f" % row["area"],
                     "%.2f%%" % (100 * row["area"] / row["channel_area"]), str(row["shapes"]),
                     "%.2f" % row["longest"]])
    with open(os.path.join(rst_folder, "em_channels.rst"), "w") as stream:
        stream.write(rst_table("Supply Metal5 in the line memories' pin channels", [
            "net", "channel x, y (um)", "Metal5 (um2)", "of the channel", "shapes", "longest (um)"],
            body, source))


def table_lines(title, results, size_name, size_format, count):
    lines = ["%s, worst %d of %d:" % (title, min(count, len(results)), len(results)),
             "  %-4s %-10s %10s %10s %9s %12s %10s %8s"
             % ("net", "layer", "x um", "y um", size_name, "current mA", "limit mA", "share")]
    for item in sorted(results, key=lambda entry: -entry["share"])[:count]:
        lines.append("  %-4s %-10s %10.2f %10.2f %9s %12.4f %10.4f %7.1f%%"
                     % (item["net"], item["layer"], item["x"], item["y"], size_format % item["size"],
                        item["amperes"] * 1e3, item["limit"] * 1e3, 100 * item["share"]))
    return lines


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default=os.path.join(root, "build/signoff/nerine/ir"),
                        help="folder of the sign-off run's NET.current.csv files")
    parser.add_argument("--def", dest="def_path",
                        default=os.path.join(root, "build/nerine/results/ihp-sg13g2/nerine/base/6_final.def"),
                        help="routed DEF with the supply grid")
    parser.add_argument("--lef", default=os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
                        help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--tables", metavar="DIR",
                        help="write the worst wires and vias, the pad connections and the north arm's "
                             "joint as CSV")
    parser.add_argument("--rst", metavar="DIR", help="write the same tables as reStructuredText excerpts")
    arguments = parser.parse_args()

    try:
        stack, kinds, limits, lef_vias = read_lef(arguments.lef)
        currents = {net: read_currents(os.path.join(arguments.ir, net + ".current.csv"), stack, kinds)
                    for net in arguments.nets}
        used = set()
        for wires, vias in currents.values():
            used.update(wire[0] for wire in wires)
            used.update(via[0] for via in vias)
        missing = sorted(layer for layer in used if layer not in limits)
        if missing:
            raise CannotRun("the LEF gives no DCCURRENTDENSITY AVERAGE value for %s" % ", ".join(missing))
        shapes, placed = read_def(arguments.def_path, arguments.nets, stack, kinds, lef_vias)
        wire_results = []
        via_results = []
        left_out = defaultdict(lambda: (0, 0.0))
        for net, (wires, vias) in currents.items():
            check_wires(net, wires, shapes[net], limits, wire_results, left_out)
            check_vias(net, vias, placed[net], limits, via_results)
        if not wire_results or not via_results:
            raise CannotRun("no segment of the current files lies on the DEF's grid")
    except (CannotRun, OSError) as error:
        print("EM FAIL: the check cannot run: %s" % error)
        return 1

    # overlapping shapes, such as a strap and a via's landing, can report one place twice
    unique = {}
    for item in wire_results:
        key = (item["net"], item["layer"], round(item["x"], 2), round(item["y"], 2))
        if key not in unique or item["share"] > unique[key]["share"]:
            unique[key] = item
    wire_results = list(unique.values())

    print("currents from %s, grid from %s" % (arguments.ir, arguments.def_path))
    for net, (wires, vias) in currents.items():
        print("%s: %d wire and %d via segments" % (net, len(wires), len(vias)))
    for layer, (count, amperes) in sorted(left_out.items()):
        print("not on the grid (cell, macro or pad metal): %d %s segments, at most %.4f mA"
              % (count, layer, amperes * 1e3))
    print()
    print("\n".join(table_lines("wires", wire_results, "width um", "%.2f", arguments.top)))
    print()
    print("\n".join(table_lines("vias", via_results, "cuts", "%d", arguments.top)))
    print()

    if arguments.tables:
        try:
            die = die_layout.Die(arguments.def_path)
            pads = pad_connections(die, currents, shapes, wire_results)
            joint = joint_crossings(die, currents, shapes, limits)
            channels = channel_metal5(die, shapes)
            os.makedirs(arguments.tables, exist_ok=True)
            source = "%s and %s" % (shown(arguments.ir), shown(arguments.def_path))
            write_tables(arguments.tables, arguments.rst, source, die, wire_results, via_results, pads, joint,
                         channels, arguments.top)
        except (CannotRun, die_layout.LayoutError, OSError) as error:
            print("EM FAIL: the tables cannot be made: %s" % error)
            return 1
        for row in pads:
            print("pad %s (%s, %s): %.2f mA, %d stubs on %s, worst grid wire beside it %s"
                  % (row["pad"], row["net"], row["edge"], row["delivered"] * 1e3, row["stubs"],
                     " ".join(row["layers"]) or "no layer",
                     "%.1f%%" % (100 * row["worst"]["share"]) if row["worst"] else "none"))
        print("(pad and joint figures at the workload's power; the tables give them at %.2f x)" % MARGIN)
        for net in arguments.nets:
            straps = [item for item in joint
                      if item["net"] == net and item["kind"] in ("straps", "core ring, west side")]
            print("north arm joint (%s, y %.2f): %.2f mA on %d straps and the west ring side, worst %.1f%%"
                  % (net, die.joint_y, sum(item["amperes"] for item in straps) * 1e3, len(straps),
                     100 * max(item["share"] for item in straps)))
        print("tables in %s%s" % (arguments.tables,
                                  ", excerpts in %s" % arguments.rst if arguments.rst else ""))
        print()

    over = [item for item in wire_results + via_results if item["share"] > SHARE]
    worst = max(wire_results + via_results, key=lambda entry: entry["share"])
    summary = ("worst %.1f%% (%s %s at %.2f, %.2f), limit %.0f%% of the DC limit at the workload's power "
               "(%.1f%% against %.0f%% at %.2f x)" % (
                   100 * worst["share"], worst["net"], worst["layer"], worst["x"], worst["y"], 100 * SHARE,
                   100 * MARGIN * worst["share"], 100 * LIMIT, MARGIN))
    if over:
        print("EM FAIL: %d of %d wires and vias over the limit, %s"
              % (len(over), len(wire_results) + len(via_results), summary))
        return 1
    print("EM PASS: %d wires and %d vias, %s" % (len(wire_results), len(via_results), summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
