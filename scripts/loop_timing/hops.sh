#!/usr/bin/env bash
# usage: hops.sh WORK_DIR NETLIST SPEF CONSTRAINTS_DIR [BREAKPOINTS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
netlist=$2
spef=$3
constraints=$4
expected=${5:-120}
limit=${LOOP_TIMEOUT:-3600}

fail() {
  echo "HOPS FAIL $*"
  exit 1
}

for file in "$netlist" "$spef" "$constraints/clb_tile_func.sdc"; do
  [ -s "$file" ] || fail "missing input $file"
done
for tool in sta python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/*.csv "$work"/opened.*

python3 "$here/open_loops.py" "$netlist" "$spef" "$work" "$expected" || exit 1
unset CLB_SCAN_FREE

# functional mode, where the bypasses are live; the slow corner for delays, the fast one for minimums
for corner in SS FF; do
  (
    LOOP_STAGE=hops LOOP_CORNER=$corner LOOP_NETLIST="$work/opened.v" LOOP_SPEF="$work/opened.spef" \
      LOOP_SDC="$constraints/clb_tile_func.sdc" LOOP_EXPECTED=$expected \
      timeout "$limit" sta -no_splash -threads 1 -exit "$here/loop_timing.tcl" > "$work/hops_$corner.log" 2>&1
    echo "hops $corner exit $?" >> "$work/hops_$corner.log"
  ) &
done
wait

python3 "$here/hops.py" "$work" "$expected"
