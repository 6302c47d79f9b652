#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TARGET_UTIL = {"a": 0.44, "b": 0.48}
UTIL_TOLERANCE = 0.005
ASPECT = (1.05, 1.15)
NOTCH_SHARE = {"width": (0.34, 0.36), "height": (0.39, 0.41)}
GRID_STEP = 6.9
CHAIN_COUNT = 11
CHAIN_LIMIT = 1100
DOMAINS = ("core_clk", "link_clk", "reg_clk")
SIGNAL_LAYERS = ("li1", "met1", "met2", "met3", "met4")
SUPPLY_LAYERS = ("met1", "met4", "met5")
SOUTH_PORTS = ("core_clk", "link_clk", "reg_clk", "core_rst_n", "link_rst_n", "reg_rst_n",
               "test_mode", "scan_en", "scan_in", "scan_out")
REGISTER_PORTS = ("reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack")
PASS_THROUGH = re.compile(r"__(buf\w*|clkbuf|inv|clkinv\w*|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
CLOCK_THROUGH = re.compile(r"__(buf\w*|clkbuf|inv|clkinv\w*|dlclkp|sdlclkp|clkdlybuf\w*)_\d+$")


def log(message):
    print("check_floorplan: " + message, flush=True)


# LEF and netlist reading

def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        macro = None
        pin = None
        in_site = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    in_site = words[1] == "unithd"
                elif in_site and words[0] == "SIZE":
                    site = (float(words[1]), float(words[3]))
                    in_site = False
                elif words[0] == "MACRO":
                    macro = {"class": None, "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters, site


def read_netlist_area(path, masters):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    area = 0.0
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in masters and masters[match.group(1)]["class"] != "BLOCK":
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def read_make_values(path):
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# DEF reading

def def_statements(lines, start):
    """Statements of one section, each joined up to its semicolon"""
    statements = []
    current = []
    index = start + 1
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("END "):
            break
        current.append(line)
        if line.endswith(";"):
            statements.append(" ".join(current))
            current = []
        index += 1
    return statements


def read_def(path):
    with open(path) as source:
        lines = source.read().split("\n")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "special_points": [], "blockages": [], "net_layers": set(), "wires": []}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]),
                                   int(words[11]), int(words[12])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
            sections[words[0]] = index

    for statement in def_statements(lines, sections.get("COMPONENTS", len(lines))):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in def_statements(lines, sections.get("PINS", len(lines))):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "special": "+ SPECIAL" in statement,
            "layers": layers,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    for statement in def_statements(lines, sections.get("NETS", len(lines))):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["net_layers"].add(layer)
        # Keep each wire's bounding box, with a repeated coordinate written as *
        for piece in re.split(r" (?:ROUTED|NEW) ", statement)[1:]:
            xs, ys = [], []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", piece):
                xs.append(int(x) if x != "*" else xs[-1])
                ys.append(int(y) if y != "*" else ys[-1])
            if xs:
                design["wires"].append((name, (min(xs), min(ys), max(xs), max(ys))))

    for statement in def_statements(lines, sections.get("SPECIALNETS", len(lines))):
        # Straps and rails are wires of two points; via landings come as fills and single points.
        for piece in re.split(r" (?:ROUTED|NEW) ", statement)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", piece)
            if len(points) >= 2 and "DRCFILL" not in piece:
                design["special_layers"].add(piece.split()[0])
        for x, y in re.findall(r"\( (-?\d+) (-?\d+)", statement):
            design["special_points"].append((int(x), int(y)))

    for statement in def_statements(lines, sections.get("BLOCKAGES", len(lines))):
        layer = re.search(r"- LAYER (\w+)", statement)
        rect = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in value]
        kind = layer.group(1) if layer else ("soft" if "+ SOFT" in statement else "placement")
        if "+ COMPONENT" not in statement and len(rect) == 4:
            design["blockages"].append((kind, tuple(rect)))
    return design


# Geometry

def polygon_area(points):
    area = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        area += xa * yb - xb * ya
    return abs(area) / 2.0


def oriented_size(master, orient, dbu):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return round(width * dbu), round(height * dbu)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


