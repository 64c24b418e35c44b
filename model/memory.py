import numpy as np

from .arithmetic import V_BITS, to_signed

RECORD_BYTES = 81
PARAM_BYTES = 8
WORD_BYTES = 8


def even(count):
    return count + (count & 1)


def pack_bits(values, bits):
    word = 0
    for value in reversed([int(v) for v in values]):
        word = word << bits | (value & ((1 << bits) - 1))
    return word


def unpack_bits(word, bits, count):
    return [to_signed(word >> (bits * k), bits) for k in range(count)]


def weight_record(v):
    return pack_bits(np.ravel(v), V_BITS).to_bytes(RECORD_BYTES, "little")


# Record k holds the V' of lane k mod 3 of group k // 3: output channel k in F(4,3),
# channels 2k and 2k + 1 in F(2,3). Both modes share the layout below.

def weight_record_offset(in_channels, records, group, channel, lane):
    lanes = min(3, records - 3 * group)
    return 243 * in_channels * group + RECORD_BYTES * (lanes * channel + lane)


def pack_weights(vprime):
    # vprime (records, C_in, 6, 6)
    records, in_channels = vprime.shape[:2]
    image = bytearray()
    for group in range(-(-records // 3)):
        lanes = min(3, records - 3 * group)
        for channel in range(in_channels):
            for lane in range(lanes):
                image += weight_record(vprime[3 * group + lane, channel])
    return bytes(image)


def unpack_weights(image, in_channels, records):
    vprime = np.zeros((records, in_channels, 6, 6), dtype=np.int64)
    for record in range(records):
        group, lane = divmod(record, 3)
        for channel in range(in_channels):
            offset = weight_record_offset(in_channels, records, group, channel, lane)
            word = int.from_bytes(image[offset:offset + RECORD_BYTES], "little")
            vprime[record, channel] = np.array(unpack_bits(word, V_BITS, 36)).reshape(6, 6)
    return vprime


def pack_params(bias, scale, shift):
    image = bytearray()
    for b, m, k in zip(bias, scale, shift):
        assert -(1 << 31) <= b < 1 << 31 and 0 <= m < 1 << 16 and 0 <= k <= 47
        image += int(b).to_bytes(4, "little", signed=True)
        image += int(m).to_bytes(2, "little") + bytes([int(k), 0])
    return bytes(image)


def unpack_params(image, out_channels):
    params = []
    for o in range(out_channels):
        record = image[PARAM_BYTES * o:PARAM_BYTES * (o + 1)]
        params.append((int.from_bytes(record[0:4], "little", signed=True),
                       int.from_bytes(record[4:6], "little"), record[6]))
    return params


def pack_feature_map(values, pitch, fill=0, padding=0):
    # padding is the odd-channel byte, fill the rest of each row pitch
    channels, height, width = values.shape
    pixel_bytes = even(channels)
    assert pitch >= width * pixel_bytes
    rows = np.full((height, pitch), fill, dtype=np.uint8)
    pixels = np.full((height, width, pixel_bytes), padding, dtype=np.uint8)
    pixels[:, :, :channels] = (np.transpose(values, (1, 2, 0)) & 0xFF).astype(np.uint8)
    rows[:, :width * pixel_bytes] = pixels.reshape(height, width * pixel_bytes)
    return rows.tobytes()


def unpack_feature_map(image, channels, height, width, pitch):
    rows = np.frombuffer(image, dtype=np.uint8)[:height * pitch].reshape(height, pitch)
    pixels = rows[:, :width * even(channels)].reshape(height, width, even(channels))
    return np.transpose(pixels[:, :, :channels].astype(np.int8).astype(np.int64), (2, 0, 1))


def output_image(values, pitch, rows, fill):
    # whole words over the given rows; bytes the layer never writes keep the fill
    channels, height, width = values.shape
    pixel_bytes = even(channels)
    size = -(-rows * pitch // WORD_BYTES) * WORD_BYTES
    image = np.full(size, fill, dtype=np.uint8)
    written = (np.transpose(values, (1, 2, 0)) & 0xFF).astype(np.uint8)
    for y in range(height):
        start = y * pitch
        row = image[start:start + width * pixel_bytes].reshape(width, pixel_bytes)
        row[:, :channels] = written[y]
    return image.tobytes()


def write_hex(path, image):
    image = bytes(image) + bytes(-len(image) % WORD_BYTES)
    with open(path, "w") as file:
        for offset in range(0, len(image), WORD_BYTES):
            file.write(f"{int.from_bytes(image[offset:offset + WORD_BYTES], 'little'):016x}\n")


def read_hex(path):
    image = bytearray()
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line:
                if len(line) != 16:
                    raise ValueError(f"{path}: bad image line {line!r}")
                image += int(line, 16).to_bytes(WORD_BYTES, "little")
    return bytes(image)
