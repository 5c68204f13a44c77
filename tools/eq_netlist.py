#!/usr/bin/env python3
# =============================================================================
# eq_netlist.py
# Netlist copy for the equivalence check without scan outputs
# =============================================================================
# eqcheck compares the functional mode only, so the scan outputs leave the
# port list (they become plain wires) and the physical-only cells, which have
# no Liberty view, are dropped.

import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\S*\s+\S+\s*\(\s*\)\s*;\s*$")

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
header_end = next(i for i, line in enumerate(lines) if line.rstrip().endswith(");"))

out = []
dropped = 0
for number, line in enumerate(lines):
    if number <= header_end and line.strip() in ("scan_out,", "scan_out);"):
        if line.strip().endswith(");"):
            out[-1] = out[-1].rstrip().rstrip(",") + ");"
        continue
    if re.match(r"^\s*output\s+\[19:0\]\s+scan_out\s*;", line):
        out.append(" wire [19:0] scan_out;")
        continue
    if PHYSICAL.match(line):
        dropped += 1
        continue
    out.append(line)

if not any(re.match(r"^\s*wire\s+\[19:0\]\s+scan_out\s*;", line) for line in out):
    sys.exit("eq_netlist: no scan_out port found")
open(target, "w").write("\n".join(out))
print(f"eq_netlist: scan_out taken off the ports, {dropped} physical-only cells dropped")
