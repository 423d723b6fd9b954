# Stream beats and descriptors

import numpy as np

from fixed import to_signed

SIZES = (12, 24, 36, 48, 72, 96, 108, 144, 192)

BITS_PER_SYMBOL = {0: 2, 1: 4, 2: 6, 3: 8}


def pack_fields(values, width, pitch=None):
    pitch = pitch or width
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (pitch * index)
    return word


def unpack_fields(word, width, count, pitch=None):
    pitch = pitch or width
    mask = (1 << width) - 1
    raw = [(int(word) >> (pitch * index)) & mask for index in range(count)]
    return to_signed(np.array(raw, dtype=np.int64), width)


# Descriptors

def make_descriptor(size, prior, noise_var, mods):
    low = (size & 0xFF) | (int(bool(prior)) << 8) | ((noise_var & 0xFFFF) << 16)
    high = 0
    for k, mod in enumerate(mods):
        high |= (mod & 3) << (2 * k)
    return (high << 32) | low


def parse_descriptor(desc):
    desc = int(desc)
    low = desc & 0xFFFFFFFF
    high = desc >> 32
    return {
        "size": low & 0xFF,
        "prior": (low >> 8) & 1,
        "noise_var": (low >> 16) & 0xFFFF,
        "mods": [(high >> (2 * k)) & 3 for k in range(8)],
    }


# Layer words of tone beats and bank words

def pack_layers(values):
    """values (8, 2) as 16-bit real and imaginary parts, layer k at bit 32k."""
    parts = []
    for k in range(8):
        parts += [values[k][0], values[k][1]]
    return pack_fields(parts, 16)


def unpack_layers(word):
    return unpack_fields(word, 16, 16).reshape(8, 2)


# Gram beats

def pack_gram(fields):
    return [pack_fields(fields[16 * beat:16 * beat + 16], 12) for beat in range(4)]


def unpack_gram(beats):
    fields = []
    for beat in beats:
        fields += list(unpack_fields(beat, 12, 16))
    return np.array(fields, dtype=np.int64)


# LLR beats

def pack_llr_symbol(llrs, bits):
    """llrs (8, 8) of one symbol, slot s of layer k, unused slots forced to zero."""
    beats = []
    for j in range(4):
        word = 0
        for half, k in enumerate((2 * j, 2 * j + 1)):
            slots = [llrs[k][s] if s < bits[k] else 0 for s in range(8)]
            word |= pack_fields(slots, 8) << (64 * half)
        beats.append(word)
    return beats


def unpack_llr_symbol(beats):
    llrs = np.zeros((8, 8), dtype=np.int64)
    for j, beat in enumerate(beats):
        llrs[2 * j] = unpack_fields(beat, 8, 8)
        llrs[2 * j + 1] = unpack_fields(int(beat) >> 64, 8, 8)
    return llrs


def pack_llr(llrs, mods):
    """llrs (M, 8, 8) for one allocation to 4M beats."""
    bits = [BITS_PER_SYMBOL[mod] for mod in mods]
    beats = []
    for symbol in llrs:
        beats += pack_llr_symbol(symbol, bits)
    return beats


def unpack_llr(beats):
    symbols = len(beats) // 4
    return np.array([unpack_llr_symbol(beats[4 * n:4 * n + 4]) for n in range(symbols)],
                    dtype=np.int64).reshape(symbols, 8, 8)


# Hex files

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
