from dataclasses import dataclass, field

import numpy as np

from . import arithmetic as ar
from .descriptor import derive
from .memory import pack_bits

TAP_NAMES = ("u", "v", "y", "s", "q", "o")


@dataclass
class LayerResult:
    config: object
    u: np.ndarray        # (TY, TX, 2 in_pairs, 6, 6), padding channel zero
    vprime: np.ndarray   # (records, C_in, 6, 6), as loaded
    y: np.ndarray        # (TY, TX, records, 6, 6)
    s: np.ndarray        # (TY, TX, records x lane channels, tile, tile), modulo 2^40
    q: np.ndarray        # as s
    o: np.ndarray        # as s
    conv: np.ndarray     # (C_out, OH, OW), divided results of the written positions
    output: np.ndarray   # (C_out, OH, OW), requantized
    taps: dict = field(default_factory=dict)


def hex_word(values, bits):
    # element 0 in the low bits; every tap width is whole nibbles
    digits = bits // 4
    mask = (1 << bits) - 1
    return "".join(f"{int(v) & mask:0{digits}x}" for v in reversed(np.ravel(values)))


def clip_tiles(tiles, out_height, out_width):
    tiles_y, tiles_x, channels, tile = tiles.shape[:4]
    full = np.transpose(tiles, (2, 0, 3, 1, 4)).reshape(channels, tile * tiles_y, tile * tiles_x)
    return full[:, :out_height, :out_width]


def weight_records(weights, f23=False):
    # records as packed into SDRAM from kernels (C_out, C_in, 3, 3)
    if f23:
        return ar.lane_records(ar.transform_weight_f23(weights))
    return ar.transform_weight(weights)


def run_layer(desc, image, vprime, params, loads_weights=True, with_taps=True, weights=None):
    # vprime holds the records as loaded and params (bias, scale, shift) per output channel;
    # a weights-resident layer loads no group and so has no V' taps. With the kernels given,
    # every output transform is checked against the direct convolution.
    config = derive(desc)
    c_in, c_out = desc.in_channels, desc.out_channels
    u = np.zeros((config.tiles_y, config.tiles_x, 2 * config.in_pairs, 6, 6), dtype=np.int64)

    if desc.f23:
        windows = ar.tile_windows(image, desc.pad, config.tiles_y, config.tiles_x, size=4, step=2)
        u[:, :, :c_in] = ar.tile_word(windows)
        y = ar.accumulate(u[:, :, :c_in], vprime)
        s = ar.output_transform_f23(y).reshape(config.tiles_y, config.tiles_x, -1, 2, 2)
    else:
        windows = ar.tile_windows(image, desc.pad, config.tiles_y, config.tiles_x)
        u[:, :, :c_in] = ar.transform_input(windows)
        y = ar.accumulate(u[:, :, :c_in], vprime)
        s = ar.output_transform(y)

    if weights is not None:
        expected = ar.tile_conv(image, weights, desc.pad, config.tile, config.tiles_y, config.tiles_x)
        assert np.array_equal(ar.to_signed(s[:, :, :c_out], ar.SUM_BITS), ar.SCALE * expected), \
            "output transform is not 576 times the direct convolution"

    # a half without a channel has zero weights and zero parameters
    q = ar.divide(s)
    o = np.zeros_like(q)
    for channel, (bias, scale, shift) in enumerate(params):
        o[:, :, channel] = ar.requantize_array(q[:, :, channel], bias, scale, shift)
    for channel in range(c_out, s.shape[2]):
        o[:, :, channel] = ar.requantize_array(q[:, :, channel], 0, 0, 0)

    result = LayerResult(
        config=config, u=u, vprime=vprime, y=y, s=s, q=q, o=o,
        conv=clip_tiles(q[:, :, :c_out], config.out_height, config.out_width),
        output=clip_tiles(o[:, :, :c_out], config.out_height, config.out_width),
    )
    if with_taps:
        result.taps = layer_taps(result, loads_weights)
    return result


def layer_taps(result, loads_weights):
    config = result.config
    desc = config.desc
    taps = {name: [] for name in TAP_NAMES}

    if loads_weights:
        for group in range(config.groups):
            for channel in range(desc.in_channels):
                for lane in range(config.group_lanes(group)):
                    word = pack_bits(np.ravel(result.vprime[3 * group + lane, channel]), ar.V_BITS)
                    taps["v"].append(f"{group} {channel} {lane} {word:0162x}")

    # output taps of a lane hold its channels one after the other
    width = config.lane_channels
    u_words = {}
    for pass_index in range(config.passes):
        for block in range(config.blocks):
            for ty in range(config.tiles_y):
                for tx in config.block_tile_columns(block):
                    place = f"{pass_index} {block} {ty} {tx}"
                    for channel in range(2 * config.in_pairs):
                        key = ty, tx, channel
                        if key not in u_words:
                            u_words[key] = hex_word(result.u[ty, tx, channel], ar.U_BITS)
                        taps["u"].append(f"{place} {channel} {u_words[key]}")
                    for group in config.pass_groups(pass_index):
                        for lane in range(config.group_lanes(group)):
                            record = 3 * group + lane
                            first = width * record
                            prefix = f"{place} {group} {lane} "
                            taps["y"].append(prefix + hex_word(result.y[ty, tx, record], ar.SUM_BITS))
                            for name, bits in (("s", ar.SUM_BITS), ("q", ar.Q_BITS), ("o", ar.OUT_BITS)):
                                values = getattr(result, name)[ty, tx, first:first + width]
                                taps[name].append(prefix + hex_word(values, bits))
    return taps


def write_taps(prefix, taps):
    for name in TAP_NAMES:
        with open(f"{prefix}_{name}.txt", "w") as file:
            file.writelines(line + "\n" for line in taps[name])
