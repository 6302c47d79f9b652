#!/usr/bin/env python3
# Power breakdown by unit and kind

import argparse
import collections
import json
import os
import re
import subprocess
import sys

TOLERANCE_MW = 0.01
UNCLASSIFIED_LIMIT = 0.01
THREADS = 4
GROUPS_LISTED = 12

UNITS = [
    ("aligners", "word aligners (``g_link[*].u_aligner``)"),
    ("fifos", "deskew FIFOs and their clock gates (``g_link[*].u_fifo``)"),
    ("cds", "CDS subtractors (``g_link[*].u_cds``)"),
    ("xbar", "write crossbar (``u_xbar``)"),
    ("port0", "banks, SRAM port 0 (write)"),
    ("port1", "banks, SRAM port 1 (read)"),
    ("bank", "banks, other logic and SRAM leakage"),
    ("reader", "raster reader (``u_reader``)"),
    ("sequencer", "line sequencer (``u_line_seq``)"),
    ("registers", "registers and register port (``u_regs``, ``u_reg_port``)"),
    ("sync", "reset and status synchronizers"),
    ("scan", "scan and test"),
    ("clocktree", "clock tree (cells added by the tree builder)"),
    ("repair", "repair and port buffers"),
    ("physical", "spare, tap, fill and diode cells"),
    ("unclassified", "unclassified"),
]

KINDS = [
    ("sram_clock", "SRAM clock pins"),
    ("tree", "clock tree buffers and gates"),
    ("register_clock", "register clock pins"),
    ("cell_internal", "other switching, inside cells"),
    ("net_switching", "other switching, on nets"),
    ("leakage", "leakage"),
]

SCAN_PINS = {"SCD", "SCE"}
PORT_UNITS = [
    (r"m_axis_", "reader"),
    (r"reg_", "registers"),
    (r"link_data", "aligners"),
    (r"scan_|test_mode", "scan"),
]
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|input|output|hold|wire|max_cap|max_length|antbuf|antload|remap|split|repair)\d")


class Failure(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# Read the sign-off power table
def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    rows = {}
    with open(need(path)) as stream:
        text = stream.read()
    if not text.endswith("\n"):
        raise Failure(f"{path}: last line has no end, the table is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: header is not '{header}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: expected 6 fields, found {len(fields)}: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a power figure is not a number: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# Read the sign-off figures
def read_report(path):
    with open(need(path)) as stream:
        try:
            figures = json.load(stream)["figures"]
        except (ValueError, KeyError):
            raise Failure(f"{path}: no figures")
    try:
        return {name: float(figures[name]) for name in
                ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: power figures missing")


# Read the clock cells and clock sources
def read_groups(path):
    clock_cells = set()
    sequential = set()
    clock_ports = {}
    finished = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                clock_cells.add(fields[2])
            elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
                sequential.add(fields[2])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                clock_ports[fields[1]] = float(fields[2])
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            elif re.match(r"\[(WARNING|INFO) ", line):
                continue
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not finished or not clock_ports:
        raise Failure(f"{path}: the clock listing did not finish")
    return clock_cells, sequential, clock_ports


# Read the workload activity
def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as stream:
        lines = stream.read().split("\n")
    trailer = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for number, line in enumerate(lines[:trailer], start=1):
        if not line:
            continue
        match = setting.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path}:{number}: activity is not a number: {line[:80]}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# Read the sign-off power script's inputs
def read_power_inputs(path):
    with open(need(path)) as stream:
        text = stream.read()
    found = {}
    for key in ("odb", "spef"):
        match = re.search(r'set ::so::%s "([^"]*)"' % key, text)
        if not match:
            raise Failure(f"{path}: no {key} path")
        found[key] = need(match.group(1))
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        raise Failure(f"{path}: no Liberty list")
    found["libs"] = [need(library) for library in re.findall(r'"([^"]+)"', match.group(1))]
    return found


# Read pin directions and clock pin energies from Liberty
def read_liberty(paths):
    directions = collections.defaultdict(dict)
    energies = collections.defaultdict(list)
    for path in paths:
        units = {}
        cell = pin = None
        group = None
        with open(need(path)) as stream:
            for line in stream:
                match = re.match(r'\s*(voltage|current|time)_unit\s*:\s*"1(\w+)"', line)
                if match:
                    units[match.group(1)] = match.group(2)
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w]+)', line)
                if match and cell:
                    pin, group = match.group(2), None
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if cell and pin and pin.startswith("clk") and not cell.startswith("sky130_fd_sc"):
                    if re.match(r"\s*internal_power\s*\(", line):
                        group = {"when": "", "rise": None, "fall": None}
                        energies[(cell, pin)].append(group)
                    match = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
                    if match and group is not None:
                        group["when"] = match.group(1)
                    match = re.match(r"\s*(rise|fall)_power\s*\((\w*)\)", line)
                    if match and group is not None:
                        if match.group(2) != "scalar":
                            raise Failure(f"{path}: {cell} {pin} has a power table, only scalar energies are read")
                        group["side"] = match.group(1)
                    match = re.match(r'\s*values\s*\(\s*"([^"]+)"\s*\)', line)
                    if match and group is not None and group.get("side"):
                        group[group.pop("side")] = float(match.group(1))
        voltage = {"V": 1.0, "mV": 1e-3}.get(units.get("voltage"), None)
        current = {"A": 1.0, "mA": 1e-3, "uA": 1e-6}.get(units.get("current"), None)
        time = {"ns": 1e-9, "ps": 1e-12}.get(units.get("time"), None)
        if None in (voltage, current, time):
            raise Failure(f"{path}: units not understood: {units}")
        for (cell, pin), groups in energies.items():
            for group in groups:
                if group["rise"] is None or group["fall"] is None:
                    raise Failure(f"{path}: {cell} {pin} has an internal power group without both edges")
                group.setdefault("joule", voltage * current * time)
    return directions, energies


