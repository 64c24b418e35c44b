import numpy as np
import pytest

from model import arithmetic as ar
from model.descriptor import Descriptor, derive
from model.engine import run_layer, weight_records
from model.tests.test_arithmetic import naive_conv

# slot map of half 1 as the specification gives it, value (i, j) to slot (row, column)
SPEC_SECOND_HALF = {
    (0, 0): (3, 0), (0, 1): (3, 1), (0, 2): (0, 3), (0, 3): (0, 4),
    (1, 0): (1, 3), (1, 1): (1, 4), (1, 2): (3, 2), (1, 3): (3, 3),
    (2, 0): (4, 0), (2, 1): (4, 1), (2, 2): (2, 3), (2, 3): (2, 4),
    (3, 0): (5, 3), (3, 1): (5, 4), (3, 2): (4, 2), (3, 3): (4, 3),
}
UNUSED_SLOTS = {(3, 4), (3, 5), (4, 4), (4, 5)}


def plain_input(d):
    return np.einsum("ik,...kl,jl->...ij", ar.BT2, d, ar.BT2)


def plain_weight(g):
    return np.einsum("ik,...kl,jl->...ij", ar.G2, g, ar.G2)


def plain_output(m):
    return np.einsum("ik,...kl,jl->...ij", ar.AT2, m, ar.AT2)


def correlation(d, g):
    return np.array([[np.sum(d[i:i + 3, j:j + 3] * g) for j in range(2)] for i in range(2)])


def test_plain_formula_gives_four_times_the_convolution():
    rng = np.random.default_rng(21)
    for _ in range(500):
        d = rng.integers(-128, 128, (4, 4))
        g = rng.integers(-128, 128, (3, 3))
        assert np.array_equal(plain_output(plain_input(d) * plain_weight(g)), 4 * correlation(d, g))


def test_spread_rows_of_the_f43_input_matrix():
    spread = np.zeros((6, 4), dtype=np.int64)
    for row, source in enumerate(ar.SPREAD):
        spread[row, source] = 1
    rows = ar.BT @ spread
    assert not np.any(rows[3:5])
    for i, position in enumerate(ar.POSITIONS):
        assert np.array_equal(rows[position], ar.SLOT_SCALE[i] * ar.BT2[i])


def test_output_rows_of_the_f43_output_matrix():
    columns = ar.AT[list(ar.OUTPUT_ROWS)][:, list(ar.POSITIONS)]
    assert np.array_equal(columns, ar.AT2 * ar.OUTPUT_SIGN)


def test_weight_factor():
    for i in range(4):
        for j in range(4):
            product = ar.SLOT_SCALE[i] * ar.SLOT_SCALE[j]
            assert ar.WEIGHT_FACTOR[i, j] * product == 144 * ar.OUTPUT_SIGN[i] * ar.OUTPUT_SIGN[j]
    assert np.lcm.reduce(np.abs(np.outer(ar.SLOT_SCALE, ar.SLOT_SCALE)).ravel()) == ar.WEIGHT_SCALE


def test_slot_map_is_the_specified_one():
    for (i, j), (row, column) in SPEC_SECOND_HALF.items():
        assert ar.HALF_ELEMENTS[1, i, j] == 6 * row + column
        assert ar.HALF_ELEMENTS[0, i, j] == 6 * ar.POSITIONS[i] + ar.POSITIONS[j]
    used = set(ar.HALF_ELEMENTS.ravel().tolist())
    unused = {6 * row + column for row, column in UNUSED_SLOTS}
    assert len(used) == 32 and not used & unused and used | unused == set(range(36))


def test_second_half_gathers_from_the_f43_sources():
    # value (i, j) sits in row P(i), or in row 3 or 4 of column j
    for (i, j), (row, column) in SPEC_SECOND_HALF.items():
        assert row == ar.POSITIONS[i] or (row in (3, 4) and column == j)


def test_tile_word_holds_the_scaled_transform_twice():
    rng = np.random.default_rng(22)
    d = rng.integers(-128, 128, (300, 4, 4))
    d[:4] = np.array([-128, 127, -128, 127])[:, None, None]
    word = ar.tile_word(d).reshape(300, 36)
    scaled = np.outer(ar.SLOT_SCALE, ar.SLOT_SCALE) * plain_input(d)
    for half in range(2):
        assert np.array_equal(word[:, ar.HALF_ELEMENTS[half]], scaled)
    for row, column in UNUSED_SLOTS:
        assert not np.any(word[:, 6 * row + column])


def test_transformed_weight_divides_the_slot_scales_out():
    rng = np.random.default_rng(23)
    g = rng.integers(-128, 128, (300, 3, 3))
    v = ar.transform_weight_f23(g)
    assert np.array_equal(v * np.outer(ar.SLOT_SCALE, ar.SLOT_SCALE),
                          144 * np.outer(ar.OUTPUT_SIGN, ar.OUTPUT_SIGN) * plain_weight(g))


