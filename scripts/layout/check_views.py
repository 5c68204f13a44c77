#!/usr/bin/env python3
# =============================================================================
# check_views.py  Hand-off views held to the routed layout
# =============================================================================

import argparse
import os
import re
import sys

TOP = "fluke_corr"

VIEWS = [
    f"{TOP}.gds",
    f"{TOP}.lef",
    f"{TOP}_ss.lib",
    f"{TOP}_ff.lib",
    f"{TOP}.v",
    f"{TOP}.spef",
    "sdc/func.sdc",
    "sdc/shift.sdc",
    "sdc/capture.sdc",
    "slices/slices.tcl",
    "slices/slice_map.tcl",
]

# Tolerances in um
PIN_TOLERANCE   = 0.005
SHAPE_TOLERANCE = 0.001

# Findings printed per kind
SHOWN = 8


class ViewError(Exception):
    pass


findings = []


def fail(message):
    findings.append(message)
    print(f"FAIL  {message}")


def finish():
    if findings:
        print(f"views FAIL: {len(findings)} findings")
        sys.exit(1)
    print("views PASS")


def fail_list(items, message):
    for item in items[:SHOWN]:
        fail(message(item))
    if len(items) > SHOWN:
        print(f"FAIL  and {len(items) - SHOWN} more of the same kind")
        findings.extend(message(item) for item in items[SHOWN:])


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


def microns(rect):
    return " ".join(f"{value:.3f}" for value in rect)


def close(first, second, tolerance):
    return len(first) == len(second) and all(
        abs(a - b) <= tolerance for a, b in zip(first, second))


# Die edges that a rectangle touches, as a string such as "W" or "NW"
def edges(rect, die):
    x0, y0, x1, y1 = rect
    dx0, dy0, dx1, dy1 = die
    found = ""
    for letter, touches in (("N", y1 >= dy1 - SHAPE_TOLERANCE),
                            ("S", y0 <= dy0 + SHAPE_TOLERANCE),
                            ("E", x1 >= dx1 - SHAPE_TOLERANCE),
                            ("W", x0 <= dx0 + SHAPE_TOLERANCE)):
        if touches:
            found += letter
    return found


def pin_edges(shapes, die):
    return "".join(sorted({letter for _, rect in shapes for letter in edges(rect, die)})) or "none"


# =============================================================================
# Routed DEF
# =============================================================================

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def def_statements(path):
    """Yields (section, statement) for every '- ...;' statement of a section."""
    section = None
    lines = []
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    yield None, stripped
                    continue
                if stripped.startswith("END ") and not lines:
                    section = None
                    continue
                if stripped.startswith("-") or lines:
                    lines.append(stripped)
                    if stripped.endswith(";"):
                        yield section, " ".join(lines)
                        lines = []
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


def def_pin(statement, scale):
    """Name and absolute shapes [(layer, rect)] of one DEF pin."""
    name = statement.split()[1]
    shapes = []
    for port in re.split(r"\+ PORT\b", statement):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        layers = re.findall(r"\+ LAYER (\S+)(?:[^(]*?)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            port)
        if not layers:
            continue
        if not place:
            raise ViewError(f"DEF pin {name} has a shape without a location")
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orient]
        for layer, *corners in layers:
            ax, ay = turn(int(corners[0]), int(corners[1]))
            bx, by = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, (min(ax, bx) / scale + px / scale, min(ay, by) / scale + py / scale,
                                   max(ax, bx) / scale + px / scale, max(ay, by) / scale + py / scale)))
    return name, shapes


