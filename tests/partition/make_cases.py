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

    # Every scale exponent g from 1 to 4, set by the largest weight or by the noise variance
    for g, level in ((1, 256), (2, 64), (3, 16), (4, 4)):
        alloc = channel.allocation(rng, 4, QPSK, snr_db=24.0)
        w = np.full(8, np.floor(np.sqrt(1024 * level)).astype(np.int64))
        v = np.full(8, level)
        cases.group("v at %d on every layer, g %d" % (level, g), g % 2, alloc, spread_means(rng, 4, 0.99), w, v,
                    (1 << (16 - 2 * g)) - 1)
    alloc = channel.allocation(rng, 4, QPSK)
    cases.group("v at 4 on every layer, g 2 from the noise variance", 0, alloc, spread_means(rng, 4, 0.99),
                np.full(8, 64), np.full(8, 4), 4095)

    # A floored layer 20 dB below a strong one, whose share of the diagonal needs the wide pivot
    alloc = channel.allocation(rng, 8, QPSK)
    diagonal = np.array([2000, 20] + [512] * 6) / 512
    gram = np.zeros((8, 8, 8), dtype=complex)
    for m in range(8):
        noise = 0.01 * (rng.standard_normal((8, 8)) + 1j * rng.standard_normal((8, 8)))
        coupling = np.triu(noise, 1) * np.sqrt(np.outer(diagonal, diagonal))
        gram[m] = np.diag(diagonal) + coupling + coupling.conj().T
    alloc["gram_fields"] = channel.gram_fields(gram)
    v = np.array([1024, 4] + [1024] * 6)
    w = np.floor(np.sqrt(1024 * v)).astype(np.int64)
    cases.group("v at 4 on a layer 20 dB below its neighbour", 1, alloc, spread_means(rng, 8), w, v, 20 << 7)
    return cases


# Vectors of the partition testbench in tb/, which reads hex files
RESET_SEED = 20261220
RESET_TONES = 8
RESET_README = ("Generated by tests/partition/make_cases.py --reset-case. Do not edit by hand: change the "
                "generator and run it again.\n")


def check_short_shifts(name, out):
    """Stop unless every tone has, in each part, a filtered symbol that the lane shifts by one bit or none.

    The lane's sum for x~ is 2 e rm', so bit 1 of the sum is the low bit of e rm', and with n' at 6 or 7 that
    bit reaches the rounded result. A symbol counts when the bit is clear and the result is not saturated,
    so that the bit held high would change the result."""
    short = out["n_den"] >= 6
    counts = []
    for part, label in ((0, "real"), (1, "imaginary")):
        xt = out["xt"][:, :, part]
        even = (out["e"][:, :, part] * out["rm_den"]) % 2 == 0
        seen = short & even & (xt > -32768) & (xt < 32767)
        for m in range(len(xt)):
            if not seen[m].any():
                raise SystemExit("allocation %s tone %d has no %s part shifted by one bit or none on an even "
                                 "product" % (name, m, label))
        counts.append(int(seen.sum()))
    print("allocation %s: %d real and %d imaginary parts shifted by one bit or none on an even product"
          % (name, counts[0], counts[1]))


def build_reset_case():
    """Two allocations for the same eight slots. A is equalized before and after a core reset, B's words
    are offered while rst_n is low and then loaded properly."""
    rng = np.random.default_rng(RESET_SEED)
    w, v = weights(rng)

    # Converge the odd layers in strong noise, so that their bias denominators fall below 32
    v[1::2] = 4
    w[1::2] = 64
    allocs = [channel.allocation(rng, RESET_TONES, QPSK, snr_db=0.0) for _ in range(2)]
    means = [spread_means(rng, RESET_TONES) for _ in range(2)]
    s2 = allocs[0]["noise_var"]
    files = {"param": [parameter_beat(w, v, s2)], "gram": [], "tone": [], "mean": [], "result": []}
    for name, alloc, x in zip("AB", allocs, means):
        out = partition(alloc["gram_fields"], alloc["z"], x, w, v, s2)
        check_short_shifts(name, out)
        for m in range(RESET_TONES):
            files["gram"] += streams.pack_gram(alloc["gram_fields"][m])
            files["tone"].append(streams.pack_layers(alloc["z"][m]))
            files["mean"].append(mean_beat(x[m]))
            files["result"].append(result_word(out["xt"][m], out["d"][m]))

    # A's means on B's words must change every result, or a load taken in reset could go unseen
    mixed = partition(allocs[1]["gram_fields"], allocs[1]["z"], means[0], w, v, s2)
    for m in range(RESET_TONES):
        if result_word(mixed["xt"][m], mixed["d"][m]) == files["result"][m]:
            raise SystemExit("tone %d gives the same result on the words of both allocations" % m)

    # So must one word of A's taken from B or from the next tone, which a word lost or replaced at a reset
    # leaves in the slot
    following = np.roll(np.arange(RESET_TONES), -1)
    sources = (("B", allocs[1]["gram_fields"], allocs[1]["z"]),
               ("the next tone", allocs[0]["gram_fields"][following], allocs[0]["z"][following]))
    for source, gram_source, z_source in sources:
        for word in range(5):
            gram = allocs[0]["gram_fields"].copy()
            z = allocs[0]["z"].copy()
            if word < 4:
                gram[:, 16 * word:16 * word + 16] = gram_source[:, 16 * word:16 * word + 16]
            else:
                z = z_source
            out = partition(gram, z, means[0], w, v, s2)
            for m in range(RESET_TONES):
                if result_word(out["xt"][m], out["d"][m]) == files["result"][m]:
                    raise SystemExit("tone %d gives A's result with %s word %d from %s"
                                     % (m, "Gram" if word < 4 else "tone", word % 4, source))
    print("every result of A changes when one Gram word or the tone word comes from B or from the next tone")
    return files


def write_reset_case(folder):
    files = build_reset_case()
    os.makedirs(folder, exist_ok=True)
    streams.write_hex(os.path.join(folder, "param.hex"), files["param"], 52)
    streams.write_hex(os.path.join(folder, "gram.hex"), files["gram"], 64)
    streams.write_hex(os.path.join(folder, "tone.hex"), files["tone"], 64)
    streams.write_hex(os.path.join(folder, "mean.hex"), files["mean"], 48)
    streams.write_hex(os.path.join(folder, "result.hex"), files["result"], 96)
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(RESET_README)
    print("wrote %d tones for each of two allocations into %s" % (RESET_TONES, folder))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="folder for stimulus.txt and expected.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-case", metavar="FOLDER",
                        help="write the hex vectors of tb/teq_partition_tb.sv into FOLDER instead")
    args = parser.parse_args()
    if args.reset_case:
        write_reset_case(args.reset_case)
        return 0
    if not args.out:
        parser.error("--out or --reset-case is needed")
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
