#!/usr/bin/env bash
# usage: scripts/views.sh   (after make final and a full sign-off run)
# FINAL, PARASITICS, CONSTRAINTS and VIEWS name other folders, THREADS caps the sessions run at once.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
final=$(realpath -m "${FINAL:-build/nerine/final}")
parasitics=$(realpath -m "${PARASITICS:-build/signoff/nerine/parasitics}")
constraints=$(realpath -m "${CONSTRAINTS:-constraints}")
views=$(realpath -m "${VIEWS:-build/nerine/views}")
threads=${THREADS:-4}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
work=$views/readback
record=$views/readback.txt
failures=0

expected="nerine.gds nerine.lef nerine.v func.sdc shift.sdc"
for corner in $corners; do
  expected="$expected nerine_$corner.lib nerine_${corner}_early.lib nerine_$corner.spef"
done
mkdir -p "$views"
(cd "$views" && rm -f $expected)
rm -rf "$work"
mkdir -p "$work"
: > "$record"

note() {
  echo "$*" | tee -a "$record"
}

fail() {
  note "FAIL: $*"
  failures=$((failures + 1))
}

stop_on_failure() {
  if [ "$failures" -gt 0 ]; then
    note "views: FAIL ($failures${1:+, $1})"
    exit 1
  fi
}

# Runs a session in the background, at most $threads at a time; NAME.log holds its output and
# NAME.status its exit code and run time.
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  (
    begin=$SECONDS
    "$@" > "$work/$name.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$work/$name.status"
  ) &
}

# exit code of a finished session, with its run time noted
finished() {
  local status
  status=$(cat "$work/$1.status" 2>/dev/null) || status="missing 0"
  set -- "$1" $status
  if [ "$2" != 0 ]; then
    fail "$1 ended with status $2 after $3 s (see $work/$1.log)"
    return 1
  fi
  note "  $1: $3 s"
}

openroad=(openroad -no_init -no_splash -threads 1 -exit)

note "hand-off views of nerine from $final and $constraints"

# inputs
for file in "$final"/6_final.{odb,v,gds,spef} "$constraints"/func.sdc "$constraints"/shift.sdc \
  $(for corner in $corners; do echo "$parasitics/$corner.spef"; done); do
  if [ ! -s "$file" ]; then
    fail "missing input $file"
  fi
done
stop_on_failure "the parasitics come from a full run of signoff run signoff/nerine.toml"

# library lists and LEFs as the flow reads them
flow_vars=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" NERINE_ROOT="$root" \
  WORK_HOME="$work/flow" -s print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF print-SC_LEF)
flow_var() {
  echo "$flow_vars" | sed -n "s/^$1: //p"
}
corner_libs() {
  flow_var "$(echo "${1%%_*}" | tr a-z A-Z)_LIB_FILES"
}
for corner in $corners; do
  if [ -z "$(corner_libs "$corner")" ]; then
    fail "the flow names no libraries for $corner"
  fi
done
stop_on_failure

# The kit's extraction rules are nominal only, so OpenRCX with them gives the same parasitics at
# every corner. The sign-off run extracts them once and scales the capacitance for the slow and
# fast corners. Its files are taken, once their body is seen to be the final stage's extraction.
note "parasitics from $parasitics"
for corner in $corners; do
  if ! cmp -s <(grep -v '^\*DATE\|^\*C_UNIT' "$parasitics/$corner.spef") \
    <(grep -v '^\*DATE\|^\*C_UNIT' "$final/6_final.spef"); then
    fail "$parasitics/$corner.spef is not the extraction of $final (6_final.spef differs beyond its date and unit)"
  fi
  note "  $corner: $(grep -m1 '^\*C_UNIT' "$parasitics/$corner.spef")"
done
stop_on_failure

# views copied as they are
cp "$final/6_final.gds" "$views/nerine.gds"
for corner in $corners; do
  cp "$parasitics/$corner.spef" "$views/nerine_$corner.spef"
done
cp "$constraints"/func.sdc "$constraints"/shift.sdc "$views/"

# abstract, netlist and one timing model per corner, each corner in a session of its own
note "views written"
start abstract env VIEWS_DB="$final/6_final.odb" VIEWS_LEF="$views/nerine.lef" VIEWS_NETLIST="$views/nerine.v" \
  "${openroad[@]}" scripts/views_abstract.tcl
for corner in $corners; do
  start "model_$corner" env VIEWS_LIBS="$(corner_libs "$corner")" VIEWS_DB="$final/6_final.odb" \
    VIEWS_SDC="$views/func.sdc" VIEWS_SPEF="$views/nerine_$corner.spef" VIEWS_CORNER="$corner" \
    VIEWS_LIB="$views/nerine_$corner.lib" VIEWS_LIB_EARLY="$views/nerine_${corner}_early.lib" \
    "${openroad[@]}" scripts/views_model.tcl
