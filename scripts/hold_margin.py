#!/usr/bin/env python3
"""Hold margin

hold_margin.py --estimate EST.tsv --extracted EXT.tsv --out REPORT.txt

Compares the fast-corner hold slack of every endpoint on global-route estimates with
the slack on extracted wires (scripts/hold_margin.tcl) and writes the distribution of
the difference. Fails if a file is missing or unparsed, or the endpoints differ.
"""
import argparse
import os
import statistics
import sys


def fail(message):
    print(f"hold-margin: FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    slacks = {}
    header = ""
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line")
        try:
            slacks[fields[0]] = (fields[1], float(fields[2]))
        except ValueError:
            fail(f"{path}:{number}: unparsed slack")
    if not slacks:
        fail(f"{path} holds no endpoints")
    return header, slacks


def percentile(values, share):
    index = min(len(values) - 1, max(0, round(share / 100 * (len(values) - 1))))
    return values[index]


def kind(endpoint):
    pin = endpoint.rsplit("/", 1)[-1]
    if "/" not in endpoint:
        return "output port"
    if pin == "SI":
        return "scan input"
    if "u_macro/" in endpoint:
        return "SRAM input"
    return "other register input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--eco-margin", type=float, default=5.0)
    args = parser.parse_args()

    estimate_header, estimate = read_slacks(args.estimate)
    extracted_header, extracted = read_slacks(args.extracted)
    missing = set(estimate) ^ set(extracted)
    if missing:
        fail(f"{len(missing)} endpoints are timed in one file only, first {sorted(missing)[0]}")

    rows = []
    for endpoint, (start, before) in estimate.items():
        after = extracted[endpoint][1]
        rows.append((after - before, endpoint, start, before, after))
    differences = sorted(row[0] for row in rows)
    worst = min(rows)

    lines = [
        "Hold slack at FF, global-route estimates against extraction",
        "",
        f"estimate:   {estimate_header}",
        f"extraction: {extracted_header}",
        f"endpoints:  {len(rows)}",
        "",
        "extracted minus estimate (ps)",
        f"  mean {statistics.mean(differences):8.2f}   standard deviation {statistics.pstdev(differences):6.2f}",
    ]
    for share in (0.1, 1, 5, 25, 50, 75, 95, 99, 99.9):
        lines.append(f"  percentile {share:5}: {percentile(differences, share):8.2f}")
    lines.append(f"  worst optimistic error {worst[0]:.2f} ps at {worst[1]} from {worst[2]} "
                 f"(estimate {worst[3]:.2f}, extracted {worst[4]:.2f})")
    lines.append("")

    # endpoints close to the repair target, where an optimistic error can matter
    margin = args.margin
    near = sorted(row for row in rows if row[3] < 3 * margin)
    if near:
        near_diffs = [row[0] for row in near]
        lines.append(f"near the target (estimate under {3 * margin:.0f} ps): {len(near)} endpoints")
        lines.append(f"  mean {statistics.mean(near_diffs):8.2f}   percentile 1: {percentile(near_diffs, 1):.2f}   "
                     f"5: {percentile(near_diffs, 5):.2f}   50: {percentile(near_diffs, 50):.2f}   "
                     f"worst {near_diffs[0]:.2f}")
        lines.append(f"  {sum(row[4] < margin for row in near)} of them below {margin:.0f} ps after extraction, "
                     f"{sum(row[4] < args.eco_margin for row in near)} below {args.eco_margin:.0f} ps, "
                     f"{sum(row[4] < 0 for row in near)} below 0")
        lines.append("")

    eco = args.eco_margin
    header = f"{'endpoints':24} {'count':>7} {'mean diff':>9} {'worst diff':>10} {'est<' + str(int(margin)):>7} " \
             f"{'ext<' + str(int(eco)):>6} {'ext<0':>6} {'est>=' + str(int(margin)) + ',ext<' + str(int(eco)):>13} " \
             f"{'est>=' + str(int(margin)) + ',ext<0':>12}"
    lines.append(header)
    for group in ["all", "scan input", "SRAM input", "other register input", "output port"]:
        chosen = [row for row in rows if group == "all" or kind(row[1]) == group]
        if not chosen:
            continue
        diffs = [row[0] for row in chosen]
        lines.append(f"{group:24} {len(chosen):7d} {statistics.mean(diffs):9.2f} {min(diffs):10.2f} "
                     f"{sum(row[3] < margin for row in chosen):7d} {sum(row[4] < eco for row in chosen):6d} "
                     f"{sum(row[4] < 0 for row in chosen):6d} "
                     f"{sum(row[3] >= margin and row[4] < eco for row in chosen):13d} "
                     f"{sum(row[3] >= margin and row[4] < 0 for row in chosen):12d}")
    lines.append("")
    lines.append("the ten largest optimistic errors")
    for row in sorted(rows)[:10]:
        lines.append(f"  {row[0]:7.2f}  est {row[3]:7.2f}  ext {row[4]:7.2f}  {row[1]}  from {row[2]}")
    lines.append("")
    lines.append("extracted endpoints below 5 ps")
    for row in sorted(rows, key=lambda row: row[4]):
        if row[4] >= eco:
            break
        lines.append(f"  {row[4]:7.2f}  est {row[3]:7.2f}  diff {row[0]:6.2f}  {row[1]}  from {row[2]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"hold-margin: {line}")


if __name__ == "__main__":
    main()
