#!/usr/bin/env python3
# =============================================================================
# steady_window.py  Steady window of a released bench's workload run
# =============================================================================
# Releases 1.1 and 2.1 print no steady window. The bench hunks of the
# derivative's bench patch are applied to a scratch copy of a release's
# bench, whose workload run then prints FIGURE steady_from_ns and
# steady_to_ns. Nothing else of the release is changed or rebuilt.
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL steady window: {message}")
    sys.exit(1)


def file_hunks(patch, name):
    """The part of a unified diff that changes one file."""
    lines = open(patch).read().splitlines(keepends=True)
    keep = []
    inside = False
    for index, line in enumerate(lines):
        header = line.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ ")
        if line.startswith("diff ") or header:
            inside = header and line.split()[1].endswith("/" + name)
        if inside:
            keep.append(line)
    return "".join(keep)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="bench patch of the derivative")
    parser.add_argument("--design", required=True, help="design JSON of the release's copy")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--extra", nargs="*", default=[], help="cell models")
    args = parser.parse_args()

    bench = "tb/fluke_corr_tb.sv"
    hunks = file_hunks(args.patch, bench)
    if "@@" not in hunks:
        fail(f"{args.patch} does not change {bench}")
    design = json.load(open(args.design))
    root = os.path.dirname(args.design)
    period = design["clocks"][0]["period_ns"]

    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(os.path.join(root, "tb"), os.path.join(args.out, "tb"))
    applied = subprocess.run(["patch", "-d", args.out, "-p1", "--no-backup-if-mismatch", "--quiet"],
                             input=hunks, text=True, capture_output=True)
    if applied.returncode != 0:
        fail(f"the bench hunks do not apply to {root}/{bench}: {applied.stdout.strip()}")

    models = os.path.join(root, "rtl", "models")
    srams = sorted(os.path.join(models, f) for f in os.listdir(models) if f.endswith(".sv"))
    files = list(design["files"]) + srams + [os.path.join(args.out, bench)] + args.extra
    command = (shlex.split(args.simulate) + ["--top", design["bench"]["top"]] + files
               + ["+test=workload", f"+period_ns={period}"])
    log = os.path.join(args.out, "workload.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    if result.returncode != 0 or not re.search(r"^BENCH PASS", text, re.M) \
            or re.search(r"^(ERROR|%Error)|BENCH FAIL", text, re.M):
        fail(f"the workload run fails, see {log}")

    figures = dict(re.findall(r"^FIGURE (steady_(?:from|to)_ns) (\S+)", text, re.M))
    if set(figures) != {"steady_from_ns", "steady_to_ns"}:
        fail(f"the workload run printed no steady window, see {log}")
    print(f"{root}: clk {period} ns, steady window {figures['steady_from_ns']} to "
          f"{figures['steady_to_ns']} ns")


if __name__ == "__main__":
    main()
