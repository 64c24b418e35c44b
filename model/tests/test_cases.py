import filecmp
import os
import shutil
import subprocess
import sys

import pytest

from model.script import Replay, ScriptError, parse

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
    assert images < 1 << 20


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
