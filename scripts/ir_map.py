#!/usr/bin/env python3
"""Draw each rail's static drop over the die from the sign-off run's IR output, and list its worst places."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import die_layout

MARGIN = 1.25
LIMIT_PCT = 2.0
# places of one hot spot lie within this distance of its worst instance
SPOT = 150.0
SPOTS = 5
STEPS = 10
# no current flows in these, so they only echo the rail beneath them
PASSIVE = re.compile(r"^(FILLER_|ANTENNA_|PHY_|TAP_|DECAP_)")


# a build folder is named from the checkout's root, wherever the checkout lies
def shown(path):
    path = os.path.abspath(path)
    index = path.rfind("/build/")
    return path[index + 1:] if index >= 0 else path


class CannotRun(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise CannotRun("no solver log %s" % path)
    fields = {}
    with open(path) as stream:
        for line in stream:
            if ":" in line:
                key, value = line.split(":", 1)
                fields[key.strip()] = value.strip()
    wanted = {"supply": "Supply voltage", "worst": "Worstcase IR drop", "percent": "Percentage drop",
              "power": "Total power"}
    found = {}
    for key, label in wanted.items():
        if label not in fields:
            raise CannotRun("%s has no '%s' line" % (path, label))
        found[key] = float(fields[label].split()[0])
    return found


def read_voltages(path, supply, power_net):
    if not os.path.isfile(path):
        raise CannotRun("no voltage file %s" % path)
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun("%s:1: not the header of a voltage file" % path)
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise CannotRun("%s:%d: unreadable line" % (path, reader.line_num))
            drop = supply - volts if power_net else volts
            points.append((row[0].replace("\\", ""), row[1], x, y, drop))
    if not points:
        raise CannotRun("%s holds no terminal" % path)
    return points


def read_masters(def_path):
    masters = {}
    section = False
    pattern = re.compile(r"^\s*- (\S+) (\S+)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = pattern.match(line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters


def hot_spots(points, count):
    active = sorted((point for point in points if not PASSIVE.match(point[0])), key=lambda point: -point[4])
    spots = []
    for point in active:
        if all(math.hypot(point[2] - spot[2], point[3] - spot[3]) > SPOT for spot in spots):
            spots.append(point)
            if len(spots) == count:
                break
    return spots


# the picture: drop per square bin, die outline, core box, macros, pads and a legend

def colour(step):
    fraction = step / (STEPS - 1)
    stops = [(0.0, (40, 60, 160)), (0.35, (40, 170, 200)), (0.6, (250, 220, 60)), (0.8, (245, 140, 40)),
             (1.0, (200, 30, 30))]
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if fraction <= right:
            part = (fraction - left) / (right - left)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(low, high))
            return (red << 16) | (green << 8) | blue
    return 0xC81E1E


def draw(path, die, points, net, scale_mv, supply, title, bin_um):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_" + net)

    def box(x0, y0, x1, y1):
        return kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    def text(layer, words, x, y, size=28.0):
        label = kdb.Text(words, kdb.Trans(kdb.Vector(round(x * 1000), round(y * 1000))))
        label.size = round(size * 1000)
        label.font = 0
        top.shapes(layer).insert(label)

    heat = [layout.layer(100 + step, 0) for step in range(STEPS)]
    worst_bin = {}
    for point in points:
        key = (int(point[2] // bin_um), int(point[3] // bin_um))
        if point[4] > worst_bin.get(key, -1.0):
            worst_bin[key] = point[4]
    for (column, row), drop in worst_bin.items():
        step = min(STEPS - 1, max(0, int(drop * 1e3 / scale_mv * STEPS)))
        top.shapes(heat[step]).insert(box(column * bin_um, row * bin_um,
                                          (column + 1) * bin_um, (row + 1) * bin_um))

    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    supplies = layout.layer(3, 0)
    pads = layout.layer(4, 0)
    labels = layout.layer(5, 0)
    top.shapes(outline).insert(box(*die.die))
    top.shapes(outline).insert(box(*die.core))
    for name, (master, area) in die.macros.items():
        top.shapes(macros).insert(box(*area))
        text(labels, die_layout.short(name), area[0] + 10, (area[1] + area[3]) / 2)
    for name, (master, area) in die.pads.items():
        top.shapes(pads).insert(box(*area))
    for name, rail, area, edge in die.supply_pads():
        if rail == net:
            top.shapes(supplies).insert(box(*area))
    worst = max(points, key=lambda point: point[4])
    marker = layout.layer(6, 0)
    ring = kdb.DPolygon([kdb.DPoint(worst[2] + 30 * math.cos(turn * math.pi / 8),
                                    worst[3] + 30 * math.sin(turn * math.pi / 8)) for turn in range(16)])
    top.shapes(marker).insert(ring.to_itype(layout.dbu))
    text(labels, "worst", worst[2] + 40, worst[3] - 10)
    text(labels, title, die.die[0], die.die[3] + 50, 34.0)

    # legend beside the die
    left = die.die[2] + 80
    height = (die.die[3] - die.die[1]) / (STEPS + 4)
    for step in range(STEPS):
        low = scale_mv * step / STEPS
        y = die.die[1] + height * (step + 1)
        top.shapes(heat[step]).insert(box(left, y, left + 120, y + height * 0.8))
        text(labels, "%.2f mV, %.3f%%" % (low, 100 * low / 1e3 / supply), left + 150, y + height * 0.25)
    text(labels, "drop from", left, die.die[1] + height * (STEPS + 1.2))
    top.shapes(supplies).insert(box(left, die.die[1], left + 120, die.die[1] + height * 0.6))
    text(labels, "%s supply pads" % net, left + 150, die.die[1] + height * 0.15)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, pattern, width=1):
        node = klay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        node.transparent = False
        view.insert_layer(view.end_layers(), node)

    for step, layer in enumerate(heat):
        show(layer, colour(step), colour(step), 0)
    show(macros, 0xD8D8D8, 0x404040, 0, 2)
    show(pads, 0xFFFFFF, 0x808080, 1, 1)
    show(supplies, 0x202020, 0x202020, 0)
    show(marker, 0xFFFFFF, 0x000000, 1, 3)
    show(outline, 0x000000, 0x000000, 1, 2)
    show(labels, 0x000000, 0x000000, 0)
    view.zoom_box(kdb.DBox(die.die[0] - 40, die.die[1] - 40, die.die[2] + 900, die.die[3] + 140))
    view.save_image(path, 1500, 1200)
    if not os.path.isfile(path):
        raise CannotRun("KLayout wrote no %s" % path)


# a text chunk right after the header names the generator
def mark_png(path, words):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise CannotRun("%s is not a PNG" % path)
    body = b"tEXt" + b"Comment\x00" + words.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as stream:
        stream.write(data[:end] + chunk + data[end:])


def rst_table(title, header, rows, source):
    lines = [".. generated by scripts/ir_map.py from %s; do not edit" % source, "",
             ".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % value for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default=os.path.join(root, "build/signoff/nerine/ir"),
                        help="folder of the sign-off run's NET.log and NET.voltage.csv")
    parser.add_argument("--def", dest="def_path",
                        default=os.path.join(root, "build/nerine/final/6_final.def"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pictures", default=os.path.join(root, "build/power_integrity"),
                        help="folder of the drop maps (ir_drop_NET.png)")
    parser.add_argument("--tables", default=os.path.join(root, "build/power_integrity"),
                        help="folder of the CSV")
    parser.add_argument("--rst", help="folder of the reStructuredText excerpts")
    parser.add_argument("--label", default="sign-off run", help="run named in the pictures' titles")
    parser.add_argument("--bin", type=float, default=10.0, help="square bin of the map in um")
    arguments = parser.parse_args()

    try:
        die = die_layout.Die(arguments.def_path)
        masters = read_masters(arguments.def_path)
        logs = {net: read_log(os.path.join(arguments.ir, net + ".log")) for net in arguments.nets}
        supply = max(log["supply"] for log in logs.values())
        if supply <= 0:
            raise CannotRun("no net in %s has a supply voltage above 0" % arguments.ir)
        os.makedirs(arguments.pictures, exist_ok=True)
        os.makedirs(arguments.tables, exist_ok=True)
        summary = []
        spot_rows = []
        for net in arguments.nets:
            log = logs[net]
            power_net = log["supply"] > 0
            points = read_voltages(os.path.join(arguments.ir, net + ".voltage.csv"), log["supply"], power_net)
            worst = max(points, key=lambda point: point[4])
            # the log rounds to three digits
            if abs(worst[4] - log["worst"]) > 0.006 * log["worst"] + 1e-6:
                raise CannotRun("%s: the worst terminal drops %.4f mV, the log says %.4f mV"
                                % (net, worst[4] * 1e3, log["worst"] * 1e3))
            percent = 100 * worst[4] / supply
            summary.append([net, "%.2f" % (log["power"] * 1e3), "%.2f" % (worst[4] * 1e3), "%.3f" % percent,
                            "%.3f" % (MARGIN * percent), "%.1f" % LIMIT_PCT])
            for rank, spot in enumerate(hot_spots(points, SPOTS), 1):
                spot_rows.append([net, str(rank), spot[0], masters.get(spot[0], "?"), "%.1f" % spot[2],
                                  "%.1f" % spot[3], die.describe(spot[2], spot[3]), "%.3f" % (spot[4] * 1e3),
                                  "%.3f" % (100 * spot[4] / supply),
                                  "%.3f" % (MARGIN * 100 * spot[4] / supply)])

            scale = max(0.5, math.ceil(worst[4] * 1e3 * 2) / 2)
            title = "%s static drop, %s: worst %.2f mV (%.2f%% of %.2f V) at (%.0f, %.0f)" % (
                net, arguments.label, worst[4] * 1e3, percent, supply, worst[2], worst[3])
            picture = os.path.join(arguments.pictures, "ir_drop_%s.png" % net.lower())
            draw(picture, die, points, net, scale, supply, title, arguments.bin)
            mark_png(picture, "generated by scripts/ir_map.py from %s" % shown(arguments.ir))
            print("%s: worst %.3f mV (%.3f%%, %.3f%% at %.2f x) at %s (%.1f, %.1f), %s; map %s"
                  % (net, worst[4] * 1e3, percent, MARGIN * percent, MARGIN, worst[0], worst[2], worst[3],
                     die.describe(worst[2], worst[3]), picture))

        with open(os.path.join(arguments.tables, "ir_summary.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "power_mw", "worst_mv", "worst_pct", "worst_pct_at_1.25x",
                             "limit_pct_at_1.25x"])
            writer.writerows(summary)
        with open(os.path.join(arguments.tables, "ir_spots.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "rank", "instance", "cell", "x_um", "y_um", "place", "drop_mv", "drop_pct",
                             "drop_pct_at_1.25x"])
            writer.writerows(spot_rows)
        if arguments.rst:
            source = shown(arguments.ir)
            os.makedirs(arguments.rst, exist_ok=True)
            with open(os.path.join(arguments.rst, "ir_summary.rst"), "w") as stream:
                stream.write(rst_table("Static drop per rail", [
                    "rail", "power solved (mW)", "worst drop (mV)", "at the workload's power",
                    "at 1.25 x", "limit at 1.25 x"],
                    [[row[0], row[1], row[2], row[3] + "%", row[4] + "%", row[5] + "%"] for row in summary],
                    source))
            with open(os.path.join(arguments.rst, "ir_spots.rst"), "w") as stream:
                stream.write(rst_table("Worst instances, one per hot spot", [
                    "rail", "instance", "cell", "x, y (um)", "place", "drop (mV)", "at 1.25 x"],
                    [[row[0], "``%s``" % row[2], row[3], "%s, %s" % (row[4], row[5]), row[6], row[7], row[9] + "%"]
                     for row in spot_rows], source))
    except (CannotRun, die_layout.LayoutError, OSError) as error:
        print("IR MAP FAIL: %s" % error)
        return 1

    print("IR MAP DONE: %s" % ", ".join("%s %s%% at %.2f x" % (row[0], row[4], MARGIN) for row in summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
