import argparse
import collections
import json
import re
import time

ROUTING_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "NEW")


class Tech:
    def __init__(self, path):
        self.layers = []
        self.width = {}
        self.vias = {}
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                self.layers.append(name)
                if width:
                    self.width[name] = round(float(width.group(1)) * 1000)
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            self.vias[match.group(1)] = shapes


# one routing statement of a regular net, as write_def puts it on a line
class Statement:

    def __init__(self, text, tech, rule_widths):
        self.text = text.strip().rstrip(";").strip()
        words = self.text.split()
        if words[0] == "+":
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            raise ValueError(f"unknown routing statement: {self.text}")
        self.layer = words[0]
        index = 1
        self.taper = False
        if index < len(words) and words[index] == "TAPER":
            self.taper = True
            index += 1
        if index < len(words) and words[index] in ("TAPERRULE", "STYLE", "MASK"):
            raise ValueError(f"unsupported routing option: {self.text}")
        self.points = []
        self.via = None
        self.rect = None
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                previous = (x, y)
                self.points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                self.rect = tuple(int(value) for value in words[index + 2:close])
                index = close + 1
            elif word in tech.vias:
                if self.via is not None:
                    raise ValueError(f"two vias in one statement: {self.text}")
                self.via = word
                index += 1
            else:
                raise ValueError(f"unknown word {word} in: {self.text}")
        if not self.points:
            raise ValueError(f"routing statement without a point: {self.text}")
        width = tech.width[self.layer] if self.taper else rule_widths.get(self.layer, tech.width[self.layer])
        self.shapes = []
        if self.rect is not None:
            x, y, _ = self.points[0]
            dx1, dy1, dx2, dy2 = self.rect
            self.shapes.append((self.layer, x + dx1, y + dy1, x + dx2, y + dy2))
        for (x1, y1, e1), (x2, y2, e2) in zip(self.points, self.points[1:]):
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                self.shapes.append((self.layer, left, y1 - half, right, y1 + half))
            elif x1 == x2:
                bottom, top = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                self.shapes.append((self.layer, x1 - half, bottom, x1 + half, top))
            else:
                raise ValueError(f"diagonal wire: {self.text}")
        if self.via is not None:
            x, y, _ = self.points[-1]
            for layer, x1, y1, x2, y2 in tech.vias[self.via]:
                self.shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
        self.layers = {shape[0] for shape in self.shapes}

    def key(self):
        points = " ".join(f"{x} {y}" + ("" if e is None else f" {e}") for x, y, e in self.points)
        return f"{self.layer}{' TAPER' if self.taper else ''} {points} {self.via or ''} {self.rect or ''}"


class Net:
    def __init__(self, lines):
        text = " ".join(line.strip() for line in lines)
        cut = len(text)
        for keyword in ROUTING_KEYWORDS[:3]:
            found = text.find(keyword + " ")
            if found >= 0:
                cut = min(cut, found)
        self.header = text[:cut].strip().rstrip(";").strip()
        words = self.header.split()
        self.name = words[1]
        self.pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", self.header)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", self.header)
        self.rule = rule.group(1) if rule else None
        self.routing = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith(ROUTING_KEYWORDS):
                self.routing.append(stripped[stripped.find("+ ROUTED"):] if "+ ROUTED" in stripped else stripped)

    def statements(self, tech, rules):
        widths = rules.get(self.rule, {})
        return [Statement(text, tech, widths) for text in self.routing]


class Def:
    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().splitlines()
        self.sections = {}
        opened = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words or line.startswith(" "):
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in opened:
                self.sections[words[1]] = (opened.pop(words[1]), number)
            elif len(words) >= 3 and words[-1] == ";" and words[1].isdigit():
                opened[words[0]] = number
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:20])).group(1))
        self.rules = self._rules()

    def _rules(self):
        rules = {}
        if "NONDEFAULTRULES" not in self.sections:
            return rules
        start, end = self.sections["NONDEFAULTRULES"]
        name = None
        for line in self.lines[start + 1:end]:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                rules[name] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
        return rules

    def blocks(self, section):
        start, end = self.sections[section]
        block = []
        for line in self.lines[start + 1:end]:
            if line.startswith("    - ") and block:
                raise ValueError(f"{section}: entry without an end: {block[0]}")
            block.append(line)
            if line.rstrip().endswith(";"):
                yield block
                block = []
        if block:
            raise ValueError(f"{section}: entry without an end: {block[0]}")

    def nets(self):
        return collections.OrderedDict((net.name, net) for net in map(Net, self.blocks("NETS")))

    def fills(self):
        start, end = self.sections["FILLS"]
        found = []
        for line in self.lines[start + 1:end]:
            words = line.split()
            if words[:2] != ["-", "LAYER"] or words[3] != "RECT":
                raise ValueError(f"FILLS: unread line: {line}")
            found.append((words[2], int(words[5]), int(words[6]), int(words[9]), int(words[10])))
        return found


