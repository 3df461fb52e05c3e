#!/usr/bin/env python3
"""Self-check of the reference model against floating-point references."""

import json
import math
import pathlib
import random
import re
import sys

import numpy as np

import brc_model
import gen_tables

ROOT = pathlib.Path(__file__).resolve().parent.parent
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def sv_array(text, name):
    match = re.search(rf"localparam int {name} \[0:(\d+)\] = '\{{([^}}]*)\}};", text)
    if match is None:
        failures.append(f"{name} not found")
        return []
    values = [int(value) for value in match.group(2).replace("\n", " ").split(",")]
    check(len(values) == int(match.group(1)) + 1, f"{name} has {len(values)} entries")
    return values


def check_tables():
    for a in range(1024):
        angle = 2 * math.pi * a / 1024
        for table, reference, name in ((brc_model.SIN, math.sin(angle), "SIN"), (brc_model.COS, math.cos(angle), "COS")):
            expected = 2047 * reference
            check(abs(table[a] - expected) <= 0.5 + 1e-9, f"{name}[{a}] = {table[a]}, expected {expected:.3f}")
            check(abs(table[a]) == math.floor(abs(expected) + 0.5), f"{name}[{a}] not rounded half away from zero")

    for i, angle in enumerate(brc_model.CORDIC_ANGLE):
        expected = math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20
        check(abs(angle - expected) <= 0.5, f"CORDIC_ANGLE[{i}] = {angle}, expected {expected:.3f}")

    # Generated files against the model
    tables = (ROOT / "rtl/brc_tables_pkg.sv").read_text()
    check(sv_array(tables, "QUARTER_SINE") == brc_model.QUARTER_SINE, "rtl QUARTER_SINE differs from the model")
    check(sv_array(tables, "CORDIC_ANGLE") == brc_model.CORDIC_ANGLE, "rtl CORDIC_ANGLE differs from the model")
    coefficients = (ROOT / "rtl/brc_synth_coef_pkg.sv").read_text()
    stored = json.loads((ROOT / "model/coefficients.json").read_text())
    for taps in (2, 3):
        model = gen_tables.synth_coefficients(taps)
        check(sv_array(coefficients, f"SYNTH_COEF_{taps}") == model, f"rtl SYNTH_COEF_{taps} differs from the model")
        check(stored["synth"][str(taps)]["coefficients"] == model, f"coefficients.json differs at {taps} taps")
        for n in range(8):
            branch = [model[8 * m + n] for m in range(taps)]
            check(sum(map(abs, branch)) <= 1 << 15, f"branch {n} of {taps} taps sums over 1.0")
            check(abs(sum(branch) / (1 << 15) - 1) < 0.1, f"branch {n} of {taps} taps DC gain {sum(branch)}")


def check_cordic(generator):
    # Below about 2**23 the 9-bit shift ahead of the CORDIC, not the CORDIC, limits the error
    worst = 0
    for _ in range(20000):
        magnitude = generator.uniform(2 ** 23, 2 ** 27 - 1)
        angle = generator.uniform(-math.pi, math.pi)
        sum_i = int(magnitude * math.cos(angle))
        sum_q = int(magnitude * math.sin(angle))
        phase = brc_model.cordic_phase(sum_i, sum_q)
        expected = math.atan2(sum_q, sum_i) / (2 * math.pi) * 2 ** 16
        error = (phase - expected + 2 ** 15) % 2 ** 16 - 2 ** 15
        worst = max(worst, abs(error))
    check(worst <= 4, f"CORDIC error {worst:.2f} LSB")
    return worst


