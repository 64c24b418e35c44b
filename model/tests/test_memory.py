import numpy as np
import pytest

from model import arithmetic as ar
from model import memory as mem


def test_record_bit_placement():
    values = np.zeros(36, dtype=np.int64)
    values[0] = 1
    assert mem.weight_record(values) == bytes([1]) + bytes(80)
    values[:] = 0
    values[1] = 1
    assert mem.weight_record(values) == bytes([0, 0, 0x04]) + bytes(78)
    values[:] = 0
    values[35] = -1
    assert mem.weight_record(values) == bytes(78) + bytes([0xC0, 0xFF, 0xFF])
    values[:] = 0
    values[4] = -131072
    record = mem.weight_record(values)
    assert int.from_bytes(record, "little") == 1 << (18 * 4 + 17)


def test_record_round_trip():
    rng = np.random.default_rng(5)
    for _ in range(200):
        values = rng.integers(-(1 << 17), 1 << 17, 36)
        word = int.from_bytes(mem.weight_record(values), "little")
        assert mem.unpack_bits(word, ar.V_BITS, 36) == list(values)


@pytest.mark.parametrize("c_in, c_out", [(1, 1), (3, 4), (5, 7), (2, 9), (37, 5)])
def test_weight_image_layout(c_in, c_out):
    rng = np.random.default_rng(c_in * 100 + c_out)
    vprime = ar.transform_weight(rng.integers(-128, 128, (c_out, c_in, 3, 3)))
    image = mem.pack_weights(vprime)
    assert len(image) == 81 * c_in * c_out
    for o in range(c_out):
        group, lane = divmod(o, 3)
        active = min(3, c_out - 3 * group)
        for c in range(c_in):
            offset = 243 * c_in * group + 81 * (active * c + lane)
            assert image[offset:offset + 81] == mem.weight_record(vprime[o, c])
    assert np.array_equal(mem.unpack_weights(image, c_in, c_out), vprime)


def test_params_layout():
    image = mem.pack_params([-2, 0x12345678], [0xBEEF, 1], [47, 0])
    assert image == bytes([0xFE, 0xFF, 0xFF, 0xFF, 0xEF, 0xBE, 47, 0,
                           0x78, 0x56, 0x34, 0x12, 0x01, 0x00, 0, 0])
    assert mem.unpack_params(image, 2) == [(-2, 0xBEEF, 47), (0x12345678, 1, 0)]


def test_feature_map_layout():
    rng = np.random.default_rng(6)
    values = rng.integers(-128, 128, (3, 4, 5))
    pitch = 24
    image = mem.pack_feature_map(values, pitch, fill=0x11, padding=0x22)
    assert len(image) == 4 * pitch
    for r in range(4):
        for x in range(5):
            for c in range(3):
                assert image[r * pitch + 4 * x + c] == values[c, r, x] & 0xFF
            assert image[r * pitch + 4 * x + 3] == 0x22
        assert image[r * pitch + 20:(r + 1) * pitch] == bytes([0x11] * 4)
    assert np.array_equal(mem.unpack_feature_map(image, 3, 4, 5, pitch), values)


def test_output_image_keeps_fill():
    values = np.array([[[1, -1]], [[2, -2]], [[3, -3]]])
    image = mem.output_image(values, pitch=10, rows=2, fill=0xA5)
    assert len(image) == 24
    assert image[:10] == bytes([1, 2, 3, 0xA5, 0xFF, 0xFE, 0xFD, 0xA5, 0xA5, 0xA5])
    assert image[10:] == bytes([0xA5] * 14)


def test_hex_files(tmp_path):
    path = tmp_path / "image.hex"
    mem.write_hex(path, bytes(range(1, 12)))
    assert path.read_text() == "0807060504030201\n00000000000b0a09\n"
    assert mem.read_hex(path) == bytes(range(1, 12)) + bytes(5)


@pytest.mark.parametrize("c_in, c_out", [(1, 1), (3, 2), (2, 7), (5, 12), (37, 13)])
def test_f23_weight_image_layout(c_in, c_out):
    rng = np.random.default_rng(c_in * 100 + c_out + 7)
    vprime = ar.transform_weight_f23(rng.integers(-128, 128, (c_out, c_in, 3, 3)))
    image = mem.pack_weights(ar.lane_records(vprime))
    assert len(image) == 81 * c_in * -(-c_out // 2)
    groups = -(-c_out // 6)
    for group in range(groups):
        active = sum(1 for lane in range(3) if 6 * group + 2 * lane < c_out)
        for lane in range(active):
            for c in range(c_in):
                offset = 243 * c_in * group + 81 * (active * c + lane)
                word = int.from_bytes(image[offset:offset + 81], "little")
                values = np.array(mem.unpack_bits(word, ar.V_BITS, 36))
                for half in range(2):
                    channel = 6 * group + 2 * lane + half
                    expected = vprime[channel, c] if channel < c_out else np.zeros((4, 4))
                    assert np.array_equal(values[ar.HALF_ELEMENTS[half]], expected)
                assert not np.any(values[[22, 23, 28, 29]])
    records = mem.unpack_weights(image, c_in, -(-c_out // 2))
    assert np.array_equal(records, ar.lane_records(vprime))
