#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

BT = np.array([[4, 0, -5, 0, 1, 0],
               [0, -4, -4, 1, 1, 0],
               [0, 4, -4, -1, 1, 0],
               [0, -2, -1, 2, 1, 0],
               [0, 2, -1, -2, 1, 0],
               [0, 4, 0, -5, 0, 1]], dtype=np.int64)
G24 = np.array([[6, 0, 0],
                [-4, -4, -4],
                [-4, 4, -4],
                [1, 2, 4],
                [1, -2, 4],
                [0, 0, 24]], dtype=np.int64)
AT = np.array([[1, 1, 1, 1, 1, 0],
               [0, 1, -1, 2, -2, 0],
               [0, 1, 1, 4, 4, 0],
               [0, 1, -1, 8, -8, 1]], dtype=np.int64)
INVERSE_9 = 0x38E38E39

# F(2,3): transform matrices, the slot map of the lane word and its scales
BT2 = np.array([[1, 0, -1, 0],
                [0, 1, 1, 0],
                [0, -1, 1, 0],
                [0, 1, 0, -1]], dtype=np.int64)
G2 = np.array([[2, 0, 0],
               [1, 1, 1],
               [1, -1, 1],
               [0, 0, 2]], dtype=np.int64)
AT2 = np.array([[1, 1, 1, 0],
                [0, 1, -1, -1]], dtype=np.int64)
SPREAD = (0, 1, 2, 1, 2, 3)
P = (0, 1, 2, 5)
SLOT_SCALE = (4, -3, -3, -1)
SLOT_SIGN = (1, 1, 1, -1)
HALF_1_SLOTS = [[(3, 0), (3, 1), (0, 3), (0, 4)],
                [(1, 3), (1, 4), (3, 2), (3, 3)],
                [(4, 0), (4, 1), (2, 3), (2, 4)],
                [(5, 3), (5, 4), (4, 2), (4, 3)]]
UNUSED_SLOTS = [(3, 4), (3, 5), (4, 4), (4, 5)]


def half_slots(half):
    """Element 6r + c of the lane word that holds value (i, j) of a half."""
    if half == 0:
        return [[6 * P[i] + P[j] for j in range(4)] for i in range(4)]
    return [[6 * r + c for (r, c) in row] for row in HALF_1_SLOTS]


def f23_tile_word(dtile):
    """Tile buffer word of one channel: the F(4,3) transform of the spread window, half 1 copied in."""
    spread = dtile[np.ix_(SPREAD, SPREAD)]
    u = BT @ spread @ BT.T
    u2 = BT2 @ dtile @ BT2.T
    scale = np.outer(SLOT_SCALE, SLOT_SCALE)
    if not np.array_equal(u[np.ix_(P, P)], scale * u2) or u[3:5, :].any() or u[:, 3:5].any():
        raise SystemExit("model error: the spread window does not give the F(2,3) transform")
    word = u.reshape(36).copy()
    for i in range(4):
        for j in range(4):
            word[half_slots(1)[i][j]] = u[P[i], P[j]]
    assert not any(word[6 * r + c] for (r, c) in UNUSED_SLOTS)
    return word


def f23_weight_values(g):
    """V' of one channel in the slots of half 0, as (i, j)."""
    v2 = G2 @ g @ G2.T
    values = np.zeros((4, 4), dtype=np.int64)
    for i in range(4):
        for j in range(4):
            numerator = v2[i, j] * 144 * SLOT_SIGN[i] * SLOT_SIGN[j]
            denominator = SLOT_SCALE[i] * SLOT_SCALE[j]
            assert numerator % denominator == 0
            values[i, j] = numerator // denominator
    return values


def f23_lane_word(first, second):
    """Lane word with the 4x4 values of the first channel in half 0 and of the second in half 1."""
    word = np.zeros(36, dtype=np.int64)
    for half, values in ((0, first), (1, second)):
        for i in range(4):
            for j in range(4):
                word[half_slots(half)[i][j]] = values[i, j]
    return word