done
wait
finished abstract
for corner in $corners; do
  finished "model_$corner"
done

# the netlist is the flow's final netlist with the antenna diodes that the parasitics connect
if [ -s "$views/nerine.v" ]; then
  added=$(diff "$final/6_final.v" "$views/nerine.v" | grep -c '^> *[A-Za-z0-9_]*antenna[A-Za-z0-9_]* ')
  other=$(diff "$final/6_final.v" "$views/nerine.v" | grep '^[<>] ' | grep -vc '^> *[A-Za-z0-9_]*antenna[A-Za-z0-9_]* ')
  note "  nerine.v: 6_final.v with $added antenna diode instances added, $other other lines differ"
  if [ "$other" -ne 0 ]; then
    fail "nerine.v differs from 6_final.v beyond the antenna diodes"
  fi
fi

note "files in $views"
for file in $expected; do
  if [ -s "$views/$file" ]; then
    note "  $file: $(stat -c %s "$views/$file") bytes"
  else
    fail "$file was not written"
  fi
done
stop_on_failure

# read-back: netlist, parasitics and constraints in a timing run per corner and mode, abstract and
# timing models in a board design, stream in KLayout
for mode in $modes; do
  for corner in $corners; do
    start "timing_${mode}_$corner" env VIEWS_LIBS="$(corner_libs "$corner")" VIEWS_NETLIST="$views/nerine.v" \
      VIEWS_SDC="$views/$mode.sdc" VIEWS_SPEF="$views/nerine_$corner.spef" \
      sta -no_init -no_splash -threads 1 -exit scripts/views_timing.tcl
  done
done
start gds "${PYTHON_EXE:-python3}" scripts/views_gds.py "$views/nerine.gds" "$views/nerine.lef" \
  --layers "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
wait

# The board design compares its port slacks with the netlist's func timing, so it follows those
# runs. Each corner has a session of its own, because OpenSTA takes a generated clock's source
# latency over every corner of a session, and ul_clk's latency through the model would be the
# fast corner's at the slow corner.
for corner in $corners; do
  mkdir -p "$work/board/$corner"
  start "board_$corner" env VIEWS_DIR="$views" VIEWS_CORNERS="$corner" VIEWS_TECH_LEF="$(flow_var TECH_LEF)" \
    VIEWS_SC_LEF="$(flow_var SC_LEF)" VIEWS_WORK="$work/board/$corner" \
    VIEWS_FLAT="$work/timing_func_$corner.log" "${openroad[@]}" scripts/views_wrapper.tcl
done
wait

note "timing of nerine.v with nerine_CORNER.spef and MODE.sdc (sta, clocks propagated, port-B clocks of the built tree)"
for mode in $modes; do
  for corner in $corners; do
    name=timing_${mode}_$corner
    finished "$name" || continue
    log=$work/$name.log
    summary=$(grep '^views timing:' "$log")
    unannotated=$(sed -n 's/^Found \([0-9]*\) unannotated drivers.*/\1/p' "$log")
    partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers.*/\1/p' "$log")
    missing=$(grep -c '^Warning.*spef line [0-9]*, .* not found' "$log")
    if [ -z "$summary" ] || [ -z "$unannotated" ] || [ -z "$partial" ]; then
      fail "$name: no timing summary or annotation report in $log"
      continue
    fi
    note "  $mode $corner: ${summary#views timing: }; unannotated drivers $unannotated, partly annotated $partial, SPEF names not in the netlist $missing"
    if [ "$partial" -ne 0 ] || [ "$missing" -ne 0 ]; then
      fail "$name: the parasitics do not match the netlist"
    fi
  done
done

note "board design nerine_board with nerine.lef, nerine_CORNER.lib and nerine_CORNER_early.lib, a session per corner (openroad)"
for corner in $corners; do
  grep '^lef:\|^liberty\|^floorplan:\|^board timing\|^board ports\|^FAIL' "$work/board_$corner.log" | sed 's/^/  /' | tee -a "$record"
  if finished "board_$corner" && ! grep -q '^wrapper: PASS' "$work/board_$corner.log"; then
    fail "board design read-back at $corner"
  fi
done

note "stream nerine.gds (KLayout)"
grep '^gds\|^FAIL' "$work/gds.log" | sed 's/^/  /' | tee -a "$record"
if finished gds && ! grep -q '^gds read-back: PASS' "$work/gds.log"; then
  fail "stream read-back"
fi

stop_on_failure
note "views: PASS"
