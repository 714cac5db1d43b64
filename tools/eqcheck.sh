#!/bin/sh
# Equivalence of a layout netlist with the RTL
#
# eqcheck.sh DATABASE STAGES WORK_DIR RTL..
# WORK_DIR must be a real path (no symbolic link on the way): eqcheck refuses those,
# and inputs in its own folder, so they go into WORK_DIR/in. RACE=hold takes a clear or
# preset that ends at a clock edge as settled before that edge, for a design whose clear
# pins are driven by registers of the same clock and timed by removal checks. THREADS and
# BUDGET (seconds of wall time) bound the search, 8 and 1800 by default. TRACE names a
# VCD file in WORK_DIR for the waves of a difference. TOP or else PRODUCT names the top (kura_fcrx by default).

set -eu
database="$1"
stages="$2"
work="$3"
shift 3
top="${TOP:-${PRODUCT:-kura_fcrx}}"
kit="$PLATFORM_DIR/lib/NLDM"

rm -rf "$work"
mkdir -p "$work/in"

# libraries: the slow corner's cells and the memories
libs=""
for group in INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
             OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib INVBUF_SLVT_SS_nldm_220122.lib.gz \
             SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz; do
    libs="$libs $kit/asap7sc7p5t_$group"
done
for memory in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
    libs="$libs $kit/$memory.lib"
done

echo "eqcheck: functional netlist of $database"
DB_FILE="$database" NETLIST_FILE="$work/in/net.v" laypnr -exit tools/functional_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; exit 1; }

echo "eqcheck: reference from $# RTL files"
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -o "$work/in/ref.v" --findings "$work/findings.txt" "$@" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

# An x, undriven net or full or parallel case in the RTL lets either value pass.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: the reference has open values, compared as don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt" | head -n 10
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'axil_clk']
reset: {core_rst_n: 0, axil_rst_n: 0}
reset_cycles: 16
constants: {scan_en: 0}
control_rule: off
${RACE:+race: $RACE
}hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${BUDGET:-1800}
${TRACE:+trace_vcd: '$TRACE'
}report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving $work/in/net.v against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
[ "$status" -eq 0 ] || { echo "eqcheck: exit $status, not equivalent or no answer"; exit 1; }
echo "eqcheck: equivalent"
