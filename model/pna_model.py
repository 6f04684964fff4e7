#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pna_model.py : bit-exact reference model of the data path
# ----------------------------------------------------------------------------
"""Bit-exact reference model of the Genesee-PNA data path.

A complex value is an int64 array whose last axis holds (re, im), and a pair
of channels is an axis of length 2 holding (A, B) ahead of it. Every function
accepts extra leading axes and works on each entry alone.
"""

import dataclasses
import math
import sys
import time

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
BRANCHES          = 32
TAPS_PER_BRANCH   = 4
FILTER_LENGTH     = BRANCHES * TAPS_PER_BRANCH
TONES             = 28
SLICES            = 4
LOCAL_TONES       = 7
SLICE_TONES       = LOCAL_TONES + 1
FRAMES_PER_FILL   = 64
OFFSET_BINS       = 32
ACCUMULATOR_WORDS = 512
FIRST_VALID_FRAME = 3
CORDIC_RANGE      = range(12, 19)

ACC_BASE_ADDRESS  = 0x8000
ACC_SLICE_STRIDE  = 0x1000

MASK16            = (1 << 16) - 1
MASK32            = (1 << 32) - 1
MASK64            = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Number operators
# ----------------------------------------------------------------------------
def rnd(value):
    """Round a float to the nearest integer."""
    return math.floor(value + 0.5)


def half(value):
    """Halve with rounding, (v + 1) >> 1."""
    return (value + 1) >> 1


def sat(value, bits):
    """Clip to the range of a signed integer of the given width."""
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


def out_of_range(value, bits):
    """True where a value does not fit a signed integer of the given width."""
    limit = 1 << (bits - 1)
    return (value < -limit) | (value > limit - 1)


def to_signed(value, bits):
    """Take the low bits of a value as a two's complement integer."""
    mask = (1 << bits) - 1
    sign = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) & mask) ^ sign) - sign


def complex_int(re, im):
    """Join real and imaginary parts into one (..., 2) array."""
    return np.stack([re, im], axis=-1)


def rotate(z, cosine, sine, shift):
    """Multiply by (cosine + j sine) scaled 2^15 and round off shift bits."""
    bias = 1 << (shift - 1)
    re = (z[..., 0] * cosine - z[..., 1] * sine + bias) >> shift
    im = (z[..., 0] * sine + z[..., 1] * cosine + bias) >> shift
    return complex_int(re, im)


def minus_j(z):
    """Multiply by -j, which is exact."""
    return complex_int(z[..., 1], -z[..., 0])


def multiply_conjugate(a, b):
    """Exact product a conj(b)."""
    re = a[..., 0] * b[..., 0] + a[..., 1] * b[..., 1]
    im = a[..., 1] * b[..., 0] - a[..., 0] * b[..., 1]
    return complex_int(re, im)


_twiddle_tables = {}


def twiddles(size):
    """Twiddle table (c_m, s_m) for m = 0 .. size-1 as two int64 arrays."""
    if size not in _twiddle_tables:
        angles = [2 * math.pi * m / size for m in range(size)]
        cosine = np.array([rnd(32768 * math.cos(a)) for a in angles], dtype=np.int64)
        sine = np.array([-rnd(32768 * math.sin(a)) for a in angles], dtype=np.int64)
        _twiddle_tables[size] = (cosine, sine)
    return _twiddle_tables[size]


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------
def pack_pair(z):
    """Pack 16-bit (re, im) into a 32-bit word, re in bits 31:16."""
    z = np.asarray(z, dtype=np.int64)
    return ((z[..., 0] & MASK16) << 16) | (z[..., 1] & MASK16)


def unpack_pair(word):
    """Unpack a 32-bit word into 16-bit (re, im), re from bits 31:16."""
    word = np.asarray(word, dtype=np.int64)
    return complex_int(to_signed(word >> 16, 16), to_signed(word, 16))


