#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_weak_return.py
# Weak return case against a floating-point correlator
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

import fluke_model as model
from gen_cases import build_case


def decode_beats(beats):
    """Complex 12-bit samples per pixel, one row per 64-beat period."""
    samples = [[], []]
    for tdata, tid, _ in beats:
        for index in range(4):
            field = (tdata >> (24 * index)) & 0xFFFFFF
            real = ((field & 0xFFF) ^ 0x800) - 0x800
            imag = (((field >> 12) & 0xFFF) ^ 0x800) - 0x800
            samples[tid].append(complex(real, imag))
    return [np.array(values).reshape(-1, model.POINTS) for values in samples]


def float_peaks(case):
    code = np.array([complex(real, imag) for real, imag in case.code])
    bins = np.arange(model.POINTS)
    peaks = []
    for periods in decode_beats(case.beats):
        spectra = np.fft.fft(periods, axis=1)
        total = np.zeros((model.DOPPLER_BINS, model.POINTS))
        for d in range(model.DOPPLER_BINS):
            shifted = np.conj(code[(bins - d + model.DOPPLER_OFFSET) % model.POINTS])
            total[d] = (np.abs(np.fft.ifft(spectra * shifted, axis=1)) ** 2).sum(axis=0)
        doppler, lag = divmod(int(np.argmax(total)), model.POINTS)
        ordered = np.sort(total.reshape(-1))
        peaks.append((lag, doppler, ordered[-1] / ordered[-2]))
    return peaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sample-shift", type=int, default=model.SAMPLE_SHIFT,
                        help="capture alignment of the 12-bit samples in the model")
    args = parser.parse_args()

    case = build_case("weak_return")
    bank = model.Bank(case.code, case.integration_length, sample_shift=args.sample_shift)
    detections, _ = bank.run(case.beats * case.repeat)
    reference = float_peaks(case)

    print(f"sample shift {args.sample_shift}, {len(case.beats) // 128} periods, "
          f"integration {case.integration_length}")
    print("pixel  true lag/d  float lag/d  model lag/d  model power  float peak ratio")
    failed = len(detections) != 2
    for pixel, word in enumerate(detections):
        fields = model.detection_fields(word)
        _, true_lag, true_doppler = case.peaks[pixel]
        float_lag, float_doppler, ratio = reference[pixel]
        agree = ((fields["lag"], fields["doppler"]) == (float_lag, float_doppler)
                 == (true_lag, true_doppler))
        print(f"{pixel:5d}  {true_lag:5d}/{true_doppler}  {float_lag:6d}/{float_doppler}  "
              f"{fields['lag']:6d}/{fields['doppler']}  {fields['power']:11d}  "
              f"{ratio:16.1f}  {'ok' if agree else 'MISMATCH'}")
        failed |= not agree
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
