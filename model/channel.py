# Channel and data generation

import numpy as np

import streams
from float_filter import constellation
from partition import PAIRS

BITS_PER_SYMBOL = streams.BITS_PER_SYMBOL

SNR_DB = (12.0, 24.0)


def quantize(value, frac, width):
    scaled = np.floor(np.asarray(value) * (1 << frac) + 0.5).astype(np.int64)
    return np.clip(scaled, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def gram_fields(gram):
    tones = gram.shape[0]
    fields = np.zeros((tones, 64), dtype=np.int64)
    for k in range(8):
        fields[:, k] = quantize(gram[:, k, k].real, 9, 12)
    for p, (i, j) in enumerate(PAIRS):
        fields[:, 8 + 2 * p] = quantize(gram[:, i, j].real, 9, 12)
        fields[:, 9 + 2 * p] = quantize(gram[:, i, j].imag, 9, 12)
    return fields


def rayleigh(rng, tones, antennas, layers=8):
    scale = np.sqrt(0.5 / antennas)
    shape = (tones, antennas, layers)
    return scale * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def allocation(rng, size, mods, snr_db=None, noise_lsb=None, collinear=False, field63=False):
    """One allocation: random Rayleigh channel, random bits, DFT spreading and noise, quantized."""
    antennas = int(rng.integers(16, 33))
    h = rayleigh(rng, size, antennas)

    # Make layer 1 nearly a copy of layer 0
    if collinear:
        phase = np.exp(2j * np.pi * rng.random())
        h[:, :, 1] = phase * h[:, :, 0] + 0.03 * rayleigh(rng, size, antennas, 1)[:, :, 0]

    # Draw the bits and map them
    bits = np.zeros((size, 8, 8), dtype=np.int64)
    symbols = np.zeros((size, 8), dtype=complex)
    for k, mod in enumerate(mods):
        count = BITS_PER_SYMBOL[mod]
        bits[:, k, :count] = rng.integers(0, 2, (size, count))
        points, _ = constellation(count)
        labels = np.zeros(size, dtype=np.int64)
        for s in range(count):
            labels = (labels << 1) | bits[:, k, s]
        symbols[:, k] = points[labels]

    # Spread each layer over the allocation
    spread = np.fft.fft(symbols, axis=0, norm="ortho")

    # Pick the noise variance
    if noise_lsb is None:
        if snr_db is None:
            snr_db = rng.uniform(*SNR_DB)
        noise_var = int(np.clip(np.round(65536 * 10 ** (-snr_db / 10)), 1, 65535))
    else:
        noise_var = int(noise_lsb)
    sigma2 = noise_var / 65536

    # Receive and match-filter
    noise = np.sqrt(sigma2 / 2) * (rng.standard_normal((size, antennas))
                                   + 1j * rng.standard_normal((size, antennas)))
    y = np.einsum("tak,tk->ta", h, spread) + noise
    z = np.einsum("tak,ta->tk", h.conj(), y)
    gram = np.einsum("tak,taj->tkj", h.conj(), h)

    fields = gram_fields(gram)
    if field63:
        fields[:, 63] = -2047
    z_fixed = np.stack([quantize(z.real, 9, 16), quantize(z.imag, 9, 16)], axis=-1)

    tone_beats = [streams.pack_layers(z_fixed[m]) for m in range(size)]
    gram_beats = []
    for m in range(size):
        gram_beats += streams.pack_gram(fields[m])

    return {
        "antennas": antennas, "h": h, "bits": bits, "symbols": symbols, "spread": spread,
        "noise_var": noise_var, "z": z_fixed, "gram_fields": fields,
        "tone_beats": tone_beats, "gram_beats": gram_beats,
    }


def prior_llrs(rng, bits, mods, mean=3.0, saturate=()):
    """Noisy a priori LLRs of the true bits, consistent Gaussian with the given mean, as Q(8,2)."""
    sign = 1 - 2 * bits.astype(float)
    llr = mean * sign + np.sqrt(2 * mean) * rng.standard_normal(bits.shape)
    for k in saturate:
        llr[:, k, :] = 64.0 * sign[:, k, :]
    fixed = quantize(llr, 2, 8)
    for k, mod in enumerate(mods):
        fixed[:, k, BITS_PER_SYMBOL[mod]:] = 0
    return fixed