def pack_channels(z):
    """Pack (A, B) complex values into a 64-bit word, A in bits 31:0."""
    z = np.asarray(z, dtype=np.int64)
    low = pack_pair(z[..., 0, :]).astype(np.uint64)
    high = pack_pair(z[..., 1, :]).astype(np.uint64)
    return (high << np.uint64(32)) | low


def unpack_channels(word):
    """Unpack a 64-bit sample or beat word into (A, B) complex values."""
    if isinstance(word, (list, tuple)):
        word = [int(w) & MASK64 for w in word]
    word = np.asarray(word, dtype=np.uint64)
    low = (word & np.uint64(MASK32)).astype(np.int64)
    high = (word >> np.uint64(32)).astype(np.int64)
    return np.stack([unpack_pair(low), unpack_pair(high)], axis=-2)


def pack_accumulator(parts):
    """Pack 32-bit (re, im) into a 64-bit accumulator word, re in bits 31:0."""
    parts = np.asarray(parts, dtype=np.int64)
    low = (parts[..., 0] & MASK32).astype(np.uint64)
    high = (parts[..., 1] & MASK32).astype(np.uint64)
    return (high << np.uint64(32)) | low


def unpack_accumulator(word):
    """Unpack a 64-bit accumulator word into 32-bit (re, im)."""
    word = np.asarray(word, dtype=np.uint64)
    low = (word & np.uint64(MASK32)).astype(np.int64)
    high = (word >> np.uint64(32)).astype(np.int64)
    return complex_int(to_signed(low, 32), to_signed(high, 32))


def coefficient_words(taps):
    """Coefficient set words 0..63 from taps h[0..127], h[2w] in bits 15:0."""
    taps = np.asarray(taps, dtype=np.int64).reshape(-1, 2)
    return ((taps[:, 1] & MASK16) << 16) | (taps[:, 0] & MASK16)


def coefficient_taps(words):
    """Taps h[0..127] from coefficient set words 0..63."""
    words = np.asarray(words, dtype=np.int64)
    return np.stack([to_signed(words, 16), to_signed(words >> 16, 16)], axis=-1).reshape(-1)


