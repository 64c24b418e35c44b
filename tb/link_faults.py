#!/usr/bin/env python3
"""Require the link port-in-reset assertions, and the one-sided reset cases without them, to catch copies of the
RTL whose boundary links to the bridge are not cleared with the FIFO port behind them."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, file, text, replacement, whether the assertions are built in, cases, assertions that must fire
FAULTS = [
    ("write_link_not_cleared", "rtl/npu_subsystem.sv",
     ".in_data        ({output_write_mask, output_write_data}),\n    .receiver_clear (link_clear),",
     ".in_data        ({output_write_mask, output_write_data}),\n    .receiver_clear (1'b0),",
     True, ["cin64_sdram_reset_full"],
     ["link_clear_in_port_reset", "link_word_in_port_reset", "link_word_after_port_reset"]),
    ("write_link_not_cleared_unchecked", "rtl/npu_subsystem.sv",
     ".in_data        ({output_write_mask, output_write_data}),\n    .receiver_clear (link_clear),",
     ".in_data        ({output_write_mask, output_write_data}),\n    .receiver_clear (1'b0),",
     False, ["cin64_sdram_reset_full", "f23_cin64_cout13_sdram_reset_full"], []),
    ("sender_not_cleared", "rtl/npu_subsystem.sv",
     "back_link_clear    <= link_clear_leaving;",
     "back_link_clear    <= 1'b0;",
     True, ["cin64_sdram_reset_full"],
     ["link_ready_in_port_reset"]),
]


def build(copy, assertions):
    package = copy / "rtl" / "npu_pkg.sv"
    units = sorted((set((copy / "rtl").glob("*.sv")) | set((copy / "rtl").glob("*/*.sv"))) - {package})
    wrappers = sorted((copy / "rtl" / "wrappers" / "fpga").glob("*.sv"))
    rtl = [package] + units + wrappers
    make = os.environ.get("MAKE", "make")
    command = [make, "--no-print-directory", "-C", str(ROOT), "tb-build", "WRAPPERS=fpga", "BUILD=%s" % copy,
               "RTL_FILES=%s" % " ".join(map(str, rtl))]
    if not assertions:
        command.append("TB_ASSERTIONS=")
    return subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stress", required=True, help="folder of the derived stress cases")
    parser.add_argument("--rtl", default=str(ROOT), help="folder that holds rtl/")
    args = parser.parse_args()
    work = Path(args.build).resolve()
    caught = 0
    for name, path, old, new, assertions, cases, expected in FAULTS:
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(Path(args.rtl) / "rtl", copy / "rtl")
        target = copy / path
        text = target.read_text()
        if text.count(old) != 1:
            print("%-34s FAIL  the text to change occurs %d times in %s" % (name, text.count(old), path))
            continue
        target.write_text(text.replace(old, new))
        if not build(copy, assertions):
            print("%-34s FAIL  the copy does not build, see %s" % (name, copy / "tb" / "fpga" / "build.log"))
            continue

        # the simulation goes on after an assertion, so every one that applies can report
        folders = [str(Path(args.stress) / case) for case in cases]
        result = subprocess.run([sys.executable, str(ROOT / "tb" / "run_cases.py"), "--build", str(copy),
                                 "--wrappers", "fpga", "--no-build", "--known", "none", "--timeout", "300",
                                 "--plusarg", "+verilator+error+limit+1000000"] + folders,
                                capture_output=True, text=True)
        logs = "".join((copy / "tb" / "runs" / "fpga_custom" / case / "log.txt").read_text()
                       for case in cases if (copy / "tb" / "runs" / "fpga_custom" / case / "log.txt").exists())
        failed = [line.split()[0] for line in result.stdout.splitlines() if " FAIL " in line]
        missing = [assertion for assertion in expected if "reset assertion %s:" % assertion not in logs]
        if missing:
            print("%-34s FAIL  %s did not fire" % (name, ", ".join(missing)))
        elif sorted(failed) != sorted(cases):
            print("%-34s FAIL  the case passed: %s" % (name, ", ".join(sorted(set(cases) - set(failed)))))
        else:
            caught += 1
            reasons = [re.sub(r".*case\.txt ", "", line.split(" s  ", 1)[-1])[:80]
                       for line in result.stdout.splitlines() if " FAIL " in line]
            print("%-34s caught: %s" % (name, ", ".join(expected) if expected else
                                        "without assertions, " + "; ".join(reasons)))
    print("%d of %d faults caught" % (caught, len(FAULTS)))
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
