# Fixed-point primitive tests

import numpy as np

from fixed import Accumulator, pivot_reciprocal, reciprocal, rnd, sat, to_signed


def test_rounding_half_up():
    print("rnd: half up on both signs")
    cases = [(5, 1, 3), (-5, 1, -2), (-3, 1, -1), (-1, 1, 0), (6, 2, 2), (-6, 2, -1),
             (-7, 2, -2), (1023, 10, 1), (-512, 10, 0), (-513, 10, -1), (7, 0, 7)]
    for value, shift, expected in cases:
        assert int(rnd(value, shift)) == expected, (value, shift)


def test_rounding_per_element_shift():
    print("rnd: shift given per element")
    got = rnd(np.array([12, 12, 12, -12]), np.array([0, 1, 3, 3]))
    assert list(got) == [12, 6, 2, -1]


def test_saturation():
    print("sat: 12 and 16 bits")
    assert list(sat(np.array([-5000, -2048, 2047, 5000]), 12)) == [-2048, -2048, 2047, 2047]
    assert int(sat(40000, 16)) == 32767


def test_accumulator_saturates_each_step():
    print("accumulator: sat_32 after every step")
    acc = Accumulator((1 << 31) - 10, -(1 << 31) + 10)
    acc.add(100, -100)
    acc.sub(50, -50)
    assert int(acc.re) == (1 << 31) - 1 - 50
    assert int(acc.im) == -(1 << 31) + 50


def test_reciprocal_table():
    print("reciprocal: normalization and limit")
    cases = {1: (2047, 10), 3: (1365, 9), 512: (2047, 1), 1024: (2047, 0), 1025: (2046, 0),
             1536: (1365, 0), 2047: (1024, 0), 563: (1862, 1)}
    for a, expected in cases.items():
        rm, n = reciprocal(a)
        assert (int(rm), int(n)) == expected, a


def test_pivot_reciprocal():
    print("pivot reciprocal: top 11 bits of a Q(20,16) pivot")
    cases = {128: (2047, 10), 131072: (2047, 0), 131200: (2046, 0), 262143: (1024, 0), 2570: (1632, 6),
             2571: (1632, 6), 65535: (1024, 2)}
    for d, expected in cases.items():
        rm, n = pivot_reciprocal(d)
        assert (int(rm), int(n)) == expected, d


def test_to_signed():
    print("to_signed: 12-bit fields")
    assert list(to_signed(np.array([0x801, 0x7FF, 0xFFF]), 12)) == [-2047, 2047, -1]