# Read the netlist
def read_netlist(path):
    token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")
    keywords = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
    with open(need(path)) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for match in token.finditer(text):
        if match.group(4) and ":" not in match.group(4) and tokens and tokens[-1][0] == "name" \
                and tokens[-1][1] not in keywords:
            tokens[-1] = ("name", tokens[-1][1] + re.sub(r"\s", "", match.group(4)))
        elif match.group(1) or match.group(2):
            tokens.append(("name", match.group(1) or match.group(2)))
        elif match.group(3):
            tokens.append(("constant", match.group(3)))
        elif match.group(4):
            tokens.append(("range", re.sub(r"\s", "", match.group(4))))
        else:
            tokens.append(("mark", match.group(5)))

    ports = {}
    instances = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ("mark", ";"):
            position += 1
        position += 1
        return tokens[start:position - 1]

    if tokens[:1] != [("name", "module")]:
        raise Failure(f"{path}: no module")
    statement()
    while position < len(tokens):
        kind, value = tokens[position]
        if (kind, value) == ("name", "endmodule"):
            position += 1
            continue
        parts = statement()
        if parts[0][1] in ("input", "output", "inout"):
            width = None
            names = []
            for part_kind, part in parts[1:]:
                if part_kind == "range":
                    width = [int(bound) for bound in part.strip("[]").split(":")]
                elif part_kind == "name":
                    names.append(part)
            for name in names:
                if width and len(width) == 2:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = parts[0][1]
                else:
                    ports[name] = parts[0][1]
            continue
        if parts[0][1] in ("wire", "supply0", "supply1", "tri"):
            continue
        if parts[0][1] == "assign":
            raise Failure(f"{path}: assign statements are not read")
        if len(parts) < 3 or parts[0][0] != "name" or parts[1][0] != "name" or parts[2] != ("mark", "("):
            raise Failure(f"{path}: unparsed statement: {' '.join(part for _, part in parts[:8])}")
        cell, name = parts[0][1], parts[1][1]
        pins = {}
        index = 3
        while index < len(parts) and parts[index] == ("mark", "."):
            pin = parts[index + 1][1]
            if parts[index + 2] != ("mark", "("):
                raise Failure(f"{path}: {name}: unparsed connection of {pin}")
            index += 3
            nets = []
            while parts[index] != ("mark", ")"):
                part_kind, part = parts[index]
                if part_kind == "name":
                    nets.append(part)
                elif part_kind == "constant":
                    nets.append(None)
                elif part not in ("{", "}", ","):
                    raise Failure(f"{path}: {name}: unparsed connection of {pin}")
                index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            if index < len(parts) and parts[index] == ("mark", ","):
                index += 1
        if index != len(parts) - 1 or parts[index] != ("mark", ")"):
            raise Failure(f"{path}: {name}: unparsed instance")
        instances[name] = (cell, pins)
    return ports, instances