class Check:
    def __init__(self, args):
        self.args = args
        self.failures = []
        self.masters, self.site = read_lefs(args.lef)
        self.outline = read_make_values(args.outline)
        self.flow = read_make_values(args.flow_config)
        self.design = read_def(args.def_file)
        self.dbu = self.design["dbu"]
        self.revision = args.revision
        height_key = "ROA_DIE_HEIGHT_A" if self.revision == "a" else "ROA_DIE_HEIGHT_B"
        self.width = float(self.outline["ROA_DIE_WIDTH"])
        self.top = float(self.outline[height_key])
        self.notch_x = float(self.outline["ROA_NOTCH_X"])
        self.notch_y = float(self.outline["ROA_NOTCH_Y"])
        self.margin_x = float(self.outline["ROA_MARGIN_X"])
        self.margin_y = float(self.outline["ROA_MARGIN_Y"])
        self.notch = self.box(self.notch_x, self.notch_y, self.width, self.top)

    def box(self, *microns):
        return tuple(round(value * self.dbu) for value in microns)

    def fail(self, group, message):
        self.failures.append((group, message))

    def component_box(self, component):
        width, height = oriented_size(self.masters[component["master"]], component["orient"], self.dbu)
        x, y = component["origin"]
        return (x, y, x + width, y + height)

    def run(self):
        for group, method in (("outline", self.check_outline), ("utilization", self.check_utilization),
                              ("keep-outs", self.check_keepouts), ("pins", self.check_pins),
                              ("macros", self.check_macros), ("chains", self.check_chains),
                              ("layers", self.check_layers)):
            before = len(self.failures)
            try:
                method()
            except (KeyError, ValueError, TypeError, IndexError) as error:
                self.fail(group, "cannot run: %s %s" % (type(error).__name__, error))
            found = self.failures[before:]
            log("%-12s %s" % (group, "ok" if not found else "FAILED (%d)" % len(found)))
            for _, message in found[:10]:
                log("    " + message)
            if len(found) > 10:
                log("    and %d more" % (len(found) - 10))
        return not self.failures

    def check_outline(self):
        key = "ROA_DIE_A" if self.revision == "a" else "ROA_DIE_B"
        numbers = [round(float(value) * self.dbu) for value in self.outline[key].split()]
        expected = set(zip(numbers[0::2], numbers[1::2]))
        die = self.design["die"]
        if len(die) != 6 or set(die) != expected:
            self.fail("outline", "die %s is not the L of the flow settings %s" % (die, sorted(expected)))
            return
        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        width, height = (xs[-1] - xs[0]) / self.dbu, (ys[-1] - ys[0]) / self.dbu
        if (self.width * self.dbu, self.top * self.dbu) != (xs[-1], ys[-1]):
            self.fail("outline", "die box %.2f x %.2f differs from the settings" % (width, height))
        if (round(self.width * self.dbu), round(self.notch_y * self.dbu)) not in die:
            self.fail("outline", "the notch is not at the north-east corner")
        full_height = float(self.outline["ROA_DIE_HEIGHT_A"])
        aspect = self.width / full_height
        notch_width = (self.width - self.notch_x) / self.width
        notch_height = (full_height - self.notch_y) / full_height
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            self.fail("outline", "aspect %.3f outside %s" % (aspect, ASPECT))
        if not NOTCH_SHARE["width"][0] <= notch_width <= NOTCH_SHARE["width"][1]:
            self.fail("outline", "notch width %.3f of the die outside %s" % (notch_width, NOTCH_SHARE["width"]))
        if not NOTCH_SHARE["height"][0] <= notch_height <= NOTCH_SHARE["height"][1]:
            self.fail("outline", "notch height %.3f of the die outside %s" % (notch_height, NOTCH_SHARE["height"]))

    def core_polygon(self):
        mx, my = self.margin_x, self.margin_y
        points = [(mx, my), (self.width - mx, my), (self.width - mx, self.notch_y - my),
                  (self.notch_x - mx, self.notch_y - my), (self.notch_x - mx, self.top - my), (mx, self.top - my)]
        return [(round(x * self.dbu), round(y * self.dbu)) for x, y in points]

    def check_utilization(self):
        core = self.core_polygon()
        core_area = polygon_area(core) / self.dbu ** 2
        macro_area = 0.0
        placed_area = 0.0
        for component in self.design["components"].values():
            master = self.masters[component["master"]]
            area = master["size"][0] * master["size"][1]
            placed_area += area
            if master["class"] == "BLOCK":
                macro_area += area
        # The outline was fixed by the cell area at RTL freeze; a later netlist only raises the fill
        cell_area = float(self.outline["ROA_CELL_AREA"])
        netlist_area = read_netlist_area(self.args.netlist, self.masters)
        start = (macro_area + cell_area) / core_area
        target = TARGET_UTIL[self.revision]
        log("utilization  starting %.2f%% (macros %.0f um2, cells at RTL freeze %.0f um2, L core %.0f um2),"
            " this netlist %.2f%% (%.0f um2 of cells), placed %.2f%%"
            % (100 * start, macro_area, cell_area, core_area, 100 * (macro_area + netlist_area) / core_area,
               netlist_area, 100 * placed_area / core_area))
        if abs(start - target) > UTIL_TOLERANCE:
            self.fail("utilization", "starting utilization %.2f%% is not %.0f%% +- %.1f"
                      % (100 * start, 100 * target, 100 * UTIL_TOLERANCE))

    def check_keepouts(self):
        core = self.core_polygon()
        core_box = (core[0][0], core[0][1], core[2][0], core[4][1])
        core_notch = (core[3][0], core[3][1], core[2][0], core[4][1])
        site_height = round(self.site[1] * self.dbu)
        for x, y, orient, count, step, _ in self.design["rows"]:
            row = (x, y, x + count * step, y + site_height)
            if not inside(row, core_box) or overlaps(row, core_notch):
                self.fail("keep-outs", "row at (%d, %d) lies outside the L core" % (x, y))
        die_box = (0, 0, round(self.width * self.dbu), round(self.top * self.dbu))
        for name, component in self.design["components"].items():
            if component["origin"] is None:
                if not self.args.floorplan or component["master"] == SRAM:
                    self.fail("keep-outs", "%s is not placed" % name)
                continue
            box = self.component_box(component)
            if overlaps(box, self.notch) or not inside(box, die_box):
                self.fail("keep-outs", "%s at %s lies in the notch or outside the die" % (name, component["origin"]))
        for name, pin in self.design["pins"].items():
            if pin["location"] and overlaps(pin["location"] * 2, self.notch):
                self.fail("keep-outs", "pin %s lies in the notch" % name)
        inner = (self.notch[0] + 1, self.notch[1] + 1, self.notch[2] - 1, self.notch[3] - 1)
        for point in self.design["special_points"]:
            if overlaps(point * 2, inner):
                self.fail("keep-outs", "supply wire at %s crosses the notch" % (point,))
                break
        # The flow removes the routing blockages once the layout is routed, so a routed layout must show
        # that no signal wire entered the notch instead
        if self.args.routed:
            for name, box in self.design["wires"]:
                if overlaps(box, inner):
                    self.fail("keep-outs", "wire of net %s crosses the notch" % name)
                    break
            return
        kinds = {kind for kind, rect in self.design["blockages"] if inside(self.notch, rect)}
        for kind in ("placement", "met1", "met2", "met3", "met4", "met5"):
            if kind not in kinds:
                self.fail("keep-outs", "no %s blockage covers the notch" % kind)

    def side(self, location):
        x, y = location
        near = 2 * self.dbu
        if x <= near:
            return "west"
        if y <= near:
            return "south"
        if x >= self.width * self.dbu - near:
            return "east"
        if y >= self.top * self.dbu - near:
            return "north"
        return "inside"

    def check_pins(self):
        west_limit = (float(self.outline["ROA_DIE_HEIGHT_B"]) - self.margin_y) * self.dbu
        links = {}
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            if pin["location"] is None:
                self.fail("pins", "%s has no place" % name)
                continue
            base = name.split("[")[0]
            side = self.side(pin["location"])
            x, y = pin["location"]
            if base == "link_data":
                expected = "west"
                links[int(name.split("[")[1].rstrip("]"))] = y
                if y > west_limit:
                    self.fail("pins", "%s lies above the north edge of revision B" % name)
            elif base.startswith("m_axis_"):
                expected = "east"
                if y >= self.notch_y * self.dbu:
                    self.fail("pins", "%s lies beside the notch" % name)
            elif base in REGISTER_PORTS:
                expected = "north"
                if x >= self.notch_x * self.dbu:
                    self.fail("pins", "%s lies east of the notch" % name)
            elif base in SOUTH_PORTS:
                expected = "south"
            else:
                self.fail("pins", "%s belongs to no interface" % name)
                continue
            if side != expected:
                self.fail("pins", "%s is on the %s edge, not the %s edge" % (name, side, expected))
        order = [links[index] for index in sorted(links)]
        if len(order) != 256 or order != sorted(order) or len(set(order)) != 256:
            self.fail("pins", "link_data pins are not in link order from the south")
        clocks = {name: self.design["pins"][name]["location"][0] / self.dbu for name in ("link_clk", "core_clk", "reg_clk")}
        array_east = max(self.component_box(component)[2] for component in self.design["components"].values()
                         if component["master"] == SRAM) / self.dbu
        if clocks["link_clk"] > 0.1 * self.width:
            self.fail("pins", "link_clk is not near the south-west corner")
        if not array_east < clocks["core_clk"]:
            self.fail("pins", "core_clk is not between the array and the reader")
        if not clocks["reg_clk"] < clocks["core_clk"]:
            self.fail("pins", "reg_clk is not west of core_clk")
        if self.args.reference:
            self.compare_pins(read_def(self.args.reference))

    def compare_pins(self, reference):
        north = []
        for name, pin in self.design["pins"].items():
            other = reference["pins"].get(name)
            if pin["special"] or other is None:
                continue
            side = self.side(pin["location"])
            if side == "north":
                north.append((pin["location"][0], other["location"][0], name))
            elif pin["location"] != other["location"] or pin["layers"] != other["layers"]:
                self.fail("pins", "%s moved from %s to %s" % (name, other["location"], pin["location"]))
        if [entry[2] for entry in sorted(north)] != [entry[2] for entry in sorted(north, key=lambda e: e[1])]:
            self.fail("pins", "north pins changed their order")

    def check_macros(self):
        macros = {name: component for name, component in self.design["components"].items()
                  if component["master"] == SRAM}
        if len(macros) != 8:
            self.fail("macros", "found %d SRAMs, not 8" % len(macros))
            return
        rows = sorted({component["origin"][1] for component in macros.values()})
        columns = sorted({component["origin"][0] for component in macros.values()})
        if len(rows) != 4 or len(columns) != 2:
            self.fail("macros", "SRAMs are not in two columns of four (%d rows, %d columns)" % (len(rows), len(columns)))
            return
        grid = 5
        for name, component in macros.items():
            bank = re.search(r"g_bank\W*(\d+)", name)
            x, y = component["origin"]
            row = rows.index(y)
            expected = "N" if row % 2 == 0 else "FS"
            if component["status"] != "FIXED":
                self.fail("macros", "%s is %s, not fixed" % (name, component["status"]))
            if component["orient"] != expected:
                self.fail("macros", "%s in row %d is %s, not %s" % (name, row, component["orient"], expected))
            if bank is None or int(bank.group(1)) != 2 * row + columns.index(x):
                self.fail("macros", "%s is not in the place of its bank" % name)
            if x % grid or y % grid:
                self.fail("macros", "%s is off the manufacturing grid" % name)
        height = round(self.masters[SRAM]["size"][1] * self.dbu)
        width = round(self.masters[SRAM]["size"][0] * self.dbu)
        # Channels may differ from the settings by one global-route tile, which the top edges are aligned to.
        channels = [(rows[0] - self.margin_y * self.dbu) / self.dbu]
        channels += [(rows[index + 1] - rows[index] - height) / self.dbu for index in range(3)]
        planned = [float(value) for value in self.outline["ROA_CHANNELS"].split()]
        for index, (channel, plan) in enumerate(zip(channels, planned)):
            if abs(channel - plan) > GRID_STEP:
                self.fail("macros", "channel below row %d is %.2f um, planned %.2f" % (index, channel, plan))
        gap = (columns[1] - columns[0] - width) / self.dbu
        if abs(gap - float(self.outline["ROA_COLUMN_GAP"])) > 1.0:
            self.fail("macros", "column gap is %.2f um, planned %s" % (gap, self.outline["ROA_COLUMN_GAP"]))
        east_channel = float(self.outline["ROA_EAST_CHANNEL"])
        if columns[1] + width > (self.notch_x - self.margin_x - east_channel + 1.0) * self.dbu:
            self.fail("macros", "the array reaches the channel beside the notch")
        log("macros       columns at x %s, rows at y %s, channels %s um, gap %.2f um"
            % (" ".join("%.2f" % (c / self.dbu) for c in columns), " ".join("%.2f" % (r / self.dbu) for r in rows),
               " ".join("%.2f" % c for c in channels), gap))

    def check_chains(self):
        components = self.design["components"]
        loads = {}
        drivers = {}
        pin_nets = {}
        net_ports = {}
        pin_of = {}
        for net, connections in self.design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    pin_nets[pin] = net
                    net_ports.setdefault(net, []).append(pin)
                    continue
                pin_of[(owner, pin)] = net
                direction = self.masters[components[owner]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    drivers[net] = (owner, pin)
                else:
                    loads.setdefault(net, []).append((owner, pin))

        def is_scan(name):
            return re.search(r"__s(e)?df\w+_\d+$", components[name]["master"]) is not None

        flops = [name for name, component in components.items()
                 if re.search(r"__s?e?df\w+_\d+$", component["master"])]
        plain = [name for name in flops if not is_scan(name)]
        if plain:
            self.fail("chains", "%d flops are not scan flops, for example %s" % (len(plain), plain[0]))

        def domain(name):
            net = pin_of.get((name, "CLK"))
            for _ in range(32):
                if net is None:
                    return None
                ports = [pin for pin in net_ports.get(net, []) if pin in DOMAINS]
                if ports:
                    return ports[0]
                driver = drivers.get(net)
                if driver is None or not CLOCK_THROUGH.search(components[driver[0]]["master"]):
                    return None
                source = "CLK" if "dlclkp" in components[driver[0]]["master"] else "A"
                net = pin_of.get((driver[0], source))
            return None

        def next_stage(net):
            """Scan inputs and ports reached from a net through buffers"""
            found = []
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for pin in net_ports.get(current, []):
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                for owner, pin in loads.get(current, []):
                    master = components[owner]["master"]
                    if pin == "SCD" and is_scan(owner):
                        found.append((owner, pin))
                    elif PASS_THROUGH.search(master):
                        queue.extend(pin_of[(owner, output)] for output in ("X", "Y") if (owner, output) in pin_of)
            return found

        clock_cache = {}
        stitched = set()
        for index in range(CHAIN_COUNT):
            start = pin_nets.get("scan_in[%d]" % index)
            if start is None:
                self.fail("chains", "scan_in[%d] drives nothing" % index)
                continue
            chain = []
            net = start
            ended = False
            while len(chain) <= 2 * CHAIN_LIMIT:
                stages = next_stage(net)
                ports = [pin for owner, pin in stages if owner == "PIN"]
                flops_next = [owner for owner, pin in stages if owner != "PIN"]
                if ports and not flops_next:
                    if ports != ["scan_out[%d]" % index]:
                        self.fail("chains", "chain %d ends on %s" % (index, ports))
                    ended = True
                    break
                if len(flops_next) != 1 or ports:
                    self.fail("chains", "chain %d forks or breaks after %d flops at %s: %s" % (index, len(chain), chain[-1] if chain else "scan_in", stages[:4]))
                    break
                flop = flops_next[0]
                if flop in stitched:
                    self.fail("chains", "chain %d reaches %s a second time" % (index, flop))
                    break
                stitched.add(flop)
                chain.append(flop)
                net = pin_of.get((flop, "Q"))
                if net is None:
                    self.fail("chains", "%s has no Q net" % flop)
                    break
            if not ended:
                continue
            for flop in chain:
                clock_cache[flop] = domain(flop)
            chain_domains = {clock_cache[flop] for flop in chain}
            if len(chain) > CHAIN_LIMIT:
                self.fail("chains", "chain %d holds %d flops" % (index, len(chain)))
            if len(chain_domains) != 1 or None in chain_domains:
                self.fail("chains", "chain %d spans clock domains %s" % (index, sorted(map(str, chain_domains))))
            if chain and "meta_q" in chain[-1]:
                self.fail("chains", "chain %d ends on a synchronizer first stage %s" % (index, chain[-1]))
            log("chains       chain %d: %d flops on %s" % (index, len(chain), ", ".join(map(str, chain_domains))))
        # Spare flops join a chain only when a metal change puts them to use
        spares = [name for name in flops if is_scan(name) and name.startswith("spare_")]
        if spares:
            log("chains       %d spare flops left out of the chains" % len(spares))
        unstitched = [name for name in flops if is_scan(name) and name not in stitched and name not in spares]
        if unstitched:
            self.fail("chains", "%d scan flops are in no chain, for example %s" % (len(unstitched), unstitched[0]))

    def check_layers(self):
        if self.flow.get("MAX_ROUTING_LAYER") not in SIGNAL_LAYERS:
            self.fail("layers", "the flow routes signals up to %s" % self.flow.get("MAX_ROUTING_LAYER"))
        for name, pin in self.design["pins"].items():
            if not pin["special"] and any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
                self.fail("layers", "signal pin %s is on %s" % (name, pin["layers"]))
        for layer in self.design["net_layers"]:
            if layer not in SIGNAL_LAYERS:
                self.fail("layers", "signal wires on %s" % layer)
        for layer in self.design["special_layers"] - set(SUPPLY_LAYERS):
            self.fail("layers", "supply wires on %s" % layer)
        for name, pin in self.design["pins"].items():
            if pin["special"] and set(pin["layers"]) != {"met5"}:
                self.fail("layers", "supply pin %s is on %s, not met5 alone" % (name, pin["layers"]))


def self_test(args):
    """The design must pass, and each case edit of it must fail in its own check"""
    passed = 0
    failed = 0
    log("self-test on %s" % args.def_file)
    if Check(args).run():
        passed += 1
    else:
        log("the unedited design fails")
        failed += 1
    for case in sorted(os.listdir(args.self_test)):
        if not case.endswith(".sed"):
            continue
        path = os.path.join(args.self_test, case)
        with open(path) as source:
            expected = re.search(r"^# expect: (\S+)", source.read(), re.M)
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as edited:
            subprocess.run(["sed", "-E", "-f", path, args.def_file], stdout=edited, check=True)
        case_args = argparse.Namespace(**vars(args))
        case_args.def_file = edited.name
        log("case %s, expecting a failure in %s" % (case, expected.group(1) if expected else "?"))
        check = Check(case_args)
        result = check.run()
        os.unlink(edited.name)
        groups = {group for group, _ in check.failures}
        if not result and expected and expected.group(1) in groups:
            passed += 1
            log("case %s failed as it must" % case)
        else:
            failed += 1
            log("case %s was not caught (failures in %s)" % (case, sorted(groups)))
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--floorplan", action="store_true", help="cells may be unplaced")
    parser.add_argument("--routed", action="store_true", help="the routing blockages are removed")
    parser.add_argument("--self-test")
    args = parser.parse_args()
    for path in [args.def_file, args.outline, args.netlist, args.flow_config] + args.lef:
        if not os.path.isfile(path):
            log("missing input %s" % path)
            sys.exit(2)
    if args.self_test:
        sys.exit(0 if self_test(args) else 1)
    check = Check(args)
    if check.run():
        log("PASS")
        sys.exit(0)
    log("FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
