import numpy as np
import pytest

from model import arithmetic as ar
from model.descriptor import Descriptor
from model.engine import run_layer, weight_records

# value-range table of the specification
SPEC_U = 12_800
SPEC_V = 73_728
SPEC_PRODUCT = 943_718_400
SPEC_Y = 512 * SPEC_PRODUCT
SPEC_S = 1 << 36
SPEC_CONV = 512 * 9 * 128 * 128

# exact extremes; a linear form over [-128, 127] inputs peaks at a corner of the box
TIGHT_U = 12_768
TIGHT_PRODUCT = 940_032_000
TIGHT_Y = 512 * TIGHT_PRODUCT


def form_range(form):
    positive = int(form[form > 0].sum())
    negative = int(-form[form < 0].sum())
    return -128 * positive - 127 * negative, 127 * positive + 128 * negative


def position_ranges(matrix):
    size = matrix.shape[0]
    low = np.zeros((size, size), dtype=np.int64)
    high = np.zeros((size, size), dtype=np.int64)
    for i in range(size):
        for j in range(size):
            low[i, j], high[i, j] = form_range(np.outer(matrix[i], matrix[j]))
    return low, high


U_LOW, U_HIGH = position_ranges(ar.BT)
V_LOW, V_HIGH = position_ranges(ar.G24)
P_LOW = np.minimum(U_HIGH * V_LOW, U_LOW * V_HIGH)
P_HIGH = np.maximum(U_HIGH * V_HIGH, U_LOW * V_LOW)


def corner(form, high):
    return np.where(form > 0, 127, -128) if high else np.where(form > 0, -128, 127)


def test_tight_bounds_within_the_table():
    assert max(-U_LOW.min(), U_HIGH.max()) == TIGHT_U <= SPEC_U
    assert max(-V_LOW.min(), V_HIGH.max()) == SPEC_V
    assert max(-P_LOW.min(), P_HIGH.max()) == TIGHT_PRODUCT <= SPEC_PRODUCT
    assert TIGHT_Y <= SPEC_Y < 1 << 39
    assert ar.SCALE * SPEC_CONV < SPEC_S


def test_product_peaks_only_at_5_5():
    peak = np.maximum(-P_LOW, P_HIGH)
    assert peak[5, 5] == TIGHT_PRODUCT
    peak[5, 5] = 0
    assert peak.max() < TIGHT_PRODUCT


@pytest.mark.parametrize("high", [False, True])
def test_u_reaches_every_position_bound(high):
    for i in range(6):
        for j in range(6):
            form = np.outer(ar.BT[i], ar.BT[j])
            u = ar.transform_input(corner(form, high))[i, j]
            assert u == (U_HIGH if high else U_LOW)[i, j]
    assert U_LOW[1, 1] == -TIGHT_U


@pytest.mark.parametrize("high", [False, True])
def test_v_reaches_every_position_bound(high):
    for i in range(6):
        for j in range(6):
            form = np.outer(ar.G24[i], ar.G24[j])
            v = ar.transform_weight(corner(form, high))[i, j]
            assert v == (V_HIGH if high else V_LOW)[i, j]
    assert V_LOW[5, 5] == -SPEC_V


def test_random_values_stay_inside():
    rng = np.random.default_rng(11)
    d = rng.integers(-128, 128, (20000, 6, 6))
    g = rng.integers(-128, 128, (20000, 3, 3))
    d[:4] = np.array([-128, 127, -128, 127])[:, None, None]
    g[:4] = np.array([-128, -128, 127, 127])[:, None, None]
    u = ar.transform_input(d)
    v = ar.transform_weight(g)
    assert np.all((U_LOW <= u) & (u <= U_HIGH))
    assert np.all((V_LOW <= v) & (v <= V_HIGH))
    product = u * v
    assert np.all((P_LOW <= product) & (product <= P_HIGH))


