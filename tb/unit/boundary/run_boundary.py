#!/usr/bin/env python3
"""Run the boundary_link bench at each width, or check that each of its checks fails on a bad copy of the link."""

import argparse
import concurrent.futures
import json
import re
import tempfile
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = ROOT / "tb" / "unit" / "boundary" / "boundary_link_tb.sv"
ASSERTIONS = sorted(str(path) for path in (ROOT / "tb" / "assertions").glob("*.sv"))
SEEDS = [1, 2, 3]

# Each fault changes rtl/boundary_link.sv in a copy, as pairs of old and new
# text that each occur once. The bench must fail, and every named check must
# report at least one error.
FAULTS = [
    ("buffer_four_entries", "the buffer pointers wrap after 4 entries while the count and credits stay at 8",
     [("logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;", "logic [DEPTH_LOG2-2:0] write_pointer, read_pointer;")],
     ["order"]),
    ("link_four_entries", "4 entries and 4 credits",
     [("parameter int DEPTH_LOG2 = 3", "parameter int DEPTH_LOG2 = 2")],
     ["throughput", "ready", "coverage"]),
    ("credits_start_at_nine", "the sender leaves reset with 9 credits",
     [("if (!rst_n) begin\n      credits      <= (DEPTH_LOG2 + 1)'(DEPTH);",
       "if (!rst_n) begin\n      credits      <= (DEPTH_LOG2 + 1)'(DEPTH + 1);")],
     ["ready", "link_credits_above_depth", "link_word_at_full_buffer"]),
    ("credit_one_cycle_late", "the credit pulse passes one more register on its way back",
     [("logic                credit_leave;", "logic                credit_leave;\n  logic                credit_late;"),
      ("credit_enter <= credit_leave;", "credit_late  <= credit_leave;\n      credit_enter <= credit_late;")],
     ["throughput", "ready"]),
    ("credit_at_arrival", "the receiver returns a credit when a word enters the buffer, not when it leaves",
     [("credit_leave <= pop;", "credit_leave <= enter_valid;")],
     ["link_word_at_full_buffer"]),
    ("head_moves_while_held", "the head is refilled while it is held back",
     [("assign refill      = !head_valid || pop;", "assign refill      = !head_valid || out_valid;")],
     ["order", "link_head_unstable"]),
    ("head_hidden", "the last word in the buffer is not shown",
     [("assign out_valid   = head_valid;", "assign out_valid   = head_valid && stored != '0;")],
     ["valid", "lost"]),
    ("top_bit_dropped", "the entering register loses the top data bit",
     [("enter_data <= leave_data;", "enter_data <= leave_data & ~(WIDTH'(1) << (WIDTH - 1));")],
     ["data"]),
    ("receiver_clear_keeps_entering", "receiver_clear leaves the entering register",
     [("end else if (receiver_clear) begin\n      enter_valid   <= 1'b0;\n",
       "end else if (receiver_clear) begin\n")],
     ["stale"]),
    ("sender_clear_keeps_leaving", "sender_clear leaves the leaving register",
     [("credits      <= (DEPTH_LOG2 + 1)'(DEPTH);\n      leave_valid  <= 1'b0;\n      credit_enter <= 1'b0;\n"
       "    end else begin",
       "credits      <= (DEPTH_LOG2 + 1)'(DEPTH);\n      credit_enter <= 1'b0;\n    end else begin")],
     ["stale"]),
    ("receiver_clear_keeps_count", "receiver_clear leaves the word count",
     [("      read_pointer  <= '0;\n      stored        <= '0;\n      head_valid    <= 1'b0;\n"
       "      credit_leave  <= 1'b0;\n    end else begin",
       "      read_pointer  <= '0;\n      credit_leave  <= 1'b0;\n    end else begin")],
     ["clear_valid"]),
    ("ready_in_sender_clear", "in_ready ignores sender_clear",
     [("assign in_ready = credits != '0 && !sender_clear;", "assign in_ready = credits != '0;")],
     ["clear_ready"]),
    ("sender_clear_keeps_credits", "sender_clear leaves the credit count",
     [("end else if (sender_clear) begin\n      credits      <= (DEPTH_LOG2 + 1)'(DEPTH);\n",
       "end else if (sender_clear) begin\n")],
     ["credits"]),
]


