#!/bin/sh
# Views readback
#
# views_readback.sh VIEWS_DIR
# Reads the hand-off views in fresh sessions: the layout tool places the abstract with
# both models, and the timer times the views' netlist and constraints in each mode at each
# corner. Each worst slack is compared with sign-off's three times:
#   (a) on sign-off's parasitics, which tests the netlist and the constraints alone
#   (b) on the views' own SPEF, which sign-off's extraction writes as well, so this checks
#       the file as written and not the extraction
#   (c) on the layout tool's own extraction of the final layout, which is independent of
#       sign-off's and so tests the wires that (b) takes on trust
# Writes what was read to VIEWS_DIR/readback.txt and exits 1 on any fault.

views="${1:?views folder}"
product="${PRODUCT:-kura_fcrx}"
signoff_name="${SIGNOFF_NAME:-kura_fcrx_900ps_compact}"
build="${FLOW_BUILD:-build/flow}"
layout="${LAYOUT:?layout tool command}"
timer="${TIMER:-sta -no_init -no_splash -exit}"
signoff_report="${SIGNOFF_REPORT:-build/signoff/$signoff_name/report.json}"
signoff_parasitics="${SIGNOFF_PARASITICS:-build/signoff/$signoff_name/parasitics}"
# the driver that the limits give every port
driver="${DRIVER:-BUFx2_ASAP7_75t_L}"
work="${WORK:-$build/readback}"
database="${FINAL_DB:-$build/final/$product.odb}"
export PLATFORM_DIR="${PLATFORM_DIR:?kit folder}"

# Derive the tolerances from the specification's clock uncertainty. A chip that times the
# block from its views may lose at most half of the uncertainty set aside at the block's
# clocks to the views' error, so that the other half stays for jitter and the chip's own
# tree. A check's tolerance is half the smallest uncertainty of its kind over the clocks:
# half of 10 ps for hold and of 30 ps (core_clk) for setup. On sign-off's own parasitics
# and driver nothing differs but the port budgets' reference register, so every check
# there is held to the hold figure.
limits="${LIMITS:-signoff/$signoff_name.limits.toml}"
tolerances=$(python3 - "$limits" <<'PY'
import sys, tomllib
with open(sys.argv[1], "rb") as f:
    clocks = tomllib.load(f)["timing"]["clock"]
hold = min(c["uncertainty_ns"][0] for c in clocks)
setup = min(c["uncertainty_ns"][1] for c in clocks)
print(f"{500 * hold:g} {500 * setup:g}")
PY
) || { echo "readback: FAIL no clock uncertainty in $limits"; exit 1; }
hold_tolerance="${tolerances% *}"
setup_tolerance="${tolerances#* }"
reproduce_tolerance="$hold_tolerance"

# Plant a tighter tolerance on (c) for the self-test, which must then see (c) fail. The
# variable can only tighten, so that no run passes on it that would fail without it.
independent_hold_tolerance="$hold_tolerance"
independent_setup_tolerance="$setup_tolerance"
planted="${SELFTEST_INDEPENDENT_TOLERANCE:-}"
if [ -n "$planted" ]; then
    independent_hold_tolerance=$(awk -v a="$planted" -v b="$hold_tolerance" 'BEGIN { print (a + 0 < b + 0) ? a : b }')
    independent_setup_tolerance=$(awk -v a="$planted" -v b="$setup_tolerance" 'BEGIN { print (a + 0 < b + 0) ? a : b }')
fi

mkdir -p "$work"
out="$views/readback.txt"
: > "$work/readback.txt"
status=0

say() {
    echo "readback: $*" | tee -a "$work/readback.txt"
}

# run one session and keep its readback lines; it passes only with its own pass line
session() {
    name="$1"
    shift
    echo "readback: session $name"
    "$@" > "$work/$name.log" 2>&1
    code=$?
    grep "^readback:" "$work/$name.log" | tee -a "$work/readback.txt"
    if [ $code -ne 0 ] || ! grep -q "^readback: .* pass$" "$work/$name.log"; then
        say "FAIL session $name ended with $code, log $work/$name.log"
        grep -i "error" "$work/$name.log" | head -n 5
        status=1
    fi
}

# check each view's presence
for file in ${product}.lef ${product}.v ${product}_ss.lib ${product}_ff.lib ${product}_ss.spef ${product}_ff.spef \
            ${product}_func.sdc ${product}_shift.sdc; do
    if [ ! -s "$views/$file" ]; then
        say "FAIL $views/$file is missing or empty"
        status=1
    fi
done

# check the constraints for a driving cell, which the models would count into every arc
for mode in func shift; do
    count=$(grep -c "set_driving_cell" "$views/${product}_$mode.sdc" 2>/dev/null)
    if [ "${count:-x}" = 0 ]; then
        say "$mode constraints without a driving cell"
    else
        say "FAIL $mode constraints hold ${count:-no file, so no count of} set_driving_cell lines"
        status=1
    fi
