from dataclasses import replace

import numpy as np
import pytest

from model.counters import shape_counters
from model.descriptor import Descriptor, derive, start_check

BASE = Descriptor(in_base=0, in_pitch=0, out_base=0, out_pitch=0, weight_base=0, param_base=0,
                  width=56, height=56, in_channels=64, out_channels=64, pad=0xF,
                  groups_per_pass=6)


def loop_nest_counts(config):
    """Counters by walking the loop nest of the engine step by step."""
    desc = config.desc
    counts = dict.fromkeys(range(1, 7), 0)
    for pass_index in range(config.passes):
        for block in range(config.blocks):
            for ty in range(config.tiles_y):
                for tx in config.block_tile_columns(block):
                    for channel in range(desc.in_channels):
                        counts[4 + channel % 2] += 1
                    for group in config.pass_groups(pass_index):
                        for lane in range(3):
                            # a lane's first channel, one channel a lane or two in F(2,3)
                            first = 6 * group + 2 * lane if desc.f23 else 3 * group + lane
                            if first < desc.out_channels:
                                counts[1 + lane] += desc.in_channels
                    counts[6] += 1
    return counts


def test_target_layers():
    counters = shape_counters(derive(BASE))
    assert counters == {1: 275_968, 2: 263_424, 3: 263_424, 4: 25_088, 5: 25_088, 6: 784}
    small = replace(BASE, width=28, height=28, out_channels=8, groups_per_pass=3,
                    input_resident=True, weights_resident=True)
    counters = shape_counters(derive(small))
    assert counters == {1: 9408, 2: 9408, 3: 6272, 4: 1568, 5: 1568, 6: 49, 7: 0}


@pytest.mark.parametrize("f23", [False, True])
def test_random_shapes_match_the_loop_nest(f23):
    rng = np.random.default_rng(9)
    checked = 0
    while checked < 300:
        desc = replace(BASE, width=int(rng.integers(1, 40)), height=int(rng.integers(1, 20)),
                       in_channels=int(rng.integers(1, 80)), out_channels=int(rng.integers(1, 40)),
                       pad=int(rng.integers(0, 16)), groups_per_pass=int(rng.integers(1, 7)),
                       block_width=4 * int(rng.integers(0, 6)), f23=f23)
        if start_check(desc):
            continue
        config = derive(desc)
        counters = shape_counters(config)
        # an F(2,3) window takes no bank port that a DMA write uses
        if f23:
            assert counters.pop(7) == 0
        assert 7 not in counters
        assert counters == loop_nest_counts(config), desc
        checked += 1


def test_f23_target_layer_lanes():
    # 28x28, 64 to 8 channels: 196 blocks, two groups, lanes 0 to 3 of six active
    config = derive(replace(BASE, width=28, height=28, out_channels=8, groups_per_pass=2, f23=True,
                            input_resident=True, weights_resident=True))
    assert shape_counters(config) == {1: 25_088, 2: 12_544, 3: 12_544, 4: 6_272, 5: 6_272, 6: 196, 7: 0}
