#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py  Worst hold endpoint of each class from sign-off
# ==============================================================================
"""Print the worst hold slack of each endpoint class (SRAM inputs, port
paths, scan shift, feedthrough, ring domain, other registers) from the
sign-off facts file of one mode and corner."""

import argparse
import pathlib
import sys


def endpoint_class(endpoint, startpoint):
    instance = endpoint.rsplit("/", 1)[0]
    if "/" not in endpoint or "/" not in startpoint:
        return "port path"
    if instance.endswith(".u_ram"):
        return "SRAM input"
    if endpoint.endswith("/SI"):
        return "scan shift"
    if instance.startswith("u_ft."):
        return "feedthrough"
    if instance.startswith("u_ring."):
        return "ring domain"
    return "other register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", type=pathlib.Path, help="sign-off sta.tsv of one mode and corner")
    args = parser.parse_args()

    worst = {}
    count = 0
    for line in args.facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        count += 1
        slack, endpoint, startpoint = 1000.0 * float(fields[4]), fields[5], fields[6]
        kind = endpoint_class(endpoint, startpoint)
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, endpoint, startpoint)
    if not count:
        sys.exit(f"hold_classes: no hold slack in {args.facts}")

    rows = [(kind, f"{slack:.1f}", endpoint, startpoint)
            for kind, (slack, endpoint, startpoint) in sorted(worst.items(), key=lambda item: item[1][0])]
    header = ("Class", "Hold (ps)", "Endpoint", "Startpoint")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
