#!/usr/bin/env python3
"""Partition testbench cases."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import streams  # noqa: E402
from partition import partition  # noqa: E402

QPSK = [0] * 8


def parameter_beat(w, v, s2):
    return streams.pack_fields(list(w) + list(v), 12) | (int(s2) << 192)


def mean_beat(x):
    parts = []
    for k in range(8):
        parts += [x[k][0], x[k][1]]
    return streams.pack_fields(parts, 12)


def result_word(xt, d):
    return streams.pack_layers(xt) | (streams.pack_fields(d, 16) << 256)


def weights(rng, low=4, high=1024):
    v = rng.integers(low, high + 1, 8)
    w = np.minimum(1024, np.floor(np.sqrt(v / 1024.0) * 1024 + 0.5)).astype(np.int64)
    return w, v


def spread_means(rng, size, scale=0.7):
    x = rng.uniform(-scale, scale, (size, 8, 2))
    return channel.quantize(x, 10, 12)


class Cases:
    def __init__(self):
        self.items = []
        self.expected = []
        self.slot = 0
        self.names = []

    def group(self, name, set_index, alloc, x, w, v, s2):
        """One parameter beat and the tones that use it."""
        self.names.append("%s: %d tones on set %d, s2 %d" % (name, len(x), set_index, s2))
        self.items.append("P %d %052x" % (set_index, parameter_beat(w, v, s2)))
        out = partition(alloc["gram_fields"], alloc["z"], x, w, v, s2)
        for m in range(len(x)):
            gram = streams.pack_gram(alloc["gram_fields"][m])
            tone = streams.pack_layers(alloc["z"][m])
            words = " ".join("%064x" % g for g in gram)
            self.items.append("T %d %d %s %064x %048x" % (self.slot, set_index, words, tone, mean_beat(x[m])))
            self.expected.append("%d %096x" % (self.slot, result_word(out["xt"][m], out["d"][m])))
            self.slot = (self.slot + 1) % 64


def build(seed):
    rng = np.random.default_rng(seed)
    cases = Cases()

    # Well-conditioned tones, first pass and with priors
    alloc = channel.allocation(rng, 12, QPSK)
    cases.group("first pass", 0, alloc, np.zeros((12, 8, 2), dtype=np.int64),
                np.full(8, 1024), np.full(8, 1024), alloc["noise_var"])
    alloc = channel.allocation(rng, 16, QPSK)
    w, v = weights(rng)
    cases.group("random priors", 1, alloc, spread_means(rng, 16), w, v, alloc["noise_var"])

    # Converged layers at the residual variance floor
    alloc = channel.allocation(rng, 8, QPSK)
    v = np.full(8, 4)
    w = np.full(8, 64)
    cases.group("v at 4 on every layer", 0, alloc, spread_means(rng, 8, 0.99), w, v, alloc["noise_var"])
    alloc = channel.allocation(rng, 8, QPSK)
    alloc["gram_fields"] = alloc["gram_fields"] // 32
    cases.group("v at 4 on a weak channel in strong noise", 1, alloc, spread_means(rng, 8, 0.99), w, v, 65535)
    alloc = channel.allocation(rng, 8, QPSK)
    w, v = weights(rng)
    v[3] = 4
    w[3] = 64
    cases.group("v at 4 on layer 3", 0, alloc, spread_means(rng, 8), w, v, alloc["noise_var"])

    # Tiny and zero noise variance
    alloc = channel.allocation(rng, 8, QPSK, noise_lsb=1)
    w, v = weights(rng)
    cases.group("noise variance 1", 0, alloc, spread_means(rng, 8), w, v, 1)
    cases.group("noise variance 0", 1, alloc, spread_means(rng, 8), w, v, 0)

    # Near-singular Gram matrix and the highest field at both ends
    alloc = channel.allocation(rng, 8, QPSK, collinear=True, noise_lsb=8)
    w, v = weights(rng)
    cases.group("collinear layers 0 and 1", 0, alloc, spread_means(rng, 8), w, v, 8)
    alloc = channel.allocation(rng, 4, QPSK, field63=True)
    w, v = weights(rng)
    cases.group("field 63 at -2047", 1, alloc, spread_means(rng, 4), w, v, alloc["noise_var"])
    alloc = channel.allocation(rng, 4, QPSK, field63=True)
    cases.group("field 63 at -2047 with v at 4", 0, alloc, spread_means(rng, 4, 0.99),
                np.full(8, 64), np.full(8, 4), alloc["noise_var"])

    # Full-scale inputs
    alloc = channel.allocation(rng, 8, QPSK, snr_db=0.0)
    alloc["z"] = rng.integers(-32768, 32768, alloc["z"].shape)
    w, v = weights(rng, 900, 1024)
    x = rng.integers(-2048, 2048, (8, 8, 2))
    cases.group("full-scale z and x", 0, alloc, x, w, v, 65535)

    # Back-to-back allocations alternating the two sets
    for index in range(4):
        alloc = channel.allocation(rng, 12, QPSK)
        w, v = weights(rng)
        cases.group("back to back %d" % index, index % 2, alloc, spread_means(rng, 12), w, v,
                    alloc["noise_var"])
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for stimulus.txt and expected.txt")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = build(args.seed)
    for name in cases.names:
        print("case %s" % name)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(cases.items) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("\n".join(cases.expected) + "\n")
    print("wrote %d items and %d results" % (len(cases.items), len(cases.expected)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