def check_idft(generator, twiddle):
    worst = 0
    corners = [(2047, 2047), (2047, -2048), (-2048, 2047), (-2048, -2048)]
    patterns = [[generator.choice(corners) for _ in range(8)] for _ in range(2000)]
    patterns += [[(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(8)] for _ in range(20000)]
    for spectrum in patterns:
        result = brc_model.idft8(spectrum, twiddle)
        expected = np.fft.ifft(np.array([re + 1j * im for re, im in spectrum])) * 8
        for (re, im), reference in zip(result, expected):
            worst = max(worst, abs(re - reference.real), abs(im - reference.imag))
            check(-32768 <= re <= 32767 and -32768 <= im <= 32767, "IDFT output out of 16 bits")
    check(worst <= 1.5, f"IDFT error {worst:.2f} LSB against numpy")
    return worst


def check_discriminator(generator):
    for _ in range(200):
        turn = generator.uniform(-0.5, 0.5)
        frequency = generator.randrange(-32, 32) << 18
        samples = []
        for n in range(16):
            angle = 2 * math.pi * (turn + frequency * n / 2 ** 24)
            samples.append((round(1500 * math.cos(angle)), round(1500 * math.sin(angle))))
        markers = [n < 2 for n in range(16)]
        sums = brc_model.window_sums(samples, markers, [frequency])
        phase = brc_model.cordic_phase(*sums[0])
        error = (phase - turn * 2 ** 16 + 2 ** 15) % 2 ** 16 - 2 ** 15
        check(abs(error) <= 8, f"tone phase {phase} for {turn:.5f} turn")

    # Unwrap across half a turn and with a calibration
    tone = [30000, -32000, -26000, 30000, 20000]
    unwrapped = brc_model.unwrap(tone, [1000] * len(tone))
    check(unwrapped == [29000, 32536, 38536, 29000, 19000], f"unwrap {unwrapped}")


def check_synthesis():
    for taps in (2, 3):
        coefficients = gen_tables.synth_coefficients(taps)
        branches = [[(10000, -10000)] * 8 for _ in range(taps + 1)]
        last = brc_model.synthesize(branches, coefficients, taps)[-1]
        for n, (re, im) in enumerate(last):
            gain = sum(coefficients[8 * m + n] for m in range(taps)) / 2 ** 15
            check(abs(re - 10000 * gain) <= 1 and abs(im + 10000 * gain) <= 1, f"synthesis branch {n} at {taps} taps")
        peak = brc_model.synthesize([[(32767, -32768)] * 8] * taps, coefficients, taps)[-1]
        check(all(-32768 <= re <= 32767 and -32768 <= im <= 32767 for re, im in peak), "synthesis saturation")


def check_rotation():
    identity = brc_model.coefficient(0, brc_model.BandSettings())
    check(identity == (2047, 0), f"unit coefficient {identity}")
    check(brc_model.rotate((2047, -2048), identity) == (2046, -2047), "rotation rounding")
    check(brc_model.rotate((2047, 2047), (8000, 8000)) == (0, 2047), "rotation saturation")
    check(brc_model.rotate((-2048, -2048), (8000, 0)) == (-2048, -2048), "rotation negative saturation")


def check_packing():
    word = [(k - 4, -(k + 1) * 1000) for k in range(8)]
    packed = brc_model.pack_composite(word)
    for k, (re, im) in enumerate(word):
        field = (packed >> (32 * k)) & 0xFFFFFFFF
        check(field == (((im & 0xFFFF) << 16) | (re & 0xFFFF)), f"composite sample {k} misplaced")
    lane = brc_model.pack_lane_word((-1, 2), (-2048, 2047))
    check(lane == 0x7FF800002FFF, f"lane word {lane:012x}")
    check(brc_model.unpack_lane_word(lane) == ((-1, 2), (-2048, 2047)), "lane word round trip")
    check(brc_model.pack_corrected((5, -1)) == 0xFFF005, "corrected sample packing")
    check(brc_model.packet_header(1, 15, 0x12, 5, True) == 0x1F128005, "packet header")


def check_stream():
    lane = [brc_model.pack_lane_word((i, -i), (i + 100, -i - 100)) for i in range(64)]
    lane[40] = brc_model.MARKER_WORD
    samples, markers = brc_model.sample_stream(lane, 40, 6)
    check(samples == [(39, -39), (139, -139), (41, -41), (141, -141), (42, -42), (142, -142)], "marker slot fill")
    check(markers == [True, True, False, False, False, False], "marker flags")


def main():
    generator = random.Random(1)
    check_tables()
    cordic = check_cordic(generator)
    idft = check_idft(generator, brc_model.TWIDDLE)
    check_discriminator(generator)
    check_synthesis()
    check_rotation()
    check_packing()
    check_stream()
    print(f"check_model: CORDIC worst {cordic:.2f} LSB, IDFT worst {idft:.2f} LSB")
    for message in failures[:20]:
        print(f"FAIL {message}")
    if failures:
        print(f"check_model: {len(failures)} failures")
        sys.exit(1)
    print("check_model: pass")


if __name__ == "__main__":
    main()
