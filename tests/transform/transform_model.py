"""Transform arithmetic model"""

import math

RADICES = {
    12: (4, 3),
    24: (4, 2, 3),
    36: (4, 3, 3),
    48: (4, 4, 3),
    72: (4, 2, 3, 3),
    96: (4, 4, 2, 3),
    108: (4, 3, 3, 3),
    144: (4, 4, 3, 3),
    192: (4, 4, 4, 3),
}

SIZES = tuple(RADICES)
TWIDDLE_PERIOD = 1728
ROOT3_HALF = 28378


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, x))


def final_constant(size):
    passes = len(RADICES[size])
    return round(2 ** 14 * 2 ** passes / math.sqrt(size))


def twiddle(e, sigma):
    angle = 2 * math.pi * e / TWIDDLE_PERIOD
    return (round(2 ** 14 * math.cos(angle)), -sigma * round(2 ** 14 * math.sin(angle)))


def times_j(value, sign):
    """Multiply by sign·j exactly."""
    real, imag = value
    return (-sign * imag, sign * real)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def butterfly(x, radix, sigma):
    if radix == 4:
        even_sum = add(x[0], x[2])
        even_diff = sub(x[0], x[2])
        odd_sum = add(x[1], x[3])
        odd_diff = sub(x[1], x[3])
        rotated = times_j(odd_diff, sigma)
        return [add(even_sum, odd_sum), sub(even_diff, rotated), sub(even_sum, odd_sum), add(even_diff, rotated)]
    if radix == 2:
        return [add(x[0], x[1]), sub(x[0], x[1])]
    total = add(x[1], x[2])
    difference = sub(x[1], x[2])
    s = (rnd(ROOT3_HALF * difference[0], 14), rnd(ROOT3_HALF * difference[1], 14))
    middle = sub(scale(x[0], 2), total)
    rotated = times_j(s, sigma)
    return [scale(add(x[0], total), 2), sub(middle, rotated), add(middle, rotated)]


def transform_layer(samples, inverse=False):
    """Transform one layer: a list of M (real, imag) integer pairs."""
    size = len(samples)
    radices = RADICES[size]
    sigma = -1 if inverse else 1
    data = list(samples)
    length = size
    for index, radix in enumerate(radices):
        last = index == len(radices) - 1
        span = length // radix
        result = [None] * size
        for block in range(size // length):
            for q in range(span):
                x = [data[block * length + q + i * span] for i in range(radix)]
                sums = butterfly(x, radix, sigma)
                shift = 2 if radix == 3 else 1
                for k, total in enumerate(sums):
                    v = (rnd(total[0], shift), rnd(total[1], shift))
                    if last:
                        factor = (final_constant(size), 0)
                    else:
                        factor = twiddle(q * k * TWIDDLE_PERIOD // length, sigma)
                    real = v[0] * factor[0] - v[1] * factor[1]
                    imag = v[0] * factor[1] + v[1] * factor[0]
                    result[block * length + q + k * span] = (sat(rnd(real, 14), 16), sat(rnd(imag, 14), 16))
        data = result
        length = span
    return [data[digit_reversed(m, radices)] for m in range(size)]


def digit_reversed(m, radices):
    """Position after the last pass that holds tone m."""
    position = 0
    weight = len_product(radices)
    for radix in radices:
        weight //= radix
        position += (m % radix) * weight
        m //= radix
    return position


def len_product(values):
    product = 1
    for value in values:
        product *= value
    return product


def transform_words(words, inverse=False):
    """Transform M lists of eight (real, imag) layers."""
    layers = [transform_layer([word[k] for word in words], inverse) for k in range(8)]
    return [[layers[k][m] for k in range(8)] for m in range(len(words))]