def f23_output_transform(y):
    """AT (F(4,3)) on positions P of each half with positions 3 and 4 zero, rows and columns 0 and 3 kept."""
    if not np.array_equal(AT[np.ix_((0, 3), P)] * np.array(SLOT_SIGN), AT2):
        raise SystemExit("model error: rows 0 and 3 of AT (F(4,3)) are not AT (F(2,3)) with the slot signs")
    result = []
    for half in range(2):
        z = np.zeros((6, 6), dtype=np.int64)
        for i in range(4):
            for j in range(4):
                z[P[i], P[j]] = y[half_slots(half)[i][j]]
        full = AT @ z @ AT.T
        result.extend(full[np.ix_((0, 3), (0, 3))].reshape(4))
    return np.array(result, dtype=object)


MEMORY_BYTES = 1 << 21

# layer fields in the order the testbench reads them
CONFIG_FIELDS = [
    "in_base", "in_pitch", "out_base", "out_pitch", "weight_base", "param_base",
    "width", "height", "in_channels", "out_channels", "pad", "groups_per_pass",
    "input_resident", "weights_resident", "block_width",
    "in_pairs", "in_pixel_bytes", "out_pixel_bytes", "out_width", "out_height",
    "tiles_x", "tiles_y", "block_tiles", "blocks", "groups", "passes", "slots",
    "pair_words", "row_words", "row_slots", "input_fits",
    "abort_at", "error_channel", "error_at", "tile_delay", "ready_percent", "read_latency", "f23",
]

# test cases as lists of layers, where a resident layer reuses the weights of the layer before it
CASES = {
    "c1_o1": [dict(width=5, height=6, cin=1, cout=1, pad=15, ppass=1)],
    "c3_o5_blocks": [dict(width=9, height=7, cin=3, cout=5, pad=5, ppass=2, block=4)],
    "c3_o64_wide_pass": [dict(width=6, height=5, cin=3, cout=64, pad=15, ppass=22)],
    "c37_o64_ring": [dict(width=13, height=14, cin=37, cout=64, pad=15, ppass=5, ready=100)],
    "c64_o8_resident": [dict(width=9, height=10, cin=64, cout=8, pad=15, ppass=3),
                        dict(width=7, height=6, cin=64, cout=8, pad=10, ppass=3, resident=True)],
    "c64_o64_passes": [dict(width=5, height=5, cin=64, cout=64, pad=15, ppass=8)],
    "c64_o5_raw": [dict(width=8, height=8, cin=64, cout=5, pad=0, ppass=1, raw=True, ready=50)],
    "c5_o7_slow": [dict(width=11, height=6, cin=5, cout=7, pad=3, ppass=2, block=8, ready=30,
                        latency=40, tile_delay=300)],
    "abort": [dict(width=6, height=6, cin=37, cout=64, pad=15, ppass=5, abort_at=3000),
              dict(width=6, height=5, cin=3, cout=5, pad=15, ppass=1)],
    "abort_output": [dict(width=14, height=10, cin=3, cout=5, pad=15, ppass=2, abort_at=700, ready=30),
                     dict(width=6, height=5, cin=3, cout=5, pad=15, ppass=1)],
    "memory_error": [dict(width=6, height=6, cin=8, cout=7, pad=15, ppass=3, error_channel=2, error_at=5),
                     dict(width=5, height=5, cin=8, cout=7, pad=15, ppass=3)],
    "weight_error": [dict(width=6, height=6, cin=8, cout=7, pad=15, ppass=3, error_channel=1, error_at=2),
                     dict(width=5, height=5, cin=8, cout=7, pad=15, ppass=3)],
    "perf_28x28": [dict(width=28, height=28, cin=64, cout=8, pad=15, ppass=3, tile_delay=64),
                   dict(width=28, height=28, cin=64, cout=8, pad=15, ppass=3, tile_delay=64,
                        resident=True, perf=True)],
    "f23_c1_o1": [dict(f23=True, width=5, height=6, cin=1, cout=1, pad=15, ppass=1)],
    "f23_c3_o7_blocks": [dict(f23=True, width=9, height=7, cin=3, cout=7, pad=5, ppass=1, block=4)],
    "f23_c3_o13_edges": [dict(f23=True, width=8, height=5, cin=3, cout=13, pad=10, ppass=3),
                         dict(f23=True, width=6, height=9, cin=3, cout=13, pad=5, ppass=2, block=4)],
    "f23_c37_o128_ring": [dict(f23=True, width=5, height=6, cin=37, cout=128, pad=15, ppass=5, ready=100)],
    "f23_c64_o8_resident": [dict(f23=True, width=9, height=10, cin=64, cout=8, pad=15, ppass=2),
                            dict(f23=True, width=7, height=6, cin=64, cout=8, pad=10, ppass=1, resident=True)],
    "f23_c1_o128_wide": [dict(f23=True, width=6, height=5, cin=1, cout=128, pad=15, ppass=22)],
    "f23_c4_o300_split": [dict(f23=True, width=4, height=3, cin=4, cout=300, pad=15, ppass=50),
                          dict(f23=True, width=5, height=3, cin=4, cout=262, pad=15, ppass=44, ready=30)],
    "f23_c64_o7_raw": [dict(f23=True, width=8, height=7, cin=64, cout=7, pad=0, ppass=1, raw=True, ready=50)],
    "f23_c5_o13_slow": [dict(f23=True, width=11, height=6, cin=5, cout=13, pad=3, ppass=2, block=8, ready=30,
                             latency=40, tile_delay=300)],
    "f23_modes": [dict(width=7, height=6, cin=8, cout=7, pad=15, ppass=2),
                  dict(f23=True, width=7, height=6, cin=8, cout=7, pad=15, ppass=1),
                  dict(width=6, height=7, cin=8, cout=5, pad=15, ppass=1)],
    "f23_abort": [dict(f23=True, width=7, height=7, cin=37, cout=64, pad=15, ppass=5, abort_at=2500),
                  dict(f23=True, width=6, height=5, cin=3, cout=9, pad=15, ppass=1)],
    "f23_perf_28x28": [dict(f23=True, width=28, height=28, cin=64, cout=8, pad=15, ppass=2, tile_delay=32),
                       dict(f23=True, width=28, height=28, cin=64, cout=8, pad=15, ppass=2, tile_delay=32,
                            resident=True, perf=True)],
}
DEFAULT_CASES = list(CASES)


