#!/usr/bin/env python3
"""Run the bench models against each other and against planted faults."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path


def hex_words(data):
    return "".join(data[i:i + 8][::-1].hex() + "\n" for i in range(0, len(data), 8))


def tap_line(fields, values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (index * bits)
    digits = (len(values) * bits + 3) // 4
    return " ".join(str(f) for f in fields) + " " + format(word, "0%dx" % digits) + "\n"


def write_case(folder):
    rng = random.Random(7)
    folder.mkdir(parents=True, exist_ok=True)

    # image with many escape bytes
    image = bytes(rng.choice([0xA5, 0x00, 0x01, rng.randrange(256)]) for _ in range(8 * 700))
    (folder / "image.hex").write_text(hex_words(image))
    (folder / "filled.hex").write_text(hex_words(bytes([0xA5]) * 4096))

    taps = {"u": [], "v": [], "y": [], "s": [], "q": [], "o": []}
    for channel in range(2):
        taps["u"].append(tap_line([0, 0, 0, 0, channel], [rng.randrange(-12800, 12801) for _ in range(36)], 16))
    for lane in range(3):
        for channel in range(2):
            taps["v"].append(tap_line([0, channel, lane], [rng.randrange(-73728, 73729) for _ in range(36)], 18))
    for lane in range(3):
        fields = [0, 0, 0, 0, 0, lane]
        taps["y"].append(tap_line(fields, [rng.randrange(-2**39, 2**39) for _ in range(36)], 40))
        taps["s"].append(tap_line(fields, [rng.randrange(-2**39, 2**39) for _ in range(16)], 40))
        taps["q"].append(tap_line(fields, [rng.randrange(-2**31, 2**31) for _ in range(16)], 32))
        taps["o"].append(tap_line(fields, [rng.randrange(-128, 128) for _ in range(16)], 8))
    for kind, lines in taps.items():
        (folder / ("small_%s.txt" % kind)).write_text("".join(lines))

    # an F(2,3) layer: output lines of 8 elements, element 4h + 2y + x
    taps = {"u": [], "v": [], "y": [], "s": [], "q": [], "o": []}
    for channel in range(2):
        taps["u"].append(tap_line([0, 0, 0, 0, channel], [rng.randrange(-8192, 8193) for _ in range(36)], 16))
    for lane in range(3):
        taps["v"].append(tap_line([0, 0, lane], [rng.randrange(-73728, 73729) for _ in range(36)], 18))
    for lane in range(3):
        fields = [0, 0, 0, 0, 0, lane]
        taps["y"].append(tap_line(fields, [rng.randrange(-2**39, 2**39) for _ in range(36)], 40))
        taps["s"].append(tap_line(fields, [rng.randrange(-2**39, 2**39) for _ in range(8)], 40))
        taps["q"].append(tap_line(fields, [rng.randrange(-2**31, 2**31) for _ in range(8)], 32))
        taps["o"].append(tap_line(fields, [rng.randrange(-128, 128) for _ in range(8)], 8))
    for kind, lines in taps.items():
        (folder / ("f23_%s.txt" % kind)).write_text("".join(lines))

    (folder / "case.txt").write_text("""\
