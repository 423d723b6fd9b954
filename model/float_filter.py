# Floating-point per-layer SIC-MMSE filter

import numpy as np

from streams import BITS_PER_SYMBOL


def constellation(bits):
    """LTE modulation mapper: points (2^bits,) indexed by the bit group b_0 b_1 ... as an integer, b_0 first."""
    labels = np.arange(1 << bits)
    group = (labels[:, None] >> (bits - 1 - np.arange(bits))) & 1
    half = bits // 2

    # Fold the even bits into I and the odd bits into Q
    def axis(axis_bits):
        level = np.ones(len(labels))
        for m in range(1, half):
            level = (1 << m) - (1 - 2 * axis_bits[:, half - m]) * level
        return (1 - 2 * axis_bits[:, 0]) * level

    scale = {2: np.sqrt(2), 4: np.sqrt(10), 6: np.sqrt(42), 8: np.sqrt(170)}[bits]
    points = (axis(group[:, 0::2]) + 1j * axis(group[:, 1::2])) / scale
    return points, group


def soft_symbol(llr, bits):
    """Mean and variance of a symbol from its bit LLRs ln(P(b=0)/P(b=1)), llr (..., bits)."""
    points, group = constellation(bits)
    p0 = 1 / (1 + np.exp(-np.asarray(llr, dtype=float)))
    prob = np.ones(llr.shape[:-1] + (len(points),))
    for s in range(bits):
        prob *= np.where(group[:, s] == 0, p0[..., s, None], 1 - p0[..., s, None])
    mean = prob @ points
    power = prob @ np.abs(points) ** 2
    return mean, power - np.abs(mean) ** 2


def per_layer_filter(gram, z, xbar, v, s2):
    """Biased MMSE estimate and bias term of every layer of one tone, after equation 14 of
    Design of High Performance MIMO Receivers for LTE/LTE-A Uplink (Section III.C).

    The own layer is taken at unit variance and its own mean is not cancelled, so the filter of
    layer k is e_k^T (W G W + s2 I)^-1 W (z - G xbar) with W = diag(sqrt(v)) and W_kk = 1, which is
    the paper's filter moved to the matched-filter side."""
    layers = len(z)
    xhat = np.zeros(layers, dtype=complex)
    d = np.zeros(layers)
    for k in range(layers):
        w = np.sqrt(np.asarray(v, dtype=float))
        w[k] = 1.0
        cancel = np.array(xbar, dtype=complex)
        cancel[k] = 0
        weighted = w[:, None] * gram * w[None, :]
        inverse = np.linalg.inv(weighted + s2 * np.eye(layers))
        xhat[k] = (inverse @ (w * (z - gram @ cancel)))[k]
        d[k] = np.real((inverse @ weighted)[k, k])
    return xhat, d


def common_form(gram, z, xbar, v, s2):
    """The same filter rewritten on one factorization of W G W + s2 I shared by all layers."""
    v = np.asarray(v, dtype=float)
    w = np.sqrt(v)
    a = w[:, None] * gram * w[None, :] + s2 * np.eye(len(z))
    inverse = np.linalg.inv(a)
    u = inverse @ (w * (z - gram @ xbar))
    beta = 1 - s2 * np.real(np.diag(inverse))
    with np.errstate(invalid="ignore", divide="ignore"):
        den = v + (1 - v) * beta
        return (w * u + beta * xbar) / den, beta / den


def max_log_llrs(symbols, noise_var, bits):
    """Max-log LLRs ln(P(b=0)/P(b=1)) of symbols (M,) with the given effective noise variance."""
    points, group = constellation(bits)
    distance = np.abs(symbols[:, None] - points[None, :]) ** 2
    llrs = np.zeros((len(symbols), bits))
    for s in range(bits):
        one = distance[:, group[:, s] == 1].min(axis=1)
        zero = distance[:, group[:, s] == 0].min(axis=1)
        llrs[:, s] = (one - zero) / noise_var
    return llrs


def linear_llrs(symbols, noise_var, bits):
    """Piecewise-linear max-log LLRs of Gray-mapped QAM, exact near the decision boundaries."""
    levels = bits // 2
    energy = {1: 2, 2: 10, 3: 42, 4: 170}[levels]
    llrs = np.zeros((len(symbols), bits))
    for part, value in enumerate((symbols.real, symbols.imag)):
        metric = np.sqrt(energy) * value
        for j in range(levels):
            if j > 0:
                metric = 2 ** (levels - j) - np.abs(metric)
            llrs[:, 2 * j + part] = 4 / (energy * noise_var) * metric
    return llrs


def float_pass(gram, z, mods, s2, llr_in=None):
    """The whole pass in floating point with the per-layer filter.

    gram (M, 8, 8) and z (M, 8) complex, llr_in (M, 8, 8) in LLR units or None."""
    size = z.shape[0]
    bits = [BITS_PER_SYMBOL[mod] for mod in mods]

    # Map the priors and spread them
    means = np.zeros((size, 8), dtype=complex)
    v = np.ones(8)
    if llr_in is not None:
        for k in range(8):
            mean, var = soft_symbol(np.asarray(llr_in)[:, k, :bits[k]], bits[k])
            means[:, k] = mean
            v[k] = var.mean()
    spread = np.fft.fft(means, axis=0, norm="ortho")

    # Filter every tone
    xhat = np.zeros((size, 8), dtype=complex)
    d = np.zeros((size, 8))
    for m in range(size):
        xhat[m], d[m] = per_layer_filter(gram[m], z[m], spread[m], v, s2)

    # Despread, correct the bias and demap
    despread = np.fft.ifft(xhat, axis=0, norm="ortho")
    mu = d.mean(axis=0)
    unbiased = despread / mu
    llrs = np.zeros((size, 8, 8))
    for k in range(8):
        llrs[:, k, :bits[k]] = linear_llrs(unbiased[:, k], (1 - mu[k]) / mu[k], bits[k])

    return {"means": means, "v": v, "spread": spread, "xhat": xhat, "d": d, "mu": mu,
            "despread": despread, "unbiased": unbiased, "llrs": llrs}
