from dataclasses import replace

import pytest

from model.descriptor import (ERROR_SIZE, Descriptor, Residency, derive, input_key, residency_after,
                              start_check, weights_key)

TARGET = Descriptor(in_base=0x100000, in_pitch=3584, out_base=0x200000, out_pitch=3584,
                    weight_base=0x300000, param_base=0x380000, width=56, height=56,
                    in_channels=64, out_channels=64, pad=0xF, groups_per_pass=6)
SMALL = replace(TARGET, width=28, height=28, in_pitch=1792, out_channels=8,
                out_pitch=224, groups_per_pass=3)


def test_register_values():
    values = dict((offset, value) for offset, value, _ in TARGET.registers())
    assert values[0x058] == 56 << 16 | 56
    assert values[0x05C] == 64 << 16 | 64
    assert values[0x060] == 6 << 8 | 0xF
    assert values[0x064] == 0
    resident = replace(SMALL, input_resident=True, weights_resident=True, block_width=8)
    values = dict((offset, value) for offset, value, _ in resident.registers())
    assert values[0x060] == 3 << 16 | 3 << 8 | 0xF
    assert values[0x064] == 8
    assert Descriptor.from_registers(values) == resident


def test_register_field_overflow():
    with pytest.raises(ValueError):
        replace(TARGET, in_channels=1024).registers()
    with pytest.raises(ValueError):
        replace(TARGET, groups_per_pass=128).registers()


def test_target_layers_derived():
    config = derive(TARGET)
    assert (config.groups, config.slots, config.passes) == (22, 8, 4)
    assert [len(config.pass_groups(p)) for p in range(4)] == [6, 6, 6, 4]
    assert (config.tiles_x, config.tiles_y, config.blocks, config.block_tiles) == (14, 14, 1, 14)
    assert (config.pair_words, config.row_words, config.row_slots) == (2, 112, 18)
    assert not config.input_fits
    config = derive(SMALL)
    assert (config.groups, config.passes, config.row_slots, config.input_fits) == (3, 1, 36, True)
    assert config.group_lanes(2) == 2


def test_column_blocks_derived():
    config = derive(replace(TARGET, width=21, height=7, block_width=8))
    assert (config.out_width, config.blocks, config.block_tiles, config.tiles_x) == (21, 3, 2, 6)
    assert [list(config.block_columns(b)) for b in range(3)][2] == [16, 17, 18, 19, 20]
    assert list(config.block_input_columns(0)) == list(range(0, 9))
    assert list(config.block_input_columns(2)) == list(range(15, 21))
    assert config.row_words == 4 * 3 * 2 and not config.input_fits
    assert derive(replace(TARGET, block_width=56)).blocks == 1
    assert derive(replace(TARGET, block_width=60)).blocks == 1


def test_valid_starts():
    assert start_check(TARGET) == 0
    assert start_check(SMALL) == 0
    assert start_check(replace(TARGET, in_channels=512, out_channels=512, width=20, height=4,
                               groups_per_pass=1)) == 0
    assert start_check(replace(TARGET, width=400, in_channels=1, block_width=8)) == 0
    assert start_check(replace(TARGET, out_pitch=3)) == 0
    assert start_check(replace(TARGET, in_channels=1, groups_per_pass=64)) == 0
    assert start_check(replace(TARGET, in_channels=128, groups_per_pass=4)) == 0


@pytest.mark.parametrize("code, change", [
    (0x01, dict(width=0)), (0x01, dict(height=0)), (0x01, dict(in_channels=0)),
    (0x01, dict(out_channels=0)),
    (0x02, dict(in_channels=513)), (0x02, dict(out_channels=513)),
    (0x03, dict(groups_per_pass=0)), (0x03, dict(groups_per_pass=9)),
    (0x03, dict(in_channels=512, groups_per_pass=2)), (0x03, dict(in_channels=7, groups_per_pass=65)),
    (0x04, dict(height=2, pad=0xC)), (0x04, dict(width=1, pad=0x4)),
    (0x05, dict(block_width=6)), (0x05, dict(block_width=1)),
    (0x06, dict(width=344, in_channels=1)), (0x06, dict(width=24, in_channels=512, groups_per_pass=1)),
    (0x07, dict(in_base=4)), (0x07, dict(in_pitch=3585)), (0x07, dict(out_base=2)),
    (0x07, dict(weight_base=1)), (0x07, dict(param_base=0x380004)),
])
def test_refusals(code, change):
    assert start_check(replace(TARGET, **change)) == code


