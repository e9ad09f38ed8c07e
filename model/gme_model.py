import math

SIZE = 64
NOT_VERIFIED_SAD = 0x3FFFF
VERIFY_LIMIT = 14
VERIFY_REACH = 2


# HELPERS

def bitrev6(value):
    result = 0
    for _ in range(6):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = [bitrev6(p) for p in range(SIZE)]


def round_half_up(value):
    return math.floor(value + 0.5)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_of(position):
    return position if position < SIZE // 2 else position - SIZE


# TABLES

def hann():
    return [min(65535, round_half_up(65536 * 0.5 * (1 - math.cos(2 * math.pi * n / SIZE))))
            for n in range(SIZE)]


def twiddles():
    """Forward twiddles W[e] = c[e] + j*d[e], e = 0..63, Q16. The inverse negates d."""
    c = [round_half_up(65536 * math.cos(2 * math.pi * e / SIZE)) for e in range(SIZE)]
    d = [round_half_up(-65536 * math.sin(2 * math.pi * e / SIZE)) for e in range(SIZE)]
    return c, d


def rsqrt_table():
    table = []
    for k in range(128):
        if k < 64:
            y = 1 + (k + 0.5) / 64
        else:
            y = 2 + (2 * (k - 64) + 1) / 64
        table.append(round_half_up(32768 / math.sqrt(y)))
    return table


def log_polar_tables():
    rho = [round_half_up(1024 * 2 ** (1 + r / 16)) for r in range(SIZE)]
    cos = [round_half_up(16384 * math.cos(math.pi * a / SIZE)) for a in range(SIZE)]
    sin = [round_half_up(16384 * math.sin(math.pi * a / SIZE)) for a in range(SIZE)]
    return rho, cos, sin


HANN = hann()
TWIDDLE_C, TWIDDLE_D = twiddles()
TWIDDLE_D_INVERSE = [-value for value in TWIDDLE_D]
RSQRT = rsqrt_table()
RHO, COS, SIN = log_polar_tables()


# FFT

def _check_range(values, where):
    if min(values) < -(1 << 17) or max(values) >= (1 << 17):
        raise OverflowError("%s: sample outside 18 bits" % where)


def fft64(x, inverse=False, trace=None):
    """64-point radix-2^2 DIF FFT. Returns the samples in output position order:
    position p holds frequency bitrev6(p). A list given as trace gets the 64
    samples after each of the three stages."""
    if len(x) != SIZE:
        raise ValueError("fft64 takes 64 samples")
    re = [sample[0] for sample in x]
    im = [sample[1] for sample in x]
    _check_range(re, "fft64 input")
    _check_range(im, "fft64 input")
    c = TWIDDLE_C
    d = TWIDDLE_D_INVERSE if inverse else TWIDDLE_D

    for stage in range(3):
        L = SIZE >> (2 * stage)
        half_length = L // 2
        quarter = L // 4
        for b in range(0, SIZE, L):

            # BF2I
            for i in range(half_length):
                p = b + i
                q = p + half_length
                ur, ui, vr, vi = re[p], im[p], re[q], im[q]
                re[p] = (ur + vr + 1) >> 1
                im[p] = (ui + vi + 1) >> 1
                re[q] = (ur - vr + 1) >> 1
                im[q] = (ui - vi + 1) >> 1

            # BF2II
            for h in (0, 1):
                for i in range(quarter):
                    p = b + h * half_length + i
                    q = p + quarter
                    ur, ui, vr, vi = re[p], im[p], re[q], im[q]
                    if h == 1:
                        if inverse:
                            vr, vi = -vi, vr
                        else:
                            vr, vi = vi, -vr
                    re[p] = (ur + vr + 1) >> 1
                    im[p] = (ui + vi + 1) >> 1
                    re[q] = (ur - vr + 1) >> 1
                    im[q] = (ui - vi + 1) >> 1

            # twiddle
            if stage < 2:
                step = SIZE // L
                for h in (0, 1):
                    for k in (0, 1):
                        for i in range(quarter):
                            m = b + h * half_length + k * quarter + i
                            e = step * i * (h + 2 * k)
                            real, imag = re[m], im[m]
                            re[m] = (real * c[e] - imag * d[e] + 32768) >> 16
                            im[m] = (real * d[e] + imag * c[e] + 32768) >> 16

        _check_range(re, "fft64 stage %d" % stage)
        _check_range(im, "fft64 stage %d" % stage)
        if trace is not None:
            trace.append(list(zip(re, im)))

    return list(zip(re, im))


