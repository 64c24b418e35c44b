import numpy as np

BT = np.array([
    [4, 0, -5, 0, 1, 0],
    [0, -4, -4, 1, 1, 0],
    [0, 4, -4, -1, 1, 0],
    [0, -2, -1, 2, 1, 0],
    [0, 2, -1, -2, 1, 0],
    [0, 4, 0, -5, 0, 1],
], dtype=np.int64)

G24 = np.array([
    [6, 0, 0],
    [-4, -4, -4],
    [-4, 4, -4],
    [1, 2, 4],
    [1, -2, 4],
    [0, 0, 24],
], dtype=np.int64)

AT = np.array([
    [1, 1, 1, 1, 1, 0],
    [0, 1, -1, 2, -2, 0],
    [0, 1, 1, 4, 4, 0],
    [0, 1, -1, 8, -8, 1],
], dtype=np.int64)

SCALE = 576
SUM_BITS = 40
SUM_MASK = (1 << SUM_BITS) - 1
INVERSE_NINE = 0x38E38E39

U_BITS = 16
V_BITS = 18
Q_BITS = 32
OUT_BITS = 8


def pad_edges(pad):
    return pad & 1, (pad >> 1) & 1, (pad >> 2) & 1, (pad >> 3) & 1


def direct_conv(image, weights, pad):
    # image (C_in, H, W), weights (C_out, C_in, 3, 3), result (C_out, OH, OW)
    image = np.asarray(image, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    top, bottom, left, right = pad_edges(pad)
    padded = np.pad(image, ((0, 0), (top, bottom), (left, right)))
    out_height, out_width = padded.shape[1] - 2, padded.shape[2] - 2
    result = np.zeros((weights.shape[0], out_height, out_width), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            window = padded[:, ky:ky + out_height, kx:kx + out_width]
            result += np.einsum("oc,chw->ohw", weights[:, :, ky, kx], window)
    return result


def tile_windows(image, pad, tiles_y, tiles_x):
    # (TY, TX, C_in, 6, 6), zero outside the image
    image = np.asarray(image, dtype=np.int64)
    channels, height, width = image.shape
    top, _, left, _ = pad_edges(pad)
    margin = 8
    padded = np.zeros((channels, height + 2 * margin, width + 2 * margin), dtype=np.int64)
    padded[:, margin:margin + height, margin:margin + width] = image
    windows = np.zeros((tiles_y, tiles_x, channels, 6, 6), dtype=np.int64)
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            row = margin + 4 * ty - top
            col = margin + 4 * tx - left
            windows[ty, tx] = padded[:, row:row + 6, col:col + 6]
    return windows


def transform_input(d):
    u = np.einsum("ik,...kl,jl->...ij", BT, np.asarray(d, dtype=np.int64), BT)
    assert np.all(np.abs(u) < 1 << (U_BITS - 1)), "U out of 16-bit range"
    return u


def transform_weight(g):
    v = np.einsum("ik,...kl,jl->...ij", G24, np.asarray(g, dtype=np.int64), G24)
    assert np.all(np.abs(v) < 1 << (V_BITS - 1)), "V' out of 18-bit range"
    return v


def accumulate(u, v):
    # u (..., C_in, 6, 6) against v (C_out, C_in, 6, 6)
    y = np.einsum("...cij,ocij->...oij", np.asarray(u, dtype=np.int64), np.asarray(v, dtype=np.int64))
    assert np.all(np.abs(y) < 1 << (SUM_BITS - 1)), "Y out of 40-bit range"
    return y


def output_transform(y):
    # unsigned 40-bit results
    s = np.einsum("ik,...kl,jl->...ij", AT, np.asarray(y, dtype=np.int64), AT)
    return s & SUM_MASK


def to_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value & ((1 << bits) - 1)) ^ half) - half


def divide(s):
    # ints or int64 arrays; a wrapping int64 product keeps its low 32 bits
    nine_times = to_signed(s, SUM_BITS) >> 6
    return to_signed(nine_times * INVERSE_NINE, Q_BITS)


def requantize(conv, bias, scale, shift):
    assert 0 <= scale < 1 << 16 and 0 <= shift <= 47
    product = (int(conv) + int(bias)) * int(scale)
    if shift:
        product = (product + (1 << (shift - 1))) >> shift
    return min(127, max(-128, product))


def requantize_array(conv, bias, scale, shift):
    return np.array([requantize(value, bias, scale, shift) for value in np.ravel(conv)],
                    dtype=np.int64).reshape(np.shape(conv))
