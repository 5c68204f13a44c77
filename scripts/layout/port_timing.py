#!/usr/bin/env python3
# =============================================================================
# port_timing.py  Port timing tables from the Liberty views
# =============================================================================

import argparse
import os
import re
import sys

TOP     = "fluke_corr"
CORNERS = ["SS", "FF"]
CLOCKS  = ["clk", "ring_clk"]

# Load for clock-to-output and combinational delays, in fF
LOAD = 5.0

# Periods and uncertainties in ps
CORE_PERIOD       = 1000.0
RING_PERIOD       = 10000.0
SHIFT_PERIOD      = 10000.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY  = 8.0

# Width of the port column before it wraps
LABEL_WIDTH = 30

INPUT_ROWS = [
    ("smp_tdata",),
    ("smp_tvalid", "smp_tlast", "smp_tid"),
    ("det_tready",),
    ("ft_in",),
    ("ring_in_data", "ring_in_valid"),
    ("scan_in[18:0]",),
    ("scan_in[19]",),
]

OUTPUT_ROWS = [
    ("smp_tready",),
    ("det_tdata", "det_tvalid"),
    ("ft_out",),
    ("ring_out_data", "ring_out_valid"),
    ("scan_out[18:0]",),
    ("scan_out[19]",),
]

COMBINATIONAL_ROWS = [
    (("smp_tid",), ("smp_tready",)),
    (("rst_n",), ("smp_tready", "det_tvalid")),
]