done

# check that each model's session read its own corner alone
for corner in ss ff; do
    other=$([ $corner = ss ] && echo _FF_ || echo _SS_)
    line=$(grep "^views: $corner session" "$build/logs/views_$corner.log" 2>/dev/null)
    if [ -z "$line" ]; then
        say "FAIL no library list in $build/logs/views_$corner.log"
        status=1
    elif echo "$line" | grep -q "$other"; then
        say "FAIL the $corner model's session also read $other libraries"
        status=1
    else
        say "$corner model written with $(echo "$line" | wc -w | awk '{print $1 - 6}') libraries of its corner alone"
    fi
done

# compare the parasitics of the two corners, net by net
python3 - "$views/${product}_ss.spef" "$views/${product}_ff.spef" >> "$work/readback.txt" <<'EOF'
import sys
totals = []
for path in sys.argv[1:]:
    with open(path) as spef:
        totals.append({line.split()[1]: float(line.split()[2]) for line in spef if line.startswith("*D_NET")})
slow, fast = totals
for corner, nets in (("ss", slow), ("ff", fast)):
    print(f"readback: SPEF {corner} {len(nets)} nets, {sum(nets.values()):.3f} pF in all")
if slow.keys() != fast.keys():
    print(f"readback: SPEF ss and ff differ in {len(slow.keys() ^ fast.keys())} nets")
else:
    worst = max(abs(slow[net] - fast[net]) for net in slow)
    differ = sum(1 for net in slow if slow[net] != fast[net])
    print(f"readback: SPEF ss and ff give {differ} nets another total, by at most {worst * 1000:.6f} fF: "
          "the kit has one set of extraction rules, so both corners share the wires")
EOF
grep "^readback: SPEF" "$work/readback.txt"

# place the abstract with both models in the layout tool
VIEWS="$views" WORK="$work" session layout $layout scripts/views_readback.tcl

# extract the final layout in the layout tool, apart from sign-off's extraction
independent_spef="$work/${product}_layout.spef"
rm -f "$independent_spef"
if [ -s "$database" ]; then
    FINAL_DB="$database" SPEF="$independent_spef" session extraction $layout scripts/views_extraction.tcl
else
    say "FAIL no final layout at $database"
    status=1
fi

# compare its capacitance with sign-off's, on the nets that both files hold
python3 - "$signoff_parasitics/SS.spef" "$independent_spef" >> "$work/readback.txt" <<'EOF'
import sys
totals = []
for path in sys.argv[1:]:
    try:
        with open(path) as spef:
            totals.append({line.split()[1]: float(line.split()[2]) for line in spef if line.startswith("*D_NET")})
    except OSError as error:
        print(f"readback: SPEF layout tool's extraction not compared: {error}")
        sys.exit(0)
signoff, layout = totals
shared = signoff.keys() & layout.keys()
ratio = sum(layout[net] for net in shared) / sum(signoff[net] for net in shared)
print(f"readback: SPEF layout tool's extraction {len(layout)} nets, {sum(layout.values()):.3f} pF in all, "
      f"{100 * (ratio - 1):+.1f}% against sign-off's SS file on the {len(shared)} nets that both hold")
EOF
grep "^readback: SPEF layout" "$work/readback.txt"

# run-time copies of the kit's sequential views for the timer
# The kit's clock gates give their CLK to GCLK arc the condition "(ENA) + (!ENA * SE)".
# With scan_en held at 1 by case analysis the timer then passes no clock edge through a
# gate, and in shift mode every register behind one goes untimed, the reference pins of
# the port budgets among them. The copies drop that condition and nothing else.
liberty="$work/liberty"
mkdir -p "$liberty"
for corner in SS FF; do
    for vt in LVT SLVT; do
        name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        count=$(grep -c 'when : "(ENA) + (!ENA \* SE)";' "$PLATFORM_DIR/lib/NLDM/$name")
        sed 's/when : "(ENA) + (!ENA \* SE)";//' "$PLATFORM_DIR/lib/NLDM/$name" > "$liberty/$name"
        left=$(grep -c 'when : "(ENA) + (!ENA \* SE)";' "$liberty/$name")
        if [ "${count:-0}" -gt 0 ] && [ "$left" = 0 ]; then
            say "timer's copy of $name: the clock gates' condition taken off $count arcs"
        else
            say "FAIL $name: ${count:-no} clock gate conditions found, $left left in the copy"
            status=1
        fi
    done
done

