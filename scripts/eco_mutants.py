#!/usr/bin/env python3
# =============================================================================
# eco_mutants.py  Directed mutants of a design change
# =============================================================================
# Applies each mutant of a list (tests/cases/eco_mutants/mutants.toml for
# release 1.1, tests/cases/lp_mutants/mutants.toml for the low-power bank) to
# a copy of the patched RTL, one at a time, and runs the top-level bench on it
# with the simulator command that make gives. A mutant is one "from"/"to"
# replacement, or a list of them under [[mutant.edit]], applied in order. A
# mutant is caught when a run does not end in BENCH PASS, prints BENCH FAIL
# or an error, exits non-zero or exceeds its time. The runs of the design's
# JSON are taken in the order given by --first, then the rest, and a mutant
# stops at its first failing run. With no mutant, every run must pass. --top
# and --bench-extra run another top around the bench, such as the clock
# gating check.
#
# The check fails when a mutant survives, when a "from" text does not occur
# exactly once, when the unmutated design fails a run, or when the list is
# empty. It prints one line for each mutant and a last line "PASS TITLE" or
# "FAIL TITLE" (--title, "eco mutants" by default).
#
# Usage:
#   eco_mutants.py --list LIST --design DESIGN.json --source DIR --out DIR
#                  --simulate "CMD" [--extra FILE ...] [--first ARGS ...]
#                  [--jobs N] [--timeout S] [--top TOP --bench-extra FILE ...]
#                  [--title TITLE]
# =============================================================================
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="TOML list of mutants")
    parser.add_argument("--design", required=True, help="design JSON of the patched copy")
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("--out", required=True, help="folder for copies and logs")
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--extra", nargs="*", default=[], help="more source files (cell models)")
    parser.add_argument("--first", nargs="*", default=[], help="plusargs of the runs to try first")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--top", help="bench top in place of the design's own")
    parser.add_argument("--bench-extra", nargs="*", default=[],
                        help="bench files after the design's, for the top given by --top")
    parser.add_argument("--title", default="eco mutants", help="name on the PASS and FAIL lines")
    return parser.parse_args()


def run_bench(args, design, files, plusargs, log):
    """Runs one bench run and returns None when it passes, else a reason."""
    period = design["clocks"][0]["period_ns"]
    command = (shlex.split(args.simulate) + ["--top", args.top or design["bench"]["top"]] + files
               + shlex.split(plusargs) + [f"+period_ns={period}"])
    try:
        with open(log, "w") as handle:
            handle.write("# " + " ".join(shlex.quote(c) for c in command) + "\n")
            handle.flush()
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"no end within {args.timeout} s"
    text = open(log, errors="replace").read()
    failure = re.search(r"^(ERROR.*|%Error.*|.*BENCH FAIL.*)$", text, re.M)
    if failure:
        return failure.group(1).strip()[:160]
    if result.returncode != 0:
        return f"exit {result.returncode}"
    if not re.search(r"^BENCH PASS", text, re.M):
        return "no BENCH PASS"
    return None


def ordered_runs(design, first):
    runs = list(design["bench"]["plusargs"])
    missing = [r for r in first if r not in runs]
    if missing:
        raise SystemExit(f"FAIL eco mutants: runs {missing} are not in the design's bench")
    return first + [r for r in runs if r not in first]


def source_files(design, source, root=None):
    """Design and bench files, with the design's RTL taken from the copy at
    root when one is given, and the SRAM models of the patched source."""
    models = os.path.join(source, "rtl", "models")
    srams = sorted(os.path.join(models, f) for f in os.listdir(models) if f.endswith(".sv"))
    files = list(design["files"])
    if root is not None:
        files = [os.path.join(root, os.path.relpath(f, source)) for f in files]
    return files + srams + list(design["bench"]["files"])


def mutate(args, design, mutant, runs):
    name = mutant["name"]
    work = os.path.join(args.out, name)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(work, "rtl"),
                    ignore=shutil.ignore_patterns("models"))
    # A mutant is one edit, or a list of edits applied in order
    edits = mutant.get("edit", [mutant])
    for edit in edits:
        target = os.path.join(work, edit["file"])
        text = open(target).read()
        count = text.count(edit["from"])
        if count != 1:
            return name, "error", f"'from' occurs {count} times in {edit['file']}"
        open(target, "w").write(text.replace(edit["from"], edit["to"]))
    files = source_files(design, args.source, work) + args.bench_extra + args.extra
    for index, plusargs in enumerate(runs):
        log = os.path.join(work, f"run{index + 1}.log")
        reason = run_bench(args, design, files, plusargs, log)
        if reason:
            return name, "caught", f"by {plusargs}: {reason}"
    return name, "survived", f"all {len(runs)} runs pass"


def main():
    args = parse_args()
    args.source = os.path.normpath(args.source)
    design = json.load(open(args.design))
    mutants = tomllib.load(open(args.list, "rb")).get("mutant", [])
    if not mutants:
        print(f"FAIL {args.title}: no mutant in {args.list}")
        return 1
    names = [m["name"] for m in mutants]
    if len(set(names)) != len(names):
        print(f"FAIL {args.title}: mutant names repeat")
        return 1
    runs = ordered_runs(design, args.first)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # The unmutated design passes every run, or no verdict on a mutant holds
    base = os.path.join(args.out, "base")
    os.makedirs(base)
    files = source_files(design, args.source) + args.bench_extra + args.extra
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = pool.map(lambda item: (item[1], run_bench(args, design, files, item[1],
                                                             os.path.join(base, f"run{item[0] + 1}.log"))),
                           enumerate(runs))
        for plusargs, reason in results:
            if reason:
                failed += 1
                print(f"FAIL  base {plusargs}: {reason}")
    if failed:
        print(f"FAIL {args.title}: {failed} of {len(runs)} runs fail with no mutant")
        return 1
    print(f"pass  base: {len(runs)} runs pass with no mutant")

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(lambda m: mutate(args, design, m, runs), mutants))
    caught = 0
    for name, verdict, text in verdicts:
        caught += verdict == "caught"
        print(f"{verdict:<9} {name}: {text}")
    if caught != len(mutants):
        print(f"FAIL {args.title}: {caught} of {len(mutants)} caught")
        return 1
    print(f"PASS {args.title}: {caught} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
