# Partition arithmetic tests

import numpy as np
import pytest

from channel import gram_fields, quantize, rayleigh
from float_filter import common_form, per_layer_filter
from partition import PAIRS, partition, scale_exponent


# Scalar reading of the partition steps, one tone in plain integers

def s_rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def s_sat(x, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, x))


def s_recip(a):
    n = 0
    while (a << n) < 1024:
        n += 1
    return min(2047, (1 << 21) // (a << n)), n


def s_pivot_recip(d):
    n = 0
    while (d << n) < (1 << 17):
        n += 1
    return min(2047, (1 << 21) // ((d << n) >> 7)), n


def s_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def s_conj(a):
    return (a[0], -a[1])


class ScalarAcc:
    def __init__(self, re, im=0):
        self.re, self.im = re, im

    def sub(self, term):
        self.re = s_sat(self.re - term[0], 32)
        self.im = s_sat(self.im - term[1], 32)

    def add(self, term):
        self.re = s_sat(self.re + term[0], 32)
        self.im = s_sat(self.im + term[1], 32)

    def out(self, s, width):
        return (s_sat(s_rnd(self.re, s), width), s_sat(s_rnd(self.im, s), width))


def scalar_partition(fields, z, x, w, v, s2):
    g = {}
    for k in range(8):
        g[k, k] = (int(fields[k]), 0)
    for p, (i, j) in enumerate(PAIRS):
        g[i, j] = (int(fields[8 + 2 * p]), int(fields[9 + 2 * p]))
        g[j, i] = s_conj(g[i, j])
    z = [tuple(int(c) for c in zk) for zk in z]
    x = [tuple(int(c) for c in xk) for xk in x]
    w = [int(c) for c in w]
    v = [int(c) for c in v]

    scale = 0
    while scale < 4 and max(w) << (scale + 1) <= 1024 and s2 << (2 * scale + 2) < (1 << 16):
        scale += 1
    w = [wk << scale for wk in w]
    s2 = s2 << (2 * scale)
    om = [1024 - vk for vk in v]

    r = []
    for k in range(8):
        acc = ScalarAcc(z[k][0] << 10, z[k][1] << 10)
        for j in range(8):
            acc.sub(s_mul(g[k, j], x[j]))
        r.append(acc.out(10, 12))
    t = [(s_sat(s_rnd(w[k] * r[k][0], 10), 12), s_sat(s_rnd(w[k] * r[k][1], 10), 12)) for k in range(8)]

    a = {}
    for k in range(8):
        for j in range(k, 8):
            ww = s_rnd(w[k] * w[j], 10)
            acc = ScalarAcc(s2 << 3 if k == j else 0)
            acc.add((g[k, j][0] * ww, g[k, j][1] * ww))
            if k == j:
                a[k, j] = (min((1 << 18) - 1, max(1 << 7, s_rnd(acc.re, 3))), 0)
            else:
                a[k, j] = acc.out(10, 12)
            a[j, k] = s_conj(a[k, j])

    dd, rm, n, c, lo = {}, {}, {}, {}, {}
    for j in range(8):
        acc = ScalarAcc(a[j, j][0] << 1)
        for k in range(j):
            acc.sub((s_mul(c[j, k], s_conj(lo[j, k]))[0], 0))
        dd[j] = min((1 << 18) - 1, max(1 << 7, s_rnd(acc.re, 1)))
        rm[j], n[j] = s_pivot_recip(dd[j])
        for i in range(j + 1, 8):
            if j == 0:
                c[i, j] = a[i, j]
                continue
            acc = ScalarAcc(a[i, j][0] << 8, a[i, j][1] << 8)
            for k in range(j):
                acc.sub(s_mul(c[i, k], s_conj(lo[j, k])))
            c[i, j] = acc.out(8, 12)
        for i in range(j + 1, 8):
            lo[i, j] = tuple(s_sat(s_rnd(part * rm[j], 13 - n[j]), 12) for part in c[i, j])

    y = []
    for i in range(8):
        acc = ScalarAcc(t[i][0] << 8, t[i][1] << 8)
        for k in range(i):
            acc.sub(s_mul(lo[i, k], y[k]))
        y.append(acc.out(8, 12))
    q = [tuple(s_sat(s_rnd(part * rm[i], 12 - n[i]), 12) for part in y[i]) for i in range(8)]
    u = [None] * 8
    for i in range(7, -1, -1):
        acc = ScalarAcc(q[i][0] << 8, q[i][1] << 8)
        for k in range(i + 1, 8):
            acc.sub(s_mul(s_conj(lo[k, i]), u[k]))
        u[i] = acc.out(8, 12)

    mm = {}
    for k in range(7):
        for i in range(k + 1, 8):
            acc = ScalarAcc(-(lo[i, k][0] << 8), -(lo[i, k][1] << 8))
            for m in range(k + 1, i):
                acc.sub(s_mul(lo[i, m], mm[m, k]))
            mm[i, k] = acc.out(8, 12)
    rho = []
    for i in range(8):
        if 2 * s2 <= dd[i]:
            product = s2 * rm[i]
        else:
            product = (1 << (28 - n[i])) - max(0, dd[i] - s2) * rm[i]
        rho.append(min(65535, max(0, s_rnd(product, 12 - n[i]))))
    nn = {(i, k): tuple(s_sat(s_rnd(part * (rho[i] >> 5), 11), 12) for part in mm[i, k])
          for k in range(8) for i in range(k + 1, 8)}

    xt, d = [], []
    for k in range(8):
        acc = ScalarAcc((1 << 19) - (rho[k] << 3))
        for i in range(k + 1, 8):
            acc.sub((s_mul(s_conj(mm[i, k]), nn[i, k])[0] << 3, 0))
        beta = min(2047, max(0, s_rnd(acc.re, 8)))
        acc = ScalarAcc(v[k] << 11)
        acc.add((om[k] * beta, 0))
        den = min(2047, max(8, s_rnd(acc.re, 10)))
        rmd, nd = s_recip(den)
        d.append(s_sat(s_rnd(beta * rmd, 7 - nd), 16))
        acc = ScalarAcc((w[k] * u[k][0]) << 2, (w[k] * u[k][1]) << 2)
        acc.add((beta * x[k][0], beta * x[k][1]))
        e = acc.out(12, 12)
        xt.append(tuple(s_sat(s_rnd(part * rmd, 7 - nd), 16) for part in e))
    return xt, d


# Test inputs

def random_inputs(rng, tones, s2_real=0.05, v_range=(0.02, 1.0)):
    h = rayleigh(rng, tones, 16)
    gram = np.einsum("tak,taj->tkj", h.conj(), h)
    xs = (rng.standard_normal((tones, 8)) + 1j * rng.standard_normal((tones, 8))) / np.sqrt(2)
    z = np.einsum("tkj,tj->tk", gram, xs) + 0.2 * (rng.standard_normal((tones, 8)))
    v = rng.uniform(*v_range, 8)
    xbar = xs * np.sqrt(1 - v) + 0.1 * rng.standard_normal((tones, 8))
    fixed = {
        "fields": gram_fields(gram),
        "z": np.stack([quantize(z.real, 9, 16), quantize(z.imag, 9, 16)], -1),
        "x": np.stack([quantize(xbar.real, 10, 12), quantize(xbar.imag, 10, 12)], -1),
        "v": quantize(v, 10, 12),
        "s2": int(round(s2_real * 65536)),
    }
    fixed["w"] = np.floor(np.sqrt(1024 * fixed["v"])).astype(np.int64)
    return fixed


def fixed_to_float(inputs):
    fields = inputs["fields"] / 512
    tones = fields.shape[0]
    gram = np.zeros((tones, 8, 8), dtype=complex)
    for k in range(8):
        gram[:, k, k] = fields[:, k]
    for p, (i, j) in enumerate(PAIRS):
        gram[:, i, j] = fields[:, 8 + 2 * p] + 1j * fields[:, 9 + 2 * p]
        gram[:, j, i] = np.conj(gram[:, i, j])
    z = (inputs["z"][..., 0] + 1j * inputs["z"][..., 1]) / 512
    x = (inputs["x"][..., 0] + 1j * inputs["x"][..., 1]) / 1024
    return gram, z, x, inputs["v"] / 1024, inputs["s2"] / 65536


def run_fixed(inputs):
    return partition(inputs["fields"], inputs["z"], inputs["x"], inputs["w"], inputs["v"], inputs["s2"])


# Tests

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_matches_scalar_reading(seed):
    print(f"partition: vectorized against scalar reading, seed {seed}")
    rng = np.random.default_rng(seed)
    inputs = random_inputs(rng, 12, s2_real=[0.003, 0.05, 0.4][seed - 1])

    # Push one tone into saturation on every accumulator
    inputs["z"][0] = [[32767, -32768]] * 8
    inputs["fields"][1, 8:] = 2047 * (1 - 2 * (np.arange(56) % 2))
    inputs["v"][2] = 0
    inputs["w"][2] = 0

    out = run_fixed(inputs)
    for m in range(12):
        xt, d = scalar_partition(inputs["fields"][m], inputs["z"][m], inputs["x"][m],
                                 inputs["w"], inputs["v"], inputs["s2"])
        assert [list(p) for p in xt] == out["xt"][m].tolist(), m
        assert d == out["d"][m].tolist(), m


def test_first_column_unsaturated():
    print("partition: C_i0 takes conj(A_0i) exactly when its imaginary part is 2048")
    rng = np.random.default_rng(7)
    inputs = random_inputs(rng, 4, s2_real=0.05)

    # Reach an imaginary part of -2048 in A_0i with full weights on every layer
    inputs["v"][:] = 1024
    inputs["w"][:] = 1024
    for p, (i, j) in enumerate(PAIRS):
        if i == 0:
            inputs["fields"][1, 9 + 2 * p] = -2048
            inputs["fields"][1, 8 + 2 * p] = 300
    out = run_fixed(inputs)
    assert out["c"][1][1, 1:, 0].tolist() == [2048] * 7
    for m in range(4):
        xt, d = scalar_partition(inputs["fields"][m], inputs["z"][m], inputs["x"][m],
                                 inputs["w"], inputs["v"], inputs["s2"])
        assert [list(p) for p in xt] == out["xt"][m].tolist(), m
        assert d == out["d"][m].tolist(), m


def test_scale_exponent():
    print("partition: g from the largest weight and the noise variance")
    floored = np.full(8, 64)
    assert scale_exponent(floored, 200) == 4
    assert scale_exponent(floored, 256) == 3
    assert scale_exponent(floored, 0) == 4
    assert scale_exponent(np.full(8, 65), 0) == 3
    assert scale_exponent(np.full(8, 1024), 0) == 0
    assert scale_exponent(np.array([512] + [64] * 7), 4095) == 1
    assert scale_exponent(np.array([512] + [64] * 7), 16384) == 0


def test_tracks_per_layer_filter():
    print("partition: x~ and d against the per-layer filter in floating point")
    rng = np.random.default_rng(7)
    inputs = random_inputs(rng, 64)
    out = run_fixed(inputs)
    gram, z, x, v, s2 = fixed_to_float(inputs)
    xt = (out["xt"][..., 0] + 1j * out["xt"][..., 1]) / 4096
    d = out["d"] / 16384
    xhat = np.zeros((64, 8), dtype=complex)
    d_float = np.zeros((64, 8))
    for m in range(64):
        xhat[m], d_float[m] = per_layer_filter(gram[m], z[m], x[m], inputs["w"] ** 2 / 1024 ** 2, s2)

    # Leave out numerators at the Q(12,10) rail, where x~ is clipped by design
    clipped = np.any(np.abs(out["e"]) >= 2047, axis=-1)
    xt_error = np.abs(xt - xhat)[~clipped]
    d_error = np.abs(d - d_float)
    print(f"  {clipped.sum()} of {clipped.size} numerators clipped")
    print(f"  max |x~ error| {xt_error.max():.4f}, rms {np.sqrt(np.mean(xt_error ** 2)):.4f}, "
          f"max |d error| {d_error.max():.4f}")
    assert clipped.mean() < 0.02
    assert d_error.max() < 0.01
    assert xt_error.max() < 0.06
    assert np.sqrt(np.mean(xt_error ** 2)) < 0.015


def test_zero_over_zero_without_floor():
    print("partition: R1 case, v = (0, 1), with and without the v_min floor")
    gram = np.eye(8, dtype=complex)
    gram[0, 1] = gram[1, 0] = 0.5
    s2 = 0.1

    # Per-layer filter and the common form in floating point
    _, d_layer = per_layer_filter(gram, np.zeros(8), np.zeros(8), [0] + [1] * 7, s2)
    _, d_common = common_form(gram, np.zeros(8), np.zeros(8), np.array([0.0] + [1.0] * 7), s2)
    print(f"  per-layer d_1 = {d_layer[0]:.4f}, common form d_1 = {d_common[0]}")
    assert abs(d_layer[0] - 0.8854) < 1e-3
    assert np.isnan(d_common[0])

    # Fixed point at v = 0 and at the floor
    fields = gram_fields(gram[None])
    zero = np.zeros((1, 8, 2), dtype=np.int64)
    d_fixed = {}
    for v0 in (0, 4):
        v = np.array([v0] + [1024] * 7)
        w = np.floor(np.sqrt(1024 * v)).astype(np.int64)
        d_fixed[v0] = partition(fields, zero, zero, w, v, 6554)["d"][0, 0] / 16384
    print(f"  fixed d_1 at v = 0: {d_fixed[0]:.4f}, at v = 2^-8: {d_fixed[4]:.4f}")
    assert d_fixed[0] < 0.5
    assert abs(d_fixed[4] - d_layer[0]) < 0.02


def test_floored_layer_beside_strong_layer():
    print("partition: a floored layer 20 dB below its neighbour at 0 dB SNR")
    rng = np.random.default_rng(13)
    tones = 16

    # Layer 0 at 2000 LSB and v = 1, layer 1 at 20 LSB and v = 2^-8, the rest at 512 LSB
    diagonal = np.array([2000, 20] + [512] * 6) / 512
    gram = np.zeros((tones, 8, 8), dtype=complex)
    for m in range(tones):
        noise = 0.01 * (rng.standard_normal((8, 8)) + 1j * rng.standard_normal((8, 8)))
        coupling = np.triu(noise, 1) * np.sqrt(np.outer(diagonal, diagonal))
        gram[m] = np.diag(diagonal) + coupling + coupling.conj().T
    fields = gram_fields(gram)
    v = np.array([1024, 4] + [1024] * 6)
    w = np.floor(np.sqrt(1024 * v)).astype(np.int64)
    s2 = 20 << 7

    # Send QPSK through the channel, with the mean of layer 1 known
    symbols = ((1 - 2 * rng.integers(0, 2, (tones, 8))) + 1j * (1 - 2 * rng.integers(0, 2, (tones, 8))))
    symbols = symbols / np.sqrt(2)
    noise = np.array([np.linalg.cholesky(gram[m]) @ (rng.standard_normal(8) + 1j * rng.standard_normal(8))
                      for m in range(tones)]) * np.sqrt(s2 / 65536 / 2)
    z = np.einsum("tkj,tj->tk", gram, symbols) + noise
    means = np.zeros((tones, 8), dtype=complex)
    means[:, 1] = symbols[:, 1]
    inputs = {
        "fields": fields,
        "z": np.stack([quantize(z.real, 9, 16), quantize(z.imag, 9, 16)], -1),
        "x": np.stack([quantize(means.real, 10, 12), quantize(means.imag, 10, 12)], -1),
        "v": v, "w": w, "s2": s2,
    }
    out = run_fixed(inputs)

    # Compare with the per-layer filter on the quantized inputs
    gram_q, z_q, x_q, _, s2_q = fixed_to_float(inputs)
    xhat = np.zeros((tones, 8), dtype=complex)
    d_float = np.zeros((tones, 8))
    for m in range(tones):
        xhat[m], d_float[m] = per_layer_filter(gram_q[m], z_q[m], x_q[m], v / 1024, s2_q)
    d = out["d"] / 16384
    xt = (out["xt"][..., 0] + 1j * out["xt"][..., 1]) / 4096
    print(f"  d_1 fixed {d[:, 1].min():.4f} to {d[:, 1].max():.4f}, float {d_float[:, 1].mean():.4f}")
    print(f"  max |d error| over all layers {np.abs(d - d_float).max():.4f}")
    assert np.all(np.abs(d_float[:, 1] - 0.5) < 0.01)
    assert np.abs(d - d_float).max() < 0.02

    # Hold x~ of the floored layer to the chain's tolerance, as a fraction of the filter's noise rms
    # d (1 - d). Its weighted residual w_1 r_1 keeps only a few LSB of Q(12,9) while g is 0.
    noise_rms = np.sqrt(np.mean(d_float[:, 1] * (1 - d_float[:, 1])))
    xt_error = np.sqrt(np.mean(np.abs(xt[:, 1] - xhat[:, 1]) ** 2)) / noise_rms
    print(f"  x~_1 error {xt_error:.2f} of the noise rms")
    assert xt_error <= 0.6
