# Fixed-point primitives

import numpy as np


def as_int(x):
    return np.asarray(x, dtype=np.int64)


def rnd(x, s):
    x = as_int(x)
    s = as_int(s)
    half = np.where(s > 0, np.left_shift(np.int64(1), np.maximum(s - 1, 0)), 0)
    return np.right_shift(x + half, s)


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(as_int(x), low, high)


def umin(x, high):
    return np.minimum(as_int(x), high)


def cmul(ar, ai, br, bi):
    ar, ai, br, bi = as_int(ar), as_int(ai), as_int(br), as_int(bi)
    return ar * br - ai * bi, ar * bi + ai * br


def cmul_conj(ar, ai, br, bi):
    return cmul(ar, ai, br, -as_int(bi))


class Accumulator:
    """Complex accumulator with 32-bit saturation of each part after every step."""

    def __init__(self, re, im=0):
        self.re = as_int(re)
        self.im = as_int(im) + np.zeros_like(self.re)

    def add(self, re, im=0):
        self.re = sat(self.re + re, 32)
        self.im = sat(self.im + im, 32)

    def sub(self, re, im=0):
        self.re = sat(self.re - re, 32)
        self.im = sat(self.im - im, 32)


def reciprocal(a):
    a = as_int(a)
    if np.any((a < 1) | (a > 2047)):
        raise ValueError("reciprocal operand outside 1 to 2047")

    # Normalize into [1024, 2047]
    shift = np.zeros_like(a)
    for n in range(11):
        fits = ((a << n) >= 1024) & ((a << n) <= 2047)
        shift = np.where(fits, n, shift)

    rm = np.minimum(2047, (np.int64(1) << 21) // (a << shift))
    return rm, shift


def pivot_reciprocal(d):
    """Reciprocal of a pivot in Q(20,16), 128 to 262143, from its first 11 bits."""
    d = as_int(d)
    if np.any((d < 128) | (d > 262143)):
        raise ValueError("pivot outside 128 to 262143")

    # Normalize into [2^17, 2^18) and keep the top 11 bits
    shift = np.zeros_like(d)
    for n in range(11):
        fits = ((d << n) >= (1 << 17)) & ((d << n) < (1 << 18))
        shift = np.where(fits, n, shift)

    rm = np.minimum(2047, (np.int64(1) << 21) // ((d << shift) >> 7))
    return rm, shift


def to_signed(value, width):
    value = as_int(value) & ((1 << width) - 1)
    return np.where(value >= (1 << (width - 1)), value - (1 << width), value)
