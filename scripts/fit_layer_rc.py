#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extracted, routed layout.

Reads the routed DEF and the SPEF extracted from it, takes every signal net longer than the given
length and solves, by least squares, net capacitance and net resistance as sums of routed length
per layer. Prints set_layer_rc lines in the units of flow/layer_rc.tcl (kohm/um, pF/um).
"""
import argparse
import re

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(def_path):
    lengths = {}
    vias = {}
    net = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
                lengths[net] = {}
                vias[net] = 0
                continue
            segment = re.search(r"(?:ROUTED|NEW) (\S+)\s+(.*)", line)
            if not segment or net is None:
                continue
            layer, rest = segment.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                lengths[net][layer] = lengths[net].get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
            if re.search(r"\)\s+\S*[Vv][Ii][Aa]\S*", rest):
                vias[net] += 1
    return lengths, vias


def extracted_totals(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    in_res = False
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                capacitance[net] = float(total)
                resistance[net] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
            elif net is None and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
    return names, capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=200.0, help="um")
    args = parser.parse_args()

    lengths, vias = routed_lengths(args.def_file)
    names, capacitance, resistance = extracted_totals(args.spef_file)
    rows = []
    for index, total in capacitance.items():
        net = names.get(index)
        if net not in lengths or sum(lengths[net].values()) < args.min_length * 1000:
            continue
        rows.append(([lengths[net].get(layer, 0) / 1000 for layer in LAYERS], vias[net],
                     total, resistance[index]))
    if len(rows) < 100:
        raise SystemExit(f"fit_layer_rc: {len(rows)} nets matched, too few to fit")

    length = np.array([row[0] for row in rows])
    with_vias = np.hstack([length, np.array([[row[1]] for row in rows])])
    cap = np.array([row[2] for row in rows])
    res = np.array([row[3] for row in rows])
    cap_fit = np.linalg.lstsq(length, cap, rcond=None)[0]
    res_fit = np.linalg.lstsq(with_vias, res, rcond=None)[0]
    cap_error = np.median(np.abs(length @ cap_fit - cap) / cap)
    res_error = np.median(np.abs(with_vias @ res_fit - res) / np.maximum(res, 1e-9))
    print(f"# {len(rows)} nets, median error {cap_error:.1%} in capacitance, {res_error:.1%} in resistance")
    for layer, ohms, farads in zip(LAYERS, res_fit, cap_fit):
        print(f"set_layer_rc -layer {layer} -resistance {ohms / 1000:.2E} -capacitance {farads:.2E}")


if __name__ == "__main__":
    main()
