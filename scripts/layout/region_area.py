#!/usr/bin/env python3
# =============================================================================
# region_area.py  Cell area of each unit by floorplan region
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
        "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]

SHORT_NAMES = {"u_smp_mem": "smp", "u_spec_mem": "spec", "u_code_mem": "code",
               "u_ws_mem0": "ws0", "u_ws_mem1": "ws1", "u_acc_mem0": "acc0",
               "u_acc_mem1": "acc1", "u_acc_mem2": "acc2", "u_acc_mem3": "acc3"}


# -----------------------------------------------------------------------------
# Library and layout
# -----------------------------------------------------------------------------

def read_masters():
    masters = {}
    for name in LEFS:
        path = os.path.join(PLATFORM, "lef", name)
        if not os.path.exists(path):
            sys.exit(f"region_area: {path} is missing")
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif macro and words[:1] == ["CLASS"]:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path, masters):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(float(v) for v in match.groups()) for match in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        sys.exit(f"region_area: {path} has no rows")
    rows = [(x / units, y / units, count * step / units) for x, y, count, step in rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"region_area: {path} has no COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"region_area: no LEF size of {master}")
        if not place:
            sys.exit(f"region_area: {name} is not placed")
        width, height = masters[master]["size"]
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = {"master": master, "class": masters[master]["class"],
                                         "box": (x, y, x + width, y + height)}

    nets = defaultdict(list)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"region_area: {path} has no NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        for inst in re.findall(r"\( (\S+) \S+ \)", match.group(2)):
            if inst != "PIN":
                nets[match.group(1)].append(inst.replace("\\", ""))
    heights = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (core[0], core[1], core[2], core[3] + row_height)
    return core, cells, nets


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# A cell that synthesis named after its module belongs to that unit. Every
# other cell joins the unit that most of its net neighbours belong to,
# repeated until no cell changes.
def unit_of_name(name):
    match = re.match(r"(u_[a-z]+[0-9]*)[./]", name)
    if match:
        return match.group(1)
    if name.startswith("port_buffer"):
        return "ports"
    return None


def assign_units(cells, nets):
    neighbours = defaultdict(set)
    for members in nets.values():
        if len(members) > 40:
            continue
        for inst in members:
            neighbours[inst].update(members)
    unit = {}
    for name, cell in cells.items():
        if cell["class"].startswith("BLOCK") or cell["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if "ENDCAP" in cell["class"] or name.startswith("PHY_EDGE") or name.startswith("TAP_"):
            unit[name] = "taps"
        else:
            unit[name] = unit_of_name(name)
    for _ in range(20):
        changed = 0
        for name in cells:
            if name not in unit or unit_of_name(name) or unit[name] == "taps":
                continue
            votes = Counter(unit.get(other) for other in neighbours[name]
                            if other != name and unit.get(other) not in (None, "taps"))
            best = votes.most_common(1)[0][0] if votes else None
            if best and best != unit[name]:
                unit[name] = best
                changed += 1
        if not changed:
            break
    return {name: (value or "unassigned") for name, value in unit.items()}


# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The south row is cut at every macro edge, each macro shorter than the row
# gets the strip above it, and the north band is cut at the code store.
def regions(core, cells):
    macros = {}
    for name, cell in cells.items():
        if cell["class"].startswith("BLOCK"):
            owner = re.match(r"(u_[a-z0-9_]+)[./]u_ram$", name)
            macros[SHORT_NAMES.get(owner.group(1), owner.group(1)) if owner else name] = cell["box"]
    south = sorted((name, box) for name, box in macros.items() if abs(box[1] - core[1]) < 1.0)
    south.sort(key=lambda item: item[1][0])
    row_top = max(box[3] for _, box in south)
    boxes = []
    x = core[0]
    previous = "west edge"
    for name, box in south:
        if box[0] - x > 0.01:
            label = previous if previous == "west edge" else f"{previous} | {name}"
            boxes.append((label, (x, core[1], box[0], row_top)))
        if box[3] < row_top - 1.0:
            boxes.append((f"over {name}", (box[0], box[3], box[2], row_top)))
        x = box[2]
        previous = name
    boxes.append(("east edge", (x, core[1], core[2], row_top)))
    code = macros.get("code")
    if code:
        boxes.append(("north-west corner", (core[0], row_top, code[0], core[3])))
        boxes.append(("under code", (code[0], row_top, code[2], code[1])))
        boxes.append(("north band", (code[2], row_top, core[2], core[3])))
    else:
        boxes.append(("north band", (core[0], row_top, core[2], core[3])))
    return boxes, macros


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description="cell area of each unit by region")
    parser.add_argument("def_path", help="placed DEF")
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
    args = parser.parse_args()

    masters = read_masters()
    core, cells, nets = read_def(args.def_path, masters)
    units = assign_units(cells, nets)
    boxes, macros = regions(core, cells)
    blocked = [(b[0] - args.halo, b[1] - args.halo, b[2] + args.halo, b[3] + args.halo)
               for b in macros.values()]

    area = defaultdict(lambda: defaultdict(float))
    lost = 0.0
    for name, unit in units.items():
        box = cells[name]["box"]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        size = (box[2] - box[0]) * (box[3] - box[1])
        for label, region in boxes:
            if region[0] <= cx < region[2] and region[1] <= cy < region[3]:
                area[label][unit] += size
                break
        else:
            lost += size
    if lost > 0.5:
        sys.exit(f"region_area: {lost:.1f} um2 of cells lie in no region")

    names = sorted({unit for unit in units.values()}, key=lambda u: (u in ("taps", "unassigned"), u))
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(units)} cells")
    print(f"{'region':<20} {'x0':>6} {'x1':>6} {'width':>6} {'free':>7} {'cells':>7} {'dens':>5}  units (um2)")
    total = 0.0
    for label, region in boxes:
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, b) for b in blocked)
        cell_area = sum(area[label].values())
        total += cell_area
        density = cell_area / free if free > 0.5 else 0.0
        parts = ", ".join(f"{unit} {area[label][unit]:.0f}" for unit in names if area[label][unit] >= 0.5)
        print(f"{label:<20} {region[0]:6.1f} {region[2]:6.1f} {region[2] - region[0]:6.1f} "
              f"{max(free, 0):7.0f} {cell_area:7.0f} {density:5.2f}  {parts}")
    print(f"{'total':<20} {'':>6} {'':>6} {'':>6} {'':>7} {total:7.0f}")
    print("units: " + ", ".join(f"{unit} {sum(area[l][unit] for l, _ in boxes):.0f}" for unit in names))


if __name__ == "__main__":
    main()
