#!/usr/bin/env python3
import argparse
from dataclasses import replace
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.arithmetic import BT  # noqa: E402
from model.descriptor import (CONFIG_BITS, DESCRIPTOR_BITS, ERROR_NONE, Descriptor,  # noqa: E402
                              Residency, derive, residency_after, start_check)

MEMORY_BYTES = 1 << 22

# F(2,3) as the specification gives it: the transform, the spread order that
# the fetch applies, the positions and scales of half 0 and the slots of half 1
BT_F23 = np.array([[1, 0, -1, 0], [0, 1, 1, 0], [0, -1, 1, 0], [0, 1, 0, -1]], dtype=np.int64)
SPREAD = (0, 1, 2, 1, 2, 3)
POSITIONS = (0, 1, 2, 5)
SCALES = (4, -3, -3, -1)
HALF_1_SLOTS = (((3, 0), (3, 1), (0, 3), (0, 4)),
                ((1, 3), (1, 4), (3, 2), (3, 3)),
                ((4, 0), (4, 1), (2, 3), (2, 4)),
                ((5, 3), (5, 4), (4, 2), (4, 3)))
ZERO_SLOTS = ((3, 4), (3, 5), (4, 4), (4, 5))


def pack_fields(values, widths):
    word = 0
    for name, bits in widths.items():
        value = int(values[name])
        assert 0 <= value < 1 << bits, (name, value)
        word = word << bits | value
    return word


def pack_config(config):
    desc = pack_fields(vars(config.desc), DESCRIPTOR_BITS)
    derived = pack_fields(vars(config), CONFIG_BITS)
    return desc << sum(CONFIG_BITS.values()) | derived


def pack_tile(u):
    # element 0 in the low bits
    return int.from_bytes((np.ravel(u) & 0xFFFF).astype("<u2").tobytes(), "little")


def f23_words(windows):
    # the 6x6 tile buffer words of 4x4 windows, over the leading axes
    u2 = np.einsum("ik,...kl,jl->...ij", BT_F23, windows, BT_F23)
    scaled = u2 * np.outer(SCALES, SCALES)
    words = np.zeros(windows.shape[:-2] + (6, 6), dtype=np.int64)
    words[..., np.array(POSITIONS)[:, None], np.array(POSITIONS)[None, :]] = scaled
    for i in range(4):
        for j in range(4):
            words[(...,) + HALF_1_SLOTS[i][j]] = scaled[..., i, j]
    # the F(4,3) transform of the spread windows must give half 0 and zero elsewhere
    spread = windows[..., np.array(SPREAD)[:, None], np.array(SPREAD)[None, :]]
    full = np.einsum("ik,...kl,jl->...ij", BT, spread, BT)
    half_0 = np.zeros((6, 6), dtype=bool)
    half_0[np.ix_(POSITIONS, POSITIONS)] = True
    assert np.array_equal(np.where(half_0, full, 0), np.where(half_0, words, 0))
    assert not full[..., [3, 4], :].any() and not full[..., :, [3, 4]].any()
    assert not any(words[(...,) + slot].any() for slot in ZERO_SLOTS)
    return words


def tile_size(config):
    return 2 if config.desc.f23 else 4


