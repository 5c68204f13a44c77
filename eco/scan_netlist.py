#!/usr/bin/env python3
# ==============================================================================
# scan_netlist.py  Target netlist of the ECO with its scan chains
# ==============================================================================
"""Writes the netlist that the routed release 1.0 layout is changed to.

The patched RTL is synthesized without scan. Every register that release 1.0
already has keeps its scan cell and its place in its chain, and each new
register becomes a scan cell in a group of its strip's chain, inserted where
the chain turns back south near the north edge. The placement plan gives each
group its spot in the north band.

With --lengths the script only traces the chains of a routed netlist and
prints their lengths in the form of the placement log.
"""

import argparse
import pathlib
import re
import sys

CORE_CHAINS  = 19
RING_CHAIN   = 19
NEW_MASTER   = "SDFHx1_ASAP7_75t_R"
NORTH_BAND_Y = 115.0
OUTPUT_PINS  = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}

# Release 1.1 registers in the order of their wanted place from west to east:
# read data next to the register file, the threshold between it and the
# peak search, the flags at the peak search.
NEW_ORDER = [r"u_regs\.read_data\[(\d+)\]", r"u_regs\.threshold\[(\d+)\]",
             r"u_peak\.search_end_q", r"u_peak\.compare_end_q",
             r"u_peak\.high_above_q\[(\d+)\]", r"u_peak\.high_equal_q\[(\d+)\]",
             r"u_peak\.low_above_q\[(\d+)\]", r"u_peak\.above_q\[(\d+)\]"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[().,;=\[\]:{}]|\S")


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.header = []
        self.cells = {}
        self.order = []
        self.assigns = {}
        for statement in self._statements(text):
            self._read(statement)

    @staticmethod
    def _statements(text):
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                yield statement
                statement = []

    def _read(self, tokens):
        head = tokens[0]
        if head in ("module", "input", "output", "wire", "inout"):
            self.header.append(tokens)
            return
        if head == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                return
            head = tokens[0]
        if head == "assign":
            equal = tokens.index("=")
            self.assigns[self._net(tokens[1:equal])] = self._net(tokens[equal + 1:-1])
            return
        master = head
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = " ".join(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.cells[name] = (master, pins)
        self.order.append(name)

    @staticmethod
    def _net(tokens):
        return clean("".join(tokens)) if tokens else ""


def is_register(master):
    return master.startswith(("SDFH", "DFFHQN"))


def def_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def drivers(netlist):
    driven = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driven[clean(net.strip())] = name
    for port, net in netlist.assigns.items():
        driven[port] = ("assign", net)
    return driven


def source(netlist, driven, net):
    """Register or scan input that a scan net comes from, through buffers."""
    while True:
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return ("port", int(match.group(1)))
        driver = driven.get(net)
        if driver is None:
            sys.exit(f"FAIL scan netlist: net {net} has no driver")
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        master, pins = netlist.cells[driver]
        if is_register(master):
            return ("register", driver)
        if not master.startswith(("BUF", "HB", "INV")) or "A" not in pins:
            sys.exit(f"FAIL scan netlist: {driver} ({master}) on a scan path")
        net = clean(pins["A"].strip())


def chains(netlist):
    driven = drivers(netlist)
    first = {}
    following = {}
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith("SDFH"):
            continue
        kind, value = source(netlist, driven, clean(pins["SI"].strip()))
        if kind == "port":
            first[value] = name
        else:
            following[value] = name
    result = {}
    for chain, name in sorted(first.items()):
        order = [name]
        while order[-1] in following:
            order.append(following[order[-1]])
        result[chain] = order
    for chain in range(CORE_CHAINS + 1):
        port = f"scan_out[{chain}]"
        if chain not in result:
            sys.exit(f"FAIL scan netlist: chain {chain} has no first register")
        kind, value = source(netlist, driven, port)
        if kind != "register" or value != result[chain][-1]:
            sys.exit(f"FAIL scan netlist: chain {chain} does not end at {port}")
    return result


# ------------------------------------------------------------------------------
# Plan of the new registers
# ------------------------------------------------------------------------------

def new_registers(synth, routed):
    added = [name for name, (master, _) in synth.cells.items()
             if is_register(master) and name not in routed.cells]

    def key(name):
        for rank, pattern in enumerate(NEW_ORDER):
            match = re.match(pattern, name)
            if match:
                return (rank, int(match.group(1)) if match.groups() else 0)
        sys.exit(f"FAIL scan netlist: new register {name} has no planned place")

    return sorted(added, key=key)


def shares(lengths, count):
    """Registers for each core chain, so that the lengths end within one."""
    total = sum(lengths) + count
    low = total // len(lengths)
    extra = total - low * len(lengths)
    targets = [low] * len(lengths)
    # The longer targets go to the middle strips, nearer the peak search.
    middle = sorted(range(len(lengths)), key=lambda chain: abs(chain - (len(lengths) - 1) / 2))
    for chain in middle[:extra]:
        targets[chain] += 1
    result = [target - length for target, length in zip(targets, lengths)]
    if min(result) < 0:
        sys.exit("FAIL scan netlist: a chain is already longer than its target")
    return result


def turn(order, places):
    """Index after which a chain is cut, where it turns back south."""
    best = 0
    for index in range(len(order) - 1):
        here = places[order[index]][1] + places[order[index + 1]][1]
        if here > places[order[best]][1] + places[order[best + 1]][1]:
            best = index
    return best


# ------------------------------------------------------------------------------
# Target netlist
# ------------------------------------------------------------------------------

def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def write_netlist(path, synth, routed, plan_chains):
    previous = {}
    last = {}
    for chain, order in plan_chains.items():
        previous[order[0]] = f"scan_in[{chain}]"
        for before, after in zip(order, order[1:]):
            previous[after] = before
        last[chain] = order[-1]

    # Buffers that drive the scan outputs from constants in the synthesized
    # netlist, and the ties left without loads, give way to the chain ends.
    dropped = {name for name, (master, pins) in synth.cells.items()
               if re.fullmatch(r"scan_out\[\d+\]", pins.get("Y", "").strip())}
    loaded = set()
    for name, (master, pins) in synth.cells.items():
        if name not in dropped:
            loaded.update(clean(net.strip()) for pin, net in pins.items() if pin not in OUTPUT_PINS)
    for name, (master, pins) in synth.cells.items():
        if master.startswith("TIE") and not any(clean(net.strip()) in loaded for net in pins.values()):
            dropped.add(name)

    lines = [" ".join(tokens).replace(" ;", ";") for tokens in synth.header]
    body = []
    for name in synth.order:
        if name in dropped:
            continue
        master, pins = synth.cells[name]
        pins = dict(pins)
        if is_register(master) and name in routed.cells and not routed.cells[name][0].startswith("SDFH"):
            master = routed.cells[name][0]
        elif is_register(master):
            master = routed.cells[name][0] if name in routed.cells else NEW_MASTER
            source_name = previous.get(name)
            if source_name is None:
                sys.exit(f"FAIL scan netlist: register {name} is in no chain")
            pins["SE"] = "scan_en"
            pins["SI"] = source_name if source_name.startswith("scan_in") else synth.cells[source_name][1]["QN"]
            pins["SI"] = pins["SI"].strip()
        elif re.fullmatch(r"_\d+_", name):
            name = "eco" + name
        connections = ", ".join(f".{pin}({net} )" for pin, net in pins.items())
        body.append(f"  {master} {escape(name)} ({connections});")
    for chain in sorted(last):
        body.append(f"  assign scan_out[{chain}] = {synth.cells[last[chain]][1]['QN'].strip()} ;")
    pathlib.Path(path).write_text("\n".join(lines) + "\n" + "\n".join(body) + "\nendmodule\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, type=pathlib.Path)
    parser.add_argument("--synth", type=pathlib.Path)
    parser.add_argument("--def", dest="layout", type=pathlib.Path)
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("--plan", type=pathlib.Path)
    parser.add_argument("--lengths", action="store_true")
    args = parser.parse_args()

    routed = Netlist(args.routed)
    routed_chains = chains(routed)
    if args.lengths:
        for chain, order in sorted(routed_chains.items()):
            print(f"Scan chain {chain}: {len(order)} registers")
        return

    synth = Netlist(args.synth)
    places = def_places(args.layout)
    added = new_registers(synth, routed)
    counts = shares([len(routed_chains[chain]) for chain in range(CORE_CHAINS)], len(added))

    plan_chains = {RING_CHAIN: routed_chains[RING_CHAIN]}
    placements = []
    cursor = 0
    for chain in range(CORE_CHAINS):
        order = routed_chains[chain]
        group = added[cursor:cursor + counts[chain]]
        cursor += counts[chain]
        cut = turn(order, places)
        plan_chains[chain] = order[:cut + 1] + group + order[cut + 1:]
        xs = [places[name][0] for name in order]
        low, high = sorted(xs)[len(xs) // 20], sorted(xs)[-len(xs) // 20 - 1]
        turn_x = (places[order[cut]][0] + places[order[cut + 1]][0]) / 2
        turn_y = (places[order[cut]][1] + places[order[cut + 1]][1]) / 2
        x = min(max(turn_x, low), high)
        y = max(turn_y, NORTH_BAND_Y)
        for name in group:
            placements.append((name, chain, x, y, low, high))
        print(f"chain {chain:2d}: {len(order)} + {len(group)} at ({x:.1f}, {y:.1f}) after {order[cut]}")

    write_netlist(args.output, synth, routed, plan_chains)
    with open(args.plan, "w") as plan:
        plan.write("# new scan registers: name chain x y strip_west strip_east (um)\n")
        for name, chain, x, y, low, high in placements:
            plan.write(f"{{{name}}} {chain} {x:.3f} {y:.3f} {low:.3f} {high:.3f}\n")


if __name__ == "__main__":
    main()