BANK_PATHS = [
    ("``ft_out``", ("ft_out",), "``ft_in``", ("ft_in",), CORE_PERIOD),
    ("``ring_out``", ("ring_out_data", "ring_out_valid"),
     "``ring_in``", ("ring_in_data", "ring_in_valid"), RING_PERIOD),
    ("``scan_out[18:0]``", ("scan_out[18:0]",), "``scan_in[18:0]``", ("scan_in[18:0]",), SHIFT_PERIOD),
    ("``scan_out[19]``", ("scan_out[19]",), "``scan_in[19]``", ("scan_in[19]",), SHIFT_PERIOD),
]

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind       = kind
        self.args       = args
        self.line       = line
        self.attributes = {}
        self.groups     = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot parse: {text[position:position + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind in ("symbol", "word"):
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    with open(path, encoding="ascii") as handle:
        text = handle.read()
    tokens = tokenize(text, path)

    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def token(offset):
        if index + offset >= len(tokens):
            raise LibertyError(f"{path}: ends inside group {stack[-1].kind} of line {stack[-1].line}")
        return tokens[index + offset]

    def fail(line, message):
        raise LibertyError(f"{path}:{line}: {message}")

    while index < len(tokens):
        kind, name, line = tokens[index]

        # Group end
        if kind == "}":
            if len(stack) == 1:
                fail(line, "closing brace without a group")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            fail(line, f"expected a name, found {name!r}")

        # Simple attribute
        if token(1)[0] == ":":
            value_kind, value, _ = token(2)
            if value_kind != "word":
                fail(line, f"attribute {name} has no value")
            index += 3
            # The timing model writer leaves out the semicolon after the
            # cell area, so a line end also closes a simple attribute.
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            elif index < len(tokens) and tokens[index][2] == line:
                fail(line, f"expected ';' after attribute {name}")
            stack[-1].attributes[name] = value
            continue

        if token(1)[0] != "(":
            fail(line, f"expected ':' or '(' after {name}")

        # Arguments
        args = []
        index += 2
        while token(0)[0] != ")":
            if token(0)[0] != "word":
                fail(token(0)[2], f"bad argument {token(0)[1]!r} of {name}")
            args.append(token(0)[1])
            index += 1
            if token(0)[0] == ",":
                index += 1
            elif token(0)[0] != ")":
                fail(token(0)[2], f"expected ',' or ')' in {name}")
        index += 1

        # Group start or complex attribute
        if index < len(tokens) and tokens[index][0] == "{":
            group = Group(name, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        elif index < len(tokens) and tokens[index][0] == ";":
            stack[-1].attributes[name] = args
            index += 1
        else:
            fail(line, f"expected '{{' or ';' after {name}(...)")

    if len(stack) > 1:
        raise LibertyError(f"{path}: group {stack[-1].kind} of line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise LibertyError(f"{path}: expected one library group")
    return libraries[0]


# -----------------------------------------------------------------------------
# Timing arcs
# -----------------------------------------------------------------------------

class Table:
    def __init__(self, group, templates, time_scale, load_scale, path):
        where = f"{path}:{group.line}"
        template = group.args[0] if group.args else "scalar"
        values = group.attributes.get("values")
        if not isinstance(values, list) or len(values) != 1:
            raise LibertyError(f"{where}: {group.kind} needs one row of values")
        index = group.attributes.get("index_1", templates.get(template, {}).get("index_1"))
        if "index_2" in group.attributes or "index_2" in templates.get(template, {}):
            raise LibertyError(f"{where}: {group.kind} has two indices, which are not read")
        try:
            self.values = [float(value) * time_scale for value in values[0].split(",")]
            self.index = None if index is None else [float(value) * load_scale for value in index[0].split(",")]
        except ValueError:
            raise LibertyError(f"{where}: {group.kind} holds a value that is not a number")
        self.variable = templates.get(template, {}).get("variable_1")
        self.where = where
        if self.index is None and len(self.values) != 1:
            raise LibertyError(f"{where}: {group.kind} has {len(self.values)} values and no index")
        if self.index is not None and len(self.index) != len(self.values):
            raise LibertyError(f"{where}: {group.kind} index and values differ in length")

    def scalar(self):
        if self.index is not None:
            raise LibertyError(f"{self.where}: expected a scalar table")
        return self.values[0]

    def at_load(self, load):
        if self.index is None:
            return self.values[0]
        if self.variable != "total_output_net_capacitance":
            raise LibertyError(f"{self.where}: table is indexed by {self.variable}, not by the load")
        for low, high, first, second in zip(self.index, self.index[1:], self.values, self.values[1:]):
            if low <= load <= high:
                return first + (second - first) * (load - low) / (high - low)
        raise LibertyError(f"{self.where}: load {load} fF lies outside the table")


class Arc:
    def __init__(self, group, templates, time_scale, load_scale, path):
        self.type = group.attributes.get("timing_type", "combinational")
        self.related = group.attributes.get("related_pin")
        self.tables = {table.kind: Table(table, templates, time_scale, load_scale, path)
                       for table in group.groups}
        self.where = f"{path}:{group.line}"
        if self.related is None and not self.type.endswith("clock_tree_path"):
            raise LibertyError(f"{self.where}: {self.type} arc without a related pin")

    def figures(self, kinds, read):
        values = [read(self.tables[kind]) for kind in kinds if kind in self.tables]
        if not values:
            raise LibertyError(f"{self.where}: {self.type} arc has no {' or '.join(kinds)} table")
        return values

    def constraints(self):
        return self.figures(("rise_constraint", "fall_constraint"), Table.scalar)

    def delays(self, load):
        return self.figures(("cell_rise", "cell_fall"), lambda table: table.at_load(load))


PIN_NAME = re.compile(r"^(?P<base>[A-Za-z_]\w*)(?:\[(?P<bit>\d+)\])?$")


class View:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)

        time_unit = library.attributes.get("time_unit", "")
        load_unit = library.attributes.get("capacitive_load_unit", [])
        if time_unit not in TIME_UNITS:
            raise LibertyError(f"{path}: unknown time unit {time_unit!r}")
        if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
            raise LibertyError(f"{path}: unknown load unit {load_unit!r}")
        time_scale = TIME_UNITS[time_unit]
        load_scale = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]

        templates = {}
        for template in library.children("lu_table_template"):
            templates[template.args[0]] = template.attributes

        cells = [cell for cell in library.children("cell") if cell.args == [TOP]]
        if len(cells) != 1:
            raise LibertyError(f"{path}: expected one cell {TOP}")

        pins = list(cells[0].children("pin"))
        for bus in cells[0].children("bus"):
            pins += bus.children("pin")

        self.arcs = {}
        for pin in pins:
            name = pin.args[0] if pin.args else ""
            if not PIN_NAME.match(name):
                raise LibertyError(f"{path}:{pin.line}: cannot read pin name {name!r}")
            self.arcs[name] = [Arc(timing, templates, time_scale, load_scale, path)
                               for timing in pin.children("timing")]

    def ports(self, selector):
        match = re.match(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$", selector)
        base, high, low = match.group(1), match.group(2), match.group(3)
        bits = None
        if high is not None:
            bits = range(int(low if low is not None else high), int(high) + 1)
        names = []
        for name in self.arcs:
            pin = PIN_NAME.match(name)
            if pin.group("base") != base:
                continue
            if bits is None or (pin.group("bit") is not None and int(pin.group("bit")) in bits):
                names.append(name)
        if not names:
            raise LibertyError(f"{self.path}: no port {selector}")
        return names

    def row_arcs(self, selectors, kind, related):
        found = []
        for selector in selectors:
            for name in self.ports(selector):
                arcs = [arc for arc in self.arcs[name] if arc.type == kind and arc.related in related]
                if not arcs:
                    raise LibertyError(f"{self.path}: {name} has no {kind} arc from {' or '.join(related)}")
                found += arcs
        return found

    def insertion(self, clock, kind):
        arcs = [arc for arc in self.arcs.get(clock, []) if arc.type == kind]
        if len(arcs) != 1 or "cell_rise" not in arcs[0].tables:
            raise LibertyError(f"{self.path}: {clock} has no {kind} arc")
        return arcs[0].tables["cell_rise"].scalar()


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def label(selectors):
    words = [f"``{selector}``" for selector in selectors]
    lines = [words[0]]
    for word in words[1:]:
        if len(lines[-1]) + len(word) + 2 > LABEL_WIDTH:
            lines[-1] += ","
            lines.append(word)
        else:
            lines[-1] += f", {word}"
    return lines


def ps(value):
    return f"{value:.1f} ps"


def rst_table(header, rows):
    rows = [[cell if isinstance(cell, list) else [cell] for cell in row] for row in rows]
    widths = [max([len(title)] + [len(line) for row in rows for line in row[column]])
              for column, title in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(header), rule]
    for row in rows:
        for number in range(max(len(cell) for cell in row)):
            lines.append(line([cell[number] if number < len(cell) else "" for cell in row]))
    lines.append(rule)
    return "\n".join(lines)


def clock_of(arcs):
    return ", ".join(sorted({arc.related for arc in arcs}))


def constraint(arcs):
    return max(value for arc in arcs for value in arc.constraints())


def longest(arcs):
    return max(value for arc in arcs for value in arc.delays(LOAD))


def shortest(arcs):
    return min(value for arc in arcs for value in arc.delays(LOAD))


def report(views):
    ss, ff = views["SS"], views["FF"]
    sections = []

    # Clock tree insertion
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            low = views[corner].insertion(clock, "min_clock_tree_path")
            high = views[corner].insertion(clock, "max_clock_tree_path")
            rows.append([f"``{clock}``", corner, f"{low:.1f} to {high:.1f}"])
    sections.append(("Clock tree insertion delay, rising edge at the pin",
                     rst_table(["Clock pin", "Corner", "Liberty (ps)"], rows)))

    # Input constraints
    inputs = {}
    rows = []
    for selectors in INPUT_ROWS:
        figures = {}
        clocks = []
        for corner in CORNERS:
            for check in ("setup", "hold"):
                arcs = views[corner].row_arcs(selectors, f"{check}_rising", CLOCKS)
                figures[check, corner] = constraint(arcs)
                clocks += arcs
        inputs[selectors] = figures
        rows.append([label(selectors), clock_of(clocks),
                     ps(figures["setup", "SS"]), ps(figures["hold", "SS"]),
                     ps(figures["setup", "FF"]), ps(figures["hold", "FF"])])
    sections.append(("Input constraints", rst_table(
        ["Ports", "Clock", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows)))

    # Clock to output
    outputs = {}
    rows = []
    for selectors in OUTPUT_ROWS:
        arcs = {corner: views[corner].row_arcs(selectors, "rising_edge", CLOCKS) for corner in CORNERS}
        figures = {"longest SS": longest(arcs["SS"]), "longest FF": longest(arcs["FF"]),
                   "shortest FF": shortest(arcs["FF"])}
        outputs[selectors] = figures
        rows.append([label(selectors), clock_of(arcs["SS"] + arcs["FF"]), ps(figures["longest SS"]),
                     ps(figures["longest FF"]), ps(figures["shortest FF"])])
    sections.append((f"Clock to output at {LOAD:g} fF", rst_table(
        ["Ports", "Clock", "Longest SS", "Longest FF", "Shortest FF"], rows)))

    # Combinational arcs
    rows = []
    for sources, sinks in COMBINATIONAL_ROWS:
        ss_arcs = ss.row_arcs(sinks, "combinational", sources)
        ff_arcs = ff.row_arcs(sinks, "combinational", sources)
        rows.append([label(sources), label(sinks), ps(longest(ss_arcs)), ps(longest(ff_arcs))])
    sections.append((f"Combinational arcs at {LOAD:g} fF", rst_table(
        ["From", "To", "Longest SS", "Longest FF"], rows)))

    # Bank to bank
    for out_label, out_row, in_label, in_row, period in BANK_PATHS:
        # Work from the printed figures, rounded to 0.1 ps, so that every
        # row of the table adds up exactly.
        launch = {key: round(value, 1) for key, value in outputs[out_row].items()}
        capture = {key: round(value, 1) for key, value in inputs[in_row].items()}
        setup = period - SETUP_UNCERTAINTY - launch["longest SS"] - capture["setup", "SS"]
        hold = launch["shortest FF"] - capture["hold", "FF"] - HOLD_UNCERTAINTY
        rows = [
            ["Setup", "SS", f"{ps(launch['longest SS'])}, longest",
             f"{ps(capture['setup', 'SS'])} setup", ps(setup)],
            ["Hold", "FF", f"{ps(launch['shortest FF'])}, shortest",
             f"{ps(capture['hold', 'FF'])} hold", ps(hold)],
        ]
        sections.append((f"Bank to bank, {out_label} to {in_label} at {period / 1000:g} ns", rst_table(
            ["Check", "Corner", f"{out_label} of bank k", f"{in_label} of bank k+1", "Allowance"], rows)))

    return "\n\n".join(f"{title}\n\n{table}" for title, table in sections)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default="build/views",
                        help=f"folder holding {TOP}_ss.lib and {TOP}_ff.lib")
    parser.add_argument("--core-period", type=float, default=CORE_PERIOD,
                        help="core clock period in ps for the feedthrough margin (909 for the 1.1 GHz grade)")
    args = parser.parse_args()
    title, outs, in_title, ins, _ = BANK_PATHS[0]
    BANK_PATHS[0] = (title, outs, in_title, ins, args.core_period)

    try:
        views = {corner: View(os.path.join(args.views, f"{TOP}_{corner.lower()}.lib"))
                 for corner in CORNERS}
        text = report(views)
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print(f"port_timing: {error}", file=sys.stderr)
        sys.exit(1)
    print(text)


if __name__ == "__main__":
    main()
