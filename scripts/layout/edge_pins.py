#!/usr/bin/env python3
# =============================================================================
# edge_pins.py  West and east pins held to a reference layout
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from pin_table import LayoutError, edge_of, parse_def, pin_boxes

SIDES = ("West", "East")


def read_layout(path):
    scale, die, pins, _ = parse_def(path)
    signal = {name: placement for name, placement in pins.items() if placement is not None}
    return scale, die, signal


# Edge pins by their geometry: a pin is a west or east pin when one of its
# shapes touches that side of the die.
def side_pins(die, pins):
    size = (die[2] - die[0], die[3] - die[1])
    sides = {side: set() for side in SIDES}
    for name, placement in pins.items():
        for _, (x0, y0, x1, y1) in pin_boxes(*placement):
            edge, _ = edge_of((x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]), size)
            if edge in sides:
                sides[edge].add(name)
    return sides


# Shapes turned by the orientation, relative to the location
def shapes_of(placement):
    shapes, _, orientation = placement
    return sorted((layer, tuple(box)) for layer, box in pin_boxes(shapes, (0, 0), orientation))


def describe(shapes, scale):
    return ", ".join(f"{layer} ({' '.join(f'{value / scale:.3f}' for value in box)})"
                     for layer, box in shapes)


def compare(reference, checked, shift, scale):
    if checked is None:
        return ["missing"]

    findings = []
    reference_shapes, checked_shapes = shapes_of(reference), shapes_of(checked)
    reference_layers = [layer for layer, _ in reference_shapes]
    checked_layers = [layer for layer, _ in checked_shapes]
    if checked_layers != reference_layers:
        findings.append(f"layer {' '.join(checked_layers)}, reference {' '.join(reference_layers)}")
    elif checked_shapes != reference_shapes:
        findings.append(f"shape {describe(checked_shapes, scale)}, "
                        f"reference {describe(reference_shapes, scale)}")

    (reference_x, reference_y), (x, y) = reference[1], checked[1]
    if y != reference_y:
        findings.append(f"y {y / scale:.3f} um, reference {reference_y / scale:.3f} um")
    if x != reference_x + shift:
        findings.append(f"x {x / scale:.3f} um, expected {(reference_x + shift) / scale:.3f} um")
    return findings


def main():
    parser = argparse.ArgumentParser(description="West and east pins held to a reference layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF to check")
    parser.add_argument("--reference", required=True, help="release 1.0's routed DEF")
    arguments = parser.parse_args()

    try:
        scale, reference_die, reference_pins = read_layout(arguments.reference)
        checked_scale, die, pins = read_layout(arguments.def_path)
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL  edge pins: {error}")
        return 1
    if checked_scale != scale:
        print(f"FAIL  edge pins: {checked_scale} database units per micron, reference {scale}")
        return 1

    reference_sides = side_pins(reference_die, reference_pins)
    checked_sides = side_pins(die, pins)
    for side in SIDES:
        if not reference_sides[side]:
            print(f"FAIL  edge pins: the reference has no pin on the {side.lower()} edge")
            return 1

    # East pins follow the east edge
    shifts = {"West": 0, "East": die[2] - reference_die[2]}

    failed = 0
    for side in SIDES:
        for name in sorted(reference_sides[side]):
            findings = compare(reference_pins[name], pins.get(name), shifts[side], scale)
            if findings:
                failed += 1
                print(f"FAIL  {side.lower()} pin {name}: {'; '.join(findings)}")
        for name in sorted(checked_sides[side] - reference_sides[side]):
            failed += 1
            print(f"FAIL  {side.lower()} pin {name}: not on the reference's {side.lower()} edge")

    width = (die[2] - die[0]) / scale
    reference_width = (reference_die[2] - reference_die[0]) / scale
    print(f"note  {len(reference_sides['West'])} west and {len(reference_sides['East'])} east pins compared")
    print(f"note  die {width:.3f} um wide, reference {reference_width:.3f} um, "
          f"east pins shifted by {shifts['East'] / scale:+.3f} um")
    if failed:
        print(f"EDGE PINS FAIL: {failed} {'pin' if failed == 1 else 'pins'}")
        return 1
    print("EDGE PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
