#!/usr/bin/env bash
# usage: run.sh [VARIANT...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
variants=${*:-cell pins arc lib_arc cell_before_link lib_before_link case none dynamic}

for tool in sta openroad; do
  command -v $tool >/dev/null || { echo "RING ERROR missing tool $tool"; exit 2; }
done

for variant in $variants; do
  RING_VARIANT=$variant sta -no_splash -threads 1 -exit "$here/ring.tcl" 2>&1 | grep -v '^$' || exit 2
done

# openroad holds the same timer
echo "openroad:"
RING_VARIANT=cell openroad -no_splash -threads 1 -exit "$here/ring.tcl" 2>&1 | grep -E '^(variant|u[0-9_]|RING)' || exit 2
