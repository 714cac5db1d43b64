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
[ "$failed" -eq 0 ]
