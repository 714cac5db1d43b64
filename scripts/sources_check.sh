#!/bin/bash
# Sources against release 2.2's patched copy
#
# sources_check.sh WORK [--self-test]
# Takes rtl/ and tb/ of release 2.1 from git, applies ECO 2's RTL and testbench patches to them as
# release 2.2's make did, and requires rtl/ to equal the patched copy file for file and tb/ to
# equal it in every file but its README. With --self-test, copies of the sources with a planted
# difference must fail the comparison instead.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
mode=${2:-}
release_21=${RELEASE_21:-ac855f7}
patches="eco/eco2_rtl.patch eco/eco2_tb.patch"
cd "$root"
rm -rf "$work"
mkdir -p "$work/patched"

# release 2.1's rtl/ and tb/, patched; offsets or fuzz mean the patch no longer fits
if ! git archive "$release_21" rtl tb | tar -x -C "$work/patched"; then
  echo "sources-check: FAIL rtl/ and tb/ of $release_21 cannot be read"
  exit 1
fi
for patch in $patches; do
  log=$work/$(basename "$patch").log
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$work/patched" < "$patch" > "$log" 2>&1 \
      || grep -q -e '\.rej$' -e 'offset\|fuzz' "$log"; then
    cat "$log"
    echo "sources-check: FAIL $patch does not apply cleanly to $release_21"
    exit 1
  fi
done
echo "sources-check: $release_21 patched with $patches in $work/patched"

# compare a tree's rtl/ and tb/ with the patched copy; 0 when equal
compare() {
  local tree=$1 log=$2
  diff -r "$work/patched/rtl" "$tree/rtl" > "$log" 2>&1
  local rtl_status=$?
  diff -r --exclude=README.rst "$work/patched/tb" "$tree/tb" >> "$log" 2>&1
  local tb_status=$?
  [ $rtl_status -eq 0 ] && [ $tb_status -eq 0 ]
}

if [ "$mode" != --self-test ]; then
  if compare "$root" "$work/diff.log"; then
    echo "sources-check: rtl/ ($(ls rtl | wc -l) files) and tb/ equal release 2.2's patched copy"
    echo "1 passed, 0 failed"
    exit 0
  fi
  head -n 40 "$work/diff.log"
  echo "sources-check: FAIL the sources differ from release 2.2's patched copy, see $work/diff.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# planted differences, each in a copy of the sources
plant() {
  local name=$1 what=$2
  shift 2
  local tree=$work/planted-$name
  mkdir -p "$tree"
  cp -r rtl tb "$tree"/
  (cd "$tree" && eval "$@")
  if compare "$tree" "$tree/diff.log"; then
    echo "sources-check-selftest: MISSED $name: $what"
    missed=$((missed + 1))
  else
    echo "sources-check-selftest: $name fails as required: $what ($(grep -m 1 -E '^(Only in|diff)' "$tree/diff.log"))"
    caught=$((caught + 1))
  fi
}
caught=0
missed=0
plant changed-line "one line of the register file changed" \
  "sed -i 's/window_seen <= window_seen | window_boundary;/window_seen <= 1'\"'\"'b0;/' rtl/reg_file.sv"
plant extra-file "an RTL file that the copy lacks" "echo 'module spare; endmodule' > rtl/spare.sv"
plant missing-file "an RTL file removed" "rm rtl/clock_gate.sv"
plant testbench "one line of the testbench changed" "sed -i '\$a // spare line' tb/kura_fcrx_tb.sv"
plant cell-model "a cell model removed" "rm tb/cells/INVx1_ASAP7_75t_L.v"
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
