#!/bin/bash
# Planted faults for the 32-context control tests
#
# planted_32.sh WORK
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$repo/build/unit/ctl_planted}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# plant NAME FILE SED WHAT: one change in a copy of rtl/, which the tests at 32 contexts must fail
plant() {
  local name=$1 file=$2 edit=$3 what=$4
  local folder=$work/$name
  mkdir -p "$folder"
  cp -r "$repo/rtl" "$folder/"
  sed -i "$edit" "$folder/rtl/$file"
  if cmp -s "$repo/rtl/$file" "$folder/rtl/$file"; then
    echo "planted-32: MISSED $name: the change does not apply to rtl/$file"
    missed=$((missed + 1))
    return
  fi
  echo "planted-32: $name: $what"
  if make --no-print-directory -C "$here" -j 2 registers timing_loops USERS=32 RTL="$folder/rtl" BUILD="$folder/build" \
      > "$folder/run.log" 2>&1; then
    echo "planted-32: MISSED $name: both tests pass"
    missed=$((missed + 1))
  else
    echo "planted-32: $name fails as required: $(grep -m 1 -E 'ERROR|mismatch|expected' "$folder/run.log")"
    caught=$((caught + 1))
  fi
}

plant context-map reg_file.sv \
  "s/assign context_mapped = ({26'd0, context_index} < NUM_CONTEXTS);/assign context_mapped = ({27'd0, context_index[4:0]} < NUM_CONTEXTS);/" \
  "context pages decoded on five address bits, so 0x180 aliases context 0"
plant loops-16 timing_loops.sv \
  "s/assign in_range = ({27'd0, in_user} < NUM_CONTEXTS);/assign in_range = ({27'd0, in_user} < 16);/" \
  "error words of users 16 and up dropped whatever the context count"
plant loop-read timing_loops.sv \
  "s/assign rd_index = rd_user\[INDEX_BITS-1:0\];/assign rd_index = {1'b0, rd_user[INDEX_BITS-2:0]};/" \
  "LOOP_DELAY and LOOP_FREQ of user u read user u mod 16"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
