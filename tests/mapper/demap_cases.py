#!/usr/bin/env python3
"""Write the demapper bench's jobs and expected beats."""

import argparse
import random
from pathlib import Path

import mapper_model as model


def random_symbol(rng, style):
    if style == "wide":
        return rng.randint(-32768, 32767)
    return rng.randint(-6144, 6144)


def make_word(rng, style):
    return model.pack([random_symbol(rng, style) for _ in range(16)], 16)


def make_dsum(rng, size, style):
    full = size << 14
    if style == "converged":
        return [rng.randint(full - 64 * size, full + 64 * size) for _ in range(8)]
    if style == "zero":
        return [0] * 8
    if style == "over":
        return [rng.randint(full, (1 << 24) - 1) for _ in range(8)]
    return [rng.randint(full // 8, full - full // 64) for _ in range(8)]


def job_lines(rng, size, mods, base, symbol_style, dsum_style):
    dsum = make_dsum(rng, size, dsum_style)
    words = [make_word(rng, symbol_style) for _ in range(size)]
    slope, step = model.demap_setup(size, mods, dsum)
    lines = [f"job {size} {mods:x} {base:x} {model.pack(dsum, 24):048x}"]
    for n, word in enumerate(words):
        lines.append(f"word {base + n:x} {word:064x}")
    beats = [beat for word in words for beat in model.demap_symbol(word, mods, slope, step)]
    for i, beat in enumerate(beats):
        lines.append(f"beat {beat:032x} {int(i == len(beats) - 1)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = [
        ("QPSK", 12, 0x0000, "narrow", "typical"),
        ("16-QAM", 24, 0x5555, "narrow", "typical"),
        ("64-QAM", 12, 0xAAAA, "narrow", "typical"),
        ("256-QAM", 36, 0xFFFF, "narrow", "typical"),
        ("mixed layers", 48, 0xE41B, "wide", "typical"),
        ("saturated, mu near 1", 12, 0x1BE4, "narrow", "converged"),
        ("mu above 1", 12, 0x9C63, "wide", "over"),
        ("mu 0", 12, 0x72D8, "wide", "zero"),
        ("full size", 192, rng.getrandbits(16), "narrow", "typical"),
    ]
    lines = []
    offset = 0
    for name, size, mods, symbol_style, dsum_style in cases:
        base = offset % (257 - size)
        print(f"demap_cases: {name}, M = {size}, mods {mods:04x}, base {base}")
        lines += job_lines(rng, size, mods, base, symbol_style, dsum_style)
        offset += 53
    args.out.write_text("\n".join(lines) + "\n")
    print(f"demap_cases: {len(lines)} lines written to {args.out}")


if __name__ == "__main__":
    main()
