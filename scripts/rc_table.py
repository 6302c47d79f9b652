#!/usr/bin/env python3
"""Parasitics of the flow against sign-off's, as tables of ratios and slack differences."""

import argparse
import csv
import statistics
import sys

NET_QUANTITIES = [("wire_cap_ff", "wire capacitance"), ("delay_ns", "net delay"), ("slew_ns", "slew")]


def read_table(path):
    rows = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[(row["set"], row["object"], row["corner"])] = row
    if not rows:
        sys.exit(f"rc_table: {path} holds no rows")
    return rows


def matched(reference, other, kind, corner, quantity, path):
    pairs = []
    for key, row in reference.items():
        if key[0] != kind or key[2] != corner:
            continue
        if key not in other:
            sys.exit(f"rc_table: {path} lacks {kind} {key[1]} at {corner}")
        pairs.append((key[1], float(row[quantity]), float(other[key][quantity])))
    if not pairs:
        sys.exit(f"rc_table: the reference holds no {kind} rows at {corner}")
    return pairs


def ratio_stats(pairs):
    # Ratio of the flow's value to sign-off's; under 1 the flow reads low
    ratios = sorted((flow / signoff, name) for name, signoff, flow in pairs if signoff > 0)
    values = [ratio for ratio, _ in ratios]
    return statistics.mean(values), ratios[0], sum(1 for value in values if value < 1), len(values)


def slack_stats(pairs):
    # Flow's slack less sign-off's; over 0 the flow reads optimistic
    differences = sorted((flow - signoff, name) for name, signoff, flow in pairs)
    values = [difference for difference, _ in differences]
    return statistics.mean(values), differences[-1], sum(1 for value in values if value > 0), len(values)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="sign-off's table from rc_compare.tcl")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=TABLE",
                        help="a flow table to compare, with its label")
    arguments = parser.parse_args()

    reference = read_table(arguments.reference)
    runs = []
    for item in arguments.run:
        label, _, path = item.partition("=")
        runs.append((label, path, read_table(path)))
        print(f"rc_table: read {path} as {label}", file=sys.stderr)

    # Mean and worst of each quantity, one column per run
    header = ["Quantity (flow against sign-off)"] + [label for label, _, _ in runs]
    summary = []
    worst = []
    rows = [("net", corner, quantity, title) for corner in ("slow", "fast") for quantity, title in NET_QUANTITIES]
    rows += [("setup", "slow", "slack_ns", "setup slack"), ("hold", "fast", "slack_ns", "hold slack")]
    for kind, corner, quantity, title in rows:
        row = []
        names = []
        for label, path, table in runs:
            pairs = matched(reference, table, kind, corner, quantity, path)
            if kind == "net":
                mean, (least, name), low, count = ratio_stats(pairs)
                row.append(f"{mean:.2f}, least {least:.2f}, {low} low")
                names.append(f"{least:.2f} ({name})")
            else:
                mean, (most, name), high, count = slack_stats(pairs)
                row.append(f"{mean:+.3f}, most {most:+.3f}, {high} high")
                names.append(f"{most:+.3f} ({name})")
        what = "ratio" if kind == "net" else "difference (ns)"
        summary.append([f"{title.capitalize()} {what}, {corner}, {count} {'nets' if kind == 'net' else 'endpoints'}"]
                       + row)
        worst.append([f"{title.capitalize()}, {corner}"] + names)

    # Pins over the slew limit under sign-off that the flow also reads over it
    row = []
    for label, path, table in runs:
        pins = [key for key in reference if key[0] == "limit"]
        missing = [key for key in pins if key not in table]
        if missing:
            sys.exit(f"rc_table: {path} lacks the slew at {missing[0][1]}")
        seen = sum(1 for key in pins if float(table[key]["slew_ns"]) > float(reference[key]["limit_ns"]))
        row.append(f"{seen} of {len(pins)}")
    summary.append(["Pins over the slew limit under sign-off, slow, read over it"] + row)
    print(list_table("Mean, worst case and count on the wrong side of sign-off", header, summary))
    print(list_table("Worst cases", header, worst))


if __name__ == "__main__":
    main()