def test_refusal_order():
    assert start_check(replace(TARGET, width=0, in_channels=600, in_base=4)) == 0x01
    assert start_check(replace(TARGET, in_channels=600, groups_per_pass=0)) == 0x02
    assert start_check(replace(TARGET, groups_per_pass=0, height=1, pad=0)) == 0x03
    assert start_check(replace(TARGET, height=1, pad=0, block_width=3)) == 0x04
    assert start_check(replace(TARGET, block_width=22, width=400, in_channels=512,
                               groups_per_pass=1)) == 0x05
    assert start_check(replace(TARGET, block_width=24, width=400, in_channels=512,
                               groups_per_pass=1)) == 0x06
    assert start_check(replace(TARGET, width=400, in_channels=1, in_base=4)) == 0x06
    assert start_check(replace(TARGET, in_base=4, input_resident=True)) == 0x07
    assert start_check(replace(TARGET, input_resident=True), busy=True) == 0x08
    assert start_check(TARGET, busy=True) == 0x09


def test_strip_boundary():
    assert start_check(replace(TARGET, width=340, in_channels=1)) == 0
    assert start_check(replace(TARGET, width=341, in_channels=1)) == 0x06


def test_residency():
    record = residency_after(SMALL, 0)
    assert record == Residency(input_key(SMALL), weights_key(SMALL)) and record.register == 3
    resident = replace(SMALL, input_resident=True, weights_resident=True, pad=0, out_base=0)
    assert start_check(resident, record) == 0
    assert start_check(resident, Residency()) == 0x08
    assert start_check(replace(resident, in_pitch=1800), record) == 0x08
    assert start_check(replace(resident, height=27), record) == 0x08
    assert start_check(replace(resident, weight_base=0x300008), record) == 0x08
    assert start_check(replace(resident, out_channels=7), record) == 0x08
    assert start_check(replace(resident, input_resident=False, in_base=0), record) == 0
    # the resident rows are in the single-block layout, so more blocks are refused
    assert start_check(replace(resident, block_width=8), record) == 0x08
    assert start_check(replace(resident, input_resident=False, block_width=8), record) == 0

    record = residency_after(TARGET, 0)
    assert record.input is None and record.weights is None and record.register == 0
    assert residency_after(SMALL, 0x0B) == Residency()


CORNER = replace(TARGET, width=4092, height=4092, in_channels=1, out_channels=512,
                 groups_per_pass=64, block_width=4, in_pitch=8192)


def test_config_fields_fit():
    for desc in [TARGET, SMALL, CORNER, replace(CORNER, block_width=0, width=340),
                 replace(CORNER, in_channels=512, out_channels=512, width=20, groups_per_pass=1),
                 replace(CORNER, in_channels=512, width=4092, block_width=16, groups_per_pass=1)]:
        assert start_check(desc) == 0
        assert derive(desc).overflowing_fields() == []


def test_size_limit():
    for width, height in ((4093, 8), (8, 4093), (4095, 4095)):
        assert start_check(replace(CORNER, width=width, height=height)) == 0x01
    assert start_check(replace(CORNER, width=4092, height=4092)) == 0


F23_SMALL = replace(SMALL, f23=True, groups_per_pass=2)


def test_f23_register_bit():
    values = dict((offset, value) for offset, value, _ in F23_SMALL.registers())
    assert values[0x060] == 1 << 18 | 2 << 8 | 0xF
    assert Descriptor.from_registers(values) == F23_SMALL
    values[0x060] &= ~(1 << 18)
    assert not Descriptor.from_registers(values).f23


def test_f23_layers_derived():
    config = derive(F23_SMALL)
    assert (config.tiles_x, config.tiles_y, config.groups, config.passes) == (14, 14, 2, 1)
    assert (config.records, config.group_lanes(0), config.group_lanes(1)) == (4, 3, 1)
    assert [config.lane_active(1, lane) for lane in range(3)] == [True, False, False]
    assert list(config.lane_outputs(0, 2)) == [4, 5] and list(config.lane_outputs(1, 0)) == [6, 7]
    assert config.tiles_x * config.tiles_y * config.groups * 64 == 25_088
    config = derive(replace(TARGET, f23=True))
    assert (config.groups, config.passes, config.tiles_x) == (11, 2, 28)
    assert config.tiles_x * config.tiles_y * config.groups * 64 == 551_936
    config = derive(replace(TARGET, f23=True, out_channels=7, groups_per_pass=1))
    assert (config.records, config.group_lanes(1), list(config.lane_outputs(1, 0))) == (4, 1, [6])
    seven = replace(TARGET, width=7, height=7, in_channels=128, out_channels=128, groups_per_pass=4)
    assert derive(seven).tiles_x * derive(seven).tiles_y * derive(seven).groups * 128 == 22_016
    config = derive(replace(seven, f23=True))
    assert config.tiles_x * config.tiles_y * config.groups * 128 == 45_056


