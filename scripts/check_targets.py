#!/usr/bin/env python3
# =============================================================================
# check_targets.py
# Floorplan and scan targets on a placed DEF
# =============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

ASPECT           = 1.6
ASPECT_TOLERANCE = 0.05
UTILIZATION      = 53.0
UTIL_TOLERANCE   = 3.0
HALO_UM          = 2.0
CHAINS           = 20
RING_CHAIN       = 19
CHAIN_SPREAD     = 4
TOP_SIGNAL_LAYER = 7
MACRO_ORIENTS    = {"N", "FN"}

# Narrow bank
NARROW_HEIGHT    = 140.13
NARROW_MAX_WIDTH = 190.5

PIN_SIDES = [
    (r"smp_",        "W"),
    (r"ft_in\[",     "W"),
    (r"ft_out\[",    "E"),
    (r"det_",        "N"),
    (r"ring_",       "N"),
    (r"clk$",        "N"),
    (r"rst_n$",      "N"),
    (r"scan_",       "S"),
    (r"test_mode$",  "S"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


# -----------------------------------------------------------------------------
# LEF sizes
# -----------------------------------------------------------------------------

def read_lef_sizes():
    sizes = {}
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
    if not lefs:
        sys.exit(f"check_targets: no LEF found under {PLATFORM}")
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    if not rows:
        sys.exit("check_targets: DEF has no rows")

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"check_targets: DEF has no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            head = re.match(r"- (\S+) (\S+)", entry)
            components[head.group(1)] = (head.group(2), None, None, None)
            continue
        name, master, x, y, orient = match.groups()
        components[name] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    supplies = set()
    for entry in section("PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies.add(name)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                      direction.group(1) if direction else None)

    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry).group(1)
        connections = entry.split("\n+", 1)[0].split(" + ", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return die, rows, components, pins, nets, supplies


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The height is held to release 1.0's to the DEF unit, so that the
# feedthrough wires between neighbouring banks stay straight.
def check_narrow_die(width, height):
    wrong = len(failures)
    if abs(height - NARROW_HEIGHT) > 1e-6:
        fail(f"die height {height:.3f} um, target {NARROW_HEIGHT} um")
    if width > NARROW_MAX_WIDTH + 1e-6:
        fail(f"die width {width:.3f} um, at most {NARROW_MAX_WIDTH} um")
    if width <= height:
        fail(f"die {width:.3f} x {height:.3f} um, long side must run east-west")
    if len(failures) == wrong:
        passed(f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2, long side east-west")


def check_outline(die, rows, components, sizes, routed, outline):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    if outline == "narrow":
        check_narrow_die(width, height)
    elif abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f}, target {ASPECT} long side east-west")
    else:
        passed(f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f}")

    core_x0 = min(r[0] for r in rows)
    core_x1 = max(r[2] for r in rows)
    core_y0 = min(r[1] for r in rows)
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
    core_y1 = max(r[1] for r in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    used = 0.0
    for master, x, _, _ in components.values():
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / core_area
    if outline == "narrow":
        stage = " after routing" if routed else ""
        print(f"note  utilization {utilization:.1f}% of a {core_area:.0f} um2 core{stage}, "
              f"no target for the narrow outline")
    elif routed:
        print(f"note  utilization {utilization:.1f}% of a {core_area:.0f} um2 core after routing, "
              f"judged on the placed design only")
    elif abs(utilization - UTILIZATION) > UTIL_TOLERANCE:
        fail(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core, target {UTILIZATION}%")
    else:
        passed(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core")


def macro_boxes(components, sizes):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith(("fakeram", "fakeregfile")):
            w, h = sizes[master]
            boxes[name] = (master, orient, (x, y, x + w, y + h))
    return boxes


def check_macros(components, sizes, die):
    boxes = macro_boxes(components, sizes)
    if len(boxes) != 9:
        fail(f"{len(boxes)} macros placed, 9 expected")
    for name, (master, orient, box) in sorted(boxes.items()):
        if orient not in MACRO_ORIENTS:
            fail(f"macro {name} in orientation {orient}, only R0 (N) or MY (FN) allowed")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"macro {name} outside the die")
    if all(o in MACRO_ORIENTS for _, o, _ in boxes.values()):
        passed(f"{len(boxes)} macros in R0 or MY")

    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if x is None or master.startswith(("fakeram", "fakeregfile")):
            continue
        w, h = sizes.get(master, (0, 0))
        for _, _, (mx0, my0, mx1, my1) in boxes.values():
            if (x < mx1 + HALO_UM - 1e-3 and x + w > mx0 - HALO_UM + 1e-3
                    and y < my1 + HALO_UM - 1e-3 and y + h > my0 - HALO_UM + 1e-3):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} within the {HALO_UM} um keep-out of a macro")
                break
    if intruders:
        fail(f"{intruders} cells inside macro keep-outs")
    else:
        passed(f"no cell within {HALO_UM} um of a macro")


def check_pins(pins, die, supplies):
    wrong = 0
    for name, (layer, place, _) in sorted(pins.items()):
        if name in supplies:
            continue
        if place is None:
            fail(f"pin {name} is not placed")
            wrong += 1
            continue
        x, y = place
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(distances, key=distances.get)
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            fail(f"pin {name} has no assigned side")
            wrong += 1
        elif side != expected:
            fail(f"pin {name} on the {side} edge, expected {expected}")
            wrong += 1
        if layer and int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            fail(f"pin {name} on {layer}, above M{TOP_SIGNAL_LAYER}")
            wrong += 1
    if not wrong:
        passed(f"{len(pins)} pins on their edges, on M{TOP_SIGNAL_LAYER} or below")


def check_layers(config_path):
    text = open(config_path).read()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*M(\d+)", text, re.M)
    if not top:
        fail(f"{config_path} sets no MAX_ROUTING_LAYER")
    elif int(top.group(1)) != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is M{top.group(1)}, signals must stay on M1 to M{TOP_SIGNAL_LAYER}")
    else:
        passed(f"signal routing limited to M{TOP_SIGNAL_LAYER}")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def check_chains(components, pins, nets):
    wrong = len(failures)
    sinks = defaultdict(list)
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pins.get(pin, (None, None, None))[2] == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    sinks[net].append((inst, pin))
            elif pin in ("QN", "Q", "Y", "GCLK"):
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            else:
                net = net_of.get((source[0], "A"))
        return None

    # The next scan flop or the chain's output, through repair buffers and inverters
    def next_hop(net, chain, depth=0):
        for inst, pin in sinks.get(net, []):
            if inst == "PIN" and pin == f"scan_out[{chain}]":
                return "end"
            if inst != "PIN" and pin == "SI" and components[inst][0].startswith("SDF"):
                return inst
        if depth > 8:
            return None
        for inst, pin in sinks.get(net, []):
            if inst != "PIN" and pin == "A" and components[inst][0].startswith(("BUF", "HB", "INV")):
                hop = next_hop(net_of.get((inst, "Y")), chain, depth + 1)
                if hop is not None:
                    return hop
        return None

    lengths = {}
    domains = {}
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            hop = next_hop(net, chain)
            if hop == "end":
                break
            if hop is None:
                net = None
                break
            flops.append(hop)
            net = net_of.get((hop, "QN"))
        if net is None or net in seen and hop != "end":
            fail(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        roots = {clock_root(flop) for flop in flops}
        lengths[chain] = len(flops)
        domains[chain] = roots
        if len(roots) != 1 or None in roots:
            fail(f"chain {chain} spans clock roots {sorted(str(r) for r in roots)}")
        if any("_sync" in flop and "stage1" in flop for flop in flops[-1:]):
            fail(f"chain {chain} ends on a synchronizer first stage ({flops[-1]})")

    if len(lengths) != CHAINS:
        fail(f"{len(lengths)} of {CHAINS} chains traced")
        return

    # domain of every chain by its index
    core_index = [c for c in range(CHAINS) if c != RING_CHAIN]
    for chain in range(CHAINS):
        expected = "ring_clk" if chain == RING_CHAIN else "clk"
        if domains[chain] != {expected}:
            found = ", ".join(sorted(str(r) for r in domains[chain]))
            fail(f"chain {chain} is clocked by {found}, expected {expected} "
                 f"(ring domain on chain {RING_CHAIN}, core on chains {core_index[0]} to {core_index[-1]})")
    core_lengths = [lengths[c] for c in core_index]
    if max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        fail(f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops, spread over {CHAIN_SPREAD}")

    scan_flops = sum(1 for master, *_ in components.values() if master.startswith("SDF"))
    plain_flops = [name for name, (master, *_) in components.items()
                   if master.startswith("DFF") and "_sync" not in name]
    if plain_flops:
        fail(f"{len(plain_flops)} flops outside the chains, e.g. {plain_flops[0]}")
    if sum(lengths.values()) != scan_flops:
        fail(f"chains hold {sum(lengths.values())} of {scan_flops} scan flops")
    if len(failures) == wrong:
        passed(f"{CHAINS} chains: ring chain {RING_CHAIN} of {lengths[RING_CHAIN]} flops, "
               f"core chains {core_index[0]} to {core_index[-1]} of {min(core_lengths)} to {max(core_lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="timing repair and hold buffers have grown the cells, so utilization is only reported")
    parser.add_argument("--outline", choices=["requirements", "narrow"], default="requirements",
                        help=f"narrow: die {NARROW_HEIGHT} um high and at most {NARROW_MAX_WIDTH} um wide, "
                             "utilization only reported")
    args = parser.parse_args()

    sizes = read_lef_sizes()
    die, rows, components, pins, nets, supplies = read_def(args.def_path)
    check_outline(die, rows, components, sizes, args.routed, args.outline)
    check_macros(components, sizes, die)
    check_pins(pins, die, supplies)
    check_layers(args.config)
    check_chains(components, pins, nets)

    if failures:
        print(f"TARGETS FAIL: {len(failures)} findings")
        sys.exit(1)
    print("TARGETS PASS")


if __name__ == "__main__":
    main()
