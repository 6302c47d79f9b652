#!/usr/bin/env python3
# Speed study classes on a layout of the grade

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "speed_study"))
import tabulate  # noqa: E402

# Core reset region flops, which the speed study's layouts did not have
REGION_FLOP = re.compile(r"u_(fifo_read|line_seq|cds|bank|reader|regs)_reset\.")
study_unit = tabulate.unit


def unit(name, clock):
    if REGION_FLOP.match(name):
        return "region reset flop"
    return study_unit(name, clock)


tabulate.unit = unit

# The grade bounds the pointer crossings at 3.75 ns, where the speed study's layouts had 5 ns
study_bound_class = tabulate.bound_class


def bound_class(path):
    return study_bound_class(path).replace("pointer, 5 ns", "pointer, 3.75 ns")


tabulate.bound_class = bound_class


def read_revision(folder, window):
    summary = tabulate.read_summary(os.path.join(folder, "summary.rpt"))
    report = os.path.join(folder, "paths.rpt")
    paths = tabulate.parse_paths(tabulate.read_lines(report), report)
    worst = tabulate.endpoints(paths)
    if any(path.slack > window + 0.0001 for path in worst.values()):
        raise tabulate.ReportError(f"{report}: an endpoint passes by more than the window of {window} ns")
    failing = [path for path in worst.values() if path.slack < 0]
    total = sum(path.slack for path in failing)
    if abs(total - summary["tns"]) > 0.0001 + 0.00005 * len(failing):
        raise tabulate.ReportError(f"{folder}: failing endpoints sum to {total:.4f} ns, the timer's TNS is "
                                   f"{summary['tns']:.4f} ns, so the path report is incomplete")
    if worst and abs(min(path.slack for path in worst.values()) - summary["worst slack"]) > 0.0001:
        raise tabulate.ReportError(f"{folder}: the worst endpoint differs from the timer's worst slack")
    classes = collections.defaultdict(list)
    for path in worst.values():
        classes[tabulate.path_class(path)].append(path)
    return summary, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=float, required=True, help="slack up to which endpoints were written, ns")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("revisions", nargs="+", metavar="LABEL=FOLDER")
    args = parser.parse_args()

    rows = collections.defaultdict(dict)
    totals = {}
    labels = []
    try:
        for entry in args.revisions:
            label, _, folder = entry.partition("=")
            if not folder:
                tabulate.fail(f"give LABEL=FOLDER, not {entry}")
            print(f"grade classes: reading {folder}")
            summary, classes = read_revision(folder, args.window)
            labels.append(label)
            totals[label] = summary
            for name, paths in classes.items():
                slacks = [path.slack for path in paths]
                rows[name][label] = (min(slacks), sum(s for s in slacks if s < 0), sum(1 for s in slacks if s < 0),
                                     len(slacks))
    except tabulate.ReportError as error:
        tabulate.fail(str(error))

    lines = [f".. list-table:: {args.title}", "   :header-rows: 1", "", "   * - Class"]
    for label in labels:
        lines.append(f"     - {label} WNS, TNS (ns), failing, within {args.window:g} ns")
    for name in sorted(rows, key=lambda name: min(value[0] for value in rows[name].values())):
        lines.append(f"   * - {name}")
        for label in labels:
            if label in rows[name]:
                worst, total, failing, count = rows[name][label]
                lines.append(f"     - {worst:+.3f}, {total:.3f}, {failing}, {count}")
            else:
                lines.append(f"     - none within {args.window:g} ns")
    lines.append("   * - whole layout")
    for label in labels:
        lines.append(f"     - {totals[label]['worst slack']:+.3f}, {totals[label]['tns']:.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