def touches(first, second, gap=0):
    return (first[0] == second[0] and first[1] <= second[3] + gap and second[1] <= first[3] + gap
            and first[2] <= second[4] + gap and second[2] <= first[4] + gap)


# shapes in buckets of a coarse grid, for overlap queries
class Index:
    def __init__(self, step=5000):
        self.step = step
        self.buckets = collections.defaultdict(list)

    def cells(self, shape, gap=0):
        for i in range((shape[1] - gap) // self.step, (shape[3] + gap) // self.step + 1):
            for j in range((shape[2] - gap) // self.step, (shape[4] + gap) // self.step + 1):
                yield shape[0], i, j

    def add(self, shape, owner):
        for cell in self.cells(shape):
            self.buckets[cell].append((shape, owner))

    def near(self, shape, gap=0):
        found = set()
        for cell in self.cells(shape, gap):
            for other, owner in self.buckets.get(cell, ()):
                if touches(shape, other, gap):
                    found.add(owner)
        return found


# the report of eco/connect.tcl: changed nets and moved pins
def read_changes(path):
    changes = collections.OrderedDict()
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                changes[words[1]] = {"gained": [], "lost": []}
            elif words[0] in ("gained", "lost"):
                changes[words[1]][words[0]].append((words[2], words[3]))
            else:
                raise ValueError(f"{path}: unread line: {line.strip()}")
    return changes


def pin_text(pins):
    return " ".join(f"( {component} {pin} )" for component, pin in pins)


# The scratch DEF for routing. Every net that is not routed is made special, with its shapes as
# rectangles, so that the router keeps it as it is. A net to route keeps its wiring on the other
# layers, and where that wiring lands on the changed layers it becomes a pin of the net, so that
# the router joins the net's pins to it and other nets keep clear of it.
def command_scratch(arguments):
    start = time.time()
    tech = Tech(arguments.tech_lef)
    design = Def(arguments.patched)
    changes = read_changes(arguments.changes)
    nets = design.nets()
    missing = [name for name in changes if name not in nets]
    if missing:
        raise SystemExit(f"changed nets missing from {arguments.patched}: {' '.join(missing)}")
    layers = set(arguments.layers)

    plan = {}
    for name, change in changes.items():
        net = nets[name]
        statements = net.statements(tech, design.rules)
        pins = [pin for pin in net.pins if pin[0] != "PIN"]
        gained = [tuple(pin) for pin in change["gained"]]
        kept = [pin for pin in pins if pin not in gained]
        # Its wiring on the changed layers is routed again, around the spare pins and the moved
        # ones. What it has on other layers stays as it is.
        alive = [number for number, statement in enumerate(statements) if not statement.layers <= layers]
        removed = [statements[number] for number in range(len(statements)) if number not in alive]
        kept_statements = [statements[number] for number in alive]
        # Each place where that wiring comes down onto the changed layers becomes a pin, so that the
        # router lands on every one of them and none is left under the minimum area.
        landings = [[statement.text] for statement in kept_statements if statement.layers & layers]
        route_pins = gained + kept
        ends = len(route_pins) + len(landings)
        plan[name] = {"route": ends > 1, "route_pins": route_pins, "parts": landings,
                      "kept": [statement.text for statement in kept_statements],
                      "removed": [statement.text for statement in removed]}

    routed = [name for name in changes if plan[name]["route"]]
    held = []
    for name, net in nets.items():
        if name not in changes:
            held.append((net, net.statements(tech, design.rules)))
        elif name not in routed:
            held.append((net, [Statement(text, tech, design.rules.get(net.rule, {})) for text in plan[name]["kept"]]))
    part_pins = []
    for name in routed:
        widths = design.rules.get(nets[name].rule, {})
        for number, texts in enumerate(plan[name]["parts"]):
            boxes = [shape for text in texts for shape in Statement(text, tech, widths).shapes if shape[0] in layers]
            part_pins.append((name, f"{name}__landing{number}", boxes))

    special_start, special_end = design.sections["SPECIALNETS"]
    nets_start, nets_end = design.sections["NETS"]
    pins_start, pins_end = design.sections["PINS"]
    output = []
    line_number = 0
    lines = design.lines
    while line_number < len(lines):
        words = lines[line_number].split()
        if words[:1] == ["FILLS"] and not lines[line_number].startswith(" "):
            line_number = design.sections["FILLS"][1] + 1
            continue
        if line_number == pins_start:
            output.append(f"PINS {int(words[1]) + len(part_pins)} ;")
            output.extend(lines[pins_start + 1:pins_end])
            for name, pin, boxes in part_pins:
                output.append(f"    - {pin} + NET {name} + DIRECTION INOUT + USE SIGNAL")
                output.append("      + PORT")
                for layer, x1, y1, x2, y2 in boxes:
                    output.append(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                output.append("        + FIXED ( 0 0 ) N ;")
            output.append("END PINS")
            line_number = pins_end + 1
            continue
        if line_number == special_start:
            output.append(f"SPECIALNETS {int(words[1]) + len(held)} ;")
            output.extend(lines[special_start + 1:special_end])
            for net, statements in held:
                output.append(f"    - {net.name} {pin_text(net.pins)}")
                for statement in statements:
                    for layer, x1, y1, x2, y2 in statement.shapes:
                        output.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                output.append("      + USE SIGNAL ;")
            output.append("END SPECIALNETS")
            line_number = special_end + 1
            continue
        if line_number == nets_start:
            output.append(f"NETS {len(routed)} ;")
            for name in routed:
                net = nets[name]
                pins = ([pin for pin in net.pins if pin[0] == "PIN"] + plan[name]["route_pins"]
                        + [("PIN", pin) for owner, pin, _ in part_pins if owner == name])
                rule = f" + NONDEFAULTRULE {net.rule}" if net.rule else ""
                output.append(f"    - {name} {pin_text(pins)} + USE SIGNAL{rule} ;")
            output.append("END NETS")
            line_number = nets_end + 1
            continue
        output.append(lines[line_number])
        line_number += 1
    with open(arguments.output, "w") as scratch:
        scratch.write("\n".join(output) + "\n")
    with open(arguments.plan, "w") as record:
        json.dump(plan, record, indent=1)
    print(f"wires: {len(held)} nets held as special, {len(changes)} changed, {len(routed)} to route: {' '.join(routed)}")
    print(f"wires: scratch DEF in {time.time() - start:.0f} s")


# The final wiring of each changed net is what stayed of its old wiring plus the router's new
# statements, written as lines for the wire encoder of eco/final.tcl.
def command_splice(arguments):
    tech = Tech(arguments.tech_lef)
    plan = json.load(open(arguments.plan))
    routed = Def(arguments.routed)
    routed_nets = routed.nets()
    layers = set(arguments.layers)
    encoder = []
    new_shapes = []
    for name, entry in plan.items():
        kept = [Statement(text, tech, {}) for text in entry["kept"]]
        kept_keys = collections.Counter(statement.key() for statement in kept)
        added = []
        if entry["route"]:
            if name not in routed_nets:
                raise SystemExit(f"{name}: not in the routed DEF")
            for statement in routed_nets[name].statements(tech, routed.rules):
                if kept_keys[statement.key()] > 0:
                    kept_keys[statement.key()] -= 1
                    continue
                added.append(statement)
            if not added:
                raise SystemExit(f"{name}: the router added no wiring")
        bad = sorted({layer for statement in added for layer in statement.layers} - layers)
        if bad:
            raise SystemExit(f"{name}: routed on {' '.join(bad)}, outside {' '.join(arguments.layers)}")
        encoder.append(f"net {name}")
        for statement in kept + added:
            encoder.append(f"path {statement.layer}{' taper' if statement.taper else ''}")
            for x, y, extension in statement.points:
                encoder.append(f"point {x} {y}" + ("" if extension is None else f" {extension}"))
            if statement.via:
                encoder.append(f"via {statement.via}")
            if statement.rect:
                encoder.append("rect {} {} {} {}".format(*statement.rect))
        for statement in added:
            new_shapes.extend(statement.shapes)
        print(f"wires: {name}: {len(kept)} statements kept, {len(entry['removed'])} removed, {len(added)} added")
    with open(arguments.encoder, "w") as output:
        output.write("\n".join(encoder) + "\n")

    # Flow fill of a changed layer keeps the platform's space_to_non_fill (fill.json) from the new
    # wiring, so any piece closer is removed.
    design = Def(arguments.patched)
    gap = round(arguments.fill_space * design.units)
    index = Index()
    for shape in new_shapes:
        index.add(shape, shape)
    conflicts = [fill for fill in design.fills() if fill[0] in layers and index.near(fill, gap - 1)]
    with open(arguments.fills, "w") as output:
        for fill in conflicts:
            output.write("fill {} {} {} {} {}\n".format(*fill))
    print(f"wires: {len(conflicts)} flow fill shapes within {arguments.fill_space} um of the new wiring")


# Net by net, every net that the patch leaves keeps its pins and statements exactly, and changed
# nets differ only on the named layers. Components, pins, special nets and fill are compared too.
def command_compare(arguments):
    tech = Tech(arguments.tech_lef)
    layers = set(arguments.layers)
    base = Def(arguments.base)
    eco = Def(arguments.eco)
    changed = set(read_changes(arguments.changes)) if arguments.changes else set()
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
        if section not in base.sections and section not in eco.sections:
            continue
        before = base.lines[slice(*base.sections[section])]
        after = eco.lines[slice(*eco.sections[section])]
        if before != after:
            count = sum(1 for first, second in zip(before, after) if first != second) + abs(len(before) - len(after))
            faults.append(f"{section}: {count} lines differ")
    base_nets, eco_nets = base.nets(), eco.nets()
    for name in sorted(set(base_nets) ^ set(eco_nets)):
        if name not in changed:
            faults.append(f"net {name}: only in {'the base' if name in base_nets else 'the ECO'}")
    same = differ = 0
    layer_changes = collections.Counter()
    for name, net in eco_nets.items():
        old = base_nets.get(name)
        new_keys = collections.Counter(statement.key() for statement in net.statements(tech, eco.rules))
        old_keys = collections.Counter()
        old_layers = {}
        if old is not None:
            for statement in old.statements(tech, base.rules):
                old_keys[statement.key()] += 1
                old_layers[statement.key()] = statement.layers
        if name not in changed:
            if old is None or old.header != net.header or old_keys != new_keys:
                faults.append(f"net {name}: not changed by the patch but its pins or wiring differ")
                differ += 1
            else:
                same += 1
            continue
        new_layers = {statement.key(): statement.layers for statement in net.statements(tech, eco.rules)}
        for key in (old_keys - new_keys):
            layer_changes.update(old_layers[key])
            if not old_layers[key] <= layers:
                faults.append(f"net {name}: removed wiring on {' '.join(sorted(old_layers[key] - layers))}: {key}")
        for key in (new_keys - old_keys):
            layer_changes.update(new_layers[key])
            if not new_layers[key] <= layers:
                faults.append(f"net {name}: added wiring on {' '.join(sorted(new_layers[key] - layers))}: {key}")
    base_fill = collections.Counter(base.fills()) if "FILLS" in base.sections else collections.Counter()
    eco_fill = collections.Counter(eco.fills()) if "FILLS" in eco.sections else collections.Counter()
    fill_changes = collections.Counter(fill[0] for fill in (base_fill - eco_fill) + (eco_fill - base_fill))
    for layer, count in sorted(fill_changes.items()):
        if layer not in layers:
            faults.append(f"fill on {layer}: {count} shapes differ")
    print(f"compare: {same} unchanged nets equal, {differ} differ; {len(changed)} changed nets")
    print("compare: changed statements by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layer_changes.items())) or "none"))
    print("compare: changed fill by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(fill_changes.items())) or "none"))
    for fault in faults[:50]:
        print(f"compare: FAIL {fault}")
    if faults:
        raise SystemExit(f"compare: FAIL, {len(faults)} differences outside {' '.join(arguments.layers)}")
    print(f"compare: PASS, nothing differs outside {' '.join(arguments.layers)}")


# patch.json as plain lines for eco/connect.tcl
def command_connections(arguments):
    patch = json.load(open(arguments.patch))
    connections = patch.get("connections") if isinstance(patch, dict) else patch
    if not isinstance(connections, list) or not connections:
        raise SystemExit(f"{arguments.patch}: no list of connections")
    lines = [f"new {{{name}}}" for name in patch.get("new_nets", [])]
    for entry in connections:
        if set(entry) != {"inst", "pin", "net"}:
            raise SystemExit(f"{arguments.patch}: a connection needs inst, pin and net: {entry}")
        lines.append(f"connect {{{entry['inst']}}} {{{entry['pin']}}} {{{entry['net']}}}")
    for name in patch.get("spares", []):
        if not re.fullmatch(r"spare_g\d\d_\w+_\d+", name):
            raise SystemExit(f"{arguments.patch}: {name} is not a spare cell")
        lines.append(f"spare {{{name}}}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="DEF wiring of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    scratch = commands.add_parser("scratch")
    scratch.add_argument("--patched", required=True)
    scratch.add_argument("--changes", required=True)
    scratch.add_argument("--output", required=True)
    scratch.add_argument("--plan", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--plan", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--encoder", required=True)
    splice.add_argument("--fills", required=True)
    splice.add_argument("--fill-space", type=float, default=1.0)
    connections = commands.add_parser("connections")
    connections.add_argument("--patch", required=True)
    connections.add_argument("--output", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--base", required=True)
    compare.add_argument("--eco", required=True)
    compare.add_argument("--changes")
    for command in (scratch, splice, compare):
        command.add_argument("--tech-lef", required=True)
        command.add_argument("--layers", nargs="+", required=True)
    arguments = parser.parse_args()
    {"scratch": command_scratch, "splice": command_splice, "compare": command_compare,
     "connections": command_connections}[arguments.command](arguments)


if __name__ == "__main__":
    main()
