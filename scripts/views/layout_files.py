"""Layout files and check helpers"""

import csv
import filecmp
import os
import re
import subprocess

# Rectangles are (x0, y0, x1, y1) in DEF units, with x0 < x1 and y0 < y1.

# DEF orientations as the matrix (a, b, c, d) of x' = a x + b y, y' = c x + d y
TURNS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0)}


class FormatError(Exception):
    pass


def transform(rect, x, y, orientation):
    """Place a pin shape drawn around its origin at (x, y)"""
    a, b, c, d = TURNS[orientation]
    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = []
        self.pins = {}
        self.straps = {}

    def bbox(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return (min(xs), min(ys), max(xs), max(ys))

    def um(self, value):
        return format_um(value, self.units)


def format_um(value, units):
    text = ("%.6f" % (value / units)).rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def statements(lines, end):
    """Join the lines of a DEF section into statements that end with a semicolon"""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if words:
                raise FormatError("unfinished statement before %s" % end)
            return
        for word in stripped.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    raise FormatError("section does not end with %s" % end)


def read_point(words, index, last=None):
    """Read ( x y ) at index; a star repeats the coordinate of the last point"""
    if words[index] != "(" or words[index + 3] != ")":
        raise FormatError("expected a point at %s" % " ".join(words[index:index + 4]))
    values = []
    for position, word in enumerate(words[index + 1:index + 3]):
        if word == "*":
            if last is None:
                raise FormatError("a star with no earlier point")
            values.append(last[position])
        else:
            values.append(int(word))
    return tuple(values), index + 4


def parse_pin(words):
    pin = Pin(words[1])
    ports = []
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise FormatError("pin %s: unexpected %s" % (pin.name, word))
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin.net = words[index]
            index += 1
        elif key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif key == "USE":
            pin.use = words[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = words[index]
            index += 1
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = read_point(words, index)
            high, index = read_point(words, index)
            port["shapes"].append((layer, (min(low[0], high[0]), min(low[1], high[1]),
                                           max(low[0], high[0]), max(low[1], high[1]))))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise FormatError("pin %s: placed before any shape" % pin.name)
            place, index = read_point(words, index)
            orientation = words[index]
            if orientation not in TURNS:
                raise FormatError("pin %s: orientation %s" % (pin.name, orientation))
            index += 1
            port["place"] = (place[0], place[1], orientation)
        else:
            raise FormatError("pin %s: cannot read + %s" % (pin.name, key))
    for port in ports:
        if port["place"] is None:
            raise FormatError("pin %s has an unplaced port" % pin.name)
        x, y, orientation = port["place"]
        for layer, rect in port["shapes"]:
            pin.shapes.append((layer, transform(rect, x, y, orientation)))
    return pin


def parse_special_net(words, layers):
    """Rectangles of the net's special wires on the given layers"""
    name = words[1]
    shapes = []
    index = 2
    while index < len(words):
        if words[index] == "NEW" or words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2 if words[index] == "+" else 1
            layer = words[index]
            width = int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE" and layer in layers:
                    raise FormatError("net %s: styled wire on %s" % (name, layer))
                index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    point, index = read_point(words, index, points[-1] if points else None)
                    if len(words) > index and words[index].isdigit():
                        raise FormatError("net %s: wire with an end extension" % name)
                    points.append(point)
                else:
                    # a via name at the last point
                    index += 1
            if layer in layers:
                half = width // 2
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if ax != bx and ay != by:
                        raise FormatError("net %s: diagonal wire on %s" % (name, layer))
                    if ay == by:
                        shapes.append((layer, (min(ax, bx), ay - half, max(ax, bx), ay + half)))
                    else:
                        shapes.append((layer, (ax - half, min(ay, by), ax + half, max(ay, by))))
        elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            if words[index + 2] in layers:
                raise FormatError("net %s: %s shape on %s" % (name, words[index + 1], words[index + 2]))
            index += 3
        else:
            index += 1
    return name, shapes


def read_def(path, strap_layers=("met5",)):
    """Die, pins and supply straps of a DEF; the netlist sections are skipped"""
    design = Design()
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                design.die = [(int(x), int(y)) for x, y in points]
                if len(design.die) == 2:
                    (x0, y0), (x1, y1) = design.die
                    design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif words[0] == "PINS":
                for statement in statements(source, "END PINS"):
                    if statement[0] != "-":
                        raise FormatError("PINS: unexpected %s" % statement[0])
                    pin = parse_pin(statement)
                    design.pins[pin.name] = pin
            elif words[0] == "SPECIALNETS":
                for statement in statements(source, "END SPECIALNETS"):
                    name, shapes = parse_special_net(statement, strap_layers)
                    design.straps.setdefault(name, []).extend(shapes)
                break
    if design.units is None or len(design.die) < 4 or not design.pins:
        raise FormatError("%s: no units, die or pins" % path)
    return design


class Macro:
    def __init__(self, name):
        self.name = name
        self.properties = {}
        self.pins = {}
        self.obstructions = []


def read_lef(path, units):
    """Macros of a LEF abstract, coordinates in DEF units"""

    def value(word):
        scaled = float(word) * units
        if abs(scaled - round(scaled)) > 1e-6:
            raise FormatError("%s: %s is off the %d unit grid" % (path, word, units))
        return int(round(scaled))

    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    with open(path) as source:
        text = source.read()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        try:
            if macro is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END"):
                    pass
                else:
                    raise FormatError("unexpected %s" % key)
            elif pin is not None:
                if in_port:
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        rect = tuple(value(word) for word in words[1:5])
                        pin["shapes"].append((layer, rect))
                    elif key == "END":
                        in_port = False
                    else:
                        raise FormatError("unexpected %s in a port" % key)
                elif key == "PORT":
                    in_port = True
                    layer = None
                elif key in ("DIRECTION", "USE", "SHAPE"):
                    pin[key.lower()] = words[1]
                elif key == "END":
                    if words[1] != pin["name"]:
                        raise FormatError("END %s closes pin %s" % (words[1], pin["name"]))
                    pin = None
                else:
                    raise FormatError("unexpected %s in pin %s" % (key, pin["name"]))
            elif in_obs:
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    macro.obstructions.append((layer, tuple(value(word) for word in words[1:5])))
                elif key == "POLYGON":
                    raise FormatError("polygon obstructions are not read")
                elif key == "END":
                    in_obs = False
                else:
                    raise FormatError("unexpected %s in OBS" % key)
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro.pins[pin["name"]] = pin
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key == "END":
                if words[1] != macro.name:
                    raise FormatError("END %s closes macro %s" % (words[1], macro.name))
                macro = None
            elif key == "SIZE":
                macro.properties["SIZE"] = (value(words[1]), value(words[3]))
            elif key in ("ORIGIN", "FOREIGN"):
                macro.properties[key] = tuple(words[1:]) if key == "FOREIGN" else (value(words[1]), value(words[2]))
            elif key in ("CLASS", "SYMMETRY"):
                macro.properties[key] = " ".join(words[1:])
            else:
                raise FormatError("unexpected %s in macro %s" % (key, macro.name))
        except (IndexError, ValueError) as error:
            raise FormatError("%s line %d: %s (%s)" % (path, number, line.strip(), error))
        except FormatError as error:
            raise FormatError("%s line %d: %s" % (path, number, error))
    if macro is not None:
        raise FormatError("%s: macro %s does not end" % (path, macro.name))
    return macros


def read_outline(path, units):
    """Outline values of the flow's outline.mk, in DEF units"""
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"export (ROA_\w+) = (.*)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2)
    needed = ("ROA_DIE_WIDTH", "ROA_DIE_HEIGHT_A", "ROA_DIE_HEIGHT_B", "ROA_NOTCH_X", "ROA_NOTCH_Y")
    missing = [name for name in needed if name not in values]
    if missing:
        raise FormatError("%s: no %s" % (path, ", ".join(missing)))
    return {name: int(round(float(values[name]) * units)) for name in needed}


TABLE_FIELDS = ("name", "direction", "layer", "edge", "x", "y", "width")


def read_table(path):
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if tuple(reader.fieldnames or ()) != TABLE_FIELDS:
            raise FormatError("%s: columns %s, not %s" % (path, reader.fieldnames, ", ".join(TABLE_FIELDS)))
        return list(reader)


# Rectangle sets

def polygon_rects(points):
    """Cut a rectilinear polygon into rectangles along its x coordinates"""
    edges = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ay == by and ax != bx:
            edges.append((min(ax, bx), max(ax, bx), ay))
        elif ax != bx:
            raise FormatError("the outline has a slanted edge")
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        crossings = sorted(y for x0, x1, y in edges if x0 <= left and right <= x1)
        for bottom, top in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, bottom, right, top))
    return merge_columns(rects)


