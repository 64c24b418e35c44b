#!/usr/bin/env python3
"""Build and run the reset benches, or check that every reset assertion fires on its planted fault."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
ASSERTIONS = sorted(str(path) for path in (ROOT / "tb" / "assertions").glob("*.sv"))

# name: bench, wrapper set, extra Verilator arguments, seeds
BENCHES = {
    "fifo_registers": ("reset_fifo_tb", "fpga", ["-GDEPTH_LOG2=2"], [1, 2, 3]),
    "fifo_block_ram": ("reset_fifo_tb", "fpga", ["-GDEPTH_LOG2=6"], [1, 2, 3]),
    "fifo_block_ram_behavioral": ("reset_fifo_tb", "behavioral", ["-GDEPTH_LOG2=6"], [1]),
    "bridge": ("reset_bridge_tb", "fpga", [], [1, 2]),
    "register": ("reset_register_tb", "fpga", [], [1, 2]),
    "register_behavioral": ("reset_register_tb", "behavioral", [], [1]),
    "usb": ("reset_usb_tb", "fpga", [], [1, 2]),
    "divider": ("reset_divider_tb", "fpga", [], [1, 2]),
    "divider_behavioral": ("reset_divider_tb", "behavioral", [], [1, 2]),
}

# Each fault makes one port accept or drive while the logic behind it is in
# reset, or lets STATUS show the core out of reset too early. The text is
# replaced in a copy of rtl/, and the named bench must stop on the named
# assertion.
FAULTS = [
    ("fifo_write_ready", "rtl/async_fifo.sv",
     "assign write_ready = write_local_n & ~full;",
     "assign write_ready = ~full;",
     "fifo_registers", "fifo_write_ready_in_reset"),
    ("fifo_read_side_reset", "rtl/async_fifo.sv",
     ".clk (read_clk), .rst_n (read_rst_n), .in (write_rst_n)",
     ".clk (read_clk), .rst_n (read_rst_n), .in (1'b1)",
     "fifo_registers", "fifo_read_valid_in_reset"),
    ("bridge_ready_in_core_reset", "rtl/memory_system.sv",
     "request_ready[winner] = grant;",
     "request_ready[winner] = grant | (!rst_core_n & winner_valid);",
     "bridge", "bridge_transfer_in_core_reset"),
    ("bridge_ignores_sdram_ready", "rtl/memory_system.sv",
     "accept_open       <= ready_core && !flushing_next && !full_next;",
     "accept_open       <= !flushing_next && !full_next;",
     "bridge", "bridge_request_while_sdram_down"),
    ("register_ready_in_reset", "rtl/control/control_registers.sv",
     "assign register_ready = rst_n && stage == 2'd0",
     "assign register_ready = 1'b1 && stage == 2'd0",
     "register", "register_transfer_in_reset"),
    ("usb_read_strobe_in_reset", "rtl/host/host_usb_port.sv",
     "      rd_n_q            <= 1'b1;\n      wr_n_q",
     "      rd_n_q            <= 1'b0;\n      wr_n_q",
     "usb", "usb_pins_in_reset"),
    ("sdram_cke_low_in_reset", "rtl/memory/sdram_controller.sv",
     "      cke_q     <= 1'b1;\n      command_q <= COMMAND_DESELECT;",
     "      cke_q     <= 1'b0;\n      command_q <= COMMAND_DESELECT;",
     "bridge", "sdram_pins_in_reset"),
    ("bridge_branch_one_level_short", "rtl/memory_system.sv",
     ".rst_n (rst_core_n), .rst_split_n (rst_bridge_n), .released (reset_released)\n  );\n",
     ".rst_n (rst_core_n), .rst_split_n (), .released (reset_released)\n  );\n"
     "  always_ff @(posedge clk_core or negedge rst_core_n)\n"
     "    if (!rst_core_n) rst_bridge_n <= 1'b0;\n    else rst_bridge_n <= 1'b1;\n",
     "bridge", "bridge_fifo_port_before_release"),
    ("host_branch_one_level_short", "rtl/host_interface.sv",
     ".rst_n (rst_core_n), .rst_split_n (rst_side_n), .released (reset_released)\n  );\n",
     ".rst_n (rst_core_n), .rst_split_n (), .released (reset_released)\n  );\n"
     "  always_ff @(posedge clk_core or negedge rst_core_n)\n"
     "    if (!rst_core_n) rst_side_n <= 1'b0;\n    else rst_side_n <= 1'b1;\n",
     "usb", "host_port_before_release"),
    ("status_before_tree_release", "rtl/reset_control.sv",
     "          if (released_sync) begin",
     "          if (1'b1) begin",
     "register", "core_in_reset_before_release"),
]


def sources(rtl_root, wrappers):
    rtl = Path(rtl_root) / "rtl"
    package = rtl / "npu_pkg.sv"
    units = sorted(p for p in list(rtl.glob("*.sv")) + list(rtl.glob("*/*.sv")) if p != package)
    wrapper_files = sorted((rtl / "wrappers" / wrappers).glob("*.sv"))
    return [str(package)] + [str(p) for p in units + wrapper_files] + \
        [str(ROOT / "tb" / "models" / "sdram_model.sv")]


def build(name, rtl_root, work):
    bench, wrappers, extra, _ = BENCHES[name]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-O3", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O2", "--top-module", bench,
               "-Mdir", str(folder / "obj"), "-o", "../" + bench] + extra + \
        sources(rtl_root, wrappers) + [str(ROOT / "tb" / "unit" / "reset" / (bench + ".sv"))] + ASSERTIONS
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None
    return folder / bench


def run(binary, seed, log_path, timeout=600):
    try:
        result = subprocess.run([str(binary), "+seed=%d" % seed], capture_output=True, text=True,
                                timeout=timeout, cwd=log_path.parent)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        log, code = "timed out after %d s\n" % timeout, -1
    log_path.write_text(log)
    return code, log


def summary(log):
    for line in log.splitlines():
        if line.startswith("reset_") and ":" in line:
            return line.strip()
    return ""


def first_error(log):
    for line in log.splitlines():
        if "ERROR" in line or "%Error" in line or "timed out" in line:
            return line.strip()[:200]
    return "no PASS line"


def test(args):
    work = Path(args.build).resolve()
    failed = 0
    names = args.only or list(BENCHES)
    for name in names:
        start = time.time()
        binary = build(name, args.rtl, work)
        if binary is None:
            print("%-28s FAIL  build failed, see %s" % (name, work / name / "build.log"))
            failed += 1
            continue
        for seed in BENCHES[name][3]:
            code, log = run(binary, seed, work / name / ("seed%d.log" % seed))
            passed = code == 0 and "\nPASS\n" in "\n" + log and "reset assertion" not in log
            if passed:
                print("%-28s PASS  seed %d  %s" % (name, seed, summary(log)))
            else:
                failed += 1
                print("%-28s FAIL  seed %d  %s" % (name, seed, first_error(log)))
        print("%-28s %.0f s" % ("", time.time() - start))
    print("%d bench runs failed" % failed)
    return 1 if failed else 0


def faults(args):
    work = Path(args.build).resolve()
    caught = 0
    for fault, path, old, new, bench, assertion in FAULTS:
        copy = work / fault
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(Path(args.rtl) / "rtl", copy / "rtl")
        text = (copy / path).read_text()
        if text.count(old) != 1:
            print("%-28s FAIL  the text to change occurs %d times in %s" % (fault, text.count(old), path))
            continue
        (copy / path).write_text(text.replace(old, new))
        binary = build(bench, copy, copy / "build")
        if binary is None:
            print("%-28s FAIL  build failed, see %s" % (fault, copy / "build" / bench / "build.log"))
            continue
        seed = BENCHES[bench][3][0]
        code, log = run(binary, seed, copy / "run.log")
        fired = "reset assertion %s:" % assertion in log
        if code != 0 and fired:
            caught += 1
            line = next(l for l in log.splitlines() if "reset assertion %s:" % assertion in l)
            print("%-28s caught by %s on the %s bench: %s" % (fault, assertion, bench,
                                                                line.split("%s:" % assertion, 1)[1].strip()[:110]))
        else:
            print("%-28s FAIL  %s did not fire on the %s bench (exit %d): %s"
                  % (fault, assertion, bench, code, first_error(log)))
    print("%d of %d faults caught" % (caught, len(FAULTS)))
    return 0 if caught == len(FAULTS) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", default=str(ROOT), help="folder that holds rtl/")
    parser.add_argument("--faults", action="store_true", help="plant the faults instead of running the benches")
    parser.add_argument("--only", nargs="*", help="bench configurations to run")
    args = parser.parse_args()
    return faults(args) if args.faults else test(args)


if __name__ == "__main__":
    sys.exit(main())
