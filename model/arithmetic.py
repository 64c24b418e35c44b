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


def tile_windows(image, pad, tiles_y, tiles_x, size=6, step=4):
    # (TY, TX, C_in, size, size), zero outside the image
    image = np.asarray(image, dtype=np.int64)
    channels, height, width = image.shape
    top, _, left, _ = pad_edges(pad)
    margin = 8
    padded = np.zeros((channels, height + 2 * margin, width + 2 * margin), dtype=np.int64)
    padded[:, margin:margin + height, margin:margin + width] = image
    windows = np.zeros((tiles_y, tiles_x, channels, size, size), dtype=np.int64)
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            row = margin + step * ty - top
            col = margin + step * tx - left
            windows[ty, tx] = padded[:, row:row + size, col:col + size]
    return windows


def tile_conv(image, weights, pad, tile, tiles_y, tiles_x):
    # direct convolution at every position of every tile, clipped ones included
    image = np.asarray(image, dtype=np.int64)
    top, _, left, _ = pad_edges(pad)
    canvas = np.zeros((image.shape[0], tile * tiles_y + 2, tile * tiles_x + 2), dtype=np.int64)
    rows = min(image.shape[1], canvas.shape[1] - top)
    cols = min(image.shape[2], canvas.shape[2] - left)
    canvas[:, top:top + rows, left:left + cols] = image[:, :rows, :cols]
    full = direct_conv(canvas, weights, 0)
    tiles = full.reshape(full.shape[0], tiles_y, tile, tiles_x, tile)
    return np.transpose(tiles, (1, 3, 0, 2, 4))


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


# F(2,3) on the F(4,3) transforms

BT2 = np.array([
    [1, 0, -1, 0],
    [0, 1, 1, 0],
    [0, -1, 1, 0],
    [0, 1, 0, -1],
], dtype=np.int64)

G2 = np.array([
    [2, 0, 0],
    [1, 1, 1],
    [1, -1, 1],
    [0, 0, 2],
], dtype=np.int64)

AT2 = np.array([
    [1, 1, 1, 0],
    [0, 1, -1, -1],
], dtype=np.int64)

SPREAD = (0, 1, 2, 1, 2, 3)
POSITIONS = (0, 1, 2, 5)
SLOT_SCALE = np.array([4, -3, -3, -1], dtype=np.int64)
OUTPUT_SIGN = np.array([1, 1, 1, -1], dtype=np.int64)
WEIGHT_SCALE = 144
OUTPUT_ROWS = (0, 3)

# slot (row, column) of value (i, j) in half 1 of the lane word
SECOND_HALF = (
    ((3, 0), (3, 1), (0, 3), (0, 4)),
    ((1, 3), (1, 4), (3, 2), (3, 3)),
    ((4, 0), (4, 1), (2, 3), (2, 4)),
    ((5, 3), (5, 4), (4, 2), (4, 3)),
)

# word element of value (i, j) in each half
HALF_ELEMENTS = np.array([
    [[6 * POSITIONS[i] + POSITIONS[j] for j in range(4)] for i in range(4)],
    [[6 * row + column for row, column in line] for line in SECOND_HALF],
], dtype=np.int64)

_NUMERATOR = WEIGHT_SCALE * np.outer(OUTPUT_SIGN, OUTPUT_SIGN)
_DENOMINATOR = np.outer(SLOT_SCALE, SLOT_SCALE)
assert np.all(_NUMERATOR % _DENOMINATOR == 0)
WEIGHT_FACTOR = _NUMERATOR // _DENOMINATOR


def spread_window(d):
    # 4x4 window onto the 6x6 transform input, X[r][s] = d[p(r)][p(s)]
    d = np.asarray(d, dtype=np.int64)
    return d[..., SPREAD, :][..., :, SPREAD]


def tile_word(d):
    # tile buffer word of a 4x4 window, half 0 as transformed and half 1 copied from it
    u = transform_input(spread_window(d))
    assert not np.any(u[..., 3:5, :]) and not np.any(u[..., :, 3:5]), "F(2,3) U outside the slots of half 0"
    flat = u.reshape(u.shape[:-2] + (36,))
    word = flat.copy()
    word[..., HALF_ELEMENTS[1]] = flat[..., HALF_ELEMENTS[0]]
    return word.reshape(u.shape)


def transform_weight_f23(g):
    # V2 = (2G) g (2G)^T with each slot's scale divided out, (..., 4, 4)
    v2 = np.einsum("ik,...kl,jl->...ij", G2, np.asarray(g, dtype=np.int64), G2)
    v = v2 * WEIGHT_FACTOR
    assert np.all(np.abs(v) < 1 << (V_BITS - 1)), "V' out of 18-bit range"
    return v


def halves(word):
    # (..., 6, 6) word to (..., 2, 4, 4), value (i, j) of each half
    word = np.asarray(word, dtype=np.int64)
    return word.reshape(word.shape[:-2] + (36,))[..., HALF_ELEMENTS]


def lane_records(vprime):
    # (C_out, C_in, 4, 4) to one record per lane, (ceil(C_out / 2), C_in, 6, 6)
    out_channels, in_channels = vprime.shape[:2]
    records = np.zeros(((out_channels + 1) // 2, in_channels, 36), dtype=np.int64)
    for channel in range(out_channels):
        records[channel // 2][:, HALF_ELEMENTS[channel % 2]] = vprime[channel]
    return records.reshape(records.shape[:2] + (6, 6))


def output_transform_f23(y):
    # (..., 6, 6) sums to (..., 2, 2, 2) as half, row, column, unsigned 40 bit
    values = halves(y)
    rows = np.array(POSITIONS)[:, None]
    columns = np.array(POSITIONS)[None, :]
    gathered = np.zeros(values.shape[:-2] + (6, 6), dtype=np.int64)
    gathered[..., rows, columns] = values
    s = np.einsum("ik,...kl,jl->...ij", AT, gathered, AT)
    return s[..., OUTPUT_ROWS, :][..., :, OUTPUT_ROWS] & SUM_MASK
