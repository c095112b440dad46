#!/usr/bin/env bash
# usage: run.sh WORK_DIR NETLIST SPEF CONSTRAINTS_DIR [BREAKPOINTS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
netlist=$2
spef=$3
constraints=$4
expected=${5:-120}
modes=${LOOP_MODES:-func shift}
corners=${LOOP_CORNERS:-SS FF}
limit=${LOOP_TIMEOUT:-1800}

fail() {
  echo "LOOPS FAIL $*"
  exit 1
}

# inputs and tools
for file in "$netlist" "$spef"; do
  [ -s "$file" ] || fail "missing input $file"
done
for mode in $modes; do
  [ -s "$constraints/clb_tile_$mode.sdc" ] || fail "missing input $constraints/clb_tile_$mode.sdc"
done
for tool in sta python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/arcs_*.txt "$work"/opened.* "$work"/breakpoints.csv

# opened copy
python3 "$here/open_loops.py" "$netlist" "$spef" "$work" "$expected" || exit 1

# the flow's scan setting must not reach the sign-off constraints
unset CLB_SCAN_FREE

timing() {
  local stage=$1 mode=$2 corner=$3 design=$4 parasitics=$5
  LOOP_STAGE=$stage LOOP_CORNER=$corner LOOP_NETLIST=$design LOOP_SPEF=$parasitics \
    LOOP_SDC="$constraints/clb_tile_$mode.sdc" LOOP_EXPECTED=$expected LOOP_ARCS="$work/arcs_${mode}_$corner.txt" \
    timeout "$limit" sta -no_splash -threads 1 -exit "$here/loop_timing.tcl" > "$work/${stage}_${mode}_$corner.log" 2>&1
  echo "$stage $mode $corner exit $?" >> "$work/${stage}_${mode}_$corner.log"
}

corner_run() {
  local mode=$1 corner=$2
  timing cut "$mode" "$corner" "$netlist" "$spef"
  grep '^LOOPS cut ' "$work/cut_${mode}_$corner.log" | sed 's/^LOOPS cut //' | sort -u > "$work/arcs_${mode}_$corner.txt"
  timing opened "$mode" "$corner" "$work/opened.v" "$work/opened.spef"
}

# two sessions at a time
for mode in $modes; do
  for corner in $corners; do
    corner_run "$mode" "$corner" &
  done
  wait
done

python3 "$here/verdict.py" "$work" "$expected" $modes -- $corners
