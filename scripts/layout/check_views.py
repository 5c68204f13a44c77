#!/usr/bin/env python3
# =============================================================================
# check_views.py  Hand-off views present and complete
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
    "slices/slices.tcl",
    "slices/slice_map.tcl",
]


def netlist_ports(path):
    text = open(path).read()
    match = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"check_views: {path} has no module {TOP}")
    ports = set()
    for _, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def lef_pins(path):
    text = open(path).read()
    match = re.search(rf"^MACRO {TOP}\b(.*?)^END {TOP}", text, re.M | re.S)
    if not match:
        return None
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1[ \t]*$", match.group(1), re.M | re.S):
        pins[name] = pin_shapes(body)
    return pins


# Rectangles on a layer inside the ports of one pin
def pin_shapes(body):
    shapes = 0
    for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", body, re.M | re.S):
        for layer in re.split(r"^\s*LAYER\s+\S+[^;]*;", port, flags=re.M)[1:]:
            shapes += len(re.findall(r"^\s*RECT\b[^;]*;", layer, re.M))
    return shapes


def liberty_pins(path):
    text = open(path).read()
    if not re.search(rf'cell\s*\(\s*"?{TOP}"?\s*\)', text):
        return None
    return set(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    args = parser.parse_args()

    failures = []
    for view in VIEWS:
        path = os.path.join(args.views, view)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        print(f"{view:<22} {size:>12} bytes")
        if size == 0:
            failures.append(f"{view} is missing or empty")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)

    ports = netlist_ports(os.path.join(args.views, f"{TOP}.v"))
    print(f"{TOP}.v has {len(ports)} port bits")
    lef = lef_pins(os.path.join(args.views, f"{TOP}.lef"))
    views = {f"{TOP}.lef": None if lef is None else set(lef)}
    for view in (f"{TOP}_ss.lib", f"{TOP}_ff.lib"):
        views[view] = liberty_pins(os.path.join(args.views, view))
    for view, pins in views.items():
        if pins is None:
            failures.append(f"{view} holds no {TOP}")
            continue
        missing = sorted(ports - pins)
        print(f"{view:<22} {len(pins & ports):>5} of {len(ports)} ports")
        if missing:
            failures.append(f"{view} lacks {len(missing)} ports, such as {', '.join(missing[:5])}")

    shapeless = sorted(name for name, shapes in (lef or {}).items() if not shapes)
    if shapeless:
        failures.append(f"{TOP}.lef has {len(shapeless)} pins without a PORT shape, "
                        f"such as {', '.join(shapeless[:5])}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("views PASS")


if __name__ == "__main__":
    main()