# Rectangles of the special wires of one net on one layer. Special wires end
# flush at their points, unlike regular wires.
def def_straps(statement, layer, scale):
    straps = []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", statement)[1:]:
        words = part.split()
        if words[0] != layer:
            continue
        if not re.fullmatch(r"\d+", words[1]):
            raise ViewError(f"unparsed {layer} special wire: {part[:80]}")
        half = int(words[1]) / 2
        points = []
        for x, y, extension in POINT.findall(part):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, int(extension) if extension else 0))
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 == x1:
                low, high = sorted(((y0, e0), (y1, e1)))
                rect = (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
            elif y0 == y1:
                low, high = sorted(((x0, e0), (x1, e1)))
                rect = (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
            else:
                raise ViewError(f"diagonal {layer} special wire: {part[:80]}")
            straps.append(tuple(value / scale for value in rect))
    return straps


def read_def(path, strap_layer):
    layout = {"pins": {}, "components": {}, "supplies": {}}
    scale = None
    for section, statement in def_statements(path):
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                scale = int(statement.split()[3])
            elif statement.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y, _ in POINT.findall(statement)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            continue
        if scale is None:
            raise ViewError(f"{path} has no UNITS line before its sections")
        if section == "COMPONENTS":
            words = statement.split()
            layout["components"][words[1].replace("\\", "")] = words[2]
        elif section == "PINS":
            name, shapes = def_pin(statement, scale)
            layout["pins"][name] = shapes
        elif section == "SPECIALNETS":
            words = statement.split()
            use = re.search(r"\+ USE (\S+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                layout["supplies"][words[1]] = (use.group(1), def_straps(statement, strap_layer, scale))
    if "die" not in layout or not layout["pins"]:
        raise ViewError(f"{path} has no DIEAREA or no PINS")
    layout["die"] = tuple(value / scale for value in layout["die"])
    return layout


# =============================================================================
# Netlist
# =============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    """Port directions, instances {name: cell} and the pin count of every net."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(rf"^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path} has no module {TOP}")

    ports = {}
    widths = {}
    instances = {}
    pins = {}
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    def bits(tokens):
        """Net names of one expression, constants left out."""
        found = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
            elif re.match(r"\d+'", token):
                position += 1
            elif position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                found.append(f"{token.lstrip(chr(92))}[{tokens[position + 2]}]")
                position += 4
            elif position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                found += [f"{token.lstrip(chr(92))}[{bit}]" for bit in range(high, low + step, step)]
                position += 6
            else:
                name = token.lstrip("\\")
                if name in widths:
                    high, low = widths[name]
                    step = -1 if high >= low else 1
                    found += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    found.append(name)
                position += 1
        return found

    for number, statement in enumerate(match.group(1).split(";")):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens or (number == 0 and tokens[0] == "("):
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (token.lstrip("\\") for token in rest if token != ","):
                if width:
                    widths[name] = width
                if keyword != "wire":
                    for bit in bits([name]):
                        ports[bit] = keyword
                        pins[bit] = pins.get(bit, 0) + 1
        elif keyword == "assign":
            equals = tokens.index("=")
            left, right = bits(tokens[1:equals]), bits(tokens[equals + 1:])
            for target, source in zip(left, right):
                alias[root(target)] = root(source)
        elif len(tokens) > 2 and tokens[2] == "(":
            instances[tokens[1].lstrip("\\")] = keyword
            depth = 0
            expression = []
            for token in tokens[3:]:
                if token == "(":
                    depth += 1
                    if depth == 1:
                        expression = []
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        for net in bits(expression):
                            pins[net] = pins.get(net, 0) + 1
                        continue
                if depth >= 1:
                    expression.append(token)
        elif keyword not in ("module", "endmodule"):
            raise ViewError(f"{path}: unparsed statement {' '.join(tokens[:6])}")

    # Pins counted per connected net, after the assigns join their names
    joined = {}
    names = {}
    for net, count in pins.items():
        joined[root(net)] = joined.get(root(net), 0) + count
        names.setdefault(root(net), set()).add(net)
    return ports, instances, joined, names


# =============================================================================
# LEF abstract
# =============================================================================

def read_lef(path):
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", " ", read_text(path)))
    macro = None
    position = 0
    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == TOP:
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            position += 2
            break
        position += 1
    if macro is None:
        raise ViewError(f"{path} holds no MACRO {TOP}")

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    try:
        while tokens[position] != "END" or tokens[position + 1] != TOP:
            word = tokens[position]
            if word == "SIZE":
                words = statement()
                macro["size"] = (float(words[1]), float(words[3]))
            elif word == "ORIGIN":
                words = statement()
                macro["origin"] = (float(words[1]), float(words[2]))
            elif word == "PIN":
                name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                while tokens[position] != "END" or tokens[position + 1] != name:
                    if tokens[position] == "PORT":
                        position += 1
                        layer = None
                        while tokens[position] != "END":
                            words = statement()
                            if words[0] == "LAYER":
                                layer = words[1]
                            elif words[0] == "RECT":
                                numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                                x0, y0, x1, y1 = numbers
                                ox, oy = macro["origin"]
                                pin["shapes"].append((layer, (min(x0, x1) + ox, min(y0, y1) + oy,
                                                              max(x0, x1) + ox, max(y0, y1) + oy)))
                            elif words[0] in ("POLYGON", "PATH", "VIA"):
                                raise ViewError(f"{path}: pin {name} holds an unread {words[0]} shape")
                        position += 1
                    else:
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                position += 2
                macro["pins"][name] = pin
            elif word == "OBS":
                while tokens[position] != "END":
                    position += 1
                position += 1
            else:
                statement()
    except (IndexError, ValueError) as error:
        raise ViewError(f"{path}: cannot read MACRO {TOP} ({error})")
    if macro["size"] is None:
        raise ViewError(f"{path}: MACRO {TOP} has no SIZE")
    return macro


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_]\w*)\s*\((?P<arguments>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?P<end>[;\n])
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<values>(?:[^)"]|"[^"]*")*)\)\s*;
""", re.X)


def read_liberty(path):
    """Groups as {type, name, attributes, groups}, from the library down, and
    the simple attributes that end without a semicolon as (line, name)."""
    # Comments and line continuations are blanked in place, so that every
    # position still gives its line in the file.
    original = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), original, flags=re.S)
    text = text.replace("\\\n", "  ")
    root = {"type": None, "name": None, "attributes": {}, "groups": [], "unterminated": []}
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = original.count("\n", 0, position) + 1
            raise ViewError(f"{path}: unparsed text on line {line}")
        position = match.end()
        if match.group("open"):
            group = {"type": match.group("open"), "name": match.group("arguments").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
            if match.group("end") != ";":
                root["unterminated"].append((original.count("\n", 0, match.start()) + 1, match.group("simple")))
        else:
            stack[-1]["attributes"].setdefault(match.group("complex"), []).append(match.group("values"))
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def liberty_cell_pins(library, path):
    cells = [group for top in library["groups"] if top["type"] == "library"
             for group in top["groups"] if group["type"] == "cell" and group["name"] == TOP]
    if not cells:
        raise ViewError(f"{path} holds no cell {TOP}")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["type"] == "pin" else \
            [pin for pin in group["groups"] if pin["type"] == "pin"] if group["type"] == "bus" else []
        for pin in members:
            pins[pin["name"]] = pin
    return pins


def figures(timing, table):
    values = []
    for group in timing["groups"]:
        if group["type"] == table:
            for row in group["attributes"].get("values", []):
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", row)]
    return values


# =============================================================================
# Checks
# =============================================================================

def check_outline(macro, layout):
    x0, y0, x1, y1 = layout["die"]
    die = (x1 - x0, y1 - y0)
    print(f"{TOP}.lef  SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, "
          f"DEF die {die[0]:.3f} x {die[1]:.3f} um")
    if not close(macro["size"], die, SHAPE_TOLERANCE):
        fail(f"{TOP}.lef SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} differs from the "
             f"DEF die of {die[0]:.3f} x {die[1]:.3f}")


def check_pins(macro, layout, ports):
    dx, dy = layout["die"][:2]
    die = (0.0, 0.0) + macro["size"]
    lef = macro["pins"]
    signals = {name for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}

    missing = sorted(set(ports) - signals)
    fail_list(missing, lambda name: f"{TOP}.lef has no pin for port {name}")
    extra = sorted(signals - set(ports))
    fail_list(extra, lambda name: f"{TOP}.lef pin {name} is no port of {TOP}.v")
    unplaced = sorted(name for name in ports if name not in layout["pins"])
    fail_list(unplaced, lambda name: f"the DEF has no pin for port {name} of {TOP}.v")

    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    wrong = sorted(name for name in set(ports) & signals if lef[name]["direction"] != direction[ports[name]])
    fail_list(wrong, lambda name: f"{TOP}.lef pin {name} is {lef[name]['direction']}, "
                                  f"the netlist has {ports[name]}")

    moved = []
    matched = 0
    for name in sorted(set(ports) & signals & set(layout["pins"])):
        reference = [(layer, (x0 - dx, y0 - dy, x1 - dx, y1 - dy))
                     for layer, (x0, y0, x1, y1) in layout["pins"][name]]
        shapes = lef[name]["shapes"]
        unmatched = list(shapes)
        for layer, rect in reference:
            for candidate in unmatched:
                if candidate[0] == layer and close(candidate[1], rect, PIN_TOLERANCE):
                    unmatched.remove(candidate)
                    break
        if not reference or unmatched or len(shapes) != len(reference):
            moved.append((name, shapes, reference))
        else:
            matched += 1

    def describe(item):
        name, shapes, reference = item
        have = ", ".join(f"{layer} {microns(rect)}" for layer, rect in shapes) or "no shape"
        want = ", ".join(f"{layer} {microns(rect)}" for layer, rect in reference) or "no shape"
        return (f"{TOP}.lef pin {name} is on edge {pin_edges(shapes, die)} at {have}, "
                f"the DEF places it on edge {pin_edges(reference, die)} at {want}")

    fail_list(moved, describe)
    print(f"{TOP}.lef  {matched} of {len(ports)} ports on the DEF edge, layer and position")


def check_straps(macro, layout, strap_layer):
    dx, dy = layout["die"][:2]
    if not layout["supplies"]:
        fail("the DEF has no power or ground special net")
    for net, (use, straps) in sorted(layout["supplies"].items()):
        pin = macro["pins"].get(net)
        if pin is None:
            fail(f"{TOP}.lef has no pin for the supply {net}")
            continue
        if pin["use"] != use:
            fail(f"{TOP}.lef pin {net} has USE {pin['use']}, the DEF net is {use}")
        if not straps:
            fail(f"the DEF has no {strap_layer} strap on {net}")
        reference = sorted(tuple(round(value, 3) for value in (x0 - dx, y0 - dy, x1 - dx, y1 - dy))
                           for x0, y0, x1, y1 in straps)
        shapes = sorted(tuple(round(value, 3) for value in rect)
                        for layer, rect in pin["shapes"] if layer == strap_layer)
        others = sorted({layer for layer, _ in pin["shapes"] if layer != strap_layer})
        if others:
            fail(f"{TOP}.lef pin {net} has shapes on {', '.join(others)}, the DEF straps are on {strap_layer}")
        missing = [rect for rect in reference if not any(close(rect, shape, SHAPE_TOLERANCE) for shape in shapes)]
        extra = [shape for shape in shapes if not any(close(rect, shape, SHAPE_TOLERANCE) for rect in reference)]
        fail_list(missing, lambda rect: f"{TOP}.lef pin {net} lacks the {strap_layer} strap {microns(rect)}")
        fail_list(extra, lambda rect: f"{TOP}.lef pin {net} has an {strap_layer} shape {microns(rect)} "
                                      f"that the DEF does not route")
        if len(shapes) != len(reference):
            fail(f"{TOP}.lef pin {net} has {len(shapes)} {strap_layer} shapes, the DEF has {len(reference)} straps")
        print(f"{TOP}.lef  {net} {len(shapes)} {strap_layer} shapes, DEF {len(reference)} straps")


def check_same_abstract(macro, reference, reference_path):
    """Outline and every pin of the abstract against an earlier release's."""
    name = reference_path
    print(f"{TOP}.lef  {len(macro['pins'])} pins, {name} {len(reference['pins'])} pins")
    for key, label in (("size", "SIZE"), ("origin", "ORIGIN")):
        if not close(macro[key], reference[key], SHAPE_TOLERANCE):
            fail(f"{TOP}.lef {label} {microns(macro[key])} differs from {label} {microns(reference[key])} "
                 f"of {name}")

    missing = sorted(set(reference["pins"]) - set(macro["pins"]))
    fail_list(missing, lambda pin: f"{TOP}.lef has no pin {pin}, which {name} has")
    extra = sorted(set(macro["pins"]) - set(reference["pins"]))
    fail_list(extra, lambda pin: f"{TOP}.lef pin {pin} is not in {name}")

    def shapes(pin):
        return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in pin["shapes"])

    changed = []
    common = sorted(set(macro["pins"]) & set(reference["pins"]))
    for pin in common:
        new, old = macro["pins"][pin], reference["pins"][pin]
        for key in ("direction", "use"):
            if new[key] != old[key]:
                changed.append((pin, f"{TOP}.lef pin {pin} has {key.upper()} {new[key]}, {name} has {old[key]}"))
        new_shapes, old_shapes = shapes(new), shapes(old)
        if len(new_shapes) != len(old_shapes) or not all(
                a[0] == b[0] and close(a[1], b[1], SHAPE_TOLERANCE) for a, b in zip(new_shapes, old_shapes)):
            have = ", ".join(f"{layer} {microns(rect)}" for layer, rect in new_shapes[:3]) or "no shape"
            want = ", ".join(f"{layer} {microns(rect)}" for layer, rect in old_shapes[:3]) or "no shape"
            changed.append((pin, f"{TOP}.lef pin {pin} is at {have}, {name} has it at {want}"))
    fail_list(changed, lambda item: item[1])
    same = len(common) - len({pin for pin, _ in changed})
    print(f"{TOP}.lef  {same} of {len(reference['pins'])} pins as in {name}: direction, use, layer and shapes")


