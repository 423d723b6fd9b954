# Mixed-radix transform

import itertools
import math

import numpy as np

from fixed import as_int, rnd, sat

RADICES = {
    12: (4, 3), 24: (4, 2, 3), 36: (4, 3, 3), 48: (4, 4, 3), 72: (4, 2, 3, 3),
    96: (4, 4, 2, 3), 108: (4, 3, 3, 3), 144: (4, 4, 3, 3), 192: (4, 4, 4, 3),
}

LAST_SCALE = {12: 18919, 24: 26755, 36: 21845, 48: 18919, 72: 30894, 96: 26755, 108: 25225,
              144: 21845, 192: 18919}

CIRCLE = 1728

ROOT3_HALF = 28378

COSINE = np.array([math.floor((1 << 14) * math.cos(2 * math.pi * e / CIRCLE) + 0.5) for e in range(CIRCLE)],
                  dtype=np.int64)
SINE = np.array([math.floor((1 << 14) * math.sin(2 * math.pi * e / CIRCLE) + 0.5) for e in range(CIRCLE)],
                dtype=np.int64)


def times_j(re, im, sign):
    """sign * j * (re + j im)"""
    return -sign * im, sign * re


def butterfly(x, sign):
    """x list of r (re, im) pairs. Returns r pairs B_k and the halving shift g."""
    if len(x) == 2:
        (a_re, a_im), (b_re, b_im) = x
        return [(a_re + b_re, a_im + b_im), (a_re - b_re, a_im - b_im)], 1

    if len(x) == 4:
        (x0r, x0i), (x1r, x1i), (x2r, x2i), (x3r, x3i) = x
        sum02 = (x0r + x2r, x0i + x2i)
        dif02 = (x0r - x2r, x0i - x2i)
        sum13 = (x1r + x3r, x1i + x3i)
        rot13 = times_j(x1r - x3r, x1i - x3i, sign)
        return [
            (sum02[0] + sum13[0], sum02[1] + sum13[1]),
            (dif02[0] - rot13[0], dif02[1] - rot13[1]),
            (sum02[0] - sum13[0], sum02[1] - sum13[1]),
            (dif02[0] + rot13[0], dif02[1] + rot13[1]),
        ], 1

    (x0r, x0i), (x1r, x1i), (x2r, x2i) = x
    t = (x1r + x2r, x1i + x2i)
    s = (rnd(ROOT3_HALF * (x1r - x2r), 14), rnd(ROOT3_HALF * (x1i - x2i), 14))
    rot = times_j(s[0], s[1], sign)
    base = (2 * x0r - t[0], 2 * x0i - t[1])
    return [
        (2 * x0r + 2 * t[0], 2 * x0i + 2 * t[1]),
        (base[0] - rot[0], base[1] - rot[1]),
        (base[0] + rot[0], base[1] + rot[1]),
    ], 2


def output_order(size):
    """Tone m of every element n after the last pass."""
    radices = RADICES[size]
    spans = []
    length = size
    for radix in radices:
        length //= radix
        spans.append(length)
    order = np.zeros(size, dtype=np.int64)
    for digits in itertools.product(*[range(r) for r in radices]):
        n = sum(k * span for k, span in zip(digits, spans))
        m = 0
        weight = 1
        for k, radix in zip(digits, radices):
            m += k * weight
            weight *= radix
        order[n] = m
    return order


def dft(words, sign, trace=None):
    """words (M, 8, 2) integers, one bank word a tone. Returns the transformed words (M, 8, 2)."""
    data = as_int(words).copy()
    size = data.shape[0]
    radices = RADICES[size]
    length = size

    for p, radix in enumerate(radices):
        span = length // radix
        last = p == len(radices) - 1
        result = np.zeros_like(data)
        for block in range(size // length):
            for q in range(span):
                index = [block * length + q + i * span for i in range(radix)]
                x = [(data[n, :, 0], data[n, :, 1]) for n in index]
                outputs, halving = butterfly(x, sign)
                for k, (b_re, b_im) in enumerate(outputs):
                    v_re, v_im = rnd(b_re, halving), rnd(b_im, halving)
                    if last:
                        f_re, f_im = LAST_SCALE[size], 0
                    else:
                        e = q * k * CIRCLE // length
                        f_re, f_im = COSINE[e], -sign * SINE[e]
                    result[index[k], :, 0] = sat(rnd(v_re * f_re - v_im * f_im, 14), 16)
                    result[index[k], :, 1] = sat(rnd(v_re * f_im + v_im * f_re, 14), 16)
        data = result
        if trace is not None:
            trace.append(data.copy())
        length = span

    natural = np.zeros_like(data)
    natural[output_order(size)] = data
    return natural


def forward(words, trace=None):
    return dft(words, 1, trace)


def inverse(words, trace=None):
    return dft(words, -1, trace)
