#!/usr/bin/env python3
# =============================================================================
# power_table.py  Sign-off power by group and by SRAM
# =============================================================================
import argparse
import csv
import json
import sys

MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")
GROUPS = ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_run(folder):
    try:
        report = json.load(open(f"{folder}/report.json"))
        check = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
        window = next(item["text"] for item in check["items"] if item["name"] == "total")
    except (OSError, KeyError, StopIteration, ValueError) as error:
        fail(f"{folder}: no power check in report.json ({error})")
    if check["status"] != "pass":
        fail(f"{folder}: the power check did not pass")
    missing = [name for name in ("power_mw",) + GROUPS if name not in figures]
    if missing:
        fail(f"{folder}: report lacks {', '.join(missing)}")

    srams = {}
    try:
        with open(f"{folder}/power/instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"] in MACROS:
                    srams[row["instance"]] = 1e3 * float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{folder}: instances.tsv unreadable ({error})")
    if len(srams) != 9:
        fail(f"{folder}: {len(srams)} SRAM instances in instances.tsv, 9 expected")
    return figures, srams, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with its power check")
    args = parser.parse_args()

    rows = []
    for run in args.runs:
        label, _, folder = run.partition("=")
        if not folder:
            fail(f"'{run}' is not LABEL=FOLDER")
        figures, srams, window = read_run(folder)
        views = sum(srams.values())
        rows.append((label, figures, srams, views, window))

    print(f"{'run':<16} {'total':>7} {'views':>7} {'assumed':>7} {'clock':>7} {'seq':>7} {'comb':>7}   mW")
    for label, figures, srams, views, window in rows:
        assumed = figures["macro_power_mw"] - views
        print(f"{label:<16} {figures['power_mw']:7.2f} {views:7.2f} {assumed:7.2f} "
              f"{figures['clock_power_mw']:7.2f} {figures['sequential_power_mw']:7.2f} "
              f"{figures['combinational_power_mw']:7.2f}")
    print()
    names = sorted(rows[0][2])
    print(f"{'SRAM view':<20}" + "".join(f" {label:>14}" for label, *_ in rows) + "   mW")
    for name in names:
        print(f"{name:<20}" + "".join(f" {srams.get(name, float('nan')):14.3f}" for _, _, srams, _, _ in rows))
    print()
    for label, figures, srams, views, window in rows:
        print(f"{label}: {window}, {figures.get('workload_ns', 0.0):.1f} ns")


if __name__ == "__main__":
    main()