# bench self-check through the emulated device
pauses 16
read 0x000 0x41544E31
register 0x004 0xA5A5005A
read 0x004 0xA5A5005A
fill 0x1000 4096 0xA5
memory image.hex 0x2000
check image.hex 0x2000 64 4
check filled.hex 0x1000 64 8
taps small
limiter 0x20
read 0x010 0x20
start
wait 100000
status 0
counter 3 1003
unplug 2000
session
read 0x004 0xA5A5005A
unplug 3000 4
register 0x004 0x11111111
session
pause 20000
read 0x000 0x41544E31
register 0x060 0x00040000
read 0x060 0x00040000
taps f23
start
wait 100000
status 0
register 0x060 0x00000000
chunk 100
check image.hex 0x2000 64 4
""")


# planted faults: plusarg, pattern that must appear in the log, and a log name
# where one plusarg is checked twice
FAULTS = [
    ("+device_fault=response", r"response byte 0x80, expected 0x81"),
    ("+device_fault=data", r"check image\.hex MISMATCH at 0x0000200d: tile \(0, 0\) pixel \(0, 3\) channel 1"),
    ("+device_fault=oe", r"RD# low but OE# not low since the edge before"),
    ("+device_fault=contention", r"D driven by the chip and the device"),
    ("+device_fault=escape", r"usb ERROR"),
    ("+device_fault=status", r"status 0: read 0x"),
    ("+device_fault=done", r"done not set within 100000 core cycles"),
    ("+tap_fault=value", r"tap y lane 2 MISMATCH at pass 0 block 0 tile row 0 column 0 group 0 lane 2: 1 of 36"),
    ("+tap_fault=drop", r"tap q lane 1 ERROR: 1 events missing"),
    ("+tap_fault=extra", r"tap o lane 0 ERROR: extra event 2"),
    ("+tap_fault=label", r"tap u even MISMATCH at pass 0 block 0 tile row 0 column 0 channel 0: 0 of 36 elements differ, tap channel 2"),
    ("+tap_fault=s_upper", r"tap s lane 1 MISMATCH at pass 0 block 0 tile row 0 column 0 group 0 lane 1: 1 of 16 "
     r"elements differ\n    \(3,0\) got"),
    ("+tap_fault=f23_s_first", r"tap s lane 0 MISMATCH at pass 0 block 0 tile row 0 column 0 group 0 lane 0: 1 of 8 "
     r"elements differ \(F\(2,3\)\)\n    half 0 \(0,0\) got"),
    ("+tap_fault=f23_q_half", r"tap q lane 1 MISMATCH at pass 0 block 0 tile row 0 column 0 group 0 lane 1: 1 of 8 "
     r"elements differ \(F\(2,3\)\)\n    half 1 \(0,0\) got"),
    ("+tap_fault=f23_o_last", r"tap o lane 2 MISMATCH at pass 0 block 0 tile row 0 column 0 group 0 lane 2: 1 of 8 "
     r"elements differ \(F\(2,3\)\)\n    half 1 \(1,1\) got"),
    ("+device_fault=mode", r"tap ERROR: the layer started in F\(4,3\), the script started it in F\(2,3\)"),
    ("+device_fault=data", r"check image\.hex MISMATCH at 0x0000200d: tile \(0, 1\) pixel \(0, 3\) channel 1",
     "data_f23"),
]


def run(binary, arguments, timeout):
    result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True, timeout=timeout)
    return result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    binary = Path(args.binary).resolve()
    work = Path(args.work).resolve()
    case = work / "case"
    write_case(case)
    replay = "+replay=%s,%s" % (case / "small", case / "f23")
    failures = 0

    def report(name, ok, log, log_name):
        nonlocal failures
        (work / log_name).write_text(log)
        print("%-40s %s" % (name, "ok" if ok else "WRONG (see %s)" % (work / log_name)))
        if not ok:
            failures += 1

    for variant in ["", "powerup", "init"]:
        arguments = ["+test=sdram"] + (["+sdram_variant=" + variant] if variant else [])
        log = run(binary, arguments, 120)
        name = "sdram rules" + (" " + variant if variant else "")
        report(name, "CASE PASS" in log and "selftest ERROR" not in log, log, "sdram_%s.log" % (variant or "all"))

    log = run(binary, ["+test=case", "+case=%s" % case, replay], 300)
    report("case clean", "CASE PASS" in log, log, "case_clean.log")

    for plusarg, pattern, *name in FAULTS:
        log = run(binary, ["+test=case", "+case=%s" % case, replay, plusarg], 300)
        caught = "CASE FAIL" in log and re.search(pattern, log) is not None
        label = name[0] if name else plusarg.split("=")[1]
        report("case with " + plusarg.lstrip("+") + (" (%s)" % label if name else ""), caught, log,
               "case_%s.log" % label)

    print("%d passed, %d failed" % (3 + 1 + len(FAULTS) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
