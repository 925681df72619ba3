import argparse
import importlib.util
import pathlib

import klayout.db as db

spec = importlib.util.spec_from_file_location("tile_fill", pathlib.Path(__file__).parent.parent / "flow" / "tile_fill.py")
tile_fill = importlib.util.module_from_spec(spec)
spec.loader.exec_module(tile_fill)


def fill_cell(layout, path, top):
    cell = layout.cell(f"{top}_tile_fill")
    if cell is None:
        raise SystemExit(f"{path}: no cell {top}_tile_fill")
    return cell


def main():
    parser = argparse.ArgumentParser(description="ECO stream with the base's fill kept on every layer the ECO leaves alone")
    parser.add_argument("--filled", required=True, help="the ECO stream after tile_fill.py")
    parser.add_argument("--base", required=True, help="the base's final stream")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="nerine")
    arguments = parser.parse_args()

    eco = db.Layout()
    eco.read(arguments.filled)
    base = db.Layout()
    base.read(arguments.base)
    eco_fill = fill_cell(eco, arguments.filled, arguments.top)
    base_fill = fill_cell(base, arguments.base, arguments.top)
    redone = {tile_fill.METALS[name] for name in arguments.layers if name in tile_fill.METALS}

    # Fill of the changed metals is the one just drawn around the new wiring. Every other layer
    # gets the base's fill back, shape for shape.
    numbers = set()
    for index in base.layer_indexes():
        info = base.get_info(index)
        if not base_fill.shapes(index).is_empty():
            numbers.add((info.layer, info.datatype))
    for index in eco.layer_indexes():
        info = eco.get_info(index)
        if not eco_fill.shapes(index).is_empty():
            numbers.add((info.layer, info.datatype))
    for layer, datatype in sorted(numbers):
        eco_index = eco.layer(layer, datatype)
        base_index = base.layer(layer, datatype)
        if layer in redone:
            before, after = db.Region(base_fill.shapes(base_index)), db.Region(eco_fill.shapes(eco_index))
            print(f"fill: {layer}/{datatype} redone, {before.count()} pieces before, {after.count()} after, "
                  f"{(after.area() - before.area()) * eco.dbu ** 2:+.2f} um2")
            continue
        eco_fill.shapes(eco_index).clear()
        eco_fill.shapes(eco_index).insert(base_fill.shapes(base_index))
        print(f"fill: {layer}/{datatype} kept from the base, {eco_fill.shapes(eco_index).size()} pieces")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    eco.write(arguments.output, options)
    print(f"fill: written to {arguments.output}")


if __name__ == "__main__":
    main()
