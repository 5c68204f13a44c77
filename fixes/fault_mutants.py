#!/usr/bin/env python3
# =============================================================================
# fault_mutants.py  Each mended port fault put back must fail its run
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from eco_mutants import run_bench, source_files  # noqa: E402

TITLE = "fault mutants"


def parse_args():
    parser = argparse.ArgumentParser(description="Mended port faults put back one at a time")
    parser.add_argument("--list", required=True, help="TOML list of reverse patches")
    parser.add_argument("--design", required=True, help="design JSON of the source copy")
    parser.add_argument("--source", required=True, help="root of the source copy")
    parser.add_argument("--out", required=True, help="folder for copies and logs")
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--extra", nargs="*", default=[], help="more source files (cell models)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--top", default=None)
    return parser.parse_args()


def rtl_text(folder):
    texts = {}
    for base, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(base, name)
            texts[os.path.relpath(path, folder)] = open(path, "rb").read()
    return texts


def put_back(args, design, mutant):
    """Applies one reverse patch to a copy of the RTL and runs its run."""
    name = mutant["name"]
    work = os.path.join(args.out, name)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(work, "rtl"),
                    ignore=shutil.ignore_patterns("models"))
    before = rtl_text(os.path.join(work, "rtl"))

    # The patch must apply exactly and change the RTL.
    with open(mutant["patch"]) as handle:
        applied = subprocess.run(["patch", "-d", work, "-p1", "--fuzz=0", "--forward", "--batch",
                                  "--no-backup-if-mismatch"], stdin=handle, capture_output=True,
                                 text=True)
    if applied.returncode != 0:
        return name, "error", f"{mutant['patch']} does not apply: {applied.stdout.strip()[:160]}"
    if rtl_text(os.path.join(work, "rtl")) == before:
        return name, "error", f"{mutant['patch']} changes no file of the RTL"

    files = source_files(design, args.source, work) + args.extra
    log = os.path.join(work, "run.log")
    reason = run_bench(args, design, files, mutant["run"], log)
    if reason is None:
        return name, "survived", f"{mutant['run']} passes"
    if mutant["says"] not in open(log, errors="replace").read():
        return name, "error", f"{mutant['run']} fails without '{mutant['says']}': {reason}"
    return name, "caught", f"by {mutant['run']}: {reason}"


def main():
    args = parse_args()
    args.source = os.path.normpath(args.source)
    design = json.load(open(args.design))
    mutants = tomllib.load(open(args.list, "rb")).get("mutant", [])
    if not mutants:
        print(f"FAIL {TITLE}: no mutant in {args.list}")
        return 1
    names = [m["name"] for m in mutants]
    if len(set(names)) != len(names):
        print(f"FAIL {TITLE}: mutant names repeat")
        return 1
    runs = sorted({m["run"] for m in mutants})
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # every run passes on the mended RTL
    base = os.path.join(args.out, "base")
    os.makedirs(base)
    files = source_files(design, args.source) + args.extra
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        reasons = list(pool.map(lambda item: run_bench(args, design, files, item[1],
                                                       os.path.join(base, f"run{item[0] + 1}.log")),
                                enumerate(runs)))
    failed = [(run, reason) for run, reason in zip(runs, reasons) if reason]
    for run, reason in failed:
        print(f"FAIL  mended {run}: {reason}")
    if failed:
        print(f"FAIL {TITLE}: {len(failed)} of {len(runs)} runs fail on the mended RTL")
        return 1
    print(f"pass  mended: {len(runs)} runs pass")

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(lambda m: put_back(args, design, m), mutants))
    caught = 0
    for name, verdict, text in verdicts:
        caught += verdict == "caught"
        print(f"{verdict:<9} {name}: {text}")
    if caught != len(mutants):
        print(f"FAIL {TITLE}: {caught} of {len(mutants)} caught")
        return 1
    print(f"PASS {TITLE}: {caught} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
