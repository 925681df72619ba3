import argparse
import os
import re
from pathlib import Path

import klayout.db as db

# prBoundary.boundary, as in the kit's SRAM layouts. Datatype 0 would be taken by the density
# deck as the chip area.
BOUNDARY = (189, 4)

# Obstructions go on the kit's fill keep-out datatype (nofill), which Magic reads as an
# obstruction and which no mask is made from. Solid metal there would short the pins.
OBSTRUCTION = 23


def layer_map(path):
    drawing, pin, label = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            label[purposes[0].split("/")[0]] = (number, datatype)
        elif "NET" in purposes:
            drawing[name] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pin[name] = (number, datatype)
    return drawing, pin, label


def read_macro(path, name):
    text = re.sub(r"#.*", "", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    at, inside, pin, layer = 0, False, None, None
    while at < len(tokens):
        word = tokens[at]
        if word == "MACRO":
            inside = tokens[at + 1] == name
            at += 2
            continue
        if not inside:
            at += 1
            continue
        if word == "END" and tokens[at + 1] == name:
            break
        if word == "SIZE":
            macro["size"] = (float(tokens[at + 1]), float(tokens[at + 3]))
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[at + 1]), float(tokens[at + 2]))
        elif word == "PIN":
            pin = tokens[at + 1]
            macro["pins"][pin] = []
            at += 2
            continue
        elif word == "OBS":
            pin = None
        elif word == "END" and pin is not None and tokens[at + 1] == pin:
            pin = None
            at += 2
            continue
        elif word == "LAYER":
            layer = tokens[at + 1]
        elif word in ("RECT", "POLYGON"):
            end = tokens.index(";", at)
            words = tokens[at + 1:end]
            if words[0] == "MASK":
                words = words[2:]
            values = [float(value) for value in words]
            points = list(zip(values[0::2], values[1::2]))
            if word == "RECT":
                shape = db.DPolygon(db.DBox(*points[0], *points[1]))
            else:
                shape = db.DPolygon([db.DPoint(*point) for point in points])
            target = macro["pins"][pin] if pin is not None else macro["obstructions"]
            target.append((layer, shape))
            at = end
        at += 1
    if macro["size"] is None:
        raise SystemExit(f"{path}: no MACRO {name} with a SIZE")
    return macro


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description="GDS abstract of a black-box macro from its LEF")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--cell", default="nerine_analog")
    parser.add_argument("--map", default=str(kit))
    arguments = parser.parse_args()

    drawing, pin_purpose, label_purpose = layer_map(arguments.map)
    macro = read_macro(arguments.lef, arguments.cell)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(arguments.cell)
    shift = db.DTrans(db.DVector(*macro["origin"]))

    # outline
    width, height = macro["size"]
    cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, width, height))

    # pins with their labels
    for name, shapes in macro["pins"].items():
        for layer, shape in shapes:
            if layer not in drawing:
                raise SystemExit(f"{arguments.lef}: pin {name} on {layer}, which the layer map lacks")
            placed = shift * shape
            cell.shapes(layout.layer(*drawing[layer])).insert(placed)
            cell.shapes(layout.layer(*pin_purpose[layer])).insert(placed)
            centre = placed.bbox().center()
            cell.shapes(layout.layer(*label_purpose[layer])).insert(db.DText(name, centre.x, centre.y))

    # obstructions
    for layer, shape in macro["obstructions"]:
        if layer in drawing:
            cell.shapes(layout.layer(drawing[layer][0], OBSTRUCTION)).insert(shift * shape)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(arguments.output, options)
    print(f"{arguments.cell}: {width:g} x {height:g} um, {len(macro['pins'])} pins, "
          f"{len(macro['obstructions'])} obstructions -> {arguments.output}")


if __name__ == "__main__":
    main()
