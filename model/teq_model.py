# Bit-exact model of cuscus-teq

import math

import numpy as np

import streams
import transform
from fixed import as_int, rnd, sat
from partition import partition

BITS_PER_DIMENSION = {0: 1, 1: 2, 2: 3, 3: 4}
SCALED_ENERGY = {0: 128, 1: 160, 2: 168, 3: 170}
MEAN_SCALE = {0: 46341, 1: 41449, 2: 40450, 3: 40211}
SLOPE_SCALE = {0: 23170, 1: 10362, 2: 5056, 3: 2513}
STEP_SCALE = {0: 131072, 1: 26214, 2: 6242, 3: 1542}

V_MIN = 4

TANH_TABLE = np.array([min(2047, math.floor(math.tanh(m / 8) * 2048 + 0.5)) for m in range(129)],
                      dtype=np.int64)


def tanh_llr(llr):
    llr = as_int(llr)
    return np.sign(llr) * TANH_TABLE[np.abs(llr)]


# Soft mapper

def soft_dimension(t, levels):
    """t (..., B) tanh values of a_0 to a_(B-1), worked on the four positions of 256-QAM.

    Returns the mean level m, Q(16,11), and E_1 - m^2, Q(.,22), both in units of the scaled level."""
    nested = np.int64(1 << 11)
    energy = np.int64(1 << 22)
    for j in range(3, 0, -1):
        if j < levels:
            product = t[..., j] * nested
            held = 1
        else:
            product = np.zeros(t.shape[:-1], dtype=np.int64)
            held = 0
        energy = (np.int64(4) ** (4 - j) << 22) - (product << (5 - j)) + held * energy
        nested = (np.int64(1) << (15 - j)) - rnd(product, 11)
    mean = rnd(t[..., 0] * nested, 11)
    return mean, energy - mean * mean


def soft_map(llrs, mods):
    """llrs (M, 8, 8) Q(8,2). Returns bank words (M, 8, 2) Q(16,14), v and w Q(12,10), and details."""
    llrs = as_int(llrs)
    size = llrs.shape[0]
    means = np.zeros((size, 8, 2), dtype=np.int64)
    symbol_var = np.zeros((size, 8), dtype=np.int64)
    v = np.zeros(8, dtype=np.int64)
    w = np.zeros(8, dtype=np.int64)

    for k, mod in enumerate(mods):
        levels = BITS_PER_DIMENSION[mod]
        t = tanh_llr(llrs[:, k, :2 * levels])

        # Work out each dimension
        error = []
        for part in range(2):
            mean, spread = soft_dimension(t[:, part::2], levels)
            means[:, k, part] = rnd(mean * MEAN_SCALE[mod], 16)
            error.append(spread)
        symbol_var[:, k] = np.maximum(0, rnd(error[0] + error[1], 10))

        # Average the variance over the allocation
        total = int(symbol_var[:, k].sum())
        scale = 4 * size * SCALED_ENERGY[mod]
        v[k] = min(1024, max(V_MIN, (total + scale // 2) // scale))
        w[k] = math.isqrt(1024 * int(v[k]))

    return {"means": means, "v": v, "w": w, "symbol_var": symbol_var}


# Mean distributor

def distribute(spread):
    return sat(rnd(spread, 4), 12)


# Demapper

def demap(symbols, dsum, mods):
    """symbols (M, 8, 2) Q(16,12) despread, dsum (8,). Returns LLRs (M, 8, 8) Q(8,2)."""
    symbols = as_int(symbols)
    size = symbols.shape[0]
    llrs = np.zeros((size, 8, 8), dtype=np.int64)
    detail = {"R": [], "K": [], "A": []}

    for k, mod in enumerate(mods):
        levels = BITS_PER_DIMENSION[mod]

        # Form the bias scale factors
        denominator = max(16 * size, (1 << 14) * size - int(dsum[k]))
        ratio = ((1 << 26) * size) // denominator
        slope = int(rnd(ratio * SLOPE_SCALE[mod], 15))
        step = int(rnd((ratio - 4096) * STEP_SCALE[mod], 24))
        detail["R"].append(ratio)
        detail["K"].append(slope)
        detail["A"].append(step)

        # Form the max-log LLRs of each dimension
        for part in range(2):
            metric = rnd(symbols[:, k, part] * slope, 18)
            for j in range(levels):
                if j > 0:
                    metric = step * (1 << (levels - j)) - np.abs(metric)
                llrs[:, k, 2 * j + part] = sat(rnd(metric, 2), 8)

    return llrs, detail


# Whole pass

def run_pass(desc, tone_beats, gram_beats, llr_in_beats=None, trace=None):
    """One descriptor over one allocation. Returns the 4M beats of m_llr_."""
    fields = streams.parse_descriptor(desc)
    size = fields["size"]
    mods = fields["mods"]
    if size not in streams.SIZES:
        raise ValueError(f"size {size} is not supported")
    if len(tone_beats) != size or len(gram_beats) != 4 * size:
        raise ValueError("beat count does not match the descriptor")

    z = np.array([streams.unpack_layers(beat) for beat in tone_beats], dtype=np.int64)
    gram = np.array([streams.unpack_gram(gram_beats[4 * m:4 * m + 4]) for m in range(size)],
                    dtype=np.int64)

    # Map the priors and spread them
    if fields["prior"]:
        if llr_in_beats is None or len(llr_in_beats) != 4 * size:
            raise ValueError("a pass with prior needs 4M LLR beats")
        mapped = soft_map(streams.unpack_llr(llr_in_beats), mods)
        spread = transform.forward(mapped["means"])
        means = distribute(spread)
        v, w = mapped["v"], mapped["w"]
    else:
        mapped = spread = None
        means = np.zeros((size, 8, 2), dtype=np.int64)
        v = np.full(8, 1024, dtype=np.int64)
        w = np.full(8, 1024, dtype=np.int64)

    # Equalize every tone
    eq = partition(gram, z, means, w, v, fields["noise_var"])

    # Collect, despread and demap
    dsum = eq["d"].sum(axis=0)
    despread = transform.inverse(eq["xt"])
    llrs, detail = demap(despread, dsum, mods)

    if trace is not None:
        trace.update({"desc": fields, "z": z, "gram": gram, "mapped": mapped, "spread": spread,
                      "means": means, "v": v, "w": w, "eq": eq, "dsum": dsum,
                      "despread": despread, "llrs": llrs, "demap": detail})

    return streams.pack_llr(llrs, mods)
