#!/bin/bash
# usage: tests/formal/prove.sh [WORK_DIR]   (default build/formal)
set -u

work=$(realpath -m "${1:-$(dirname "$0")/../../build/formal}")
export FORMAL_WORK=$work
mkdir -p "$work"
cd "$(dirname "$0")"

derive() {
  python3 mutate.py "../../rtl/$2.v" "$2" "$3" "$work/$1_$4.v" "${@:5}" && return
  echo "formal: FAIL, the $4 of $1 could not be derived from the rtl"
  exit 1
}

# the surviving reset mutants, and a control of each whose register leaves reset as 1
derive mixer mixer product_valid mutant
derive mixer mixer product_valid control --reset-value "1'b1"
derive uplink_framer uplink_framer read_done mutant
derive uplink_framer uplink_framer read_done control --reset-value "1'b1"

# last_line_sent loaded in every idle cycle, and a control whose last_line_sent leaves reset as 1
derive last_line_sent uplink_framer last_line_sent mutant --condition line_start --stuck-at 1
derive last_line_sent uplink_framer last_line_sent control --reset-value "8'd1"

failed=0
for design in mixer uplink_framer last_line_sent; do
  for task in prove control; do
    run=$work/${design}_$task
    start=$EPOCHREALTIME
    sby -f -d "$run" "$design.sby" "$task" > "$run.log" 2>&1
    seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
    status=$(cut -d' ' -f1 "$run/status" 2>/dev/null)

    if [ "$task" = prove ]; then
      if [ "$status" = PASS ]; then
        echo "$design proof: PASS in $seconds s"
      else
        echo "$design proof: FAIL, sby status ${status:-missing} after $seconds s (see $run.log)"
        failed=1
      fi
      continue
    fi

    # the control must fail, and on the outputs
    pattern="s/.*failed assertion ${design}_miter\.outputs .* step \([0-9]*\)$/\1/p"
    step=$(sed -n "$pattern" "$run/logfile.txt" 2>/dev/null | head -n 1)
    if [ "$status" = FAIL ] && [ -n "$step" ]; then
      echo "$design control: PASS, outputs differ at step $step as expected"
    else
      echo "$design control: FAIL, sby status ${status:-missing} and no output mismatch (see $run.log)"
      failed=1
    fi
  done
done

exit $failed
