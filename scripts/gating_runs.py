#!/usr/bin/env python3
# =============================================================================
# gating_runs.py  Clock gating bench over every bench run
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

FAILURE = re.compile(r"^(ERROR|%Error)|BENCH FAIL|GATING FAIL", re.M)


def parse_args():
    parser = argparse.ArgumentParser(description="Clock gating bench over every bench run")
    parser.add_argument("--design", required=True, help="design JSON that lists the runs")
    parser.add_argument("--simulate", required=True, help="simulator command with its top")
    parser.add_argument("--period", required=True, help="clk period in ns")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run")
    parser.add_argument("files", nargs="+", help="design, model and bench sources")
    return parser.parse_args()


def simulate(args, plusargs, log):
    """One bench run. Returns None on exit 0, else what went wrong."""
    command = (shlex.split(args.simulate) + args.files + shlex.split(plusargs)
               + [f"+period_ns={args.period}", "+gating_report"])
    with open(log, "w") as handle:
        handle.write("# " + shlex.join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except OSError as error:
            handle.write(f"{error}\n")
            return f"cannot start {command[0]}: {error.strerror}"
        except subprocess.TimeoutExpired:
            return f"no end within {args.timeout} s"
    return None if result.returncode == 0 else f"exit {result.returncode}"


def main():
    args = parse_args()
    runs = [r.strip() for r in json.load(open(args.design))["bench"]["plusargs"] if r.strip()]
    if not runs:
        print(f"FAIL gating: no run listed in {args.design}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    failed = 0
    for index, plusargs in enumerate(runs, start=1):
        log = os.path.join(args.out, f"run{index}.log")
        problem = simulate(args, plusargs, log)
        text = open(log, errors="replace").read()
        passes = re.findall(r"^GATING PASS\S* (.*)$", text, re.M)

        # A pass needs both verdict lines and no error anywhere in the log
        if problem is None and re.search(r"^BENCH PASS", text, re.M) and passes \
                and not FAILURE.search(text):
            print(f"pass  {plusargs}: {passes[0]}", flush=True)
            continue
        failed += 1
        print(f"FAIL  {plusargs}: {problem or 'exit 0'}, see {log}")
        for line in [l for l in text.splitlines() if FAILURE.search(l)][:8]:
            print(line)
        sys.stdout.flush()

    if failed:
        print(f"FAIL gating: {failed} of {len(runs)} runs failed")
        return 1
    print(f"PASS gating: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