def merge_columns(rects):
    """Join rectangles of equal height that touch side by side"""
    rects = sorted(rects, key=lambda rect: (rect[1], rect[3], rect[0]))
    merged = []
    for rect in rects:
        if merged and merged[-1][1] == rect[1] and merged[-1][3] == rect[3] and merged[-1][2] == rect[0]:
            merged[-1] = (merged[-1][0], rect[1], rect[2], rect[3])
        else:
            merged.append(rect)
    return sorted(merged)


def subtract(base, holes):
    """Rectangles covering the area of base that no hole covers"""
    xs = sorted({rect[0] for rect in base + holes} | {rect[2] for rect in base + holes})
    columns = []
    for left, right in zip(xs, xs[1:]):
        covered = intervals([(r[1], r[3]) for r in base if r[0] <= left and right <= r[2]])
        removed = intervals([(r[1], r[3]) for r in holes if r[0] <= left and right <= r[2]])
        remaining = cut(covered, removed)
        if columns and columns[-1][2] == remaining and columns[-1][1] == left:
            columns[-1] = (columns[-1][0], right, remaining)
        else:
            columns.append((left, right, remaining))
    return sorted((left, bottom, right, top) for left, right, spans in columns for bottom, top in spans)


def intervals(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1] = (joined[-1][0], max(joined[-1][1], high))
        else:
            joined.append((low, high))
    return joined


