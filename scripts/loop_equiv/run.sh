#!/usr/bin/env bash
# usage: run.sh WORK_DIR SYNTH FINAL
# SYNTH is the synthesised netlist of clb_tile and FINAL the routed one.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
synth=$2
final=$3

fail() {
  echo "EQUIV FAIL $*"
  exit 1
}

# inputs and tools
for file in "$synth" "$final"; do
  [ -s "$file" ] || fail "missing input $file"
done
for tool in yosys yosys-abc python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.json "$work"/*.aig "$work"/*.map "$work"/*_frame.v "$work"/miter.v

# flat netlists
for side in synth final; do
  file=${!side}
  echo "$side $file"
  yosys -q -l "$work/$side.log" -p "read_verilog $file; hierarchy -top clb_tile; setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; proc; \
    flatten -noscopeinfo; write_json $work/$side.json" > /dev/null 2>&1 || fail "yosys could not read $file, see $work/$side.log"
done

# frames and miter
python3 "$here/frame.py" "$work/synth.json" "$work/final.json" "$work" || exit 1
# check -assert stops on a loop that the breakpoints leave uncut
yosys -q -l "$work/miter.log" -p "read_verilog $work/synth_frame.v $work/final_frame.v $work/miter.v; \
  hierarchy -check -top miter; check -assert; flatten; techmap; aigmap; opt_clean; \
  write_aiger -map $work/miter.map $work/miter.aig" > /dev/null 2>&1 || fail "yosys could not build the miter, see $work/miter.log"

# proof
(cd "$work" && timeout 600 yosys-abc -c "&r miter.aig; &st; &fraig -x -C 10000; &sat -a -z -C 100000; &w rest.aig" > abc.log 2>&1) \
  || fail "abc gave no answer, see $work/abc.log"
python3 "$here/verdict.py" "$work/miter.map" "$work/rest.aig" || exit 1
echo "EQUIV PASS"
