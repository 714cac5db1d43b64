#!/bin/bash
# Unit tests of ECO 2 on a patched copy
#
# eco2_unit.sh DIR [all]
# DIR/tree receives the sources with eco/eco2_rtl.patch, and the unit tests with eco/eco2_unit.patch. The
# register test must pass there and fail on every variant in eco/eco2_unit_variants. With 'all', every unit
# test of 'make unit' runs on the copy as well.
set -euo pipefail

dir=$(realpath -m "$1")
mode=${2:-}
tree=$dir/tree
variants=eco/eco2_unit_variants

# apply a patch to a folder, and stop on offsets or fuzz as the sources' copy does
apply() {
  local patch=$1 folder=$2 log=$3
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$folder" < "$patch" > "$log" 2>&1 \
      || grep -q -e '\.rej$' -e 'offset\|fuzz' "$log"; then
    cat "$log"
    echo "eco2-unit: $patch does not apply cleanly to $folder"
    exit 1
  fi
}

# copy the sources and the unit tests, and patch both
mkdir -p "$dir"
eco/copy_sources.sh "$tree" eco/eco2_rtl.patch
cp -r macros model tools "$tree"/
mkdir -p "$tree/tests"
cp -r tests/unit "$tree/tests/"
apply eco/eco2_unit.patch "$tree" "$tree/eco2_unit.patch.log"
echo "eco2-unit: unit tests in $tree, patched with eco/eco2_unit.patch"

# the register test on the patched register file
rm -rf "$dir/run" "$dir/variants"
echo "eco2-unit: registers on the patched RTL"
if ! make --no-print-directory -C "$tree/tests/unit/ctl" registers BUILD="$dir/run/ctl" \
    > "$dir/registers.log" 2>&1; then
  grep -E "^(ERROR|registers: FAIL)" "$dir/registers.log" | head -n 20 || tail -n 20 "$dir/registers.log"
  echo "eco2-unit: FAIL registers on the patched RTL, see $dir/registers.log"
  exit 1
fi
grep -E "^registers: (window buffer|WINDOW writes in)" "$dir/registers.log"
grep -E "^registers: [0-9]+ checks" "$dir/registers.log"

# each variant in its own copy of the RTL, and release 2.1's RTL as it is, four at a time, and each must fail
names=()
for patch in "$variants"/*.patch; do
  name=$(basename "$patch" .patch)
  names+=("$name")
  mkdir -p "$dir/variants/$name"
  cp -r "$tree/rtl" "$dir/variants/$name/"
  apply "$patch" "$dir/variants/$name" "$dir/variants/$name/patch.log"
done
if [ ${#names[@]} -eq 0 ]; then
  echo "eco2-unit: FAIL, no variant in $variants"
  exit 1
fi
names+=(release-2.1)
mkdir -p "$dir/variants/release-2.1"
cp -r rtl "$dir/variants/release-2.1/"
running=0
for name in "${names[@]}"; do
  ( if make --no-print-directory -C "$tree/tests/unit/ctl" registers RTL="$dir/variants/$name/rtl" \
        BUILD="$dir/variants/$name/run" > "$dir/variants/$name/registers.log" 2>&1; then
      echo passed > "$dir/variants/$name/status"
    else
      echo failed > "$dir/variants/$name/status"
    fi ) &
  running=$((running + 1))
  if [ $running -eq 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
missed=0
for name in "${names[@]}"; do
  log=$dir/variants/$name/registers.log
  if [ "$(cat "$dir/variants/$name/status" 2> /dev/null)" = failed ] && grep -q "^registers: FAIL" "$log"; then
    echo "eco2-unit: variant $name fails as required: $(grep -m 1 "^ERROR" "$log")"
  else
    missed=$((missed + 1))
    echo "eco2-unit: MISSED variant $name: the register test did not fail on it, see $log"
  fi
done
echo "eco2-unit: $(( ${#names[@]} - missed )) of ${#names[@]} variants fail as required"
if [ $missed -ne 0 ]; then
  exit 1
fi

# every unit test of 'make unit' on the copy
if [ "$mode" = all ]; then
  cd "$tree"
  make --no-print-directory -C tests/unit/ctl all BUILD="$dir/run/ctl"
  make --no-print-directory -C tests/unit/extract all BUILD="$dir/run/extract"
  tests/unit/fft512/run.sh "$dir/run/fft512"
  tests/unit/ifft/run.sh "$dir/run/ifft"
  tests/unit/cmul/run.sh "$dir/run/cmul"
  tests/unit/sram/run.sh "$dir/run/sram"
  tests/unit/mutants/run.sh "$dir/run/mutants"
  echo "eco2-unit: every unit test passed on the patched copy"
fi
