# Partition arithmetic

import numpy as np

from fixed import Accumulator, as_int, cmul, cmul_conj, pivot_reciprocal, reciprocal, rnd, sat

LAYERS = 8

PAIRS = [(i, j) for i in range(LAYERS) for j in range(i + 1, LAYERS)]

# Pivot range in Q(20,16), 2^-9 to 4
PIVOT_MIN = 1 << 7
PIVOT_MAX = (1 << 18) - 1


def gram_matrix(fields):
    fields = as_int(fields)
    tones = fields.shape[0]
    re = np.zeros((tones, LAYERS, LAYERS), dtype=np.int64)
    im = np.zeros((tones, LAYERS, LAYERS), dtype=np.int64)

    # Place the diagonal
    for k in range(LAYERS):
        re[:, k, k] = fields[:, k]

    # Place each pair and its conjugate
    for p, (i, j) in enumerate(PAIRS):
        re[:, i, j] = fields[:, 8 + 2 * p]
        im[:, i, j] = fields[:, 9 + 2 * p]
        re[:, j, i] = fields[:, 8 + 2 * p]
        im[:, j, i] = -fields[:, 9 + 2 * p]
    return re, im


SCALE_LIMIT = 4


def scale_exponent(w, s2):
    """Largest g up to 4 with every w_k 2^g at most 1024 and s2 4^g below 2^16."""
    w = as_int(w)
    s2 = int(s2)
    g = 0
    for c in range(1, SCALE_LIMIT + 1):
        if np.all(w <= (1024 >> c)) and s2 < (1 << (16 - 2 * c)):
            g = c
    return g


def parameters(w, v, s2):
    w = as_int(w)
    v = as_int(v)
    g = scale_exponent(w, s2)
    ws = w << g
    s2s = int(s2) << (2 * g)
    om = 1024 - v
    ww = np.zeros((LAYERS, LAYERS), dtype=np.int64)
    for k in range(LAYERS):
        for j in range(k, LAYERS):
            ww[k, j] = rnd(ws[k] * ws[j], 10)
    return {"g": g, "ws": ws, "s2s": s2s, "om": om, "ww": ww}


