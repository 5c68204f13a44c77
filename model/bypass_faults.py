#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bypass_faults.py
# Accumulate forwarding faults against a case's detections
# ----------------------------------------------------------------------------

import argparse
import sys

import fluke_model as model
from gen_cases import CASES_DIR, read_case

FAULTS = (
    ("missing forward at distance 1", 1, False),
    ("missing forward at distance 2", 2, False),
    ("missing forward at distance 3", 3, False),
    ("wrong forward at distance 4",   0, True),
)


class LaneLoopBank(model.Bank):
    """Bank whose accumulate lanes run value by value in arrival order.

    Lane j takes lag 64j + c in cycle c. A word's fields 0..3 are added in
    four consecutive cycles and the word is written once after field 3.
    `missing` = k drops the forward from the producer k values back, so the
    consumer takes that field's old value (SRAM data, or zero in the first
    period). `wrong` makes field 0 take the previous word's result instead
    of the SRAM. With neither, the result equals Bank.accumulate.
    """

    def __init__(self, code, integration_length, missing=0, wrong=False):
        super().__init__(code, integration_length)
        self.missing = missing
        self.wrong = wrong

    def accumulate(self, pixel, powers, first):
        for d in range(model.DOPPLER_BINS):
            for lane in range(4):
                lags = slice(64 * lane, 64 * lane + 64)
                memory = self.accumulators[pixel, d, lags].tolist()
                self.lane_pass(memory, powers[d, lags].tolist(), first)
                self.accumulators[pixel, d, lags] = memory
                self.saturated |= model.ACC_MAX in memory

    def lane_pass(self, memory, values, first):
        register = None
        for c, value in enumerate(values):
            field = c & 3

            # read issue for field 0
            if field == 0:
                base = [0] * 4 if first else memory[c:c + 4]
                if self.wrong and register is not None:
                    base = list(register)
                results = []

            # operand select
            operand = results + base[field:]
            if self.missing and field >= self.missing:
                operand[field - self.missing] = base[field - self.missing]

            # saturating add and write-back
            results.append(min(operand[field] + value, model.ACC_MAX))
            operand[field] = results[-1]
            register = operand
            if field == 3:
                memory[c - 3:c + 1] = register


def changes(reference, faulty):
    found = []
    for index, (good, bad) in enumerate(zip(reference, faulty)):
        good_fields = model.detection_fields(good)
        bad_fields = model.detection_fields(bad)
        for name, _, _ in model.DETECTION_FIELDS:
            if good_fields[name] != bad_fields[name]:
                found.append((index, good_fields["pixel"], name, good_fields[name], bad_fields[name]))
    if len(reference) != len(faulty):
        found.append((min(len(reference), len(faulty)), None, "count", len(reference), len(faulty)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="bypass")
    args = parser.parse_args()

    case = read_case(CASES_DIR / args.case)
    beats = case.beats * case.repeat

    # fault-free loop must reproduce the case
    clean, _ = LaneLoopBank(case.code, case.integration_length).run(beats)
    if clean != case.detections:
        print(f"{args.case}: lane loop without fault differs from expected.hex")
        return 1
    print(f"{args.case}: lane loop without fault matches {len(clean)} expected detections")

    failed = False
    for label, missing, wrong in FAULTS:
        faulty, _ = LaneLoopBank(case.code, case.integration_length, missing, wrong).run(beats)
        found = changes(clean, faulty)
        if not found:
            print(f"{label}: no detection changes")
            failed = True
        for index, pixel, name, good, bad in found:
            print(f"{label}: detection {index} pixel {pixel} {name} {good} -> {bad}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
