#!/usr/bin/env python3
"""Self-check of the reference model against floating-point references and a half-turn case."""

import argparse
import json
import math
import pathlib
import random
import re
import sys

from dataclasses import replace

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


def check_hold():
    """CORR_HOLD against the rule and the example of the specification."""
    # lo_valid of window w reaches the pin with sample 16w+35 in the sample
    # register, and a commit at the slot of sample n lands with sample n there
    # and is copied to the active registers 8 cycles later
    for slot in range(36, 2000, 2):
        window = brc_model.hold_window(slot)
        lead = brc_model.WINDOW * window + 35 - slot - 8
        check(1 <= lead <= 15, f"first window held after a slot at sample {slot} has lo_valid {lead} cycles after the copy")
    check(brc_model.hold_window(0) == 0, "a commit at the held marker does not hold window 0")

    # Markers every 64 words, the bit set at the slot of sample 128 and
    # cleared at 256: windows 7 to 14 keep the coefficient of window 6.
    settings = brc_model.Settings(tuple(brc_model.BandSettings(harmonic=band + 1) for band in range(brc_model.BANDS)),
                                  (4096,) * brc_model.BANDS)
    held = brc_model.Settings(tuple(replace(band, corr_hold=True) for band in settings.bands), settings.weights)
    schedule, holds = brc_model.commit_schedules([(0, settings), (128, held), (256, settings)])
    check(schedule == [(0, settings), (8, held), (16, settings)], f"settings schedule {schedule}")
    check([first for first, _ in holds] == [0, 7, 15], f"hold schedule {holds}")
    generator = random.Random(3)
    lane = [brc_model.pack_lane_word((generator.randint(-900, 900), generator.randint(-900, 900)),
                                     (generator.randint(-900, 900), generator.randint(-900, 900))) for _ in range(400)]
    for index in range(10, 400, 64):
        lane[index] = brc_model.MARKER_WORD
    lanes = [lane] * brc_model.BANDS
    result = brc_model.run(lanes, 10, 320, schedule, holds=holds)
    free = brc_model.run(lanes, 10, 320, [(0, settings)])
    in_use = result.in_use[7]
    check(len(set(free.in_use[7][4:16])) > 1, "the example's coefficients do not move")
    check(all(in_use[window] == free.in_use[7][6] for window in range(7, 15)), "windows 7 to 14 do not keep window 6's")
    check(all(in_use[window] == free.in_use[7][window] for window in list(range(7)) + list(range(15, 20))),
          "a window outside the hold lost its own coefficient")
    check(result.tone == free.tone and result.lo == free.lo, "the hold moved a tone phase or the LO phase")
    check(brc_model.BandSettings(harmonic=9, corr_hold=True).registers()[1] == 0x19, "CORR_HOLD is not bit 4")
    zero = brc_model.run(lanes, 10, 64, [(0, held)], holds=[(0, held)])
    check(all(sample == (0, 0) for sample in zero.corrected[0]), "a hold from a core reset does not give zeros")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def packet_settings(words):
    """Settings that a run of write packets and a commit leave active."""
    registers = {target: {} for target in range(brc_model.BANDS + 1)}
    position = 0
    while position < len(words):
        header = words[position]
        op, target, address, count = header >> 28, (header >> 24) & 0xF, (header >> 16) & 0xFF, header & 0xFF
        if op == brc_model.OP_COMMIT:
            break
        check(op == brc_model.OP_WRITE and target <= brc_model.TARGET_TOP, f"packet header {header:08x}")
        for offset, value in enumerate(words[position + 1:position + 1 + count]):
            registers.get(target, {})[(address + offset) & 0xFF] = value
        position += 1 + count
    bands = []
    for band in range(brc_model.BANDS):
        values = [registers[band].get(address, reset) for address, reset in enumerate(brc_model.BandSettings().registers())]
        bands.append(brc_model.BandSettings(values[0] & 0xFFFFFF, values[1] & 0xF, values[2] & 0xFFFF,
                                            values[3] & 0xFFFF, values[4] & 0xFFFF))
    weights = tuple(brc_model.wrap(registers[brc_model.TARGET_TOP].get(band, 0), 16) for band in range(brc_model.BANDS))
    return brc_model.Settings(tuple(bands), weights)