def check_config(config):
    # the sequencer's derived fields, as the F(2,3) section of the specification gives them
    desc = config.desc
    tile = tile_size(config)
    assert config.tiles_x == -(-config.out_width // tile)
    assert config.tiles_y == -(-config.out_height // tile)
    if config.blocks > 1:
        assert config.block_tiles == desc.block_width // tile
    else:
        assert config.block_tiles == config.tiles_x
    assert config.groups == -(-desc.out_channels // (6 if desc.f23 else 3))


def block_input_columns(config, block):
    desc = config.desc
    width = config.block_tiles * tile_size(config)
    first = block * width - desc.left
    return range(max(0, first), min(desc.width, first + width + 2))


class Session:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.memory = np.frombuffer(self.random.randbytes(MEMORY_BYTES), dtype=np.uint8).copy()
        self.next_free = 0x1000
        self.layers = []
        self.residency = Residency()

    def place(self, size):
        base = self.next_free
        self.next_free = (base + size + 0x100 + 7) & ~7
        assert self.next_free < MEMORY_BYTES, "session image full"
        return base

    def map_image(self, width, height, channels, pitch_gap=0):
        pixel_bytes = channels + (channels & 1)
        pitch = (width * pixel_bytes + 7 & ~7) + 8 * pitch_gap
        base = self.place(pitch * height)
        image = np.array([self.random.randint(-128, 127) for _ in range(channels * height * width)],
                         dtype=np.int64).reshape(channels, height, width)
        for row in range(height):
            for column in range(width):
                address = base + row * pitch + column * pixel_bytes
                self.memory[address:address + channels] = (image[:, row, column] & 0xFF)
        return base, pitch, image

    def add_layer(self, desc, image, **options):
        code = start_check(desc, self.residency)
        assert code == ERROR_NONE, f"descriptor refused with code {code}: {desc}"
        config = derive(desc)
        check_config(config)
        self.layers.append((config, image, options))
        ended_early = options.get("abort_after", 0) or options.get("error_request", -1) >= 0
        self.residency = Residency() if ended_early else residency_after(desc, code)


def expected_taps(config, image):
    desc = config.desc
    top, left = desc.top, desc.left
    tile = tile_size(config)
    size = tile + 2
    channels = config.in_pairs * 2
    padded = np.zeros((channels, desc.height + 12, desc.width + 12), dtype=np.int64)
    padded[:desc.in_channels, 6:6 + desc.height, 6:6 + desc.width] = image
    taps = []
    for pass_index in range(config.passes):
        for block in range(config.blocks):
            first = block * config.block_tiles
            for ty in range(config.tiles_y):
                for tx in range(first, min(config.tiles_x, first + config.block_tiles)):
                    y, x = tile * ty - top + 6, tile * tx - left + 6
                    windows = padded[:, y:y + size, x:x + size]
                    if desc.f23:
                        words = f23_words(windows)
                    else:
                        words = np.einsum("ik,ckl,jl->cij", BT, windows, BT)
                    for pair in range(config.in_pairs):
                        taps.append((pass_index, block, ty, tx, 2 * pair, pack_tile(words[2 * pair]),
                                     pack_tile(words[2 * pair + 1])))
    return taps


def expected_releases(config):
    # rows_released after each change, counted over the layer
    desc = config.desc
    if desc.input_resident or config.input_fits:
        return []
    tile = tile_size(config)
    values = [0]
    base = 0
    for _ in range(config.passes):
        for _ in range(config.blocks):
            for ty in range(1, config.tiles_y):
                values.append(base + min(tile * ty - desc.top, desc.height))
            base += desc.height
            values.append(base)
    return [value for previous, value in zip(values, values[1:]) if value != previous]


def expected_rows(config):
    desc = config.desc
    passes = 0 if desc.input_resident else (1 if config.input_fits else config.passes)
    rows = []
    for _ in range(passes):
        for block in range(config.blocks):
            columns = block_input_columns(config, block)
            for row in range(desc.height):
                start = desc.in_base + row * desc.in_pitch + columns.start * config.in_pixel_bytes
                end = start + len(columns) * config.in_pixel_bytes
                aligned = start & ~7
                rows.append((aligned, (end - aligned + 7) // 8))
    return rows


def random_layer(session, in_channels=None, f23=False):
    rng = session.random
    while True:
        channels = in_channels or rng.choice([1, 2, 3, 5, 8, 16, 37, 64])
        width, height = rng.randint(1, 23), rng.randint(1, 23)
        pad = rng.randint(0, 15)
        out_channels = rng.randint(1, 9)
        groups = -(-out_channels // (6 if f23 else 3))
        per_pass = rng.randint(1, groups)
        out_width = width + ((pad >> 2) & 1) + ((pad >> 3) & 1) - 2
        block = rng.choice([0, 4 * rng.randint(1, max(1, out_width // 4)),
                            4 * rng.randint(1, max(1, out_width // 4 + 1))])
        desc = Descriptor(0, 0, 0, 0, 0, 0, width, height, channels, out_channels, pad, per_pass,
                          block_width=block, f23=f23)
        if start_check(desc) == ERROR_NONE:
            break
    base, pitch, image = session.map_image(width, height, channels, rng.randint(0, 2))
    desc = Descriptor(base, pitch, 0, 0, 0, 0, width, height, channels, out_channels, pad, per_pass,
                      block_width=block, f23=f23)
    return desc, image


def write_session(session, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "memory.hex", "w") as out:
        words = session.memory[:session.next_free + 8].view(np.uint64)
        out.writelines(f"{int(word):016x}\n" for word in words)
    with open(folder / "session.txt", "w") as out:
        for index, (config, image, options) in enumerate(session.layers):
            taps = expected_taps(config, image)
            rows = expected_rows(config)
            releases = expected_releases(config)
            tiles = config.passes * config.tiles_x * config.tiles_y
            with open(folder / f"taps_{index}.txt", "w") as tap_file:
                for entry in taps:
                    tap_file.write("%d %d %d %d %d %0144x %0144x\n" % entry)
            with open(folder / f"rows_{index}.txt", "w") as row_file:
                row_file.writelines(f"{address:x} {beats}\n" for address, beats in rows)
            with open(folder / f"releases_{index}.txt", "w") as release_file:
                release_file.writelines(f"{value}\n" for value in releases)
            out.write("%0*x %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                (sum(DESCRIPTOR_BITS.values()) + sum(CONFIG_BITS.values()) + 3) // 4,
                pack_config(config), len(taps), len(rows), len(releases), tiles, config.in_pairs,
                config.desc.in_channels // 2,
                options.get("abort_after", 0), options.get("error_request", -1),
                int(options.get("perf", False)), options.get("latency", 2), options.get("spread", 12),
                options.get("gap", 20), options.get("ready", 70), options.get("consume", 6),
                int(options.get("partial_read", False)), options.get("done_lag", 6)))


def session_random(seed, count, f23=False):
    session = Session(seed)
    for index in range(count):
        channels = [1, 3, 5, 37, 64][index % 5]
        desc, image = random_layer(session, channels, f23)
        session.add_layer(desc, image, latency=session.random.randint(1, 6),
                          spread=session.random.randint(0, 20), gap=session.random.randint(0, 50),
                          ready=session.random.randint(30, 100), consume=session.random.randint(0, 30))
    return session


def session_directed(seed):
    session = Session(seed)
    rng = session.random

    # ring reuse: more rows than slots, several passes and column blocks
    base, pitch, image = session.map_image(40, 30, 64, 1)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 40, 30, 64, 7, 0b1111, 1, block_width=0)
    session.add_layer(desc, image, latency=3, spread=10, gap=10, ready=90, consume=4)
    base, pitch, image = session.map_image(27, 19, 37, 0)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 27, 19, 37, 8, 0b0101, 1, block_width=12)
    session.add_layer(desc, image, latency=2, spread=4, gap=5, ready=100, consume=0)

    # small channel counts put two pairs of one beat in one bank
    for channels in (2, 3, 4, 6, 7):
        base, pitch, image = session.map_image(13, 9, channels, rng.randint(0, 1))
        desc = Descriptor(base, pitch, 0, 0, 0, 0, 13, 9, channels, 6, 0b1011, 1, block_width=8)
        session.add_layer(desc, image, latency=1, spread=0, gap=0, ready=100, consume=0)

    # the widest pixels: 256 pairs, with and without the padding channel
    for channels, block in ((512, 0), (511, 4)):
        base, pitch, image = session.map_image(9, 7, channels, 1)
        desc = Descriptor(base, pitch, 0, 0, 0, 0, 9, 7, channels, 2, 0b1111, 1, block_width=block)
        session.add_layer(desc, image, latency=2, spread=6, gap=10, ready=90, consume=2)

    # whole map loaded once, then reused by an input-resident layer at full rate
    base, pitch, image = session.map_image(28, 28, 64, 0)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 28, 28, 64, 8, 0b1111, 2)
    session.add_layer(desc, image, latency=4, spread=8, gap=10, ready=80, consume=10)
    resident = Descriptor(base, pitch, 0, 0, 0, 0, 28, 28, 64, 8, 0b1111, 3, input_resident=True)
    session.add_layer(resident, image, perf=True, consume=0, partial_read=True)

    # slow lanes and a fast bridge let the input run a full ring ahead of the fetch
    base, pitch, image = session.map_image(40, 30, 64, 0)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 40, 30, 64, 9, 0b0000, 1)
    session.add_layer(desc, image, latency=1, spread=0, gap=0, ready=100, consume=250, done_lag=0)

    # abort with pairs in the transforms
    base, pitch, image = session.map_image(12, 12, 16, 0)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 12, 12, 16, 6, 0b1111, 1)
    session.add_layer(desc, image, latency=1, spread=2, gap=0, ready=100, done_lag=12)
    resident = Descriptor(base, pitch, 0, 0, 0, 0, 12, 12, 16, 6, 0b1111, 1, input_resident=True)
    session.add_layer(resident, image, abort_after=30, consume=0)

    # abort in mid-traffic, then a clean layer
    base, pitch, image = session.map_image(36, 26, 64, 0)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 36, 26, 64, 9, 0b1111, 1, block_width=16)
    session.add_layer(desc, image, abort_after=700, latency=6, spread=20, gap=30, ready=60, consume=5,
                      done_lag=12)
    desc, image = random_layer(session, 5)
    session.add_layer(desc, image, latency=2, spread=6, gap=20, ready=80, consume=3)

    # a burst that completes with an error
    desc, image = random_layer(session, 37)
    session.add_layer(desc, image, error_request=2, latency=2, spread=4, gap=10, ready=90)
    desc, image = random_layer(session, 3)
    session.add_layer(desc, image, latency=2, spread=6, gap=20, ready=80, consume=3)
    return session


def session_f23(seed):
    session = Session(seed)
    rng = session.random

    def layer(width, height, channels, out_channels, pad, per_pass=1, gap_words=0, **fields):
        base, pitch, image = session.map_image(width, height, channels, gap_words)
        desc = Descriptor(base, pitch, 0, 0, 0, 0, width, height, channels, out_channels, pad, per_pass,
                          **{"f23": True, **fields})
        return desc, image

    # odd sizes, each padding edge alone, all four and none
    shapes = ((5, 7, 1, 0b0001, 0), (7, 5, 3, 0b0010, 0), (7, 7, 37, 0b0100, 0), (9, 13, 64, 0b1000, 0),
              (13, 9, 3, 0b1111, 0), (7, 7, 64, 0b1111, 0), (5, 7, 37, 0b0000, 0), (9, 13, 1, 0b1111, 4))
    for width, height, channels, pad, block in shapes:
        desc, image = layer(width, height, channels, 7, pad, gap_words=rng.randint(0, 1), block_width=block)
        session.add_layer(desc, image, latency=rng.randint(1, 4), spread=rng.randint(0, 8), gap=10, ready=90,
                          consume=rng.randint(0, 6))

    # column blocks, several passes with the rows loaded again in each
    desc, image = layer(13, 9, 64, 40, 0b1111, 2, block_width=4)
    session.add_layer(desc, image, latency=3, spread=10, gap=10, ready=90, consume=4)
    desc, image = layer(27, 19, 37, 20, 0b0101, 3, 1, block_width=12)
    session.add_layer(desc, image, latency=2, spread=4, gap=5, ready=100, consume=0)

    # more rows than slots in one block, several passes
    desc, image = layer(48, 23, 37, 7, 0b1011, 1)
    session.add_layer(desc, image, latency=1, spread=6, gap=0, ready=100, consume=2)

    # four row slots, the fewest the mode accepts, in one block and in two
    desc, image = layer(256, 7, 37, 3, 0b1111, 1)
    session.add_layer(desc, image, latency=2, spread=4, gap=0, ready=100, consume=0)
    desc, image = layer(300, 6, 37, 6, 0b0110, 1, block_width=252)
    session.add_layer(desc, image, latency=1, spread=2, gap=0, ready=100, consume=1)

    # small channel counts put two pairs of one beat in one bank
    for channels in (2, 4, 6, 7):
        desc, image = layer(13, 9, channels, 6, 0b1011, gap_words=rng.randint(0, 1), block_width=8)
        session.add_layer(desc, image, latency=1, spread=0, gap=0, ready=100, consume=0)

    # the widest pixels: 256 pairs, with and without the padding channel
    for channels, block in ((512, 0), (511, 4)):
        desc, image = layer(9, 7, channels, 2, 0b1111, gap_words=1, block_width=block)
        session.add_layer(desc, image, latency=2, spread=6, gap=10, ready=90, consume=2)

    # a map loaded whole in one mode is resident for the other, several passes
    desc, image = layer(28, 28, 64, 8, 0b1111, 1)
    session.add_layer(desc, image, latency=4, spread=8, gap=10, ready=80, consume=10)
    resident = replace(desc, f23=False, out_channels=9, groups_per_pass=2, input_resident=True)
    session.add_layer(resident, image, consume=3)
    resident = replace(desc, out_channels=18, groups_per_pass=1, input_resident=True)
    session.add_layer(resident, image, perf=True, consume=0, partial_read=True)
    base, pitch, image = session.map_image(15, 11, 16, 0)
    desc = Descriptor(base, pitch, 0, 0, 0, 0, 15, 11, 16, 6, 0b0011, 1)
    session.add_layer(desc, image, latency=2, spread=2, gap=0, ready=100, consume=0)
    session.add_layer(replace(desc, f23=True, input_resident=True), image, consume=1)

    # slow lanes and a fast bridge let the input run a full ring ahead of the fetch
    desc, image = layer(40, 30, 64, 9, 0b0000, 1)
    session.add_layer(desc, image, latency=1, spread=0, gap=0, ready=100, consume=250, done_lag=0)

    # abort with pairs in the transforms, then in mid-traffic, each followed by a clean layer
    desc, image = layer(12, 12, 16, 6, 0b1111)
    session.add_layer(desc, image, latency=1, spread=2, gap=0, ready=100, done_lag=12)
    session.add_layer(replace(desc, input_resident=True), image, abort_after=30, consume=0)
    desc, image = layer(36, 26, 64, 9, 0b1111, block_width=16)
    session.add_layer(desc, image, abort_after=1500, latency=6, spread=20, gap=30, ready=60, consume=5,
                      done_lag=12)
    desc, image = random_layer(session, 5, True)
    session.add_layer(desc, image, latency=2, spread=6, gap=20, ready=80, consume=3)

    # a burst that completes with an error
    desc, image = random_layer(session, 37, True)
    session.add_layer(desc, image, error_request=2, latency=2, spread=4, gap=10, ready=90)
    desc, image = random_layer(session, 3, True)
    session.add_layer(desc, image, latency=2, spread=6, gap=20, ready=80, consume=3)
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-layers", type=int, default=20)
    arguments = parser.parse_args()
    write_session(session_directed(arguments.seed), arguments.folder / "directed")
    write_session(session_random(arguments.seed + 1, arguments.random_layers), arguments.folder / "random")
    write_session(session_f23(arguments.seed + 2), arguments.folder / "f23")
    write_session(session_random(arguments.seed + 3, arguments.random_layers, True),
                  arguments.folder / "f23-random")


if __name__ == "__main__":
    main()