def ceil_div(a, b):
    return -(-a // b)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * k)
    return word


def unpack(word, bits, count):
    return [signed(word >> (bits * k), bits) for k in range(count)]


def derive(layer):
    top, bottom, left, right = (layer["pad"] >> 0) & 1, (layer["pad"] >> 1) & 1, (layer["pad"] >> 2) & 1, (layer["pad"] >> 3) & 1
    oh = layer["height"] + top + bottom - 2
    ow = layer["width"] + left + right - 2
    cin, cout = layer["cin"], layer["cout"]
    size = 2 if layer.get("f23") else 4
    tiles_x, tiles_y = ceil_div(ow, size), ceil_div(oh, size)
    block = layer.get("block", 0)
    if block == 0 or block >= ow:
        block_tiles, blocks = tiles_x, 1
    else:
        block_tiles, blocks = block // size, ceil_div(ow, block)
    groups = ceil_div(cout, 6 if layer.get("f23") else 3)
    slots = min(64, 512 // cin)
    assert 1 <= layer["ppass"] <= slots
    return dict(f23=bool(layer.get("f23")), out_height=oh, out_width=ow, tiles_x=tiles_x, tiles_y=tiles_y,
                block_tiles=block_tiles, blocks=blocks, groups=groups, slots=slots,
                passes=ceil_div(groups, layer["ppass"]),
                out_pixel_bytes=cout + (cout & 1), in_pixel_bytes=cin + (cin & 1), in_pairs=ceil_div(cin, 2))


def tile_order(d):
    """(block, ty, tx) in loop-nest order for one pass."""
    order = []
    for b in range(d["blocks"]):
        for ty in range(d["tiles_y"]):
            for tx in range(b * d["block_tiles"], min(d["tiles_x"], (b + 1) * d["block_tiles"])):
                order.append((b, ty, tx))
    return order


def pass_groups(d, ppass):
    return [list(range(p * ppass, min(d["groups"], (p + 1) * ppass))) for p in range(d["passes"])]


def lane_channels(d, g, lane):
    """Output channels of a lane, its first channel in half 0 for F(2,3)."""
    if d["f23"]:
        return [6 * g + 2 * lane, 6 * g + 2 * lane + 1]
    return [3 * g + lane]


def active_lanes(d, cout, g):
    return [lane for lane in range(3) if lane_channels(d, g, lane)[0] < cout]


def inverse_division(s):
    """Exact division by 576 as the output unit computes it."""
    x = (np.asarray(s, dtype=np.int64) >> 6) & 0xFFFFFFFF
    x = (x.astype(np.uint64) * np.uint64(INVERSE_9)) & np.uint64(0xFFFFFFFF)
    x = x.astype(np.int64)
    return np.where(x >= 1 << 31, x - (1 << 32), x)


def requantize(q, bias, scale, shift):
    a = q + bias
    p = a * scale
    r = (p + (1 << (shift - 1))) >> shift if shift > 0 else p
    return np.clip(r, -128, 127)


class Layer:
    def __init__(self, spec, index, rng, weights):
        self.spec = spec
        self.index = index
        self.d = derive(spec)
        d = self.d
        cin, cout = spec["cin"], spec["cout"]
        self.raw = spec.get("raw", False)
        self.resident = spec.get("resident", False)
        self.aborted = spec.get("abort_at", 0) > 0 or spec.get("error_at", 0) > 0

        if weights is None:
            if self.raw:
                self.g = None
            else:
                self.g = rng.integers(-128, 128, size=(cout, cin, 3, 3), dtype=np.int64)
            if d["f23"]:
                self.vt = self.f23_words(rng)
            elif self.raw:
                self.vt = rng.integers(-(1 << 17), 1 << 17, size=(cout, cin, 36), dtype=np.int64)
            else:
                self.vt = np.einsum("ik,ockl,jl->ocij", G24, self.g, G24).reshape(cout, cin, 36)
            self.bias = rng.integers(-(1 << 20), 1 << 20, size=cout, dtype=np.int64)
            self.bias[0] = -(1 << 31)
            if cout > 1:
                self.bias[1] = (1 << 31) - 1
            self.scale = rng.integers(1, 1 << 16, size=cout, dtype=np.int64)
            self.shift = rng.integers(14, 40, size=cout, dtype=np.int64)
            self.shift[-1] = 0
            if cout > 2:
                self.shift[2] = 47
            if cout > 3:
                self.bias[3], self.scale[3] = 0, 1
        else:
            self.g, self.vt, self.bias, self.scale, self.shift = weights
        assert np.abs(self.vt).max() < 1 << 17

        # U words for every (pass, tile) in loop order
        tiles = tile_order(d)
        self.sequence = [(p, b, ty, tx) for p in range(d["passes"]) for (b, ty, tx) in tiles]
        per_tile = {}
        for (b, ty, tx) in tiles:
            if self.raw:
                u = rng.integers(-(1 << 15), 1 << 15, size=(cin, 36), dtype=np.int64)
                per_tile[(ty, tx)] = (None, u)
            elif d["f23"]:
                dtile = rng.integers(-128, 128, size=(cin, 4, 4), dtype=np.int64)
                u = np.stack([f23_tile_word(dtile[c]) for c in range(cin)])
                per_tile[(ty, tx)] = (dtile, u)
            else:
                dtile = rng.integers(-128, 128, size=(cin, 6, 6), dtype=np.int64)
                u = np.einsum("ik,ckl,jl->cij", BT, dtile, BT).reshape(cin, 36)
                per_tile[(ty, tx)] = (dtile, u)
        self.tiles = per_tile

    def f23_words(self, rng):
        """Lane words as (group, lane, channel, 36); the second channel is zero at or above C_out."""
        d, cin, cout = self.d, self.spec["cin"], self.spec["cout"]
        words = np.zeros((d["groups"], 3, cin, 36), dtype=np.int64)
        for g in range(d["groups"]):
            for lane in active_lanes(d, cout, g):
                first, second = lane_channels(d, g, lane)
                for c in range(cin):
                    if self.raw:
                        words[g, lane, c] = rng.integers(-(1 << 17), 1 << 17, size=36, dtype=np.int64)
                        continue
                    values = [f23_weight_values(self.g[o, c]) if o < cout else np.zeros((4, 4), dtype=np.int64)
                              for o in (first, second)]
                    words[g, lane, c] = f23_lane_word(*values)
        return words

    def record(self, g, lane, c):
        if self.d["f23"]:
            return self.vt[g, lane, c]
        return self.vt[3 * g + lane, c]

    def parameters(self, ch):
        if ch >= self.spec["cout"]:
            return 0, 0, 0
        return int(self.bias[ch]), int(self.scale[ch]), int(self.shift[ch])

    def weights(self):
        return (self.g, self.vt, self.bias, self.scale, self.shift)

    def config(self, memory_layout):
        d, s = self.d, self.spec
        values = dict(
            in_base=0, in_pitch=0, out_base=memory_layout["out_base"], out_pitch=memory_layout["out_pitch"],
            weight_base=memory_layout["weight_base"], param_base=memory_layout["param_base"],
            width=s["width"], height=s["height"], in_channels=s["cin"], out_channels=s["cout"], pad=s["pad"],
            groups_per_pass=s["ppass"], input_resident=0, weights_resident=int(self.resident),
            block_width=s.get("block", 0), in_pairs=d["in_pairs"], in_pixel_bytes=d["in_pixel_bytes"],
            out_pixel_bytes=d["out_pixel_bytes"], out_width=d["out_width"], out_height=d["out_height"],
            tiles_x=d["tiles_x"], tiles_y=d["tiles_y"], block_tiles=d["block_tiles"], blocks=d["blocks"],
            groups=d["groups"], passes=d["passes"], slots=d["slots"], pair_words=0, row_words=0, row_slots=0,
            input_fits=0, abort_at=s.get("abort_at", 0), error_channel=s.get("error_channel", 0),
            error_at=s.get("error_at", 0), tile_delay=s.get("tile_delay", 3), ready_percent=s.get("ready", 80),
            read_latency=s.get("latency", 12), f23=int(d["f23"]))
        return [values[f] for f in CONFIG_FIELDS]

    def f23_reference(self):
        """Taps of an F(2,3) layer, S, Q and O as eight elements 4h + 2y + x."""
        d, s = self.d, self.spec
        cout = s["cout"]
        taps = {"y": [[], [], []], "s": [[], [], []], "q": [[], [], []], "o": [[], [], []]}
        outputs = {}
        cache = {}
        for (p, b, ty, tx) in self.sequence:
            dtile, u = self.tiles[(ty, tx)]
            for g in pass_groups(d, s["ppass"])[p]:
                for lane in active_lanes(d, cout, g):
                    channels = lane_channels(d, g, lane)
                    key = (ty, tx, g, lane)
                    if key not in cache:
                        y = np.einsum("ck,ck->k", u, self.vt[g, lane])
                        sm = np.array([int(v) for v in f23_output_transform(y)], dtype=np.int64)
                        sm = np.where(sm & (1 << 39), (sm & ((1 << 40) - 1)) - (1 << 40), sm & ((1 << 40) - 1))
                        q = inverse_division(sm)
                        if dtile is not None:
                            for half, ch in enumerate(channels):
                                direct = np.zeros((2, 2), dtype=np.int64)
                                if ch < cout:
                                    for i in range(3):
                                        for j in range(3):
                                            direct += np.einsum("cyx,c->yx", dtile[:, i:i + 2, j:j + 2],
                                                                self.g[ch, :, i, j])
                                if not np.array_equal(direct.reshape(4), q[4 * half:4 * half + 4]) or \
                                        not np.array_equal(sm[4 * half:4 * half + 4], 576 * direct.reshape(4)):
                                    raise SystemExit("model error: F(2,3) path differs from direct convolution")
                        o = np.concatenate([requantize(q[4 * half:4 * half + 4], *self.parameters(ch))
                                            for half, ch in enumerate(channels)])
                        cache[key] = (y, sm, q, o)
                    y, sm, q, o = cache[key]
                    where = (p, b, ty, tx, g, lane)
                    taps["y"][lane].append((where, list(y)))
                    taps["s"][lane].append((where, list(sm)))
                    taps["q"][lane].append((where, list(q)))
                    taps["o"][lane].append((where, list(o)))
                    for half, ch in enumerate(channels):
                        for pos in range(4):
                            yy, xx = 2 * ty + pos // 2, 2 * tx + pos % 2
                            if ch < cout and yy < d["out_height"] and xx < d["out_width"]:
                                outputs[(yy, xx, ch)] = int(o[4 * half + pos]) & 0xFF
        return taps, outputs

    def reference(self):
        """Taps per lane in loop order and the output bytes."""
        d, s = self.d, self.spec
        cout = s["cout"]
        if d["f23"]:
            return self.f23_reference()
        taps = {"y": [[], [], []], "s": [[], [], []], "q": [[], [], []], "o": [[], [], []]}
        outputs = {}
        cache = {}
        for (p, b, ty, tx) in self.sequence:
            dtile, u = self.tiles[(ty, tx)]
            if (ty, tx) not in cache:
                y = np.einsum("ck,ock->ok", u, self.vt)
                sm = np.einsum("ik,okl,jl->oij", AT, y.reshape(cout, 6, 6), AT).reshape(cout, 16)
                sm = np.where(sm & (1 << 39), (sm & ((1 << 40) - 1)) - (1 << 40), sm & ((1 << 40) - 1))
                q = inverse_division(sm)
                if dtile is not None:
                    direct = np.zeros((cout, 4, 4), dtype=np.int64)
                    for i in range(3):
                        for j in range(3):
                            direct += np.einsum("cyx,oc->oyx", dtile[:, i:i + 4, j:j + 4], self.g[:, :, i, j])
                    if not np.array_equal(direct.reshape(cout, 16), q):
                        raise SystemExit("model error: Winograd path differs from direct convolution")
                o = np.stack([requantize(q[ch], self.bias[ch], self.scale[ch], int(self.shift[ch]))
                              for ch in range(cout)])
                cache[(ty, tx)] = (y, sm, q, o)
            y, sm, q, o = cache[(ty, tx)]
            for g in pass_groups(d, s["ppass"])[p]:
                for lane in range(3):
                    ch = 3 * g + lane
                    if ch >= cout:
                        continue
                    where = (p, b, ty, tx, g, lane)
                    taps["y"][lane].append((where, list(y[ch])))
                    taps["s"][lane].append((where, list(sm[ch])))
                    taps["q"][lane].append((where, list(q[ch])))
                    taps["o"][lane].append((where, list(o[ch])))
                    for pos in range(16):
                        yy, xx = 4 * ty + pos // 4, 4 * tx + pos % 4
                        if yy < d["out_height"] and xx < d["out_width"]:
                            outputs[(yy, xx, ch)] = int(o[ch][pos]) & 0xFF
        return taps, outputs


def record_bytes(values):
    word = pack(values, 18)
    return word.to_bytes(81, "little")


def generate(case, directory, seed):
    rng = np.random.default_rng(seed)
    os.makedirs(directory, exist_ok=True)
    memory = bytearray(rng.integers(0, 256, size=MEMORY_BYTES, dtype=np.uint8).tobytes())
    layers = []
    weights_by_index = {}
    regions = []
    next_free = 0x1000
    for index, spec in enumerate(CASES[case]):
        source = None
        if spec.get("resident"):
            source = layers[index - 1]
        layer = Layer(spec, index, rng, source.weights() if source else None)
        d = layer.d
        cin, cout = spec["cin"], spec["cout"]
        if source is not None:
            layout = dict(weight_base=source.layout["weight_base"], param_base=source.layout["param_base"])
        else:
            weight_base = next_free
            blob = bytearray()
            for g in range(d["groups"]):
                assert len(blob) == 243 * cin * g
                for c in range(cin):
                    for lane in active_lanes(d, cout, g):
                        blob += record_bytes(layer.record(g, lane, c))
            assert len(blob) == 81 * cin * (ceil_div(cout, 2) if d["f23"] else cout)
            memory[weight_base:weight_base + len(blob)] = blob
            param_base = (weight_base + len(blob) + 64) & ~7
            params = bytearray()
            for ch in range(cout):
                params += int(layer.bias[ch]).to_bytes(4, "little", signed=True)
                params += int(layer.scale[ch]).to_bytes(2, "little")
                params += bytes([int(layer.shift[ch]), 0xEE])
            memory[param_base:param_base + len(params)] = params
            next_free = (param_base + len(params) + 0x100) & ~7
            layout = dict(weight_base=weight_base, param_base=param_base)
        pitch = ((d["out_width"] * d["out_pixel_bytes"] + 7) & ~7) + 8 * int(rng.integers(0, 3))
        layout["out_base"] = next_free
        layout["out_pitch"] = pitch
        size = pitch * d["out_height"]
        next_free = (next_free + size + 0x100) & ~7
        assert next_free < MEMORY_BYTES
        layer.layout = layout
        regions.append((layout["out_base"], size))
        layers.append(layer)
    next_free = (next_free + 15) & ~15

    with open(os.path.join(directory, "memory.hex"), "w") as f:
        for address in range(0, next_free, 16):
            f.write(" ".join(f"{b:02x}" for b in memory[address:address + 16]) + "\n")
    with open(os.path.join(directory, "layers.txt"), "w") as f:
        f.write(f"{len(layers)} {next_free}\n")
        for layer in layers:
            f.write(" ".join(str(v) for v in layer.config(layer.layout)) + "\n")
            f.write(f"{len(layer.sequence) * layer.spec['cin']}\n")
    for layer in layers:
        with open(os.path.join(directory, f"u{layer.index}.hex"), "w") as f:
            for (p, b, ty, tx) in layer.sequence:
                for c in range(layer.spec["cin"]):
                    f.write(f"{pack(layer.tiles[(ty, tx)][1][c], 16):0144x}\n")
    np.save(os.path.join(directory, "initial.npy"), np.frombuffer(bytes(memory[:next_free]), dtype=np.uint8))
    return layers


def read_taps(path, bits, count):
    """Lines of 'layer lane hex'."""
    result = {}
    if not os.path.exists(path):
        raise SystemExit(f"missing tap file {path}")
    with open(path) as f:
        for line in f:
            fields = line.split()
            layer, lane, word = int(fields[0]), int(fields[1]), int(fields[2], 16)
            result.setdefault((layer, lane), []).append(unpack(word, bits, count))
    return result


def check(case, directory, seed):
    layers = generate(case, directory, seed)
    out = os.path.join(directory, "out")
    errors = 0
    limit = 20

    def report(message):
        nonlocal errors
        errors += 1
        if errors <= limit:
            print("  " + message)

    results = {}
    path = os.path.join(out, "results.txt")
    if not os.path.exists(path):
        raise SystemExit(f"{case}: no results from the simulation")
    with open(path) as f:
        for line in f:
            key, *values = line.split()
            results[key] = [int(v) for v in values]
    if results.get("finished") != [1]:
        report("simulation did not finish")
        return errors
    if results.get("protocol_errors", [1])[0] != 0:
        report(f"testbench protocol errors: {results.get('protocol_errors')}")

    taps = {name: read_taps(os.path.join(out, f"tap_{name}.txt"), bits, count)
            for name, bits, count in (("y", 40, 36), ("s", 40, 16), ("q", 32, 16), ("o", 8, 16))}
    vtaps = {}
    with open(os.path.join(out, "tap_v.txt")) as f:
        for line in f:
            layer, g, c, lane, word = line.split()
            vtaps.setdefault(int(layer), []).append((int(g), int(c), int(lane), int(word, 16)))

    memory = np.load(os.path.join(directory, "initial.npy")).copy()
    for layer in layers:
        i = layer.index
        d, s = layer.d, layer.spec
        key = f"layer{i}"
        counters = results.get(key)
        if counters is None:
            report(f"layer {i}: no counters")
            continue
        cycles, busy0, busy1, busy2, stall_w, stall_t, stall_o, finished, passes, memory_errors, done = counters
        expected_errors = 1 if s.get("error_at", 0) else 0
        if memory_errors != expected_errors:
            report(f"layer {i}: {memory_errors} memory_error pulses, expected {expected_errors}")
        if done != 1:
            report(f"layer {i}: layer_done pulsed {done} times")

        # weight records as loaded
        expected_v = []
        if not layer.resident:
            for g in range(d["groups"]):
                for c in range(s["cin"]):
                    for lane in active_lanes(d, s["cout"], g):
                        expected_v.append((g, c, lane, pack(layer.record(g, lane, c), 18)))
        got_v = vtaps.get(i, [])
        if layer.aborted:
            got_v = got_v[:len(expected_v)]
            expected_v = expected_v[:len(got_v)]
        if len(got_v) != len(expected_v):
            report(f"layer {i}: {len(got_v)} V' records, expected {len(expected_v)}")
        for n, (a, b) in enumerate(zip(got_v, expected_v)):
            if a != b:
                report(f"layer {i}: V' record {n} group {b[0]} channel {b[1]} lane {b[2]} differs")

        if layer.aborted:
            continue
        tap_ref, out_ref = layer.reference()
        for name in ("y", "s", "q", "o"):
            for lane in range(3):
                exp = tap_ref[name][lane]
                got = taps[name].get((i, lane), [])
                if d["f23"] and name != "y":
                    got = [row[:8] for row in got]
                if name == "o":
                    got = [[v & 0xFF for v in row] for row in got]
                    exp = [(w, [v & 0xFF for v in row]) for (w, row) in exp]
                if len(got) != len(exp):
                    report(f"layer {i} tap {name} lane {lane}: {len(got)} entries, expected {len(exp)}")
                for (where, row), value in zip(exp, got):
                    if list(row) != list(value):
                        p, b, ty, tx, g, _ = where
                        bad = [k for k in range(len(row)) if row[k] != value[k]]
                        report(f"layer {i} tap {name}: pass {p} block {b} tile ({ty},{tx}) group {g} lane {lane} "
                                f"elements {bad[:6]} got {value[bad[0]]} expected {row[bad[0]]}")

        # counters that depend only on the shape
        expected_busy = [0, 0, 0]
        for p, groups in enumerate(pass_groups(d, s["ppass"])):
            for g in groups:
                for lane in range(3):
                    if lane_channels(d, g, lane)[0] < s["cout"]:
                        expected_busy[lane] += s["cin"] * len(tile_order(d))
        if [busy0, busy1, busy2] != expected_busy:
            report(f"layer {i}: lane busy {[busy0, busy1, busy2]}, expected {expected_busy}")
        if finished != d["passes"] * len(tile_order(d)):
            report(f"layer {i}: {finished} tiles finished, expected {d['passes'] * len(tile_order(d))}")
        if passes != d["passes"]:
            report(f"layer {i}: {passes} pass starts, expected {d['passes']}")
        if busy0 + stall_w + stall_t + stall_o > cycles:
            report(f"layer {i}: busy and stalls exceed the layer cycles")
        if s.get("perf"):
            products = 36 * (busy0 + busy1 + busy2)
            share = products / (108 * cycles)
            print(f"  layer {i}: {cycles} cycles, lane busy {busy0}, multipliers {100 * share:.1f}% busy, "
                  f"stalls weight {stall_w} tile {stall_t} output {stall_o}")
            if d["f23"] and cycles > 29268:
                report(f"layer {i}: {cycles} cycles, limit 29268")
            elif not d["f23"] and (cycles > 10453 or share < 0.8):
                report(f"layer {i}: {cycles} cycles, {100 * share:.1f}% busy, limit 10453 cycles and 80%")

        # output bytes, and nothing else in the region
        base, pitch, cp = layer.layout["out_base"], layer.layout["out_pitch"], d["out_pixel_bytes"]
        for (yy, xx, ch), value in out_ref.items():
            memory[base + yy * pitch + xx * cp + ch] = value

    path = os.path.join(out, "memory.hex")
    got = []
    with open(path) as f:
        for line in f:
            got.extend(int(v, 16) for v in line.split())
    got = np.array(got, dtype=np.uint8)
    if len(got) != len(memory):
        report(f"memory dump has {len(got)} bytes, expected {len(memory)}")
    else:
        for layer in layers:
            if layer.aborted:
                continue
            base, pitch, cp = layer.layout["out_base"], layer.layout["out_pitch"], layer.d["out_pixel_bytes"]
            size = pitch * layer.d["out_height"]
            bad = np.nonzero(got[base:base + size] != memory[base:base + size])[0]
            for offset in bad[:limit]:
                yy, rest = divmod(int(offset), pitch)
                xx, ch = divmod(rest, cp)
                report(f"layer {layer.index}: output byte tile ({yy // 4},{xx // 4}) pixel ({yy},{xx}) channel {ch} "
                       f"got {got[base + offset]:#04x} expected {memory[base + offset]:#04x}")
        other = np.ones(len(memory), dtype=bool)
        for layer in layers:
            base = layer.layout["out_base"]
            other[base:base + layer.layout["out_pitch"] * layer.d["out_height"]] = False
        bad = np.nonzero((got != memory) & other)[0]
        for offset in bad[:limit]:
            report(f"byte {offset:#x} outside every output map was written")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check", "list"])
    parser.add_argument("case", nargs="?")
    parser.add_argument("directory", nargs="?")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.command == "list":
        print(" ".join(DEFAULT_CASES))
        return 0
    if args.command == "generate":
        generate(args.case, args.directory, args.seed)
        return 0
    errors = check(args.case, args.directory, args.seed)
    print(f"{args.case}: {'PASS' if errors == 0 else f'FAIL, {errors} mismatches'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
