# Soft mapper and demapper tests

import math

import numpy as np
import pytest

import teq_model
from float_filter import constellation, linear_llrs, max_log_llrs, soft_symbol

BITS = {0: 2, 1: 4, 2: 6, 3: 8}
ENERGY = {0: 2, 1: 10, 2: 42, 3: 170}


def test_tanh_table():
    print("soft mapper: tanh table entries and limit")
    t = teq_model.tanh_llr(np.array([0, 1, -1, 4, 31, 32, 127, -128]))
    assert list(t) == [0, 255, -255, 946, 2046, 2047, 2047, -2047]


def test_constellation_matches_level_formula():
    print("constellation: LTE levels, unit energy")
    points, group = constellation(6)
    scale = math.sqrt(42)
    assert np.allclose(points[0b000000] * scale, 3 + 3j)
    assert np.allclose(points[0b000001] * scale, 3 + 1j)
    assert np.allclose(points[0b000010] * scale, 1 + 3j)
    assert np.allclose(points[0b001000] * scale, 5 + 3j)
    assert np.allclose(points[0b110000] * scale, -3 - 3j)
    for bits in (2, 4, 6, 8):
        assert abs(np.mean(np.abs(constellation(bits)[0]) ** 2) - 1) < 1e-12


@pytest.mark.parametrize("mod", [0, 1, 2, 3])
def test_soft_map_tracks_float(mod):
    print(f"soft mapper: modulation {mod} against exact moments")
    rng = np.random.default_rng(40 + mod)
    size = 48
    llrs = np.zeros((size, 8, 8), dtype=np.int64)
    llrs[:, :, :BITS[mod]] = rng.integers(-128, 128, (size, 8, BITS[mod])) // rng.integers(1, 9, (size, 8, 1))
    out = teq_model.soft_map(llrs, [mod] * 8)

    mean, var = soft_symbol(llrs[:, :, :BITS[mod]] / 4, BITS[mod])
    fixed = (out["means"][..., 0] + 1j * out["means"][..., 1]) / 2 ** 14
    v_float = var.mean(axis=0)
    print(f"  max |mean error| {np.abs(fixed - mean).max():.5f}, "
          f"max |v error| {np.abs(out['v'] / 1024 - v_float).max():.5f}")
    assert np.abs(fixed - mean).max() < 2e-3
    assert np.abs(out["v"] / 1024 - np.maximum(v_float, 4 / 1024)).max() < 1.5 / 1024
    assert list(out["w"]) == [math.isqrt(1024 * int(v)) for v in out["v"]]


@pytest.mark.parametrize("mod", [0, 1, 2, 3])
def test_saturated_layer_hits_floor(mod):
    print(f"soft mapper: saturated LLRs give v_min, modulation {mod}")
    rng = np.random.default_rng(50 + mod)
    bits = rng.integers(0, 2, (24, 8, BITS[mod]))
    llrs = np.zeros((24, 8, 8), dtype=np.int64)
    llrs[:, :, :BITS[mod]] = np.where(bits == 0, 127, -128)
    out = teq_model.soft_map(llrs, [mod] * 8)
    assert list(out["v"]) == [4] * 8
    assert list(out["w"]) == [64] * 8


def test_prior_absent_is_unit_variance():
    print("soft mapper: zero LLRs give zero means and v = 1")
    out = teq_model.soft_map(np.zeros((12, 8, 8), dtype=np.int64), [0, 1, 2, 3, 0, 1, 2, 3])
    assert not out["means"].any()
    assert list(out["v"]) == [1024] * 8


def test_linear_llrs_agree_with_max_log():
    print("demapper: piecewise-linear LLRs against exhaustive max-log")
    rng = np.random.default_rng(60)
    for bits in (2, 4, 6, 8):
        energy = {2: 2, 4: 10, 6: 42, 8: 170}[bits]
        edge = 2 ** (bits // 2)
        symbols = (rng.uniform(-edge, edge, 400) + 1j * rng.uniform(-edge, edge, 400)) / math.sqrt(energy)
        exact = max_log_llrs(symbols, 0.1, bits)
        linear = linear_llrs(symbols, 0.1, bits)

        # Compare hard decisions everywhere, and values of the first bits near the axes
        assert (np.sign(exact) == np.sign(linear)).all()
        inner = np.abs(symbols.real * math.sqrt(energy)) < 2
        assert np.allclose(exact[inner, 0], linear[inner, 0])


@pytest.mark.parametrize("mod", [0, 1, 2, 3])
def test_demap_tracks_float(mod):
    print(f"demapper: modulation {mod} against the floating-point formula")
    rng = np.random.default_rng(70 + mod)
    size = 96
    mu = rng.uniform(0.55, 0.98, 8)
    dsum = np.round(mu * size * 2 ** 14).astype(np.int64)
    mu_exact = dsum / 2 ** 14 / size
    points, _ = constellation(BITS[mod])
    sent = points[rng.integers(0, len(points), (size, 8))]
    noise_var = mu_exact * (1 - mu_exact)
    received = mu_exact * sent + np.sqrt(noise_var / 2) * (rng.standard_normal((size, 8))
                                                           + 1j * rng.standard_normal((size, 8)))
    symbols = np.stack([np.round(received.real * 4096), np.round(received.imag * 4096)], -1).astype(np.int64)

    llrs, _ = teq_model.demap(symbols, dsum, [mod] * 8)
    worst = 0.0
    for k in range(8):
        y = (symbols[:, k, 0] + 1j * symbols[:, k, 1]) / 4096
        expected = linear_llrs(y / mu_exact[k], (1 - mu_exact[k]) / mu_exact[k], BITS[mod])
        expected = np.clip(expected, -32, 31.75)
        error = np.abs(llrs[:, k, :BITS[mod]] / 4 - expected)
        worst = max(worst, error.max())
        assert not llrs[:, k, BITS[mod]:].any()
    print(f"  max |LLR error| {worst:.3f}")
    assert worst < 0.75


def test_demap_limits():
    print("demapper: R and A at mu = 0 and at the 2^-10 limit")
    symbols = np.zeros((12, 8, 2), dtype=np.int64)
    _, detail = teq_model.demap(symbols, np.array([0] * 4 + [12 * 2 ** 14] * 4), [0] * 8)
    assert detail["R"][:4] == [4096] * 4
    assert detail["R"][4:] == [1 << 22] * 4
    assert detail["A"][4] == 32736
