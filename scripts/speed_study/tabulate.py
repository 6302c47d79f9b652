#!/usr/bin/env python3
# Speed study tables

import argparse
import collections
import os
import re
import sys

REVISIONS = ("a", "b")
SETUP_POINTS = ("1", "2", "3", "4")
SETUP_CORNER = "ss_100C_1v60"
HOLD_POINT = "3"
HOLD_CORNER = "ff_n40C_1v95"
PERIODS = {
    "1": (12.0, 33.333, 40.0),
    "2": (11.111, 33.333, 40.0),
    "3": (10.0, 33.333, 40.0),
    "4": (11.111, 27.778, 33.333),
}
SETUP_SHARE = 0.03
SRAM_DERATE = 1.10
WORST_LISTED = 2
SRAM_SECTIONS = ("read_data", "write_address", "write_data", "write_mask", "write_select", "write_enable",
                 "read_address", "read_select", "pulse_width")
REPAIR_CELL = re.compile(r"^(rebuffer|load_slew|wire|max_cap|max_length|hold|split|input|output)\d+$")
DESCRIPTIONS = {
    "clock network delay (propagated)", "clock source latency", "input external delay", "output external delay",
    "data arrival time", "data required time", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time", "time borrowed from endpoint", "max_delay", "min_delay",
}


class ReportError(Exception):
    pass


