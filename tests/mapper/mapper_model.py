"""Bit-exact soft mapper and demapper arithmetic."""

import math

BITS = {0: 1, 1: 2, 2: 3, 3: 4}
ENERGY = {1: 2, 2: 10, 3: 42, 4: 170}
SCALED_ENERGY = {b: 4 ** (4 - b) * n for b, n in ENERGY.items()}
MEAN_SCALE = {b: round(2 ** (15 + b) / math.sqrt(n)) for b, n in ENERGY.items()}
SLOPE_SCALE = {b: round(2 ** 15 / math.sqrt(n)) for b, n in ENERGY.items()}
STEP_SCALE = {b: round(2 ** 18 / n) for b, n in ENERGY.items()}


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, x))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def tanh_magnitude(a):
    return min(2047, math.floor(math.tanh(a / 8) * 2048 + 0.5))


TANH = [tanh_magnitude(a) for a in range(129)]


def tanh_llr(llr):
    return -TANH[-llr] if llr < 0 else TANH[llr]


def layer_bits(mods, layer):
    return BITS[(mods >> (2 * layer)) & 3]


# Soft mapper

def map_dimension(llrs, b):
    """llrs holds the LLRs of a_0 .. a_(b-1). Returns (x, e)."""
    t = [tanh_llr(llrs[j]) if j < b else 0 for j in range(4)]
    h = [1 if j < b else 0 for j in range(4)]
    g = 2048
    e2 = 1 << 22
    for j in (3, 2, 1):
        p = t[j] * g
        e2 = 4 ** (4 - j) * (1 << 22) - 2 ** (5 - j) * p + h[j] * e2
        g = (1 << (15 - j)) - rnd(p, 11)
        assert 2048 <= g <= ((1 << (5 - j)) - 1) * 2048
    m = rnd(t[0] * g, 11)
    x = rnd(m * MEAN_SCALE[b], 16)
    assert -32768 <= x <= 32767
    assert e2 <= 225 << 22
    return x, e2 - m * m


def map_symbol(slots, mods):
    """slots[k][s] is the LLR in slot s of layer k. Returns (word, u)."""
    word = 0
    u = []
    for k in range(8):
        b = layer_bits(mods, k)
        x_re, e_re = map_dimension([slots[k][2 * j] for j in range(b)], b)
        x_im, e_im = map_dimension([slots[k][2 * j + 1] for j in range(b)], b)
        word |= (x_re & 0xFFFF) << (32 * k)
        word |= (x_im & 0xFFFF) << (32 * k + 16)
        u.append(max(0, rnd(e_re + e_im, 10)))
    return word, u


def map_allocation(symbols, mods):
    """symbols is a list of M slot tables. Returns (words, v, w)."""
    size = len(symbols)
    words = []
    total = [0] * 8
    for slots in symbols:
        word, u = map_symbol(slots, mods)
        words.append(word)
        total = [a + c for a, c in zip(total, u)]
    assert all(a < (1 << 29) for a in total)
    v = []
    w = []
    for k in range(8):
        energy = SCALED_ENERGY[layer_bits(mods, k)]
        quotient = (total[k] + 2 * size * energy) // (4 * size * energy)
        vk = min(1024, max(4, quotient))
        v.append(vk)
        w.append(math.isqrt(1024 * vk))
    return words, v, w


def llr_beats(slots):
    """Four s_llr_ beats of one symbol from its slot table."""
    beats = []
    for j in range(4):
        data = 0
        for half in range(2):
            for s in range(8):
                data |= (slots[2 * j + half][s] & 0xFF) << (64 * half + 8 * s)
        beats.append(data)
    return beats


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


# Demapper

def demap_setup(size, mods, dsum):
    """dsum[k] is the unsigned sum of d_k. Returns (slope, step) per layer."""
    slope = []
    step = []
    for k in range(8):
        b = layer_bits(mods, k)
        divisor = max(16 * size, (size << 14) - dsum[k])
        r = (size << 26) // divisor
        assert 4096 <= r <= (1 << 22)
        slope.append(rnd(r * SLOPE_SCALE[b], 15))
        step.append(rnd((r - 4096) * STEP_SCALE[b], 24))
        assert slope[-1] < (1 << 22) and step[-1] <= 32736
    return slope, step


def demap_dimension(y, b, slope, step):
    """Returns the LLRs of a_0 .. a_(b-1) for one dimension."""
    lam = rnd(y * slope, 18)
    out = [sat(rnd(lam, 2), 8)]
    for j in range(1, b):
        lam = step * (1 << (b - j)) - abs(lam)
        assert -(1 << 20) <= lam < (1 << 20)
        out.append(sat(rnd(lam, 2), 8))
    return out


def demap_symbol(word, mods, slope, step):
    """Returns the four m_llr_ beats of one despread symbol."""
    slots = []
    for k in range(8):
        b = layer_bits(mods, k)
        y_re = signed(word >> (32 * k), 16)
        y_im = signed(word >> (32 * k + 16), 16)
        llr_re = demap_dimension(y_re, b, slope[k], step[k])
        llr_im = demap_dimension(y_im, b, slope[k], step[k])
        layer = [0] * 8
        for j in range(b):
            layer[2 * j] = llr_re[j]
            layer[2 * j + 1] = llr_im[j]
        slots.append(layer)
    return llr_beats(slots)
