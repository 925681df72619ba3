#!/usr/bin/env python3
"""Hold the analog corner's LEF, Liberty, model and RTL black box to one pin list and to the corner."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = "nerine_analog"
GRID = 0.005
TRACK = 0.48
SITE = 0.48
ROW = 3.78

# south edge, west to east
ORDER = ["clk", "bias_en", "temp_valid"] + [f"temp_code[{bit}]" for bit in range(10)]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Metal2 may stay open this close to a pin, and no further north, for the router to reach it
OPENING_REACH = 1.0
OPENING_DEPTH = 2.0

VIEWS_TCL = """\
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {cell}]
if {{ $master eq "NULL" }} {{
  puts "lef missing"
}} else {{
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "lef size [expr {{ [$master getWidth] / double($dbu) }}] [expr {{ [$master getHeight] / double($dbu) }}]"
  puts "lef class [$master getType]"
  foreach mterm [$master getMTerms] {{
    puts "lef pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {{
      foreach shape [$mpin getGeometry] {{
        puts "lef shape [$mterm getName] [[$shape getTechLayer] getName] [expr {{ [$shape xMin] / double($dbu) }}] [expr {{ [$shape yMin] / double($dbu) }}] [expr {{ [$shape xMax] / double($dbu) }}] [expr {{ [$shape yMax] / double($dbu) }}]"
      }}
    }}
  }}
  foreach shape [$master getObstructions] {{
    puts "lef obs [[$shape getTechLayer] getName] [expr {{ [$shape xMin] / double($dbu) }}] [expr {{ [$shape yMin] / double($dbu) }}] [expr {{ [$shape xMax] / double($dbu) }}] [expr {{ [$shape yMax] / double($dbu) }}]"
  }}
}}

set index 0
foreach path {{{libs}}} {{
  set before {{}}
  foreach library [get_libs *] {{
    lappend before [get_name $library]
  }}
  if {{ [catch {{ read_liberty $path }} message] }} {{
    puts "lib $index error [string map {{"\\n" " "}} $message]"
    incr index
    continue
  }}
  set found 0
  foreach library [get_libs *] {{
    set name [get_name $library]
    if {{ [lsearch -exact $before $name] >= 0 }} {{
      continue
    }}
    set cell [get_lib_cells -quiet $name/{cell}]
    if {{ [llength $cell] != 1 }} {{
      continue
    }}
    set found 1
    puts "lib $index area [get_property $cell area]"
    set buses {{}}
    set ports [$cell liberty_port_iterator]
    while {{ [$ports has_next] }} {{
      set port [$ports next]
      if {{ [$port is_pwr_gnd] }} {{
        puts "lib $index supply [$port name]"
      }} elseif {{ [$port is_bus] }} {{
        lappend buses [$port name]
      }}
    }}
    $ports finish
    foreach pin [get_lib_pins -of_objects $cell] {{
      if {{ [lsearch -exact $buses [get_name $pin]] < 0 }} {{
        puts "lib $index pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
      }}
    }}
  }}
  if {{ !$found }} {{
    puts "lib $index error no cell {cell}"
  }}
  incr index
}}
"""


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        if good:
            self.passed += 1
            print(f"pass  {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL  {name}: {detail}")


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def grid_up(value):
    return round(math.ceil(value / GRID - 1e-6) * GRID, 3)


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def bits_of(ports):
    """Yosys ports as bit names and directions."""
    bits = {}
    for name, port in ports.items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and "offset" not in port:
            bits[name] = port["direction"]
            continue
        for index in range(width):
            bits[f"{name}[{offset + index}]"] = port["direction"]
    return bits


def compare(report, name, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    detail = f"{len(other)} pins"
    if missing:
        detail += f"; missing {' '.join(missing)}"
    if extra:
        detail += f"; not in the LEF {' '.join(extra)}"
    if turned:
        detail += "; direction " + " ".join(f"{pin} {other[pin]} (LEF {reference[pin]})" for pin in turned)
    report.check(name, not (missing or extra or turned), detail)


def uncovered(outline, boxes):
    """Cells of the outline, on the grid of the boxes' edges, that no box covers."""
    width, height = outline
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2]) if 0 < value < width})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3]) if 0 < value < height})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            mid_x, mid_y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(box[0] <= mid_x <= box[2] and box[1] <= mid_y <= box[3] for box in boxes):
                holes.append((x0, y0, x1, y1))
    return holes


