#!/usr/bin/env python3
"""Run bench runs on a netlist and write the switching activity of each as SAIF."""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")

# status packets are 16 bytes, so anything longer than 20 link cycles at 80 MHz is a line
LINE_PACKET_NS = 250.0

NET_LINE = re.compile(r"^(\s*\(.+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")

CLOCK_GATE = """module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class CannotRun(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        raise CannotRun("%s failed (%s):\n%s" % (command[0], log, "".join(tail)))


def digest(paths):
    sha = hashlib.sha1()
    for path in paths:
        with open(path, "rb") as stream:
            sha.update(stream.read())
    return sha.hexdigest()


# cell models, as the scan flush builds them: Liberty functions, the clock gate written out,
# and empty modules for pad ring cells without signal pins
def build(netlist, work, threads, design_file):
    design = json.load(open(design_file))
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    dump = os.path.join(ROOT, "scripts/activity_dump.sv")
    analog = os.path.join(ROOT, "tb/nerine_analog_model.v")
    libs = [os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(KIT, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    with open(netlist) as stream:
        text = stream.read()
    srams = [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in
             ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    srams += [os.path.join(KIT, "sg13g2_sram/verilog", macro + ".v")
              for macro in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", text)))]
    data = sorted(path for folder in design["bench"]["data"]
                  for path in glob.glob(os.path.join(ROOT, folder, "*")) if os.path.isfile(path))
    for path in bench + [dump, analog] + libs + srams:
        if not os.path.isfile(path):
            raise CannotRun("missing %s" % path)

    binary = os.path.join(work, "obj/bench")
    key = digest([design_file, netlist, dump, analog] + bench + libs + srams + data)
    stamp = os.path.join(work, "build.key")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return binary

    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s\nread_liberty -ignore_miss_func %s\n"
         "write_verilog -noattr %s" % (libs[0], libs[1], cells)], os.path.join(work, "cells.log"))
    with open(cells) as stream:
        modelled = set(re.findall(r"^module (\w+)\(", stream.read(), re.M))
    empty = os.path.join(work, "empty.v")
    with open(empty, "w") as stream:
        stream.write(CLOCK_GATE)
        for master in sorted(set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s+\(\);", text, re.M)) - modelled):
            stream.write("module %s; endmodule\n" % master)
        stream.write("module bondpad_70x70 (input pad);\nendmodule\n")

    # Names that start with an underscore are most of the netlist's cells, and without
    # --trace-underscore their pins would be missing from the file.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "--timescale", "1ns/1ps",
               "--trace-saif", "--trace-underscore", "-j", str(threads), "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-Mdir", os.path.join(work, "obj"), "-o", "bench"]
    command += ["-I" + os.path.join(ROOT, path) for path in design["bench"]["inc"]]
    command += ["-D%s=%s" % item for item in sorted(design["bench"].get("defines", {}).items())]
    command += bench + [dump, netlist, cells, empty, analog] + srams
    run(command, os.path.join(work, "build.log"))
    with open(stamp, "w") as stream:
        stream.write(key)
    return binary


def simulate(binary, test, saif, log, stop_ns=None):
    def read():
        lines = open(log).read().splitlines()
        events = [(line.split()[1], float(line.split()[2])) for line in lines if line.startswith("ACTIVITY ")]
        verdict = [line for line in lines if line.startswith("BENCH ")]
        if stop_ns is None:
            passed = verdict[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in verdict
        else:
            passed = ("stop", round(stop_ns, 3)) in [(name, round(time, 3)) for name, time in events]
        ended = bool(events) and events[-1][0] == "end"
        return events, passed and ended and os.path.isfile(saif)

    # a run of the same build with the same plusargs is not repeated
    if os.path.isfile(log) and os.path.isfile(saif):
        events, passed = read()
        if passed:
            return events
    plusargs = ["+verilator+seed+1", "+test=" + test, "+period_ns=10", "+saif=" + saif]
    if stop_ns is not None:
        plusargs.append("+stop_ns=%.3f" % stop_ns)
    with open(log, "w") as stream:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    events, passed = read()
    if result.returncode != 0 or not passed:
        if stop_ns is None:
            raise CannotRun("test=%s does not pass on the netlist (%s)" % (test, log))
        raise CannotRun("test=%s did not stop at %.3f ns (%s)" % (test, stop_ns, log))
    return events


def line_packets(events):
    packets = []
    start = None
    for name, time in events:
        if name == "reset_start" and packets:
            break
        if name == "packet_start":
            start = time
        elif name == "packet_end" and start is not None:
            if time - start > LINE_PACKET_NS:
                packets.append((start, time))
            start = None
    return packets


# Both files come from one binary and one seed, so their lines match one to one, and each count
# of the later file less that of the earlier one is the count in between.
def difference(later, earlier, out, start_ns, end_ns):
    duration = None
    nets = 0
    with open(later) as late, open(earlier) as early, open(out, "w") as stream:
        stream.write("// activity from %.3f to %.3f ns: %s less %s\n"
                     % (start_ns, end_ns, os.path.basename(later), os.path.basename(earlier)))
        for number, (line_late, line_early) in enumerate(zip(late, early), 1):
            if line_late.startswith("(DURATION"):
                if not line_early.startswith("(DURATION"):
                    raise CannotRun("%s:%d and %s differ in structure" % (later, number, earlier))
                values = [int(re.findall(r"\d+", line)[0]) for line in (line_late, line_early)]
                duration = values[0] - values[1]
                expected = round((end_ns - start_ns) * 1000)
                if abs(duration - expected) > 1000:
                    raise CannotRun("%s and %s span %d ps, not %d" % (later, earlier, duration, expected))
                stream.write("(DURATION %d)\n" % duration)
                continue
            match_late = NET_LINE.match(line_late.rstrip("\n"))
            match_early = NET_LINE.match(line_early.rstrip("\n"))
            if not match_late or not match_early:
                if line_late != line_early or match_late or match_early:
                    raise CannotRun("%s:%d and %s differ in structure" % (later, number, earlier))
                if not line_late.startswith("// Generated"):
                    stream.write(line_late)
                continue
            if match_late.group(1) != match_early.group(1):
                raise CannotRun("%s:%d names %s, %s names %s" % (later, number, match_late.group(1),
                                                                 earlier, match_early.group(1)))
            high = int(match_late.group(3)) - int(match_early.group(3))
            toggles = int(match_late.group(4)) - int(match_early.group(4))
            if duration is None or high < 0 or toggles < 0 or high > duration:
                raise CannotRun("%s:%d: counts fall between the two files" % (later, number))
            stream.write("%s (T0 %d) (T1 %d) (TZ 0) (TX 0) (TB 0) (TC %d))\n"
                         % (match_late.group(1), duration - high, high, toggles))
            nets += 1
        if late.readline() or early.readline():
            raise CannotRun("%s and %s differ in length" % (later, earlier))
    if nets == 0:
        raise CannotRun("%s holds no net" % later)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/nerine/final/6_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/activity"),
                        help="folder of the simulator build and the runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tests", nargs="*", default=None,
                        help="bench runs to record whole (default: every run of design.json)")
    parser.add_argument("--window", metavar="SAIF",
                        help="write the workload's line window (first to last line packet) here")
    parser.add_argument("--phases", metavar="DIR",
                        help="write the workload's phases and slices here")
    parser.add_argument("--slice-ns", type=float, default=3200.0)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design.json of the bench to run (the ECO's patched copy for its netlist)")
    parser.add_argument("--extra", nargs=3, action="append", default=[],
                        metavar=("TEST", "FROM_NS", "TO_NS"),
                        help="also write a run's activity between two times (repeatable)")
    arguments = parser.parse_args()

    pool = None
    try:
        netlist = os.path.realpath(arguments.netlist)
        design_file = os.path.realpath(arguments.design)
        if not os.path.isfile(design_file):
            raise CannotRun("no design file %s" % design_file)
        if not os.path.isfile(netlist):
            raise CannotRun("no netlist %s" % netlist)
        work = os.path.realpath(arguments.work)
        runs = os.path.join(work, "runs")
        binary = build(netlist, os.path.join(work, "sim"), min(arguments.threads, 4), design_file)
        # runs of an earlier netlist go with its build
        stamp = os.path.join(runs, "build.key")
        key = open(os.path.join(work, "sim", "build.key")).read()
        if not os.path.isfile(stamp) or open(stamp).read() != key:
            for name in glob.glob(os.path.join(runs, "*")):
                os.remove(name)
        os.makedirs(runs, exist_ok=True)
        with open(stamp, "w") as stream:
            stream.write(key)

        design = json.load(open(design_file))
        names = [entry.split()[0].split("=", 1)[1] for entry in design["bench"]["plusargs"]]
        tests = names if arguments.tests is None else arguments.tests
        if (arguments.window or arguments.phases) and "workload" not in tests:
            tests = tests + ["workload"]
        for test in tests:
            if test not in names:
                raise CannotRun("design.json has no run test=%s" % test)
        extras = [(name, float(start), float(end)) for name, start, end in arguments.extra]
        for name, start, end in extras:
            if name not in tests:
                raise CannotRun("--extra names test=%s, which is not run" % name)

        # each run is one thread; the workload goes first, since the cut runs start from it
        tests = sorted(tests, key=lambda test: test != "workload")
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.threads, 4))
        futures = {test: pool.submit(simulate, binary, test, os.path.join(runs, "%s.saif" % test),
                                     os.path.join(runs, "%s.log" % test)) for test in tests}
        cuts = {}

        def cut(test, time):
            saif = os.path.join(runs, "%s_to_%.0f.saif" % (test, time))
            simulate(binary, test, saif, saif[:-5] + ".log", stop_ns=time)
            return saif

        def upto(test, time, end):
            if time >= end:
                return os.path.join(runs, "%s.saif" % test)
            return cuts[test, time].result()

        # each run's line window: from its first line packet to its last, before any reset
        events = {}
        ends = {}
        windows = {}
        for test in tests:
            events[test] = futures[test].result()
            ends[test] = [time for name, time in events[test] if name == "end"][-1]
            packets = line_packets(events[test])
            print("run test=%s: %.3f ns, %d line packets, pass" % (test, ends[test], len(packets)))
            if len(packets) >= 2:
                windows[test] = (packets[0][0], packets[-1][0])
            stops = list(windows.get(test, ()))
            for name, start, end in extras:
                if name == test:
                    if not 0 < start < end < ends[test]:
                        raise CannotRun("test=%s ends at %.3f ns, outside %.3f to %.3f"
                                        % (test, ends[test], start, end))
                    stops += [start, end]
            if test == "workload" and arguments.phases:
                stream = [time for name, time in events[test] if name == "stream_start"]
                if not stream or test not in windows:
                    raise CannotRun("the workload shows no stream or fewer than two line packets")
                marks = {"stream": stream[0], "first_line": windows[test][0], "last_line": windows[test][1],
                         "end": ends[test]}
                edges = [arguments.slice_ns * k for k in range(1, int(ends[test] // arguments.slice_ns) + 1)]
                stops += [marks["stream"]] + edges
            for time in sorted(set(stops), reverse=True):
                if time < ends[test]:
                    cuts[test, time] = pool.submit(cut, test, time)

        if arguments.window and "workload" not in windows:
            raise CannotRun("the workload sent fewer than two line packets")
        for test, (start, end) in sorted(windows.items()):
            out = os.path.join(runs, "%s.window.saif" % test)
            difference(upto(test, end, ends[test]), upto(test, start, ends[test]), out, start, end)
            print("run test=%s: line window %.3f to %.3f ns (%.0f core cycles)"
                  % (test, start, end, (end - start) / 10.0))
        for test, start, end in extras:
            out = os.path.join(runs, "%s.from_%.0f_to_%.0f.saif" % (test, start, end))
            difference(upto(test, end, ends[test]), upto(test, start, ends[test]), out, start, end)
            print("run test=%s: %.3f to %.3f ns" % (test, start, end))
        if arguments.window:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.window)), exist_ok=True)
            shutil.copyfile(os.path.join(runs, "workload.window.saif"), arguments.window)
            print("workload window: %s" % arguments.window)

        if arguments.phases:
            os.makedirs(arguments.phases, exist_ok=True)
            bounds = [("config", 0.0, marks["stream"]), ("fill", marks["stream"], marks["first_line"]),
                      ("lines", marks["first_line"], marks["last_line"]),
                      ("tail", marks["last_line"], marks["end"])]
            bounds += [("slice%02d" % k, edge - arguments.slice_ns, edge) for k, edge in enumerate(edges)]
            with open(os.path.join(arguments.phases, "phases.txt"), "w") as table:
                for name, start, end in bounds:
                    out = os.path.join(arguments.phases, name + ".saif")
                    late = upto("workload", end, marks["end"])
                    if start == 0.0:
                        with open(late) as source, open(out, "w") as target:
                            target.write("// activity from 0 to %.3f ns\n" % end)
                            target.writelines(line for line in source if not line.startswith("// Generated"))
                    else:
                        difference(late, upto("workload", start, marks["end"]), out, start, end)
                    table.write("%s %.3f %.3f\n" % (name, start, end))
            print("workload: stream at %.3f ns, %d phases and %d slices of %.0f ns in %s"
                  % (marks["stream"], 4, len(edges), arguments.slice_ns, arguments.phases))
        for future in cuts.values():
            os.remove(future.result())
    except (CannotRun, OSError) as error:
        print("ACTIVITY FAIL: %s" % error)
        if pool:
            pool.shutdown(wait=False, cancel_futures=True)
        return 1
    print("ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
