#!/usr/bin/env python3
"""Block outline from the synthesized netlist"""

import argparse
import math
import re
import sys

SITE_X = 0.46
ROW_Y = 2.72
MARGIN_X = 22 * SITE_X
MARGIN_Y = 4 * ROW_Y

ASPECT = 1.1
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
UTIL_A = 0.44
UTIL_B = 0.48

SRAM_WIDTH = 683.1
SRAM_HEIGHT = 416.54
COLUMN_GAP = 60.0
CHANNELS = (60.0, 60.0, 73.8, 60.0)
EAST_CHANNEL = 60.0
GCELL = 6.9
TOP_EDGE_OFFSET = 1.5
MFG_GRID = 0.005

# Synthesized cell area at RTL freeze, which fixed the outline at the starting utilization. Later netlists
# are placed in the same outline, so their own area only shows in the utilization that is printed.
FROZEN_CELL_AREA = 335016.3


def read_lef_areas(paths):
    areas = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas, classes


def read_netlist_area(path, areas, classes):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) not in areas:
                continue
            area = areas[match.group(1)]
            if classes.get(match.group(1)) == "BLOCK":
                macro_area += area
                macros += 1
            else:
                cell_area += area
                cells += 1
    return cell_area, macro_area, cells, macros


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def l_polygon(x0, y0, x1, y1, notch_x, notch_y, top):
    """Counter-clockwise L: full width up to notch_y, west part up to top"""
    return [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, top), (x0, top)]


