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

# Each variant is a copy of one RTL file with one change, built and run on the first seed's vectors,
# and the test must fail on it. The change of rom8-w3-im is sign-off's surviving mutant that the
# testbench does not see (bit 0 of W8^3's imaginary part inverted).
variants=(
  "rom8-w3-im|rtl/fft_twiddle_rom8.sv|s/3'd3: word = 32'ha57ea57e;/3'd3: word = 32'ha57fa57e;/"
)
first_seed=${seeds%% *}
for variant in "${variants[@]}"; do
  IFS='|' read -r name file change <<< "$variant"
  copy=$build/variants/$name
  mkdir -p "$copy"
  sed "$change" "$file" > "$copy/$(basename "$file")"
  if cmp -s "$file" "$copy/$(basename "$file")"; then
    failed=$((failed + 1))
    echo "FAIL variant $name: '$change' changes nothing in $file"
    continue
  fi
  sed "s|^$file\$|$copy/$(basename "$file")|" tests/unit/fft512/files.f > "$copy/files.f"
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
