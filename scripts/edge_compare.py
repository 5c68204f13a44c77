#!/usr/bin/env python3
# =============================================================================
# edge_compare.py  Compare-edge trials of two benches, line for line
# =============================================================================

import argparse
import difflib
import os
import re
import shlex
import subprocess
import sys

VERDICT = "FAIL grade edges at 1.0 ns"
FAILURE = re.compile(r"^(ERROR|%Error)|BENCH FAIL", re.M)
EDGE_LINE = re.compile(r"^(NOTE   trial|GROUP  threshold compare edge)")
TRIAL_LINES = 3


def parse_args():
    parser = argparse.ArgumentParser(description="Compare-edge trials of two benches")
    parser.add_argument("--simulate", required=True, help="simulator command with its top")
    parser.add_argument("--plusargs", required=True, help="plusargs of the run")
    parser.add_argument("--out", required=True, help="folder for logs and edge lines")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run")
    parser.add_argument("--bench", nargs="+", action="append", required=True,
                        metavar="NAME FILE", help="name of a bench and its sources")
    return parser.parse_args()


def simulate(args, files, log):
    command = shlex.split(args.simulate) + files + shlex.split(args.plusargs)
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except OSError as error:
            handle.write(f"cannot start {command[0]}: {error.strerror}\n")
        except subprocess.TimeoutExpired:
            handle.write(f"no end within {args.timeout} s\n")


def edge_lines(log):
    """The trial and group lines, without the group's count of checks."""
    lines = [l for l in open(log, errors="replace").read().splitlines() if EDGE_LINE.match(l)]
    return [re.sub(r" *[0-9]* checks", "", l, count=1) + "\n" for l in lines]


def main():
    args = parse_args()
    if len({b[0] for b in args.bench}) != 2 or any(len(b) < 2 for b in args.bench):
        print(f"{VERDICT}: two benches with their sources are needed")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Both runs go first, so that both logs are kept when one fails
    for name, *files in args.bench:
        simulate(args, files, os.path.join(args.out, f"{name}.log"))

    edges = {}
    for name, *files in args.bench:
        log = os.path.join(args.out, f"{name}.log")
        text = open(log, errors="replace").read()
        if not re.search(r"^BENCH PASS", text, re.M) or FAILURE.search(text):
            print(f"{VERDICT}: the {name} bench fails")
            return 1
        edges[name] = edge_lines(log)
        with open(os.path.join(args.out, f"{name}.edges"), "w") as handle:
            handle.writelines(edges[name])

    (reference, expected), (name, found) = edges.items()
    trials = sum(l.startswith("NOTE   trial") for l in found)
    if trials != TRIAL_LINES:
        print(f"{VERDICT}: {trials} trial lines in the {name} run, {TRIAL_LINES} expected")
        return 1
    if found != expected:
        sys.stdout.writelines(difflib.unified_diff(expected, found, f"{reference}.edges",
                                                   f"{name}.edges"))
        print(VERDICT)
        return 1
    sys.stdout.writelines(found)
    print("PASS grade edges at 1.0 ns: the trials and lead of release 1.1's bench")
    return 0


if __name__ == "__main__":
    sys.exit(main())