def fft64_natural(x, inverse=False):
    """fft64 with the output put back in natural frequency order."""
    out = fft64(x, inverse)
    natural = [None] * SIZE
    for p in range(SIZE):
        natural[BITREV[p]] = out[p]
    return natural


# CROSS-POWER

def cross_power(cur, ref):
    """Normalized cur * conj(ref) for one frequency; cur and ref are (re, im)."""
    a, b = cur
    c, d = ref
    Qr = a * c + b * d
    Qi = b * c - a * d
    if Qr == 0 and Qi == 0:
        return (0, 0)

    n = max(abs(Qr), abs(Qi)).bit_length()
    s = n - 15
    if s >= 0:
        qr, qi = Qr >> s, Qi >> s
    else:
        qr, qi = Qr << -s, Qi << -s

    m = qr * qr + qi * qi
    if m < (1 << 30):
        m2, e = m << 2, 1
    else:
        m2, e = m, 0

    if m2 >> 31 & 1:
        index = 64 + (m2 >> 25 & 63)
    else:
        index = m2 >> 24 & 63
    T = RSQRT[index]

    Pr = (qr * T + (1 << (13 - e))) >> (14 - e)
    Pi = (qi * T + (1 << (13 - e))) >> (14 - e)
    return (Pr, Pi)


def cross_power_detail(cur, ref):
    """Intermediate values of cross_power, for unit vectors of the RTL."""
    a, b = cur
    c, d = ref
    Qr = a * c + b * d
    Qi = b * c - a * d
    detail = {"Qr": Qr, "Qi": Qi}
    if Qr == 0 and Qi == 0:
        detail.update(zero=True, out=(0, 0))
        return detail
    n = max(abs(Qr), abs(Qi)).bit_length()
    s = n - 15
    qr, qi = (Qr >> s, Qi >> s) if s >= 0 else (Qr << -s, Qi << -s)
    m = qr * qr + qi * qi
    m2, e = (m << 2, 1) if m < (1 << 30) else (m, 0)
    index = 64 + (m2 >> 25 & 63) if m2 >> 31 & 1 else m2 >> 24 & 63
    detail.update(zero=False, n=n, s=s, qr=qr, qi=qi, m=m, m2=m2, e=e, index=index,
                  T=RSQRT[index], out=cross_power(cur, ref))
    return detail


# WINDOW

def window(pixels):
    """Hann window of a 64x64 window given as pixels[y][x]; real samples[y][x]."""
    samples = []
    for y in range(SIZE):
        row = []
        for x in range(SIZE):
            wxy = (HANN[x] * HANN[y] + 32768) >> 16
            row.append((pixels[y][x] * wxy + 64) >> 7)
        samples.append(row)
    return samples


# 2D PASSES

def row_pass(rows, inverse=False):
    """Passes 1 and 2: one FFT a row, each output written at its natural frequency."""
    spectrum = []
    for row in rows:
        samples = [value if isinstance(value, tuple) else (value, 0) for value in row]
        spectrum.append(fft64_natural(samples, inverse))
    return spectrum


def column_pass(spectrum, inverse=False):
    """Passes 3 and 4: one FFT a column, in place at natural frequency rows."""
    out = [list(row) for row in spectrum]
    for col in range(SIZE):
        column = fft64_natural([spectrum[row][col] for row in range(SIZE)], inverse)
        for row in range(SIZE):
            out[row][col] = column[row]
    return out


def cross_power_pass(reference, current):
    """Pass 5: cross-power of each column, inverse FFT, written back in place."""
    out = [list(row) for row in current]
    for col in range(SIZE):
        column = [cross_power(current[row][col], reference[row][col]) for row in range(SIZE)]
        column = fft64_natural(column, True)
        for row in range(SIZE):
            out[row][col] = column[row]
    return out


def correlation_pass(spectrum):
    """Pass 6: inverse FFT of each row. Returns (index, real part) in stream order."""
    stream = []
    for y in range(SIZE):
        out = fft64(spectrum[y], True)
        for p in range(SIZE):
            stream.append((y * SIZE + BITREV[p], out[p][0]))
    return stream


