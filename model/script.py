import argparse
import os
import sys

import numpy as np

from .counters import shape_counters
from .descriptor import (ERROR_NONE, REG_CONTROL, REG_LIMITER, REG_RESIDENCY, REG_SCRATCH,
                         REG_TRACE_STATUS, Descriptor, Residency, derive, residency_after, start_check)
from .engine import TAP_NAMES, run_layer
from .memory import RECORD_BYTES, even, read_hex, unpack_feature_map, unpack_params, unpack_weights

SDRAM_BYTES = 64 << 20

# design figure of the 7x7 layer of 128 to 128 channels: F(2,3) cycles over F(4,3) cycles
MODE_CYCLE_RATIO = 0.60

# limits of the specification's Target layer 1 and Target layer 2
LAYER1_CYCLE_LIMIT = 380_000
LAYER2_BUSY_FLOOR = 0.80

# command, argument kinds: f file, n number
COMMANDS = {
    "memory": "fn",
    "fill": "nnn",
    "register": "nn",
    "limiter": "n",
    "taps": "f",
    "start": "",
    "wait": "n",
    "status": "n",
    "counter": "nn",
    "check": "fnnn",
    "record": "nf",
    "counters": "",
    "rate": "n",
    "read": "nn",
}


class ScriptError(Exception):
    pass


def parse_number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def parse(path):
    commands = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name, arguments = words[0], words[1:]
            kinds = COMMANDS.get(name)
            if kinds is None or len(arguments) != len(kinds):
                raise ScriptError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [parse_number(a) if k == "n" else a for a, k in zip(arguments, kinds)]
            except ValueError as error:
                raise ScriptError(f"{path}:{number}: {error}") from None
            commands.append((number, name, values))
    return commands