def extreme_layer(image, weights):
    desc = Descriptor(in_base=0, in_pitch=0, out_base=0, out_pitch=0, weight_base=0,
                      param_base=0, width=image.shape[2], height=image.shape[1],
                      in_channels=image.shape[0], out_channels=weights.shape[0], pad=0,
                      groups_per_pass=1)
    return run_layer(desc, image, ar.transform_weight(weights), [(0, 1, 0)] * weights.shape[0],
                     with_taps=False)


def test_y_reaches_both_bounds_at_512_channels():
    form_u = np.outer(ar.BT[5], ar.BT[5])
    image = np.broadcast_to(corner(form_u, False), (512, 6, 6)).copy()
    weights = np.full((2, 512, 3, 3), 127)
    weights[0, :, 2, 2] = -128
    weights[1] = -128
    result = extreme_layer(image, weights)
    assert result.u[0, 0, 0, 5, 5] == -12_750
    assert result.y[0, 0, 0, 5, 5] == TIGHT_Y
    image = np.broadcast_to(corner(form_u, True), (512, 6, 6)).copy()
    result = extreme_layer(image, weights)
    assert result.y[0, 0, 0, 5, 5] == -TIGHT_Y
    assert np.abs(result.y).max() <= TIGHT_Y


def test_conv_and_s_reach_their_bounds():
    image = np.full((512, 6, 6), -128)
    weights = np.stack([np.full((512, 3, 3), -128), np.full((512, 3, 3), 127)])
    result = extreme_layer(image, weights)
    assert np.all(result.q[0, 0, 0] == SPEC_CONV)
    assert np.all(result.q[0, 0, 1] == -512 * 9 * 128 * 127)
    assert np.all(ar.to_signed(result.s[0, 0, 0], ar.SUM_BITS) == ar.SCALE * SPEC_CONV)
    assert np.abs(ar.to_signed(result.s, ar.SUM_BITS)).max() < SPEC_S


# F(2,3) bounds of the specification and their exact extremes
SPEC_U_F23 = 16 * 512
SPEC_PRODUCT_F23 = 144 * 512 * 1152
TIGHT_U_F23 = 16 * 510
SLOT_SCALES = np.outer(ar.SLOT_SCALE, ar.SLOT_SCALE)


def scaled_ranges(matrix, scale):
    low, high = position_ranges(matrix)
    return np.minimum(low * scale, high * scale), np.maximum(low * scale, high * scale)


U2_LOW, U2_HIGH = scaled_ranges(ar.BT2, SLOT_SCALES)
V2_LOW, V2_HIGH = scaled_ranges(ar.G2, ar.WEIGHT_FACTOR)
P2_LOW = np.minimum(U2_HIGH * V2_LOW, U2_LOW * V2_HIGH)
P2_HIGH = np.maximum(U2_HIGH * V2_HIGH, U2_LOW * V2_LOW)


def test_f23_tight_bounds_within_the_specification():
    assert max(-U2_LOW.min(), U2_HIGH.max()) == TIGHT_U_F23 <= SPEC_U_F23 < 1 << 15
    assert max(-V2_LOW.min(), V2_HIGH.max()) == SPEC_V == -V2_LOW[3, 3]
    assert max(-P2_LOW.min(), P2_HIGH.max()) == SPEC_PRODUCT_F23 == P2_HIGH[1, 1]
    assert 512 * SPEC_PRODUCT_F23 < 1 << 36
    assert ar.SCALE * SPEC_CONV < 1 << 36


@pytest.mark.parametrize("high", [False, True])
def test_f23_u_reaches_every_slot_bound(high):
    for i in range(4):
        for j in range(4):
            form = np.outer(ar.BT2[i], ar.BT2[j]) * SLOT_SCALES[i, j]
            word = ar.tile_word(corner(form, high)).ravel()
            for half in range(2):
                assert word[ar.HALF_ELEMENTS[half, i, j]] == (U2_HIGH if high else U2_LOW)[i, j]