def fail(message):
    print(f"tabulate: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    if text and not text.endswith("\n"):
        raise ReportError(f"{path}: last line has no end, the report is cut short")
    return text.split("\n")[:-1] if text else []


# Summary of one session

def read_summary(path):
    found = {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"(worst slack|tns) (max|min) (-?[0-9.]+(?:e[-+]?\d+)?|INF|-INF)", line.strip())
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        value = match.group(3)
        found[match.group(1)] = 0.0 if "INF" in value else float(value)
    for key in ("worst slack", "tns"):
        if key not in found:
            raise ReportError(f"{path}: no '{key}' line")
    return found


# Paths of report_checks in full format

Path = collections.namedtuple("Path", "start start_clock start_edge end end_clock end_check group slack bound "
                                      "points launch_latency capture_latency")


def split_numbers(line):
    words = line.split()
    numbers = []
    while words and re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def parse_object(lines, at, key, path):
    line = lines[at]
    if not line.startswith(key + ": "):
        raise ReportError(f"{path}:{at + 1}: expected '{key}:', found '{line}'")
    rest = line[len(key) + 2:].strip()
    name, _, desc = rest.partition(" ")
    if not desc:
        at += 1
        desc = lines[at].strip() if at < len(lines) else ""
    if not (desc.startswith("(") and desc.endswith(")")):
        raise ReportError(f"{path}:{at + 1}: cannot read the description of {key.lower()} {name}")
    return name, desc[1:-1], at + 1


def parse_paths(lines, path):
    paths = []
    at = 0
    if any(line.strip() == "No paths found." for line in lines):
        if any(line.strip() and line.strip() != "No paths found." for line in lines):
            raise ReportError(f"{path}: 'No paths found.' beside paths")
        return paths
    while at < len(lines):
        if not lines[at].strip():
            at += 1
            continue
        start_line = at
        start, start_desc, at = parse_object(lines, at, "Startpoint", path)
        end, end_desc, at = parse_object(lines, at, "Endpoint", path)
        match = re.fullmatch(r"Path Group: (.+)", lines[at]) if at < len(lines) else None
        if not match:
            raise ReportError(f"{path}:{at + 1}: expected 'Path Group:'")
        group = match.group(1)
        at += 1
        if at >= len(lines) or not re.fullmatch(r"Path Type: (max|min)", lines[at]):
            raise ReportError(f"{path}:{at + 1}: expected 'Path Type:'")
        at += 1
        while at < len(lines) and not lines[at].startswith("-----"):
            at += 1
        at += 1
        points, section, slack, bound = [], "arrival", None, None
        launch_latency = capture_latency = edge_time = capture_edge = 0.0
        capture_pin_time = None
        while at < len(lines):
            line = lines[at]
            at += 1
            if not line.strip() or line.startswith("-----"):
                continue
            numbers, desc = split_numbers(line)
            if desc in ("slack (VIOLATED)", "slack (MET)"):
                if len(numbers) != 1:
                    raise ReportError(f"{path}:{at}: cannot read the slack")
                slack = numbers[0]
                break
            if desc == "data arrival time" and section == "arrival":
                section = "required"
                continue
            if desc in ("data arrival time", "data required time"):
                continue
            if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", desc):
                if section == "arrival":
                    edge_time = numbers[-1]
                else:
                    capture_edge = numbers[-1]
                continue
            if re.sub(r"^[\^v] ", "", desc) in DESCRIPTIONS:
                desc = re.sub(r"^[\^v] ", "", desc)
                if desc == "clock network delay (propagated)":
                    if section == "arrival":
                        launch_latency = numbers[0]
                    else:
                        capture_latency = numbers[0]
                if desc in ("max_delay", "min_delay"):
                    bound = numbers[0]
                continue
            match = re.fullmatch(r"([\^v] )?(\S+) \(([^)]+)\)", desc)
            if not match or len(numbers) not in (1, 2, 4):
                raise ReportError(f"{path}:{at}: cannot read '{line.strip()}'")
            if section != "arrival":
                # The expanded format lists the capture clock's tree, which ends at the endpoint's clock pin
                capture_pin_time = numbers[-1]
                continue
            name, kind = match.group(2), match.group(3)
            fanout = int(numbers[0]) if len(numbers) == 4 else None
            cap = numbers[1] if len(numbers) == 4 else None
            increment = numbers[-2] if len(numbers) >= 2 else 0.0
            points.append((name, kind, fanout, cap, increment, numbers[-1]))
        if slack is None:
            raise ReportError(f"{path}:{start_line + 1}: the report ends inside a path")

        # Drop the launch clock's tree, which the expanded format lists ahead of the startpoint
        first = [index for index, point in enumerate(points) if point[0] == start or point[0].startswith(start + "/")]
        if not first:
            raise ReportError(f"{path}:{start_line + 1}: the startpoint {start} is not on its path")
        if first[0] > 0:
            launch_latency = points[first[0]][5] - edge_time
            points = points[first[0]:]
        if capture_pin_time is not None and first[0] > 0:
            capture_latency = capture_pin_time - capture_edge
        start_clock = re.search(r"clocked by (\S+)", start_desc)
        end_clock = re.search(r"(?:clocked by|against \S+ clock) (\S+)", end_desc)
        start_edge = "fall" if start_desc.startswith("falling") else "rise"
        end_check = end_desc.split()[0]
        paths.append(Path(start, start_clock.group(1) if start_clock else None, start_edge, end,
                          end_clock.group(1) if end_clock else None, end_check, group, slack, bound, points,
                          launch_latency, capture_latency))
    return paths


# Stages of one path: cells, wires, fanout

def stages(path):
    logic = buffers = 0
    logic_delay = buffer_delay = wire_delay = 0.0
    fanout = (0, "")
    wire = (0.0, "", 0.0)
    driver = ("", 0.0)
    previous = None
    for index, (name, kind, count, cap, increment, _) in enumerate(path.points):
        instance = name.rsplit("/", 1)[0] if "/" in name else name
        if index and instance == previous:
            if REPAIR_CELL.match(instance):
                buffers += 1
                buffer_delay += increment
            else:
                logic += 1
                logic_delay += increment
        elif index:
            wire_delay += increment
            if increment > wire[0]:
                wire = (increment,) + driver
        elif kind == "in":
            logic_delay += increment
        if count is not None:
            driver = (name, cap)
            if count > fanout[0]:
                fanout = (count, name)
        previous = instance
    return {"logic": logic, "buffers": buffers, "logic_delay": logic_delay, "buffer_delay": buffer_delay,
            "wire_delay": wire_delay, "fanout": fanout, "wire": wire}


# Units and classes

def unit(name, clock):
    if "/" not in name and "." not in name:
        port = re.sub(r"\[\d+\]$", "", name)
        if port.startswith("m_axis_"):
            return "AXI4-Stream port"
        if port.endswith("_rst_n"):
            return f"{port} pin"
        if port.startswith("reg_"):
            return "register port pins"
        if port.startswith("link_data"):
            return "link_data pins"
        if port.startswith("scan_"):
            return "scan ports"
        raise ReportError(f"no unit for port {name}")
    top = name.split("/")[0]
    rules = [
        (r"g_link\[\d+\]\.u_aligner\.", "aligner"),
        (r"g_link\[\d+\]\.u_fifo\.", "FIFO core side" if clock == "core_clk" else "FIFO link side"),
        (r"g_link\[\d+\]\.u_cds\.", "CDS"),
        (r"g_bank\[\d+\]\.u_bank\.u_sram\.u_macro$", "SRAM"),
        (r"g_bank\[\d+\]\.u_bank\.", "bank"),
        (r"u_xbar\.", "crossbar"),
        (r"u_reader\.", "reader"),
        (r"u_line_seq\.", "sequencer"),
        (r"u_regs\.", "register file"),
        (r"u_reg_port\.", "register port"),
        (r"u_(core|link|reg)_reset_sync\.", "reset synchronizer"),
        (r"u_(core|link)_running_sync\.", "running synchronizer"),
        (r"u_link_reset_seen_sync\.", "running synchronizer"),
    ]
    for pattern, label in rules:
        if re.match(pattern, top):
            return label
    raise ReportError(f"no unit for instance {name}")


def bound_class(path):
    start, end = path.start, path.end
    if ".wr_gray_q" in start:
        return "bound: FIFO write pointer, 5 ns"
    if ".rd_gray_q" in start:
        return "bound: FIFO read pointer, 5 ns"
    if ".entry_q" in start:
        return "bound: FIFO storage, one core period"
    if re.match(r"u_(core|link)_reset_sync\.", start):
        return "bound: reset of the other domain"
    if start.startswith("u_reg_port.") and path.start_clock == "reg_clk":
        return "bound: register port fields, one core period"
    if start.startswith("u_reg_port.") and path.start_clock == "core_clk":
        return "bound: register port read data, one register period"
    if "meta_q" in end:
        return f"bound: synchronizers into {path.end_clock}"
    if start.endswith("_rst_n"):
        return f"bound: {start} pin, one period"
    raise ReportError(f"no crossing bound for {start} to {end}")


def path_class(path):
    if path.bound is not None:
        return bound_class(path)
    start = unit(path.start, path.start_clock)
    end = unit(path.end.rsplit("/", 1)[0] if "/" in path.end else path.end, path.end_clock)
    if path.group == "asynchronous":
        return f"reset: {start} to {end} ({path.end_check})"
    if "pin" in start or "port" in start or "pin" in end or "port" in end:
        return f"port budget: {start} to {end}"
    if path.start_edge == "fall":
        start += " (half cycle)"
    return f"{start} to {end}"


def endpoints(paths):
    worst = {}
    for path in paths:
        if path.end not in worst or path.slack < worst[path.end].slack:
            worst[path.end] = path
    return worst


# Session of one revision, point and corner

def read_session(folder, tns_tolerance):
    summary = read_summary(os.path.join(folder, "summary.rpt"))
    report = os.path.join(folder, "paths.rpt")
    paths = parse_paths(read_lines(report), report)
    worst = endpoints(paths)
    failing = {end: path for end, path in worst.items() if path.slack < 0}
    total = sum(path.slack for path in failing.values())
    if abs(total - summary["tns"]) > tns_tolerance + 0.00005 * len(failing):
        raise ReportError(f"{folder}: failing endpoints sum to {total:.4f} ns, the timer's TNS is "
                          f"{summary['tns']:.4f} ns, so the path report is incomplete")
    if failing and abs(min(path.slack for path in failing.values()) - summary["worst slack"]) > 0.0001:
        raise ReportError(f"{folder}: worst failing endpoint differs from the timer's worst slack")
    classes = collections.defaultdict(list)
    for path in failing.values():
        classes[path_class(path)].append(path)
    sram = read_sram(os.path.join(folder, "sram.rpt"))
    return {"summary": summary, "failing": failing, "classes": classes, "sram": sram}


def read_sram(path):
    lines = read_lines(path)
    sections = {}
    name = None
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"== section (\S+)", line)
        if match:
            name = match.group(1)
            sections[name] = []
        elif name is None:
            raise ReportError(f"{path}:{number}: text before the first section")
        else:
            sections[name].append(line)
    result = {}
    for name in SRAM_SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: no section {name}")
        if name == "pulse_width":
            rows = [re.fullmatch(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line.strip())
                    for line in sections[name] if re.search(r"\((MET|VIOLATED)\)", line)]
            if not rows or None in rows:
                raise ReportError(f"{path}: cannot read section {name}")
            result[name] = [(row.group(1), float(row.group(3)), float(row.group(4))) for row in rows]
            continue
        found = parse_paths(sections[name], f"{path} section {name}")
        # The RTL ties web0 low, so its section must be empty
        if name == "write_enable":
            if found:
                raise ReportError(f"{path}: section {name} has a path, but web0 should be tied")
            continue
        if len(found) != 1:
            raise ReportError(f"{path}: section {name} holds {len(found)} paths, not one")
        result[name] = found[0]
    return result


