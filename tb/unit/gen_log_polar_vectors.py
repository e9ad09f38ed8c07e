#!/usr/bin/env python3
"""log_polar unit vectors from model/gme_model.py, written under build/."""
import os, random, sys
ROOT = '/work/main'
sys.path.insert(0, os.path.join(ROOT, 'model'))
import gme_model as model

OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, 'build/rtl_c/vectors')
SEED = int(sys.argv[2]) if len(sys.argv) > 2 else 1
rng = random.Random(SEED)
LIMIT = (1 << 17) - 1

def random_sample():
    kind = rng.random()
    if kind < 0.05:
        return (0, 0)
    if kind < 0.15:        # tiny values: leading one below bit 3
        return (rng.randint(-2, 2), rng.randint(-2, 2))
    if kind < 0.25:        # saturating magnitudes
        return (rng.choice([-1, 1]) * rng.randint(1 << 16, LIMIT), rng.randint(-LIMIT, LIMIT))
    bits = rng.randint(0, 17)
    span = (1 << bits) - 1
    return (max(-LIMIT, min(LIMIT, rng.randint(-span, span))), max(-LIMIT, min(LIMIT, rng.randint(-span, span))))

def random_spectrum():
    return [[random_sample() for _ in range(64)] for _ in range(64)]

def texture_spectrum(seed, dx, dy):
    r = random.Random(seed)
    size = 96
    noise = [[r.randrange(256) for _ in range(size)] for _ in range(size)]
    smooth = [[sum(noise[(y + j) % size][(x + i) % size] for j in range(3) for i in range(3)) // 9
               for x in range(size)] for y in range(size)]
    ref = [[smooth[16 + y][16 + x] for x in range(64)] for y in range(64)]
    cur = [[smooth[16 + y - dy][16 + x - dx] for x in range(64)] for y in range(64)]
    return model.forward_2d(ref), model.forward_2d(cur)

cases = []
cases.append(('random', random_spectrum(), random_spectrum()))
R, C = texture_spectrum(5, 3, -2)
cases.append(('texture', R, C))
boundary = [[(v, -v) for v in ((LIMIT, -LIMIT, 1 << 16, -(1 << 16), (1 << 16) - 1, 46340, 46341, 65535, 3, 2, 1, 0, 4, 5, 7, 8, 15, 16) * 4)[:64]] for _ in range(64)]
cases.append(('boundary', boundary, random_spectrum()))

os.makedirs(OUT, exist_ok=True)
mask = (1 << 18) - 1
with open(os.path.join(OUT, 'log_polar_spectra.hex'), 'w') as sf, open(os.path.join(OUT, 'log_polar_maps.hex'), 'w') as mf:
    for name, R, C in cases:
        for row in range(64):
            for col in range(64):
                (a, b), (c, d) = R[row][col], C[row][col]
                sf.write('%05x %05x %05x %05x\n' % (a & mask, b & mask, c & mask, d & mask))
        ref_map, cur_map = model.log_polar(R, C)
        for r in range(64):
            for w in range(4):
                mf.write('%032x %032x\n' % (model.pack_pixels(ref_map[r][16 * w:16 * w + 16]),
                                            model.pack_pixels(cur_map[r][16 * w:16 * w + 16])))
print(len(cases), 'cases:', ' '.join(c[0] for c in cases))