# Sort instances into units by name
def unit_by_name(name):
    match = re.match(r"g_link\[\d+\]\.(u_\w+)\.", name)
    if match:
        return {"u_aligner": "aligners", "u_fifo": "fifos", "u_cds": "cds"}.get(match.group(1), "unclassified")
    if re.match(r"g_bank\[\d+\]\.", name):
        if re.search(r"\.(u_write_gate|write_trail_q)\b", name):
            return "port0"
        if re.search(r"\.(u_read_gate|read_trail_q)\b", name):
            return "port1"
        return "bank"
    top = name.split(".")[0]
    fixed = {"u_xbar": "xbar", "u_reader": "reader", "u_line_seq": "sequencer",
             "u_regs": "registers", "u_reg_port": "registers"}
    if top in fixed:
        return fixed[top]
    if re.match(r"u_\w+_sync$", top):
        return "sync"
    if re.match(r"(clkbuf|clkload|clknet|cts|clock_diode)_", name):
        return "clocktree"
    if re.match(r"scan_out_buffer_", name):
        return "scan"
    if re.match(r"(spare_|TAP_|FILLER_|ANTENNA_|PHY_|decap|fill)", name):
        return "physical"
    return None


# Sort the unnamed cells by the units they feed
def attribute_by_connection(ports, instances, directions, named):
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise Failure(f"no Liberty direction for {cell} pin {pin}")
            if direction == "output":
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append((None, port))
        else:
            drivers[port].append((None, port))

    def port_unit(port):
        for pattern, unit in PORT_UNITS:
            if re.match(pattern, port):
                return unit
        return None

    def walk(name, edges, own_pins, memo, active):
        if name in memo:
            return memo[name]
        if name in active:
            return collections.Counter()
        active.add(name)
        cell, pins = instances[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if net is None or not own_pins(cell, pin):
                continue
            for other, other_pin in edges.get(net, []):
                if other == name:
                    continue
                if other is None:
                    unit = port_unit(other_pin)
                    if unit:
                        votes[unit] += 1
                    continue
                unit = named.get(other)
                if unit == "physical":
                    continue
                if unit is not None:
                    votes["scan" if other_pin in SCAN_PINS else unit] += 1
                    continue
                further = walk(other, edges, own_pins, memo, active)
                weight = sum(further.values())
                for further_unit, count in further.items():
                    votes[further_unit] += count / weight
        active.discard(name)
        memo[name] = votes
        return votes

    def outputs(cell, pin):
        return directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output"

    def inputs(cell, pin):
        return not outputs(cell, pin)

    forward = {}
    backward = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    result = {}
    for name in instances:
        if named.get(name) is not None:
            continue
        votes = walk(name, loads, outputs, forward, set())
        if not votes:
            votes = walk(name, drivers, inputs, backward, set())
        if votes:
            result[name] = max(sorted(votes), key=lambda unit: votes[unit])
        elif REPAIR_NAME.match(name):
            result[name] = "repair"
        else:
            result[name] = "unclassified"
    return result


# Find the pins on clock nets
def clock_pins(ports, instances, directions, clock_cells, clock_ports):
    nets = {port for port in clock_ports if port in ports}
    if len(nets) != len(clock_ports):
        raise Failure("a clock source is not a port of the netlist")
    for name in clock_cells:
        if name not in instances:
            raise Failure(f"clock cell {name} is not in the netlist")
        cell, pins = instances[name]
        for pin, net in pins.items():
            if net is not None and directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                nets.add(net)
    keys = set(nets)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net in nets:
                keys.add(f"{name}.{pin}")
    return keys


# Compute the SRAM clock pin power from Liberty
def sram_clock_power(name, cell, energies, activity):
    powers = {}
    for (energy_cell, pin), groups in energies.items():
        if energy_cell != cell:
            continue
        key = f"{name}.{pin}"
        if key not in activity:
            raise Failure(f"no activity for {key}")
        density = activity[key][0]
        power = 0.0
        for group in groups:
            probability = 1.0
            for literal in filter(None, (part.strip() for part in group["when"].split("&"))):
                match = re.fullmatch(r"(!?)\s*(\w+)", literal)
                if not match or f"{name}.{match.group(2)}" not in activity:
                    raise Failure(f"{cell} {pin}: condition '{group['when']}' not understood")
                duty = activity[f"{name}.{match.group(2)}"][1]
                probability *= (1.0 - duty) if match.group(1) else duty
            energy = (group["rise"] + group["fall"]) / 2 * group["joule"]
            power += energy * density * probability
        powers[pin] = power
    if not powers:
        raise Failure(f"{cell}: no clock pin energies in Liberty")
    return powers


TCL = r"""# Clock-only power of one layout
foreach library $libraries {
    read_liberty $library
}
read_db $database
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads

# Load the activity, data toggles set to zero
set stream [open $activity_file r]
while {[gets $stream line] >= 0} {
    lassign $line name density duty
    set rate($name) [list $density $duty]
}
close $stream
set applied 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists rate($name)]} {
        sta::set_power_pin_activity $pin {*}$rate($name)
        incr applied
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists rate($name)]} {
        sta::set_power_input_port_activity $port {*}$rate($name)
        incr applied
    }
}
puts "activity set on $applied pins and ports"

# Write each instance's power
set table [open clock_only.tsv w]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "clock-only power written"
"""


# Run the clock-only power of one layout
def clock_only_power(label, folder, work, activity, keys, inputs):
    directory = os.path.join(work, label)
    os.makedirs(directory, exist_ok=True)
    sources = [os.path.join(folder, "power", "instances.tsv"), os.path.join(folder, "activity", "activity.tcl"),
               inputs["odb"], inputs["spef"]]
    stamp = "\n".join(f"{os.path.abspath(path)} {os.path.getsize(path)} {os.path.getmtime(path)}" for path in sources)
    stamp_path = os.path.join(directory, "clock_only.stamp")
    table_path = os.path.join(directory, "clock_only.tsv")
    if os.path.isfile(stamp_path) and os.path.isfile(table_path):
        with open(stamp_path) as stream:
            if stream.read() == stamp:
                progress(f"{label}: reusing {table_path}")
                return read_instances_plain(table_path)

    with open(os.path.join(directory, "clock_activity.txt"), "w") as stream:
        for name, (density, duty) in sorted(activity.items()):
            stream.write(f"{{{name}}} {density if name in keys else 0.0} {duty}\n")
    with open(inputs["spef"]) as stream:
        divider = next((line.split()[1] for line in stream if line.startswith("*DIVIDER")), "/")
    settings = [
        f"set libraries [list {' '.join('{%s}' % library for library in inputs['libs'])}]",
        f"set database {{{inputs['odb']}}}",
        f"set parasitics {{{inputs['spef']}}}",
        f"set divider {{{divider}}}",
        f"set port_loads {{{os.path.join(folder, 'power', 'ports.sdc')}}}",
        "set activity_file clock_activity.txt",
    ]
    script = os.path.join(directory, "clock_only.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(settings) + "\n\n" + TCL)
    need(os.path.join(folder, "power", "ports.sdc"))
    progress(f"{label}: clock-only power run in {directory} (a few minutes)")
    with open(os.path.join(directory, "clock_only.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", script],
                                cwd=directory, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(directory, "clock_only.log")) as log:
        text = log.read()
    if result.returncode != 0 or "clock-only power written" not in text or re.search(r"^(\[ERROR|Error)", text, re.M):
        raise Failure(f"{label}: clock-only power run failed, see {directory}/clock_only.log")
    with open(stamp_path, "w") as stream:
        stream.write(stamp)
    return read_instances_plain(table_path)


def read_instances_plain(path):
    rows = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected 6 fields")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure is not a number")
    return rows


# Break one layout's power down
def breakdown(label, folder, work):
    progress(f"{label}: reading {folder}")
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    report = read_report(os.path.join(folder, "report.json"))
    total_mw = sum(row[4] for row in rows.values()) * 1e3
    parts_mw = report["internal_power_mw"] + report["switching_power_mw"] + report["leakage_power_mw"]
    if abs(total_mw - parts_mw) > TOLERANCE_MW:
        raise Failure(f"{label}: table total {total_mw:.3f} mW differs from sign-off's {parts_mw:.3f} mW")
    clock_cells, sequential, clock_ports = read_groups(os.path.join(folder, "power", "clocks.log"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    inputs = read_power_inputs(os.path.join(folder, "power", "power.tcl"))
    progress(f"{label}: {len(rows)} instances, {total_mw:.3f} mW in the table, {report['power_mw']:.3f} mW signed off")

    directions, energies = read_liberty(inputs["libs"])
    ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    missing = [name for name in rows if name not in instances and unit_by_name(name) != "physical"]
    if missing:
        raise Failure(f"{label}: {len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")

    named = {name: unit_by_name(name) for name in rows}
    for name in clock_cells:
        if named.get(name) is None:
            named[name] = "clocktree"
    attributed = attribute_by_connection(ports, instances, directions, named)
    units = {name: named[name] or attributed[name] for name in rows}

    keys = clock_pins(ports, instances, directions, clock_cells, clock_ports)
    clock_only = clock_only_power(label, folder, work, activity, keys, inputs)

    by_unit = collections.Counter()
    by_kind = collections.Counter()
    register_clock = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    sram_liberty = 0.0
    sram_rerun = 0.0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        unit = units[name]
        by_kind["leakage"] += leakage
        if (cell, "clk0") in energies or (cell, "clk1") in energies:
            pins = sram_clock_power(name, cell, energies, activity)
            clock = sum(pins.values())
            if abs(clock - internal) > 1e-6:
                raise Failure(f"{name}: clock pins give {clock * 1e3:.4f} mW, sign-off {internal * 1e3:.4f} mW")
            sram_liberty += internal
            sram_rerun += clock_only[name][1]
            by_kind["sram_clock"] += clock
            by_kind["cell_internal"] += internal - clock
            by_kind["net_switching"] += switching
            by_unit["port0"] += pins.get("clk0", 0.0)
            by_unit["port1"] += pins.get("clk1", 0.0) + switching
            by_unit["bank"] += internal - clock + leakage
            continue
        by_unit[unit] += total
        if name in clock_cells:
            by_kind["tree"] += internal + switching
        elif name in sequential:
            if name not in clock_only:
                raise Failure(f"{name}: missing from the clock-only run")
            pin = clock_only[name][1]
            by_kind["register_clock"] += pin
            by_kind["cell_internal"] += internal - pin
            by_kind["net_switching"] += switching
            register_clock[unit] += pin
            group_name = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[*]", name))
            groups[group_name][0] += 1
            groups[group_name][1] += pin
            groups[group_name][2] += activity.get(f"{name}.Q", (0.0, 0.0))[0]
            groups[group_name][3] += activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        else:
            by_kind["cell_internal"] += internal
            by_kind["net_switching"] += switching
    if abs(sram_liberty - sram_rerun) * 1e3 > TOLERANCE_MW:
        raise Failure(f"{label}: the clock-only run gives {sram_rerun * 1e3:.3f} mW at the SRAMs, "
                      f"sign-off {sram_liberty * 1e3:.3f} mW; the run does not match sign-off's setup")
    progress(f"{label}: SRAM clock pins {sram_liberty * 1e3:.3f} mW in sign-off, {sram_rerun * 1e3:.3f} mW in the rerun")

    for table in (by_unit, by_kind):
        table_mw = sum(table.values()) * 1e3
        if abs(table_mw - total_mw) > TOLERANCE_MW:
            raise Failure(f"{label}: table sums to {table_mw:.4f} mW, power table {total_mw:.4f} mW")
    if by_unit["unclassified"] > UNCLASSIFIED_LIMIT * total_mw * 1e-3:
        raise Failure(f"{label}: unclassified {by_unit['unclassified'] * 1e3:.3f} mW is over 1% of the total")
    repair = collections.Counter()
    for name, row in rows.items():
        match = REPAIR_NAME.match(name)
        if match:
            repair[match.group(1)] += row[4] * 1e3
    largest = ", ".join(f"{prefix} {value:.2f}" for prefix, value in repair.most_common(3))
    progress(f"{label}: repair and port buffers {sum(repair.values()):.2f} mW across the units ({largest} mW)")
    macros = [name for name, row in rows.items() if (row[0], "clk0") in energies]
    for pin, port in (("csb0", 0), ("csb1", 1)):
        selects = [activity[f"{name}.{pin}"] for name in macros if f"{name}.{pin}" in activity]
        if selects:
            selected = sum(1.0 - duty for _, duty in selects) / len(selects)
            toggles = sum(density for density, _ in selects) / len(selects)
            progress(f"{label}: SRAM port {port} selected {100 * selected:.2f}% of the time, "
                     f"{pin} toggles {toggles:.4g} per second, mean of {len(selects)} macros")
    connected_mw = sum(rows[name][4] for name in attributed if name in rows) * 1e3
    counts = collections.Counter(units.values())
    progress(f"{label}: {len(attributed)} unnamed cells ({connected_mw:.2f} mW) placed in units by the loads they drive, "
             f"{counts['unclassified']} unclassified")
    return {
        "label": label,
        "folder": folder,
        "total": total_mw,
        "power_mw": report["power_mw"],
        "unit": {key: value * 1e3 for key, value in by_unit.items()},
        "kind": {key: value * 1e3 for key, value in by_kind.items()},
        "register_clock": {key: value * 1e3 for key, value in register_clock.items()},
        "groups": {key: (count, power * 1e3, data / clock * 2 if clock else 0.0)
                   for key, (count, power, data, clock) in groups.items()},
    }


# Print one RST table
def list_table(title, head, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def report_tables(results):
    head = ["Unit"]
    for result in results:
        head += [f"{result['label']} (mW)", f"{result['label']} (%)"]

    def rows_of(names, key):
        rows = []
        for name, title in names:
            values = [result[key].get(name, 0.0) for result in results]
            if name == "unclassified" and not any(values):
                continue
            row = [title]
            for result, value in zip(results, values):
                row += [f"{value:.2f}", f"{100 * value / result['total']:.1f}"]
            rows.append(row)
        total = ["total of the power table"]
        for result in results:
            total += [f"{sum(result[key].values()):.2f}", "100.0"]
        return rows + [total]

    text = list_table("Power by unit, workload run, typical corner", head, rows_of(UNITS, "unit"))
    kinds = rows_of(KINDS, "kind")
    fixed = ["fixed SRAM allowance"]
    signed = ["sign-off figure ``power_mw``"]
    for result in results:
        fixed += [f"{result['power_mw'] - result['total']:.2f}", ""]
        signed += [f"{result['power_mw']:.2f}", ""]
    text += "\n" + list_table("Power by kind, workload run, typical corner", ["Kind"] + head[1:], kinds + [fixed, signed])
    clock_head = ["Unit"] + [f"{result['label']} (mW)" for result in results]
    clock_rows = []
    for name, title in UNITS:
        values = [result["register_clock"].get(name, 0.0) for result in results]
        if any(value >= 0.005 for value in values):
            clock_rows.append([title] + [f"{value:.2f}" for value in values])
    clock_rows.append(["all registers"] + [f"{sum(result['register_clock'].values()):.2f}" for result in results])
    text += "\n" + list_table("Register clock pins by unit", clock_head, clock_rows)

    # List the largest register groups of the first layout
    first = results[0]["groups"]
    largest = sorted(first, key=lambda key: -first[key][1])[:GROUPS_LISTED]
    group_head = ["Registers", "Flops"] + [f"{result['label']} (mW)" for result in results]
    group_head.append(f"Output changes per clock cycle ({results[0]['label']})")
    group_rows = []
    for key in largest:
        row = [f"``{key}``", str(first[key][0])]
        row += [f"{result['groups'].get(key, (0, 0.0, 0.0))[1]:.2f}" for result in results]
        row.append(f"{first[key][2]:.3f}")
        group_rows.append(row)
    text += "\n" + list_table("Largest register groups by clock pin power", group_head, group_rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="Break sign-off power down by unit and kind.")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=FOLDER", help="label and sign-off folder of a layout")
    parser.add_argument("--work", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build",
                                                       "power_breakdown"),
                        help="folder for the clock-only power runs")
    options = parser.parse_args()
    try:
        results = []
        for layout in options.layouts:
            label, separator, folder = layout.partition("=")
            if not separator or not label or not folder:
                raise Failure(f"'{layout}' is not LABEL=FOLDER")
            if not os.path.isdir(folder):
                raise Failure(f"missing folder {folder}")
            results.append(breakdown(label, folder, os.path.abspath(options.work)))
    except (Failure, OSError) as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    print(report_tables(results), end="")
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
