#!/bin/sh
# Power table self-test
set -u
work=${1:?usage: power_table_selftest.sh WORK_DIR}
limits=signoff/kura_fcrx_900ps_compact.limits.toml
rm -rf "$work" && mkdir -p "$work"
failures=0

# write a small table with nine SRAMs and one of each other class
make_case() {
    mkdir -p "$work/$1/power"
    {
        printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
        for i in 0 1 2 3 4 5; do printf 'u_framer.u_ram%s.u_macro\tfakeram_256x64\t0.003\t0.0\t0.0001\t0.0031\n' $i; done
        printf 'u_fft.u_a.u_macro\tfakeregfile_128x64\t0.006\t0.0\t0.0001\t0.0061\n'
        printf 'u_fft.u_b.u_macro\tfakeregfile_64x64\t0.006\t0.0\t0.0001\t0.0061\n'
        printf 'u_fft.u_c.u_macro\tfakeregfile_64x64\t0.006\t0.0\t0.0001\t0.0061\n'
        printf 'u_fft.r$_DFF_P_\tSDFHx1_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001\n'
        printf 'u_fft.u_gate.u_icg\tICGx2_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001\n'
        printf 'clkbuf_0_core_clk\tBUFx16f_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001\n'
        printf 'hold1\tBUFx2_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001\n'
    } > "$work/$1/power/instances.tsv"
}

# run one case and compare the verdict with the expected one
expect() {
    expected=$1 name=$2
    if scripts/power_table.py --signoff-dir "$work/$name" --limits $limits > "$work/$name.log" 2>&1; then verdict=pass; else verdict=fail; fi
    if [ $verdict = "$expected" ]; then
        echo "power-table-selftest: $name: $verdict as expected ($(grep -m1 -e FAIL -e '^total' "$work/$name.log"))"
    else
        echo "power-table-selftest: $name: $verdict, expected $expected"; cat "$work/$name.log"; failures=$((failures + 1))
    fi
}

make_case good
expect pass good

mkdir -p "$work/missing"
expect fail missing

make_case unparsed
printf 'u_x.y\tBUFx2_ASAP7_75t_L\t0.1\tnan\t0\t0\n' >> "$work/unparsed/power/instances.tsv"
expect fail unparsed

make_case short_line
printf 'u_x.y\tBUFx2_ASAP7_75t_L\t0.1\n' >> "$work/short_line/power/instances.tsv"
expect fail short_line

make_case eight_srams
sed -i '/u_ram5/d' "$work/eight_srams/power/instances.tsv"
expect fail eight_srams

make_case total_differs
echo '{"figures": {"power_mw": 100.0}}' > "$work/total_differs/report.json"
expect fail total_differs

make_case total_agrees
total=$(scripts/power_table.py --signoff-dir "$work/good" --limits $limits | sed -n 's/^total \([0-9.]*\) mW.*/\1/p')
echo "{\"figures\": {\"power_mw\": $total}}" > "$work/total_agrees/report.json"
expect pass total_agrees

if [ $failures -ne 0 ]; then echo "power-table-selftest: FAIL ($failures cases)"; exit 1; fi
echo "power-table-selftest: all 7 cases as expected"
