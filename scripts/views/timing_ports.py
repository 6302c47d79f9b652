#!/usr/bin/env python3
"""Timing model against the flat block, port by port"""

import argparse
import os
import sys

import timing_files as files

# An error in the model goes straight into the slack of the top that uses it. 20 ps is under half of the
# 50 ps hold uncertainty that every clock carries, and 2% of the shortest clock to output (1.0 ns at the
# fast corner).
TOLERANCE_NS = 0.020

KEYS = ["port", "clock", "check"]


def model_table(model, sdc, work, tag):
    """Setup, hold and clock to output of every port, read through the model in a one-instance top"""
    top = os.path.join(work, "roa_top_%s.v" % tag)
    files.write_top(model, top)
    table = os.path.join(work, "ports_model_%s.tsv" % tag)
    files.run_timer("timing_ports.tcl", {
        "VIEWS_DESIGN": "top",
        "VIEWS_MODEL": model,
        "VIEWS_TOP": top,
        "VIEWS_SDC": sdc,
        "VIEWS_WORK_SDC": os.path.join(work, "ports_model_%s.sdc" % tag),
        "VIEWS_PORTS": table,
    }, os.path.join(work, "ports_model_%s.log" % tag))
    return files.read_table(table, KEYS, "value_ns")


def compare(flat, model, tolerance, quiet=False):
    """Failures by group: 'arcs' for a port, clock or check that only one side has, else the check's name"""
    failures = {}
    for key in sorted(set(flat) | set(model)):
        if key not in model:
            failures.setdefault("arcs", []).append("%s %s %s is timed flat but has no arc in the model" % key)
        elif key not in flat:
            failures.setdefault("arcs", []).append("%s %s %s has an arc in the model but is not timed flat" % key)
        elif abs(model[key] - flat[key]) > tolerance:
            failures.setdefault(key[2], []).append("%s against %s: model %.4f ns, flat %.4f ns" %
                                                   (key[0], key[1], model[key], flat[key]))
    if not quiet:
        checks = sorted({key[2] for key in flat})
        print("%-22s %6s %12s  %s" % ("check", "ports", "worst_ns", "port"))
        for check in checks:
            shared = [key for key in flat if key[2] == check and key in model]
            if not shared:
                continue
            worst = max(shared, key=lambda key: abs(model[key] - flat[key]))
            print("%-22s %6d %12.4f  %s against %s" % (check, len(shared), model[worst] - flat[worst], worst[0],
                                                         worst[1]))
        for group, lines in sorted(failures.items()):
            for line in lines[:20]:
                print("timing_ports: %s: %s" % (group, line))
            if len(lines) > 20:
                print("timing_ports: %s: %d more" % (group, len(lines) - 20))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model of one corner")
    parser.add_argument("--sdc", required=True, help="standalone constraints that the model was written with")
    parser.add_argument("--flat", required=True, help="port table of the flat block at the same corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tag", required=True, help="corner, for the names of the files in the work folder")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    parser.add_argument("--self-test", help="folder of edits that must each fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        for path in (args.model, args.sdc):
            if not os.path.isfile(path):
                raise files.CheckError("missing input %s" % path)
        flat = files.read_table(args.flat, KEYS, "value_ns")
        if not flat:
            raise files.CheckError("%s times no port" % args.flat)
        print("timing_ports: %s against %s, within %.0f ps" % (args.model, args.flat, args.tolerance * 1000),
              flush=True)

        if args.self_test:
            cases = files.read_cases(args.self_test, "timing_ports")

            def run_case(case):
                model = args.model
                if case is not None:
                    model = files.sed_copy(case, args.model, args.work)
                tag = args.tag + ("_" + os.path.basename(case).split(".")[0] if case else "")
                return compare(flat, model_table(model, args.sdc, args.work, tag), args.tolerance, quiet=True)

            sys.exit(0 if files.self_test("timing_ports", cases, run_case) else 1)

        failures = compare(flat, model_table(args.model, args.sdc, args.work, args.tag), args.tolerance)
    except files.CheckError as error:
        sys.exit("timing_ports: %s" % error)

    if failures:
        print("timing_ports: FAIL, %d mismatches" % sum(len(lines) for lines in failures.values()), flush=True)
        sys.exit(1)
    print("timing_ports: the model matches the flat block at every port")


if __name__ == "__main__":
    main()
