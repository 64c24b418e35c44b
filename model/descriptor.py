from dataclasses import dataclass, fields

MAX_CHANNELS = 512
MAX_SIZE = 4092
MAX_SIZE_F23 = 2046
MAX_SLOTS = 64
BANK_COUNT = 16
BANK_WORDS = 2048
WEIGHT_WORDS = 512
MAX_ROW_SLOTS = 256
STRIP_ROWS = 6
STRIP_ROWS_F23 = 4
ALIGNMENT = 8

REG_ID = 0x000
REG_SCRATCH = 0x004
REG_CONTROL = 0x008
REG_STATUS = 0x00C
REG_LIMITER = 0x010
REG_RESIDENCY = 0x014
REG_TRACE_STATUS = 0x018
REG_IN_BASE = 0x040
REG_IN_PITCH = 0x044
REG_OUT_BASE = 0x048
REG_OUT_PITCH = 0x04C
REG_WEIGHT_BASE = 0x050
REG_PARAM_BASE = 0x054
REG_SIZE = 0x058
REG_CHANNELS = 0x05C
REG_MODE = 0x060
REG_BLOCK = 0x064
REG_COUNTER_BASE = 0x100

ERROR_NONE = 0x00
ERROR_SIZE = 0x01
ERROR_CHANNELS = 0x02
ERROR_GROUPS = 0x03
ERROR_OUTPUT_EMPTY = 0x04
ERROR_BLOCK = 0x05
ERROR_STRIP = 0x06
ERROR_ALIGNMENT = 0x07
ERROR_RESIDENCY = 0x08
ERROR_BUSY = 0x09
ERROR_MEMORY = 0x0A
ERROR_ABORTED = 0x0B

ADDRESS_BITS = 26

# descriptor field widths, as in descriptor_t
DESCRIPTOR_BITS = {
    "in_base": ADDRESS_BITS, "in_pitch": ADDRESS_BITS, "out_base": ADDRESS_BITS,
    "out_pitch": ADDRESS_BITS, "weight_base": ADDRESS_BITS, "param_base": ADDRESS_BITS,
    "width": 12, "height": 12, "in_channels": 10, "out_channels": 10, "pad": 4,
    "groups_per_pass": 7, "input_resident": 1, "weights_resident": 1, "block_width": 12,
    "f23": 1,
}

# derived field widths, as in layer_config_t
CONFIG_BITS = {
    "in_pairs": 10, "in_pixel_bytes": 11, "out_pixel_bytes": 11, "out_width": 12,
    "out_height": 12, "tiles_x": 10, "tiles_y": 10, "block_tiles": 10, "blocks": 10,
    "groups": 8, "passes": 8, "slots": 7, "pair_words": 5, "row_words": 12, "row_slots": 9,
    "input_fits": 1,
}


