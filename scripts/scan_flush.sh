#!/usr/bin/env bash
# usage: scripts/scan_flush.sh NETLIST CHAIN_LIST [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
chain_list=$(realpath "$2")
work=$(realpath -m "${3:-$root/build/scan_flush}")
threads=${THREADS:-3}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# shift cycles per chain: lockup latches take none
plusargs=$(awk '!/^#/ && $5 == "flop" { count[$1]++ }
  END { for (chain in count) printf "+chain%d=%d ", chain, count[chain] }' "$chain_list")
echo "chain lengths: $plusargs"

# reset value of every chain flop in shift order, from its reset or set pin: 0, 1, or 2 for a
# flop with neither, which keeps the bit loaded before the reset
python3 - "$netlist" "$chain_list" "$work/reset_values.hex" <<'PY'
import re
import sys

netlist, chain_list, values_file = sys.argv[1:]
text = open(netlist).read()
cells = {}
tied = {"1'b1": "1", "1'h1": "1", "1'b0": "0", "1'h0": "0"}
for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body, re.S))
    if master.startswith("sg13g2_tiehi"):
        tied[pins["L_HI"]] = "1"
    elif master.startswith("sg13g2_tielo"):
        tied[pins["L_LO"]] = "0"
    cells[name.lstrip("\\")] = (master, pins)

chains = {}
for line in open(chain_list):
    fields = line.split()
    if line.startswith("#") or len(fields) < 5 or fields[4] != "flop":
        continue
    name = fields[2].replace("\\", "")
    if name not in cells:
        sys.exit(f"chain {fields[0]} position {fields[1]}: {name} is not in the netlist")
    chains.setdefault(int(fields[0]), []).append((int(fields[1]), cells[name]))

counts = {0: 0, 1: 0, 2: 0}
with open(values_file, "w") as out:
    for chain in sorted(chains):
        out.write(f"@{chain * 4096:x}\n")
        for _, (_, pins) in sorted(chains[chain], key=lambda flop: flop[0]):
            if "RESET_B" in pins and tied.get(pins["RESET_B"]) != "1":
                value = 0
            elif "SET_B" in pins and tied.get(pins["SET_B"]) != "1":
                value = 1
            else:
                value = 2
            counts[value] += 1
            out.write(f"{value}\n")
print(f"chain flops: {counts[0]} reset to 0, {counts[1]} set to 1, {counts[2]} without reset")

# Spare flops are plain flops outside the chains, clock pin tied, until an ECO takes one.
chained = {line.split()[2].replace("\\", "") for line in open(chain_list)
           if not line.startswith("#") and len(line.split()) >= 5 and line.split()[4] == "flop"}
spares = sorted(name for name, (master, _) in cells.items()
                if re.match(r"spare_g\d+_dff_\d+$", name) and master.startswith("sg13g2_dfrbp"))
print(f"spare flops excluded from the chains: {len(spares)} ({' '.join(spares)})")
if chained & set(spares):
    sys.exit(f"spare flops in a chain: {sorted(chained & set(spares))}")

# The functional mode's false path into the scan data pins rests on this: every scan flop's
# SCE is the scan_en pad through non-inverting buffers alone, so holding scan_en low selects D.
drivers = {}
for name, (master, pins) in cells.items():
    for pin in ("X", "Y", "Q", "Q_N", "p2c", "L_HI", "L_LO"):
        if pin in pins:
            drivers[pins[pin]] = name
copies = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
proved = 0
for name, (master, pins) in sorted(cells.items()):
    if "SCD" not in pins:
        continue
    net, seen = pins.get("SCE"), []
    while net in drivers and len(seen) < 64:
        driver = drivers[net]
        seen.append(driver)
        driver_master, driver_pins = cells[driver]
        if driver_master == "sg13g2_IOPadIn":
            net = driver_pins.get("pad")
            break
        if not copies.match(driver_master):
            break
        net = driver_pins.get("A")
    if net != "scan_en" or cells[seen[-1]][0] != "sg13g2_IOPadIn":
        sys.exit(f"scan enable: {name}/SCE is not a buffered copy of scan_en (ends at {net} "
                 f"through {' '.join(seen) or 'no driver'})")
    proved += 1
if proved == 0:
    sys.exit("scan enable: no scan flop in the netlist")
print(f"scan enable: SCE of all {proved} scan flops is scan_en through buffers alone")
PY

# cell models
# The kit's Verilog flops read their pins through the delayed nets of $setuphold, which
# Verilator drops with the specify block, so those flops never change. The models are
# built from the Liberty functions instead, with the clock gate, which Liberty gives only
# as a state table, written out here.
yosys -q -p "read_liberty -ignore_miss_func $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || {
  cat "$work/cells.log"
  echo FAIL
  exit 1
}
cat > "$work/clock_gate.v" <<'MODEL'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# pad ring cells without signal pins, and the bond pads
awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);/ { print $1 }' "$netlist" | sort -u | while read -r master; do
  grep -q "^module $master(" "$work/cells.v" || echo "module $master; endmodule"
done > "$work/empty.v"
cat >> "$work/empty.v" <<'MODEL'
module bondpad_70x70 (input pad);
endmodule
MODEL

srams="$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
srams="$srams $libs/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$netlist" | sort -u); do
  srams="$srams $libs/sg13g2_sram/verilog/$macro.v"
done

# The shift itself takes under a second, so the C++ is compiled without optimization, which
# cuts the build to about a third.
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
  -j "$threads" --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Mdir "$work/obj" -o scan_flush \
  "$root/tests/scan_flush_tb.v" "$netlist" "$work/cells.v" "$work/clock_gate.v" "$work/empty.v" \
  $srams "$root/tb/nerine_analog_model.v" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo FAIL
  exit 1
}
echo "built in $(($(date +%s) - start)) s"

"$work/obj/scan_flush" $plusargs "+reset_values=$work/reset_values.hex" | tee "$work/flush.log"
grep -qx PASS "$work/flush.log"
