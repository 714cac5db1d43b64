#!/bin/bash
# SRAM clock gate unit tests and their failing variants
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/sram}")
here=tests/unit/sram
cd "$root"
if [ -z "${SIMULATE:-}" ]; then
  echo "sram: SIMULATE is not set"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"

cells="tb/cells/ICGx2_ASAP7_75t_L.v tb/cells/ICGx8DC_ASAP7_75t_L.v"
sp_files="macros/fakeram_256x64.v rtl/sram_clock_gate.sv rtl/sram_sp_256x64.sv"
rf_files="macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v rtl/sram_clock_gate.sv rtl/regfile_2p_128x64.sv
  rtl/regfile_2p_64x64.sv"
declare -A sources=(
  [sram_sp_hold]="$sp_files"
  [bin_buffer_hold]="rtl/clock_gate.sv $sp_files rtl/bin_buffer.sv"
  [regfile_hold]="$rf_files"
  [delay_sram]="rtl/clock_gate.sv $rf_files rtl/fft_delay_sram.sv"
)
tests="sram_sp_hold bin_buffer_hold regfile_hold delay_sram"

# run one test in DIR, with any wrapper replaced by a copy in REPLACE_DIR; 0 when it passes
run_test() {
  local test=$1 dir=$2 replace_dir=${3:-}
  local file list=()
  mkdir -p "$dir"
  for file in $cells ${sources[$test]} $here/sram_pin_check.sv $here/${test}_tb.sv; do
    if [ -n "$replace_dir" ] && [ -f "$replace_dir/$(basename "$file")" ]; then
      file=$replace_dir/$(basename "$file")
    fi
    list+=("$file")
  done
  printf '%s\n' "${list[@]}" > "$dir/files.f"
  $SIMULATE "$dir/files.f" --top "${test}_tb" > "$dir/run.log" 2>&1 && grep -qx "1 passed, 0 failed" "$dir/run.log"
}

# the tests on the design's wrappers must pass
failed=0
for test in $tests; do
  if run_test "$test" "$build/$test"; then
    grep "^$test: clock pin" "$build/$test/run.log"
    echo "sram: pass $test"
  else
    failed=$((failed + 1))
    echo "sram: FAIL $test, see $build/$test/run.log"
    grep -m 3 -E "clock pin edges in a cycle|, expected |FAIL" "$build/$test/run.log"
  fi
done

# Each variant is a copy of one wrapper with one gate pin tied. Every test that uses the wrapper
# must fail on it, except that only the wrapper's own test raises scan_en, so test_en tied low
# is run there alone. The first error line
# of each failing run is kept as evidence.
variants=(
  "sp-open sram_sp_256x64 u_clock_gate en ce 1'b1"
  "sp-closed sram_sp_256x64 u_clock_gate en ce 1'b0"
  "sp-no-scan sram_sp_256x64 u_clock_gate test_en scan_en 1'b0"
  "sp-scan-open sram_sp_256x64 u_clock_gate test_en scan_en 1'b1"
)
for size in 128 64; do
  for port in read write; do
    enable=${port:0:1}en
    variants+=(
      "rf$size-$port-open regfile_2p_${size}x64 u_${port}_gate en $enable 1'b1"
      "rf$size-$port-closed regfile_2p_${size}x64 u_${port}_gate en $enable 1'b0"
      "rf$size-$port-no-scan regfile_2p_${size}x64 u_${port}_gate test_en scan_en 1'b0"
      "rf$size-$port-scan-open regfile_2p_${size}x64 u_${port}_gate test_en scan_en 1'b1"
    )
  done
done
evidence=$build/variants.txt
: > "$evidence"
caught=0
runs=4
for variant in "${variants[@]}"; do
  read -r name wrapper instance pin net value <<< "$variant"
  copy=$build/variants/$name
  mkdir -p "$copy"
  sed "/$instance (/,/);/ s/\.$pin\( *\)($net)/.$pin\1($value)/" rtl/$wrapper.sv > "$copy/$wrapper.sv"
  if cmp -s rtl/$wrapper.sv "$copy/$wrapper.sv"; then
    failed=$((failed + 1))
    echo "sram: FAIL variant $name: the pin .$pin ($net) of $instance was not found in rtl/$wrapper.sv"
    continue
  fi
  case $wrapper in
    sram_sp_256x64) users="sram_sp_hold bin_buffer_hold" ;;
    *) users="regfile_hold delay_sram" ;;
  esac
  if [ "$pin" = test_en ] && [ "$value" = "1'b0" ]; then
    users=${users%% *}
  fi
  for test in $users; do
    runs=$((runs + 1))
    if run_test "$test" "$copy/$test" "$copy"; then
      failed=$((failed + 1))
      echo "sram: FAIL variant $name ($instance .$pin tied to $value): $test passed"
    else
      caught=$((caught + 1))
      line=$(grep -m 1 -E "clock pin edges in a cycle|, expected |FAIL" "$copy/$test/run.log")
      echo "$name $test: $line" >> "$evidence"
      echo "sram: variant $name fails $test as required: $line"
    fi
  done
done

# Sign-off's mutants change one instance alone. Each instance variant is a copy of sram_clock_gate
# that ties one pin of the cell (SE or ENA) high in the gate of the given path only, found through %m
# at time 0, and names it in the log, so that a path that no longer exists cannot pass unseen.
instance_variants=(
  "stage3-read-scan-open delay_sram delay_sram_tb.u_stage3.u_delay.gen_64.u_regfile.u_read_gate SE"
  "bins-half0-open bin_buffer_hold bin_buffer_hold_tb.dut.u_half0.u_clock_gate ENA"
)
declare -A gate_nets=([SE]=test_en [ENA]=en)
for variant in "${instance_variants[@]}"; do
  read -r name test path pin <<< "$variant"
  net=${gate_nets[$pin]}
  copy=$build/variants/$name
  mkdir -p "$copy"
  sed -e "s|^\( *\.$pin *\)($net)|\1(tied ? 1'b1 : $net)|" \
      -e "s|^  ICGx8DC_ASAP7_75t_L u_icg (|  logic tied;\n  initial begin\n    tied = \$sformatf(\"%m\") == \"$path\";\n    if (tied) \$display(\"sram: $pin tied high in %m\");\n  end\n\n&|" \
      rtl/sram_clock_gate.sv > "$copy/sram_clock_gate.sv"
  runs=$((runs + 1))
  if run_test "$test" "$copy/$test" "$copy"; then
    failed=$((failed + 1))
    echo "sram: FAIL variant $name ($pin of $path tied to 1'b1): $test passed"
  elif ! grep -qx "sram: $pin tied high in $path" "$copy/$test/run.log"; then
    failed=$((failed + 1))
    echo "sram: FAIL variant $name: no gate at $path in $test, see $copy/$test/run.log"
  else
    caught=$((caught + 1))
    line=$(grep -m 1 -E "clock pin edges in a cycle|, expected |FAIL" "$copy/$test/run.log")
    echo "$name $test: $line" >> "$evidence"
    echo "sram: variant $name fails $test as required: $line"
  fi
done

echo "sram: $caught variant runs failed as required; evidence in $evidence"
echo "$((runs - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
