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
    vprime: np.ndarray   # (C_out, C_in, 6, 6)
    y: np.ndarray        # (TY, TX, C_out, 6, 6)
    s: np.ndarray        # (TY, TX, C_out, 4, 4), modulo 2^40
    q: np.ndarray        # (TY, TX, C_out, 4, 4)
    o: np.ndarray        # (TY, TX, C_out, 4, 4)
    conv: np.ndarray     # (C_out, OH, OW), divided results of the written positions
    output: np.ndarray   # (C_out, OH, OW), requantized
    taps: dict = field(default_factory=dict)


def hex_word(values, bits):
    # element 0 in the low bits; every tap width is whole nibbles
    digits = bits // 4
    mask = (1 << bits) - 1
    return "".join(f"{int(v) & mask:0{digits}x}" for v in reversed(np.ravel(values)))


def clip_tiles(tiles, out_height, out_width):
    tiles_y, tiles_x, channels = tiles.shape[:3]
    full = np.transpose(tiles, (2, 0, 3, 1, 4)).reshape(channels, 4 * tiles_y, 4 * tiles_x)
    return full[:, :out_height, :out_width]


def run_layer(desc, image, vprime, params, loads_weights=True, with_taps=True):
    # params holds (bias, scale, shift) per output channel; a weights-resident layer
    # loads no group and so has no V' taps
    config = derive(desc)
    c_in, c_out = desc.in_channels, desc.out_channels
    windows = ar.tile_windows(image, desc.pad, config.tiles_y, config.tiles_x)
    u = np.zeros((config.tiles_y, config.tiles_x, 2 * config.in_pairs, 6, 6), dtype=np.int64)
    u[:, :, :c_in] = ar.transform_input(windows)
    y = ar.accumulate(u[:, :, :c_in], vprime)
    s = ar.output_transform(y)
    q = ar.divide(s)
    o = np.zeros_like(q)
    for channel, (bias, scale, shift) in enumerate(params):
        o[:, :, channel] = ar.requantize_array(q[:, :, channel], bias, scale, shift)
    result = LayerResult(
        config=config, u=u, vprime=vprime, y=y, s=s, q=q, o=o,
        conv=clip_tiles(q, config.out_height, config.out_width),
        output=clip_tiles(o, config.out_height, config.out_width),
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
                            output = 3 * group + lane
                            prefix = f"{place} {group} {lane} "
                            taps["y"].append(prefix + hex_word(result.y[ty, tx, output], ar.SUM_BITS))
                            taps["s"].append(prefix + hex_word(result.s[ty, tx, output], ar.SUM_BITS))
                            taps["q"].append(prefix + hex_word(result.q[ty, tx, output], ar.Q_BITS))
                            taps["o"].append(prefix + hex_word(result.o[ty, tx, output], ar.OUT_BITS))
    return taps


def write_taps(prefix, taps):
    for name in TAP_NAMES:
        with open(f"{prefix}_{name}.txt", "w") as file:
            file.writelines(line + "\n" for line in taps[name])
