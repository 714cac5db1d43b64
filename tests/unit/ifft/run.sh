#!/bin/bash
# Short IFFT and egress unit tests and their failing variants
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/ifft}")
seeds=${SEEDS:-"1 2 3"}
cd "$root"
mkdir -p "$build"

# build the testbenches
for bench in ifft32 egress ifft_egress ifft_twiddle8; do
  echo "building tb_$bench"
  verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module "tb_$bench" \
    -f "tests/unit/ifft/$bench.f" --Mdir "$build/obj_$bench" -o "tb_$bench" > "$build/build_$bench.log" 2>&1
done

passed=0
failed=0

check() {
  local name=$1
  local log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^[0-9]+ passed' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
  fi
}

# W8 multiply against the general multiplier
check "W8 multiply" "$build/twiddle8.log" "$build/obj_ifft_twiddle8/tb_ifft_twiddle8"

# IFFT against the model, egress under random ready patterns, and both with the stall closed
for seed in $seeds; do
  echo "writing vectors for seed $seed"
  python3 tests/unit/ifft/ifft32_vectors.py "$build/vectors_$seed" --seed "$seed"
  check "ifft32 seed $seed" "$build/ifft32_$seed.log" \
    "$build/obj_ifft32/tb_ifft32" "+vectors=$build/vectors_$seed" "+verilator+seed+$seed"
  check "egress seed $seed" "$build/egress_$seed.log" \
    "$build/obj_egress/tb_egress" "+verilator+seed+$seed"
  check "ifft32 and egress seed $seed" "$build/ifft_egress_$seed.log" \
    "$build/obj_ifft_egress/tb_ifft_egress" "+vectors=$build/vectors_$seed" "+verilator+seed+$seed"
done

# Each variant is a copy of rtl/ with one patch from variants/, and the IFFT test on the first seed's
# vectors must fail on it with an output mismatch. A patch that needs an offset or fuzz no longer fits
# the sources and fails.
first_seed=${seeds%% *}
for patch in tests/unit/ifft/variants/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$build/variants/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$copy" < "$patch" > "$copy/patch.log" 2>&1 \
      || grep -q -e '\.rej$' -e 'offset\|fuzz' "$copy/patch.log"; then
    failed=$((failed + 1))
    cat "$copy/patch.log"
    echo "FAIL variant $name: $patch does not apply cleanly to rtl/"
    continue
  fi
  sed "s|^rtl/|$copy/rtl/|" tests/unit/ifft/ifft32.f > "$copy/files.f"
  echo "building variant $name"
  if ! verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module tb_ifft32 \
      -f "$copy/files.f" --Mdir "$copy/obj" -o tb_ifft32 > "$copy/build.log" 2>&1; then
    failed=$((failed + 1))
    tail -n 20 "$copy/build.log"
    echo "FAIL variant $name: the build failed"
  elif "$copy/obj/tb_ifft32" "+vectors=$build/vectors_$first_seed" "+verilator+seed+$first_seed" \
      > "$copy/run.log" 2>&1 && grep -q "^[0-9]* passed, 0 failed" "$copy/run.log"; then
    failed=$((failed + 1))
    echo "FAIL variant $name: the test passed, see $copy/run.log"
  elif line=$(grep -m 1 "tb_ifft32: subband [0-9]* " "$copy/run.log"); then
    passed=$((passed + 1))
    echo "variant $name fails as required: $line"
  else
    failed=$((failed + 1))
    echo "FAIL variant $name: the test stopped without an output mismatch, see $copy/run.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