def ceil_div(a, b):
    return -(-a // b)


@dataclass(frozen=True)
class Descriptor:
    in_base: int
    in_pitch: int
    out_base: int
    out_pitch: int
    weight_base: int
    param_base: int
    width: int
    height: int
    in_channels: int
    out_channels: int
    pad: int
    groups_per_pass: int
    input_resident: bool = False
    weights_resident: bool = False
    block_width: int = 0
    f23: bool = False

    @property
    def top(self):
        return self.pad & 1

    @property
    def bottom(self):
        return (self.pad >> 1) & 1

    @property
    def left(self):
        return (self.pad >> 2) & 1

    @property
    def right(self):
        return (self.pad >> 3) & 1

    def check_widths(self):
        for name, bits in DESCRIPTOR_BITS.items():
            value = int(getattr(self, name))
            if not 0 <= value < 1 << bits:
                raise ValueError(f"{name} = {value} does not fit {bits} bits")

    def registers(self):
        self.check_widths()
        mode = (self.pad | self.groups_per_pass << 8 | int(self.input_resident) << 16
                | int(self.weights_resident) << 17 | int(self.f23) << 18)
        return [
            (REG_IN_BASE, self.in_base, "IN_BASE"),
            (REG_IN_PITCH, self.in_pitch, "IN_PITCH"),
            (REG_OUT_BASE, self.out_base, "OUT_BASE"),
            (REG_OUT_PITCH, self.out_pitch, "OUT_PITCH"),
            (REG_WEIGHT_BASE, self.weight_base, "WEIGHT_BASE"),
            (REG_PARAM_BASE, self.param_base, "PARAM_BASE"),
            (REG_SIZE, self.width | self.height << 16, "SIZE"),
            (REG_CHANNELS, self.in_channels | self.out_channels << 16, "CHANNELS"),
            (REG_MODE, mode, "MODE"),
            (REG_BLOCK, self.block_width, "BLOCK"),
        ]

    @classmethod
    def from_registers(cls, values):
        address = (1 << ADDRESS_BITS) - 1
        mode = values[REG_MODE]
        return cls(
            in_base=values[REG_IN_BASE] & address,
            in_pitch=values[REG_IN_PITCH] & address,
            out_base=values[REG_OUT_BASE] & address,
            out_pitch=values[REG_OUT_PITCH] & address,
            weight_base=values[REG_WEIGHT_BASE] & address,
            param_base=values[REG_PARAM_BASE] & address,
            width=values[REG_SIZE] & 0xFFF,
            height=values[REG_SIZE] >> 16 & 0xFFF,
            in_channels=values[REG_CHANNELS] & 0x3FF,
            out_channels=values[REG_CHANNELS] >> 16 & 0x3FF,
            pad=mode & 0xF,
            groups_per_pass=mode >> 8 & 0x7F,
            input_resident=bool(mode >> 16 & 1),
            weights_resident=bool(mode >> 17 & 1),
            block_width=values[REG_BLOCK] & 0xFFF,
            f23=bool(mode >> 18 & 1),
        )


@dataclass(frozen=True)
class LayerConfig:
    desc: Descriptor
    in_pairs: int
    in_pixel_bytes: int
    out_pixel_bytes: int
    out_width: int
    out_height: int
    tiles_x: int
    tiles_y: int
    block_tiles: int
    blocks: int
    groups: int
    passes: int
    slots: int
    pair_words: int
    row_words: int
    row_slots: int
    input_fits: bool

    def overflowing_fields(self):
        # fields too wide for layer_config_t
        return [field.name for field in fields(self) if field.name != "desc"
                and not 0 <= int(getattr(self, field.name)) < 1 << CONFIG_BITS[field.name]]

    @property
    def tile(self):
        return tile_size(self.desc)

    @property
    def lane_channels(self):
        return 2 if self.desc.f23 else 1

    @property
    def records(self):
        # weight records per input channel, one for each lane of every group
        return ceil_div(self.desc.out_channels, self.lane_channels)

    def lane_active(self, group, lane):
        return 3 * group + lane < self.records

    def group_lanes(self, group):
        return min(3, self.records - 3 * group)

    def lane_outputs(self, group, lane):
        first = self.lane_channels * (3 * group + lane)
        return range(first, min(self.desc.out_channels, first + self.lane_channels))

    def pass_groups(self, pass_index):
        first = pass_index * self.desc.groups_per_pass
        return range(first, min(self.groups, first + self.desc.groups_per_pass))

    def block_columns(self, block):
        width = self.block_tiles * self.tile
        return range(block * width, min(self.out_width, (block + 1) * width))

    def block_tile_columns(self, block):
        return range(block * self.block_tiles, min(self.tiles_x, (block + 1) * self.block_tiles))

    def block_input_columns(self, block):
        first = block * self.block_tiles * self.tile - self.desc.left
        last = first + self.block_tiles * self.tile + 1
        return range(max(0, first), min(self.desc.width, last + 1))


def slot_count(in_channels):
    return min(MAX_SLOTS, WEIGHT_WORDS // in_channels) if in_channels else 0


def tile_size(desc):
    # output pixels per tile side
    return 2 if desc.f23 else 4


def block_layout(desc):
    # tiles per block, block count and block input width WB
    out_width = desc.width + desc.left + desc.right - 2
    tile = tile_size(desc)
    tiles_x = ceil_div(max(out_width, 0), tile)
    if desc.block_width == 0 or desc.block_width >= out_width:
        return tiles_x, 1, desc.width
    return (desc.block_width // tile, ceil_div(out_width, desc.block_width),
            min(desc.width, desc.block_width + 2))


def row_layout(desc):
    # words per row slot and bank, and the row slot count R
    pair_words = ceil_div(ceil_div(desc.in_channels, 2), BANK_COUNT)
    _, _, block_input_width = block_layout(desc)
    row_words = 4 * ceil_div(block_input_width, 4) * pair_words
    row_slots = min(MAX_ROW_SLOTS, BANK_WORDS // row_words) if row_words else MAX_ROW_SLOTS
    return pair_words, row_words, row_slots


def derive(desc):
    out_height = desc.height + desc.top + desc.bottom - 2
    out_width = desc.width + desc.left + desc.right - 2
    tile = tile_size(desc)
    groups = ceil_div(desc.out_channels, 6 if desc.f23 else 3)
    block_tiles, blocks, _ = block_layout(desc)
    pair_words, row_words, row_slots = row_layout(desc)
    return LayerConfig(
        desc=desc,
        in_pairs=ceil_div(desc.in_channels, 2),
        in_pixel_bytes=desc.in_channels + (desc.in_channels & 1),
        out_pixel_bytes=desc.out_channels + (desc.out_channels & 1),
        out_width=out_width,
        out_height=out_height,
        tiles_x=ceil_div(out_width, tile),
        tiles_y=ceil_div(out_height, tile),
        block_tiles=block_tiles,
        blocks=blocks,
        groups=groups,
        passes=ceil_div(groups, desc.groups_per_pass) if desc.groups_per_pass else 0,
        slots=slot_count(desc.in_channels),
        pair_words=pair_words,
        row_words=row_words,
        row_slots=row_slots,
        input_fits=blocks == 1 and desc.height <= row_slots,
    )


@dataclass(frozen=True)
class Residency:
    input: tuple = None
    weights: tuple = None

    @property
    def register(self):
        return int(self.input is not None) | int(self.weights is not None) << 1


def input_key(desc):
    return desc.in_base, desc.in_pitch, desc.width, desc.height, desc.in_channels


def weights_key(desc):
    # the records of the two modes differ, so the weights keep the mode and the input does not
    return desc.weight_base, desc.param_base, desc.in_channels, desc.out_channels, desc.f23


def start_check(desc, residency=Residency(), busy=False):
    # first failing check in table order
    if 0 in (desc.width, desc.height, desc.in_channels, desc.out_channels):
        return ERROR_SIZE
    if desc.width > MAX_SIZE or desc.height > MAX_SIZE:
        return ERROR_SIZE
    if desc.f23 and (desc.width > MAX_SIZE_F23 or desc.height > MAX_SIZE_F23):
        return ERROR_SIZE
    if desc.in_channels > MAX_CHANNELS or desc.out_channels > MAX_CHANNELS:
        return ERROR_CHANNELS
    if not 1 <= desc.groups_per_pass <= slot_count(desc.in_channels):
        return ERROR_GROUPS
    config = derive(desc)
    if config.out_height < 1 or config.out_width < 1:
        return ERROR_OUTPUT_EMPTY
    if desc.block_width % 4:
        return ERROR_BLOCK
    if config.row_slots < (STRIP_ROWS_F23 if desc.f23 else STRIP_ROWS):
        return ERROR_STRIP
    if any(value % ALIGNMENT for value in (desc.in_base, desc.in_pitch, desc.out_base,
                                           desc.weight_base, desc.param_base)):
        return ERROR_ALIGNMENT
    # an input-resident layer must also keep the single-block row layout it was loaded with
    if desc.input_resident and (residency.input != input_key(desc) or not config.input_fits):
        return ERROR_RESIDENCY
    if desc.weights_resident and residency.weights != weights_key(desc):
        return ERROR_RESIDENCY
    if busy:
        return ERROR_BUSY
    return ERROR_NONE


def residency_after(desc, code):
    # record after a start with this code has run to its end
    if code != ERROR_NONE:
        return Residency()
    config = derive(desc)
    return Residency(
        input=input_key(desc) if config.input_fits else None,
        weights=weights_key(desc) if config.groups <= config.slots else None,
    )
