#!/usr/bin/env python3
"""Timing model in a one-instance top against the block's port budgets"""

import argparse
import os
import re
import sys

import timing_files as files

# Check at the top for each kind of port timing of the flat block
TOP_CHECK = {"setup": "setup", "hold": "hold", "clock_to_output_max": "setup", "clock_to_output_min": "hold"}

# The top may read a port's slack better than flat timing by no more than the model's own error allows
OPTIMISM_NS = 0.020


def unlatched_ports(sdc):
    """Inputs bound by a maximum delay from the pin that ignores clock latency. The model's arcs count
    the capture clock's latency, so the top reads these about one insertion delay better than flat."""
    with open(sdc) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and " -to " not in line:
            ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    return ports


def top_table(model, cell_lib, sdc, references, work, tag):
    """Worst setup and hold slack at each budgeted port of the top"""
    top = os.path.join(work, "roa_top_%s.v" % tag)
    files.write_top(model, top)
    table = os.path.join(work, "budgets_%s.tsv" % tag)
    files.run_timer("timing_top.tcl", {
        "VIEWS_CELL_LIB": cell_lib,
        "VIEWS_MODEL": model,
        "VIEWS_TOP": top,
        "VIEWS_SDC": sdc,
        "VIEWS_REFERENCES": references,
        "VIEWS_WORK_SDC": os.path.join(work, "budgets_%s.sdc" % tag),
        "VIEWS_TOP_SLACK": table,
    }, os.path.join(work, "budgets_%s.log" % tag))
    return files.read_table(table, ["port", "check"], "slack_ns")


def judge(slacks, flat, flat_slack, unlatched, quiet=False):
    """Failures by group: the check that has negative slack, 'unchecked' for a port timed flat only, or
    'optimistic' for a port that the top reads better than flat timing does"""
    failures = {}
    for port, check in sorted({(key[0], TOP_CHECK[key[2]]) for key in flat}):
        if slacks.get((port, check)) is None:
            failures.setdefault("unchecked", []).append("%s has no %s check at the top" % (port, check))
    for (port, check), slack in sorted(slacks.items()):
        if slack is not None and slack < 0:
            failures.setdefault(check, []).append("%s misses %s by %.4f ns" % (port, check, -slack))
        other = flat_slack.get((port, check))
        if slack is not None and other is not None and slack - other > OPTIMISM_NS and port not in unlatched:
            failures.setdefault("optimistic", []).append("%s %s: top %.4f ns, flat %.4f ns" %
                                                         (port, check, slack, other))
    if not quiet:
        print("%-14s %-6s %6s %10s %10s %10s  %s" % ("interface", "check", "ports", "worst_ns", "flat_ns",
                                                     "top-flat", "port"))
        groups = {}
        for (port, check), slack in slacks.items():
            if slack is not None:
                groups.setdefault((port.split("[")[0], check), []).append((slack, port))
        for (interface, check), values in sorted(groups.items()):
            slack, port = min(values)
            flat_values = [flat_slack[(name, check)] for _, name in values
                           if flat_slack.get((name, check)) is not None]
            gaps = [value - flat_slack[(name, check)] for value, name in values
                    if flat_slack.get((name, check)) is not None]
            print("%-14s %-6s %6d %10.4f %10s %10s  %s" % (
                interface, check, len(values), slack, "%.4f" % min(flat_values) if flat_values else "none",
                "%+.4f" % max(gaps, key=abs) if gaps else "none", port))
        for port in sorted(unlatched):
            print("timing_budgets: note: %s is bound from the pin without clock latency, which the model's arc "
                  "counts, so the top reads it better than flat timing" % port)
        for group, lines in sorted(failures.items()):
            for line in lines[:20]:
                print("timing_budgets: %s: %s" % (group, line))
            if len(lines) > 20:
                print("timing_budgets: %s: %d more" % (group, len(lines) - 20))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model of one corner")
    parser.add_argument("--cell-lib", required=True, help="cell Liberty of the same corner, for the drivers")
    parser.add_argument("--sdc", required=True, help="standalone constraints with the port budgets")
    parser.add_argument("--references", required=True, help="clock arrival at the budgets' reference registers")
    parser.add_argument("--flat", required=True, help="port table of the flat block at the same corner")
    parser.add_argument("--flat-slack", required=True, help="slack at each budgeted port of the flat block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tag", required=True, help="corner, for the names of the files in the work folder")
    parser.add_argument("--self-test", help="folder of edits that must each fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        for path in (args.model, args.cell_lib, args.sdc, args.references):
            if not os.path.isfile(path):
                raise files.CheckError("missing input %s" % path)
        flat = files.read_table(args.flat, ["port", "clock", "check"], "value_ns")
        flat_slack = files.read_table(args.flat_slack, ["port", "check"], "slack_ns")
        unlatched = unlatched_ports(args.sdc)
        print("timing_budgets: %s in a one-instance top against the budgets of %s" % (args.model, args.sdc),
              flush=True)

        if args.self_test:
            cases = files.read_cases(args.self_test, "timing_budgets")

            def run_case(case):
                inputs = {"model": args.model, "sdc": args.sdc}
                tag = args.tag
                if case is not None:
                    _, _, edited = next(entry for entry in cases if entry[0] == case)
                    if edited not in inputs:
                        raise files.CheckError("%s edits %s, which this check does not read" % (case, edited))
                    inputs[edited] = files.sed_copy(case, inputs[edited], args.work)
                    tag += "_" + os.path.basename(case).split(".")[0]
                slacks = top_table(inputs["model"], args.cell_lib, inputs["sdc"], args.references, args.work, tag)
                return judge(slacks, flat, flat_slack, unlatched, quiet=True)

            sys.exit(0 if files.self_test("timing_budgets", cases, run_case) else 1)

        slacks = top_table(args.model, args.cell_lib, args.sdc, args.references, args.work, args.tag)
        failures = judge(slacks, flat, flat_slack, unlatched)
    except files.CheckError as error:
        sys.exit("timing_budgets: %s" % error)

    if failures:
        print("timing_budgets: FAIL, %d misses" % sum(len(lines) for lines in failures.values()), flush=True)
        sys.exit(1)
    print("timing_budgets: the top meets every port budget through the model")


if __name__ == "__main__":
    main()
