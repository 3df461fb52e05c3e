#!/usr/bin/env python3
"""Bit-accurate model of the band recombiner data path.

Every band's sample stream runs from its held marker through the tone
discriminator and the derotator, the top fuses the tone phases, and the eight
corrected samples of each index go through the inverse DFT and the polyphase
synthesis. All data-path arithmetic is on Python integers.
"""

from dataclasses import dataclass

import gen_tables

BANDS = 8
WINDOW = 16
LO_SAMPLE = 35
APPLY_DELAY = 8
PHASE_BITS = 24
TWIDDLE = 11585
MARKER_WORD = 0x800800800800

OP_WRITE = 1
OP_COMMIT = 3
TARGET_TOP = 8

QUARTER_SINE = gen_tables.quarter_sine()
CORDIC_ANGLE = gen_tables.cordic_angles()


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Sine and cosine from the quarter table
def sine_entry(address):
    quadrant, offset = divmod(address % 1024, 256)
    if quadrant == 0:
        return QUARTER_SINE[offset]
    if quadrant == 1:
        return QUARTER_SINE[256 - offset]
    if quadrant == 2:
        return -QUARTER_SINE[offset]
    return -QUARTER_SINE[256 - offset]


SIN = [sine_entry(a) for a in range(1024)]
COS = [sine_entry(a + 256) for a in range(1024)]


# Settings
@dataclass(frozen=True)
class BandSettings:
    nco_freq: int = 0
    harmonic: int = 0
    static_phase: int = 0
    gain: int = 0x4000
    tone_cal: int = 0
    corr_hold: bool = False

    def registers(self):
        return [self.nco_freq, self.harmonic | (int(self.corr_hold) << 4), self.static_phase, self.gain, self.tone_cal]


@dataclass(frozen=True)
class Settings:
    bands: tuple
    weights: tuple


def settings_at(schedule, window):
    """schedule is a list of (first window, Settings), the first at window 0."""
    active = schedule[0][1]
    for first_window, settings in schedule:
        if first_window <= window:
            active = settings
    return active


