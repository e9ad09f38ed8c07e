#!/usr/bin/env python3
import cmath
import filecmp
import json
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gme_model as model
import gen_cases

# Worst case of one 64-point transform against the exact DFT/64, in LSB of
# magnitude: six halvings of 0.71 each, and two twiddle products of 0.71 for
# rounding plus 1.42 for the Q16 coefficients at full scale.
FFT_TOLERANCE = 6 * 0.71 + 2 * (0.71 + 1.42)
FFT2D_TOLERANCE = 2 * FFT_TOLERANCE
RSQRT_TOLERANCE = 0.004        # relative, over each whole bin
CROSS_MAGNITUDE_TOLERANCE = 0.005
CROSS_PHASE_TOLERANCE = 2e-4   # radians

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print("%s  %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))


def dft(x, inverse):
    sign = 1 if inverse else -1
    return [sum(complex(*x[n]) * cmath.exp(sign * 2j * math.pi * n * k / 64) for n in range(64)) / 64
            for k in range(64)]


# TABLES

def test_tables():
    hann = model.hann()
    error = max(abs(hann[n] - 32768 * (1 - math.cos(2 * math.pi * n / 64))) for n in range(64) if n != 32)
    check("Hann table against 0.5*(1-cos), 16-bit",
          hann[0] == 0 and hann[32] == 65535 and error <= 0.5 and max(hann) == 65535,
          "largest error %.3f LSB, w[32] = %d" % (error, hann[32]))

    c, d = model.twiddles()
    error = max(max(abs(c[e] - 65536 * math.cos(2 * math.pi * e / 64)),
                    abs(d[e] + 65536 * math.sin(2 * math.pi * e / 64))) for e in range(64))
    fits = all(model.fits_signed(value, 18) for value in c + d)
    check("twiddles against cos and -sin, Q16 in 18 bits", error <= 0.5 and fits,
          "largest error %.3f LSB" % error)

    table = model.rsqrt_table()
    worst = 0.0
    for k, entry in enumerate(table):
        low, high = (1 + k / 64, 1 + (k + 1) / 64) if k < 64 else (2 + 2 * (k - 64) / 64, 2 + 2 * (k - 63) / 64)
        for y in (low, high):
            worst = max(worst, abs(entry * math.sqrt(y) / 32768 - 1))
    check("reciprocal square root table against 1/sqrt over each bin",
          len(table) == 128 and max(table) < 65536 and worst <= RSQRT_TOLERANCE,
          "128 entries, largest relative error %.4f%% (limit %.2f%%)" % (100 * worst, 100 * RSQRT_TOLERANCE))


# FFT

def test_fft():
    rng = random.Random(1)
    worst = 0.0
    order_ok = True
    for trial in range(20):
        amplitude = 1 << rng.randint(8, 16)
        x = [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(64)]
        for inverse in (False, True):
            natural = model.fft64_natural(x, inverse)
            positions = model.fft64(x, inverse)
            order_ok &= all(positions[p] == natural[model.bitrev6(p)] for p in range(64))
            exact = dft(x, inverse)
            worst = max(worst, max(abs(complex(*natural[k]) - exact[k]) for k in range(64)))
    check("fft64 forward and inverse against the float DFT/64",
          worst <= FFT_TOLERANCE and order_ok,
          "40 transforms, largest error %.2f LSB (limit %.2f), position p holds bitrev6(p)"
          % (worst, FFT_TOLERANCE))

    # Worked by hand from half(v) = (v + 1) >> 1: an impulse of 1 stays 1 at every
    # stage, one of -1 becomes 0 at the first.
    plus = [(1, 0)] + [(0, 0)] * 63
    minus = [(-1, 0)] + [(0, 0)] * 63
    ok = all(model.fft64(plus, inverse) == [(1, 0)] * 64 and model.fft64(minus, inverse) == [(0, 0)] * 64
             for inverse in (False, True))
    check("fft64 rounds half up (impulses of +1 and -1)", ok)

    tone = [(round(30000 * math.cos(2 * math.pi * 5 * n / 64)), round(30000 * math.sin(2 * math.pi * 5 * n / 64)))
            for n in range(64)]
    forward = model.fft64_natural(tone, False)
    inverse = model.fft64_natural(tone, True)
    ok = max(range(64), key=lambda k: abs(complex(*forward[k]))) == 5
    ok &= max(range(64), key=lambda k: abs(complex(*inverse[k]))) == 59
    check("fft64 sign convention (tone at +5 lands at bin 5 forward, 59 inverse)", ok,
          "bin 5 = %s" % (forward[5],))

    pixels, _unused = gen_cases.shift_windows(7, 0, 0)
    samples = model.window(pixels)
    spectrum = model.forward_2d(pixels)
    rows = [dft([(value, 0) for value in row], False) for row in samples]
    worst = 0.0
    for kx in range(64):
        column = dft([(rows[y][kx].real, rows[y][kx].imag) for y in range(64)], False)
        worst = max(worst, max(abs(complex(*spectrum[ky][kx]) - column[ky]) for ky in range(64)))
    check("2D forward transform (passes 1 and 3) against the float 2D DFT/4096",
          worst <= FFT2D_TOLERANCE, "largest error %.2f LSB (limit %.2f)" % (worst, FFT2D_TOLERANCE))


def test_range():
    rng = random.Random(3)
    patterns = {
        "flat 255": lambda x, y: 255,
        "checkerboard": lambda x, y: 255 * ((x + y) & 1),
        "columns": lambda x, y: 255 * (x & 1),
        "random 0/255": lambda x, y: rng.choice((0, 255)),
    }
    largest = 0
    ok = True
    for name, pattern in patterns.items():
        pixels = [[pattern(x, y) for x in range(64)] for y in range(64)]
        try:
            samples = model.window(pixels)
            largest = max(largest, max(max(row) for row in samples))
            model.correlate(pixels, pixels)
        except OverflowError as error:
            ok = False
            print("      %s: %s" % (name, error))
    check("18-bit range through passes 1 to 6 on full-scale patterns", ok and largest == 130556,
          "largest window sample %d" % largest)


# CROSS-POWER

def test_cross_power():
    check("cross-power zero case", model.cross_power((0, 0), (1234, -99)) == (0, 0)
          and model.cross_power((5, 7), (0, 0)) == (0, 0))

    # Worked by hand: Q = 1, q = 16384, m = 2^28, m2 = 2^30, e = 1, index 0.
    table = model.rsqrt_table()
    expected = ((16384 * table[0] + 4096) >> 13, 0)
    check("cross-power of (1, 0) by (1, 0)", model.cross_power((1, 0), (1, 0)) == expected,
          "%s, entry 0 = %d" % (expected, table[0]))

    rng = random.Random(2)
    magnitude = 0.0
    phase = 0.0
    ok = True
    for _ in range(50000):
        bits = rng.randint(1, 18)
        a, b, c, d = [rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) for _ in range(4)]
        product = complex(a, b) * complex(c, -d)
        out = model.cross_power((a, b), (c, d))
        ok &= model.fits_signed(out[0], 18) and model.fits_signed(out[1], 18)
        if product == 0:
            ok &= out == (0, 0)
            continue
        value = complex(*out)
        magnitude = max(magnitude, abs(abs(value) / 65536 - 1))
        phase = max(phase, abs(cmath.phase(value / product)))
    check("cross-power against the float normalized product",
          ok and magnitude <= CROSS_MAGNITUDE_TOLERANCE and phase <= CROSS_PHASE_TOLERANCE,
          "50000 samples up to 18 bits, magnitude within %.3f%%, phase within %.1e rad"
          % (100 * magnitude, phase))


