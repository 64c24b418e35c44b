import numpy as np
import pytest

from model import arithmetic as ar
from model.descriptor import Descriptor
from model.engine import run_layer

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
