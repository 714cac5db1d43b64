#!/bin/bash
# Long FFT unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/fft512}")
seeds=${SEEDS:-"1 2"}
cd "$root"
mkdir -p "$build"

# build the testbench
echo "building tb_fft512"
verilator --binary --timing -j 3 -Wno-WIDTHEXPAND --timescale 1ns/1ps --top-module tb_fft512 \
  -f tests/unit/fft512/files.f --Mdir "$build/obj" -o tb_fft512 > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; exit 1; }

# run each seed's vectors and require a clean end
failed=0
for seed in $seeds; do
  echo "writing vectors for seed $seed"
  python3 tests/unit/fft512/fft512_vectors.py "$build/vectors_$seed" --seed "$seed"
  if "$build/obj/tb_fft512" "+vectors=$build/vectors_$seed" "+verilator+seed+$seed" > "$build/run_$seed.log" 2>&1 \
      && grep -q "^[0-9]* passed, 0 failed" "$build/run_$seed.log"; then
    echo "PASS seed $seed: $(grep -E '^[0-9]+ passed' "$build/run_$seed.log")"
  else
    failed=$((failed + 1))
    echo "FAIL seed $seed, see $build/run_$seed.log"
  fi
done

# Each variant is a copy of rtl/ with one patch from variants/, built and run on the first seed's
# vectors, and the test must fail on it with an output mismatch. A patch that needs an offset or fuzz
# no longer fits the sources and fails.
first_seed=${seeds%% *}
patches=(tests/unit/fft512/variants/*.patch)
[ -f "${patches[0]}" ] || { echo "FAIL no variant in tests/unit/fft512/variants"; failed=$((failed + 1)); patches=(); }
for patch in "${patches[@]}"; do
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
  sed "s|^rtl/|$copy/rtl/|" tests/unit/fft512/files.f > "$copy/files.f"
  echo "building variant $name"
  verilator --binary --timing -j 3 -Wno-WIDTHEXPAND --timescale 1ns/1ps --top-module tb_fft512 \
    -f "$copy/files.f" --Mdir "$copy/obj" -o tb_fft512 > "$copy/build.log" 2>&1 \
    || { tail -n 20 "$copy/build.log"; exit 1; }
  if "$copy/obj/tb_fft512" "+vectors=$build/vectors_$first_seed" "+verilator+seed+$first_seed" > "$copy/run.log" 2>&1 \
      && grep -q "^[0-9]* passed, 0 failed" "$copy/run.log"; then
    failed=$((failed + 1))
    echo "FAIL variant $name: the test passed, see $copy/run.log"
  elif line=$(grep -m 1 "tb_fft512: block [0-9]* position" "$copy/run.log"); then
    echo "variant $name fails as required: $line"
  else
    failed=$((failed + 1))
    echo "FAIL variant $name: the test stopped without an output mismatch, see $copy/run.log"
  fi
done
[ "$failed" -eq 0 ]
