from fractions import Fraction
import math

import numpy as np
import pytest

from model import arithmetic as ar


def naive_conv(image, weights, pad):
    channels, height, width = image.shape
    top, bottom, left, right = ar.pad_edges(pad)
    out_height, out_width = height + top + bottom - 2, width + left + right - 2
    result = np.zeros((weights.shape[0], out_height, out_width), dtype=np.int64)
    for o in range(weights.shape[0]):
        for y in range(out_height):
            for x in range(out_width):
                total = 0
                for c in range(channels):
                    for ky in range(3):
                        for kx in range(3):
                            row, col = y - top + ky, x - left + kx
                            if 0 <= row < height and 0 <= col < width:
                                total += int(image[c, row, col]) * int(weights[o, c, ky, kx])
                result[o, y, x] = total
    return result


@pytest.mark.parametrize("pad", [0x0, 0x1, 0x6, 0x9, 0xF])
def test_direct_conv_matches_loops(pad):
    rng = np.random.default_rng(pad)
    image = rng.integers(-128, 128, (3, 5, 6))
    weights = rng.integers(-128, 128, (2, 3, 3, 3))
    assert np.array_equal(ar.direct_conv(image, weights, pad), naive_conv(image, weights, pad))


def test_single_tile_identity():
    rng = np.random.default_rng(1)
    for _ in range(200):
        d = rng.integers(-128, 128, (6, 6))
        g = rng.integers(-128, 128, (3, 3))
        y = ar.transform_input(d) * ar.transform_weight(g)
        s = ar.AT @ y @ ar.AT.T
        correlation = np.array([[np.sum(d[i:i + 3, j:j + 3] * g) for j in range(4)] for i in range(4)])
        assert np.array_equal(s, ar.SCALE * correlation)


def test_inverse_nine():
    assert 9 * ar.INVERSE_NINE % (1 << 32) == 1
    assert (1 - 8) * (1 + 64) * (1 + 4096) * (1 + (1 << 24)) % (1 << 32) == ar.INVERSE_NINE


def test_divide_edges():
    limit = (1 << 36) // ar.SCALE
    for conv in [0, 1, -1, 75_497_472, -75_497_472, -74_907_648, limit, -limit]:
        assert ar.divide(ar.SCALE * conv & ar.SUM_MASK) == conv


def test_divide_random_python_ints():
    rng = np.random.default_rng(2)
    limit = ((1 << 36) - 1) // ar.SCALE
    for conv in rng.integers(-limit, limit + 1, 20000):
        assert ar.divide((ar.SCALE * int(conv)) & ar.SUM_MASK) == int(conv)


def test_divide_every_multiple_below_2_36():
    # every multiple of 576 of magnitude below 2^36, in int64 chunks
    limit = ((1 << 36) - 1) // ar.SCALE
    chunk = 1 << 24
    for first in range(-limit, limit + 1, chunk):
        conv = np.arange(first, min(first + chunk, limit + 1), dtype=np.int64)
        assert np.array_equal(ar.divide((ar.SCALE * conv) & ar.SUM_MASK), conv)


def reference_requantize(conv, bias, scale, shift):
    value = Fraction((conv + bias) * scale, 1 << shift)
    rounded = math.floor(value + Fraction(1, 2)) if shift else int(value)
    return min(127, max(-128, rounded))


def test_requantize_examples():
    assert ar.requantize(100, 0, 1, 0) == 100
    assert ar.requantize(200, 0, 1, 0) == 127
    assert ar.requantize(-200, 0, 1, 0) == -128
    assert ar.requantize(5, 0, 1, 1) == 3          # 2.5 rounds up
    assert ar.requantize(-5, 0, 1, 1) == -2        # -2.5 rounds up
    assert ar.requantize(-7, 0, 1, 2) == -2        # -1.75
    assert ar.requantize(75_497_472, -75_497_400, 1, 0) == 72
    assert ar.requantize(1000, 24, 0, 5) == 0
    assert ar.requantize(-75_497_472, -(1 << 31), 65535, 47) == -1
    assert ar.requantize(75_497_472, (1 << 31) - 1, 65535, 47) == 1


def test_requantize_random():
    rng = np.random.default_rng(3)
    for _ in range(20000):
        conv = int(rng.integers(-75_497_472, 75_497_473))
        bias = int(rng.integers(-(1 << 31), 1 << 31)) >> int(rng.integers(0, 32))
        scale = int(rng.integers(0, 1 << 16))
        shift = int(rng.integers(0, 48))
        assert ar.requantize(conv, bias, scale, shift) == reference_requantize(conv, bias, scale, shift)
