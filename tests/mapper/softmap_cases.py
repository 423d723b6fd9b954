#!/usr/bin/env python3
"""Write the soft mapper bench's jobs and expected results."""

import argparse
import random
from pathlib import Path

import mapper_model as model


def random_llr(rng, style):
    if style == "wide":
        return rng.randint(-128, 127)
    if style == "saturated":
        return rng.choice((127, -128, 100, -100, 32, -32))
    if style == "zero":
        return 0
    return rng.randint(-40, 40)


def make_symbols(rng, size, styles):
    """styles[k] is the LLR style of layer k."""
    return [[[random_llr(rng, styles[k]) for _ in range(8)] for k in range(8)] for _ in range(size)]


def job_lines(symbols, mods, base, tlast_beat, expect_error):
    size = len(symbols)
    words, v, w = model.map_allocation(symbols, mods)
    lines = [f"job {size} {mods:x} {base:x} {int(expect_error)}"]
    beat_number = 0
    for slots in symbols:
        for data in model.llr_beats(slots):
            lines.append(f"beat {data:032x} {int(beat_number == tlast_beat)}")
            beat_number += 1
    for n, word in enumerate(words):
        lines.append(f"word {base + n:x} {word:064x}")
    lines.append(f"result {model.pack(v, 12):024x} {model.pack(w, 12):024x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = ["drop 7"]
    cases = [
        ("QPSK", 12, 0x0000, ["wide"] * 8),
        ("16-QAM", 12, 0x5555, ["narrow"] * 8),
        ("64-QAM", 24, 0xAAAA, ["narrow"] * 8),
        ("256-QAM", 12, 0xFFFF, ["wide"] * 8),
        ("mixed layers", 36, 0xE41B, ["narrow", "wide"] * 4),
        ("one layer saturated", 12, 0x9C63, ["narrow"] * 3 + ["saturated"] + ["wide"] * 4),
        ("every layer saturated", 12, 0x1BE4, ["saturated"] * 8),
        ("no information", 12, 0x72D8, ["zero"] * 8),
        ("full size", 192, rng.getrandbits(16), ["wide", "narrow"] * 4),
    ]
    offset = 0
    for name, size, mods, styles in cases:
        base = offset % (257 - size)
        print(f"softmap_cases: {name}, M = {size}, mods {mods:04x}, base {base}")
        symbols = make_symbols(rng, size, styles)
        lines += job_lines(symbols, mods, base, 4 * size - 1, False)
        offset += 37

    # An early TLAST raises the flag, and the count still ends the job
    print("softmap_cases: early TLAST, M = 12")
    symbols = make_symbols(rng, 12, ["narrow"] * 8)
    lines += job_lines(symbols, 0x5A5A, 3, 20, True)
    print("softmap_cases: next job after the mismatch, M = 24")
    symbols = make_symbols(rng, 24, ["wide"] * 8)
    lines += job_lines(symbols, 0x0F0F, 200, 95, True)

    args.out.write_text("\n".join(lines) + "\n")
    print(f"softmap_cases: {len(lines)} lines written to {args.out}")


if __name__ == "__main__":
    main()
