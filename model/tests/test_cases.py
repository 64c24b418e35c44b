import filecmp
import os
import shutil
import subprocess
import sys

import pytest

from model.counters import shape_counters
from model.descriptor import Descriptor, derive
from model.script import (Replay, ScriptError, check_cycle_ratio, check_layer_cycles, check_multiplier_busy,
                          parse)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMMITTED = os.path.join(ROOT, "tests", "cases")


def generate(directory):
    subprocess.run([sys.executable, "-m", "model.generate_cases", str(directory)], cwd=ROOT,
                   check=True, capture_output=True)


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    generate(directory)
    return directory


def case_names(directory):
    return sorted(entry for entry in os.listdir(directory)
                  if os.path.exists(os.path.join(directory, entry, "case.txt")))


def same_tree(first, second):
    comparison = filecmp.dircmp(first, second)
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, comparison.common_files, shallow=False)
    return not mismatch and not errors and all(
        same_tree(os.path.join(first, d), os.path.join(second, d)) for d in comparison.common_dirs)


def test_every_case_replays(cases):
    names = case_names(cases)
    assert len(names) >= 20
    for name in names:
        Replay(os.path.join(cases, name)).run()


def test_generation_is_repeatable(cases, tmp_path):
    generate(tmp_path)
    assert same_tree(cases, tmp_path)


def test_committed_cases_are_current(cases):
    assert os.path.exists(os.path.join(COMMITTED, "README.md")), "tests/cases not generated"
    assert same_tree(cases, COMMITTED), "tests/cases differs from the generator, run make model-cases"


def test_short_case_budget(cases):
    images = 0
    for name in case_names(cases):
        folder = os.path.join(cases, name)
        images += sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder)
                      if f.endswith(".hex"))
    assert images < 5 << 18


def test_scripts_cover_the_plan(cases):
    names = case_names(cases)
    for code in range(1, 8):
        assert any(name.startswith(f"refused_{code:02x}") for name in names)
    commands = {name: parse(os.path.join(cases, name, "case.txt")) for name in names}
    statuses = {values[0] for script in commands.values() for _, command, values in script
                if command == "status"}
    assert statuses == set(range(0, 9))
    limiters = {values[0] for script in commands.values() for _, command, values in script
                if command == "limiter"}
    assert {0x00, 0x01, 0x50} <= limiters
    resident = commands["resident_sequence"]
    assert ("counter", [7, 0]) in [(command, values) for _, command, values in resident]


def mutate(cases, tmp_path, name, change):
    folder = tmp_path / name
    shutil.copytree(os.path.join(cases, name), folder)
    change(folder)
    return Replay(str(folder))


def replace_line(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_replay_catches_a_wrong_output_byte(cases, tmp_path):
    def change(folder):
        path = folder / "layer0_output.hex"
        lines = path.read_text().splitlines()
        lines[1] = f"{int(lines[1], 16) ^ 0x100:016x}"
        path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ScriptError, match="tile"):
        mutate(cases, tmp_path, "odd_5x7", change).run()


def test_replay_catches_a_wrong_tap(cases, tmp_path):
    def change(folder):
        path = folder / "layer0_y.txt"
        lines = path.read_text().splitlines()
        lines[-1] = lines[-1][:-1] + ("1" if lines[-1][-1] != "1" else "2")
        path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ScriptError, match="layer0_y"):
        mutate(cases, tmp_path, "odd_5x7", change).run()


def test_replay_catches_a_wrong_counter(cases, tmp_path):
    def change(folder):
        replace_line(folder / "case.txt", "counter 6 4 ", "counter 6 5 ")
    with pytest.raises(ScriptError, match="counter 6"):
        mutate(cases, tmp_path, "odd_5x7", change).run()


def test_replay_catches_a_wrong_status(cases, tmp_path):
    def change(folder):
        replace_line(folder / "case.txt", "status 0x05", "status 0x06")
    with pytest.raises(ScriptError, match="status"):
        mutate(cases, tmp_path, "refused_05_block", change).run()