def read_sdc(path):
    """Clock source ports and ports held constant by case analysis."""
    text = read_text(path)
    clocks = set(re.findall(r"^\s*create_clock\b[^\n]*\[get_ports\s+\{?\s*(\w+(?:\[\d+\])?)", text, re.M))
    constants = set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?\s*(\w+(?:\[\d+\])?)",
                               text, re.M))
    if not clocks:
        raise ViewError(f"{path} creates no clock on a port")
    return clocks, constants


def sdc_mode(path):
    """Clock periods by name and case analysis values by port of one mode file."""
    text = read_text(path)
    periods = {}
    for match in re.finditer(r"^\s*create_clock\b([^\n]*)", text, re.M):
        line = match.group(1)
        name = re.search(r"-name\s+(\w+)", line)
        period = re.search(r"-period\s+([0-9.]+)", line)
        if not (name and period):
            raise ViewError(f"{path}: create_clock without -name and -period: {line.strip()}")
        periods[name.group(1)] = float(period.group(1))
    cases = dict((port, value) for value, port in re.findall(
        r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?\s*(\w+)", text, re.M))
    if not periods:
        raise ViewError(f"{path} creates no clock")
    return periods, cases


# At-speed capture runs both clocks at their functional periods, with the
# functional scan enable and the test mode and reset pins of launch and capture.
CAPTURE_CASES = {"scan_en": "0", "test_mode": "1", "rst_n": "1", "ring_rst_n": "1"}


def check_capture(functional, capture):
    func_periods, _ = functional
    capture_periods, cases = capture
    for clock in sorted(set(func_periods) | set(capture_periods)):
        want = func_periods.get(clock)
        have = capture_periods.get(clock)
        if want != have:
            fail(f"sdc/capture.sdc gives {clock} a period of {have}, sdc/func.sdc {want}")
        else:
            print(f"sdc/capture.sdc  {clock:<9} period {have:g} as in sdc/func.sdc")
    for port, value in CAPTURE_CASES.items():
        if cases.get(port) != value:
            fail(f"sdc/capture.sdc holds {port} at {cases.get(port, 'no value')}, at-speed capture needs {value}")
    if all(cases.get(port) == value for port, value in CAPTURE_CASES.items()):
        print("sdc/capture.sdc  " + ", ".join(f"{port} {value}" for port, value in CAPTURE_CASES.items()))


def check_liberty(view, pins, ports, clocks, constants):
    setup_hold = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)")
    launch = {"rising_edge", "falling_edge"}
    combinational = {"combinational", "combinational_rise", "combinational_fall"}

    missing = sorted(set(ports) - set(pins))
    fail_list(missing, lambda name: f"{view} has no pin for port {name}")

    # A combinational arc also times the input at its related pin.
    checked = {}
    sources = set()
    for name, pin in pins.items():
        arcs = []
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "").split()
            arcs.append((kind, related, timing))
            if kind in combinational:
                sources.update(related)
        checked[name] = arcs

    for clock in sorted(clocks):
        if clock not in pins:
            continue
        arcs = checked[clock]
        if pins[clock]["attributes"].get("clock") != "true":
            fail(f"{view} pin {clock} is not marked as a clock")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [value for arc_kind, _, timing in arcs if arc_kind == kind
                      for table in ("cell_rise", "cell_fall") for value in figures(timing, table)]
            if not values or min(values) <= 0:
                fail(f"{view} pin {clock} has no {kind} insertion delay")
            else:
                print(f"{view:<18} {clock:<9} {kind:<20} {min(values):8.1f} to {max(values):8.1f} ps")

    bare = []
    static = []
    for name in sorted(set(ports) & set(pins) - clocks):
        arcs = checked[name]
        if ports[name] == "input":
            timed = name in sources or any(
                setup_hold.fullmatch(kind) and set(related) & clocks for kind, related, _ in arcs)
        else:
            timed = any(kind in combinational or (kind in launch and set(related) & clocks)
                        for kind, related, _ in arcs)
        if timed:
            continue
        if name in constants:
            static.append(name)
        else:
            bare.append(name)
    fail_list(bare, lambda name: f"{view} pin {name} has no timing arc and no setup or hold to a clock")

    # A port held constant in the model's mode has no arc by design.
    if static:
        print(f"{view:<18} no arcs on {', '.join(static)}, held constant by case analysis")
    print(f"{view:<18} {len(set(ports) & set(pins) - clocks) - len(bare) - len(static)} ports timed, "
          f"{len(bare)} untimed")