def test_lane_records():
    rng = np.random.default_rng(24)
    v = ar.transform_weight_f23(rng.integers(-128, 128, (5, 3, 3, 3)))
    records = ar.lane_records(v)
    assert records.shape == (3, 3, 6, 6)
    flat = records.reshape(3, 3, 36)
    for channel in range(5):
        assert np.array_equal(flat[channel // 2][:, ar.HALF_ELEMENTS[channel % 2]], v[channel])
    assert not np.any(flat[2][:, ar.HALF_ELEMENTS[1]])
    for row, column in UNUSED_SLOTS:
        assert not np.any(flat[:, :, 6 * row + column])


def test_datapath_matches_the_plain_formula():
    # one channel of each half through the word, the lane product and the output transform
    rng = np.random.default_rng(25)
    for _ in range(300):
        d = rng.integers(-128, 128, (4, 4))
        g = rng.integers(-128, 128, (2, 3, 3))
        record = ar.lane_records(ar.transform_weight_f23(g[:, None]))[0, 0]
        s = ar.output_transform_f23(ar.tile_word(d) * record)
        plain = plain_output(plain_input(d) * plain_weight(g))
        assert np.array_equal(ar.to_signed(s, ar.SUM_BITS), 144 * plain)
        for half in range(2):
            assert np.array_equal(ar.to_signed(s[half], ar.SUM_BITS), ar.SCALE * correlation(d, g[half]))


def layer(height, width, c_in, c_out, pad, groups=1, block=0):
    return Descriptor(in_base=0, in_pitch=0, out_base=0, out_pitch=0, weight_base=0,
                      param_base=0, width=width, height=height, in_channels=c_in,
                      out_channels=c_out, pad=pad, groups_per_pass=groups, block_width=block,
                      f23=True)


SHAPES = [
    (5, 7, 3, 4, 0xF), (7, 7, 5, 8, 0xF), (9, 13, 5, 5, 0x0), (6, 7, 2, 3, 0x1), (7, 7, 3, 2, 0x2),
    (6, 8, 2, 6, 0x4), (9, 5, 1, 3, 0x8), (6, 9, 37, 7, 0xF), (5, 6, 3, 1, 0xF), (7, 7, 64, 13, 0xF),
    (3, 3, 2, 1, 0x0), (1, 1, 3, 2, 0xF), (4, 4, 2, 12, 0x0), (2, 2, 1, 1, 0xF),
]


@pytest.mark.parametrize("shape", SHAPES)
def test_random_layers(shape):
    height, width, c_in, c_out, pad = shape
    rng = np.random.default_rng(sum(shape) + 100)
    image = rng.integers(-128, 128, (c_in, height, width))
    weights = rng.integers(-128, 128, (c_out, c_in, 3, 3))
    desc = layer(*shape)
    result = run_layer(desc, image, weight_records(weights, True), [(0, 1, 0)] * c_out, with_taps=False,
                       weights=weights)
    config = result.config
    assert np.array_equal(result.conv, naive_conv(image, weights, pad))

    # every position of every block, the clipped ones included
    tiles = ar.tile_conv(image, weights, pad, 2, config.tiles_y, config.tiles_x)
    assert np.array_equal(ar.to_signed(result.s[:, :, :c_out], ar.SUM_BITS), ar.SCALE * tiles)
    assert np.array_equal(result.q[:, :, :c_out], tiles)
    assert not np.any(result.s[:, :, c_out:]) and not np.any(result.o[:, :, c_out:])


def test_engine_check_catches_a_wrong_slot():
    rng = np.random.default_rng(26)
    image = rng.integers(-128, 128, (3, 5, 7))
    weights = rng.integers(-128, 128, (4, 3, 3, 3))
    records = weight_records(weights, True)
    records[1, 2, 3, 3] += 1
    with pytest.raises(AssertionError, match="576 times"):
        run_layer(layer(5, 7, 3, 4, 0xF), image, records, [(0, 1, 0)] * 4, with_taps=False,
                  weights=weights)


def test_tap_lines():
    rng = np.random.default_rng(27)
    desc = layer(5, 7, 3, 5, 0xF, groups=1)
    image = rng.integers(-128, 128, (3, 5, 7))
    weights = rng.integers(-128, 128, (5, 3, 3, 3))
    params = [(int(rng.integers(-500, 500)), int(rng.integers(1, 1 << 16)), int(rng.integers(8, 20)))
              for _ in range(5)]
    result = run_layer(desc, image, weight_records(weights, True), params)
    config = result.config
    assert (config.tiles_y, config.tiles_x, config.groups, config.group_lanes(0)) == (3, 4, 1, 3)

    taps = result.taps
    assert len(taps["u"]) == 12 * 4 and len(taps["v"]) == 3 * 3
    assert len(taps["y"]) == len(taps["s"]) == 12 * 3
    for name, bits in (("u", 16), ("v", 18), ("y", 40), ("s", 40), ("q", 32), ("o", 8)):
        count = 8 if name in "sqo" else 36
        for line in taps[name]:
            assert len(line.split()[-1]) == count * bits // 4

    # element 4h + 2y + x of the lane's line is pixel (y, x) of its channel of half h
    conv = ar.tile_conv(image, weights, desc.pad, 2, 3, 4)
    for line in taps["q"]:
        pass_index, block, ty, tx, group, lane, word = line.split()
        value = int(word, 16)
        for h in range(2):
            for y in range(2):
                for x in range(2):
                    element = ar.to_signed(value >> 32 * (4 * h + 2 * y + x), 32)
                    channel = 6 * int(group) + 2 * int(lane) + h
                    expected = conv[int(ty), int(tx), channel, y, x] if channel < 5 else 0
                    assert element == expected
    last = taps["o"][-1].split()
    assert last[5] == "2" and int(last[6], 16) >> 32 == 0
