#!/bin/bash
# Proofs of the surviving mutants that change no output
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/mutants}")
cd "$root"
for tool in yosys sby; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutants: $tool is not on PATH"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# Each case ties one port of the selected cells in a copy of one module, as sign-off's mutant does,
# and compares the copy with the module. The method "registers" matches the two by register names
# and proves every next state and output equal from any state. The method "reachable" proves the
# outputs equal from a start of zeros under any inputs, with the clock gates' latches as logic of a
# global clock. Each control case ties a port nearby, which must change the outputs, so every proof
# is seen to fail once.
# name | top | parameters | files | cells | port | value | method | expected
butterfly="ifft_butterfly|-G SPAN=8 -G ROTATE=1|rtl/ifft_butterfly.sv"
twiddle="ifft_twiddle32||rtl/kura_pkg.sv rtl/cmul15.sv rtl/ifft_twiddle_rom32.sv rtl/ifft_twiddle32.sv"
axil="axil_slave||rtl/clock_gate.sv rtl/axil_slave.sv"
cases=(
  "m2-span8-reset-enable|$butterfly|t:\$not a:src=*ifft_butterfly.sv:97.* %i|A|1'0|registers|equal"
  "control-span8-reset-data|$butterfly|t:\$not a:src=*ifft_butterfly.sv:97.* %i %co2 t:\$memwr_v2 %i|DATA|1'1|registers|unproven"
  "m22-twiddle32-reset-enable|$twiddle|t:\$not a:src=*ifft_twiddle32.sv:60.* %i|A|1'0|registers|equal"
  "control-twiddle32-reset-data|$twiddle|t:\$not a:src=*ifft_twiddle32.sv:60.* %i %co2 t:\$memwr_v2 %i|DATA|1'1|registers|unproven"
  "m93-axil-rvalid-hold|$axil|t:\$mux a:src=*axil_slave.sv:216.* %i w:rvalid_q %co1 %i|A|1'1|reachable|equal"
  "control-axil-rvalid-clear|$axil|t:\$mux a:src=*axil_slave.sv:216.* %i w:rvalid_q %co1 %i|B|1'1|reachable|differ"
)

# read one module as sign-off's mutant check does, and keep a second copy, the gate, for the mutant
read_design() {
  local top=$1 parameters=$2 files=$3
  echo "read_verilog -sv tb/cells/ICGx2_ASAP7_75t_L.v"
  echo "read_slang --top $top $parameters -j 1 --single-unit --ignore-timing --ignore-assertions $files"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "opt_expr -mux_undef -mux_bool"
  echo "opt_clean"
  echo "rename $top gold"
  echo "copy gold gate"
}

failed=0
runs=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name top parameters files cells port value method expected <<< "$entry"
  dir=$build/$name
  mkdir -p "$dir"
  runs=$((runs + 1))

  # find the cells of the mutant in the gate
  { read_design "$top" "$parameters" "$files"; echo "cd gate"; echo "tee -q -o $dir/cells.txt select -list $cells"; } \
    > "$dir/find.ys"
  if ! yosys -q -s "$dir/find.ys" > "$dir/find.log" 2>&1 || [ ! -s "$dir/cells.txt" ]; then
    failed=$((failed + 1))
    echo "mutants: FAIL $name: no cell matches '$cells' in $top, see $dir/find.log"
    continue
  fi
  count=$(wc -l < "$dir/cells.txt")

  # tie the port and compare
  {
    read_design "$top" "$parameters" "$files"
    echo "cd gate"
    sed "s|^\(gate/\)\?\(.*\)|connect -port \2 $port $value|" "$dir/cells.txt"
    echo "cd .."
    echo "memory_map"
    echo "opt_clean"
    if [ "$method" = registers ]; then
      echo "async2sync"
      echo "equiv_make gold gate equiv"
      echo "hierarchy -top equiv"
      echo "equiv_struct"
      echo "equiv_simple -undef"
      echo "equiv_status -assert"
    else
      echo "clk2fflogic"
      echo "setundef -undriven -zero"
      echo "miter -equiv -flatten -make_assert gold gate miter"
      echo "hierarchy -top miter"
      echo "setundef -init -zero"
      echo "opt_clean"
      echo "write_rtlil $dir/miter.il"
    fi
  } > "$dir/compare.ys"
  timeout 120 yosys -s "$dir/compare.ys" > "$dir/compare.log" 2>&1
  status=$?
  if [ "$method" = registers ]; then
    if [ "$status" -eq 0 ] && grep -q "Equivalence successfully proven" "$dir/compare.log"; then
      result=equal
    elif grep -q "unproven \$equiv cells" "$dir/compare.log"; then
      result=unproven
    else
      result="no answer (exit $status)"
    fi
    evidence=$(grep "are proven and" "$dir/compare.log" | tail -n 1 | sed 's/^ *//')
  elif [ "$status" -ne 0 ]; then
    result="no answer (exit $status)"
    evidence="the miter was not built"
  else
    printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_rtlil miter.il\n\n[files]\nmiter.il\n' \
      > "$dir/proof.sby"
    (cd "$dir" && timeout 120 sby -f proof.sby > sby.log 2>&1)
    case $(grep -o "DONE ([A-Z]*" "$dir/sby.log" | tail -n 1) in
      "DONE (PASS") result=equal ;;
      "DONE (FAIL") result=differ ;;
      *) result="no answer" ;;
    esac
    evidence=$(grep -o "engine_0 (abc pdr) returned [A-Z]*" "$dir/sby.log" | tail -n 1)
  fi

  if [ "$result" = "$expected" ]; then
    echo "mutants: $name: $port of $count cells tied to $value, $result as required ($evidence)"
  else
    failed=$((failed + 1))
    echo "mutants: FAIL $name: $port of $count cells tied to $value, $result, expected $expected, see $dir"
  fi
done

echo "$((runs - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