def read_views(report, arguments, work):
    tech = Path(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    if not tech.is_file():
        report.check("tools", False, f"no technology LEF at {tech}")
        return None
    script = work / "views.tcl"
    libs = " ".join("{" + str(Path(path).resolve()) + "}" for path in arguments.lib)
    script.write_text(VIEWS_TCL.format(tech=tech, lef=Path(arguments.lef).resolve(), libs=libs, cell=CELL))
    code, text = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "views.log")
    if code != 0:
        report.check("openroad", False, f"read_lef or read_liberty failed (exit {code}), see {work / 'views.log'}")
        return None
    errors = [line.strip() for line in text.splitlines() if "[ERROR" in line]
    report.check("openroad", not errors, f"LEF and {len(arguments.lib)} Liberty files read"
                 + (f"; {' '.join(errors)[:300]}" if errors else ""))
    views = {"size": None, "class": None, "pins": {}, "shapes": {}, "obstructions": [],
             "libs": {index: {"area": None, "pins": {}, "clocks": set(), "supplies": set(), "error": None}
                      for index in range(len(arguments.lib))}}
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["lef", "missing"]:
            report.check("lef", False, f"{arguments.lef} has no MACRO {CELL}")
            return None
        if words[:2] == ["lef", "size"]:
            views["size"] = (float(words[2]), float(words[3]))
        elif words[:2] == ["lef", "class"]:
            views["class"] = words[2]
        elif words[:2] == ["lef", "pin"]:
            views["pins"][words[2]] = (words[3], words[4])
            views["shapes"][words[2]] = []
        elif words[:2] == ["lef", "shape"]:
            views["shapes"][words[2]].append((words[3], *map(float, words[4:8])))
        elif words[:2] == ["lef", "obs"]:
            views["obstructions"].append((words[2], *map(float, words[3:7])))
        elif words[:1] == ["lib"]:
            lib = views["libs"][int(words[1])]
            if words[2] == "error":
                lib["error"] = " ".join(words[3:])
            elif words[2] == "area":
                lib["area"] = float(words[3])
            elif words[2] == "supply":
                lib["supplies"].add(words[3])
            elif words[2] == "pin":
                lib["pins"][words[3]] = words[4]
                if words[5] == "1":
                    lib["clocks"].add(words[3])
    if views["size"] is None:
        report.check("lef", False, f"no size read for {CELL}, see {work / 'views.log'}")
        return None
    return views


