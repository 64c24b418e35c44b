#!/usr/bin/env python3
"""Require the counter comparison to catch a copy of the RTL that counts weight-slot waits as limiter stalls,
and copies of the schedule model that mistime an abort or a counter clear."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the stall vector is {limiter, row, output, tile, weight, bank}
COUNTED = "{stall, tile_finished, transform_busy, lane_busy, 1'b1}"
PLANTED = "{stall[5] | stall[1], stall[4:2], 1'b0, stall[0], tile_finished, transform_busy, lane_busy, 1'b1}"

# model faults: the abort reaches the units a cycle late, the clear drops one cycle too many
MODEL_FAULTS = [
    ("abort", "(t - 2) in timeline.aborts", "(t - 3) in timeline.aborts"),
    ("clear", "[clear + 1 for clear in clears]", "[clear + 2 for clear in clears]"),
]


def mismatches(build, cases):
    lines = []
    for case in cases:
        log = build / "tb" / "runs" / "fpga" / Path(case).name / "log.txt"
        if log.exists():
            lines += [line for line in log.read_text().splitlines() if line.startswith("COUNTER MISMATCH")]
    return lines


def model_faults(build, bench, cases):
    """Runs the cases with the project's model and with each faulty copy; returns the failures."""
    failures = []
    for name, text, planted in [("none", None, None)] + MODEL_FAULTS:
        copy = build / ("model-" + name)
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "model", copy / "model", ignore=shutil.ignore_patterns("__pycache__", "tests"))
        (copy / "tb").mkdir()
        shutil.copy(ROOT / "tb" / "run_cases.py", copy / "tb" / "run_cases.py")
        (copy / "tb" / "fpga").mkdir()
        (copy / "tb" / "fpga" / "tb_top").symlink_to(bench)
        if text is not None:
            target = copy / "model" / "schedule.py"
            source = target.read_text()
            if source.count(text) != 1:
                failures.append("the %s fault cannot be planted, its line is not in %s" % (name, target))
                continue
            target.write_text(source.replace(text, planted))
        result = subprocess.run([sys.executable, str(copy / "tb" / "run_cases.py"), "--build", str(copy),
                                 "--wrappers", "fpga", "--no-build", "--known", "none"] + cases,
                                capture_output=True, text=True)
        print("model %s:" % name)
        print(result.stdout, end="")
        found = mismatches(copy, cases)
        for line in found:
            print(line)
        if text is None and result.returncode != 0:
            failures.append("the interrupted layers fail with the project's model")
        if text is not None and (result.returncode == 0 or not found):
            failures.append("the bench passed with the %s fault in the model" % name)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--build", required=True)
    parser.add_argument("--interrupted", nargs="+", required=True,
                        help="cases with aborted, reset or cleared layers, for the model faults")
    args = parser.parse_args()
    build = Path(args.build).resolve()

    # copy of the rtl with the fault
    if build.exists():
        shutil.rmtree(build)
    shutil.copytree(ROOT / "rtl", build / "rtl")
    target = build / "rtl" / "control" / "event_counters.sv"
    text = target.read_text()
    if text.count(COUNTED) != 1:
        print("FAIL  the counter increment line is not in %s, so the fault cannot be planted" % target)
        return 1
    target.write_text(text.replace(COUNTED, PLANTED))

    # the same file order as the project's build, from the copy
    package = build / "rtl" / "npu_pkg.sv"
    units = sorted((set((build / "rtl").glob("*.sv")) | set((build / "rtl").glob("*/*.sv"))) - {package})
    wrappers = sorted((build / "rtl" / "wrappers" / "fpga").glob("*.sv"))
    rtl = [package] + units + wrappers
    make = os.environ.get("MAKE", "make")
    command = [make, "--no-print-directory", "-C", str(ROOT), "tb-build", "WRAPPERS=fpga",
               "BUILD=%s" % build, "RTL_FILES=%s" % " ".join(map(str, rtl))]
    if subprocess.run(command).returncode != 0:
        print("FAIL  the faulty copy does not build")
        return 1

    result = subprocess.run([sys.executable, str(ROOT / "tb" / "run_cases.py"), "--build", str(build),
                             "--wrappers", "fpga", "--no-build", "--known", "none"] + args.cases,
                            capture_output=True, text=True)
    print(result.stdout, end="")

    # the bench must fail, and on the two counters the fault moves
    found = mismatches(build, args.cases)
    for line in found:
        print(line)
    named = {name for name in ("STALL_WEIGHT", "STALL_LIMITER") if any(name in line for line in found)}
    if result.returncode == 0:
        print("FAIL  the bench passed with the weight-slot wait charged to the limiter")
        return 1
    if named != {"STALL_WEIGHT", "STALL_LIMITER"}:
        print("FAIL  the bench failed, but not with mismatches of STALL_WEIGHT and STALL_LIMITER")
        return 1

    # the project's rtl, judged by faulty models on layers that end early or are cleared
    command = [make, "--no-print-directory", "-C", str(ROOT), "tb-build", "WRAPPERS=fpga",
               "BUILD=%s" % (build / "rtl-good")]
    if subprocess.run(command).returncode != 0:
        print("FAIL  the project's rtl does not build")
        return 1
    failures = model_faults(build, build / "rtl-good" / "tb" / "fpga" / "tb_top", args.interrupted)
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        return 1
    print("PASS  the planted faults are caught by the counter comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
