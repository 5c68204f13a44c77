#!/usr/bin/env python3
# =============================================================================
# overflow_edges.py  Global-route overflow beside the macro pin edges
# =============================================================================

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS   = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"]


# -----------------------------------------------------------------------------
# Macro pin edges
# -----------------------------------------------------------------------------
# The kit's SRAMs have every signal pin on their west edge, which MY turns
# to the east.
def read_sizes():
    sizes = {}
    for macro in MACROS:
        path = os.path.join(PLATFORM, "lef", macro + ".lef")
        if not os.path.exists(path):
            sys.exit(f"overflow_edges: {path} is missing")
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
        if not match:
            sys.exit(f"overflow_edges: {path} has no SIZE")
        sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def pin_edges(def_path, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    edges = []
    pattern = r"^\s*- (\S+) (" + "|".join(MACROS) + r") \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, macro, x, y, orient in re.findall(pattern, text, re.M):
        width, height = sizes[macro]
        x0, y0 = float(x) / units, float(y) / units
        if orient not in ("N", "FN"):
            sys.exit(f"overflow_edges: {name} is placed {orient}, only N and FN are read")
        edge_x = x0 if orient == "N" else x0 + width
        edges.append((name, edge_x, y0, y0 + height))
    if not edges:
        sys.exit(f"overflow_edges: {def_path} has no SRAM")
    return edges


# -----------------------------------------------------------------------------
# Congestion report
# -----------------------------------------------------------------------------
def read_report(path):
    text = open(path).read()
    entries = []
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if not comment or not box:
            sys.exit(f"overflow_edges: unread entry in {path}: {block[:80]!r}")
        entries.append((kind, int(comment.group(3)), tuple(float(v) for v in box.groups())))
    if text.strip() and not entries:
        sys.exit(f"overflow_edges: {path} holds no entry that could be read")
    return entries


def distance(box, edge):
    _, x, y0, y1 = edge
    dx = max(box[0] - x, x - box[2], 0.0)
    dy = max(box[1] - y1, y0 - box[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description="overflow of a global route by distance from macro pin edges")
    parser.add_argument("def_path")
    parser.add_argument("report")
    parser.add_argument("--max-tracks", type=int, default=9)
    parser.add_argument("--max-distance", type=float, default=2.0,
                        help="um from a pin edge that still counts as at the edge (the halo)")
    args = parser.parse_args()

    for path in (args.def_path, args.report):
        if not os.path.exists(path):
            sys.exit(f"overflow_edges: {path} is missing")
    edges = pin_edges(args.def_path, read_sizes())
    entries = read_report(args.report)

    total = 0
    away = 0
    print(f"{'kind':<24} {'tracks':>6} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7}  nearest pin edge")
    for kind, tracks, box in entries:
        nearest = min(edges, key=lambda edge: distance(box, edge))
        gap = distance(box, nearest)
        total += tracks
        if gap > args.max_distance:
            away += tracks
        print(f"{kind:<24} {tracks:6d} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f}  "
              f"{nearest[0]} at {gap:.2f} um")
    print(f"overflow {total} tracks on {len(entries)} gcell edges, {away} farther than "
          f"{args.max_distance} um from a macro pin edge")
    if total > args.max_tracks or away:
        print(f"OVERFLOW FAIL: at most {args.max_tracks} tracks, each at a macro pin edge")
        sys.exit(1)
    print("OVERFLOW PASS")


if __name__ == "__main__":
    main()
