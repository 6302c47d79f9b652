#!/usr/bin/env python3
"""LEF abstract against the routed DEF"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import layout_files as files

REQUIRED_LAYERS = ("met1", "met2", "met3", "met4")
ALLOWED_LAYERS = ("li1",) + REQUIRED_LAYERS
SUPPLY_LAYER = "met5"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# An area left free around a pin counts as its clearance up to this distance (um)
CLEARANCE_LIMIT = 2.0

READ_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "views", "read_lef.tcl")


def read_back(lef_path, tech_lef, macro, report):
    """Read the abstract in OpenROAD with the technology LEF, which must take it without a warning"""
    environment = dict(os.environ, VIEWS_TECH_LEF=tech_lef, VIEWS_LEF=lef_path, VIEWS_MACRO=macro.name)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", READ_SCRIPT], env=environment,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.fail("reader", "openroad did not run: %s" % error)
        return
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if re.search(r"\b(WARNING|ERROR|Error)\b", line):
            report.fail("reader", line.strip())
    match = re.search(r"^read_lef: (\S+) class (\S+) size (\d+) (\d+) units (\d+) pins (\d+) pin shapes (\d+) "
                      r"obstructions (\d+)$", output, re.M)
    if result.returncode != 0 or not match:
        report.fail("reader", "openroad ended with %d and no summary" % result.returncode)
        return
    shapes = sum(len(pin["shapes"]) for pin in macro.pins.values())
    found = (match.group(1), match.group(2), (int(match.group(3)), int(match.group(4))), int(match.group(6)),
             int(match.group(7)), int(match.group(8)))
    wanted = (macro.name, "BLOCK", macro.properties.get("SIZE"), len(macro.pins), shapes, len(macro.obstructions))
    if int(match.group(5)) != 1000 or found != wanted:
        report.fail("reader", "openroad read %s, units %s, where the file holds %s" % (found, match.group(5), wanted))
    report.passed("reader", "openroad reads %d pins, %d pin shapes and %d obstructions without a warning"
                  % wanted[3:])


def check(lef_path, design, outline, revision, tech_lef=None, quiet=False):
    report = files.Report("check_lef", quiet)
    units = design.units
    try:
        macros = files.read_lef(lef_path, units)
    except (OSError, files.FormatError) as error:
        report.fail("format", str(error))
        report.finish()
        return report.failures

    # Macro, size and outline
    die = design.bbox()
    width = outline["ROA_DIE_WIDTH"]
    height = outline["ROA_DIE_HEIGHT_A" if revision == "a" else "ROA_DIE_HEIGHT_B"]
    notch_x = outline["ROA_NOTCH_X"]
    notch_y = outline["ROA_NOTCH_Y"]
    expected_die = {(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)}
    if set(design.die) != expected_die or len(design.die) != 6:
        report.fail("macro", "the DEF outline %s is not the L of the outline settings" % design.die)
    if list(macros) != [design.name]:
        report.fail("macro", "macros %s, not %s alone" % (list(macros), design.name))
        report.finish()
        return report.failures
    macro = macros[design.name]
    properties = macro.properties
    if properties.get("CLASS") != "BLOCK":
        report.fail("macro", "CLASS %s, not BLOCK" % properties.get("CLASS"))
    if properties.get("ORIGIN") != (0, 0):
        report.fail("macro", "ORIGIN %s, not 0 0" % (properties.get("ORIGIN"),))
    if properties.get("FOREIGN") != (design.name, "0", "0"):
        report.fail("macro", "FOREIGN %s" % (properties.get("FOREIGN"),))
    if properties.get("SIZE") != (die[2], die[3]) or die[:2] != (0, 0):
        report.fail("macro", "SIZE %s against the die %s" % (properties.get("SIZE"), die))
    if properties.get("SIZE") != (width, height):
        report.fail("macro", "SIZE %s against the outline settings %s" % (properties.get("SIZE"), (width, height)))
    report.passed("macro", "%s, CLASS BLOCK, SIZE %s BY %s" % (macro.name, design.um(die[2]), design.um(die[3])))

    # Signal pins: names, direction, use, layers and rectangles
    lef_names = set(macro.pins)
    def_names = set(design.pins)
    for name in sorted(def_names - lef_names):
        report.fail("pins", "%s is in the DEF but not in the LEF" % name)
    for name in sorted(lef_names - def_names):
        report.fail("pins", "%s is in the LEF but not in the DEF" % name)
    signal_shapes = []
    for name in sorted(def_names & lef_names):
        pin = design.pins[name]
        lef_pin = macro.pins[name]
        if pin.special:
            continue
        if lef_pin["direction"] != pin.direction:
            report.fail("pins", "%s: direction %s, in the DEF %s" % (name, lef_pin["direction"], pin.direction))
        if lef_pin["use"] != pin.use:
            report.fail("pins", "%s: use %s, in the DEF %s" % (name, lef_pin["use"], pin.use))
        if sorted(lef_pin["shapes"]) != sorted(pin.shapes):
            report.fail("pins", "%s: shapes %s, in the DEF %s" % (name, sorted(lef_pin["shapes"]), sorted(pin.shapes)))
        signal_shapes += pin.shapes
    report.passed("pins", "%d signal pins with %d shapes, equal in layer and rectangle"
                  % (len([n for n in def_names if not design.pins[n].special]), len(signal_shapes)))

    # Supply pins on the met5 straps
    straps = 0
    for name, use in SUPPLY_USE.items():
        if name not in macro.pins or name not in design.pins:
            report.fail("supply", "no supply pin %s" % name)
            continue
        lef_pin = macro.pins[name]
        pin = design.pins[name]
        if not pin.special or lef_pin["use"] != use or lef_pin["direction"] != "INOUT":
            report.fail("supply", "%s: use %s, direction %s" % (name, lef_pin["use"], lef_pin["direction"]))
        expected = sorted(shape for shape in design.straps.get(pin.net, []) if shape[0] == SUPPLY_LAYER)
        shapes = sorted(lef_pin["shapes"])
        if not expected:
            report.fail("supply", "%s has no %s straps in the DEF" % (name, SUPPLY_LAYER))
        for shape in sorted(set(expected) - set(shapes)):
            report.fail("supply", "%s: the strap %s is missing" % (name, shape))
        for shape in sorted(set(shapes) - set(expected)):
            report.fail("supply", "%s: the shape %s is no strap of the DEF" % (name, shape))
        for layer, rect in pin.shapes:
            if not any(layer == shape[0] and files.inside(rect, shape[1]) for shape in shapes):
                report.fail("supply", "%s: the DEF pin shape %s %s lies on no LEF strap" % (name, layer, rect))
        straps += len(shapes)
    report.passed("supply", "VDD and VSS on %d %s straps, as in the DEF" % (straps, SUPPLY_LAYER))

    # Nothing in the notch, nor in revision B's strip, on any layer
    notch = (notch_x, notch_y, width, height)
    free = {"notch": notch}
    if revision == "b":
        free["strip"] = (0, outline["ROA_DIE_HEIGHT_B"], notch_x, outline["ROA_DIE_HEIGHT_A"])
    size_box = (0, 0) + properties.get("SIZE", (0, 0))
    shapes = [("obstruction", layer, rect) for layer, rect in macro.obstructions]
    shapes += [("pin " + name, layer, rect) for name, pin in macro.pins.items() for layer, rect in pin["shapes"]]
    for kind, layer, rect in shapes:
        for area, box in free.items():
            if files.overlaps(rect, box):
                report.fail("notch", "%s on %s at %s lies in the %s" % (kind, layer, rect, area))
        if not files.inside(rect, size_box):
            report.fail("notch", "%s on %s at %s reaches outside the SIZE" % (kind, layer, rect))
    report.passed("notch", "no shape in the %s" % " or the ".join(free))

    # The block's area obstructed on met1 to met4, around the signal pins
    outline_rects = files.polygon_rects(design.die)
    limit = int(round(CLEARANCE_LIMIT * units))
    layers = {layer for layer, _ in macro.obstructions}
    for layer in sorted(layers - set(ALLOWED_LAYERS)):
        report.fail("obstruction", "obstruction on %s" % layer)
    for layer in REQUIRED_LAYERS:
        obstructions = [rect for shape_layer, rect in macro.obstructions if shape_layer == layer]
        pins = [rect for shape_layer, rect in signal_shapes if shape_layer == layer]
        uncovered = files.subtract(outline_rects, obstructions)
        for rect in uncovered:
            if not any(files.inside(rect, files.grow(pin, limit)) for pin in pins):
                report.fail("obstruction", "%s is free at %s, away from every pin" % (layer, rect))
        for pin in pins:
            if any(files.overlaps(pin, rect) for rect in obstructions):
                report.fail("obstruction", "a pin shape on %s at %s is obstructed" % (layer, pin))
    report.passed("obstruction", "%s obstructed over the block, free only within %.1f um of their pins"
                  % (", ".join(REQUIRED_LAYERS), CLEARANCE_LIMIT))

    # Read back by a LEF reader of the open tools
    if tech_lef:
        read_back(lef_path, tech_lef, macro, report)

    report.finish()
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--tech-lef", help="technology LEF, to read the abstract back in OpenROAD")
    parser.add_argument("--self-test", help="folder of edits that must each fail")
    args = parser.parse_args()

    for path in [args.lef, args.def_file, args.outline] + ([args.tech_lef] if args.tech_lef else []):
        if not os.path.isfile(path):
            sys.exit("check_lef: missing input %s" % path)
    try:
        design = files.read_def(args.def_file)
        outline = files.read_outline(args.outline, design.units)
    except files.FormatError as error:
        sys.exit("check_lef: %s" % error)
    print("check_lef: %s against %s, revision %s" % (args.lef, args.def_file, args.revision.upper()), flush=True)

    if args.self_test:
        cases = files.read_cases(args.self_test, "lef", args.revision)
        with tempfile.TemporaryDirectory() as folder:
            result = files.self_test(
                "check_lef", cases, args.lef,
                lambda case, source: files.sed_copy(case, source, folder),
                lambda path: check(path, design, outline, args.revision, args.tech_lef, quiet=path != args.lef))
        sys.exit(0 if result else 1)

    sys.exit(0 if not check(args.lef, design, outline, args.revision, args.tech_lef) else 1)


if __name__ == "__main__":
    main()
