"""Tables, timer runs and self-test cases shared by the timing view checks"""

import csv
import os
import re
import subprocess

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "views")


class CheckError(Exception):
    """An input that cannot be read or a timer run that did not finish"""


def read_table(path, key_columns, value_column):
    """Tab-separated table as a dict from the key columns to the value column, which may be 'none'"""
    if not os.path.isfile(path):
        raise CheckError("missing table %s" % path)
    table = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in key_columns + [value_column] if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError("%s has no column %s" % (path, ", ".join(missing)))
        for row in reader:
            key = tuple(row[column] for column in key_columns)
            text = row[value_column]
            try:
                table[key] = None if text == "none" else float(text)
            except ValueError:
                raise CheckError("%s: %r is not a number" % (path, text))
    return table


def run_timer(script, environment, log):
    """Run one of the timing scripts in the open timer; a failed or unfinished run is an error"""
    command = ["sta", "-no_splash", "-exit", os.path.join(SCRIPTS, script)]
    full = dict(os.environ)
    full.update(environment)
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=full, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out, see %s" % (script, log))
        except OSError as error:
            raise CheckError("cannot start the timer: %s" % error)
    with open(log) as output:
        text = output.read()
    if result.returncode != 0 or re.search(r"^Error|^Warning.* not found", text, re.M):
        raise CheckError("%s failed, see %s" % (script, log))
    return text


def model_ports(model):
    """Ports of the model's cell in Liberty order, as (name, direction, bus range or None)"""
    with open(model) as stream:
        text = stream.read()
    ranges = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    start = text.find('cell ("roa")')
    if start < 0:
        raise CheckError("%s has no cell roa" % model)
    ports = []
    for kind, name, direction in re.findall(r'^    (pin|bus)\("([^"\[]+)"\) \{\n(?:.*\n)*?\s+direction : (\w+);',
                                            text[start:], re.M):
        if kind == "bus" and name not in ranges:
            raise CheckError("%s: bus %s has no type" % (model, name))
        ports.append((name, direction, ranges[name] if kind == "bus" else None))
    if not ports:
        raise CheckError("%s: the cell roa has no pins" % model)
    return ports


def write_top(model, path):
    """Verilog top that holds one instance of the model, with a port of the same name for each pin"""
    ports = model_ports(model)
    lines = ["// One-instance top for the timing model, written by scripts/views/timing_files.py",
             "module roa_top (%s);" % ", ".join(name for name, _, _ in ports)]
    for name, direction, bits in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % bits if bits else "", name))
    lines.append("  roa u_roa (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(ports)


def read_cases(directory, check):
    """Self-test cases of one check: (path, group that it must fail in, file that it edits)"""
    cases = []
    for name in sorted(os.listdir(directory)):
        path = os.path.join(directory, name)
        with open(path) as stream:
            header = dict(re.findall(r"^# (check|expect|input): (.+)$", stream.read(), re.M))
        if header.get("check") != check:
            continue
        if "expect" not in header or "input" not in header:
            raise CheckError("%s names no expected failure or no input" % path)
        cases.append((path, header["expect"].strip(), header["input"].strip()))
    return cases


def sed_copy(case, source, folder):
    """Copy of a text input edited by the case's sed script; an edit that changes nothing is an error"""
    edited = os.path.join(folder, os.path.basename(case) + ".edited")
    with open(edited, "w") as output:
        subprocess.run(["sed", "-E", "-f", case, source], stdout=output, check=True)
    with open(source) as first, open(edited) as second:
        if first.read() == second.read():
            raise CheckError("%s changes nothing in %s" % (case, source))
    return edited


def self_test(prefix, cases, run_case):
    """The unedited inputs must pass, and each case's edited copy must fail in the group that the case names"""
    passed = 0
    print("%s: self-test, %d cases" % (prefix, len(cases)), flush=True)
    failures = run_case(None)
    if failures:
        print("%s: self-test: the unedited inputs fail in %s" % (prefix, sorted(failures)), flush=True)
        return False
    for case, expected, _ in cases:
        name = os.path.basename(case)
        try:
            failures = run_case(case)
        except CheckError as error:
            failures = {"run": [str(error)]}
        if expected in failures:
            print("%s: self-test: %s fails in %s as it must: %s" % (prefix, name, expected, failures[expected][0]),
                  flush=True)
            passed += 1
        else:
            print("%s: self-test: %s was not caught (failures in %s)" % (prefix, name, sorted(failures) or "none"),
                  flush=True)
    print("%s: self-test: %d of %d cases caught" % (prefix, passed, len(cases)), flush=True)
    return passed == len(cases) and len(cases) > 0