class Replay:
    def __init__(self, directory):
        self.directory = directory
        self.sdram = bytearray(SDRAM_BYTES)
        self.registers = {}
        self.residency = Residency()
        self.resident_input = None
        self.resident_weights = None
        self.taps = None
        self.code = None
        self.config = None
        self.started = False
        self.layers = 0

    def path(self, name):
        return os.path.join(self.directory, name)

    def run(self, script="case.txt"):
        for number, name, values in parse(self.path(script)):
            try:
                getattr(self, "do_" + name)(*values)
            except ScriptError as error:
                raise ScriptError(f"{self.path(script)}:{number}: {error}") from None

    def do_memory(self, name, address):
        image = read_hex(self.path(name))
        if address % 8 or address + len(image) > SDRAM_BYTES:
            raise ScriptError(f"image {name} at 0x{address:x} is outside the SDRAM")
        self.sdram[address:address + len(image)] = image

    def do_fill(self, address, size, value):
        if address % 8 or size % 8 or not 0 <= value < 256:
            raise ScriptError("fill not in whole words")
        self.sdram[address:address + size] = bytes([value]) * size

    def do_register(self, offset, value):
        self.registers[offset] = value

    def do_limiter(self, value):
        self.registers[REG_LIMITER] = value

    def do_taps(self, prefix):
        self.taps = prefix

    def do_start(self):
        try:
            desc = Descriptor.from_registers(self.registers)
        except KeyError as error:
            raise ScriptError(f"descriptor register {error} never written") from None
        self.code = start_check(desc, self.residency)
        self.started = True
        cleared = self.registers.pop(REG_CONTROL, None) == 0x8
        self.first_record = None
        if self.code != ERROR_NONE:
            self.residency = Residency()
            return
        self.config = config = derive(desc)
        if cleared:
            self.first_record = config.passes << 24 | config.groups << 16 | (config.blocks & 0xFF) << 8 | 0x01
        self.layers += 1
        c_in, c_out = desc.in_channels, desc.out_channels

        # resident data as loaded by the layer that set the record
        if desc.input_resident:
            image = self.resident_input
        else:
            rows = self.sdram[desc.in_base:desc.in_base + desc.height * desc.in_pitch]
            image = unpack_feature_map(bytes(rows), c_in, desc.height, desc.width, desc.in_pitch)
        if desc.weights_resident:
            vprime, params = self.resident_weights
        else:
            size = RECORD_BYTES * c_in * config.records
            vprime = unpack_weights(bytes(self.sdram[desc.weight_base:desc.weight_base + size]),
                                    c_in, config.records)
            params = unpack_params(bytes(self.sdram[desc.param_base:desc.param_base + 8 * c_out]),
                                   c_out)
        result = run_layer(desc, image, vprime, params, loads_weights=not desc.weights_resident,
                           with_taps=self.taps is not None)

        pixel_bytes = even(c_out)
        values = (np.transpose(result.output, (1, 2, 0)) & 0xFF).astype(np.uint8)
        for y in range(config.out_height):
            for x in range(config.out_width):
                address = desc.out_base + y * desc.out_pitch + x * pixel_bytes
                self.sdram[address:address + c_out] = values[y, x].tobytes()

        if self.taps is not None:
            for name in TAP_NAMES:
                with open(self.path(f"{self.taps}_{name}.txt")) as file:
                    lines = file.read().splitlines()
                if lines != result.taps[name]:
                    raise ScriptError(f"tap file {self.taps}_{name}.txt differs from the model")
            self.taps = None
        self.residency = residency_after(desc, ERROR_NONE)
        self.resident_input = image
        self.resident_weights = vprime, params

    def do_wait(self, cycles):
        if not self.started or cycles <= 0:
            raise ScriptError("wait without a start")

    def do_status(self, code):
        if code != self.code:
            raise ScriptError(f"status 0x{code:02x}, model gives 0x{self.code:02x}")

    def do_counter(self, index, value):
        expected = shape_counters(self.config).get(index) if self.code == ERROR_NONE else None
        if expected is None:
            raise ScriptError(f"counter {index} is not fixed by the layer shape")
        if expected != value:
            raise ScriptError(f"counter {index} is {value}, model gives {expected}")

    def do_record(self, offset, name):
        # a value for the run record, not predicted here
        if not 0x100 <= offset < 0x100 + 4 * 13 or offset % 4:
            raise ScriptError(f"record of 0x{offset:x} is not a counter")

    def do_counters(self):
        # judged after the run from the bridge record, by the schedule model
        if not self.started:
            raise ScriptError("counters without a start")

    def do_rate(self, channel):
        # judged after the run from the bridge record
        if not self.started or channel not in (0, 1, 2):
            raise ScriptError("rate without a start or with no engine channel")

    def do_read(self, offset, value):
        # registers the model knows while idle; after a trace clear, record 0 is the next layer's start
        known = {REG_RESIDENCY: self.residency.register, REG_SCRATCH: self.registers.get(REG_SCRATCH, 0),
                 REG_TRACE_STATUS: 0 if self.registers.get(REG_CONTROL) == 0x8 else None, 0x01C: 0,
                 0x2004: getattr(self, "first_record", None)}
        if known.get(offset) is None:
            raise ScriptError(f"read of 0x{offset:03x} is not predicted")
        if known[offset] != value:
            raise ScriptError(f"read of 0x{offset:03x} gives 0x{value:x}, model gives 0x{known[offset]:x}")

    def do_check(self, name, address, pitch, pixel_bytes):
        image = read_hex(self.path(name))
        actual = bytes(self.sdram[address:address + len(image)])
        if actual != image:
            offset = next(i for i in range(len(image)) if image[i] != actual[i])
            y, x = divmod(offset, pitch)
            x, channel = divmod(x, pixel_bytes)
            raise ScriptError(f"{name}: byte {offset} (tile {y // 4}, {x // 4}, channel "
                              f"{channel}) is 0x{actual[offset]:02x}, expected 0x{image[offset]:02x}")


def cycle_ratio(log):
    # the run records CYCLES of the F(4,3) layer, then of the F(2,3) layer
    cycles = [int(line.split()[2]) for line in log.splitlines()
              if line.split()[:2] == ["record", "CYCLES"] and len(line.split()) == 3]
    if len(cycles) != 2 or not cycles[0]:
        raise ScriptError(f"expected CYCLES of two layers, the run recorded {cycles}")
    return cycles[1] / cycles[0], cycles