# Liberty figures of the SRAM

def read_liberty(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    figures = collections.defaultdict(list)
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = None
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        match = re.match(r"(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)", stripped)
        if match:
            pin, pin_depth = match.group(2), depth
        if re.match(r"timing\s*\(", stripped):
            timing, timing_depth = {}, depth
        match = re.match(r"(timing_type|related_pin)\s*:\s*\"?([A-Za-z0-9_]+)", stripped)
        if match and timing is not None:
            timing[match.group(1)] = match.group(2)
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(",
                         stripped)
        if match:
            table = match.group(1)
        if stripped.startswith("values") and timing is not None and pin is not None:
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", stripped.split("(", 1)[1])]
            if not values:
                raise ReportError(f"{path}:{number}: cannot read '{stripped}'")
            figures[(re.sub(r"\d+$", "", pin), timing.get("timing_type"), table)].extend(values)
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            timing, table = None, None
        if pin is not None and depth <= pin_depth:
            pin = None
    wanted = {
        "clock to dout": ("dout", "falling_edge", "cell_rise"),
        "setup of addr": ("addr", "setup_rising", "rise_constraint"),
        "hold of addr": ("addr", "hold_rising", "rise_constraint"),
        "setup of din": ("din", "setup_rising", "rise_constraint"),
        "hold of din": ("din", "hold_rising", "rise_constraint"),
        "setup of wmask": ("wmask", "setup_rising", "rise_constraint"),
        "hold of wmask": ("wmask", "hold_rising", "rise_constraint"),
        "setup of csb": ("csb", "setup_rising", "rise_constraint"),
        "hold of csb": ("csb", "hold_rising", "rise_constraint"),
        "minimum period": ("clk", "minimum_period", "rise_constraint"),
        "minimum pulse width": ("clk", "min_pulse_width", "rise_constraint"),
    }
    result = {}
    for label, key in wanted.items():
        values = figures.get(key, [])
        if key[2] == "cell_rise":
            values = values + figures.get((key[0], key[1], "cell_fall"), [])
        if not values:
            raise ReportError(f"{path}: no {label} ({key[0]}, {key[1]})")
        result[label] = (min(values), max(values))
    return result


# Workload power by what drives it

LINK_SIDE = re.compile(r"\.u_aligner\.|\.u_fifo\.(entry_q|g_entry|wr_gray_q|wr_address_q|u_rd_gray_sync|writing_q|flush_req_q|"
                       r"flush_cause_q|flush_wait_q|flush_stop_q|active_q|u_enable_sync|u_flush_ack_sync)|"
                       r"^u_link_reset_sync\.|^u_core_running_sync\.|link_clk$")
REGISTER_SIDE = re.compile(r"^u_reg_reset_sync\.|^u_reg_port\.(addr_q|wdata_q|we_q|req_q|ack_q|u_ack_sync|reg_rdata_q)|reg_clk$")
CLOCKED_CELL = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dfx|dfr|dfs|dlx|sdlclkp|dlclkp)")


def read_power(path):
    """Power of the workload run in mW: clock pins and trees by clock, the SRAM macros, and the rest."""
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ReportError(f"{path}: not sign-off's power table")
    parts = collections.Counter()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage = (float(value) * 1000 for value in fields[2:5])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        parts["leakage"] += leakage
        domain = "link" if LINK_SIDE.search(name) else "reg" if REGISTER_SIDE.search(name) else "core"
        if cell.startswith("sky130_sram"):
            parts["sram"] += internal + switching
        elif re.search(r"_(core|link|reg)_clk$", name) and "clk" in cell:
            parts[f"tree_{domain}"] += internal + switching
        elif CLOCKED_CELL.match(cell):
            parts[f"clock_pins_{domain}"] += internal
            parts["data"] += switching
        else:
            parts["data"] += internal + switching
    return parts


def power_at(parts, core, link, register):
    """Each part scaled to the point: clock pins and trees with their clock, per-line work with the link rate."""
    released = {"core": 13.333, "link": 33.333, "reg": 40.0}
    scale = {"core": released["core"] / core, "link": released["link"] / link, "reg": released["reg"] / register}
    total = parts["leakage"] + (parts["sram"] + parts["data"]) * scale["link"]
    for domain in ("core", "link", "reg"):
        total += (parts[f"tree_{domain}"] + parts[f"clock_pins_{domain}"]) * scale[domain]
    return total


# Tables

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def carried_period(path, period):
    """Core period at which the path would just pass, the layout unchanged."""
    if path.end_clock != "core_clk":
        return None
    if path.bound is not None:
        return period - path.slack if abs(path.bound - period) < 0.001 else None
    if path.start_clock != "core_clk":
        return None
    share = 0.5 if path.start_edge == "fall" else 1.0
    return period - path.slack / (share - SETUP_SHARE)


def describe(path, period):
    stage = stages(path)
    skew = path.capture_latency - path.launch_latency
    carried = carried_period(path, period)
    return [
        f"{path.slack:+.3f}",
        f"``{path.start}`` to ``{path.end}``",
        f"{stage['logic']} + {stage['buffers']}",
        f"{stage['logic_delay']:.2f} + {stage['buffer_delay']:.2f}",
        f"{stage['wire_delay']:.2f}",
        f"{skew:+.2f}",
        f"{stage['fanout'][0]} at ``{stage['fanout'][1]}``" if stage["fanout"][0] else "",
        f"{stage['wire'][0]:.2f} ns, {stage['wire'][2] * 1000:.0f} fF from ``{stage['wire'][1]}``" if stage["wire"][1] else "",
        f"{carried:.2f} ns ({1000 / carried:.0f} MHz)" if carried else "not a core period",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--power", action="append", default=[], metavar="REVISION=TABLE",
                        help="sign-off's power table of the workload run (power/instances.tsv)")
    parser.add_argument("--allowance", type=float, default=40.0, help="fixed SRAM allowance in mW")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        run = {}
        for number, line in enumerate(read_lines(os.path.join(args.dir, "run.txt")), 1):
            key, _, value = line.partition(": ")
            if key not in ("command", "commit", "date") or not value:
                raise ReportError(f"{args.dir}/run.txt:{number}: cannot read '{line}'")
            run[key] = value
        if len(run) != 3:
            raise ReportError(f"{args.dir}/run.txt: needs command, commit and date")
        caption = f"``{run['command']}``, commit {run['commit']}, {run['date']}"

        sessions = {}
        for revision in REVISIONS:
            for point in SETUP_POINTS:
                folder = os.path.join(args.dir, revision, f"point{point}_{SETUP_CORNER}")
                sessions[(revision, point, "setup")] = read_session(folder, 0.01)
                found = sessions[(revision, point, "setup")]
                print(f"tabulate: {revision.upper()} point {point}: WNS {found['summary']['worst slack']:+.3f} ns, "
                      f"{len(found['failing'])} failing endpoints in {len(found['classes'])} classes")
            folder = os.path.join(args.dir, revision, f"point{HOLD_POINT}_{HOLD_CORNER}")
            sessions[(revision, HOLD_POINT, "hold")] = read_session(folder, 0.01)
            found = sessions[(revision, HOLD_POINT, "hold")]
            print(f"tabulate: {revision.upper()} point {HOLD_POINT} hold: WNS {found['summary']['worst slack']:+.3f} ns, "
                  f"{len(found['failing'])} failing endpoints")
        liberty = read_liberty(args.sram_lib)
        power = {}
        for item in args.power:
            revision, _, table = item.partition("=")
            power[revision] = read_power(table)
            total = sum(power[revision].values())
            print(f"tabulate: {revision.upper()} power table {total:.2f} mW, "
                  f"{power_at(power[revision], 13.333, 33.333, 40.0) + args.allowance:.2f} mW with the allowance")
    except ReportError as error:
        fail(str(error))

    out = [f"Tables of the speed study ({caption})", ""]

    # Points
    rows = []
    for point in SETUP_POINTS:
        core, link, register = PERIODS[point]
        row = [point, f"{core:.3f} ns ({1000 / core:.0f} MHz)", f"{1000 / link:.0f} MHz", f"{1000 / register:.0f} MHz"]
        for revision in REVISIONS:
            found = sessions[(revision, point, "setup")]
            row += [f"{found['summary']['worst slack']:+.3f}", f"{found['summary']['tns']:.3f}", str(len(found["failing"]))]
        rows.append(row)
    header = ["Point", "Core", "Link", "Register", "A WNS (ns)", "A TNS (ns)", "A failing", "B WNS (ns)", "B TNS (ns)",
              "B failing"]
    out.append(list_table(f"Setup at ss with sign-off's parasitics ({caption})", header, rows))
    rows = []
    for revision in REVISIONS:
        found = sessions[(revision, HOLD_POINT, "hold")]
        rows.append([revision.upper(), f"{found['summary']['worst slack']:+.3f}", f"{found['summary']['tns']:.3f}",
                     str(len(found["failing"]))])
    out.append(list_table(f"Hold at ff, point {HOLD_POINT} ({caption})", ["Revision", "WNS (ns)", "TNS (ns)", "Failing"],
                          rows))

    # Classes by point
    for revision in REVISIONS:
        names = sorted({name for point in SETUP_POINTS for name in sessions[(revision, point, "setup")]["classes"]},
                       key=lambda name: min(path.slack for point in SETUP_POINTS
                                            for path in sessions[(revision, point, "setup")]["classes"].get(name, [])))
        rows = []
        for name in names:
            row = [name]
            for point in SETUP_POINTS:
                paths = sessions[(revision, point, "setup")]["classes"].get(name, [])
                row.append(f"{len(paths)}, {min(path.slack for path in paths):+.3f}" if paths else "")
            rows.append(row)
        out.append(list_table(f"Failing endpoints of revision {revision.upper()} by class, count and worst slack (ns) "
                              f"({caption})", ["Class"] + [f"Point {point}" for point in SETUP_POINTS], rows))
        found = sessions[(revision, HOLD_POINT, "hold")]
        rows = [[name, str(len(paths)), f"{min(path.slack for path in paths):+.3f}"]
                for name, paths in sorted(found["classes"].items())]
        if rows:
            out.append(list_table(f"Hold misses of revision {revision.upper()} at ff, point {HOLD_POINT} ({caption})",
                                  ["Class", "Endpoints", "Worst (ns)"], rows))

    # Worst paths of each class
    header = ["Class", "Revision, point", "Slack (ns)", "Path", "Stages (logic + buffers)",
              "Cell delay (logic + buffers, ns)", "Wire delay (ns)", "Clock skew (ns)", "Largest fanout",
              "Largest wire delay", "Core period carried"]
    rows = []
    for revision in REVISIONS:
        names = {name for point in SETUP_POINTS for name in sessions[(revision, point, "setup")]["classes"]}
        for name in sorted(names):
            worst_point = max(point for point in SETUP_POINTS
                              if name in sessions[(revision, point, "setup")]["classes"])
            worst_point = "3" if name in sessions[(revision, "3", "setup")]["classes"] else worst_point
            paths = sorted(sessions[(revision, worst_point, "setup")]["classes"][name], key=lambda path: path.slack)
            for path in paths[:WORST_LISTED]:
                rows.append([name, f"{revision.upper()}, {worst_point}"] + describe(path, PERIODS[worst_point][0]))
    out.append(list_table(f"Worst paths of each class ({caption})", header, rows))

    # SRAM
    rows = []
    for label, (low, high) in liberty.items():
        derated = f"{low * SRAM_DERATE:.3f} to {high * SRAM_DERATE:.3f}" if label == "clock to dout" else ""
        rows.append([label, f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}", derated])
    out.append(list_table(f"SRAM figures of its typical Liberty, ``{os.path.basename(args.sram_lib)}``",
                          ["Figure", "Liberty (ns)", "With the 10% late derate (ns)"], rows))
    rows = []
    for revision in REVISIONS:
        for section in SRAM_SECTIONS[:-1]:
            if section == "write_enable":
                continue
            row = [f"{revision.upper()} {section.replace('_', ' ')}"]
            for point in SETUP_POINTS:
                row.append(f"{sessions[(revision, point, 'setup')]['sram'][section].slack:+.3f}")
            path = sessions[(revision, "3", "setup")]["sram"][section]
            stage = stages(path)
            carried = carried_period(path, PERIODS["3"][0])
            row += [f"{stage['logic'] + stage['buffers']}", f"{path.capture_latency - path.launch_latency:+.2f}",
                    f"{carried:.2f} ns" if carried else ""]
            row.append(f"{sessions[(revision, HOLD_POINT, 'hold')]['sram'][section].slack:+.3f}")
            rows.append(row)
    out.append(list_table(f"Worst setup slack at the SRAM pins, ns ({caption})",
                          ["Pins"] + [f"Point {point}" for point in SETUP_POINTS] +
                          ["Stages at point 3", "Clock skew at point 3", "Core period carried", "Hold at ff, point 3"],
                          rows))
    rows = []
    for revision in REVISIONS:
        for name, required, slack in sessions[(revision, "3", "setup")]["sram"]["pulse_width"]:
            rows.append([revision.upper(), f"``{name}``", f"{required:.3f}", f"{slack:+.3f}"])
    out.append(list_table(f"Worst clock period or pulse width check at point 3 ({caption})",
                          ["Revision", "Pin", "Required (ns)", "Slack (ns)"], rows))

    # Power
    if power:
        rows = []
        names = [("sram", "SRAM macros (accesses per line)"), ("data", "logic and nets (work per line)"),
                 ("tree_core", "core clock tree"), ("clock_pins_core", "core register and gate clock pins"),
                 ("tree_link", "link clock tree"), ("clock_pins_link", "link register and gate clock pins"),
                 ("tree_reg", "register clock tree"), ("clock_pins_reg", "register port clock pins"),
                 ("leakage", "leakage")]
        for key, label in names:
            rows.append([label] + [f"{power[revision][key]:.2f}" for revision in sorted(power)])
        out.append(list_table(f"Power table of the release 1.2 workload run at 75 MHz, by what drives it, mW ({caption})",
                              ["Part"] + [revision.upper() for revision in sorted(power)], rows))
        rows = []
        for point in SETUP_POINTS:
            row = [point]
            for revision in sorted(power):
                row.append(f"{power_at(power[revision], *PERIODS[point]) + args.allowance:.2f}")
            rows.append(row)
        out.append(list_table(f"Expected workload power with the {args.allowance:.0f} mW allowance, mW ({caption})",
                              ["Point"] + [revision.upper() for revision in sorted(power)], rows))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"tabulate: tables in {args.out}")


if __name__ == "__main__":
    main()
