COUNTER_CYCLES = 0
COUNTER_LANE_BUSY = (1, 2, 3)
COUNTER_TRANSFORM0_BUSY = 4
COUNTER_TRANSFORM1_BUSY = 5
COUNTER_TILES = 6
COUNTER_STALL_BANK = 7
COUNTER_STALL_WEIGHT = 8
COUNTER_STALL_TILE = 9
COUNTER_STALL_OUTPUT = 10
COUNTER_STALL_DMA = 11
COUNTER_STALL_LIMITER = 12

COUNTER_NAMES = {
    0: "CYCLES", 1: "LANE0_BUSY", 2: "LANE1_BUSY", 3: "LANE2_BUSY", 4: "TRANSFORM0_BUSY",
    5: "TRANSFORM1_BUSY", 6: "TILES", 7: "STALL_BANK", 8: "STALL_WEIGHT", 9: "STALL_TILE",
    10: "STALL_OUTPUT", 11: "STALL_DMA", 12: "STALL_LIMITER",
}


def shape_counters(config):
    desc = config.desc
    tiles = config.tiles_x * config.tiles_y
    counters = {}

    # every group runs in exactly one pass, one cycle per input channel and tile
    for lane, index in enumerate(COUNTER_LANE_BUSY):
        active_groups = sum(1 for group in range(config.groups) if config.lane_active(group, lane))
        counters[index] = tiles * desc.in_channels * active_groups

    # the fetch transforms the whole tile again in every pass
    counters[COUNTER_TRANSFORM0_BUSY] = config.passes * tiles * config.in_pairs
    counters[COUNTER_TRANSFORM1_BUSY] = config.passes * tiles * (desc.in_channels // 2)
    counters[COUNTER_TILES] = config.passes * tiles

    # only input DMA writes take a bank port, and an F(2,3) window needs none of the ports they use
    if desc.input_resident or desc.f23:
        counters[COUNTER_STALL_BANK] = 0
    return counters
