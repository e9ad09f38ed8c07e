#!/usr/bin/env python3
"""Verifier unit vectors from model/gme_model.py, written under build/."""
import os, random, sys
ROOT = '/work/main'
sys.path.insert(0, os.path.join(ROOT, 'model'))
import gme_model as model

OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, 'build/rtl_c/vectors')
SEED = int(sys.argv[2]) if len(sys.argv) > 2 else 1
rng = random.Random(SEED)

def texture(seed, size=128):
    r = random.Random(seed)
    noise = [[r.randrange(256) for _ in range(size)] for _ in range(size)]
    out = [[0]*size for _ in range(size)]
    for y in range(size):
        for x in range(size):
            acc = 0
            for yy in range(y-2, y+3):
                for xx in range(x-2, x+3):
                    acc += noise[yy % size][xx % size]
            out[y][x] = acc / 25
    mean = sum(map(sum, out)) / size / size
    return [[max(0, min(255, int(round((v - mean) * 3 + 128)))) for v in row] for row in out]

def crop(tex, x0, y0):
    return [[tex[y0 + y][x0 + x] for x in range(64)] for y in range(64)]

def index_of(dx, dy):
    return (dy % 64) * 64 + (dx % 64)

cases = []

def add(name, ref, cur, shifts, ready, slot=None, tag=None, channel=None, values=None):
    cands = []
    for k, (dx, dy) in enumerate(shifts):
        value = values[k] if values else rng.randrange(-(1 << 17), 1 << 17)
        cands.append((index_of(dx, dy), value))
    cases.append(dict(name=name, ref=ref, cur=cur, cands=cands, ready=ready,
                      slot=rng.randrange(2) if slot is None else slot,
                      tag=rng.randrange(1 << 16) if tag is None else tag,
                      channel=rng.randrange(8) if channel is None else channel))

# shifted texture with a true candidate and three others
for n in range(6):
    tex = texture(100 + n)
    sx, sy = rng.randint(-12, 12), rng.randint(-12, 12)
    ref = crop(tex, 32, 32)
    cur = [[min(255, max(0, tex[32 + y - sy][32 + x - sx] + rng.randint(-3, 3))) for x in range(64)] for y in range(64)]
    others = [(rng.randint(-14, 14), rng.randint(-14, 14)) for _ in range(3)]
    shifts = [(sx + rng.randint(-2, 2), sy + rng.randint(-2, 2))] + others
    rng.shuffle(shifts)
    add('shift%d' % n, ref, cur, shifts, ready=[0, 1, 0, 2, 1, 0][n])

# edges of the verified range and the four-word column case
tex = texture(7)
ref = crop(tex, 32, 32)
cur = crop(tex, 30, 33)
add('edges', ref, cur, [(14, -14), (-14, 14), (-1, 0), (1, -13)], ready=0)
add('columns', ref, cur, [(0, 0), (-1, 5), (1, -5), (0, 14)], ready=0)
# unverified candidates mixed in
add('mixed', ref, cur, [(15, 0), (2, 1), (-20, 3), (0, -15)], ready=1)
add('none', ref, cur, [(31, 31), (-32, 0), (0, -32), (16, 16)], ready=1)
add('one_last', ref, cur, [(31, 0), (-15, 0), (0, 15), (3, -3)], ready=0)
# ties: flat windows give equal sums everywhere
flat = [[77] * 64 for _ in range(64)]
add('flat', flat, [[80] * 64 for _ in range(64)], [(0, 0), (5, -7), (-14, 14), (12, 3)], ready=0)
# ties between a few offsets: period-3 stripes in x, period-2 in y
stripes = [[(x % 3) * 60 + (y % 2) * 20 for x in range(64)] for y in range(64)]
add('stripes', stripes, stripes, [(1, 1), (-2, 0), (4, -3), (0, 2)], ready=1)
checker = [[((x // 2 + y) % 2) * 200 for x in range(64)] for y in range(64)]
add('checker', checker, checker, [(0, 0), (1, 1), (-3, 2), (2, -1)], ready=0)
# random noise and long back-pressure on the messages
noise = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
noise2 = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
add('noise', noise, noise2, [(3, 4), (-5, 6), (7, -8), (0, 0)], ready=3)
add('backpressure', ref, cur, [(-2, 1), (2, -1), (0, 0), (5, 5)], ready=3)
# extreme pixel values
black_white = [[255 if (x * 7 + y * 3) % 5 < 2 else 0 for x in range(64)] for y in range(64)]
add('extreme', black_white, [[255 - v for v in row] for row in black_white], [(0, 0), (1, 2), (-3, -4), (6, 1)], ready=0)

os.makedirs(OUT, exist_ok=True)
with open(os.path.join(OUT, 'verifier_cases.hex'), 'w') as cf, \
     open(os.path.join(OUT, 'verifier_pixels.hex'), 'w') as pf, \
     open(os.path.join(OUT, 'verifier_expected.hex'), 'w') as ef:
    for case in cases:
        index = 0
        value = 0
        for k, (i, v) in enumerate(case['cands']):
            index |= i << (12 * k)
            value |= (v & 0x3FFFF) << (18 * k)
        cf.write('%x %x %04x %x %012x %018x\n' % (case['slot'], case['channel'], case['tag'], case['ready'], index, value))
        for image in (case['ref'], case['cur']):
            for row in image:
                for w in range(4):
                    pf.write('%032x\n' % model.pack_pixels(row[16 * w:16 * w + 16]))
        checks = model.verify(case['ref'], case['cur'], case['cands'])
        for rank in range(4):
            ef.write('%016x\n' % model.translation_message(case['channel'], case['tag'], rank, case['cands'][rank], checks[rank]))
print(len(cases), 'cases:', ' '.join(c['name'] for c in cases))