def check_cycle_ratio(path):
    try:
        with open(path) as file:
            ratio, cycles = cycle_ratio(file.read())
    except (OSError, ScriptError) as error:
        print(f"{path}: {error}")
        return False
    verdict = "met" if ratio <= MODE_CYCLE_RATIO else "missed"
    print(f"{path}: F(2,3) {cycles[1]} cycles against F(4,3) {cycles[0]}, ratio {ratio:.3f}, "
          f"bar {MODE_CYCLE_RATIO:.2f} {verdict}")
    return ratio <= MODE_CYCLE_RATIO


def recorded(log, name):
    lines = [line.split() for line in log.splitlines()]
    values = [words[2] for words in lines if len(words) == 3 and words[:2] == ["record", name]]
    try:
        return [int(value) for value in values]
    except ValueError:
        raise ScriptError(f"record {name} is not a number: {values}") from None


def read_log(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise ScriptError(error) from None


def check_layer_cycles(path):
    try:
        cycles = recorded(read_log(path), "CYCLES")
        if len(cycles) != 1:
            raise ScriptError(f"expected CYCLES of one layer, the run recorded {cycles}")
    except ScriptError as error:
        print(f"{path}: {error}")
        return False
    met = cycles[0] <= LAYER1_CYCLE_LIMIT
    print(f"{path}: 56x56 layer {cycles[0]} cycles, limit {LAYER1_CYCLE_LIMIT} {'met' if met else 'missed'}")
    return met


def multiplier_busy(log):
    # the second layer runs with its input and weights resident
    names = ["CYCLES", "LANE0_BUSY", "LANE1_BUSY", "LANE2_BUSY"]
    counts = {name: recorded(log, name) for name in names}
    if any(len(values) != 2 for values in counts.values()) or not counts["CYCLES"][1]:
        raise ScriptError(f"expected {', '.join(names)} of two layers, the run recorded {counts}")
    cycles = counts["CYCLES"][1]
    lanes = [counts[name][1] for name in names[1:]]
    return 36 * sum(lanes) / (108 * cycles), cycles, lanes


def check_multiplier_busy(path):
    try:
        busy, cycles, lanes = multiplier_busy(read_log(path))
    except ScriptError as error:
        print(f"{path}: {error}")
        return False
    met = busy >= LAYER2_BUSY_FLOOR
    print(f"{path}: resident 28x28 layer multipliers {100 * busy:.2f} % busy (lanes {lanes[0]}, "
          f"{lanes[1]} and {lanes[2]} in {cycles} cycles), floor {100 * LAYER2_BUSY_FLOOR:g} % "
          f"{'met' if met else 'missed'}")
    return met


def main():
    parser = argparse.ArgumentParser(description="Replay case scripts on the model.")
    parser.add_argument("cases", nargs="*", help="case folders")
    parser.add_argument("--layer-cycles", metavar="LOG",
                        help="testbench log of the 56x56 layer, judged against its cycle limit")
    parser.add_argument("--multiplier-busy", metavar="LOG",
                        help="testbench log of the 28x28 layer run again resident, judged against "
                             "its busy floor")
    parser.add_argument("--cycle-ratio", metavar="LOG",
                        help="testbench log of the 7x7 layer in both modes, judged against its bar")
    args = parser.parse_args()
    checks = [(check, path) for check, path in [(check_layer_cycles, args.layer_cycles),
                                                (check_multiplier_busy, args.multiplier_busy),
                                                (check_cycle_ratio, args.cycle_ratio)] if path]
    if checks:
        results = [check(path) for check, path in checks]
        sys.exit(0 if all(results) and not args.cases else 1)

    failed = 0
    for directory in args.cases:
        try:
            replay = Replay(directory)
            replay.run()
            print(f"{directory}: {replay.layers} layers pass")
        except (ScriptError, OSError) as error:
            print(f"{directory}: {error}")
            failed += 1
    sys.exit(1 if failed or not args.cases else 0)


if __name__ == "__main__":
    main()