def read_verilog(report, name, sources, work):
    output = work / f"{name}.json"
    commands = f"read_verilog -formal -I {ROOT / 'rtl'} {' '.join(str(path) for path in sources)}; proc; write_json {output}"
    code, text = run(["yosys", "-q", "-p", commands], work / f"{name}.yosys.log")
    if code != 0 or not output.is_file():
        report.check(name, False, f"yosys cannot read {' '.join(str(path) for path in sources)}: {text.strip()[:300]}")
        return None
    return json.loads(output.read_text())["modules"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--inset", type=float, required=True, help="core inset in um")
    parser.add_argument("--lef", default=str(ROOT / "views/nerine_analog.lef"))
    parser.add_argument("--lib", nargs="+", default=[str(ROOT / f"views/nerine_analog_{corner}.lib")
                                                     for corner in ("slow", "typ", "fast")])
    parser.add_argument("--model", default=str(ROOT / "tb/nerine_analog_model.v"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL with the black box")
    parser.add_argument("--work", default=str(ROOT / "build/analog_views/check"))
    arguments = parser.parse_args()

    report = Report()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    missing = [tool for tool in ("openroad", "yosys", "iverilog") if shutil.which(tool) is None]
    if missing:
        report.check("tools", False, f"not found: {' '.join(missing)}")
        return finish(report)

    views = read_views(report, arguments, work)
    if views is None:
        return finish(report)

    # Outline against the corner, up to the core box's edge. The floorplan fills the core box
    # with whole sites and rows, so its edges lie inside the nominal inset.
    die_width, die_height = arguments.die
    x0 = 0.75 * die_width
    y0 = grid_up(die_height * 2.0 / 3.0)
    core_x0 = math.ceil(arguments.inset / SITE - 1e-6) * SITE
    core_y0 = math.ceil(arguments.inset / ROW - 1e-6) * ROW
    core_x1 = core_x0 + math.floor((die_width - arguments.inset - core_x0) / SITE + 1e-6) * SITE
    core_y1 = core_y0 + math.floor((die_height - arguments.inset - core_y0) / ROW + 1e-6) * ROW
    corner = (core_x1 - x0, core_y1 - y0)
    width, height = views["size"]
    report.check("outline", abs(width - corner[0]) < 1e-3 and abs(height - corner[1]) < 1e-3,
                 f"LEF {width:.3f} x {height:.3f} um, corner {corner[0]:.3f} x {corner[1]:.3f} um "
                 f"from ({x0:.3f}, {y0:.3f}) to the core box's corner ({core_x1:.3f}, {core_y1:.3f})")
    report.check("origin", on_grid(x0, TRACK) and on_grid(x0, GRID) and on_grid(y0, GRID),
                 f"lower left ({x0:.3f}, {y0:.3f}) on the {TRACK} um track grid in x and the {GRID} um grid")
    report.check("class", views["class"] == "BLOCK", f"CLASS {views['class']}")

    # LEF pins
    signals = {name: io for name, (io, use) in views["pins"].items() if use in ("SIGNAL", "CLOCK")}
    reference = {name: io.lower() for name, io in signals.items()}
    clocks = {name for name, (io, use) in views["pins"].items() if use == "CLOCK"}
    supplies = {name: use for name, (io, use) in views["pins"].items() if use in ("POWER", "GROUND")}
    others = sorted(set(views["pins"]) - set(signals) - set(supplies))
    report.check("lef supplies", supplies == {"VDD": "POWER", "VSS": "GROUND"} and not others,
                 f"{supplies}; other pins {others}")

    # signal pins on Metal2 tracks at the south edge, in order
    faults = []
    placed = []
    for name in signals:
        shapes = views["shapes"][name]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, left, bottom, right, top = shapes[0]
        centre = (left + right) / 2
        if layer != "Metal2":
            faults.append(f"{name} on {layer}")
        if abs(bottom) > 1e-6:
            faults.append(f"{name} {bottom:.3f} um off the south edge")
        if left < 0 or right > width or top > height:
            faults.append(f"{name} outside the outline")
        if not on_grid(centre, TRACK):
            faults.append(f"{name} at {centre:.3f} um, off the Metal2 tracks")
        placed.append((centre, name))
    order = [name for _, name in sorted(placed)]
    tracks = [round(centre / TRACK) for centre, _ in placed]
    if len(set(tracks)) != len(tracks):
        faults.append("two pins share a track")
    if order != ORDER:
        faults.append(f"order {' '.join(order)}")
    report.check("pins", not faults, f"{len(placed)} on the south edge, west to east {' '.join(order)}"
                 + (f"; faults: {'; '.join(faults)}" if faults else ""))

    # supply bars on TopMetal1, inside the outline
    faults = []
    bars = 0
    for name in supplies:
        for layer, left, bottom, right, top in views["shapes"][name]:
            bars += 1
            if layer != "TopMetal1":
                faults.append(f"{name} on {layer}")
            if left < 0 or bottom < 0 or right > width or top > height:
                faults.append(f"{name} bar at {left:.3f} outside the outline")
        if not views["shapes"][name]:
            faults.append(f"{name} has no bar")
    report.check("supply bars", not faults, f"{bars} bars" + (f"; faults: {'; '.join(faults)}" if faults else ""))

    # obstructions up to Metal5, open only at the pins; nothing above, where the grid crosses
    layers = sorted({shape[0] for shape in views["obstructions"]})
    report.check("obstruction layers", layers == sorted(OBSTRUCTED), f"{' '.join(layers)}")
    pins = [views["shapes"][name][0] for name in signals if len(views["shapes"][name]) == 1]
    for layer in OBSTRUCTED:
        boxes = [shape[1:] for shape in views["obstructions"] if shape[0] == layer]
        holes = uncovered((width, height), boxes)
        if layer == "Metal2":
            holes = [hole for hole in holes if not (
                hole[3] <= OPENING_DEPTH + 1e-6 and any(
                    hole[0] >= pin[1] - OPENING_REACH - 1e-6 and hole[2] <= pin[3] + OPENING_REACH + 1e-6
                    for pin in pins))]
        area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in holes)
        report.check(f"obstruction {layer}", not holes,
                     f"{len(boxes)} shapes, {area:.3f} um2 open" + (f" from ({holes[0][0]:.3f}, {holes[0][1]:.3f})"
                                                                   if holes else ""))

    # Liberty at each corner
    for index, path in enumerate(arguments.lib):
        lib = views["libs"][index]
        label = f"liberty {Path(path).name}"
        if lib["error"]:
            report.check(label, False, lib["error"])
            continue
        compare(report, label, reference, lib["pins"])
        report.check(f"{label} clocks", lib["clocks"] == clocks,
                     f"{' '.join(sorted(lib['clocks']))} (LEF USE CLOCK {' '.join(sorted(clocks))})")
        report.check(f"{label} supplies", lib["supplies"] == set(supplies), f"{' '.join(sorted(lib['supplies']))}")
        area = lib["area"]
        # Liberty areas are held in single precision
        report.check(f"{label} area", area is not None and abs(area - width * height) <= 0.05,
                     f"{area} um2, LEF {width * height:.4f} um2")

    # behavioural model: its ports, and a compile against the LEF's pin list
    model = read_verilog(report, "model", [Path(arguments.model).resolve()], work)
    if model is not None:
        if CELL not in model:
            report.check("model", False, f"{arguments.model} has no module {CELL}")
        else:
            compare(report, "model", reference, bits_of(model[CELL]["ports"]))
    buses = {}
    for name, io in signals.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, [io, []])
        if index is not None:
            entry[1].append(index)
    lines = ["module analog_probe;"]
    for base, (io, indices) in buses.items():
        kind = "reg" if io == "INPUT" else "wire"
        span = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {kind}{span} {base};")
    lines.append(f"  {CELL} u_model (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    probe = work / "analog_probe.v"
    probe.write_text("\n".join(lines) + "\n")
    code, text = run(["iverilog", "-g2005", "-s", "analog_probe", "-o", str(work / "analog_probe.vvp"),
                      str(probe), str(Path(arguments.model).resolve())], work / "iverilog.log")
    report.check("model compile", code == 0 and not text.strip(),
                 "iverilog, model instantiated with the LEF's pins (inputs from registers)"
                 + (f": {' '.join(text.split())[:400]}" if text.strip() else ""))

    # the RTL's black box and its one instance
    sources = sorted(Path(arguments.rtl).resolve().glob("*.v"))
    rtl = read_verilog(report, "rtl", sources, work) if sources else None
    if not sources:
        report.check("rtl", False, f"no Verilog in {arguments.rtl}")
    if rtl is not None:
        stub = rtl.get(CELL)
        if stub is None:
            report.check("rtl black box", False, f"no module {CELL} in {arguments.rtl}")
        else:
            blackbox = int(stub.get("attributes", {}).get("blackbox", "0"), 2) == 1
            report.check("rtl black box", blackbox and not stub.get("cells"),
                         f"module {CELL} {'is' if blackbox else 'is not'} a black box")
            compare(report, "rtl black box ports", reference, bits_of(stub["ports"]))
        instances = [(module, name, cell) for module, body in rtl.items()
                     for name, cell in body.get("cells", {}).items() if cell["type"] == CELL]
        report.check("rtl instance", len(instances) == 1,
                     ", ".join(f"{module}.{name}" for module, name, _ in instances) or "none")
        for module, name, cell in instances:
            if stub is not None:
                narrow = [f"{port} {len(net)} bits, port {len(stub['ports'][port]['bits'])}"
                          for port, net in cell["connections"].items()
                          if port in stub["ports"] and len(net) != len(stub["ports"][port]["bits"])]
                report.check(f"rtl instance {module}.{name} widths", not narrow,
                             "; ".join(narrow) or "every connection as wide as its port")
            connected = {}
            for port, net in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port, "unknown")
                if len(net) == 1 and stub is not None and len(stub["ports"].get(port, {}).get("bits", [])) <= 1:
                    connected[port] = direction
                else:
                    offset = stub["ports"].get(port, {}).get("offset", 0) if stub else 0
                    for index in range(len(net)):
                        connected[f"{port}[{offset + index}]"] = direction
            compare(report, f"rtl instance {module}.{name}", reference, connected)
    return finish(report)


def finish(report):
    verdict = "PASS" if report.failed == 0 and report.passed > 0 else "FAIL"
    print(f"analog views: {verdict} ({report.passed} passed, {report.failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
