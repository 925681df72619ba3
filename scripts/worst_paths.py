#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off run folder, e.g. build/signoff/nerine")
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

timing = pathlib.Path(arguments.run) / "timing"
tables = sorted(timing.glob("*/*/sta.tsv"))
if not tables:
    sys.exit(f"worst_paths: no sta.tsv under {timing}")


def short(pin):
    return pin.replace("u_core.", "").replace("$_DFF_PN0_", "").replace("$_DFFE_PN0P_", "")


lines = [f".. written by scripts/worst_paths.py from {arguments.run}", ""]
for table in tables:
    mode, corner = table.parent.parent.name, table.parent.name
    rows = {"max": [], "min": []}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"worst_paths: {table}: unparsed slack line: {line}")
        side, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        rows[side].append((slack, check, startpoint, endpoint))
    for side, title in (("max", "setup"), ("min", "hold")):
        if not rows[side]:
            sys.exit(f"worst_paths: {table}: no {side} slack lines")
        worst = sorted(rows[side])[:arguments.count]
        lines += [f"{mode}, {corner}, {title} side ({len(rows[side])} endpoints)", ""]
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - slack (ns)", "     - check",
                  "     - from", "     - to"]
        for slack, check, startpoint, endpoint in worst:
            lines += [f"   * - {slack:+.3f}", f"     - {check}", f"     - ``{short(startpoint)}``",
                      f"     - ``{short(endpoint)}``"]
        lines.append("")
pathlib.Path(arguments.output).write_text("\n".join(lines))
print(f"worst_paths: {len(tables)} mode and corner pairs written to {arguments.output}")
