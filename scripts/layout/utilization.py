#!/usr/bin/env python3
# =============================================================================
# utilization.py  Cell and macro utilization of the core
# =============================================================================

import argparse
import glob
import os
import re
import sys

TARGET_PCT    = 53.0
TOLERANCE_PCT = 1.0

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
        "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

def read_masters():
    masters = {}
    site_height = None
    for name in LEFS:
        macro = None
        site = False
        with open(os.path.join(PLATFORM, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1] if words[0] == "MACRO" else None
                    site = words[0] == "SITE"
                elif words[:1] == ["CLASS"] and macro:
                    masters.setdefault(macro, {})["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["SIZE"] and len(words) >= 4:
                    if macro:
                        masters.setdefault(macro, {})["area"] = float(words[1]) * float(words[3])
                    elif site:
                        site_height = float(words[3])
    return masters, site_height


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def measure(path, masters, site_height):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    rows = [tuple(float(v) for v in match.groups()) for match in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        sys.exit(f"utilization: {path} has no rows")
    x0 = min(x for x, _, _, _ in rows) / units
    x1 = max(x + count * step for x, _, count, step in rows) / units
    y0 = min(y for _, y, _, _ in rows) / units
    y1 = max(y for _, y, _, _ in rows) / units + site_height
    core = (x0, y0, x1, y1)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        if master not in masters:
            sys.exit(f"utilization: no LEF view of {master}")
        kind = masters[master].get("class", "")
        if kind == "CORE SPACER":
            continue
        if kind.startswith("BLOCK"):
            areas["macros"] += masters[master]["area"]
        elif kind == "CORE WELLTAP":
            areas["taps"] += masters[master]["area"]
        else:
            areas["cells"] += masters[master]["area"]

    core_area = (x1 - x0) * (y1 - y0)
    percent = 100.0 * sum(areas.values()) / core_area
    return core, core_area, areas, percent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="DEF of the floorplan")
    parser.add_argument("routed", nargs="?", help="DEF of the routed design")
    parser.add_argument("--report-only", action="store_true",
                        help="report the utilization without the requirements' target (narrow outline)")
    args = parser.parse_args()

    masters, site_height = read_masters()
    stages = [("floorplan", args.floorplan)] + ([("routed", args.routed)] if args.routed else [])
    results = {stage: measure(path, masters, site_height) for stage, path in stages}

    print(f"{'stage':<10} {'core_um2':>9} {'cells_um2':>9} {'taps_um2':>9} "
          f"{'macros_um2':>10} {'util_pct':>8}")
    for stage, (_, core_area, areas, percent) in results.items():
        print(f"{stage:<10} {core_area:9.0f} {areas['cells']:9.0f} {areas['taps']:9.0f} "
              f"{areas['macros']:10.0f} {percent:8.1f}")

    # The core is sized at the floorplan, so the target binds there. The
    # routed figure only shows the growth from the tree, repair and hold
    # buffers, and must be measured on the same core.
    failures = []
    core, _, _, percent = results["floorplan"]
    if args.report_only:
        print(f"note  floorplan utilization {percent:.1f}%, no target for this outline")
    elif abs(percent - TARGET_PCT) > TOLERANCE_PCT:
        failures.append(f"floorplan utilization {percent:.1f}%, target {TARGET_PCT} +- {TOLERANCE_PCT}%")
    if "routed" in results:
        routed_core, _, _, routed_percent = results["routed"]
        print(f"growth from floorplan to routed: {routed_percent - percent:+.1f} points")
        if any(abs(a - b) > 1e-3 for a, b in zip(core, routed_core)):
            failures.append("the routed core differs from the floorplan's")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("utilization PASS")


if __name__ == "__main__":
    main()