# time the netlist in each mode at each corner in the timer on each of the three sets of
# parasitics, always with the inputs driven as sign-off drives them. The views carry no
# driving cell, so that you set your own, and a session without one would measure the
# driver's delay on paths from the inputs together with the parasitics under test. The
# kit has one set of extraction rules, so the layout tool's one file serves both corners.
for corner in ss ff; do
    upper=$(echo $corner | tr a-z A-Z)
    for mode in func shift; do
        SEQ_LIBERTY="$liberty" VIEWS="$views" CORNER=$corner MODE=$mode TOOL=signoff-parasitics \
            SPEF="$signoff_parasitics/$upper.spef" DRIVER="$driver" \
            session "timer_${mode}_${corner}_signoff" $timer scripts/views_timing.tcl
        SEQ_LIBERTY="$liberty" VIEWS="$views" CORNER=$corner MODE=$mode TOOL=views DRIVER="$driver" \
            session "timer_${mode}_$corner" $timer scripts/views_timing.tcl
        SEQ_LIBERTY="$liberty" VIEWS="$views" CORNER=$corner MODE=$mode TOOL=layout-extraction \
            SPEF="$independent_spef" DRIVER="$driver" \
            session "timer_${mode}_${corner}_layout" $timer scripts/views_timing.tcl
    done
done

# compare with sign-off's figures
# On sign-off's parasitics and driver (a), the netlist and the constraints must give
# sign-off's slack within reproduce_tolerance. On the views' SPEF (b) and on the layout
# tool's extraction (c) the difference also holds whatever the wires add, and is held to
# the tolerance of its kind.
say "(a) sign-off's parasitics: the views' netlist and constraints against sign-off's"
say "(b) the views' SPEF, written by sign-off's extraction: the file as written"
say "(c) the layout tool's extraction of the final layout: wires extracted apart from sign-off"
slack() {
    sed -n "s/^readback: $1 $2 $3 $4 worst \(-*[0-9.]*\) ps$/\1/p" "$work/readback.txt" | head -n 1
}
compare() {
    awk -v a="$1" -v b="$2" -v t="$3" \
        'BEGIN { d = a - b; printf "%+.2f ps, %s", d, (d <= t && -d <= t) ? "within" : "beyond" }'
}
: > "$work/differences.txt"
for corner in ss ff; do
    for mode in func shift; do
        for check in setup hold; do
            signoff=$(python3 -c "import json, sys; value = json.load(open(sys.argv[1]))['figures'].get(sys.argv[2]); print('' if value is None else f'{1000 * value:.2f}')" \
                "$signoff_report" "${check}_slack_${mode}_$(echo $corner | tr a-z A-Z)_ns" 2>/dev/null)
            reproduced=$(slack signoff-parasitics $mode $corner $check)
            viewed=$(slack views $mode $corner $check)
            extracted=$(slack layout-extraction $mode $corner $check)
            if [ -z "$signoff" ]; then
                say "FAIL $mode $corner $check: no slack in sign-off's report"
                status=1
                continue
            fi
            extraction_tolerance=$([ $check = setup ] && echo "$setup_tolerance" || echo "$hold_tolerance")
            independent_tolerance=$([ $check = setup ] && echo "$independent_setup_tolerance" || echo "$independent_hold_tolerance")
            line="$mode $corner $check: sign-off $signoff ps"
            for comparison in a b c; do
                case $comparison in
                    a) value="$reproduced" tolerance="$reproduce_tolerance" ;;
                    b) value="$viewed" tolerance="$extraction_tolerance" ;;
                    c) value="$extracted" tolerance="$independent_tolerance" ;;
                esac
                if [ -z "$value" ]; then
                    line="$line; ($comparison) FAIL no slack from the timer"
                    status=1
                    continue
                fi
                result=$(compare "$value" "$signoff" "$tolerance")
                line="$line; ($comparison) $value ps ($result $tolerance ps)"
                echo "$comparison $mode $corner $check $value $signoff" >> "$work/differences.txt"
                case "$result" in
                    *beyond*) status=1 ;;
                esac
            done
            say "$line"
        done
    done
done

# largest difference of each comparison
for comparison in a b c; do
    awk -v c=$comparison '$1 == c { d = $5 - $6; if (!n++ || (d < 0 ? -d : d) > (w < 0 ? -w : w)) { w = d; at = $2 " " $3 " " $4 } }
        END { if (n) printf "(%s) largest difference %+.2f ps, %s\n", c, w, at; else printf "(%s) FAIL no slack to compare\n", c }' \
        "$work/differences.txt" | while read -r line; do say "$line"; done
done
if [ -n "$planted" ]; then
    say "self-test: (c) held to $independent_setup_tolerance ps setup and $independent_hold_tolerance ps hold, planted by SELFTEST_INDEPENDENT_TOLERANCE"
fi

if [ $status -eq 0 ]; then
    say "pass"
else
    say "FAIL"
fi
cp "$work/readback.txt" "$out"
exit $status