def read_spef_nets(path):
    text = read_text(path)
    if not re.search(rf'^\*DESIGN\s+"?{TOP}"?\s*$', text, re.M):
        raise ViewError(f"{path} has no *DESIGN {TOP}")
    names = {}
    head = text.find("\n*NAME_MAP")
    if head >= 0:
        end = re.compile(r"^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)\b", re.M).search(text, head)
        names = dict(re.findall(r"^\*(\d+)\s+(\S+)", text[head:end.start() if end else len(text)], re.M))

    def name(token):
        if token.startswith("*"):
            if token[1:] not in names:
                raise ViewError(f"{path}: {token} is not in the name map")
            token = names[token[1:]]
        return token.replace("\\", "")

    nets = {name(token) for token in re.findall(r"^\*D_NET\s+(\S+)", text, re.M)}
    if not nets:
        raise ViewError(f"{path} has no *D_NET")
    instances = {name(token) for token in set(re.findall(r"^\*I\s+(\S+?):\S+", text, re.M))}
    return nets, instances


def check_parasitics(view, spef, pins, names, instances):
    nets, connected = spef
    # Single-pin nets and connections to constants carry no wire between pins,
    # so only nets of two or more pins need parasitics.
    wired = {net for net, count in pins.items() if count >= 2}
    missing = sorted(net for net in wired if not names[net] & nets)
    fail_list(missing, lambda net: f"{view} has no *D_NET for net {net} of {pins[net]} pins")
    known = set().union(*names.values())
    strange = sorted(nets - known)
    fail_list(strange, lambda net: f"{view} has a *D_NET {net} that {TOP}.v does not hold")
    foreign = sorted(connected - set(instances))
    fail_list(foreign, lambda name: f"{view} connects instance {name} that {TOP}.v does not hold")
    print(f"{view:<18} {len(wired) - len(missing)} of {len(wired)} nets of two or more pins have a *D_NET")