def test_replay_catches_a_missing_register(cases, tmp_path):
    def change(folder):
        path = folder / "case.txt"
        path.write_text("".join(line for line in path.read_text().splitlines(True)
                                if "# BLOCK" not in line))
    with pytest.raises(ScriptError, match="never written"):
        mutate(cases, tmp_path, "odd_5x7", change).run()


def layer_descriptors(script):
    # descriptor at every start of a parsed script, with the status line that follows it
    registers, layers, started = {}, [], None
    for _, command, values in script:
        if command == "register":
            registers[values[0]] = values[1]
        elif command == "start":
            started = Descriptor.from_registers(registers)
        elif command == "status" and started is not None:
            layers.append((started, values[0]))
            started = None
    return layers


def test_f23_scripts_cover_the_plan(cases):
    names = [name for name in case_names(cases) if name.startswith("f23_")]
    scripts = {name: parse(os.path.join(cases, name, "case.txt")) for name in names}
    layers = {name: layer_descriptors(script) for name, script in scripts.items()}
    run = [(desc, derive(desc)) for entries in layers.values() for desc, code in entries
           if code == 0 and desc.f23]

    # sizes, padding, channels, blocks, passes and residency
    shapes = {(desc.height, desc.width) for desc, _ in run}
    assert {(5, 7), (7, 7), (9, 13)} <= shapes
    assert {0x1, 0x2, 0x4, 0x8, 0xF} <= {desc.pad for desc, _ in run}
    assert any(config.out_height % 2 and config.out_width % 2 for _, config in run)
    channels = {(desc.in_channels, desc.out_channels) for desc, _ in run}
    assert {(37, 7), (3, 1), (64, 13)} <= channels
    assert any(config.blocks > 1 for _, config in run)
    assert any(config.passes > 2 for _, config in run)
    assert any(desc.input_resident and not desc.weights_resident for desc, _ in run)
    assert any(desc.weights_resident and not desc.input_resident for desc, _ in run)
    assert any(desc.input_resident and desc.weights_resident for desc, _ in run)
    assert any(config.row_slots == 4 and not config.input_fits for _, config in run)

    # a lane with one channel, and a half without one
    assert any(desc.out_channels % 2 for desc, _ in run)

    limiters = {values[0] for script in scripts.values() for _, command, values in script
                if command == "limiter"}
    assert {0x00, 0x01} <= limiters

    modes = [(desc.f23, desc.input_resident, code) for desc, code in layers["f23_mode_sequence"]]
    assert modes[:3] == [(False, False, 0), (True, True, 0), (False, True, 0)]
    refusals = [(desc, code) for entries in layers.values() for desc, code in entries if code]
    assert any(code == 0x06 and not desc.f23 for desc, code in refusals)
    assert any(code == 0x06 and desc.f23 for desc, code in refusals)
    assert any(code == 0x08 and desc.f23 and desc.weights_resident for desc, code in refusals)
    assert any(code == 0x08 and not desc.f23 and desc.weights_resident for desc, code in refusals)


def test_replay_catches_a_wrong_f23_tap(cases, tmp_path):
    # the last element of an _s line, the second half's lower right pixel
    def change(folder):
        path = folder / "layer0_s.txt"
        lines = path.read_text().splitlines()
        words = lines[3].split()
        words[-1] = f"{int(words[-1], 16) ^ 1 << 300:080x}"
        lines[3] = " ".join(words)
        path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ScriptError, match="layer0_s"):
        mutate(cases, tmp_path, "f23_odd_5x7", change).run()


def test_replay_catches_a_wrong_f23_output_byte(cases, tmp_path):
    def change(folder):
        path = folder / "layer0_output.hex"
        lines = path.read_text().splitlines()
        lines[2] = f"{int(lines[2], 16) ^ 0x10000:016x}"
        path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ScriptError, match="tile"):
        mutate(cases, tmp_path, "f23_odd_7x7", change).run()


def test_replay_catches_a_mode_bit(cases, tmp_path):
    def change(folder):
        replace_line(folder / "case.txt", "register 0x060 0x0004010f", "register 0x060 0x0000010f")
    with pytest.raises(ScriptError):
        mutate(cases, tmp_path, "f23_odd_5x7", change).run()


