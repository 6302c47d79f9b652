#!/usr/bin/env python3
"""Pin table of the routed block"""

import argparse
import csv
import os
import sys

import layout_files as files

EDGE_ORDER = ("west", "south", "east", "north", "notch")


def log(message):
    print("pin_table: " + message, flush=True)


def outline_edges(design):
    """Edges of the die outline as (name, vertical, position, low, high)"""
    x0, y0, x1, y1 = design.bbox()
    edges = []
    for (ax, ay), (bx, by) in zip(design.die, design.die[1:] + design.die[:1]):
        if ax == bx:
            name = "west" if ax == x0 else "east" if ax == x1 else "notch"
            edges.append((name, True, ax, min(ay, by), max(ay, by)))
        else:
            name = "south" if ay == y0 else "north" if ay == y1 else "notch"
            edges.append((name, False, ay, min(ax, bx), max(ax, bx)))
    return edges


def touched_edges(rect, edges):
    """Names of the outline edges that a rectangle lies on, with their direction"""
    touched = []
    for name, vertical, position, low, high in edges:
        if vertical and position in (rect[0], rect[2]) and low <= rect[1] and rect[3] <= high:
            touched.append((name, vertical))
        elif not vertical and position in (rect[1], rect[3]) and low <= rect[0] and rect[2] <= high:
            touched.append((name, vertical))
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    # Read the routed layout
    try:
        design = files.read_def(args.def_file)
    except (OSError, files.FormatError) as error:
        sys.exit("pin_table: %s" % error)
    edges = outline_edges(design)

    # Place each signal pin on the edge that it touches
    rows = []
    for pin in design.pins.values():
        if pin.special:
            continue
        if len(pin.shapes) != 1:
            sys.exit("pin_table: pin %s has %d shapes, not one" % (pin.name, len(pin.shapes)))
        layer, rect = pin.shapes[0]
        touched = touched_edges(rect, edges)
        if len(touched) != 1:
            sys.exit("pin_table: pin %s touches the edges %s" % (pin.name, [name for name, _ in touched] or "none"))
        edge, vertical = touched[0]
        width = rect[3] - rect[1] if vertical else rect[2] - rect[0]
        rows.append({"name": pin.name, "supply": False, "direction": pin.direction.lower(), "layer": layer, "edge": edge,
                     "x2": rect[0] + rect[2], "y2": rect[1] + rect[3], "width": width})

    # Supply straps run across the block from the west edge
    for pin in design.pins.values():
        if not pin.special:
            continue
        for layer, rect in design.straps.get(pin.net, []):
            names = [name for name, _ in touched_edges(rect, edges)]
            horizontal = rect[2] - rect[0] > rect[3] - rect[1]
            rows.append({"name": pin.name, "supply": True, "direction": pin.direction.lower(), "layer": layer,
                         "edge": "+".join(sorted(set(names), key=EDGE_ORDER.index)) or "inside",
                         "x2": rect[0] + rect[2], "y2": rect[1] + rect[3],
                         "width": rect[3] - rect[1] if horizontal else rect[2] - rect[0]})

    # Order signal pins along each edge, then the straps from the south
    def order(row):
        if row["supply"]:
            return (1, 0, row["y2"], row["x2"])
        along = row["y2"] if row["edge"] in ("west", "east") else row["x2"]
        return (0, EDGE_ORDER.index(row["edge"]), along, row["name"])

    rows.sort(key=order)
    table = [{"name": row["name"], "direction": row["direction"], "layer": row["layer"], "edge": row["edge"],
              "x": files.format_um(row["x2"], 2 * design.units), "y": files.format_um(row["y2"], 2 * design.units),
              "width": design.um(row["width"])} for row in rows]

    # Write the table as CSV and as reStructuredText
    with open(args.csv, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=files.TABLE_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    headers = ("Pin", "Direction", "Layer", "Edge", "x (um)", "y (um)", "Width (um)")
    lines = [".. Written by scripts/views/pin_table.py from %s" % os.path.basename(args.def_file), "",
             ".. list-table:: %s" % args.title, "   :header-rows: 1", ""]
    for cells in [headers] + [tuple(row[field] for field in files.TABLE_FIELDS) for row in table]:
        lines.append("   * - " + cells[0])
        lines += ["     - " + cell for cell in cells[1:]]
    with open(args.rst, "w") as output:
        output.write("\n".join(lines) + "\n")

    counts = {}
    for row in rows:
        if not row["supply"]:
            counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    log("%d signal pins (%s) and %d supply straps in %s and %s"
        % (sum(counts.values()), ", ".join("%s %d" % item for item in counts.items()),
           len(rows) - sum(counts.values()), args.csv, args.rst))

if __name__ == "__main__":
    main()