# ----------------------------------------------------------------------------
# Polyphase filter bank
# ----------------------------------------------------------------------------
def filter_bank(history, taps):
    """Branch outputs y[0..31] (..., 32, 2) of one frame from x[32n-96 .. 32n+31] (..., 128, 2)."""
    history = np.asarray(history, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    products = history * taps[:, None]
    total = products.reshape(history.shape[:-2] + (TAPS_PER_BRANCH, BRANCHES, 2)).sum(axis=-3)
    return sat((total + (1 << 14)) >> 15, 16)


# ----------------------------------------------------------------------------
# 32-point radix-2^2 transform
# ----------------------------------------------------------------------------
def radix22(g):
    """Radix-2^2 DIF transform of (..., N, 2) with a halving butterfly, natural order out."""
    size = g.shape[-2]
    if size == 1:
        return g.copy()
    if size == 2:
        a = g[..., 0, :]
        b = g[..., 1, :]
        return np.stack([half(a + b), half(a - b)], axis=-2)

    quarter = size // 4
    a = g[..., 0 * quarter:1 * quarter, :]
    c = g[..., 1 * quarter:2 * quarter, :]
    b = g[..., 2 * quarter:3 * quarter, :]
    d = g[..., 3 * quarter:4 * quarter, :]

    p0 = half(a + b)
    q0 = half(a - b)
    p1 = half(c + d)
    q1 = half(c - d)
    outputs = {
        (0, 0): half(p0 + p1),
        (0, 1): half(p0 - p1),
        (1, 0): half(q0 + minus_j(q1)),
        (1, 1): half(q0 - minus_j(q1)),
    }

    cosine, sine = twiddles(size)
    n3 = np.arange(quarter)
    result = np.empty_like(g)
    for (k1, k2), h in outputs.items():
        m = n3 * (k1 + 2 * k2)
        rotated = rotate(h, cosine[m], sine[m], 15)
        result[..., k1 + 2 * k2::4, :] = radix22(rotated)
    return result


def transform32(branches):
    """Transform output V and bins X (each (..., 32, 2), index b mod 32) of branch outputs y."""
    v = 4 * np.asarray(branches, dtype=np.int64)
    spectrum = radix22(v)
    bins = sat((spectrum + 2) >> 2, 16)
    return spectrum, bins


# ----------------------------------------------------------------------------
# Tone map
# ----------------------------------------------------------------------------
def tone_bin(tone):
    """Channelizer bin of a tone (-14 .. +13)."""
    return tone - 14


def tone_values(bins):
    """Tones 0..27 (..., 28, 2, 2) from channel bins (..., 2, 32, 2)."""
    bins = np.asarray(bins, dtype=np.int64)
    columns = np.arange(TONES) - 14
    return np.moveaxis(bins[..., columns % BRANCHES, :], -2, -3)


def slice_beats(tones):
    """Beats (..., 4, 8, 2, 2) and present mask (4, 8) per slice and local tone from tones."""
    tones = np.asarray(tones, dtype=np.int64)
    beats = np.zeros(tones.shape[:-3] + (SLICES, SLICE_TONES, 2, 2), dtype=np.int64)
    present = np.ones((SLICES, SLICE_TONES), dtype=bool)
    for slice_index in range(SLICES):
        first = slice_index * LOCAL_TONES
        beats[..., slice_index, :LOCAL_TONES, :, :] = tones[..., first:first + LOCAL_TONES, :, :]
        if slice_index + 1 < SLICES:
            beats[..., slice_index, LOCAL_TONES, :, :] = tones[..., first + LOCAL_TONES, :, :]
        else:
            present[slice_index, LOCAL_TONES] = False
    return beats, present


def tone_map(bins):
    """Slice beats and present mask from channel bins (..., 2, 32, 2)."""
    return slice_beats(tone_values(bins))


# ----------------------------------------------------------------------------
# Phase CORDIC
# ----------------------------------------------------------------------------
def cordic_angles(iterations):
    """Angle table A[0 .. iterations-1], one turn = 2^20."""
    return [rnd(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(iterations)]


def cordic_phase(z, iterations=16):
    """Phase (signed 16 bits, one turn = 2^16) of complex values (..., 2)."""
    if iterations not in CORDIC_RANGE:
        raise ValueError("CORDIC_ITERATIONS must be 12 to 18")
    z = np.asarray(z, dtype=np.int64)
    x = 4 * z[..., 0]
    y = 4 * z[..., 1]

    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    angle = np.where(negative, 1 << 19, 0)

    for i, step in enumerate(cordic_angles(iterations)):
        up = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, angle = (np.where(up, x + y_shift, x - y_shift),
                       np.where(up, y - x_shift, y + x_shift),
                       np.where(up, angle + step, angle - step) & ((1 << 20) - 1))

    return to_signed((angle + 8) >> 4, 16)


# ----------------------------------------------------------------------------
# Unwrap
# ----------------------------------------------------------------------------
def unwrap(phases):
    """Unwrapped phases of one fill from phases (64, ...) of frames f = 0..63."""
    phases = np.asarray(phases, dtype=np.int64)
    unwrapped = np.zeros_like(phases)
    total = np.zeros_like(phases[0])
    for frame in range(1, phases.shape[0]):
        step = to_signed(phases[frame] - phases[frame - 1], 16)
        total = sat(total + step, 16)
        unwrapped[frame] = total
    return unwrapped


# ----------------------------------------------------------------------------
# 64-point in-place transform
# ----------------------------------------------------------------------------
BITREV6 = np.array([int(format(k, "06b")[::-1], 2) for k in range(64)])


def fft64(store):
    """In-place radix-2 DIF of 64 words (..., 64, 2); Z[k] is returned at index bitrev6(k)."""
    z = np.array(store, dtype=np.int64)
    cosine, sine = twiddles(64)
    for stage in range(6):
        span = 32 >> stage
        blocks = z.reshape(z.shape[:-2] + (64 // (2 * span), 2, span, 2))
        a = blocks[..., 0, :, :]
        c = blocks[..., 1, :, :]
        m = np.arange(span) << stage
        top = half(a + c)
        bottom = sat(rotate(a - c, cosine[m], sine[m], 16), 16)
        blocks[..., 0, :, :] = top
        blocks[..., 1, :, :] = bottom
    return z


def natural_order(stored):
    """Z[k] in natural order from a transformed store (..., 64, 2)."""
    return np.asarray(stored)[..., BITREV6, :]


# ----------------------------------------------------------------------------
# Post-processing
# ----------------------------------------------------------------------------
def postprocess(spectra):
    """C and D (..., 2, 7, 32, 2) by [spectrum, tone, k-1] and clip flags, from Z (..., 8, 64, 2)."""
    spectra = np.asarray(spectra, dtype=np.int64)
    k = np.arange(1, OFFSET_BINS + 1)
    m = (64 - k) % 64
    zk = spectra[..., k, :]
    zm = spectra[..., m, :]

    a2 = complex_int(zk[..., 0] + zm[..., 0], zk[..., 1] - zm[..., 1])
    b2 = complex_int(zk[..., 1] + zm[..., 1], zm[..., 0] - zk[..., 0])

    cross = multiply_conjugate(a2[..., :LOCAL_TONES, :, :], b2[..., :LOCAL_TONES, :, :])
    a_step = a2[..., :LOCAL_TONES, :, :] - a2[..., 1:, :, :]
    b_step = b2[..., :LOCAL_TONES, :, :] - b2[..., 1:, :, :]
    differential = multiply_conjugate(a_step, b_step)

    results = np.stack([cross, differential], axis=-4)
    clips = out_of_range(results, 32).any(axis=-1)
    return sat(results, 32), clips


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------
def result_addresses():
    """Accumulator address {spectrum, tone, k-1} of each result, shape (2, 7, 32)."""
    spectrum, tone, offset = np.meshgrid(np.arange(2), np.arange(LOCAL_TONES),
                                         np.arange(OFFSET_BINS), indexing="ij")
    return (spectrum << 8) | (tone << 5) | offset


def accumulate(store, results, clips, first, overflow=False):
    """Add one offset frame into an accumulator store (..., 512, 2); returns the store and overflow."""
    store = np.array(store, dtype=np.int64)
    results = np.asarray(results, dtype=np.int64)
    addresses = result_addresses().reshape(-1)
    values = results.reshape(results.shape[:-4] + (addresses.size, 2))

    if first:
        saturated = np.zeros(values.shape, dtype=bool)
        store[..., addresses, :] = values
    else:
        total = store[..., addresses, :] + values
        saturated = out_of_range(total, 32)
        store[..., addresses, :] = sat(total, 32)

    raised = saturated.any(axis=(-2, -1)) | np.asarray(clips).any(axis=(-3, -2, -1))
    return store, np.asarray(overflow) | raised


# ----------------------------------------------------------------------------
# Accumulator readout over APB
# ----------------------------------------------------------------------------
def accumulator_address(slice_index, word, imaginary):
    """APB byte address of one half of an accumulator word."""
    return ACC_BASE_ADDRESS + ACC_SLICE_STRIDE * slice_index + 8 * word + 4 * int(imaginary)


class AccumulatorReadout:
    """APB reads of accumulator halves, holding the imaginary half of a real read."""

    def __init__(self):
        self.held = None

    def read(self, address, stores):
        """Read data (32 bits, unsigned) of an ACC address from stores (4, 512, 2)."""
        offset = address - ACC_BASE_ADDRESS
        if not 0 <= offset < SLICES * ACC_SLICE_STRIDE:
            raise ValueError("not an accumulator address")
        slice_index = offset // ACC_SLICE_STRIDE
        word = (offset % ACC_SLICE_STRIDE) // 8
        imaginary = (offset >> 2) & 1

        if not imaginary:
            self.held = (slice_index, word, int(stores[slice_index][word][1]))
            return int(stores[slice_index][word][0]) & MASK32

        if self.held is not None and self.held[:2] == (slice_index, word):
            value = self.held[2]
        else:
            value = int(stores[slice_index][word][1])
        self.held = None
        return value & MASK32


# ----------------------------------------------------------------------------
# Whole data path
# ----------------------------------------------------------------------------
def sample_array(samples):
    """Samples (N, 2, 2) from 64-bit words, (A, B) complex pairs or such an array."""
    if isinstance(samples, np.ndarray) and samples.ndim == 3:
        return samples.astype(np.int64)
    first = samples[0]
    if isinstance(first, (int, np.integer)):
        return unpack_channels(list(samples))
    pairs = np.asarray(samples)
    if np.iscomplexobj(pairs):
        return np.stack([pairs.real, pairs.imag], axis=-1).astype(np.int64)
    return pairs.astype(np.int64)


@dataclasses.dataclass
class PipelineRun:
    """Every stage of a run, indexed [frame] or [fill, slice] as listed per field."""

    frames: np.ndarray        # (frames,) channelizer frame index n
    branches: np.ndarray      # (frames, channel, 32, 2) filter bank outputs y
    transform: np.ndarray     # (frames, channel, 32, 2) transform output V
    bins: np.ndarray          # (frames, channel, 32, 2) bins X, index b mod 32
    tones: np.ndarray         # (frames, 28, channel, 2)
    beats: np.ndarray         # (frames, slice, 8, channel, 2), zero where absent
    present: np.ndarray       # (slice, 8) beat sent for this local tone
    phases: np.ndarray        # (fill, slice, 64, 8, channel), zero where absent
    unwrapped: np.ndarray     # (fill, slice, 64, 8, channel)
    stores: np.ndarray        # (fill, slice, 512, 2) frame store before the transform
    transformed: np.ndarray   # (fill, slice, 512, 2) frame store after the transform
    spectra: np.ndarray       # (fill, slice, 8, 64, 2) Z[k] in natural order
    results: np.ndarray       # (fill, slice, 2, 7, 32, 2) C and D by [tone, k-1]
    clips: np.ndarray         # (fill, slice, 2, 7, 32)
    accumulators: np.ndarray  # (fill, slice, 512, 2) store after the offset frame
    overflow: np.ndarray      # (fill, slice) sticky overflow after the offset frame

    def accumulator_words(self, fill, slice_index):
        """64-bit words of one slice after fill K (1..F), with unused words zero."""
        return pack_accumulator(self.accumulators[fill - 1, slice_index])


def run_pipeline(samples, taps, iterations=16, first_frame=FIRST_VALID_FRAME, fills=1):
    """Run fills 1..F from sample x[0] with the active taps h[0..127]; returns a PipelineRun."""
    if first_frame < FIRST_VALID_FRAME:
        raise ValueError("frames 0 to 2 read samples from before reset")
    x = sample_array(samples)
    frames = first_frame + np.arange(FRAMES_PER_FILL * fills)
    needed = BRANCHES * (frames[-1] + 1)
    if x.shape[0] < needed:
        raise ValueError(f"{fills} fills from frame {first_frame} need {needed} samples")

    # Channelizer
    window = BRANCHES * frames[:, None] - 96 + np.arange(FILTER_LENGTH)
    history = np.moveaxis(x[window], 1, 2)
    branches = filter_bank(history, taps)
    transform, bins = transform32(branches)
    tones = tone_values(bins)
    beats, present = slice_beats(tones)

    # Phase and unwrap per fill and slice
    per_fill = beats.reshape((fills, FRAMES_PER_FILL) + beats.shape[1:])
    per_fill = np.moveaxis(per_fill, 2, 1)
    phases = cordic_phase(per_fill, iterations)
    unwrapped = np.moveaxis(unwrap(np.moveaxis(phases, 2, 0)), 0, 2)

    # Absent next-tone beats store a zero word
    absent = ~present[None, :, None, :, None]
    phases = np.where(absent, 0, phases)
    unwrapped = np.where(absent, 0, unwrapped)

    # Frame store, transform and post-processing
    stores = np.moveaxis(unwrapped, 2, 3).reshape(fills, SLICES, SLICE_TONES * FRAMES_PER_FILL, 2)
    transformed = fft64(stores.reshape(fills, SLICES, SLICE_TONES, FRAMES_PER_FILL, 2))
    spectra = natural_order(transformed)
    results, clips = postprocess(spectra)

    # Accumulation
    store = np.zeros((SLICES, ACCUMULATOR_WORDS, 2), dtype=np.int64)
    overflow = np.zeros(SLICES, dtype=bool)
    accumulators = []
    flags = []
    for fill in range(fills):
        store, overflow = accumulate(store, results[fill], clips[fill], fill == 0, overflow)
        accumulators.append(store)
        flags.append(overflow)

    return PipelineRun(frames=frames, branches=branches, transform=transform, bins=bins,
                       tones=tones, beats=beats, present=present, phases=phases,
                       unwrapped=unwrapped, stores=stores,
                       transformed=transformed.reshape(stores.shape), spectra=spectra,
                       results=results, clips=clips, accumulators=np.stack(accumulators),
                       overflow=np.stack(flags))


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------
def _check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {detail}")
    return passed


def _to_complex(z):
    return z[..., 0] + 1j * z[..., 1]


def _self_check(seed=1):
    rng = np.random.default_rng(seed)
    results = []

    # CORDIC table against the listed values
    listed = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
              326, 163, 81, 41, 20, 10, 5, 3, 1]
    results.append(_check("cordic angle table", cordic_angles(18) == listed, "18 values"))

    # Filter bank against float sums
    taps = rng.integers(-32768, 32768, FILTER_LENGTH)
    history = rng.integers(-32768, 32768, (200, FILTER_LENGTH, 2))
    branches = filter_bank(history, taps)
    exact = (history * taps[:, None]).reshape(200, 4, 32, 2).sum(axis=1) / 32768.0
    inside = np.abs(exact) < 32767
    error = np.abs(branches - exact)[inside].max()
    clipped = np.all(branches[~inside] == np.where(exact[~inside] > 0, 32767, -32768))
    results.append(_check("filter bank", error <= 0.5 and clipped, f"max error {error:.3f} LSB"))

    # 32-point transform against numpy
    # The limits allow one LSB of complex error per rounding step (halving or
    # twiddle), which also covers the quantized twiddle values.
    branches = rng.integers(-32768, 32768, (2000, BRANCHES, 2))
    spectrum, bins = transform32(branches)
    reference = np.fft.fft(_to_complex(4 * branches), axis=-1) / 32
    error_v = np.abs(_to_complex(spectrum) - reference).max()
    error_x = np.abs(_to_complex(bins) - reference / 4).max()
    results.append(_check("transform32 V", error_v <= 7.0, f"max error {error_v:.2f} LSB, limit 7"))
    results.append(_check("transform32 X", error_x <= 2.5, f"max error {error_x:.2f} LSB, limit 2.5"))

    # 64-point transform against numpy
    store = rng.integers(-16384, 16384, (2000, 64, 2))
    spectra = natural_order(fft64(store))
    reference = np.fft.fft(_to_complex(store), axis=-1) / 64
    error = np.abs(_to_complex(spectra) - reference).max()
    results.append(_check("fft64", error <= 6.0, f"max error {error:.2f} LSB, limit 6"))

    # CORDIC against atan2
    # The limit is the angle left after the last iteration plus 3 LSB for the
    # truncated shifts, which needs inputs above a quarter of full scale.
    radius = rng.uniform(8192, 32767, 20000)
    theta = rng.uniform(-math.pi, math.pi, 20000)
    values = np.stack([np.round(radius * np.cos(theta)), np.round(radius * np.sin(theta))], axis=-1)
    values = sat(values.astype(np.int64), 16)
    ideal = np.arctan2(values[:, 1], values[:, 0]) * 65536 / (2 * math.pi)
    for iterations in CORDIC_RANGE:
        phase = cordic_phase(values, iterations)
        error = np.abs((phase - ideal + 32768) % 65536 - 32768).max()
        limit = 65536 / (2 * math.pi) * 2.0 ** (1 - iterations) + 3
        results.append(_check(f"cordic {iterations} iterations", error <= limit,
                              f"max error {error:.2f} LSB, limit {limit:.2f}"))

    # Unwrap on wrapping ramps
    frames = np.arange(FRAMES_PER_FILL)
    ramps = np.stack([30000 + 500 * frames, 30000 - 500 * frames, -20000 + 3000 * frames], axis=-1)
    unwrapped = unwrap(to_signed(ramps, 16))
    expected = np.stack([500 * frames, -500 * frames, np.minimum(3000 * frames, 32767)], axis=-1)
    results.append(_check("unwrap ramps", np.array_equal(unwrapped, expected),
                          "rising, falling and saturating"))

    # Post-processing against separate channel spectra
    store = rng.integers(-16384, 16384, (100, SLICE_TONES, 64, 2))
    spectra = np.round(np.fft.fft(_to_complex(store), axis=-1) / 64)
    spectra = sat(np.stack([spectra.real, spectra.imag], axis=-1).astype(np.int64), 16)
    processed, clips = postprocess(spectra)
    a2 = 2 * np.fft.fft(store[..., 0], axis=-1)[..., 1:33] / 64
    b2 = 2 * np.fft.fft(store[..., 1], axis=-1)[..., 1:33] / 64
    cross = a2[:, :7] * np.conj(b2[:, :7])
    differential = (a2[:, :7] - a2[:, 1:]) * np.conj(b2[:, :7] - b2[:, 1:])
    scale = np.abs(_to_complex(processed)).max()
    error = max(np.abs(_to_complex(processed[:, 0]) - cross).max(),
                np.abs(_to_complex(processed[:, 1]) - differential).max()) / scale
    results.append(_check("postprocess", error < 1e-3 and not clips.any(),
                          f"max relative error {error:.1e}"))

    # Accumulation, saturation and overflow
    limit = (1 << 31) - 1
    store = np.zeros((ACCUMULATOR_WORDS, 2), dtype=np.int64)
    large = np.full((2, LOCAL_TONES, OFFSET_BINS, 2), limit // 2 + 1, dtype=np.int64)
    no_clips = np.zeros((2, LOCAL_TONES, OFFSET_BINS), dtype=bool)
    store, overflow_one = accumulate(store, large, no_clips, first=True)
    store, overflow_two = accumulate(store, large, no_clips, first=False)
    store, overflow_three = accumulate(store, -large, no_clips, first=True, overflow=overflow_two)
    one_clip = no_clips.copy()
    one_clip[1, 6, 31] = True
    _, overflow_four = accumulate(store, large, one_clip, first=True)
    passed = (not overflow_one and overflow_two and overflow_three and overflow_four
              and store[0, 0] == -(limit // 2 + 1) and store[255, 0] == 0)
    results.append(_check("accumulate", passed, "write, saturate, sticky flag, clip"))

    # Readout hold
    stores = np.zeros((SLICES, ACCUMULATOR_WORDS, 2), dtype=np.int64)
    stores[2, 300] = (-1, 5)
    readout = AccumulatorReadout()
    real = readout.read(accumulator_address(2, 300, 0), stores)
    stores[2, 300] = (7, 9)
    held = readout.read(accumulator_address(2, 300, 1), stores)
    fresh = readout.read(accumulator_address(2, 300, 1), stores)
    results.append(_check("readout hold", (real, held, fresh) == (MASK32, 5, 9), "real, held, fetched"))

    return all(results)


def _example_taps():
    position = (np.arange(FILTER_LENGTH) - (FILTER_LENGTH - 1) / 2) / BRANCHES
    window = np.hanning(FILTER_LENGTH + 2)[1:-1]
    prototype = (window * np.sinc(position)).reshape(TAPS_PER_BRANCH, BRANCHES)

    # Equal branch sums keep a tone on a bin centre out of every other bin
    prototype /= prototype.sum(axis=0)
    return np.round(0.9 * 32767 * prototype / prototype.max()).astype(np.int64).reshape(-1)


def _comb_workload(count, seed=1, amplitude=1000, noise=2e-3):
    """Return samples (count, 2, 2) of the 28-tone comb and the phase of each tone."""
    rng = np.random.default_rng(seed)
    index = np.arange(count)
    common = np.cumsum(rng.normal(0, noise, (TONES, count)), axis=1)
    own = np.cumsum(rng.normal(0, noise / 4, (2, TONES, count)), axis=2)
    start = rng.uniform(-math.pi, math.pi, (2, TONES, 1))
    ramp = 2 * math.pi * np.outer(np.arange(TONES) - 14, index) / BRANCHES
    phase = start + ramp + common + own
    signal = (amplitude * np.exp(1j * phase)).sum(axis=1)
    samples = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
    return sat(np.moveaxis(samples, 0, 1).astype(np.int64), 16), start + common[None] + own


def _pipeline_check(fills=5):
    results = []
    taps = _example_taps()
    count = BRANCHES * (FIRST_VALID_FRAME + FRAMES_PER_FILL * fills)
    samples, truth = _comb_workload(count)

    started = time.time()
    run = run_pipeline(samples, taps, fills=fills)
    elapsed = time.time() - started
    results.append(_check(f"pipeline {fills} fills", elapsed < 60, f"{count} samples in {elapsed:.2f} s"))

    # Tone phases of a clean comb
    # Bins of about 900 are rounded to within 1.5 LSB, which allows up to 17
    # LSB of phase, so the limit is 25 LSB.
    clean, start = _comb_workload(count, noise=0)
    clean_run = run_pipeline(clean, taps, fills=1)
    expected = start[..., :1] * 65536 / (2 * math.pi)
    measured = np.transpose(cordic_phase(clean_run.tones), (2, 1, 0))
    error = np.abs((measured - expected + 32768) % 65536 - 32768).max()
    results.append(_check("tone phases", error < 25, f"max error {error:.1f} LSB, limit 25"))

    # Same run from packed words
    words = [int(w) for w in pack_channels(samples)]
    again = run_pipeline(words, taps, fills=2)
    results.append(_check("samples as words", np.array_equal(again.accumulators, run.accumulators[:2]),
                          "accumulators equal"))

    # Last slice has no next tone
    last = run.results[:, SLICES - 1]
    results.append(_check("slice 3 D_6 equals C_6", np.array_equal(last[:, 1, 6], last[:, 0, 6]),
                          f"{fills} fills"))

    # Identical channels give real cross-spectra
    twins = samples.copy()
    twins[:, 1] = twins[:, 0]
    twin = run_pipeline(twins, taps, fills=1)
    cross = _to_complex(twin.results[..., 0, :, :, :])
    ratio = np.abs(cross.imag).sum() / np.abs(cross).sum()
    results.append(_check("identical channels", ratio < 0.01 and (cross.real >= 0).all(),
                          f"sum |imag| / sum |C| {ratio:.4f}"))

    # Later fills add
    total = run.results[:2].sum(axis=0)
    added = np.array_equal(run.accumulators[1][:, result_addresses()], total)
    results.append(_check("fills add", added and not run.overflow.any(), "fill 2 = fill 1 + result 2"))
    return all(results)


if __name__ == "__main__":
    started = time.time()
    passed = _self_check()
    passed = _pipeline_check() and passed
    print(f"{'all checks passed' if passed else 'some checks FAILED'} in {time.time() - started:.1f} s")
    sys.exit(0 if passed else 1)
