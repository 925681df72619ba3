#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUPPLY_KINDS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVdd",
    "sg13g2_IOPadIOVss": "IOVss",
}
EDGES = [("west", "IO_WEST"), ("south", "IO_SOUTH"), ("east", "IO_EAST"), ("north", "IO_NORTH")]
BOND_PREFIX = "IO_BOND_"

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = r"\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+" + POINT + r"\s+(\S+)")
PIN_NET = re.compile(r"\+\s+NET\s+(\S+)")
PORT_RECT = re.compile(r"\+\s+LAYER\s+\S+\s+(?:\+\s+\S+\s+\S+\s+)?" + POINT + r"\s*" + POINT)
PORT_PLACE = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+" + POINT + r"\s+(\S+)")


class CannotRun(Exception):
    pass


def statements(lines, first_line):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise CannotRun("%s section has no END" % first_line)


def read_def(path):
    units = None
    die = None
    pads = {}
    bonds = {}
    ports = []
    sections = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = re.findall(POINT, line)
                if len(corners) != 2:
                    raise CannotRun("DIEAREA is not a rectangle: " + line.strip())
                die = [float(value) for corner in corners for value in corner]
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in statements(lines, "COMPONENTS"):
                    if "IOPad" not in statement and BOND_PREFIX not in statement:
                        continue
                    match = COMPONENT.match(statement)
                    if not match:
                        raise CannotRun("unplaced or unread component: " + statement)
                    name, master, x, y, _ = match.groups()
                    if name.startswith(BOND_PREFIX):
                        bonds[name[len(BOND_PREFIX):]] = (float(x), float(y))
                    elif master.startswith("sg13g2_IOPad"):
                        pads[name] = master
            elif words[0] == "PINS":
                sections.add("PINS")
                for statement in statements(lines, "PINS"):
                    net = PIN_NET.search(statement)
                    pin = statement.split()[1]
                    if not net:
                        raise CannotRun("pin without a net: " + statement)
                    parts = statement.split("+ PORT")
                    for part in parts[1:] if len(parts) > 1 else parts:
                        rect = PORT_RECT.search(part)
                        place = PORT_PLACE.search(part)
                        if not rect or not place:
                            raise CannotRun("pin %s has a port without a shape or place" % pin)
                        x0, y0, x1, y1 = (float(value) for value in rect.groups())
                        x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
                        if orient != "N" and (x0 + x1 != 0 or y0 + y1 != 0):
                            raise CannotRun("pin %s: off-centre port shape in orientation %s"
                                            % (pin, orient))
                        ports.append((pin, net.group(1), x + (x0 + x1) / 2, y + (y0 + y1) / 2,
                                      x + min(x0, x1), y + min(y0, y1)))
    for needed in ("COMPONENTS", "PINS"):
        if needed not in sections:
            raise CannotRun("no %s section" % needed)
    if units is None or die is None:
        raise CannotRun("no UNITS or DIEAREA")
    if not pads:
        raise CannotRun("no pad cells")
    return units, die, pads, bonds, ports


def read_order(path):
    with open(path) as source:
        text = source.read()
    order = {}
    for row, body in re.findall(r"set\s+pad_order\((IO_\w+)\)\s*\{([^}]*)\}", text):
        order[row] = [word for word in body.split() if word != "gap"]
    for _, row in EDGES:
        if row not in order:
            raise CannotRun("%s has no pad order for %s" % (path, row))
    return order


def micrometres(value, units):
    text = "%.3f" % (value / units)
    return text.rstrip("0").rstrip(".")


def source_label(path):
    parts = os.path.normpath(os.path.abspath(path)).split(os.sep)
    if "build" in parts:
        return "/".join(parts[len(parts) - 1 - parts[::-1].index("build"):])
    return os.path.basename(path)


def pad_rows(die, pads, bonds, ports):
    by_corner = {}
    for port in ports:
        by_corner[(port[4], port[5])] = port
    x_min, y_min, x_max, y_max = die
    rows = {edge: [] for edge, _ in EDGES}
    for instance, master in sorted(pads.items()):
        if instance not in bonds:
            raise CannotRun("pad %s has no bond pad %s%s" % (instance, BOND_PREFIX, instance))
        port = by_corner.get(bonds[instance])
        if port is None:
            raise CannotRun("bond pad of %s is no port shape of any pin" % instance)
        pin, net, x, y = port[:4]
        kind = SUPPLY_KINDS.get(master, pin)
        label = net if master in SUPPLY_KINDS else pin
        if master in SUPPLY_KINDS and net.upper() != kind.upper():
            raise CannotRun("%s pad %s is bonded to net %s" % (kind, instance, net))
        distance = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        edge = min(distance, key=distance.get)
        along = y if edge in ("west", "east") else x
        rows[edge].append((along, kind, label, master, x, y))
    for edge in rows:
        rows[edge].sort()
    return rows


def check_order(rows, order):
    faults = []
    for edge, row in EDGES:
        found = [kind for _, kind, *_ in rows[edge]]
        if found != order[row]:
            faults.append("%s edge: DEF has %s, pad order has %s"
                          % (edge, " ".join(found), " ".join(order[row])))
    return faults


def table(rows, units, die, label):
    width = micrometres(die[2] - die[0], units)
    height = micrometres(die[3] - die[1], units)
    title = "Pads of the %s x %s um die, bond pad centres from its southwest corner" % (
        width, height)
    lines = [
        ".. generated by scripts/pad_table.py from %s" % label,
        "",
        ".. list-table:: " + title,
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - position",
        "     - pad",
        "     - cell",
        "     - x (um)",
        "     - y (um)",
    ]
    for edge, _ in EDGES:
        for position, (_, _, name, master, x, y) in enumerate(rows[edge]):
            lines += [
                "   * - %s" % edge,
                "     - %d" % position,
                "     - ``%s``" % name,
                "     - ``%s``" % master,
                "     - %s" % micrometres(x, units),
                "     - %s" % micrometres(y, units),
            ]
    return "\n".join(lines) + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Pad table of a final DEF, as reStructuredText.")
    parser.add_argument("def_path", help="final DEF of a full run")
    parser.add_argument("--order", default=os.path.join(root, "flow", "pad_order.tcl"),
                        help="pad order that the DEF must follow")
    args = parser.parse_args()

    try:
        units, die, pads, bonds, ports = read_def(args.def_path)
        order = read_order(args.order)
        rows = pad_rows(die, pads, bonds, ports)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print("pad_table: cannot run: %s" % error, file=sys.stderr)
        return 2

    faults = check_order(rows, order)
    if faults:
        for fault in faults:
            print("pad_table: " + fault, file=sys.stderr)
        return 1
    sys.stdout.write(table(rows, units, die, source_label(args.def_path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
