#!/usr/bin/env python3
# =============================================================================
# pin_table.py
# Pin and supply strap tables of the block
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGES       = ["West", "East", "North", "South"]
SUPPLIES    = ["VDD", "VSS"]
STRAP_LAYER = "M9"

BUS_BIT = re.compile(r"^(?P<base>[^\[]+)\[(?P<bit>\d+)\]$")


class LayoutError(Exception):
    pass


def require(match, line, number, source):
    if not match:
        raise LayoutError(f"{source}:{number}: cannot parse: {line.strip()}")
    return match


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

LEF_SIZE  = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$")
LEF_PIN   = re.compile(r"^\s*PIN\s+(\S+)$")
LEF_END   = re.compile(r"^\s*END\s+(\S+)$")
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;$")
LEF_RECT  = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")
LEF_USE   = re.compile(r"^\s*USE\s+(\S+)\s*;$")
LEF_OTHER = re.compile(r"^\s*(DIRECTION\s+\S+\s*;|PORT|END)$")


def read_lef(path):
    die    = None
    pins   = {}
    straps = []
    name   = None
    layer  = None
    use    = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            if name is None:
                size = LEF_SIZE.match(line)
                if size:
                    die = (float(size.group(1)), float(size.group(2)))
                start = LEF_PIN.match(line)
                if start:
                    name, layer, use = start.group(1), None, None
                    pins[name] = []
                continue

            end = LEF_END.match(line)
            if end and end.group(1) == name:
                if use in ("POWER", "GROUND"):
                    del pins[name]
                name = None
                continue
            if LEF_OTHER.match(line):
                continue
            if LEF_USE.match(line):
                use = LEF_USE.match(line).group(1)
                continue
            if LEF_LAYER.match(line):
                layer = LEF_LAYER.match(line).group(1)
                continue

            rect = require(LEF_RECT.match(line), line, number, path)
            if layer is None:
                raise LayoutError(f"{path}:{number}: shape of {name} without a layer")
            box = tuple(float(value) for value in rect.groups())
            if use in ("POWER", "GROUND"):
                if layer == STRAP_LAYER:
                    straps.append((name, box))
            else:
                pins[name].append((layer, box))

    if die is None:
        raise LayoutError(f"{path}: no SIZE of the macro")
    if name is not None:
        raise LayoutError(f"{path}: pin {name} has no END")
    if not pins:
        raise LayoutError(f"{path}: no signal pin")
    return die, pins, straps


# -----------------------------------------------------------------------------
# DEF layout
# -----------------------------------------------------------------------------

DEF_UNITS   = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DEF_DIE     = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
DEF_SECTION = re.compile(r"^(PINS|SPECIALNETS)\s+(\d+)\s*;")
DEF_PIN     = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(?:\s+\+\s+SPECIAL)?"
                         r"\s+\+\s+DIRECTION\s+\S+\s+\+\s+USE\s+(\S+)\s*$")
DEF_PORT    = re.compile(r"^\s*\+\s+PORT\s*$")
DEF_LAYER   = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")
DEF_PLACE   = re.compile(r"^\s*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$")
DEF_NET     = re.compile(r"^\s*-\s+(\S+)\s+.*\+\s+USE\s+(POWER|GROUND)\s*$")
DEF_WIRE    = re.compile(r"^\s*(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)"
                         r"\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(?P<rest>.*?)\s*;?\s*$")
DEF_POINT   = re.compile(r"^\(\s*(\S+)\s+(\S+)\s*\)$")
DEF_VIA     = re.compile(r"^[A-Za-z_][\w]*$")


def orient(x, y, orientation):
    turns = {
        "N":  (x, y),   "S":  (-x, -y), "W":  (-y, x),  "E":  (y, -x),
        "FN": (-x, y),  "FS": (x, -y),  "FW": (y, x),   "FE": (-y, -x),
    }
    if orientation not in turns:
        raise LayoutError(f"unknown pin orientation {orientation}")
    return turns[orientation]


# Pins as written: shapes relative to the location, and the orientation
def parse_def(path):
    scale   = None
    die     = None
    pins    = {}
    straps  = []
    counts  = {}
    section = None

    name    = None
    supply  = False
    shapes  = []
    net     = None

    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if section is None:
                if DEF_UNITS.match(line):
                    scale = int(DEF_UNITS.match(line).group(1))
                elif DEF_DIE.match(line):
                    die = [int(value) for value in DEF_DIE.match(line).groups()]
                elif DEF_SECTION.match(line):
                    section = DEF_SECTION.match(line).group(1)
                    counts[section] = int(DEF_SECTION.match(line).group(2))
                continue

            if line.startswith(f"END {section}"):
                if name is not None:
                    raise LayoutError(f"{path}:{number}: pin {name} has no location")
                section = None
                continue

            # Pins
            if section == "PINS":
                start = DEF_PIN.match(line)
                if start:
                    if name is not None:
                        raise LayoutError(f"{path}:{number}: pin {name} has no location")
                    name   = start.group(1)
                    supply = start.group(2) in ("POWER", "GROUND")
                    shapes = []
                    continue
                if DEF_PORT.match(line):
                    continue
                layer = DEF_LAYER.match(line)
                if layer:
                    shapes.append((layer.group(1), [int(value) for value in layer.groups()[1:]]))
                    continue
                place = require(DEF_PLACE.match(line), line, number, path)
                if name is None or not shapes:
                    raise LayoutError(f"{path}:{number}: placement without a pin shape")
                location = (int(place.group(1)), int(place.group(2)))
                pins[name] = None if supply else (shapes, location, place.group(3))
                name = None
                continue

            # Supply straps
            start = DEF_NET.match(line)
            if start:
                net = start.group(1)
                continue
            wire = require(DEF_WIRE.match(line), line, number, path)
            if net is None:
                raise LayoutError(f"{path}:{number}: wire outside a net")
            layer_name, width, shape = wire.group(1), int(wire.group(2)), wire.group(3)
            rest = wire.group("rest")
            end_point = DEF_POINT.match(rest)
            if not end_point and not DEF_VIA.match(rest):
                raise LayoutError(f"{path}:{number}: cannot parse: {line.strip()}")
            if layer_name != STRAP_LAYER or shape != "STRIPE" or not end_point:
                continue
            x0, y0 = int(wire.group(4)), int(wire.group(5))
            x1 = x0 if end_point.group(1) == "*" else int(end_point.group(1))
            y1 = y0 if end_point.group(2) == "*" else int(end_point.group(2))
            half = width // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps.append((net, box))

    if scale is None or die is None or "PINS" not in counts:
        raise LayoutError(f"{path}: no UNITS, DIEAREA or PINS")
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no END")
    if len(pins) != counts.get("PINS"):
        raise LayoutError(f"{path}: {len(pins)} pins read, PINS gives {counts.get('PINS')}")
    return scale, die, pins, straps