def forward_2d(pixels):
    """Passes 1 and 3 (or 2 and 4) on one window: spectrum[ky][kx]."""
    return column_pass(row_pass(window(pixels)))


# PEAK

def peak_top4(samples):
    """Four largest of (index, value) samples, ties to the lower index, rank 0 first."""
    best = []
    for index, value in samples:
        key = (-value, index)
        if len(best) < 4 or key < best[-1]:
            best.append(key)
            best.sort()
            del best[4:]
    return [(index, -negative) for negative, index in best]


def candidate_shift(index):
    return shift_of(index % SIZE), shift_of(index // SIZE)


# VERIFIER

def sad(ref, cur, ox, oy):
    total = 0
    for y in range(16, 48):
        cur_row = cur[y]
        ref_row = ref[y - oy]
        for x in range(16, 48):
            total += abs(cur_row[x] - ref_row[x - ox])
    return total


def verify(ref, cur, cands):
    """Block match of each candidate. Returns (verified, dx, dy, sad) per candidate."""
    results = []
    for index, _value in cands:
        dx, dy = candidate_shift(index)
        if abs(dx) > VERIFY_LIMIT or abs(dy) > VERIFY_LIMIT:
            results.append((False, dx, dy, NOT_VERIFIED_SAD))
            continue
        best = None
        for j in range(-VERIFY_REACH, VERIFY_REACH + 1):
            for i in range(-VERIFY_REACH, VERIFY_REACH + 1):
                total = sad(ref, cur, dx + i, dy + j)
                if best is None or total < best[0]:
                    best = (total, dx + i, dy + j)
        results.append((True, best[1], best[2], best[0]))
    return results


# LOG-POLAR MAPS

def level(sample):
    re, im = sample
    m = re * re + im * im
    if m == 0:
        return 0
    E = m.bit_length() - 1
    # Where E < 3 the bits below the leading one are padded with zeros (m = 3 gives F = 4).
    F = (m >> (E - 3)) & 7 if E >= 3 else (m << (3 - E)) & 7
    return min(255, 8 * E + F)


def log_polar_bin(r, a):
    """Frequency (iu, iv) and fractions (fu, fv) sampled by map bin (r, a)."""
    uq = (RHO[r] * COS[a] + (1 << 19)) >> 20
    vq = (RHO[r] * SIN[a] + (1 << 19)) >> 20
    return uq >> 4, vq >> 4, uq & 15, vq & 15


def log_polar_map(spectrum):
    levels = [[level(sample) for sample in row] for row in spectrum]
    image = []
    for r in range(SIZE):
        row = []
        for a in range(SIZE):
            iu, iv, fu, fv = log_polar_bin(r, a)
            L00 = levels[iv % SIZE][iu % SIZE]
            L10 = levels[iv % SIZE][(iu + 1) % SIZE]
            L01 = levels[(iv + 1) % SIZE][iu % SIZE]
            L11 = levels[(iv + 1) % SIZE][(iu + 1) % SIZE]
            total = ((16 - fu) * (16 - fv) * L00 + fu * (16 - fv) * L10
                     + (16 - fu) * fv * L01 + fu * fv * L11 + 128)
            row.append(total >> 8)
        image.append(row)
    return image


def log_polar(R, C):
    """Reference and current maps, map[r][a], from the spectra after pass 4."""
    return log_polar_map(R), log_polar_map(C)


# PAIR

def correlate(ref, cur):
    """Passes 1 to 6 on a pair of windows. Returns (R, C, candidates); R and C are
    the spectra after pass 4."""
    R = forward_2d(ref)
    C = forward_2d(cur)
    correlation = correlation_pass(cross_power_pass(R, C))
    return R, C, peak_top4(correlation)


def process_pair(ref, cur, select=False):
    """Whole job of one tile pair. ref and cur are pixels[y][x]."""
    R, C, cands = correlate(ref, cur)
    result = {"candidates": cands, "verify": verify(ref, cur, cands), "rotation": None}
    if select:
        ref_map, cur_map = log_polar(R, C)
        _R, _C, map_cands = correlate(ref_map, cur_map)
        index, value = map_cands[0]
        dx, dy = candidate_shift(index)
        result["rotation"] = (dx, dy, value)
        result["maps"] = (ref_map, cur_map)
        result["map_candidates"] = map_cands
    return result


# MESSAGES

def translation_message(channel, tag, rank, candidate, check):
    _index, value = candidate
    verified, dx, dy, best = check
    return ((1 << 62) | (channel & 7) << 59 | (tag & 0xFFFF) << 43 | rank << 41
            | int(verified) << 40 | (dx & 63) << 34 | (dy & 63) << 28
            | ((value & 0x3FFFF) >> 8) << 18 | (best & 0x3FFFF))


def rotation_message(channel, tag, rotation):
    dx, dy, value = rotation
    return ((2 << 62) | (channel & 7) << 59 | (tag & 0xFFFF) << 43
            | (dx & 63) << 37 | (dy & 63) << 31 | (value & 0x3FFFF) << 13)


def messages(channel, tag, result):
    """Four translation messages, then the rotation message if the pair was selected."""
    out = [translation_message(channel, tag, rank, result["candidates"][rank], result["verify"][rank])
           for rank in range(4)]
    if result["rotation"] is not None:
        out.append(rotation_message(channel, tag, result["rotation"]))
    return out


def decode_message(word):
    kind = word >> 62
    fields = {"kind": kind, "channel": word >> 59 & 7, "tag": word >> 43 & 0xFFFF}
    if kind == 1:
        fields.update(rank=word >> 41 & 3, verified=bool(word >> 40 & 1),
                      dx=to_signed(word >> 34, 6), dy=to_signed(word >> 28, 6),
                      peak=word >> 18 & 0x3FF, sad=word & 0x3FFFF)
    elif kind == 2:
        fields.update(dx=to_signed(word >> 37, 6), dy=to_signed(word >> 31, 6),
                      peak=to_signed(word >> 13, 18))
    return fields


# STREAM FRAMING

def beat_pixels(window_pixels, beat):
    row = window_pixels[beat // 4]
    start = 16 * (beat % 4)
    return row[start:start + 16]


def pack_pixels(pixels):
    data = 0
    for i, pixel in enumerate(pixels):
        data |= (pixel & 0xFF) << (8 * i)
    return data


def unpack_pixels(data):
    return [(data >> (8 * i)) & 0xFF for i in range(16)]


def pair_beats(ref, cur, tag, select=False):
    """The 512 beats of a pair as (tdata, tuser, tlast)."""
    beats = []
    for beat in range(512):
        source = ref if beat < 256 else cur
        data = pack_pixels(beat_pixels(source, beat % 256))
        user = (tag & 0xFFFF) | (int(select) << 16) if beat == 0 else 0
        beats.append((data, user, beat == 511))
    return beats


def ingest(beats):
    """Framing of a beat sequence of (tdata, tuser, tlast). Returns one event per frame:
    ("pair", first_beat, tag, select, ref, cur) or ("drop", first_beat)."""
    events = []
    count = 0
    discarding = False
    first = 0
    words = []
    user = 0
    for number, (data, tuser, tlast) in enumerate(beats):
        if discarding:
            if tlast:
                events.append(("drop", first))
                discarding = False
                count = 0
            continue
        if count == 0:
            first = number
            words = []
            user = tuser
        words.append(data)
        if count == 511:
            if tlast:
                pixels = [unpack_pixels(word) for word in words]
                ref = [sum(pixels[4 * y:4 * y + 4], []) for y in range(SIZE)]
                cur = [sum(pixels[256 + 4 * y:256 + 4 * y + 4], []) for y in range(SIZE)]
                events.append(("pair", first, user & 0xFFFF, bool(user >> 16 & 1), ref, cur))
                count = 0
            else:
                discarding = True
            continue
        if tlast:
            events.append(("drop", first))
            count = 0
            continue
        count += 1
    return events


# SPECTRUM STORE LAYOUT

def spectrum_location(row, col):
    """Bank within the pair (0 or 1) and word address of sample (row, col)."""
    bank = (row >> 2 & 1) ^ (row >> 3 & 1)
    address = (row >> 3 & 7) << 8 | (row & 3) << 6 | col
    return bank, address