def partition(gram_fields, z, x, w, v, s2):
    """Return x~ (T, 8, 2) as Q(16,12), d (T, 8) as Q(16,14) and every intermediate.

    The weights and the noise variance are scaled by 2^g and 4^g, which scales A by 4^g and leaves x~
    and d as they are."""
    gr, gi = gram_matrix(gram_fields)
    z = as_int(z)
    x = as_int(x)
    w = as_int(w)
    v = as_int(v)
    tones = z.shape[0]
    par = parameters(w, v, s2)
    ws, s2s, om, ww = par["ws"], par["s2s"], par["om"], par["ww"]

    def zeros(*shape):
        return np.zeros((tones,) + shape, dtype=np.int64)

    # Form the residual
    r = zeros(LAYERS, 2)
    for k in range(LAYERS):
        acc = Accumulator(z[:, k, 0] << 10, z[:, k, 1] << 10)
        for j in range(LAYERS):
            acc.sub(*cmul(gr[:, k, j], gi[:, k, j], x[:, j, 0], x[:, j, 1]))
        r[:, k, 0] = sat(rnd(acc.re, 10), 12)
        r[:, k, 1] = sat(rnd(acc.im, 10), 12)

    # Weight the residual
    t = zeros(LAYERS, 2)
    for k in range(LAYERS):
        t[:, k, :] = sat(rnd(ws[k] * r[:, k, :], 10), 12)

    # Scale and regularize the Gram matrix, the diagonal in Q(20,16) within the range of a pivot
    ar = zeros(LAYERS, LAYERS)
    ai = zeros(LAYERS, LAYERS)
    for k in range(LAYERS):
        for j in range(k, LAYERS):
            acc = Accumulator((s2s << 3) if k == j else 0)
            acc.add(gr[:, k, j] * ww[k, j], gi[:, k, j] * ww[k, j])
            if k == j:
                ar[:, k, k] = np.minimum(PIVOT_MAX, np.maximum(PIVOT_MIN, rnd(acc.re, 3)))
                continue
            ar[:, k, j] = sat(rnd(acc.re, 10), 12)
            ai[:, k, j] = sat(rnd(acc.im, 10), 12)
            ar[:, j, k] = ar[:, k, j]
            ai[:, j, k] = -ai[:, k, j]

    # Factor A = L D L^H column by column
    d_piv = zeros(LAYERS)
    rm = zeros(LAYERS)
    n = zeros(LAYERS)
    cr = zeros(LAYERS, LAYERS)
    ci = zeros(LAYERS, LAYERS)
    lr = zeros(LAYERS, LAYERS)
    li = zeros(LAYERS, LAYERS)
    for j in range(LAYERS):
        acc = Accumulator(ar[:, j, j] << 1)
        for k in range(j):
            acc.sub(cmul_conj(cr[:, j, k], ci[:, j, k], lr[:, j, k], li[:, j, k])[0])
        d_piv[:, j] = np.minimum(PIVOT_MAX, np.maximum(PIVOT_MIN, rnd(acc.re, 1)))
        rm[:, j], n[:, j] = pivot_reciprocal(d_piv[:, j])

        for i in range(j + 1, LAYERS):
            # Take column 0 as conj(A_0i) exactly, whose imaginary part can be 2048
            if j == 0:
                cr[:, i, j] = ar[:, i, j]
                ci[:, i, j] = ai[:, i, j]
                continue
            acc = Accumulator(ar[:, i, j] << 8, ai[:, i, j] << 8)
            for k in range(j):
                acc.sub(*cmul_conj(cr[:, i, k], ci[:, i, k], lr[:, j, k], li[:, j, k]))
            cr[:, i, j] = sat(rnd(acc.re, 8), 12)
            ci[:, i, j] = sat(rnd(acc.im, 8), 12)

        for i in range(j + 1, LAYERS):
            lr[:, i, j] = sat(rnd(cr[:, i, j] * rm[:, j], 13 - n[:, j]), 12)
            li[:, i, j] = sat(rnd(ci[:, i, j] * rm[:, j], 13 - n[:, j]), 12)

    # Substitute forward
    y = zeros(LAYERS, 2)
    for i in range(LAYERS):
        acc = Accumulator(t[:, i, 0] << 8, t[:, i, 1] << 8)
        for k in range(i):
            acc.sub(*cmul(lr[:, i, k], li[:, i, k], y[:, k, 0], y[:, k, 1]))
        y[:, i, 0] = sat(rnd(acc.re, 8), 12)
        y[:, i, 1] = sat(rnd(acc.im, 8), 12)

    # Scale by the pivots
    q = zeros(LAYERS, 2)
    for i in range(LAYERS):
        shift = (12 - n[:, i])[:, None]
        q[:, i, :] = sat(rnd(y[:, i, :] * rm[:, i, None], shift), 12)

    # Substitute backward
    u = zeros(LAYERS, 2)
    for i in reversed(range(LAYERS)):
        acc = Accumulator(q[:, i, 0] << 8, q[:, i, 1] << 8)
        for k in range(i + 1, LAYERS):
            acc.sub(*cmul_conj(u[:, k, 0], u[:, k, 1], lr[:, k, i], li[:, k, i]))
        u[:, i, 0] = sat(rnd(acc.re, 8), 12)
        u[:, i, 1] = sat(rnd(acc.im, 8), 12)

    # Invert L
    mr = zeros(LAYERS, LAYERS)
    mi = zeros(LAYERS, LAYERS)
    for k in range(LAYERS - 1):
        for i in range(k + 1, LAYERS):
            acc = Accumulator(-(lr[:, i, k] << 8), -(li[:, i, k] << 8))
            for m in range(k + 1, i):
                acc.sub(*cmul(lr[:, i, m], li[:, i, m], mr[:, m, k], mi[:, m, k]))
            mr[:, i, k] = sat(rnd(acc.re, 8), 12)
            mi[:, i, k] = sat(rnd(acc.im, 8), 12)

    # Scale the pivots by the noise variance, as 1 - (D_i - s2) / D_i where rho_i is above 1/2
    excess = np.maximum(0, d_piv - s2s)
    small = 2 * s2s <= d_piv
    product = np.where(small, s2s * rm, (np.int64(1) << (28 - n)) - excess * rm)
    rho = np.minimum(65535, np.maximum(0, rnd(product, 12 - n)))

    # Weight the inverse
    nr = zeros(LAYERS, LAYERS)
    ni = zeros(LAYERS, LAYERS)
    for k in range(LAYERS):
        for i in range(k + 1, LAYERS):
            nr[:, i, k] = sat(rnd(mr[:, i, k] * (rho[:, i] >> 5), 11), 12)
            ni[:, i, k] = sat(rnd(mi[:, i, k] * (rho[:, i] >> 5), 11), 12)

    # Form the inverse diagonal
    beta = zeros(LAYERS)
    for k in range(LAYERS):
        acc = Accumulator((1 << 19) - (rho[:, k] << 3))
        for i in range(k + 1, LAYERS):
            term = cmul_conj(nr[:, i, k], ni[:, i, k], mr[:, i, k], mi[:, i, k])[0]
            acc.sub(term << 3)
        beta[:, k] = np.minimum(2047, np.maximum(0, rnd(acc.re, 8)))

    # Form the denominator and its reciprocal
    den = zeros(LAYERS)
    for k in range(LAYERS):
        acc = Accumulator(v[k] << 11)
        acc.add(om[k] * beta[:, k])
        den[:, k] = np.minimum(2047, np.maximum(8, rnd(acc.re, 10)))
    rm_den, n_den = reciprocal(den)

    # Form the bias term
    d = sat(rnd(beta * rm_den, 7 - n_den), 16)

    # Form the numerator
    e = zeros(LAYERS, 2)
    for k in range(LAYERS):
        acc = Accumulator((ws[k] * u[:, k, 0]) << 2, (ws[k] * u[:, k, 1]) << 2)
        acc.add(beta[:, k] * x[:, k, 0], beta[:, k] * x[:, k, 1])
        e[:, k, 0] = sat(rnd(acc.re, 12), 12)
        e[:, k, 1] = sat(rnd(acc.im, 12), 12)

    # Divide into the filtered symbol
    shift = (7 - n_den)[:, :, None]
    xt = sat(rnd(e * rm_den[:, :, None], shift), 16)

    return {
        "xt": xt, "d": d,
        "r": r, "t": t, "a": (ar, ai), "pivot": d_piv, "rm": rm, "n": n,
        "c": (cr, ci), "l": (lr, li), "y": y, "q": q, "u": u, "m": (mr, mi),
        "rho": rho, "n_inv": (nr, ni), "beta": beta, "den": den,
        "rm_den": rm_den, "n_den": n_den, "e": e,
        "g": par["g"], "ws": ws, "s2s": s2s, "ww": ww,
    }