@pytest.mark.parametrize("first, second, passed", [(265_000, 133_000, True), (100_000, 60_000, True),
                                                   (100_000, 60_001, False), (100_000, 90_000, False)])
def test_cycle_ratio_bar(tmp_path, first, second, passed):
    log = tmp_path / "log.txt"
    log.write_text(f"record CYCLES {first}\nrecord LANE0_BUSY 5\nrecord CYCLES {second}\nCASE PASS\n")
    assert check_cycle_ratio(str(log)) is passed


@pytest.mark.parametrize("text", ["record CYCLES 100\nCASE PASS\n", "record CYCLES 0\nrecord CYCLES 0\n", ""])
def test_cycle_ratio_needs_both_layers(tmp_path, text):
    log = tmp_path / "log.txt"
    log.write_text(text)
    assert check_cycle_ratio(str(log)) is False
    assert check_cycle_ratio(str(tmp_path / "missing.txt")) is False


@pytest.mark.parametrize("cycles, passed", [(344_808, True), (380_000, True), (380_001, False),
                                            (1_400_000, False)])
def test_layer_cycle_limit(tmp_path, cycles, passed):
    log = tmp_path / "log.txt"
    log.write_text(f"record CYCLES {cycles}\nrecord LANE0_BUSY 5\nCASE PASS\n")
    assert check_layer_cycles(str(log)) is passed


@pytest.mark.parametrize("text", ["CASE PASS\n", "record CYCLES 100\nrecord CYCLES 100\n",
                                  "record CYCLES x\n"])
def test_layer_cycle_limit_needs_one_layer(tmp_path, text):
    log = tmp_path / "log.txt"
    log.write_text(text)
    assert check_layer_cycles(str(log)) is False
    assert check_layer_cycles(str(tmp_path / "missing.txt")) is False


def resident_log(cycles, lanes, first=(20_000, 9408, 9408, 6272)):
    lines = []
    for values in (first, (cycles, *lanes)):
        lines += [f"record {name} {value}" for name, value in
                  zip(["CYCLES", "LANE0_BUSY", "LANE1_BUSY", "LANE2_BUSY"], values)]
    return "\n".join(lines + ["CASE PASS", ""])


# the second layer alone is judged, and 25,088 busy lane cycles reach 80 % at 10,453.3 cycles
@pytest.mark.parametrize("cycles, lanes, passed", [(9_659, (9408, 9408, 6272), True),
                                                   (10_453, (9408, 9408, 6272), True),
                                                   (10_454, (9408, 9408, 6272), False),
                                                   (10_000, (8000, 8000, 8000), True),
                                                   (9_659, (1882, 1882, 1254), False)])
def test_multiplier_busy_floor(tmp_path, cycles, lanes, passed):
    log = tmp_path / "log.txt"
    log.write_text(resident_log(cycles, lanes))
    assert check_multiplier_busy(str(log)) is passed


def test_multiplier_busy_needs_the_resident_layer(tmp_path):
    log = tmp_path / "log.txt"
    complete = resident_log(9_659, (9408, 9408, 6272))
    for text in [complete.replace("record LANE2_BUSY 6272\n", "", 1), "\n".join(complete.splitlines()[:4]),
                 resident_log(0, (9408, 9408, 6272)), ""]:
        log.write_text(text)
        assert check_multiplier_busy(str(log)) is False
    assert check_multiplier_busy(str(tmp_path / "missing.txt")) is False


def f23_lane_counts(config):
    counts = {}
    for lane in range(3):
        groups = sum(1 for group in range(config.groups) if config.lane_active(group, lane))
        counts[1 + lane] = config.tiles_x * config.tiles_y * config.desc.in_channels * groups
    return counts


def test_f23_lane_counters_follow_the_lane_rule(cases):
    for name in case_names(cases):
        for desc, code in layer_descriptors(parse(os.path.join(cases, name, "case.txt"))):
            if code == 0 and desc.f23:
                config = derive(desc)
                counters = shape_counters(config)
                assert {index: counters[index] for index in (1, 2, 3)} == f23_lane_counts(config), name