def test_f23_column_blocks_derived():
    config = derive(replace(TARGET, width=21, height=7, block_width=8, f23=True))
    assert (config.out_width, config.blocks, config.block_tiles, config.tiles_x) == (21, 3, 4, 11)
    assert [list(config.block_tile_columns(b)) for b in range(3)][2] == [8, 9, 10]
    assert list(config.block_columns(2)) == [16, 17, 18, 19, 20]
    assert list(config.block_input_columns(0)) == list(range(0, 9))
    assert list(config.block_input_columns(1)) == list(range(7, 17))
    assert list(config.block_input_columns(2)) == list(range(15, 21))
    assert config.row_words == derive(replace(TARGET, width=21, height=7, block_width=8)).row_words


def test_f23_strip_boundary():
    # four row slots run in F(2,3) only, three in neither
    four = replace(TARGET, width=412, in_channels=1)
    assert derive(four).row_slots == 4
    assert start_check(four) == 0x06 and start_check(replace(four, f23=True)) == 0
    five = replace(TARGET, width=344, in_channels=1)
    assert derive(five).row_slots == 5
    assert start_check(five) == 0x06 and start_check(replace(five, f23=True)) == 0
    three = replace(TARGET, width=513, in_channels=1, f23=True)
    assert derive(three).row_slots == 3 and start_check(three) == 0x06
    assert start_check(replace(TARGET, width=412, in_channels=1, f23=True, in_base=4)) == 0x07


def test_f23_groups_check_is_the_slot_count():
    assert start_check(replace(TARGET, in_channels=128, groups_per_pass=4, f23=True)) == 0
    assert start_check(replace(TARGET, in_channels=128, groups_per_pass=5, f23=True)) == 0x03


def test_f23_residency():
    record = residency_after(F23_SMALL, 0)
    assert record.register == 3 and record.weights == weights_key(F23_SMALL)
    resident = replace(F23_SMALL, input_resident=True, weights_resident=True, out_base=0)
    assert start_check(resident, record) == 0
    assert start_check(replace(resident, f23=False, groups_per_pass=3), record) == 0x08
    assert start_check(replace(resident, f23=False, groups_per_pass=3, weights_resident=False), record) == 0

    # the weights record of an F(4,3) layer refuses an F(2,3) start, its input record does not
    record = residency_after(SMALL, 0)
    assert start_check(replace(resident, weights_resident=False), record) == 0
    assert start_check(resident, record) == 0x08

    # the weights are held when the groups of the layer's own mode fit the slots
    wide = replace(TARGET, width=28, height=28, in_channels=128, out_channels=24, groups_per_pass=4)
    assert derive(wide).groups == 8 and residency_after(wide, 0).weights is None
    assert derive(replace(wide, f23=True)).groups == 4
    assert residency_after(replace(wide, f23=True), 0).weights is not None


def test_f23_config_fields_fit():
    for desc in [F23_SMALL, replace(CORNER, f23=True, block_width=0, width=412, height=20),
                 replace(CORNER, f23=True, in_channels=512, out_channels=512, width=20, height=2046,
                         groups_per_pass=1),
                 replace(CORNER, f23=True, block_width=508, width=2046, height=1024)]:
        assert start_check(desc) == 0
        assert derive(desc).overflowing_fields() == [], desc


@pytest.mark.parametrize("change", [dict(), dict(width=8, in_pitch=16, block_width=0),
                                    dict(height=8, in_channels=512, block_width=16, groups_per_pass=1)])
def test_f23_refuses_maps_beyond_the_tile_fields(change):
    desc = replace(CORNER, f23=True, **change)
    assert start_check(desc) == ERROR_SIZE
    widest = replace(desc, width=min(desc.width, 2046), height=min(desc.height, 2046))
    assert start_check(widest) == 0
    assert derive(widest).overflowing_fields() == [], widest
