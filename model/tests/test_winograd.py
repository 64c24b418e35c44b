import numpy as np
import pytest

from model import arithmetic as ar
from model.descriptor import Descriptor
from model.engine import run_layer


def layer(height, width, c_in, c_out, pad, groups=1, block=0):
    return Descriptor(in_base=0, in_pitch=0, out_base=0, out_pitch=0, weight_base=0,
                      param_base=0, width=width, height=height, in_channels=c_in,
                      out_channels=c_out, pad=pad, groups_per_pass=groups, block_width=block)


def tile_conv(image, weights, desc, config):
    """Direct convolution at every position of every tile, clipped ones included."""
    canvas = np.zeros((image.shape[0], 4 * config.tiles_y + 2, 4 * config.tiles_x + 2), dtype=np.int64)
    top, left = desc.top, desc.left
    rows, cols = min(image.shape[1], canvas.shape[1] - top), min(image.shape[2], canvas.shape[2] - left)
    canvas[:, top:top + rows, left:left + cols] = image[:, :rows, :cols]
    return ar.direct_conv(canvas, weights, 0)


def check_layer(desc, image, weights):
    params = [(0, 1, 0)] * desc.out_channels
    result = run_layer(desc, image, ar.transform_weight(weights), params, with_taps=False)
    config = result.config
    conv = ar.direct_conv(image, weights, desc.pad)
    assert np.array_equal(result.conv, conv)

    # all 16 positions of every tile, as 576 times the convolution before the division
    full = tile_conv(image, weights, desc, config)
    tiles = np.transpose(full.reshape(desc.out_channels, config.tiles_y, 4, config.tiles_x, 4),
                         (1, 3, 0, 2, 4))
    assert np.array_equal(ar.to_signed(result.s, ar.SUM_BITS), ar.SCALE * tiles)
    assert np.array_equal(result.q, tiles)
    return result


SHAPES = [
    (5, 7, 3, 4, 0xF), (9, 13, 5, 5, 0x0), (10, 11, 8, 6, 0x5), (7, 9, 2, 3, 0xA),
    (11, 6, 4, 2, 0x9), (6, 10, 1, 3, 0x6), (8, 10, 37, 7, 0xF), (3, 3, 2, 1, 0x0),
    (1, 1, 3, 2, 0xF), (4, 17, 64, 4, 0x3), (13, 4, 6, 5, 0xC),
]


@pytest.mark.parametrize("shape", SHAPES)
def test_random_layers(shape):
    height, width, c_in, c_out, pad = shape
    rng = np.random.default_rng(sum(shape))
    image = rng.integers(-128, 128, (c_in, height, width))
    weights = rng.integers(-128, 128, (c_out, c_in, 3, 3))
    check_layer(layer(*shape), image, weights)


@pytest.mark.parametrize("pad", [0x0, 0xF])
@pytest.mark.parametrize("image_value, weight_value", [(-128, -128), (-128, 127), (127, -128), (127, 127)])
def test_constant_extremes_512(pad, image_value, weight_value):
    desc = layer(6, 6, 512, 2, pad)
    image = np.full((512, 6, 6), image_value)
    weights = np.full((2, 512, 3, 3), weight_value)
    result = check_layer(desc, image, weights)
    if pad == 0:
        assert np.all(result.conv == 512 * 9 * image_value * weight_value)


def vertex(weights_of_position, positive):
    """A +/-128/127 pattern that drives a linear form to its largest (positive) or most
    negative value."""
    if positive:
        return np.where(weights_of_position > 0, 127, -128)
    return np.where(weights_of_position > 0, -128, 127)


@pytest.mark.parametrize("i, j", [(5, 5), (1, 1), (0, 0), (1, 5), (3, 4)])
@pytest.mark.parametrize("u_positive", [False, True])
@pytest.mark.parametrize("v_positive", [False, True])
def test_sign_combinations_512(i, j, u_positive, v_positive):
    # every channel drives U and V' at one position to a bound, so Y reaches 512 products
    form_u = np.outer(ar.BT[i], ar.BT[j])
    form_v = np.outer(ar.G24[i], ar.G24[j])
    rng = np.random.default_rng(7 * i + j)
    image = np.zeros((512, 6, 6), dtype=np.int64)
    weights = np.zeros((3, 512, 3, 3), dtype=np.int64)
    for c in range(512):
        free = np.where(rng.integers(0, 2, (6, 6)) == 1, 127, -128)
        image[c] = np.where(form_u != 0, vertex(form_u, u_positive), free)
        free = np.where(rng.integers(0, 2, (3, 3)) == 1, 127, -128)
        weights[0, c] = np.where(form_v != 0, vertex(form_v, v_positive), free)
        weights[1, c] = -weights[0, c] - 1
        weights[2, c] = free
    result = check_layer(layer(6, 6, 512, 3, 0x0), image, weights)
    u = ar.transform_input(image[0])[i, j]
    v = ar.transform_weight(weights[0, 0])[i, j]
    assert result.y[0, 0, 0, i, j] == 512 * u * v
