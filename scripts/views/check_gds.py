#!/usr/bin/env python3
"""GDS of the block against the routed DEF"""

import argparse
import os
import sys

import klayout.db as db

import layout_files as files

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 8

# sky130 GDS layer numbers, and the datatypes of drawing, pin and label
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
POLY = (66, 20)
DRAWING = 20
PIN = 16
LABEL = 5


def shape_index(layout, layer, datatype):
    return layout.find_layer(layer, datatype)


def check(layout, design, quiet=False):
    report = files.Report("check_gds", quiet)
    scale = 1.0 / design.units / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        report.fail("format", "database unit %g um does not divide the DEF unit" % layout.dbu)
        report.finish()
        return report.failures
    scale = int(round(scale))

    def to_gds(rect):
        return db.Box(*(value * scale for value in rect))

    # One top cell, named as the design
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design.name]:
        report.fail("top", "top cells %s, not %s alone" % (tops, design.name))
    top = layout.cell(design.name)
    if top is None:
        report.finish()
        return report.failures
    report.passed("top", "one top cell %s" % design.name)

    # Bounding box of the whole layout equal to the die
    die = to_gds(design.bbox())
    if top.bbox() != die:
        report.fail("bbox", "bounding box %s, die %s" % (top.dbbox(), die.to_dtype(layout.dbu)))
    report.passed("bbox", "bounding box %s equals the DIEAREA" % top.dbbox())

    # Label and pin shape of every signal pin on its own layer
    labels = {}
    pins = {}
    drawn = {}
    for name, number in GDS_LAYERS.items():
        index = shape_index(layout, number, LABEL)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
        index = shape_index(layout, number, PIN)
        if index is not None:
            pins[name] = {shape.box for shape in top.shapes(index).each(db.Shapes.SBoxes)}
        index = shape_index(layout, number, DRAWING)
        if index is not None:
            drawn[name] = {shape.box for shape in top.shapes(index).each(db.Shapes.SBoxes)}
    signals = 0
    for pin in design.pins.values():
        if pin.special:
            continue
        signals += 1
        for layer, rect in pin.shapes:
            box = to_gds(rect)
            found = [position for label_layer, position in labels.get(pin.name, []) if label_layer == layer]
            if not any(box.contains(position) for position in found):
                report.fail("labels", "no label %s on %s inside %s" % (pin.name, layer, box.to_dtype(layout.dbu)))
            if box not in pins.get(layer, set()):
                report.fail("labels", "no pin shape of %s on %s/%d at %s"
                            % (pin.name, layer, PIN, box.to_dtype(layout.dbu)))
            if box not in drawn.get(layer, set()):
                report.fail("labels", "pin shape of %s not copied to %s/%d at %s"
                            % (pin.name, layer, DRAWING, box.to_dtype(layout.dbu)))
    for name in ("VDD", "VSS"):
        if not any(layer == "met5" for layer, _ in labels.get(name, [])):
            report.fail("labels", "no label %s on met5" % name)
    report.passed("labels", "labels, pin shapes and their drawn copies of %d signal pins, labels of VDD and VSS"
                  % signals)

    # Eight SRAM instances, each with its layout
    sram = layout.cell(SRAM)
    count = 0
    if sram is not None:
        for instance in top.each_inst():
            if instance.cell_index == sram.cell_index():
                count += instance.size() if instance.is_regular_array() else 1
    if count != SRAM_COUNT:
        report.fail("sram", "%d instances of %s in %s, not %d" % (count, SRAM, design.name, SRAM_COUNT))
    poly = shape_index(layout, *POLY)
    if sram is not None and (poly is None or sram.begin_shapes_rec(poly).at_end()):
        report.fail("sram", "%s holds no polysilicon, so its layout is not merged" % SRAM)
    report.passed("sram", "%d instances of %s with its layout" % (count, SRAM))

    # Every placed cell with layout of its own
    empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.bbox().empty()})
    for name in empty:
        report.fail("merge", "cell %s is empty" % name)
    report.passed("merge", "every cell placed in %s has layout" % design.name)

    report.finish()
    return report.failures


def read_edit(path):
    """The edit function of a self-test case"""
    names = {}
    with open(path) as source:
        exec(compile(source.read(), path, "exec"), names)
    return names["edit"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--self-test", help="folder of edits that must each fail")
    args = parser.parse_args()

    for path in (args.gds, args.def_file):
        if not os.path.isfile(path):
            sys.exit("check_gds: missing input %s" % path)
    try:
        design = files.read_def(args.def_file)
    except files.FormatError as error:
        sys.exit("check_gds: %s" % error)
    layout = db.Layout()
    layout.read(args.gds)
    print("check_gds: %s against %s" % (args.gds, args.def_file), flush=True)

    if args.self_test:
        cases = files.read_cases(args.self_test, "gds")

        def edit(case, original):
            copy = original.dup()
            return copy if read_edit(case)(copy) else None

        result = files.self_test("check_gds", cases, layout, edit,
                                 lambda candidate: check(candidate, design, quiet=candidate is not layout))
        sys.exit(0 if result else 1)

    sys.exit(0 if not check(layout, design) else 1)


if __name__ == "__main__":
    main()
