#!/bin/bash
# Window register test and its failing variants
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/window}")
here=tests/unit/window
release_21=${RELEASE_21:-ac855f7}
cd "$root"
rm -rf "$build"
mkdir -p "$build"

# run the register test on the RTL in DIR; 0 when it passes
run_registers() {
  local rtl=$1 dir=$2
  make --no-print-directory -C tests/unit/ctl registers RTL="$rtl" BUILD="$dir/run" > "$dir/registers.log" 2>&1
}

failed=0

# Each variant is a copy of rtl/ with one patch. Release 2.1's register file, which has no window
# buffer, is the last case. A patch that needs an offset or fuzz no longer fits the sources and fails.
names=()
for patch in "$here"/variants/*.patch; do
  name=$(basename "$patch" .patch)
  mkdir -p "$build/$name"
  cp -r rtl "$build/$name/"
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$build/$name" < "$patch" > "$build/$name/patch.log" 2>&1 \
      || grep -q -e '\.rej$' -e 'offset\|fuzz' "$build/$name/patch.log"; then
    cat "$build/$name/patch.log"
    echo "window: FAIL $patch does not apply cleanly to rtl/"
    failed=$((failed + 1))
    continue
  fi
  names+=("$name")
done
if [ ${#names[@]} -eq 0 ]; then
  echo "window: FAIL no variant in $here/variants"
  failed=$((failed + 1))
fi
name=release-2.1
mkdir -p "$build/$name"
cp -r rtl "$build/$name/"
if git show "$release_21:rtl/reg_file.sv" > "$build/$name/rtl/reg_file.sv"; then
  names+=("$name")
else
  echo "window: FAIL release 2.1's register file ($release_21:rtl/reg_file.sv) cannot be read"
  failed=$((failed + 1))
fi

# run the sources and the variants four at a time
mkdir -p "$build/sources"
ln -s "$root/rtl" "$build/sources/rtl"
echo "window: the register test on rtl/ and ${#names[@]} variants, four at a time"
running=0
for name in sources "${names[@]}"; do
  ( if run_registers "$build/$name/rtl" "$build/$name"; then
      echo passed > "$build/$name/status"
    else
      echo failed > "$build/$name/status"
    fi ) &
  running=$((running + 1))
  if [ $running -eq 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# the test must pass on the sources
passed=0
if [ "$(cat "$build/sources/status" 2> /dev/null)" = passed ] && grep -qx "registers: PASS" "$build/sources/registers.log"; then
  grep -E "^registers: (window buffer|WINDOW writes in|[0-9]+ checks)" "$build/sources/registers.log"
  echo "window: pass registers on rtl/"
  passed=1
else
  failed=$((failed + 1))
  grep -m 10 -E "^(ERROR|registers: FAIL)" "$build/sources/registers.log"
  echo "window: FAIL registers on rtl/, see $build/sources/registers.log"
fi

# each variant must fail it with the test's own verdict line
caught=0
for name in "${names[@]}"; do
  log=$build/$name/registers.log
  if [ "$(cat "$build/$name/status" 2> /dev/null)" = failed ] && grep -q "^registers: FAIL" "$log"; then
    caught=$((caught + 1))
    echo "window: variant $name fails as required: $(grep -m 1 "^ERROR" "$log")"
  else
    failed=$((failed + 1))
    echo "window: MISSED variant $name, the register test did not fail on it, see $log"
  fi
done
echo "window: $caught of ${#names[@]} variants fail as required"

echo "$((passed + caught)) passed, $failed failed"
[ $failed -eq 0 ]