def check_half_turn(directory):
    """Starts on different markers with a band tone near half a turn must agree on L and c."""
    try:
        info = read_hex(directory / "info.hex")
        lanes = [read_hex(directory / f"lane{band}.hex") for band in range(brc_model.BANDS)]
        settings = packet_settings(read_hex(directory / "cfg_init.hex"))
    except (OSError, ValueError) as error:
        failures.append(f"half-turn case: {error}")
        return
    words, period, first_marker, starts, taps, half_band = info[0], info[1], info[2], info[3], info[8], info[11]
    check(info[5] == 0xFFFFFFFF, "half-turn case has a mid-run commit")
    check((2 * period) % brc_model.WINDOW == 0, f"marker period {period} is not whole windows")
    check(starts >= 2, f"half-turn case has {starts} start markers")

    # First tone phase and the run from every start
    first_tone = []
    runs = []
    for marker in range(starts):
        start_word = first_marker + marker * period
        count = 2 * (words - start_word) // brc_model.WINDOW * brc_model.WINDOW
        runs.append(brc_model.run(lanes, start_word, count, [(0, settings)], taps))
        phases = []
        for band in range(brc_model.BANDS):
            samples, markers = brc_model.sample_stream(lanes[band], start_word, brc_model.WINDOW)
            phase = brc_model.cordic_phase(*brc_model.window_sums(samples, markers, [settings.bands[band].nco_freq])[0])
            check(runs[-1].tone[band][0] == brc_model.wrap(phase - settings.bands[band].tone_cal, 16),
                  f"U(0) of band {band} from marker {marker} is not T(0) - C")
            phases.append(phase)
        first_tone.append(phases)

    near_half = [band for band in range(brc_model.BANDS)
                 if all(abs(phases[band]) >= (1 << 15) - (1 << 11) for phases in first_tone)]
    check(half_band in near_half, f"band {half_band} does not start within 1/32 turn of half a turn")
    for band in near_half:
        listed = " ".join(f"{phases[band] / 2 ** 16:+.4f}" for phases in first_tone)
        print(f"check_model: half-turn case, band {band} T(0) by start marker {listed} turn")
    signs = {first_tone[marker][half_band] < 0 for marker in range(starts)}
    check(len(signs) == 2, f"T(0) of band {half_band} has the same sign at every start, so the case tests nothing")

    # Same lane samples seen from different starts. A band that slips a whole turn moves L by
    # 2*W[b] LSB, so the bound must stay below the smallest such step. 64 LSB (1/1024 turn)
    # is about the rms of one window's tone phase from the noise alone.
    lo_bound = 1 << 6
    slips = [2 * abs(weight) for weight in settings.weights if weight]
    check(slips and lo_bound < min(slips), f"bound {lo_bound} LSB does not separate a slip of {min(slips or [0])}")
    lo_seen = {}
    angle_seen = {}
    lo_spread = 0
    angle_spread = [0] * brc_model.BANDS
    compared = 0
    for marker, result in enumerate(runs):
        offset = 2 * marker * period // brc_model.WINDOW
        for window, lo in enumerate(result.lo):
            angles = [(band.static_phase - band.harmonic * (lo & 0xFFFF)) & 0xFFFF for band in settings.bands]
            compared += offset + window in lo_seen
            reference = lo_seen.setdefault(offset + window, lo)
            lo_spread = max(lo_spread, abs(brc_model.wrap(lo - reference, 24)))
            reference_angles = angle_seen.setdefault(offset + window, angles)
            for band in range(brc_model.BANDS):
                angle_spread[band] = max(angle_spread[band], abs(brc_model.wrap(angles[band] - reference_angles[band], 16)))
    check(lo_spread <= lo_bound, f"L differs by {lo_spread} LSB ({lo_spread / 2 ** 16:.4f} turn) between starts")
    for band, spread in enumerate(angle_spread):
        bound = max(1, settings.bands[band].harmonic) * lo_bound
        check(spread <= bound, f"c of band {band} differs by {spread} LSB ({spread / 2 ** 16:.4f} turn) between starts")
    check(compared > 0, "no window is seen from two starts")
    print(f"check_model: half-turn case, {starts} starts, {compared} windows seen again from a later start")
    print(f"check_model: half-turn case, L differs by at most {lo_spread} LSB (bound {lo_bound}), "
          f"c by {' '.join(str(spread) for spread in angle_spread)} LSB per band (bound {lo_bound} times h)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--half-turn", type=pathlib.Path, default=ROOT / "tests" / "cases" / "half_turn",
                        help="case with a band tone near half a turn")
    args = parser.parse_args()

    generator = random.Random(1)
    check_tables()
    cordic = check_cordic(generator)
    idft = check_idft(generator, brc_model.TWIDDLE)
    check_discriminator(generator)
    check_synthesis()
    check_rotation()
    check_packing()
    check_stream()
    check_hold()
    check_half_turn(args.half_turn)
    print(f"check_model: CORDIC worst {cordic:.2f} LSB, IDFT worst {idft:.2f} LSB")
    for message in failures[:20]:
        print(f"FAIL {message}")
    if failures:
        print(f"check_model: {len(failures)} failures")
        sys.exit(1)
    print("check_model: pass")


if __name__ == "__main__":
    main()
