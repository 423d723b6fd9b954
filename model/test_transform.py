# Transform tests

import numpy as np
import pytest

import transform
from streams import SIZES


def test_impulse_twelve():
    print("transform: impulse at M = 12 gives 4730 on every tone")
    words = np.zeros((12, 8, 2), dtype=np.int64)
    words[0, :, 0] = 16384
    for result in (transform.forward(words), transform.inverse(words)):
        assert (result[:, :, 0] == 4730).all()
        assert (result[:, :, 1] == 0).all()


def test_last_scale_constants():
    print("transform: c_M = round(2^14 2^P / sqrt(M))")
    for size in SIZES:
        passes = len(transform.RADICES[size])
        assert transform.LAST_SCALE[size] == round(2 ** 14 * 2 ** passes / np.sqrt(size))


def test_output_order_is_permutation():
    print("transform: digit-reversed output order")
    for size in SIZES:
        assert sorted(transform.output_order(size)) == list(range(size))
    assert list(transform.output_order(12)) == [0, 4, 8, 1, 5, 9, 2, 6, 10, 3, 7, 11]


@pytest.mark.parametrize("size", SIZES)
def test_against_unitary_dft(size):
    print(f"transform: M = {size} against the unitary DFT")
    rng = np.random.default_rng(size)
    words = rng.integers(-6000, 6000, (size, 8, 2))
    values = words[..., 0] + 1j * words[..., 1]
    forward = transform.forward(words)
    inverse = transform.inverse(words)
    forward_error = np.abs(forward[..., 0] + 1j * forward[..., 1] - np.fft.fft(values, axis=0, norm="ortho"))
    inverse_error = np.abs(inverse[..., 0] + 1j * inverse[..., 1] - np.fft.ifft(values, axis=0, norm="ortho"))
    print(f"  max error {forward_error.max():.2f} and {inverse_error.max():.2f} LSB")
    assert forward_error.max() < 8
    assert inverse_error.max() < 8


def test_saturates_near_full_scale():
    print("transform: a constant at full scale saturates instead of wrapping")
    words = np.full((48, 8, 2), 30000, dtype=np.int64)
    result = transform.forward(words)
    assert result[0, 0, 0] == 32767
    assert result.min() >= -32768 and result.max() <= 32767