def commit_window(start_marker, commit_marker, period):
    """First window that uses a commit landing at commit_marker's slot."""
    if commit_marker <= start_marker:
        return 0
    slot = 2 * (commit_marker - start_marker) * period
    return -(-slot // WINDOW)


# CORR_HOLD is read when lo_valid arrives, which is with sample 16w+35 in the
# sample register. A commit at the slot of sample n copies it to the active
# register APPLY_DELAY cycles later, so it holds or releases every window w
# with 16w+35 >= n+8, one or two windows before its other settings.
def hold_window(slot):
    """First window whose CORR_HOLD comes from a commit at the marker slot of sample slot."""
    return max(0, -(-(slot + APPLY_DELAY - LO_SAMPLE) // WINDOW))


def commit_schedules(commits):
    """Settings and hold schedules of commits given as (first sample of the slot, Settings), the first at 0."""
    schedule = [(-(-slot // WINDOW), settings) for slot, settings in commits]
    holds = [(hold_window(slot), settings) for slot, settings in commits]
    return schedule, holds


# Configuration packets
def packet_header(op, target=0, address=0, count=0, bad_parity=False):
    return (op << 28) | (target << 24) | (address << 16) | (int(bad_parity) << 15) | count


def write_packet(target, address, values):
    return [packet_header(OP_WRITE, target, address, len(values))] + [value & 0xFFFFFFFF for value in values]


def commit_packet():
    return [packet_header(OP_COMMIT)]


def settings_packets(settings):
    words = []
    for band, band_settings in enumerate(settings.bands):
        words += write_packet(band, 0x00, band_settings.registers())
    words += write_packet(TARGET_TOP, 0x00, [weight & 0xFFFF for weight in settings.weights])
    return words + commit_packet()


# Lane words
def pack_lane_word(s0, s1):
    fields = (s0[0], s0[1], s1[0], s1[1])
    word = 0
    for position, value in enumerate(fields):
        word |= (value & 0xFFF) << (12 * position)
    return word


def unpack_lane_word(word):
    fields = [wrap(word >> (12 * position), 12) for position in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def sample_stream(lane, start_word, count):
    """Samples 0..count-1 of a band whose held marker is lane[start_word]."""
    samples = []
    markers = []
    for slot in range((count + 1) // 2):
        index = start_word + slot
        word = lane[index]
        is_marker = word == MARKER_WORD
        if is_marker:
            word = lane[index - 1] if index > 0 else 0
        samples.extend(unpack_lane_word(word))
        markers.extend([is_marker, is_marker])
    return samples[:count], markers[:count]


# Tone discriminator
def cordic_phase(sum_i, sum_q):
    x = sum_i >> 9
    y = sum_q >> 9
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i, angle in enumerate(CORDIC_ANGLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 21)
        y = wrap(y, 21)
        z = wrap(z, 20)
    return wrap(z >> 4, 16)


def window_sums(samples, markers, nco_freqs):
    sums = []
    phase = 0
    for window, frequency in enumerate(nco_freqs):
        sum_i = 0
        sum_q = 0
        for n in range(WINDOW * window, WINDOW * window + WINDOW):
            address = phase >> 14
            x_i, x_q = samples[n]
            if not markers[n]:
                sum_i += x_i * COS[address] + x_q * SIN[address]
                sum_q += x_q * COS[address] - x_i * SIN[address]
            phase = (phase + frequency) & ((1 << PHASE_BITS) - 1)
        sums.append((wrap(sum_i, 28), wrap(sum_q, 28)))
    return sums


def unwrap(tone, calibrations):
    unwrapped = []
    previous = None
    for phase, calibration in zip(tone, calibrations):
        difference = wrap(phase - calibration, 16)
        if previous is None:
            value = difference
        else:
            value = wrap(unwrapped[-1] + wrap(difference - previous, 16), 24)
        unwrapped.append(value)
        previous = difference
    return unwrapped


# Fusion and correction
def fuse(tone_phases, weights):
    total = sum(weight * phase for weight, phase in zip(weights, tone_phases))
    return wrap(total >> 15, 24)


def coefficient(lo_phase, settings):
    angle = (settings.static_phase - (settings.harmonic & 0xF) * (lo_phase & 0xFFFF)) & 0xFFFF
    address = angle >> 6
    return (COS[address] * settings.gain) >> 14, (SIN[address] * settings.gain) >> 14


def rotate(sample, coef):
    x_i, x_q = sample
    k_re, k_im = coef
    y_re = x_i * k_re - x_q * k_im
    y_im = x_i * k_im + x_q * k_re
    return saturate((y_re + (1 << 10)) >> 11, 12), saturate((y_im + (1 << 10)) >> 11, 12)


# Inverse DFT
def twiddle_round(product):
    return (product + 8192) >> 14


def times_j(value):
    return -value[1], value[0]


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


def subtract(a, b):
    return a[0] - b[0], a[1] - b[1]


def idft8(spectrum, twiddle=TWIDDLE):
    u = [add(spectrum[k], spectrum[k + 4]) for k in range(4)]
    d = [subtract(spectrum[k], spectrum[k + 4]) for k in range(4)]
    v = [
        d[0],
        (twiddle_round((d[1][0] - d[1][1]) * twiddle), twiddle_round((d[1][0] + d[1][1]) * twiddle)),
        times_j(d[2]),
        (twiddle_round((-d[3][0] - d[3][1]) * twiddle), twiddle_round((d[3][0] - d[3][1]) * twiddle)),
    ]

    def split(p):
        first = [add(p[k], p[k + 2]) for k in range(2)]
        second = [subtract(p[0], p[2]), times_j(subtract(p[1], p[3]))]
        return first, second

    u0, u1 = split(u)
    v0, v1 = split(v)
    x = [None] * 8
    x[0], x[4] = add(u0[0], u0[1]), subtract(u0[0], u0[1])
    x[2], x[6] = add(u1[0], u1[1]), subtract(u1[0], u1[1])
    x[1], x[5] = add(v0[0], v0[1]), subtract(v0[0], v0[1])
    x[3], x[7] = add(v1[0], v1[1]), subtract(v1[0], v1[1])
    return [(wrap(re, 16), wrap(im, 16)) for re, im in x]


# Polyphase synthesis
def synthesize(branches, coefficients, taps):
    """branches[t][n] is IDFT output n at sample index t."""
    outputs = []
    for t in range(len(branches)):
        word = []
        for n in range(8):
            y_re = 0
            y_im = 0
            for m in range(taps):
                if t - m >= 0:
                    h = coefficients[8 * m + n]
                    y_re += h * branches[t - m][n][0]
                    y_im += h * branches[t - m][n][1]
            word.append((saturate((y_re + (1 << 14)) >> 15, 16), saturate((y_im + (1 << 14)) >> 15, 16)))
        outputs.append(word)
    return outputs


def pack_composite(word):
    packed = 0
    for k, (re, im) in enumerate(word):
        packed |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * k)
    return packed


def pack_corrected(sample):
    return ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)


# Whole data path
@dataclass
class Result:
    tone: list
    lo: list
    corrected: list
    markers: list
    composite: list
    in_use: list = None


def run(lanes, start_word, count, schedule, taps=2, coefficients=None, holds=None, held_before=None):
    """Run all bands from the marker at start_word for count samples (a multiple of 16).

    This is the stream of one alignment. The synthesis history starts at zero,
    as after every alignment, so a stream that a loss of alignment ends is a
    prefix of this result, and the stream after the next alignment is the
    result from its own held marker.

    holds is the schedule of CORR_HOLD (commit_schedules), and held_before
    gives each band's coefficient in use when the stream starts, zero after
    a core reset. A held window keeps the coefficient in use.
    """
    if count % WINDOW:
        raise ValueError("sample count must be whole windows")
    if holds is None:
        if any(band.corr_hold for _, settings in schedule for band in settings.bands):
            raise ValueError("CORR_HOLD needs the hold schedule of its commits")
        holds = schedule
    if held_before is None:
        held_before = [(0, 0)] * BANDS
    if coefficients is None:
        coefficients = gen_tables.synth_coefficients(taps)
    windows = count // WINDOW
    per_window = [settings_at(schedule, w) for w in range(windows)]
    held = [settings_at(holds, w) for w in range(windows)]

    streams = [sample_stream(lane, start_word, count) for lane in lanes]
    tone = []
    for band, (samples, markers) in enumerate(streams):
        sums = window_sums(samples, markers, [s.bands[band].nco_freq for s in per_window])
        phases = [cordic_phase(sum_i, sum_q) for sum_i, sum_q in sums]
        tone.append(unwrap(phases, [s.bands[band].tone_cal for s in per_window]))

    lo = [fuse([tone[band][w] for band in range(BANDS)], per_window[w].weights) for w in range(windows)]

    corrected = []
    in_use = []
    for band, (samples, markers) in enumerate(streams):
        coefs = []
        previous = held_before[band]
        for w in range(windows):
            if not held[w].bands[band].corr_hold:
                previous = coefficient(lo[w], per_window[w].bands[band])
            coefs.append(previous)
        in_use.append(coefs)
        corrected.append([rotate(samples[n], coefs[n // WINDOW]) for n in range(count)])

    branches = [idft8([corrected[band][n] for band in range(BANDS)]) for n in range(count)]
    composite = [pack_composite(word) for word in synthesize(branches, coefficients, taps)]
    return Result(tone, lo, corrected, [markers for _, markers in streams], composite, in_use)
