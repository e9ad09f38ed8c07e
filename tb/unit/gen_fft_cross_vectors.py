#!/usr/bin/env python3
# Unit vectors for fft64_tb and cross_power_tb, from the reference model; run from the repository root.
import math
import os
import pathlib
import random
import sys

ROOT = pathlib.Path.cwd()  # run from the repository root
sys.path.insert(0, str(ROOT / "model"))
import gme_model as model  # noqa: E402

OUT = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "fft64_cross"
FFT_LATENCY = 88
CROSS_LATENCY = 16
rng = random.Random(int(os.environ.get("SEED", "20261225")))


def h18(value):
    return "%05x" % (value & 0x3FFFF)


# FFT FRAMES

def disc(radius):
    while True:
        re = rng.randint(-radius, radius)
        im = rng.randint(-radius, radius)
        if re * re + im * im <= radius * radius:
            return (re, im)


def frame_random_disc():
    return [disc(131000) for _ in range(64)]


def frame_random_small():
    r = rng.choice([1, 3, 20, 300, 5000])
    return [disc(r) for _ in range(64)]


def frame_real_window():
    pixels = [[rng.randint(0, 255) for _ in range(64)] for _ in range(64)]
    rows = model.window(pixels)
    return [(v, 0) for v in rows[rng.randrange(64)]]


def frame_real_extreme():
    kind = rng.randrange(5)
    if kind == 0:
        return [(130556, 0)] * 64
    if kind == 1:
        return [((-1) ** n * 130556, 0) for n in range(64)]
    if kind == 2:
        frame = [(0, 0)] * 64
        frame[rng.randrange(64)] = (rng.choice([130556, -131000, 131000]), 0)
        return frame
    if kind == 3:
        return [(rng.choice([-131000, 131000]), 0) for _ in range(64)]
    frame = [(0, 0)] * 64
    frame[rng.randrange(64)] = (0, rng.choice([-131000, 131000]))
    return frame


def frame_tone():
    k = rng.randrange(64)
    amp = rng.choice([131000, 100000, 777])
    phase = rng.random() * 2 * math.pi
    return [(int(amp * math.cos(2 * math.pi * k * n / 64 + phase) * 0.9999),
             int(amp * math.sin(2 * math.pi * k * n / 64 + phase) * 0.9999)) for n in range(64)]


def frame_spectrum_column():
    pixels = [[rng.randint(0, 255) for _ in range(64)] for _ in range(64)]
    rows = model.row_pass(model.window(pixels))
    col = rng.randrange(64)
    return [rows[r][col] for r in range(64)]


def frame_cross_column():
    ref = [[rng.randint(0, 255) for _ in range(64)] for _ in range(64)]
    dx, dy = rng.randint(-8, 8), rng.randint(-8, 8)
    cur = [[ref[(y - dy) % 64][(x - dx) % 64] for x in range(64)] for y in range(64)]
    R = model.forward_2d(ref)
    C = model.forward_2d(cur)
    col = rng.randrange(64)
    return [model.cross_power(C[r][col], R[r][col]) for r in range(64)]


