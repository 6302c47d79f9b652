#!/usr/bin/env python3
"""Pin table against the LEF abstract and revision A"""

import argparse
import os
import sys
import tempfile

import layout_files as files

SIGNAL_EDGES = ("west", "south", "east", "north")
KEPT_EDGES = ("west", "south", "east")
SUPPLY_LAYER = "met5"


def centre(rect):
    """Centre of a rectangle in half units, as the table gives it"""
    return (rect[0] + rect[2], rect[1] + rect[3])


def table_key(row, units):
    """Row as exact numbers: centre in half units and width in units"""
    try:
        x = int(round(float(row["x"]) * 2 * units))
        y = int(round(float(row["y"]) * 2 * units))
        width = int(round(float(row["width"]) * units))
    except ValueError:
        raise files.FormatError("row %s has a number that does not read" % row)
    return (row["name"], row["direction"], row["layer"], x, y, width)


def expected_rows(macro, outline):
    """Rows that the LEF gives, each with the edge that its rectangle lies on"""
    width, height = macro.properties["SIZE"]
    notch_x = outline["ROA_NOTCH_X"]
    notch_y = outline["ROA_NOTCH_Y"]
    rows = {}
    for name, pin in macro.pins.items():
        for layer, rect in pin["shapes"]:
            # Edges as (name, runs along y)
            edges = []
            if rect[0] == 0:
                edges.append(("west", True))
            if rect[1] == 0:
                edges.append(("south", False))
            if rect[2] == width and rect[3] <= notch_y:
                edges.append(("east", True))
            if rect[3] == height and rect[2] <= notch_x:
                edges.append(("north", False))
            if rect[2] == notch_x and rect[1] >= notch_y:
                edges.append(("notch", True))
            if rect[3] == notch_y and rect[0] >= notch_x:
                edges.append(("notch", False))
            if pin["use"] in ("POWER", "GROUND"):
                edge = "+".join(edge_name for edge_name, _ in edges) or "inside"
                pin_width = min(rect[2] - rect[0], rect[3] - rect[1])
            elif len(edges) == 1:
                edge, along_y = edges[0]
                pin_width = rect[3] - rect[1] if along_y else rect[2] - rect[0]
            else:
                edge = "+".join(edge_name for edge_name, _ in edges) or "inside"
                pin_width = rect[2] - rect[0]
            key = (name, pin["direction"].lower(), layer) + centre(rect) + (pin_width,)
            rows.setdefault(key, []).append(edge)
    return rows


def check(table_path, macro, outline, units, reference_path=None, quiet=False):
    report = files.Report("check_pins", quiet)
    try:
        table = files.read_table(table_path)
        keys = [table_key(row, units) for row in table]
    except (OSError, files.FormatError) as error:
        report.fail("format", str(error))
        report.finish()
        return report.failures

    # Every row against the LEF, and every LEF shape in the table
    expected = expected_rows(macro, outline)
    unmatched = {key: list(edges) for key, edges in expected.items()}
    for row, key in zip(table, keys):
        if key not in unmatched or not unmatched[key]:
            report.fail("lef", "row %s matches no pin shape of the LEF" % ",".join(row.values()))
            continue
        edge = unmatched[key].pop()
        if row["edge"] != edge:
            report.fail("edge", "%s at (%s, %s) is on the %s edge, not %s" % (row["name"], row["x"], row["y"],
                                                                             edge, row["edge"]))
    for key, edges in unmatched.items():
        for _ in edges:
            report.fail("lef", "pin shape %s of the LEF has no row" % (key,))
    signals = [row for row in table if row["layer"] != SUPPLY_LAYER]
    for row in signals:
        if row["edge"] not in SIGNAL_EDGES:
            report.fail("edge", "signal pin %s is on the %s edge" % (row["name"], row["edge"]))
    report.passed("lef", "%d rows, one for each pin shape of the LEF" % len(table))
    report.passed("edge", "%d signal pins on the west, south, east and north edges" % len(signals))

    # Revision B keeps A's west, south and east pins, and the order of the north ones
    if reference_path:
        try:
            reference = files.read_table(reference_path)
        except (OSError, files.FormatError) as error:
            report.fail("revisions", str(error))
            report.finish()
            return report.failures
        for edge in KEPT_EDGES:
            ours = [row for row in signals if row["edge"] == edge]
            theirs = [row for row in reference if row["edge"] == edge and row["layer"] != SUPPLY_LAYER]
            if ours != theirs:
                differing = [(a["name"], b["name"]) for a, b in zip(ours, theirs) if a != b]
                report.fail("revisions", "%s edge: %d pins here, %d in %s, first differences %s"
                            % (edge, len(ours), len(theirs), reference_path, differing[:3]))
        ours = [row for row in signals if row["edge"] == "north"]
        theirs = [row for row in reference if row["edge"] == "north" and row["layer"] != SUPPLY_LAYER]
        for field in ("name", "direction", "layer", "width"):
            if [row[field] for row in ours] != [row[field] for row in theirs]:
                differing = [(a["name"], b["name"]) for a, b in zip(ours, theirs) if a[field] != b[field]]
                report.fail("revisions", "north edge: the %s differs from %s, at %s"
                            % (field, reference_path, differing[:3] or "the count"))
        report.passed("revisions", "west, south and east pins as in %s, north pins in its order"
                      % os.path.basename(reference_path))

    report.finish()
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--reference", help="pin table of revision A")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--self-test", help="folder of edits that must each fail")
    args = parser.parse_args()

    inputs = [args.table, args.lef, args.outline] + ([args.reference] if args.reference else [])
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit("check_pins: missing input %s" % path)
    if args.revision == "b" and not args.reference:
        sys.exit("check_pins: revision B is checked against the table of revision A (--reference)")
    try:
        macros = files.read_lef(args.lef, args.units)
        outline = files.read_outline(args.outline, args.units)
    except files.FormatError as error:
        sys.exit("check_pins: %s" % error)
    if len(macros) != 1:
        sys.exit("check_pins: %s holds %d macros" % (args.lef, len(macros)))
    macro = list(macros.values())[0]
    print("check_pins: %s against %s%s" % (args.table, args.lef,
                                           " and %s" % args.reference if args.reference else ""), flush=True)

    def run(inputs, quiet=False):
        table, reference = inputs
        return check(table, macro, outline, args.units, reference, quiet)

    # Cases edit the table, or revision A's table where they say so
    if args.self_test:
        cases = files.read_cases(args.self_test, "pins", args.revision)
        original = (args.table, args.reference)
        targets = {path: 1 if header.get("input") == "reference" else 0 for path, _, header in cases}
        with tempfile.TemporaryDirectory() as folder:
            def edit(case, inputs):
                target = targets[case]
                edited = files.sed_copy(case, inputs[target], folder)
                if edited is None:
                    return None
                return (edited, inputs[1]) if target == 0 else (inputs[0], edited)

            result = files.self_test("check_pins", cases, original, edit,
                                     lambda inputs: run(inputs, quiet=inputs != original))
        sys.exit(0 if result else 1)

    sys.exit(0 if not run((args.table, args.reference)) else 1)


if __name__ == "__main__":
    main()
