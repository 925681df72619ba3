#!/usr/bin/env python3
"""Power of the bench runs and the workload's phases on the final netlist, and what each unit does."""

import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_PERIOD_NS = 10.0
SCOPE = "nerine_tb/dut"
# the annotation that the sign-off run asks of its own activity
ANNOTATED = 0.95
# the workload's line window read here and by the sign-off run must agree this closely
AGREE = 0.01

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


# a build folder is named from the checkout's root, wherever the checkout lies
def shown(path):
    path = os.path.abspath(path)
    index = path.rfind("/build/")
    return path[index + 1:] if index >= 0 else path


class CannotRun(Exception):
    pass


def powers(signoff, files, work):
    kit = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    libs = [os.path.join(flow, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    libs += sorted(glob.glob(os.path.join(signoff, "power/macro*.lib")))
    inputs = {"POWER_ODB": os.path.join(signoff, "layout/final.odb"),
              "POWER_SPEF": os.path.join(signoff, "parasitics/typ_1p20V_25C.spef"),
              "POWER_SDC": os.path.join(signoff, "power/ports.sdc")}
    for path in list(inputs.values()) + libs + [path for name, path in files]:
        if not os.path.isfile(path):
            raise CannotRun("missing %s" % path)
    if len(libs) < 5:
        raise CannotRun("%s/power holds %d macro models, not 3" % (signoff, len(libs) - 2))
    environment = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_SCOPE=SCOPE,
                       POWER_SAIFS=" ".join("%s %s" % pair for pair in files), **inputs)
    log = os.path.join(work, "power_runs.log")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 os.path.join(ROOT, "scripts/power_runs.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "POWER done" not in text:
        raise CannotRun("OpenROAD failed, see %s" % log)
    pins = int(re.search(r"^POWER pins (\d+)$", text, re.M).group(1))
    table = defaultdict(dict)
    for name, count in re.findall(r"^POWER annotated (\S+) (\d+)$", text, re.M):
        if int(count) < ANNOTATED * pins:
            raise CannotRun("%s annotates %s of %d pins" % (name, count, pins))
    for name, group, internal, switching, leakage, total in re.findall(
            r"^POWER group (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        table[name][group] = [float(value) * 1e3 for value in (internal, switching, leakage, total)]
    for name, path in files:
        if "Total" not in table.get(name, {}):
            raise CannotRun("no power for %s in %s" % (name, log))
    return table


def duration_ns(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("(DURATION"):
                return int(re.findall(r"\d+", line)[0]) / 1000.0
    raise CannotRun("%s has no DURATION" % path)


# per unit: register output toggles per register and core cycle, gated clock cycles, memory enables

def unit_of(instance):
    if not instance.startswith("u_core."):
        return None
    parts = instance[len("u_core."):].split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        return "%s.%s" % (parts[0], parts[1])
    return parts[0] if len(parts) > 1 else None


def unit_activity(path):
    duration = None
    stack = []
    units = defaultdict(lambda: {"registers": 0, "toggles": 0, "gates": 0, "gated": 0, "clocks": 0})
    memories = {}
    ports = {}

    # the design is the second level of the file and its cells the third
    def close(name, pins):
        unit = unit_of(name)
        if "GCLK" in pins and "CLK" in pins and unit:
            units[unit]["gates"] += 1
            units[unit]["gated"] += pins["GCLK"][1]
            units[unit]["clocks"] += pins["CLK"][1]
        elif "Q" in pins and "CLK" in pins and unit:
            units[unit]["registers"] += 1
            units[unit]["toggles"] += pins["Q"][1]
        elif "A_MEN" in pins:
            memories[name.replace(".u_macro", "")] = {pin: pins[pin] for pin in pins
                                                      if re.match(r"^[AB]_[MWR]EN$", pin)}

    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            indent = len(line) - len(line.lstrip())
            if stripped.startswith("(DURATION"):
                duration = int(re.findall(r"\d+", stripped)[0])
            elif stripped.startswith("(INSTANCE "):
                stack.append((stripped.split(" ", 1)[1], {}))
            elif stripped == ")" and stack and indent == len(stack):
                depth = len(stack)
                name, pins = stack.pop()
                if depth == 3:
                    close(name, pins)
                elif depth == 2 and name == "dut":
                    ports.update(pins)
            else:
                match = NET_LINE.match(line.rstrip("\n"))
                if match and stack:
                    name = match.group(1).replace("\\", "")
                    stack[-1][1][name] = (int(match.group(2)), int(match.group(3)))
    if duration is None or not units:
        raise CannotRun("%s has no DURATION or no register" % path)
    return duration, units, memories, ports


def rst_table(title, header, rows, source):
    lines = [".. generated by scripts/power_report.py from %s; do not edit" % source, "",
             ".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % value for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build/signoff/nerine"),
                        help="the sign-off run's folder: layout, parasitics and power inputs, report.json")
    parser.add_argument("--activity", default=os.path.join(ROOT, "build/activity"),
                        help="work folder of scripts/bench_activity.py")
    parser.add_argument("--window", default=os.path.join(ROOT, "build/nerine/views/workload.saif"))
    parser.add_argument("--phases", default=os.path.join(ROOT, "build/power_integrity/phases"))
    parser.add_argument("--tables", default=os.path.join(ROOT, "build/power_integrity"))
    parser.add_argument("--rst", help="folder of the reStructuredText excerpts")
    arguments = parser.parse_args()

    try:
        report = os.path.join(arguments.signoff, "report.json")
        if not os.path.isfile(report):
            raise CannotRun("no %s" % report)
        signed = json.load(open(report))["figures"].get("power_mw")
        if signed is None:
            raise CannotRun("%s gives no power_mw" % report)

        saifs = sorted(glob.glob(os.path.join(arguments.activity, "runs/*.saif")))
        tests = [os.path.basename(path)[:-5] for path in saifs
                 if re.match(r"^\w+\.saif$", os.path.basename(path))]
        if "workload" not in tests:
            raise CannotRun("no workload run in %s/runs" % arguments.activity)
        phase_table = os.path.join(arguments.phases, "phases.txt")
        if not os.path.isfile(phase_table):
            raise CannotRun("no %s" % phase_table)
        phases = [line.split() for line in open(phase_table) if line.strip()]
        files = []
        for test in tests:
            files.append(("run:" + test, os.path.join(arguments.activity, "runs", test + ".saif")))
            window = os.path.join(arguments.activity, "runs", test + ".window.saif")
            if os.path.isfile(window):
                files.append(("window:" + test, window))
        extras = sorted(path for path in saifs if ".from_" in os.path.basename(path))
        files += [("extra:" + os.path.basename(path)[:-5], path) for path in extras]
        files += [("phase:" + name, os.path.join(arguments.phases, name + ".saif"))
                  for name, start, end in phases]
        if not os.path.isfile(arguments.window):
            raise CannotRun("no %s" % arguments.window)
        os.makedirs(arguments.tables, exist_ok=True)
        table = powers(arguments.signoff, files, arguments.tables)

        # the sign-off configuration reads power over the workload's line window
        if "window:workload" not in table:
            raise CannotRun("no line window of the workload run in %s/runs" % arguments.activity)
        window_power = table["window:workload"]["Total"][3]
        if abs(window_power - signed) > AGREE * signed:
            raise CannotRun("the workload's line window gives %.3f mW here and %.3f mW in %s"
                            % (window_power, signed, report))

        # every run whole, and its line window where it sends two line packets or more
        run_rows = []
        paths = dict(files)
        for test in tests:
            whole_run = table["run:" + test]
            row = ["test=" + test, "%.1f" % (duration_ns(paths["run:" + test]) / 1e3),
                   "%.2f" % whole_run["Total"][3], "%.2f" % (whole_run["Total"][3] - whole_run["Pad"][3])]
            if "window:" + test in table:
                window = table["window:" + test]
                row += ["%.1f" % (duration_ns(paths["window:" + test]) / 1e3), "%.2f" % window["Total"][3],
                        "%.2f" % (window["Total"][3] - window["Pad"][3])]
            else:
                row += ["-", "-", "-"]
            run_rows.append(row)
        run_rows.sort(key=lambda row: -max(float(row[2]), float(row[5]) if row[5] != "-" else 0.0))
        for name, path in files:
            if name.startswith("extra:"):
                test, start, end = re.match(r"^extra:(\w+)\.from_(\d+)_to_(\d+)$", name).groups()
                groups = table[name]
                run_rows.append(["test=%s, %.1f to %.1f us" % (test, float(start) / 1e3, float(end) / 1e3),
                                 "-", "-", "-", "%.1f" % (duration_ns(path) / 1e3),
                                 "%.2f" % groups["Total"][3], "%.2f" % (groups["Total"][3] - groups["Pad"][3])])
        with open(os.path.join(arguments.tables, "power_runs.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["run", "run_us", "run_total_mw", "run_core_mw", "window_us", "window_total_mw",
                             "window_core_mw"])
            writer.writerows(run_rows)
        group_rows = []
        for name in ("run:workload", "window:workload"):
            for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                group_rows.append([name.split(":")[0], group]
                                  + ["%.3f" % value for value in table[name][group]])
        with open(os.path.join(arguments.tables, "power_groups.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["activity", "group", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            writer.writerows(group_rows)

        phase_rows = []
        for name, start, end in phases:
            groups = table["phase:" + name]
            phase_rows.append([name, "%.3f" % (float(start) / 1e3), "%.3f" % (float(end) / 1e3),
                               "%.2f" % groups["Total"][3], "%.2f" % (groups["Total"][3] - groups["Pad"][3])])
        with open(os.path.join(arguments.tables, "power_phases.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["phase", "from_us", "to_us", "total_mw", "core_mw"])
            writer.writerows(phase_rows)

        # what each unit does: the config phase against the line window
        states = {}
        states["config"] = unit_activity(os.path.join(arguments.phases, "config.saif"))
        states["window"] = unit_activity(arguments.window)
        unit_rows = []
        for unit in sorted(set(states["window"][1]) | set(states["config"][1])):
            row = [unit]
            for label in ("config", "window"):
                duration, units, memories, ports = states[label]
                cycles = duration / 1000.0 / CORE_PERIOD_NS
                entry = units.get(unit)
                if entry and entry["registers"]:
                    row.append("%.3f" % (entry["toggles"] / entry["registers"] / cycles))
                else:
                    row.append("-")
                if entry and entry["gates"]:
                    row.append("%.2f" % (entry["gated"] / entry["clocks"]) if entry["clocks"] else "0")
                else:
                    row.append("-")
            registers = states["window"][1][unit]["registers"] if unit in states["window"][1] else 0
            unit_rows.append([unit, str(registers)] + row[1:])
        memory_rows = []
        for name in sorted(states["window"][2]):
            row = [name]
            for label in ("config", "window"):
                duration, units, memories, ports = states[label]
                entry = memories.get(name, {})
                row += ["%.3f" % (entry[pin][0] / duration) if pin in entry else "-"
                        for pin in ("A_WEN", "A_REN", "B_REN")]
            memory_rows.append(row)
        port_rows = []
        for pattern in ("adc_data[0]", "adc_data[15]", "adc_frame", "dl_strobe", "ul_valid", "ul_data[0]",
                        "ul_data[7]"):
            row = [pattern]
            for label in ("config", "window"):
                duration, units, memories, ports = states[label]
                cycles = duration / 1000.0 / CORE_PERIOD_NS
                if pattern not in ports:
                    raise CannotRun("no port %s in the activity" % pattern)
                row += ["%.3f" % (ports[pattern][1] / cycles), "%.3f" % (ports[pattern][0] / duration)]
            port_rows.append(row)
        with open(os.path.join(arguments.tables, "unit_states.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit", "registers", "config_toggles_per_register_cycle", "config_gated_clock_share",
                             "window_toggles_per_register_cycle", "window_gated_clock_share"])
            writer.writerows(unit_rows)
            writer.writerow([])
            writer.writerow(["memory", "config_a_wen_duty", "config_a_ren_duty", "config_b_ren_duty",
                             "window_a_wen_duty", "window_a_ren_duty", "window_b_ren_duty"])
            writer.writerows(memory_rows)
            writer.writerow([])
            writer.writerow(["port", "config_toggles_per_cycle", "config_duty", "window_toggles_per_cycle",
                             "window_duty"])
            writer.writerows(port_rows)

        if arguments.rst:
            os.makedirs(arguments.rst, exist_ok=True)
            source = "%s and %s" % (shown(arguments.activity), shown(arguments.signoff))
            with open(os.path.join(arguments.rst, "power_runs.rst"), "w") as stream:
                stream.write(rst_table("Power of the bench runs on the final netlist (typical corner)", [
                    "run", "whole run (us)", "total (mW)", "core (mW)", "line window (us)", "total (mW)",
                    "core (mW)"], run_rows, source))
            main_phases = [row for row in phase_rows if not row[0].startswith("slice")]
            slices = [row for row in phase_rows if row[0].startswith("slice")]
            peak = max(slices, key=lambda row: float(row[3]))
            low = min(slices, key=lambda row: float(row[3]))
            rows = [[row[0], row[1], row[2], row[3], row[4]] for row in main_phases]
            for label, row in (("busiest", peak), ("quietest", low)):
                rows.append(["%s %.1f us slice" % (label, float(row[2]) - float(row[1]))] + row[1:5])
            with open(os.path.join(arguments.rst, "power_phases.rst"), "w") as stream:
                stream.write(rst_table("Power of the workload's phases", [
                    "phase", "from (us)", "to (us)", "total (mW)", "core, no pads (mW)"], rows, source))
            with open(os.path.join(arguments.rst, "unit_states.rst"), "w") as stream:
                stream.write(rst_table("Register activity per unit, configuration against the line window", [
                    "unit", "registers", "toggles per register and cycle, configuration",
                    "gated clock share, configuration", "toggles per register and cycle, window",
                    "gated clock share, window"], unit_rows, source))
                stream.write("\n")
                stream.write(rst_table("Memory enables, share of the time high", [
                    "memory", "A_WEN, configuration", "A_REN, configuration", "B_REN, configuration",
                    "A_WEN, window", "A_REN, window", "B_REN, window"], memory_rows, source).split("\n", 2)[2])
                stream.write("\n")
                stream.write(rst_table("Ports", [
                    "port", "toggles per core cycle, configuration", "share high, configuration",
                    "toggles per core cycle, window", "share high, window"], port_rows, source).split("\n", 2)[2])
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print("POWER REPORT FAIL: %s" % error)
        return 1

    for row in run_rows:
        print("%-20s whole run %8s us %8s mW, window %8s us %8s mW" % (row[0], row[1], row[2], row[4], row[5]))
    print("sign-off run: %.2f mW for the workload's line window" % signed)
    print("POWER REPORT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
