#!/usr/bin/env python3
"""LEF abstract of the routed block"""

import argparse
import os
import sys

import layout_files as files

OBSTRUCTED_LAYERS = ("li1", "met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"

# Keep one routing pitch of the layer free around each signal pin, so that a wire of the chip
# can land on the pin from outside the block at the layer's minimum spacing to the obstruction.
PIN_CLEARANCE = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}


def log(message):
    print("write_lef: " + message, flush=True)


def rect_line(design, rect):
    return "RECT %s ;" % " ".join(design.um(value) for value in rect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the routed layout
    try:
        design = files.read_def(args.def_file, strap_layers=(SUPPLY_LAYER,))
    except (OSError, files.FormatError) as error:
        sys.exit("write_lef: %s" % error)
    die = design.bbox()
    if die[:2] != (0, 0):
        sys.exit("write_lef: the die starts at %s, not at the origin" % (die[:2],))
    outline = files.polygon_rects(design.die)
    log("%s: die %s x %s um, %d outline rectangles, %d pins"
        % (args.def_file, design.um(die[2]), design.um(die[3]), len(outline), len(design.pins)))

    # Sort the pins into signals and supplies
    signals = [pin for pin in design.pins.values() if not pin.special]
    supplies = [pin for pin in design.pins.values() if pin.special]
    if sorted(pin.name for pin in supplies) != ["VDD", "VSS"]:
        sys.exit("write_lef: supply pins %s, not VDD and VSS" % [pin.name for pin in supplies])
    for pin in signals:
        for layer, _ in pin.shapes:
            if layer not in PIN_CLEARANCE:
                sys.exit("write_lef: pin %s is on %s" % (pin.name, layer))

    # Cut the pins with their clearance out of the obstruction on their layer
    obstructions = {}
    for layer in OBSTRUCTED_LAYERS:
        holes = []
        if layer in PIN_CLEARANCE:
            margin = int(round(PIN_CLEARANCE[layer] * design.units))
            holes = [files.grow(rect, margin, die) for pin in signals for shape_layer, rect in pin.shapes
                     if shape_layer == layer]
        obstructions[layer] = files.subtract(outline, holes)
        log("%s: %d obstruction rectangles, %d pins cut out" % (layer, len(obstructions[layer]), len(holes)))

    # Write the abstract
    lines = [
        "# Abstract of the routed block roa, written by scripts/views/write_lef.py",
        "# from %s" % os.path.basename(args.def_file),
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO %s" % design.name,
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN %s 0 0 ;" % design.name,
        "  SIZE %s BY %s ;" % (design.um(die[2]), design.um(die[3])),
    ]
    for pin in sorted(signals, key=lambda pin: pin.name) + sorted(supplies, key=lambda pin: pin.name):
        lines += ["  PIN %s" % pin.name, "    DIRECTION %s ;" % pin.direction, "    USE %s ;" % pin.use]
        if pin.special:
            shapes = [(SUPPLY_LAYER, rect) for layer, rect in design.straps.get(pin.net, []) if layer == SUPPLY_LAYER]
            if not shapes:
                sys.exit("write_lef: no %s straps of %s" % (SUPPLY_LAYER, pin.net))
            log("%s: %d %s straps" % (pin.name, len(shapes), SUPPLY_LAYER))
        else:
            shapes = pin.shapes
        lines.append("    PORT")
        layer = None
        for shape_layer, rect in sorted(shapes, key=lambda shape: (shape[0], shape[1][1], shape[1][0])):
            if shape_layer != layer:
                layer = shape_layer
                lines.append("      LAYER %s ;" % layer)
            lines.append("        " + rect_line(design, rect))
        lines += ["    END", "  END %s" % pin.name]
    # Give the L outline by the obstructions alone, which leave the notch free. The kit's technology
    # LEF defines no OVERLAP layer, and a LEF reader drops shapes on a layer that it does not know.
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines.append("    LAYER %s ;" % layer)
        lines += ["      " + rect_line(design, rect) for rect in obstructions[layer]]
    lines += ["  END", "END %s" % design.name, "", "END LIBRARY", ""]
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    log("wrote %s, %d signal pins" % (args.output, len(signals)))


if __name__ == "__main__":
    main()