def l_area(polygon):
    area = 0.0
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        area += xa * yb - xb * ya
    return area / 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas, classes = read_lef_areas(args.lef)
    cell_area, macro_area, cells, macros = read_netlist_area(args.netlist, areas, classes)
    if macros != 8 or cells == 0:
        sys.exit("outline: expected 8 macros and some cells in %s, found %d and %d"
                 % (args.netlist, macros, cells))
    netlist_cell_area = cell_area
    cell_area = FROZEN_CELL_AREA
    instance_area = cell_area + macro_area
    print("outline: netlist %d cells %.0f um2, %d macros %.0f um2; outline from the frozen cell area %.0f um2"
          % (cells, netlist_cell_area, macros, macro_area, cell_area))

    # Solve the die height for the L core area A / 0.44.
    core_target = instance_area / UTIL_A
    quad_a = ASPECT - NOTCH_WIDTH * NOTCH_HEIGHT * ASPECT
    quad_b = -(2 * MARGIN_X + 2 * MARGIN_Y * ASPECT)
    quad_c = 4 * MARGIN_X * MARGIN_Y - core_target
    height = snap((-quad_b + math.sqrt(quad_b ** 2 - 4 * quad_a * quad_c)) / (2 * quad_a), ROW_Y)

    # Fit the width to the snapped height, notch corner on the site and row grid.
    notch_height = snap(NOTCH_HEIGHT * height, ROW_Y)
    notch_y = height - notch_height
    core_height = height - 2 * MARGIN_Y
    width = (core_target + 2 * MARGIN_X * core_height) / (core_height - NOTCH_WIDTH * notch_height)
    width = snap(width, SITE_X)
    notch_x = snap(width - NOTCH_WIDTH * width, SITE_X)

    die_a = l_polygon(0.0, 0.0, width, height, notch_x, notch_y, height)
    core_a = l_polygon(MARGIN_X, MARGIN_Y, width - MARGIN_X, height - MARGIN_Y,
                       notch_x - MARGIN_X, notch_y - MARGIN_Y, height - MARGIN_Y)
    util_a = instance_area / l_area(core_a)

    # Revision B gives up a strip along the north edge west of the notch.
    strip_width = notch_x - 2 * MARGIN_X
    strip_depth = snap((l_area(core_a) - instance_area / UTIL_B) / strip_width, ROW_Y)
    north_b = round(height - strip_depth, 3)
    die_b = l_polygon(0.0, 0.0, width, north_b, notch_x, notch_y, north_b)
    core_b = l_polygon(MARGIN_X, MARGIN_Y, width - MARGIN_X, north_b - MARGIN_Y,
                       notch_x - MARGIN_X, notch_y - MARGIN_Y, north_b - MARGIN_Y)
    util_b = instance_area / l_area(core_b)

    # Macro array: east edge one channel west of the notch, south write channel on the core edge.
    array_east = notch_x - MARGIN_X - EAST_CHANNEL
    column_west = snap(array_east - 2 * SRAM_WIDTH - COLUMN_GAP, SITE_X)
    column_east = snap(column_west + SRAM_WIDTH + COLUMN_GAP, SITE_X)
    rows = []
    below = MARGIN_Y
    for channel in CHANNELS:
        # Put each top edge just above a global-route tile line, so that its pins stay reachable.
        top = below + channel + SRAM_HEIGHT
        top = round((top - TOP_EDGE_OFFSET) / GCELL) * GCELL + TOP_EDGE_OFFSET
        bottom = snap(top - SRAM_HEIGHT, MFG_GRID)
        rows.append(bottom)
        below = bottom + SRAM_HEIGHT
    array_top = rows[-1] + SRAM_HEIGHT
    if column_west - MARGIN_X < EAST_CHANNEL:
        sys.exit("outline: no room west of the macro array (%.2f um)" % (column_west - MARGIN_X))
    if rows[-1] > notch_y:
        sys.exit("outline: the upper read channel reaches %.2f um, above the notch at %.2f um" % (rows[-1], notch_y))
    if north_b - MARGIN_Y - array_top < 2 * CHANNELS[0]:
        sys.exit("outline: revision B leaves %.2f um above the array" % (north_b - MARGIN_Y - array_top))

    def flat(polygon):
        return " ".join("%.3f %.3f" % point for point in polygon)

    values = [
        ("ROA_CELL_AREA", "%.1f" % cell_area),
        ("ROA_NETLIST_CELL_AREA", "%.1f" % netlist_cell_area),
        ("ROA_MACRO_AREA", "%.1f" % macro_area),
        ("ROA_DIE_WIDTH", "%.3f" % width),
        ("ROA_DIE_HEIGHT_A", "%.3f" % height),
        ("ROA_DIE_HEIGHT_B", "%.3f" % north_b),
        ("ROA_NOTCH_X", "%.3f" % notch_x),
        ("ROA_NOTCH_Y", "%.3f" % notch_y),
        ("ROA_STRIP_DEPTH", "%.3f" % strip_depth),
        ("ROA_MARGIN_X", "%.3f" % MARGIN_X),
        ("ROA_MARGIN_Y", "%.3f" % MARGIN_Y),
        ("ROA_CORE_AREA_A", "%.1f" % l_area(core_a)),
        ("ROA_CORE_AREA_B", "%.1f" % l_area(core_b)),
        ("ROA_UTIL_A", "%.4f" % util_a),
        ("ROA_UTIL_B", "%.4f" % util_b),
        ("ROA_COLUMN_GAP", "%.3f" % COLUMN_GAP),
        ("ROA_CHANNELS", " ".join("%.3f" % channel for channel in CHANNELS)),
        ("ROA_EAST_CHANNEL", "%.3f" % EAST_CHANNEL),
        ("ROA_MACRO_X", "%.3f %.3f" % (column_west, column_east)),
        ("ROA_MACRO_Y", " ".join("%.3f" % y for y in rows)),
        ("ROA_DIE_A", flat(die_a)),
        ("ROA_CORE_A", flat(core_a)),
        ("ROA_DIE_B", flat(die_b)),
        ("ROA_CORE_B", flat(core_b)),
    ]
    with open(args.output, "w") as out:
        for name, value in values:
            out.write("export %s = %s\n" % (name, value))

    print("outline: die %.2f x %.2f um, notch from x %.2f y %.2f, core %.0f um2, util %.2f%%"
          % (width, height, notch_x, notch_y, l_area(core_a), 100 * util_a))
    print("outline: macro columns at x %.2f and %.2f, rows at y %s, channels %s"
          % (column_west, column_east, " ".join("%.2f" % y for y in rows),
             " ".join("%.2f" % c for c in [rows[0] - MARGIN_Y] + [rows[i + 1] - rows[i] - SRAM_HEIGHT for i in range(3)])))
    print("outline: the netlist fills %.2f%% of A's core and %.2f%% of B's"
          % (100 * (netlist_cell_area + macro_area) / l_area(core_a), 100 * (netlist_cell_area + macro_area) / l_area(core_b)))
    print("outline: revision B strip %.2f um deep, north edge %.2f, core %.0f um2, util %.2f%%"
          % (strip_depth, north_b, l_area(core_b), 100 * util_b))


if __name__ == "__main__":
    main()
