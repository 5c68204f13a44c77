#!/usr/bin/env python3
# =============================================================================
# scan_table.py
# Scan chain table from the routed netlist
# =============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CHAINS    = 20
MAX_DEPTH = 64

SCAN_FLOP  = re.compile(r"SDF")
CLOCK_GATE = re.compile(r"ICG")
INVERTER   = re.compile(r"(CK)?INV")
BUFFER     = re.compile(r"BUF|HB\d")

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},.;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF pin directions
# -----------------------------------------------------------------------------

def read_directions(lef_dir):
    directions = defaultdict(dict)
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        raise NetlistError(f"no LEF found in {lef_dir}")
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "USE" \
                        and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(value != "endmodule" for _, value in statement):
        raise NetlistError("netlist ends inside a statement")


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.modules = 0
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            try:
                self.read_statement(statement)
            except (IndexError, ValueError):
                start = " ".join(value for _, value in statement[:4])
                raise NetlistError(f"unreadable statement starting '{start}'")
        if self.modules != 1:
            raise NetlistError(f"{path} holds {self.modules} modules, one flat module expected")

    def read_statement(self, statement):
        while statement and statement[0] == ("name", "endmodule"):
            statement = statement[1:]
        if not statement:
            return
        keyword = statement[0][1]
        if keyword == "module":
            self.modules += 1
        elif keyword in ("input", "output", "inout", "wire"):
            self.read_declaration(keyword, statement[1:])
        elif keyword == "assign":
            self.read_assign(statement[1:])
        else:
            self.read_instance(statement)

    def read_declaration(self, keyword, words):
        bits = None
        if words and words[0] == ("mark", "["):
            msb, lsb = int(words[1][1]), int(words[3][1])
            bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
            words = words[5:]
        for kind, name in words:
            if kind == "mark":
                continue
            if bits is not None:
                self.ranges[name] = bits
            if keyword != "wire":
                for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                    self.ports[net] = keyword

    # A connection as a list of bit nets, most significant first, with None
    # for a constant bit.
    def expression(self, words):
        nets = []
        position = 0
        while position < len(words):
            kind, value = words[position]
            if kind == "number":
                nets.append(None)
                position += 1
            elif kind in ("name", "escaped"):
                position += 1
                if position < len(words) and words[position] == ("mark", "["):
                    if words[position + 2] == ("mark", ":"):
                        msb, lsb = int(words[position + 1][1]), int(words[position + 3][1])
                        step = -1 if msb >= lsb else 1
                        nets += [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                        position += 5
                    else:
                        nets.append(f"{value}[{words[position + 1][1]}]")
                        position += 3
                elif value in self.ranges:
                    nets += [f"{value}[{bit}]" for bit in self.ranges[value]]
                else:
                    nets.append(value)
            elif value in "{},":
                position += 1
            else:
                raise NetlistError(f"unexpected '{value}' in a connection")
        return nets

    def read_assign(self, words):
        split = words.index(("mark", "="))
        left = self.expression(words[:split])
        right = self.expression(words[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if source is not None:
                self.aliases[target] = source

    def read_instance(self, words):
        if len(words) < 3 or words[2] != ("mark", "("):
            raise NetlistError(f"unreadable statement starting '{' '.join(v for _, v in words[:4])}'")
        master, name = words[0][1], words[1][1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ("mark", ","):
                position += 1
                continue
            if words[position] != ("mark", "."):
                raise NetlistError(f"instance {name}: connections must be by name")
            pin = words[position + 1][1]
            depth, end = 0, position + 2
            while True:
                if words[end] == ("mark", "("):
                    depth += 1
                elif words[end] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.expression(words[position + 3:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            position = end + 1
        self.instances[name] = (master, pins)


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)

        for net, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[self.root(net)].append(("PORT", net))
            elif direction == "output":
                self.loads[self.root(net)].append(("PORT", net))

        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise NetlistError(f"no LEF for cell {master} of {name}")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.root(net)
                direction = directions[master].get(pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                    self.outputs[name][pin] = net
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                    self.inputs[name][pin] = net

    def root(self, net):
        for _ in range(MAX_DEPTH):
            if net not in self.netlist.aliases:
                return net
            net = self.netlist.aliases[net]
        raise NetlistError(f"assign loop at {net}")

    def master(self, name):
        return self.netlist.instances[name][0]

    def is_repeater(self, name):
        master = self.master(name)
        return bool(INVERTER.match(master) or BUFFER.match(master))

    def is_inverter(self, name):
        return bool(INVERTER.match(self.master(name)))

    def is_scan_flop(self, name):
        return name in self.netlist.instances and bool(SCAN_FLOP.match(self.master(name)))

    def only(self, pins, name, kind):
        if len(pins) != 1:
            raise NetlistError(f"{name} ({self.master(name)}) has {len(pins)} connected {kind}s")
        return next(iter(pins.values()))


# The clock port behind a register, through buffers, inverters and clock
# gates, with the number of inversions on the way.
def trace_clock(graph, name):
    net = graph.inputs[name].get("CLK")
    inversions = 0
    for _ in range(MAX_DEPTH):
        if net is None:
            raise NetlistError(f"clock of {name} is not connected")
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"clock net {net} of {name} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst == "PORT":
            return pin, inversions
        if CLOCK_GATE.match(graph.master(inst)):
            net = graph.inputs[inst].get("CLK")
        elif graph.is_repeater(inst):
            inversions += graph.is_inverter(inst)
            net = graph.only(graph.inputs[inst], inst, "input")
        else:
            raise NetlistError(f"clock of {name} comes from {inst} ({graph.master(inst)}), not from a port")
    raise NetlistError(f"clock of {name} is deeper than {MAX_DEPTH} cells")


# Every scan input and scan output that a net reaches through buffers and
# inverters, with the inversions on the way.
def scan_sinks(graph, net, inversions=0, depth=0):
    if depth > MAX_DEPTH:
        raise NetlistError(f"repeater path from {net} deeper than {MAX_DEPTH} cells")
    found = []
    for inst, pin in graph.loads.get(net, []):
        if inst == "PORT":
            if pin.startswith("scan_out["):
                found.append((inst, pin, inversions))
        elif pin == "SI" and graph.is_scan_flop(inst):
            found.append((inst, pin, inversions))
        elif graph.is_repeater(inst):
            output = graph.only(graph.outputs[inst], inst, "output")
            found += scan_sinks(graph, output, inversions + graph.is_inverter(inst), depth + 1)
    return found


def trace_chain(graph, chain):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if graph.netlist.ports.get(start) != "input" or graph.netlist.ports.get(end) != "output":
        raise NetlistError(f"chain {chain} not found: {start} or {end} is not a port")
    net = graph.root(start)
    registers = []
    inversions = 0
    while True:
        sinks = scan_sinks(graph, net)
        place = f"after {registers[-1]}" if registers else f"at {start}"
        if not sinks:
            raise NetlistError(f"chain {chain} broken {place}: neither a scan input nor {end} follows")
        if len(sinks) > 1:
            names = ", ".join(inst if inst != "PORT" else pin for inst, pin, _ in sinks[:3])
            raise NetlistError(f"chain {chain} branches {place} into {names}")
        inst, pin, path_inversions = sinks[0]
        inversions += path_inversions
        if inst == "PORT":
            if pin != end:
                raise NetlistError(f"chain {chain} ends at {pin} instead of {end}")
            return registers, inversions
        if inst in registers:
            raise NetlistError(f"chain {chain} loops back to {inst}")
        registers.append(inst)
        outputs = graph.outputs[inst]
        net = outputs.get("QN", outputs.get("Q"))
        if net is None:
            raise NetlistError(f"chain {chain} broken at {inst}: its output is not connected")
        inversions += "QN" in outputs


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def read_chains(netlist_path, lef_dir):
    netlist = Netlist(netlist_path)
    graph = Graph(netlist, read_directions(lef_dir))

    rows = []
    owner = {}
    for chain in range(CHAINS):
        registers, inversions = trace_chain(graph, chain)
        if not registers:
            raise NetlistError(f"chain {chain} holds no register")
        for register in registers:
            if register in owner:
                raise NetlistError(f"{register} is on chains {owner[register]} and {chain}")
            owner[register] = chain
        clocks = set()
        for register in registers:
            port, clock_inversions = trace_clock(graph, register)
            if clock_inversions % 2:
                raise NetlistError(f"{register} on chain {chain} is clocked on the falling edge of {port}")
            clocks.add(port)
        if len(clocks) != 1:
            raise NetlistError(f"chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
        rows.append((chain, clocks.pop(), len(registers), inversions, registers[0], registers[-1]))

    scan_flops = [name for name in netlist.instances if graph.is_scan_flop(name)]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        raise NetlistError(f"{len(outside)} scan registers are on no chain, such as {outside[0]}")
    return rows


def write_table(rows, output, netlist_path, run):
    header = ["Chain", "Clock", "Length", "Output", "First register", "Last register"]
    cells = [[str(chain), f"``{clock}``", str(length), "inverted" if inversions % 2 else "direct",
              f"``{first}``", f"``{last}``"]
             for chain, clock, length, inversions, first, last in rows]
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [
        ".. Generated by scripts/scan_table.py (make scan-table) from the routed",
        f"   netlist of run {run} ({os.path.basename(netlist_path)}).",
        "   Regenerate it rather than edit it.",
        "",
        rule,
        line(header),
        rule,
        *(line(row) for row in cells),
        rule,
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run in runs/runs.rst")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    try:
        rows = read_chains(args.netlist, args.lef_dir)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan table: {error}")
        sys.exit(1)

    write_table(rows, args.output, args.netlist, args.run)
    for chain, clock, length, inversions, first, last in rows:
        print(f"CHAIN  {chain:2d}  {clock:8s}  length {length:4d}  "
              f"{'inverted' if inversions % 2 else 'direct  '}  {first} .. {last}")
    print(f"PASS scan table: {len(rows)} chains, {sum(row[2] for row in rows)} registers, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
