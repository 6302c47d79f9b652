#!/usr/bin/env python3
"""Standalone constraints against the committed ones, by worst slack per clock"""

import argparse
import os
import re
import sys

import timing_files as files

# The standalone file holds the values that the timer derived from the committed constraints, to six
# digits, so the slack must agree to well under a picosecond
TOLERANCE_NS = 0.0001

KEYS = ["clock", "check"]


def text_failures(sdc):
    """A standalone file must not call for the helpers that the committed constraints source"""
    failures = {}
    with open(sdc) as stream:
        for number, line in enumerate(stream, 1):
            if re.match(r"\s*(source|include)\s", line) or re.search(r"/opt/signoff|at_mean_arrival|"
                                                                     r"mean_clock_arrival|roa_registers", line):
                failures.setdefault("standalone", []).append("%s line %d calls for a helper: %s" %
                                                             (os.path.basename(sdc), number, line.strip()[:100]))
    return failures


def compare(original, standalone, tolerance, corner, failures):
    """Add a failure for each clock and check whose endpoints or worst slack differ"""
    for key in sorted(set(original) | set(standalone)):
        group = "%s %s" % key
        if key not in standalone or key not in original:
            failures.setdefault(group, []).append("%s: timed by one set of constraints only" % corner)
            continue
        (count, worst), (other_count, other_worst) = original[key], standalone[key]
        if count != other_count:
            failures.setdefault(group, []).append("%s: %d endpoints, standalone %d" % (corner, count, other_count))
        if abs(worst - other_worst) > tolerance:
            failures.setdefault(group, []).append("%s: worst slack %.4f ns, standalone %.4f ns" %
                                                  (corner, worst, other_worst))


def read_slacks(path):
    """Endpoint count and worst slack of each clock and check"""
    counts = files.read_table(path, KEYS, "endpoints")
    worst = files.read_table(path, KEYS, "wns_ns")
    if not worst:
        raise files.CheckError("%s times no endpoint" % path)
    return {key: (counts[key], worst[key]) for key in worst}


def report(corner, original, standalone):
    for key in sorted(original):
        other = standalone.get(key, (0, float("nan")))
        print("%-14s %-10s %-6s %9d %10.4f %10.4f" % (corner, key[0], key[1], original[key][0], original[key][1],
                                                      other[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "SDC", "ORIGINAL", "STANDALONE"),
                        help="standalone constraints of one corner, and the worst slack tables from the committed "
                             "and the standalone constraints")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    parser.add_argument("--self-test", help="folder of edits that must each fail")
    parser.add_argument("--work", help="folder for the self-test's runs")
    parser.add_argument("--cell-lib", help="cell Liberty of the first corner, for the self-test")
    parser.add_argument("--sram-lib", help="SRAM Liberty, for the self-test")
    parser.add_argument("--netlist", help="flat netlist, for the self-test")
    parser.add_argument("--spef", help="parasitics of the first corner, for the self-test")
    args = parser.parse_args()

    try:
        for _, sdc, _, _ in args.corner:
            if not os.path.isfile(sdc):
                raise files.CheckError("missing input %s" % sdc)
        tables = [(name, sdc, read_slacks(original), read_slacks(standalone))
                  for name, sdc, original, standalone in args.corner]
        print("timing_wns: mode %s, standalone constraints against the committed ones at %s, within %.1f ps" %
              (args.mode, ", ".join(name for name, _, _, _ in tables), args.tolerance * 1000), flush=True)

        if args.self_test:
            for option in ("work", "cell_lib", "sram_lib", "netlist", "spef"):
                if not getattr(args, option):
                    raise files.CheckError("the self-test needs --%s" % option.replace("_", "-"))
            os.makedirs(args.work, exist_ok=True)
            cases = files.read_cases(args.self_test, "timing_wns")
            corner, first_sdc, original, standalone = tables[0]

            def run_case(case):
                if case is None:
                    failures = text_failures(first_sdc)
                    compare(original, standalone, args.tolerance, corner, failures)
                    return failures
                sdc = files.sed_copy(case, first_sdc, args.work)
                failures = text_failures(sdc)
                if failures:
                    return failures
                name = os.path.basename(case).split(".")[0]
                table = os.path.join(args.work, "wns_%s.tsv" % name)
                files.run_timer("timing_wns.tcl", {
                    "VIEWS_CELL_LIB": args.cell_lib,
                    "VIEWS_SRAM_LIB": args.sram_lib,
                    "VIEWS_NETLIST": args.netlist,
                    "VIEWS_SPEF": args.spef,
                    "VIEWS_CONSTRAINTS": "standalone",
                    "VIEWS_SDC": sdc,
                    "VIEWS_WNS": table,
                }, os.path.join(args.work, "wns_%s.log" % name))
                compare(original, read_slacks(table), args.tolerance, corner, failures)
                return failures

            sys.exit(0 if files.self_test("timing_wns", cases, run_case) else 1)

        failures = {}
        print("%-14s %-10s %-6s %9s %10s %10s" % ("corner", "clock", "check", "endpoints", "wns_ns", "standalone"))
        for name, sdc, original, standalone in tables:
            for group, lines in text_failures(sdc).items():
                failures.setdefault(group, []).extend(lines)
            report(name, original, standalone)
            compare(original, standalone, args.tolerance, name, failures)
    except files.CheckError as error:
        sys.exit("timing_wns: %s" % error)

    for group, lines in sorted(failures.items()):
        for line in lines[:20]:
            print("timing_wns: %s: %s" % (group, line))
    if failures:
        print("timing_wns: FAIL, %d mismatches" % sum(len(lines) for lines in failures.values()), flush=True)
        sys.exit(1)
    print("timing_wns: the standalone constraints of mode %s give the committed slack" % args.mode)


if __name__ == "__main__":
    main()
