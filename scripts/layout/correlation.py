#!/usr/bin/env python3
# ==============================================================================
# correlation.py  Flow against sign-off slack, worst endpoints
# ==============================================================================
"""Print an RST table of the worst sign-off endpoints beside the slack that
the flow's final report gives for the same endpoint."""

import argparse
import pathlib
import re
import sys

TABLES = [
    ("setup", "func", "SS"), ("setup", "func", "TT"), ("setup", "func", "FF"),
    ("hold", "func", "FF"), ("hold", "func", "TT"), ("hold", "func", "SS"),
    ("setup", "shift", "SS"), ("hold", "shift", "FF"),
]
ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def flow_slacks(path):
    """Worst slack in ps of every endpoint, setup and hold, over all groups."""
    slacks = {"setup": {}, "hold": {}}
    check = None
    for line in path.read_text().splitlines():
        if line.startswith("max_delay/setup group"):
            check = "setup"
        elif line.startswith("min_delay/hold group"):
            check = "hold"
        elif check:
            match = ROW.match(line.strip())
            if match:
                endpoint, slack = match.group(1), float(match.group(4))
                slacks[check][endpoint] = min(slack, slacks[check].get(endpoint, slack))
    if not slacks["setup"] or not slacks["hold"]:
        sys.exit(f"correlation: no endpoints read from {path}")
    return slacks


def signoff_slacks(path):
    """Worst slack in ps of every endpoint from the sign-off facts file."""
    slacks = {"setup": {}, "hold": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        check = "setup" if fields[1] == "max" else "hold"
        endpoint, slack = fields[5], 1000.0 * float(fields[4])
        slacks[check][endpoint] = min(slack, slacks[check].get(endpoint, slack))
    if not slacks["setup"] or not slacks["hold"]:
        sys.exit(f"correlation: no endpoints read from {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=pathlib.Path,
                        help="folder of the final report, MODE_CORNER.rpt")
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="sign-off timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for check, mode, corner in TABLES:
        flow = flow_slacks(args.flow / f"{mode}_{corner}.rpt")[check]
        signoff = signoff_slacks(args.signoff / mode / corner / "sta.tsv")[check]
        worst = sorted(signoff, key=signoff.get)[:args.count]
        print(f"{check.capitalize()} in mode {mode} at {corner}, worst by sign-off "
              f"(flow's worst {min(flow.values()):.1f} ps):\n")
        rows = []
        for endpoint in worst:
            if endpoint not in flow:
                sys.exit(f"correlation: {endpoint} is not in the flow's {mode} {corner} report")
            rows.append((endpoint, f"{signoff[endpoint]:.1f}", f"{flow[endpoint]:.1f}",
                         f"{flow[endpoint] - signoff[endpoint]:+.1f}"))
        header = ("Endpoint", "Sign-off (ps)", "Flow (ps)", "Flow - sign-off")
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule + "\n")


if __name__ == "__main__":
    main()