def cut(spans, removed):
    result = []
    for low, high in spans:
        for cut_low, cut_high in removed:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def overlaps(first, second):
    """True where two rectangles share area, not only an edge"""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grow(rect, margin, limit=None):
    grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
    if limit is None:
        return grown
    return (max(grown[0], limit[0]), max(grown[1], limit[1]), min(grown[2], limit[2]), min(grown[3], limit[3]))


# Check results and self-tests

class Report:
    """Failures of a check by group; each group prints its first few messages"""

    SHOWN = 8

    def __init__(self, prefix, quiet=False):
        self.prefix = prefix
        self.quiet = quiet
        self.failures = {}

    def log(self, message):
        if not self.quiet:
            print("%s: %s" % (self.prefix, message), flush=True)

    def fail(self, group, message):
        messages = self.failures.setdefault(group, [])
        messages.append(message)
        if len(messages) <= self.SHOWN:
            self.log("FAIL %s: %s" % (group, message))
        elif len(messages) == self.SHOWN + 1:
            self.log("FAIL %s: more failures of this kind follow" % group)

    def passed(self, group, message):
        if group not in self.failures:
            self.log("ok %s: %s" % (group, message))

    def finish(self):
        for group, messages in self.failures.items():
            if len(messages) > self.SHOWN:
                self.log("%s: %d failures in all" % (group, len(messages)))
        self.log("FAIL" if self.failures else "PASS")
        return not self.failures


def read_cases(directory, check, revision=None):
    """Self-test cases of one check and revision, with the group that each must fail"""
    cases = []
    for name in sorted(os.listdir(directory)):
        path = os.path.join(directory, name)
        with open(path) as source:
            header = dict(re.findall(r"^# (check|expect|revision|input): (\S+)", source.read(), re.M))
        if header.get("check") == check and revision in (None, header.get("revision", "a")):
            if "expect" not in header:
                raise FormatError("%s names no expected failure" % path)
            cases.append((path, header["expect"], header))
    return cases


def sed_copy(case, source, folder):
    """Copy of a text input edited by the case's sed script, or None where nothing changed"""
    edited = os.path.join(folder, os.path.basename(case) + ".edited")
    with open(edited, "w") as output:
        subprocess.run(["sed", "-E", "-f", case, source], stdout=output, check=True)
    if filecmp.cmp(source, edited, shallow=False):
        return None
    return edited


def self_test(prefix, cases, original, edit, check):
    """The original must pass, and each case's edited copy must fail in the group that the case names"""
    passed = 0
    failed = 0
    print("%s: self-test, %d cases" % (prefix, len(cases)), flush=True)
    failures = check(original)
    if failures:
        print("%s: self-test: the unedited input fails in %s" % (prefix, sorted(failures)), flush=True)
        failed += 1
    else:
        passed += 1
    for case, expected, _ in cases:
        name = os.path.basename(case)
        edited = edit(case, original)
        if edited is None:
            print("%s: self-test: %s changes nothing" % (prefix, name), flush=True)
            failed += 1
            continue
        failures = check(edited)
        if expected in failures:
            print("%s: self-test: %s fails in %s as it must: %s" % (prefix, name, expected, failures[expected][0]),
                  flush=True)
            passed += 1
        else:
            print("%s: self-test: %s was not caught (failures in %s)" % (prefix, name, sorted(failures) or "none"),
                  flush=True)
            failed += 1
    print("%d passed, %d failed" % (passed, failed), flush=True)
    return failed == 0 and len(cases) > 0