@pytest.mark.parametrize("high", [False, True])
def test_f23_v_reaches_every_slot_bound(high):
    for i in range(4):
        for j in range(4):
            form = np.outer(ar.G2[i], ar.G2[j]) * ar.WEIGHT_FACTOR[i, j]
            v = ar.transform_weight_f23(corner(form, high))[i, j]
            assert v == (V2_HIGH if high else V2_LOW)[i, j]


def f23_extreme_layer(image, weights):
    desc = Descriptor(in_base=0, in_pitch=0, out_base=0, out_pitch=0, weight_base=0,
                      param_base=0, width=image.shape[2], height=image.shape[1],
                      in_channels=image.shape[0], out_channels=weights.shape[0], pad=0,
                      groups_per_pass=1, f23=True)
    return run_layer(desc, image, weight_records(weights, True), [(0, 1, 0)] * weights.shape[0],
                     with_taps=False, weights=weights)


def test_f23_y_reaches_both_bounds_at_512_channels():
    # both halves of the lane reach the product bound at value (1, 1), with opposite signs
    image = np.full((512, 4, 4), -128)
    weights = np.stack([np.full((512, 3, 3), -128), np.full((512, 3, 3), 127)])
    weights[1, :, 0, 0] = -128
    result = f23_extreme_layer(image, weights)
    y = result.y[0, 0, 0].ravel()
    assert y[ar.HALF_ELEMENTS[0, 1, 1]] == 512 * SPEC_PRODUCT_F23
    assert y[ar.HALF_ELEMENTS[1, 1, 1]] < 0
    assert np.abs(result.y).max() == 512 * SPEC_PRODUCT_F23

    # the most negative product, from whichever pair of input and weight extremes gives it
    i, j = np.unravel_index(np.argmin(P2_LOW), P2_LOW.shape)
    form_u = np.outer(ar.BT2[i], ar.BT2[j]) * SLOT_SCALES[i, j]
    form_v = np.outer(ar.G2[i], ar.G2[j]) * ar.WEIGHT_FACTOR[i, j]
    reached = []
    for u_high in (False, True):
        image = np.broadcast_to(corner(form_u, u_high), (512, 4, 4)).copy()
        weights[1] = corner(form_v, not u_high)
        result = f23_extreme_layer(image, weights)
        reached.append(result.y[0, 0, 0].ravel()[ar.HALF_ELEMENTS[1, i, j]])
    assert min(reached) == 512 * P2_LOW.min() and -P2_LOW.min() <= SPEC_PRODUCT_F23


def test_f23_conv_and_s_reach_their_bounds():
    image = np.full((512, 4, 4), -128)
    weights = np.stack([np.full((512, 3, 3), -128), np.full((512, 3, 3), 127)])
    result = f23_extreme_layer(image, weights)
    assert np.all(result.q[0, 0, 0] == SPEC_CONV)
    assert np.all(result.q[0, 0, 1] == -512 * 9 * 128 * 127)
    assert np.all(ar.to_signed(result.s[0, 0, 0], ar.SUM_BITS) == ar.SCALE * SPEC_CONV)
    assert np.abs(ar.to_signed(result.s, ar.SUM_BITS)).max() < SPEC_S


def test_f23_random_values_stay_inside():
    rng = np.random.default_rng(12)
    d = rng.integers(-128, 128, (20000, 4, 4))
    g = rng.integers(-128, 128, (20000, 3, 3))
    u = ar.halves(ar.tile_word(d))
    v = ar.transform_weight_f23(g)
    for half in range(2):
        assert np.all((U2_LOW <= u[:, half]) & (u[:, half] <= U2_HIGH))
    assert np.all((V2_LOW <= v) & (v <= V2_HIGH))
    product = u[:, 0] * v
    assert np.all((P2_LOW <= product) & (product <= P2_HIGH))
