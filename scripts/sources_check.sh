#!/bin/bash
# Sources against release 3.0
#
# sources_check.sh WORK [--self-test]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
mode=${2:-}
release_30=${RELEASE_30:-96622d4}
tb_patch=${TB_PATCH:-tests/sources/tb_c32.patch}
top=kura_fcrx_c32.sv
cd "$root"
rm -rf "$work"
mkdir -p "$work/reference"

if ! git archive "$release_30" rtl tb | tar -x -C "$work/reference"; then
  echo "sources-check: FAIL rtl/ and tb/ of $release_30 cannot be read"
  exit 1
fi

# the patch may touch the testbench alone; offsets or fuzz mean that it no longer fits
touched=$(grep -E '^\+\+\+ ' "$tb_patch" | awk '{print $2}' | sort -u | tr '\n' ' ')
if [ "$touched" != "b/tb/kura_fcrx_tb.sv " ]; then
  echo "sources-check: FAIL $tb_patch must change tb/kura_fcrx_tb.sv alone, it changes: $touched"
  exit 1
fi
log=$work/tb_patch.log
if ! patch -p1 --forward --no-backup-if-mismatch -d "$work/reference" < "$tb_patch" > "$log" 2>&1 \
    || grep -q -e '\.rej$' -e 'offset\|fuzz' "$log"; then
  cat "$log"
  echo "sources-check: FAIL $tb_patch does not apply cleanly to $release_30"
  exit 1
fi

# derive the 32-context top from 3.0's port list
ports=$(awk '/^\) \($/ {on = 1; next} on && /^\);$/ {exit} on' "$work/reference/rtl/kura_fcrx.sv")
if [ -z "$ports" ]; then
  echo "sources-check: FAIL no port list found in kura_fcrx.sv of $release_30"
  exit 1
fi
{
  echo "// kura-fcrx 32-context top"
  echo "module kura_fcrx_c32 ("
  echo "$ports"
  echo ");"
  echo
  echo "  kura_fcrx #("
  echo "    .NUM_CONTEXTS (32)"
  echo "  ) u_core ("
  echo "    .*"
  echo "  );"
  echo
  echo "endmodule"
} > "$work/reference/rtl/$top"
echo "sources-check: $release_30 with $tb_patch and the derived rtl/$top in $work/reference"

# compare a tree's rtl/ and tb/ with the reference; 0 when equal
# The testbench's README is left out, so that it can be edited without a new patch.
compare() {
  local tree=$1 log=$2
  diff -r "$work/reference/rtl" "$tree/rtl" > "$log" 2>&1
  local rtl_status=$?
  diff -r --exclude=README.rst "$work/reference/tb" "$tree/tb" >> "$log" 2>&1
  local tb_status=$?
  [ $rtl_status -eq 0 ] && [ $tb_status -eq 0 ]
}

if [ "$mode" != --self-test ]; then
  if compare "$root" "$work/diff.log"; then
    echo "sources-check: rtl/ ($(ls rtl | wc -l) files) equals release 3.0's with rtl/$top, and tb/ equals 3.0's with $tb_patch"
    echo "1 passed, 0 failed"
    exit 0
  fi
  head -n 40 "$work/diff.log"
  echo "sources-check: FAIL the sources differ from release 3.0's with the declared changes, see $work/diff.log"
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
plant extra-file "an RTL file that release 3.0 lacks" "echo 'module spare; endmodule' > rtl/spare.sv"
plant missing-file "an RTL file removed" "rm rtl/clock_gate.sv"
plant top-changed "the 32-context top sets another count" "sed -i 's/NUM_CONTEXTS (32)/NUM_CONTEXTS (24)/' rtl/$top"
plant top-extra "a second derived top" "sed 's/kura_fcrx_c32/kura_fcrx_c24/; s/(32)/(24)/' rtl/$top > rtl/kura_fcrx_c24.sv"
plant top-missing "the 32-context top removed" "rm rtl/$top"
plant testbench "one line of the testbench changed" "sed -i '\$a // spare line' tb/kura_fcrx_tb.sv"
plant testbench-default "the bench's default context count changed, which the patch does not declare" \
  "sed -i 's/^\`define BENCH_CONTEXTS 16/\`define BENCH_CONTEXTS 32/' tb/kura_fcrx_tb.sv"
plant cell-model "a cell model removed" "rm tb/cells/INVx1_ASAP7_75t_L.v"
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
