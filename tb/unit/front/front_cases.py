#!/usr/bin/env python3
import argparse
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
U_BITS = 16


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
    word = 0
    for value in reversed(np.ravel(u).tolist()):
        word = word << U_BITS | (int(value) & 0xFFFF)
    return word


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
        self.layers.append((derive(desc), image, options))
        ended_early = options.get("abort_after", 0) or options.get("error_request", -1) >= 0
        self.residency = Residency() if ended_early else residency_after(desc, code)


def expected_taps(config, image):
    desc = config.desc
    top, left = desc.top, desc.left
    channels = config.in_pairs * 2
    padded = np.zeros((channels, desc.height + 12, desc.width + 12), dtype=np.int64)
    padded[:desc.in_channels, 6:6 + desc.height, 6:6 + desc.width] = image
    taps = []
    for pass_index in range(config.passes):
        for block in range(config.blocks):
            for ty in range(config.tiles_y):
                for tx in config.block_tile_columns(block):
                    y, x = 4 * ty - top + 6, 4 * tx - left + 6
                    for pair in range(config.in_pairs):
                        window = padded[2 * pair:2 * pair + 2, y:y + 6, x:x + 6]
                        even = BT @ window[0] @ BT.T
                        odd = BT @ window[1] @ BT.T
                        taps.append((pass_index, block, ty, tx, 2 * pair, pack_tile(even), pack_tile(odd)))
    return taps


def expected_rows(config):
    desc = config.desc
    passes = 0 if desc.input_resident else (1 if config.input_fits else config.passes)
    rows = []
    for _ in range(passes):
        for block in range(config.blocks):
            columns = config.block_input_columns(block)
            for row in range(desc.height):
                start = desc.in_base + row * desc.in_pitch + columns.start * config.in_pixel_bytes
                end = start + len(columns) * config.in_pixel_bytes
                aligned = start & ~7
                rows.append((aligned, (end - aligned + 7) // 8))
    return rows


def random_layer(session, in_channels=None):
    rng = session.random
    while True:
        channels = in_channels or rng.choice([1, 2, 3, 5, 8, 16, 37, 64])
        width, height = rng.randint(1, 23), rng.randint(1, 23)
        pad = rng.randint(0, 15)
        out_channels = rng.randint(1, 9)
        groups = -(-out_channels // 3)
        per_pass = rng.randint(1, groups)
        out_width = width + ((pad >> 2) & 1) + ((pad >> 3) & 1) - 2
        block = rng.choice([0, 4 * rng.randint(1, max(1, out_width // 4)),
                            4 * rng.randint(1, max(1, out_width // 4 + 1))])
        desc = Descriptor(0, 0, 0, 0, 0, 0, width, height, channels, out_channels, pad, per_pass,
                          block_width=block)
        if start_check(desc) == ERROR_NONE:
            break
    base, pitch, image = session.map_image(width, height, channels, rng.randint(0, 2))
    desc = Descriptor(base, pitch, 0, 0, 0, 0, width, height, channels, out_channels, pad, per_pass,
                      block_width=block)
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
            tiles = config.passes * config.tiles_x * config.tiles_y
            with open(folder / f"taps_{index}.txt", "w") as tap_file:
                for entry in taps:
                    tap_file.write("%d %d %d %d %d %0144x %0144x\n" % entry)
            with open(folder / f"rows_{index}.txt", "w") as row_file:
                row_file.writelines(f"{address:x} {beats}\n" for address, beats in rows)
            out.write("%0*x %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                (sum(DESCRIPTOR_BITS.values()) + sum(CONFIG_BITS.values()) + 3) // 4,
                pack_config(config), len(taps), len(rows), tiles, config.in_pairs,
                config.desc.in_channels // 2,
                options.get("abort_after", 0), options.get("error_request", -1),
                int(options.get("perf", False)), options.get("latency", 2), options.get("spread", 12),
                options.get("gap", 20), options.get("ready", 70), options.get("consume", 6),
                int(options.get("partial_read", False)), options.get("done_lag", 6)))


def session_random(seed, count):
    session = Session(seed)
    for index in range(count):
        channels = [1, 3, 5, 37, 64][index % 5]
        desc, image = random_layer(session, channels)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-layers", type=int, default=20)
    arguments = parser.parse_args()
    write_session(session_directed(arguments.seed), arguments.folder / "directed")
    write_session(session_random(arguments.seed + 1, arguments.random_layers), arguments.folder / "random")


if __name__ == "__main__":
    main()
