"""Die outline, core box, macros and pads of a routed DEF, and a short name for any place on it."""

import glob
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENTS_TURNED = {"E", "W", "FE", "FW"}
# a place this close to a macro is named after it
NEAR = 60.0


class LayoutError(Exception):
    pass


def default_lefs():
    flow = os.environ.get("FLOW_HOME", "")
    kit = os.environ.get("PDK_ROOT", "")
    lefs = glob.glob(os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    lefs += [os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_io.lef"),
             os.path.join(flow, "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"),
             os.path.join(ROOT, "views/nerine_analog.lef")]
    return lefs


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError("no LEF %s" % path)
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Die:
    def __init__(self, def_path, lefs=None):
        if not os.path.isfile(def_path):
            raise LayoutError("no DEF %s" % def_path)
        sizes = macro_sizes(lefs or default_lefs())
        self.macros = {}
        self.pads = {}
        self.bonds = {}
        scale = None
        rows = []
        wanted = re.compile(r"^\s*- (\S+) (RM_\S+|nerine_analog|sg13g2_IOPad\S+|bondpad_\S+) "
                            r".*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
        section = None
        with open(def_path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(value / scale for value in values[:4])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y = float(words[3]) / scale, float(words[4]) / scale
                    count, step = int(words[7]), float(words[11]) / scale
                    rows.append((x, y, x + count * step))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("END COMPONENTS"):
                    break
                elif section == "components":
                    match = wanted.match(line)
                    if not match:
                        continue
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        raise LayoutError("no LEF gives the size of %s" % master)
                    width, height = sizes[master]
                    if orient in ORIENTS_TURNED:
                        width, height = height, width
                    x, y = float(x) / scale, float(y) / scale
                    box = (x, y, x + width, y + height)
                    if master.startswith("bondpad"):
                        self.bonds[name] = box
                    elif master.startswith("sg13g2_IOPad"):
                        self.pads[name] = (master, box)
                    else:
                        self.macros[name] = (master, box)
        if scale is None or not rows:
            raise LayoutError("%s has no UNITS or no ROW" % def_path)
        row_height = min(b[1] - a[1] for a, b in zip(sorted(rows), sorted(rows)[1:]) if b[1] > a[1])
        self.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                     max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
        analog = [box for master, box in self.macros.values() if master == "nerine_analog"]
        if len(analog) != 1:
            raise LayoutError("%s has %d analog blocks, not one" % (def_path, len(analog)))
        self.analog = analog[0]
        # the north arm is the part of the core west of the analog corner, north of its south edge
        self.joint_y = self.analog[1]
        self.arm = (self.core[0], self.joint_y, self.analog[0], self.core[3])

    def edge(self, box):
        middle_x = (box[0] + box[2]) / 2
        middle_y = (box[1] + box[3]) / 2
        distances = {"west": middle_x - self.die[0], "east": self.die[2] - middle_x,
                     "south": middle_y - self.die[1], "north": self.die[3] - middle_y}
        return min(distances, key=distances.get)

    def supply_pads(self):
        found = []
        for name, (master, box) in sorted(self.pads.items()):
            if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
                found.append((name, "VDD" if master.endswith("Vdd") else "VSS", box, self.edge(box)))
        return found

    def describe(self, x, y):
        for name, (master, box) in self.macros.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "over " + short(name)
        core = self.core
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            nearest = min(self.pads.items(), key=lambda item: distance(item[1][1], x, y))
            return "%s ring by %s" % (self.edge((x, y, x, y)), short(nearest[0]))
        region = "north arm" if y > self.joint_y and x < self.analog[0] else "body"
        name, (master, box) = min(self.macros.items(), key=lambda item: distance(item[1][1], x, y))
        if distance(box, x, y) <= NEAR:
            return "%s, %s of %s" % (region, side(box, x, y), short(name))
        if region == "body":
            # thirds of the body's width and height
            height = self.joint_y - core[1]
            width = core[2] - core[0]
            row = ["south", "", "north"][min(2, int(3 * (y - core[1]) / height))]
            column = ["west", "", "east"][min(2, int(3 * (x - core[0]) / width))]
            return "body, %s" % ((row + column) or "middle")
        return region


def distance(box, x, y):
    return ((max(box[0] - x, 0, x - box[2])) ** 2 + (max(box[1] - y, 0, y - box[3])) ** 2) ** 0.5


def side(box, x, y):
    if x < box[0]:
        return "west"
    if x > box[2]:
        return "east"
    return "south" if y < box[1] else "north"


def short(name):
    return name.replace("u_core.", "").replace(".u_macro", "")