def twiddle_ties(x, inverse):
    """Number of twiddle products of the model's algorithm that round an exact half."""
    re = [v[0] for v in x]
    im = [v[1] for v in x]
    c = model.TWIDDLE_C
    d = model.TWIDDLE_D_INVERSE if inverse else model.TWIDDLE_D
    ties = 0
    for stage in range(3):
        L = 64 >> (2 * stage)
        half, quarter = L // 2, L // 4
        for b in range(0, 64, L):
            for i in range(half):
                p, q = b + i, b + i + half
                re[p], re[q] = (re[p] + re[q] + 1) >> 1, (re[p] - re[q] + 1) >> 1
                im[p], im[q] = (im[p] + im[q] + 1) >> 1, (im[p] - im[q] + 1) >> 1
            for h in (0, 1):
                for i in range(quarter):
                    p = b + h * half + i
                    q = p + quarter
                    vr, vi = re[q], im[q]
                    if h == 1:
                        vr, vi = (-vi, vr) if inverse else (vi, -vr)
                    re[p], re[q] = (re[p] + vr + 1) >> 1, (re[p] - vr + 1) >> 1
                    im[p], im[q] = (im[p] + vi + 1) >> 1, (im[p] - vi + 1) >> 1
            if stage < 2:
                for h in (0, 1):
                    for k in (0, 1):
                        for i in range(quarter):
                            m = b + h * half + k * quarter + i
                            e = (64 // L) * i * (h + 2 * k)
                            xr = re[m] * c[e] - im[m] * d[e]
                            xi = re[m] * d[e] + im[m] * c[e]
                            ties += (xr & 0xFFFF) == 0x8000
                            ties += (xi & 0xFFFF) == 0x8000
                            re[m], im[m] = (xr + 32768) >> 16, (xi + 32768) >> 16
    assert list(zip(re, im)) == model.fft64(x, inverse)
    return ties


def tie_frames(count):
    """Frames in which some twiddle product is an exact half, to pin the rounding."""
    found = []
    while len(found) < count:
        frame = rng.choice([frame_random_disc, frame_random_small])()
        inverse = rng.random() < 0.5
        try:
            out = model.fft64(frame, inverse)
        except OverflowError:
            continue
        if twiddle_ties(frame, inverse):
            found.append((frame, inverse, out))
    return found


FRAME_KINDS = [frame_random_disc, frame_random_disc, frame_random_small, frame_real_window,
               frame_real_extreme, frame_tone, frame_spectrum_column, frame_cross_column]


def make_frame():
    while True:
        frame = rng.choice(FRAME_KINDS)()
        inverse = rng.random() < 0.5
        try:
            out = model.fft64(frame, inverse)
        except OverflowError:
            continue
        return frame, inverse, out


def fft_vectors():
    stim = []
    expect = []
    stats = {"frames": 0, "forward": 0, "inverse": 0, "gaps64": 0, "idle": 0}
    last_valid = -10**9

    def idle(cycles):
        # index free to jump only once nothing is in flight
        for _ in range(cycles):
            t = len(stim)
            counting = t <= last_valid + FFT_LATENCY
            index = (stim[-1][1] + 1) % 64 if counting and stim else rng.randrange(64)
            stim.append((0, index, rng.randrange(2), rng.randrange(16),
                         rng.randint(-131072, 131071), rng.randint(-131072, 131071)))

    def frame(chosen=None):
        nonlocal last_valid
        samples, inverse, out = chosen if chosen else make_frame()
        tag = rng.randrange(16)
        stats["frames"] += 1
        stats["inverse" if inverse else "forward"] += 1
        for p in range(64):
            t = len(stim)
            stim.append((1, p, int(inverse), tag, samples[p][0], samples[p][1]))
            expect.append((t + FFT_LATENCY, p, int(inverse), tag, out[p][0], out[p][1]))
            last_valid = t

    def gap64():
        stats["gaps64"] += 1
        for p in range(64):
            stim.append((0, p, rng.randrange(2), rng.randrange(16),
                         rng.randint(-131072, 131071), rng.randint(-131072, 131071)))

    idle(7)
    for _ in range(3):
        frame()
    gap64()
    frame()
    gap64()
    gap64()
    frame()
    frame()
    idle(FFT_LATENCY + 40)
    stats["idle"] += 1
    for _ in range(4):
        frame()
    idle(FFT_LATENCY + 1)
    stats["idle"] += 1
    frame()
    for _ in range(300):
        roll = rng.random()
        if roll < 0.1:
            gap64()
        elif roll < 0.13:
            idle(FFT_LATENCY + 1 + rng.randrange(30))
            stats["idle"] += 1
        frame()
    ties = tie_frames(40)
    stats["tie_frames"] = len(ties)
    for chosen in ties:
        frame(chosen)
    idle(FFT_LATENCY + 20)

    with open(OUT / "fft64_stimulus.hex", "w") as f:
        for v, index, inv, tag, re, im in stim:
            f.write("%x %02x %x %x %s %s\n" % (v, index, inv, tag, h18(re), h18(im)))
    with open(OUT / "fft64_expected.hex", "w") as f:
        for cycle, index, inv, tag, re, im in expect:
            f.write("%08x %02x %x %x %s %s\n" % (cycle, index, inv, tag, h18(re), h18(im)))
    print("fft64: %d cycles, %d outputs, %s" % (len(stim), len(expect), stats))


# CROSS-POWER

EXTREMES = [-131072, -131071, -131070, -65536, -2, -1, 0, 1, 2, 65536, 131070, 131071]


def cross_pairs():
    pairs = []
    # zero products
    def clamp(v):
        return max(-131072, min(131071, v))

    pairs += [((0, 0), (0, 0)), ((0, 0), (5, -7)), ((123, -456), (0, 0)), ((0, 0), (-131072, -131072))]
    # extremes, every combination of a few
    for a in (-131072, 131071, -131071, 0, 1, -1):
        for b in (-131072, 131071, 0, -1):
            for c in (-131072, 131071, 0, 1):
                for d in (-131072, 131071, 0, -1):
                    pairs.append(((a, b), (c, d)))
    # powers of two, both signs, so Q = +-2^j and -(2^j - 1) occur
    for j in range(18):
        for sign in (1, -1):
            v = sign * (1 << j) if j < 17 else sign * (1 << 17) if sign < 0 else (1 << 17) - 1
            pairs.append(((v, 0), (1, 0)))
            pairs.append(((0, v), (1, 0)))
            pairs.append(((v, v), (1, 0)))
            pairs.append(((v, clamp(-v)), (1, 0)))
            pairs.append(((v, 0), (0, 1)))
            pairs.append(((v - sign, v - sign), (1, 0)))
            pairs.append(((v, 0), (v, 0)))
            pairs.append(((v, 0), (0, v)))
    # tiny
    for _ in range(400):
        pairs.append(((rng.randint(-3, 3), rng.randint(-3, 3)), (rng.randint(-3, 3), rng.randint(-3, 3))))
    # random extremes
    for _ in range(2000):
        pairs.append(tuple((rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(2)))
    # full range
    for _ in range(20000):
        pairs.append(tuple((rng.randint(-131072, 131071), rng.randint(-131072, 131071)) for _ in range(2)))
    # log-uniform magnitudes, so every shift occurs
    for _ in range(20000):
        def value():
            bits = rng.randint(0, 17)
            return rng.choice((-1, 1)) * rng.randint(0, (1 << bits) - 1) if bits else 0
        pairs.append(((value(), value()), (value(), value())))
    # realistic spectra
    ref = [[rng.randint(0, 255) for _ in range(64)] for _ in range(64)]
    cur = [[ref[(y - 3) % 64][(x + 5) % 64] if rng.random() < 0.9 else rng.randint(0, 255)
            for x in range(64)] for y in range(64)]
    R = model.forward_2d(ref)
    C = model.forward_2d(cur)
    for r in range(64):
        for c in range(64):
            pairs.append((C[r][c], R[r][c]))
    return pairs


def cross_vectors():
    pairs = cross_pairs()
    stim = []
    expect = []
    stats = {"pairs": len(pairs), "zero": 0, "e0": 0, "e1": 0, "shift": set(), "index": set(),
             "m2_2^31": 0}
    for i, (cur, ref) in enumerate(pairs):
        assert all(model.fits_signed(v, 18) for v in cur + ref)
        if rng.random() < 0.02:
            for _ in range(rng.choice([1, 3, 16, 40])):
                stim.append((0, rng.randrange(64), rng.randrange(16),
                             *(rng.randint(-131072, 131071) for _ in range(4))))
        detail = model.cross_power_detail(cur, ref)
        if detail["zero"]:
            stats["zero"] += 1
        else:
            stats["e%d" % detail["e"]] += 1
            stats["shift"].add(detail["s"])
            stats["index"].add(detail["index"])
            if detail["m2"] == 1 << 31:
                stats["m2_2^31"] += 1
        out = detail["out"]
        assert model.fits_signed(out[0], 18) and model.fits_signed(out[1], 18)
        t = len(stim)
        index = i % 64
        tag = (i // 64) % 16
        stim.append((1, index, tag, cur[0], cur[1], ref[0], ref[1]))
        expect.append((t + CROSS_LATENCY, index, tag, out[0], out[1]))
    for _ in range(CROSS_LATENCY + 8):
        stim.append((0, 0, 0, 0, 0, 0, 0))
    with open(OUT / "cross_power_stimulus.hex", "w") as f:
        for v, index, tag, a, b, c, d in stim:
            f.write("%x %02x %x %s %s %s %s\n" % (v, index, tag, h18(a), h18(b), h18(c), h18(d)))
    with open(OUT / "cross_power_expected.hex", "w") as f:
        for cycle, index, tag, re, im in expect:
            f.write("%08x %02x %x %s %s\n" % (cycle, index, tag, h18(re), h18(im)))
    stats["shift"] = "%d values, %d to %d" % (len(stats["shift"]), min(stats["shift"]), max(stats["shift"]))
    stats["index"] = "%d of 128 entries" % len(stats["index"])
    print("cross_power: %d cycles, %d outputs, %s" % (len(stim), len(expect), stats))


if __name__ == "__main__":
    fft_vectors()
    cross_vectors()
