#!/usr/bin/env python3
# =============================================================================
# engine_vectors.py
# Model vectors for the transform engine testbench
# =============================================================================

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fluke_model as model  # noqa: E402

WORDS   = 64
PIXELS  = 2
SETS    = 2
TABLES  = 64


def random_beats(generator):
    return [[(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(4)]
            for _ in range(WORDS)]


def tone_beats(generator, frequency):
    # A near full scale tone in noise drives the large values.
    phase = generator.random()
    beats = []
    for word in range(WORDS):
        samples = []
        for lane in range(4):
            n = 4 * word + lane
            angle = 2 * math.pi * (frequency * n / 256 + phase)
            real = round(1900 * math.cos(angle)) + generator.randint(-100, 100)
            imag = round(1900 * math.sin(angle)) + generator.randint(-100, 100)
            samples.append((max(-2048, min(2047, real)), max(-2048, min(2047, imag))))
        beats.append(samples)
    return beats


def random_code(generator, frequency):
    code = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(256)]

    # The tone bin meets code bins frequency - 3 to frequency + 4 over the
    # Doppler bins. Giving them the imaginary part -32768 exercises the 17-bit
    # conjugate with large values, where a wrong operand changes the rounding.
    for shift in range(-3, 5):
        code[(frequency + shift) % 256] = (generator.randint(-32768, 32767), -32768)
    for bin_index in generator.sample(range(256), 4):
        code[bin_index] = (-32768, generator.randint(-32768, 32767))
    return code


def pack_word(points):
    value = 0
    for lane, (real, imag) in enumerate(points):
        value |= model.pack_complex(real, imag) << (32 * lane)
    return value


def twiddle_operands():
    # {imag[16:0], real[16:0]} expected at the multiplier, W^0 as exact unity
    words = []
    for inverse in (False, True):
        for multiple in (1, 2, 3):
            for index in range(64):
                exponent = multiple * index
                if exponent == 0:
                    real, imag = 32768, 0
                else:
                    real, imag = model.twiddle(exponent, inverse)
                words.append(((imag & 0x1FFFF) << 17) | (real & 0x1FFFF))
    return words


def write_hex(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)

    frequency = generator.randrange(256)
    code = random_code(generator, frequency)
    samples = [random_beats(generator), random_beats(generator),
               tone_beats(generator, frequency), tone_beats(generator, frequency)]

    # sample store {half, pixel, word}, data set = half
    sample_words = []
    spectrum_words = []
    lane_words = []
    work_words = [0] * (SETS * PIXELS * TABLES * WORDS)
    for data_set in range(SETS):
        for pixel in range(PIXELS):
            beats = samples[PIXELS * data_set + pixel]
            points = []
            for word in range(WORDS):
                captured = model.capture_word(model.beat_word(beats[word]))
                sample_words.append(pack_word(captured))
                points.extend(captured)

            # working store after each pass that writes it, {data set, pixel,
            # table, word}: tables 0 to 2 after forward passes 0 to 2, then
            # 3 + 4 d + k after the multiply pass (k = 0) and inverse passes
            # 0 to 2 of Doppler bin d
            tables = []
            content = points
            for stage in range(3):
                content = model.fft_pass(content, stage, False)
                tables.append(content)

            # spectrum {data set, pixel, word}, natural bin order
            spectrum = model.fft256(points, False)
            spectrum_words.extend(pack_word(spectrum[4 * word:4 * word + 4]) for word in range(WORDS))

            # lanes {data set, pixel, doppler, c}: lane j holds lag 64 j + c
            for doppler in range(model.DOPPLER_BINS):
                content = model.doppler_multiply(spectrum, code, doppler)
                tables.append(content)
                for stage in range(3):
                    content = model.fft_pass(content, stage, True)
                    tables.append(content)
                lags = model.fft256(tables[-4], True)
                lane_words.extend(pack_word([lags[64 * lane + c] for lane in range(4)]) for c in range(WORDS))

            base = (data_set * PIXELS + pixel) * TABLES * WORDS
            for table, content in enumerate(tables):
                for word in range(WORDS):
                    work_words[base + table * WORDS + word] = pack_word(content[4 * word:4 * word + 4])

    write_hex(out / "samples.hex", sample_words, 32)
    write_hex(out / "spectrum.hex", spectrum_words, 32)
    write_hex(out / "lanes.hex", lane_words, 32)
    write_hex(out / "work.hex", work_words, 32)
    write_hex(out / "code.hex", model.code_store_words(code), 64)
    write_hex(out / "twiddle.hex", twiddle_operands(), 9)


if __name__ == "__main__":
    main()
