# ----------------------------------------------------------------------------
# fluke_model.py
# Bit-exact reference model of the correlator bank
# ----------------------------------------------------------------------------

import math

import numpy as np

POINTS           = 256
PASSES           = 4
DOPPLER_BINS     = 8
DOPPLER_OFFSET   = 4
BEATS_PER_PERIOD = 64
SAMPLE_SHIFT     = 3
POWER_SHIFT      = 8
ACC_MAX          = (1 << 32) - 1
WORD_MASK_16     = 0xFFFF

FLAG_TLAST_EARLY   = 1
FLAG_TLAST_MISSING = 2
FLAG_PIXEL_LEAD    = 4


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def sat16(value):
    return np.clip(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_complex(real, imag):
    return ((int(imag) & WORD_MASK_16) << 16) | (int(real) & WORD_MASK_16)


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def digit_reverse(index):
    digits = [(index >> (2 * position)) & 3 for position in range(4)]
    return 64 * digits[0] + 16 * digits[1] + 4 * digits[2] + digits[3]


DIGIT_REVERSE = np.array([digit_reverse(n) for n in range(POINTS)])


def to_arrays(points):
    values = np.asarray(points, dtype=np.int64).reshape(-1, 2)
    return values[:, 0].copy(), values[:, 1].copy()


def to_points(real, imag):
    return [(int(a), int(b)) for a, b in zip(real, imag)]


# ----------------------------------------------------------------------------
# Sample capture
# ----------------------------------------------------------------------------

def capture_word(tdata96, shift=SAMPLE_SHIFT):
    """Convert one smp_tdata beat to its four 16-bit complex samples.

    Sample i sits in bits [24i+23:24i], I in the low 12 bits and Q in the
    high 12 bits. Each component is sign-extended and shifted left by
    `shift` (3 in the design, so bits 14..3 carry it). Returns a list of
    four (re, im) tuples, sample 0 first.
    """
    samples = []
    for index in range(4):
        field = (tdata96 >> (24 * index)) & 0xFFFFFF
        real = signed(field, 12) << shift
        imag = signed(field >> 12, 12) << shift
        samples.append((real, imag))
    return samples


def beat_word(samples12):
    """Pack four 12-bit (I, Q) samples into one 96-bit smp_tdata value."""
    word = 0
    for index, (real, imag) in enumerate(samples12):
        field = (int(real) & 0xFFF) | ((int(imag) & 0xFFF) << 12)
        word |= field << (24 * index)
    return word


# ----------------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------------

def _clamp16(value):
    return max(-32768, min(32767, value))


def twiddle(e, inverse):
    """Q1.15 twiddle W(e) as (re, im); e = 0 is never multiplied."""
    angle = 2.0 * math.pi * e / POINTS
    real = _clamp16(math.floor(32768.0 * math.cos(angle) + 0.5))
    sign = 1.0 if inverse else -1.0
    imag = _clamp16(math.floor(sign * 32768.0 * math.sin(angle) + 0.5))
    return real, imag


TWIDDLE_TABLE = {
    inverse: (np.array([twiddle(e, inverse)[0] for e in range(POINTS)], dtype=np.int64),
              np.array([twiddle(e, inverse)[1] for e in range(POINTS)], dtype=np.int64))
    for inverse in (False, True)
}


# ----------------------------------------------------------------------------
# Complex multiplies
# ----------------------------------------------------------------------------

def cmul_arrays(a_real, a_imag, w_real, w_imag):
    real = sat16((a_real * w_real - a_imag * w_imag + 16384) >> 15)
    imag = sat16((a_real * w_imag + a_imag * w_real + 16384) >> 15)
    return real, imag


def cmul_conj_arrays(x_real, x_imag, c_real, c_imag):
    real = sat16((x_real * c_real + x_imag * c_imag + 16384) >> 15)
    imag = sat16((x_imag * c_real - x_real * c_imag + 16384) >> 15)
    return real, imag


# ----------------------------------------------------------------------------
# Radix-4 transform
# ----------------------------------------------------------------------------

def transform_pass_arrays(real, imag, stage, inverse):
    """One radix-4 DIF pass on int64 arrays of shape (..., 256).

    Arrays are in storage position order before and after the pass.
    """
    stride = 4 ** (3 - stage)
    shape = real.shape[:-1] + (4 ** stage, 4, stride)
    x_real = real.reshape(shape)
    x_imag = imag.reshape(shape)
    r0, r1, r2, r3 = (x_real[..., m, :] for m in range(4))
    i0, i1, i2, i3 = (x_imag[..., m, :] for m in range(4))

    # butterfly, full precision
    sums = [
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
    ]
    if inverse:
        sums[1], sums[3] = sums[3], sums[1]

    # scale, twiddle, write back in place
    offset = np.arange(stride)
    table_real, table_imag = TWIDDLE_TABLE[inverse]
    out_real = np.empty_like(x_real)
    out_imag = np.empty_like(x_imag)
    for q, (y_real, y_imag) in enumerate(sums):
        z_real = sat16((y_real + 2) >> 2)
        z_imag = sat16((y_imag + 2) >> 2)
        exponent = q * offset * 4 ** stage
        m_real, m_imag = cmul_arrays(z_real, z_imag, table_real[exponent], table_imag[exponent])
        unity = exponent == 0
        out_real[..., q, :] = np.where(unity, z_real, m_real)
        out_imag[..., q, :] = np.where(unity, z_imag, m_imag)
    return out_real.reshape(real.shape), out_imag.reshape(imag.shape)


def transform_arrays(real, imag, inverse):
    """Four passes from natural order input to natural order output."""
    for stage in range(PASSES):
        real, imag = transform_pass_arrays(real, imag, stage, inverse)
    return real[..., DIGIT_REVERSE], imag[..., DIGIT_REVERSE]


def fft_pass(points_in_place, s, inverse):
    """Apply transform pass s (0..3) to one 256-point vector.

    `points_in_place` is a list of 256 (re, im) tuples in storage position
    order, the content of the working store before pass s (for s = 0 that is
    natural sample or bin order). The result is the content after the pass,
    again in storage position order, with every output written in place to
    the point whose digit d(3-s) equals its butterfly output index. After
    pass 3 position n = (d3 d2 d1 d0) holds bin or lag 64 d0 + 16 d1 + 4 d2 + d3.
    `inverse` selects the inverse butterfly and twiddles. This interface is
    kept stable for unit tests that compare the engine pass by pass.
    """
    real, imag = to_arrays(points_in_place)
    real, imag = transform_pass_arrays(real, imag, s, inverse)
    return to_points(real, imag)


def fft256(points, inverse):
    """Full 256-point transform of natural order input.

    Returns a list of 256 (re, im) tuples in natural order: bin k for the
    forward transform, lag for the inverse. Each transform scales by 1/256.
    """
    real, imag = to_arrays(points)
    real, imag = transform_arrays(real, imag, inverse)
    return to_points(real, imag)


# ----------------------------------------------------------------------------
# Code store and Doppler selection
# ----------------------------------------------------------------------------

def code_store_words(code):
    """The 64 words of 256 bits; word w holds bins 4w..4w+7 in slots 0..7."""
    words = []
    for word in range(POINTS // 4):
        value = 0
        for slot in range(8):
            real, imag = code[(4 * word + slot) % POINTS]
            value |= pack_complex(real, imag) << (32 * slot)
        words.append(value)
    return words


def code_select(words, w, d):
    """Four code bins that multiply spectrum word w in Doppler bin d."""
    first = (4 * w + DOPPLER_OFFSET - d) % POINTS
    word = words[first >> 2]
    slot = first & 3
    return [unpack_complex(word >> (32 * (slot + lane))) for lane in range(4)]


def doppler_code_arrays(code):
    """Code value that meets every bin k in every Doppler bin, shape (8, 256)."""
    words = code_store_words(code)
    real = np.zeros((DOPPLER_BINS, POINTS), dtype=np.int64)
    imag = np.zeros((DOPPLER_BINS, POINTS), dtype=np.int64)
    for d in range(DOPPLER_BINS):
        for w in range(POINTS // 4):
            for lane, (a, b) in enumerate(code_select(words, w, d)):
                real[d, 4 * w + lane] = a
                imag[d, 4 * w + lane] = b
    return real, imag


def doppler_multiply(spectrum, code, d):
    """P_d[k] = X[k] times conj(C[(k - d + 4) mod 256]), both natural order.

    `spectrum` is the forward transform output X, `code` the 256 code bins
    C[b] as loaded through CODE_DATA. Returns 256 (re, im) in natural order.
    """
    x_real, x_imag = to_arrays(spectrum)
    c_real, c_imag = doppler_code_arrays(code)
    real, imag = cmul_conj_arrays(x_real, x_imag, c_real[d], c_imag[d])
    return to_points(real, imag)


# ----------------------------------------------------------------------------
# Power and correlation
# ----------------------------------------------------------------------------

def power_arrays(real, imag):
    return (real * real + imag * imag) >> POWER_SHIFT


def power(v):
    """Top 24 bits of re^2 + im^2 for one (re, im) pass-3 output."""
    real, imag = v
    return (real * real + imag * imag) >> POWER_SHIFT


def correlate_arrays(real, imag, code_real, code_imag, chunk=64):
    """Powers of shape (..., 8, 256) for sample arrays of shape (..., 256).

    `code_real` and `code_imag` come from doppler_code_arrays.
    """
    shape = real.shape[:-1]
    real = real.reshape(-1, POINTS)
    imag = imag.reshape(-1, POINTS)
    result = np.empty((real.shape[0], DOPPLER_BINS, POINTS), dtype=np.int64)
    for start in range(0, real.shape[0], chunk):
        part = slice(start, start + chunk)
        x_real, x_imag = transform_arrays(real[part], imag[part], False)
        p_real, p_imag = cmul_conj_arrays(x_real[:, None, :], x_imag[:, None, :],
                                          code_real[None], code_imag[None])
        r_real, r_imag = transform_arrays(p_real, p_imag, True)
        result[part] = power_arrays(r_real, r_imag)
    return result.reshape(shape + (DOPPLER_BINS, POINTS))


def correlate(samples, code):
    """powers[d][lag] of one period of 256 captured (re, im) samples."""
    real, imag = to_arrays(samples)
    code_real, code_imag = doppler_code_arrays(code)
    powers = correlate_arrays(real, imag, code_real, code_imag)
    return powers.tolist()


# ----------------------------------------------------------------------------
# Detection word
# ----------------------------------------------------------------------------

DETECTION_FIELDS = (
    ("power",            0, 32),
    ("power_previous",  32, 32),
    ("power_next",      64, 32),
    ("lag",             96,  8),
    ("doppler",        104,  3),
    ("pixel",          107,  1),
    ("zero",           108,  4),
    ("sequence",       112, 16),
)


def detection_word(**fields):
    word = 0
    for name, low, width in DETECTION_FIELDS:
        value = int(fields.get(name, 0))
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def detection_fields(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in DETECTION_FIELDS}


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

class PixelFraming:
    """Beat counter and discard state of one pixel."""

    def __init__(self):
        self.count = 0
        self.skipping = False
        self.dropping = False
        self.beats = []


def frame_periods(beats, shift=SAMPLE_SHIFT):
    """Split a beat stream into stored periods per pixel.

    Returns (periods, flags): periods[p] is a list of (real, imag) int64
    arrays of 256 captured samples, flags the FLAG_* bits that were set.
    A period is dropped by the pixel lead rule when its pixel has already
    stored two more periods than the other pixel.
    """
    framing = [PixelFraming(), PixelFraming()]
    periods = [[], []]
    flags = 0
    for tdata, tid, tlast in beats:
        pixel = int(tid) & 1
        state = framing[pixel]

        # missing tlast recovery
        if state.skipping:
            if tlast:
                state.skipping = False
            continue

        # first beat, lead rule
        if state.count == 0:
            state.beats = []
            state.dropping = len(periods[pixel]) - len(periods[1 - pixel]) >= 2
            if state.dropping:
                flags |= FLAG_PIXEL_LEAD

        state.beats.append(capture_word(tdata, shift))
        if tlast and state.count < BEATS_PER_PERIOD - 1:
            flags |= FLAG_TLAST_EARLY
            state.count = 0
        elif state.count == BEATS_PER_PERIOD - 1 and not tlast:
            flags |= FLAG_TLAST_MISSING
            state.count = 0
            state.skipping = True
        elif state.count == BEATS_PER_PERIOD - 1:
            if not state.dropping:
                samples = np.array(state.beats, dtype=np.int64).reshape(POINTS, 2)
                periods[pixel].append((samples[:, 0].copy(), samples[:, 1].copy()))
            state.count = 0
        else:
            state.count += 1
    return periods, flags


# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

class Bank:
    """Whole bank from beat stream to detection words.

    `code` is the list of 256 code bins (re, im) loaded before enable rises,
    `integration_length` is 1..256. run(beats) takes a list of
    (tdata, tid, tlast) and returns (detections, flags): the 128-bit
    detection words in output order and the FLAG_* bits (ERRORS bits 3..1).
    Subclasses may override accumulate() to model a faulty lane.
    """

    def __init__(self, code, integration_length, sample_shift=SAMPLE_SHIFT):
        assert 1 <= integration_length <= 256
        self.code = list(code)
        self.integration_length = integration_length
        self.sample_shift = sample_shift
        self.code_real, self.code_imag = doppler_code_arrays(self.code)
        self.accumulators = np.zeros((2, DOPPLER_BINS, POINTS), dtype=np.int64)
        self.saturated = False
        self.powers = None

    def accumulate(self, pixel, powers, first):
        if first:
            total = powers.copy()
        else:
            total = np.minimum(self.accumulators[pixel] + powers, ACC_MAX)
        self.saturated |= bool((total == ACC_MAX).any())
        self.accumulators[pixel] = total

    def peak(self, pixel, sequence):
        values = self.accumulators[pixel]

        # lowest d, then lowest lag
        index = int(np.argmax(values.reshape(-1)))
        doppler, lag = divmod(index, POINTS)
        return detection_word(
            power=values[doppler, lag],
            power_previous=values[doppler, (lag - 1) % POINTS],
            power_next=values[doppler, (lag + 1) % POINTS],
            lag=lag,
            doppler=doppler,
            pixel=pixel,
            sequence=sequence & 0xFFFF,
        )

    def run(self, beats):
        periods, flags = frame_periods(beats, self.sample_shift)
        count = min(len(periods[0]), len(periods[1]))
        detections = []
        if count == 0:
            return detections, flags

        # transforms, batched and exact
        powers = []
        for pixel in range(2):
            real = np.stack([periods[pixel][n][0] for n in range(count)])
            imag = np.stack([periods[pixel][n][1] for n in range(count)])
            powers.append(correlate_arrays(real, imag, self.code_real, self.code_imag))
        self.powers = powers

        # accumulate and search, period by period
        for index in range(count):
            position = index % self.integration_length
            for pixel in range(2):
                self.accumulate(pixel, powers[pixel][index], position == 0)
            if position == self.integration_length - 1:
                sequence = index // self.integration_length
                detections.extend(self.peak(pixel, sequence) for pixel in range(2))
        return detections, flags