# RECOVERY

def test_shifts():
    shifts = [(3, -2), (-7, 5), (0, -13), (14, -14), (-14, 14), (15, 3), (-3, -15), (-16, 12), (5, -16)]
    for number, (dx, dy) in enumerate(shifts):
        ref, cur = gen_cases.shift_windows(100 + number, dx, dy)
        result = model.process_pair(ref, cur)
        index, value = result["candidates"][0]
        verified, vx, vy, best = result["verify"][0]
        found = model.candidate_shift(index)
        ok = found == (dx, dy)
        if abs(dx) <= 14 and abs(dy) <= 14:
            ok &= verified and (vx, vy, best) == (dx, dy, 0)
            note = "verified, SAD %d" % best
        else:
            ok &= not verified and best == 0x3FFFF
            note = "unverified"
        check("shift (%d, %d) recovered by rank 0" % (dx, dy), ok,
              "index %d = (%d, %d), peak %d, %s" % (index, found[0], found[1], value, note))

    pixels = [[0] * 64 for _ in range(64)]
    result = model.process_pair(pixels, pixels)
    ok = [index for index, _value in result["candidates"]] == [0, 1, 2, 3]
    ok &= all(value == 0 for _index, value in result["candidates"])
    check("flat pair of zeros: every sample ties, candidates 0 to 3", ok)


