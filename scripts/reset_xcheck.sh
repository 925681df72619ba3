#!/bin/bash
# four-state reset check of the top level in icarus: no uplink output may be unknown after reset
# usage: scripts/reset_xcheck.sh [DESIGN.v ...]   (default: the rtl; or a netlist such as
# build/nerine/synth/1_synth.v)
set -eu
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${OUT:-build/reset_xcheck}
mkdir -p "$out"

if [ $# -eq 0 ]; then
  design=(rtl/*.v)
  name=rtl
else
  design=("$@")
  name=$(basename "$1" .v)
  [ $# -eq 1 ] || name=$(basename "$(dirname "$1")")
fi

# the analog block's port-only view is replaced by its simulation model
sources=()
for file in "${design[@]}"; do
  [ -f "$file" ] || { echo "RESET XCHECK FAIL: no such file $file"; exit 1; }
  [ "$(basename "$file")" = nerine_analog.v ] || sources+=("$file")
done

defines=()
if [ -n "${LANES:-}" ]; then
  defines+=(-DNERINE_LANES="$LANES")
fi

# bond pads carry no logic and have no model in the kit
cat > "$out/bondpad.v" <<'MODEL'
module bondpad_70x70 (input pad);
endmodule
MODEL

log=$out/$name.log
if ! iverilog -g2012 -o "$out/$name.vvp" -s reset_xcheck_tb -Irtl "${defines[@]}" \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    tb/nerine_analog_model.v "$out/bondpad.v" "${sources[@]}" tests/reset_xcheck_tb.v > "$log" 2>&1; then
  grep -v "sorry: ifnone" "$log"
  echo "RESET XCHECK FAIL: $name does not compile"
  exit 1
fi

vvp -n "$out/$name.vvp" >> "$log" 2>&1 || true
grep -v "sorry: ifnone" "$log" | tail -n 20

# an rtl assertion that fires on unknown state fails the check too
errors=$(grep -c "^ERROR:" "$log" || true)
if [ "$errors" -ne 0 ]; then
  echo "RESET XCHECK FAIL: $errors assertion errors"
  exit 1
fi

if grep -q "^RESET XCHECK PASS" "$log" && ! grep -q "^RESET XCHECK FAIL" "$log"; then
  exit 0
fi
grep -q "^RESET XCHECK" "$log" || echo "RESET XCHECK FAIL: $name gave no verdict (see $log)"
exit 1
