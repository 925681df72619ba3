#!/usr/bin/env python3
"""Current that the core grid can deliver to the analog block's supply bars within the IR and EM limits."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VOLTS = 1.2
# the limits at 1.25 x peak power, held at the peak power itself
DROP_SHARE = 0.02 / 1.25
EM_SHARE = 0.50 / 1.25
NETS = ("VDD", "VSS")

GRID_TCL = """\
read_db {floorplan}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# block at the die's corner: a quarter of the width, a third of the height on the 5 nm grid
set analog [$block findInst u_core.u_analog]
if {{ $analog eq "NULL" }} {{
  error "no u_core.u_analog in {floorplan}"
}}
set old [$analog getBBox]
set old_box [list [$old xMin] [$old yMin] [$old xMax] [$old yMax]]
$analog setPlacementStatus PLACED
$analog setLocation [expr {{ int(round(0.75 * [$die xMax])) }}] [expr {{ int(ceil([$die yMax] * 2.0 / 15.0)) * 5 }}]
$analog setPlacementStatus LOCKED
set box [$analog getBBox]
puts "analog block at [$box xMin] [$box yMin] [$box xMax] [$box yMax], placed by the flow at $old_box"

# the TopMetal1 obstruction that keeps the core straps off the block follows it
foreach obstruction [$block getObstructions] {{
  set shape [$obstruction getBBox]
  if {{ [[$shape getTechLayer] getName] eq "TopMetal1"
       && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] == $old_box }} {{
    odb::dbObstruction_destroy $obstruction
  }}
}}
odb::dbObstruction_create $block [$tech findLayer TopMetal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

source {pdn}
pdngen
write_db {work}/grid.odb
write_def {work}/grid.def
"""

# The supply is fed at the bond pads of the net's pads, as in sign-off, and only the analog block
# draws current. Layer resistances go back to the technology LEF's, since the flow's database
# holds the values that set_layer_rc left in it.
IR_TCL = """\
read_db {work}/grid.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {{layer ohms}} {{{ohms}}} {{ [$tech findLayer $layer] setResistance $ohms }}
foreach other [$block getNets] {{
  if {{ [$other getSigType] eq "POWER" }} {{ set_pdnsim_net_voltage -net [$other getName] -voltage {volts} }}
  if {{ [$other getSigType] eq "GROUND" }} {{ set_pdnsim_net_voltage -net [$other getName] -voltage 0 }}
}}
psm::set_inst_power [$block findInst u_core.u_analog] [sta::cmd_scene] {watts}

set net [$block findNet {net}]
foreach wire [$net getSWires] {{
  foreach shape [$wire getWires] {{
    if {{ ![$shape isVia] && [lsearch -exact {{{floating}}} "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"] >= 0 }} {{
      odb::dbSBox_destroy $shape
    }}
  }}
}}
set pads {{}}
foreach inst [$block getInsts] {{
  if {{ [[$inst getMaster] getName] ne "bondpad_70x70" }} {{
    continue
  }}
  foreach iterm [$inst getITerms] {{
    if {{ [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "{net}" }} {{
      set pad [$inst getBBox]
      lappend pads [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
    }}
  }}
}}
puts "feed: [llength $pads] bond pads"
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{
  foreach pin [$port getBPins] {{
    foreach shape [$pin getBoxes] {{
      odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }}
    odb::dbBPin_destroy $pin
  }}
}}
set port [lindex [$net getBTerms] 0]
if {{ $port eq "" }} {{
  set port [odb::dbBTerm_create $net feed]
}}
set pin [odb::dbBPin_create $port]
foreach pad $pads {{
  odb::dbBox_create $pin [$tech findLayer TopMetal2] {{*}}$pad
}}
$pin setPlacementStatus FIRM
analyze_power_grid -net {net} -voltage_file {work}/{net}.voltage.csv -enable_em -em_outfile {work}/{net}.current.csv
"""


def em_module():
    sys.path.insert(0, str(ROOT / "scripts"))
    spec = importlib.util.spec_from_file_location("em_check", ROOT / "scripts" / "em_check.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def lef_resistances(path):
    ohms = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["RESISTANCE"] and layer not in ohms:
            ohms[layer] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
    return ohms


def openroad(script, log, threads, tolerate=None):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if tolerate and tolerate in text:
        return text
    if result.returncode != 0 or "[ERROR" in text:
        sys.exit(f"openroad failed on {script}, see {log}")
    return text


def floating_pieces(text):
    pieces = []
    for found in re.finditer(r"PSM-0038\] Unconnected shape on net \S+ at \(([\d.]+)um, ([\d.]+)um\) - "
                             r"\(([\d.]+)um, ([\d.]+)um\), layer: (\w+)", text):
        box = " ".join(str(round(float(value) * 1000)) for value in found.groups()[:4])
        pieces.append((found.group(5), f"{found.group(5)} {box}"))
    return pieces


def worst_drop(text, where):
    found = re.search(r"Worstcase IR drop:\s*(\S+)\s*V", text)
    if not found:
        sys.exit(f"{where}: no worst-case drop in the log")
    return float(found.group(1))


def element_shares(em, ir_folder, def_path, lef_path, nets):
    """Share of its DC limit that each grid wire and via carries, from a solver run."""
    stack, kinds, limits, lef_vias = em.read_lef(lef_path)
    currents = {net: em.read_currents(os.path.join(ir_folder, net + ".current.csv"), stack, kinds) for net in nets}
    shapes, placed = em.read_def(def_path, list(nets), stack, kinds, lef_vias)
    results = []
    left_out = defaultdict(lambda: (0, 0.0))
    for net, (wires, vias) in currents.items():
        em.check_wires(net, wires, shapes[net], limits, results, left_out)
        em.check_vias(net, vias, placed[net], limits, results)
    return results


def main():
    flow = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan database before the grid (2_3_floorplan_tapcell.odb)")
    parser.add_argument("--release", required=True,
                        help="a routed run's sign-off folder, whose ir/ holds the solver's logs and currents")
    parser.add_argument("--release-def", required=True, help="that run's routed DEF")
    parser.add_argument("--work", default=str(ROOT / "build/analog_views/supply"))
    parser.add_argument("--lef", default=os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--probe-ma", type=float, default=100.0, help="block current of the solver runs")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    em = em_module()

    # the core grid of flow/pdn.tcl with the block in its corner
    grid_tcl = work / "grid.tcl"
    grid_tcl.write_text(GRID_TCL.format(floorplan=Path(arguments.floorplan).resolve(),
                                        pdn=ROOT / "flow/pdn.tcl", work=work))
    print(openroad(grid_tcl, work / "grid.log", arguments.threads).count("Inserting grid"), "grids inserted")
    for line in (work / "grid.log").read_text().splitlines():
        if line.startswith("analog block at"):
            print(line)

    # the block alone, at the probe current
    ohms = " ".join(f"{layer} {value}" for layer, value in lef_resistances(arguments.lef).items())
    probe = arguments.probe_ma * 1e-3
    drop_per_amp = {}
    for net in NETS:
        script = work / f"{net}.tcl"
        log = work / f"{net}.log"
        floating = []
        for attempt in range(2):
            script.write_text(IR_TCL.format(work=work, ohms=ohms, volts=VOLTS, watts=probe * VOLTS, net=net,
                                            floating=" ".join("{" + box + "}" for _, box in floating)))
            text = openroad(script, log, arguments.threads, tolerate="PSM-0069")
            if "All shapes on net" in text:
                break
            # Rail pieces that no via reaches carry no current of the block, so they are left out
            # once. Anything else unconnected stops the run.
            floating = floating_pieces(text)
            (work / f"{net}.unconnected.log").write_text(text)
            if attempt or not floating or any(layer != "Metal1" for layer, _ in floating):
                sys.exit(f"{net}: the solver did not find the grid connected, see {log}")
            print(f"{net}: {len(floating)} floating Metal1 rail pieces left out, listed in {net}.unconnected.log")
        drop_per_amp[net] = worst_drop(text, net) / probe

    # the core's own drop and current, from the routed run
    ir_folder = os.path.join(arguments.release, "ir")
    core_drop = {net: worst_drop(Path(ir_folder, net + ".log").read_text(), net) for net in NETS}
    try:
        block = element_shares(em, work, work / "grid.def", arguments.lef, NETS)
        core = element_shares(em, ir_folder, arguments.release_def, arguments.lef, NETS)
    except (em.CannotRun, OSError) as error:
        sys.exit(f"currents cannot be read: {error}")
    core_worst = defaultdict(float)
    for item in core:
        core_worst[item["net"], item["layer"]] = max(core_worst[item["net"], item["layer"]], item["share"])

    # Both figures add linearly to the core's. The core's worst drop and its worst share on each
    # layer are taken to fall where the block's are, which gives a lower bound.
    print(f"\nprobe current {arguments.probe_ma:g} mA at {VOLTS} V; limits {100 * DROP_SHARE:.1f}% drop, "
          f"{100 * EM_SHARE:.0f}% of the DC limit")
    allowed = {}
    for net in NETS:
        drop_room = DROP_SHARE * VOLTS - core_drop[net]
        by_drop = drop_room / drop_per_amp[net]
        print(f"{net}: drop {1e3 * drop_per_amp[net] * probe:.2f} mV at the probe current "
              f"({drop_per_amp[net]:.4f} ohm); core {1e3 * core_drop[net]:.2f} mV; "
              f"room {1e3 * drop_room:.2f} mV -> {1e3 * by_drop:.1f} mA")
        worst = None
        for item in block:
            if item["net"] != net or item["share"] <= 0:
                continue
            room = EM_SHARE - core_worst[net, item["layer"]]
            current = probe * room / item["share"]
            if worst is None or current < worst[0]:
                worst = (current, item)
        current, item = worst
        print(f"{net}: EM bound {1e3 * current:.1f} mA at {item['layer']} ({item['x']:.2f}, {item['y']:.2f}), "
              f"{100 * item['share']:.1f}% of {1e3 * item['limit']:.1f} mA at the probe current, "
              f"core share there at most {100 * core_worst[net, item['layer']]:.1f}%")
        for layer in sorted({entry["layer"] for entry in block if entry["net"] == net}):
            top = max((entry for entry in block if entry["net"] == net and entry["layer"] == layer),
                      key=lambda entry: entry["share"])
            print(f"  {layer:10s} worst {100 * top['share']:6.2f}% of {1e3 * top['limit']:7.1f} mA "
                  f"({1e3 * top['amperes']:.2f} mA) at ({top['x']:.2f}, {top['y']:.2f}); "
                  f"core at most {100 * core_worst[net, layer]:.1f}%")
        allowed[net] = min(by_drop, current)
    net = min(allowed, key=allowed.get)
    print(f"\nanalog block: at most {1e3 * allowed[net]:.1f} mA at the peak workload ({net} sets it)")


if __name__ == "__main__":
    main()