def design_links():
    """Instance name, WIDTH and DEPTH_LOG2 of every boundary_link in the elaborated npu_subsystem."""
    rtl = ROOT / "rtl"
    package = rtl / "npu_pkg.sv"
    units = sorted(p for p in list(rtl.glob("*.sv")) + list(rtl.glob("*/*.sv")) if p != package)
    files = [package] + units + sorted((rtl / "wrappers" / "fpga").glob("*.sv"))
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run(["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "--top-module", "npu_subsystem", "-Mdir", folder] + [str(f) for f in files],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("verilator --json-only failed on npu_subsystem:\n" + result.stderr[-2000:])
        tree = json.loads((Path(folder) / "Vnpu_subsystem.tree.json").read_text())

    modules, cells = {}, []

    def walk(node, module):
        if isinstance(node, list):
            for item in node:
                walk(item, module)
        elif isinstance(node, dict):
            if node.get("type") == "MODULE":
                module = {"name": node.get("origName"), "parameters": {}}
                modules[node["addr"]] = module
            elif node.get("type") == "VAR" and node.get("isParam") and module is not None:
                for value in node.get("valuep", []):
                    if value.get("type") == "CONST":
                        module["parameters"][node["name"]] = int(value["name"].split("h")[-1], 16)
            elif node.get("type") == "CELL":
                cells.append((node["name"], node.get("modp")))
            for item in node.values():
                walk(item, module)

    walk(tree, None)
    links = []
    for name, address in cells:
        module = modules.get(address)
        if module and module["name"] == "boundary_link":
            links.append((name, module["parameters"].get("WIDTH"), module["parameters"].get("DEPTH_LOG2")))
    return sorted(links)


def build(link, width, folder):
    folder.mkdir(parents=True, exist_ok=True)
    # the runs are short, so the C++ is compiled without optimization
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--timescale", "1ns/1ps", "--top-module", "boundary_link_tb", "-GWIDTH=%d" % width,
               "-Mdir", str(folder / "obj"), "-o", "../boundary_link_tb", str(link), str(BENCH)] + ASSERTIONS
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return folder / "boundary_link_tb" if result.returncode == 0 else None


def run(binary, seed, log_path, extra=()):
    try:
        result = subprocess.run([str(binary), "+seed=%d" % seed] + list(extra), capture_output=True, text=True,
                                timeout=300, cwd=log_path.parent)
        log, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        log, code = "timed out after 300 s\n", -1
    log_path.write_text(log)
    return code, log


def fired(log):
    """Names of the bench checks and link assertions that reported an error."""
    names = set(re.findall(r"^ERROR (\w+):", log, re.M))
    names |= set(re.findall(r"link assertion (\w+):", log))
    return names


def test(args):
    work = Path(args.build).resolve()
    failed = 0
    links = design_links()
    if not links:
        print("no boundary_link instance in npu_subsystem, so there is no width to test")
        return 1
    for name, width, depth_log2 in links:
        print("%-24s WIDTH %d, %d entries" % (name, width, 2 ** depth_log2))
    if any(depth_log2 != 3 for _, _, depth_log2 in links):
        print("FAIL  the specification gives every link 8 entries")
        return 1
    for width in sorted({width for _, width, _ in links}):
        binary = build(ROOT / "rtl" / "boundary_link.sv", width, work / ("width%d" % width))
        if binary is None:
            print("width %-3d FAIL  build failed, see %s" % (width, work / ("width%d" % width) / "build.log"))
            failed += 1
            continue
        for seed in SEEDS:
            code, log = run(binary, seed, work / ("width%d" % width) / ("seed%d.log" % seed))
            passed = code == 0 and "\nPASS\n" in "\n" + log and not fired(log) and "%Error" not in log
            lines = [line for line in log.splitlines()
                     if line.startswith(("stream:", "boundary_link width", "stalls", "clears", "resets"))]
            print("width %-3d seed %d  %s" % (width, seed, "PASS" if passed else "FAIL"))
            for line in lines:
                print("    " + line)
            if not passed:
                failed += 1
                for line in log.splitlines():
                    if line.startswith("ERROR") or "%Error" in line or "assertion" in line:
                        print("    " + line[:160])
    print("%d bench runs failed" % failed)
    return 1 if failed else 0


def plant(fault, width, work):
    name, text, changes, checks = fault
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    source = (ROOT / "rtl" / "boundary_link.sv").read_text()
    for old, new in changes:
        if source.count(old) != 1:
            return False, "FAIL  the text to change occurs %d times: %r" % (source.count(old), old[:60])
        source = source.replace(old, new)
    link = folder / "boundary_link.sv"
    link.write_text(source)
    binary = build(link, width, folder)
    if binary is None:
        return False, "FAIL  build failed, see %s" % (folder / "build.log")

    # the bench goes on after an assertion, so every check can report
    code, log = run(binary, SEEDS[0], folder / "run.log", ["+verilator+error+limit+1000000"])
    seen = fired(log)
    missing = [check for check in checks if check not in seen]
    if code == 0 and "\nPASS\n" in "\n" + log:
        return False, "FAIL  the bench passed (%s)" % text
    if missing:
        return False, "FAIL  %s did not fire (%s); fired: %s" % (", ".join(missing), text,
                                                                ", ".join(sorted(seen)) or "none")
    return True, "caught by %s (%s)" % (", ".join(checks), text)


def faults(args):
    work = Path(args.build).resolve()
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda fault: plant(fault, args.width, work), FAULTS))
    for fault, (_, line) in zip(FAULTS, results):
        print("%-30s %s" % (fault[0], line))
    caught = sum(1 for ok, _ in results if ok)
    print("%d of %d faults caught" % (caught, len(FAULTS)))
    return 0 if caught == len(FAULTS) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--width", type=int, default=41, help="width of the bad copies")
    parser.add_argument("--faults", action="store_true", help="plant the faults instead of running the bench")
    args = parser.parse_args()
    return faults(args) if args.faults else test(args)


if __name__ == "__main__":
    sys.exit(main())
