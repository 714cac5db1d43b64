#!/bin/bash
# Split complex multiplier unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/cmul}")
cd "$root"
mkdir -p "$build"

# build the testbench
echo "building cmul15_tb"
verilator --binary --timing -j 3 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --timescale 1ns/1ps --top-module cmul15_tb \
  rtl/kura_pkg.sv rtl/cmul15.sv tests/unit/cmul/cmul15_tb.sv --Mdir "$build/obj" -o cmul15_tb > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; exit 1; }

# run and require a clean end
if "$build/obj/cmul15_tb" > "$build/run.log" 2>&1 && grep -q "^TEST PASS" "$build/run.log"; then
  echo "PASS $(grep '^cmul15:' "$build/run.log")"
else
  tail -n 5 "$build/run.log"
  echo "FAIL, see $build/run.log"
  exit 1
fi