def check_instances(instances, layout):
    components = layout["components"]
    missing = sorted(name for name in instances if name not in components)
    fail_list(missing, lambda name: f"{TOP}.v instance {name} is not in the DEF")
    changed = sorted(name for name in instances if name in components and components[name] != instances[name])
    fail_list(changed, lambda name: f"{TOP}.v instance {name} is {instances[name]}, "
                                    f"the DEF has {components[name]}")
    print(f"{TOP}.v  {len(instances)} instances, DEF {len(components)} components "
          f"with fill and taps")


def check_gds(path, layout):
    try:
        import klayout.db
    except ImportError as error:
        raise ViewError(f"cannot read {path}: {error}")
    gds = klayout.db.Layout()
    try:
        gds.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in gds.top_cells()]
    if TOP not in tops:
        fail(f"{TOP}.gds has no top cell {TOP}, only {', '.join(tops) or 'none'}")
        return
    box = gds.cell(TOP).dbbox()
    extent = (box.left, box.bottom, box.right, box.top)
    print(f"{TOP}.gds  top cell {TOP}, extent {microns(extent)} um")
    if not close(extent, layout["die"], SHAPE_TOLERANCE):
        fail(f"{TOP}.gds extent {microns(extent)} differs from the DEF die {microns(layout['die'])}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the views")
    parser.add_argument("--sdc", required=True, help="constraints that the timing views were written with")
    parser.add_argument("--strap-layer", default="M9", help="layer of the supply pins")
    parser.add_argument("--same-abstract", metavar="LEF",
                        help="abstract of an earlier release, whose outline and pins must stay")
    args = parser.parse_args()

    # Presence
    for view in VIEWS:
        path = os.path.join(args.views, view)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        print(f"{view:<22} {size:>12} bytes")
        if size == 0:
            fail(f"{view} is missing or empty")
    if findings:
        finish()

    def path_of(name):
        return os.path.join(args.views, name)

    def attempt(step, *arguments):
        try:
            return step(*arguments)
        except ViewError as error:
            fail(str(error))
            return None

    # Netlist against the DEF
    layout = attempt(read_def, args.layout, args.strap_layer)
    netlist = attempt(read_netlist, path_of(f"{TOP}.v"))
    if layout is None or netlist is None:
        finish()
    ports, instances, pins, names = netlist
    print(f"{TOP}.v  {len(ports)} port bits, {len(pins)} nets")
    check_instances(instances, layout)

    # Abstract
    macro = attempt(read_lef, path_of(f"{TOP}.lef"))
    if macro:
        check_outline(macro, layout)
        check_pins(macro, layout, ports)
        check_straps(macro, layout, args.strap_layer)
    if args.same_abstract:
        reference = attempt(read_lef, args.same_abstract)
        if macro and reference:
            check_same_abstract(macro, reference, args.same_abstract)

    # Mode files
    functional = attempt(sdc_mode, path_of("sdc/func.sdc"))
    capture = attempt(sdc_mode, path_of("sdc/capture.sdc"))
    if functional and capture:
        check_capture(functional, capture)

    # Timing views
    sdc = attempt(read_sdc, args.sdc)
    for corner in ("ss", "ff"):
        name = f"{TOP}_{corner}.lib"
        library = attempt(read_liberty, path_of(name))
        if library:
            fail_list(library["unterminated"],
                      lambda item: f"{name} line {item[0]}: attribute {item[1]} has no semicolon")
        liberty = library and attempt(liberty_cell_pins, library, path_of(name))
        if liberty and sdc:
            check_liberty(name, liberty, ports, *sdc)

    # Parasitics and layout
    spef = attempt(read_spef_nets, path_of(f"{TOP}.spef"))
    if spef:
        check_parasitics(f"{TOP}.spef", spef, pins, names, instances)

    attempt(check_gds, path_of(f"{TOP}.gds"), layout)

    finish()


if __name__ == "__main__":
    main()