def test_rotation():
    cases = [(8.4375, 1.0, 3), (-8.4375, 1.0, 11), (0.0, 2 ** (2 / 16), 12), (0.0, 2 ** (-3 / 16), 13),
             (8.4375, 2 ** (2 / 16), 14), (14.0625, 1.0, 15)]
    for angle, scale, seed in cases:
        want_angle = angle / 2.8125
        want_scale = -16 * math.log2(scale) + 0.0
        ref, cur = gen_cases.rotate_windows(seed, angle, scale)
        dx, dy, value = model.process_pair(ref, cur, True)["rotation"]
        ok = abs(dx - want_angle) <= 1 and abs(dy - want_scale) <= 1
        check("rotation %.4f deg, scale %.4f" % (angle, scale), ok,
              "angle %d bins (want %+.2f), log-radius %d bins (want %+.2f), peak %d"
              % (dx, want_angle, dy, want_scale, value))


# FRAMING AND MESSAGES

def test_framing():
    ref, cur = gen_cases.shift_windows(5, 1, 2)
    good = model.pair_beats(ref, cur, 0x1234, True)
    early = [(data, user, index == 99) for index, (data, user, _last) in enumerate(good[:100])]
    late = [(data, user, False) for data, user, _last in good] + [(0, 0, False), (0, 0, True)]
    events = model.ingest(good + early + good + late + good)
    kinds = [event[0] for event in events]
    ok = kinds == ["pair", "drop", "pair", "drop", "pair"]
    ok &= [event[1] for event in events] == [0, 512, 612, 1124, 1638]
    first = events[0]
    ok &= first[2:] == (0x1234, True, ref, cur)
    check("framing: early and late tlast dropped, framing restarts after tlast", ok, " ".join(kinds))


def test_messages():
    word = model.translation_message(5, 0xBEEF, 2, (100, 0x2ABCD), (True, -3, 14, 0x1F00F))
    fields = model.decode_message(word)
    ok = word >> 62 == 1 and fields["channel"] == 5 and fields["tag"] == 0xBEEF and fields["rank"] == 2
    ok &= fields["verified"] and fields["dx"] == -3 and fields["dy"] == 14
    ok &= fields["peak"] == 0x2AB and fields["sad"] == 0x1F00F
    word = model.rotation_message(7, 0x0102, (-2, 3, -5))
    fields = model.decode_message(word)
    ok &= word >> 62 == 2 and (fields["dx"], fields["dy"], fields["peak"]) == (-2, 3, -5)
    ok &= word & 0x1FFF == 0
    check("message fields round trip", ok)


def test_case_files():
    directory = gen_cases.CASES_DIR
    listing = os.path.join(directory, "cases.json")
    if not os.path.exists(listing):
        check("case files match cases.json", False, "no tests/cases/cases.json")
        return
    with open(listing) as handle:
        names = list(json.load(handle))
    with tempfile.TemporaryDirectory() as scratch:
        stale = []
        with open(listing) as handle:
            cases = json.load(handle)
        for name in names:
            gen_cases.build_case(name, cases[name], scratch)
            for suffix in (".stream.hex", ".expect.hex"):
                committed = os.path.join(directory, name + suffix)
                if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(scratch, name + suffix), False):
                    stale.append(name + suffix)
    check("case files match a fresh run of gen_cases.py", not stale,
          "%d cases" % len(names) if not stale else "stale: " + " ".join(stale))


def main():
    test_tables()
    test_fft()
    test_range()
    test_cross_power()
    test_shifts()
    test_rotation()
    test_framing()
    test_messages()
    test_case_files()
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
