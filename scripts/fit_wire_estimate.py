#!/usr/bin/env python3
"""Compare the placement estimate of each net with its extraction on the same routed layout.

Inputs: a SPEF written by `estimate_parasitics -placement -spef_file` on a routed database and the
SPEF that the extraction wrote for the same database. Both give each net's total wire capacitance
on its *D_NET line. Prints, per band of estimated capacitance, the number of nets and the ratio of
extracted to estimated capacitance (sum over the band, median and 90th percentile). The post-route
ECO scales its per-unit-length estimate (flow/route_eco.tcl) by the ratio of the long nets, since
those are the nets that its repairs create and that decide their drivers.

Exits with status 1 when either file has no *D_NET line or the two share no net.
"""
import argparse
import sys

BANDS = [(0.0, 0.005), (0.005, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 0.5), (0.5, 100.0)]


def net_capacitances(path):
    """Total capacitance per net name, in the file's C_UNIT (scaled to pF)."""
    names = {}
    capacitances = {}
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                capacitances[names.get(name, name).replace("\\", "")] = float(total) * unit
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
    return capacitances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("estimate", help="SPEF of the placement estimate")
    parser.add_argument("extraction", help="SPEF of the extraction of the same layout")
    arguments = parser.parse_args()
    estimate = net_capacitances(arguments.estimate)
    extraction = net_capacitances(arguments.extraction)
    common = [name for name in extraction if estimate.get(name, 0.0) > 0.0]
    if not estimate or not extraction or not common:
        print("fit_wire_estimate: FAIL, no nets in common", file=sys.stderr)
        return 1
    print(f"nets: {len(estimate)} estimated, {len(extraction)} extracted, {len(common)} in both")
    print("estimate band (pF)  nets  sum ratio  median  p90")
    for low, high in BANDS:
        band = [name for name in common if low <= estimate[name] < high]
        if not band:
            continue
        ratios = sorted(extraction[name] / estimate[name] for name in band)
        total = sum(extraction[name] for name in band) / sum(estimate[name] for name in band)
        print(f"{low:.3f}-{high:.3f}  {len(band):6d}  {total:9.3f}  {ratios[len(ratios) // 2]:6.3f}"
              f"  {ratios[int(len(ratios) * 0.9)]:5.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