def pin_boxes(shapes, location, orientation):
    boxes = []
    for layer_name, (x0, y0, x1, y1) in shapes:
        corners = [orient(x, y, orientation) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(location[0] + x for x, _ in corners)
        ys = sorted(location[1] + y for _, y in corners)
        boxes.append((layer_name, (xs[0], ys[0], xs[1], ys[1])))
    return boxes


def read_def(path):
    scale, die, pins, straps = parse_def(path)

    def microns(box):
        return tuple((value - offset) / scale for value, offset in zip(box, die[:2] * 2))

    signal_pins = {pin: [(layer_name, microns(box)) for layer_name, box in pin_boxes(*placement)]
                   for pin, placement in pins.items() if placement is not None}
    strap_boxes = [(net, microns(box)) for net, box in straps]
    size = ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)
    return size, signal_pins, strap_boxes


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def edge_of(box, die):
    x0, y0, x1, y1 = box
    width, height = die
    tolerance = 1e-6
    if x0 <= tolerance:
        return "West", (y0 + y1) / 2
    if x1 >= width - tolerance:
        return "East", (y0 + y1) / 2
    if y1 >= height - tolerance:
        return "North", (x0 + x1) / 2
    if y0 <= tolerance:
        return "South", (x0 + x1) / 2
    return None, None


def port_group(pin):
    bit = BUS_BIT.match(pin)
    return bit.group("base") if bit else pin


def pin_rows(die, pins):
    groups = defaultdict(list)
    for pin, boxes in pins.items():
        if not boxes:
            raise LayoutError(f"pin {pin} has no shape")
        for layer_name, box in boxes:
            edge, position = edge_of(box, die)
            if edge is None:
                raise LayoutError(f"pin {pin} does not touch the die edge")
            groups[(edge, port_group(pin), layer_name)].append(position)

    rows = []
    for (edge, group, layer_name), positions in groups.items():
        rows.append((EDGES.index(edge), min(positions), edge, group, layer_name,
                     len(positions), max(positions)))
    rows.sort()
    return [(edge, f"``{group}``", layer_name, str(count),
             f"{low:.3f}" if count == 1 else f"{low:.3f} to {high:.3f}")
            for _, low, edge, group, layer_name, count, high in rows]


def strap_rows(straps):
    rows = []
    for net in SUPPLIES:
        boxes = sorted(box for name, box in straps if name == net)
        if not boxes:
            raise LayoutError(f"no {STRAP_LAYER} strap of {net}")
        widths  = {round(x1 - x0, 3) for x0, _, x1, _ in boxes}
        centers = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
        spans   = {(y0, y1) for _, y0, _, y1 in boxes}
        if len(widths) != 1 or len(spans) != 1:
            raise LayoutError(f"{net} straps differ in width or span")
        pitches = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
        if len(pitches) == 1:
            pitch   = f"{pitches.pop():.2f}"
            columns = f"{centers[0]:.2f} to {centers[-1]:.2f}"
        else:
            pitch   = "varies"
            columns = ", ".join(f"{center:.2f}" for center in centers)
        (y0, y1), = spans
        rows.append((net, str(len(boxes)), f"{widths.pop():.2f}", pitch, columns,
                     f"{y0:.3f} to {y1:.3f}"))
    return rows


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF or abstract LEF of fluke_corr")
    arguments = parser.parse_args()

    try:
        if arguments.layout.endswith(".lef"):
            die, pins, straps = read_lef(arguments.layout)
        elif arguments.layout.endswith(".def"):
            die, pins, straps = read_def(arguments.layout)
        else:
            raise LayoutError(f"{arguments.layout}: neither .lef nor .def")
        pin_table   = rst_table(["Edge", "Port", "Layer", "Pins", "Position (um)"],
                                pin_rows(die, pins))
        strap_table = rst_table(["Net", "Straps", "Width (um)", "Pitch (um)",
                                 "Centers in x (um)", "Extent in y (um)"],
                                strap_rows(straps))
    except (LayoutError, OSError, ValueError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    print(f"Die {die[0]:.3f} x {die[1]:.3f} um, {len(pins)} signal pins\n")
    print(pin_table)
    print()
    print(strap_table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
