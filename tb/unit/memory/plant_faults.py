#!/usr/bin/env python3
"""Plant faults in copies of the memory RTL and check that a testbench check catches each."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CONTROLLER = "rtl/memory/sdram_controller.sv"
BRIDGE = "rtl/memory_system.sv"
FIFO = "rtl/async_fifo.sv"

# name, file, text to replace, replacement, bench, message the fault must raise
FAULTS = [
    ("turnaround", CONTROLLER, "READ_TO_WRITE = READ_LATENCY + 1;", "READ_TO_WRITE = READ_LATENCY - 1;", "memory",
     "dq driven by both sides"),
    # a write completion leaves at least a cycle after its last WRITE, so five
    # cycles from READ to WRITE keep it behind the read's last word and this
    # one stays equivalent
    ("return collision", CONTROLLER, "READ_TO_WRITE = READ_LATENCY + 1;", "READ_TO_WRITE = READ_LATENCY;", "memory",
     "EQUIVALENT"),
    ("trcd", CONTROLLER, "follow       <= table_change || issue_read",
     "follow       <= issue_precharge || issue_precharge_all || issue_read", "memory", "tRCD before"),
    ("tras", CONTROLLER, "T_RAS = 5;", "T_RAS = 4;", "memory", "tRAS"),
    ("twr", CONTROLLER, "precharge_ok[b]   <= !follow_write && precharge_wait[b] <= 3'd1;",
     "precharge_ok[b]   <= precharge_wait[b] <= 3'd1;", "memory", "tWR"),
    ("twr next burst", CONTROLLER, "current_precharge_ok <= !follow_write && precharge_wait[head_flag_bank]",
     "current_precharge_ok <= precharge_wait[head_flag_bank]", "memory", "tWR"),
    ("trc", CONTROLLER, "T_RC  = 7;", "T_RC  = 6;", "memory", "tRC"),
    ("trp", CONTROLLER, "follow       <= table_change || issue_read",
     "follow       <= issue_activate || issue_precharge_all || issue_read", "memory", "tRP"),
    ("trp refresh", CONTROLLER, "assign init_ok     = command_ok && !follow;", "assign init_ok     = command_ok;",
     "memory", "tRP before refresh"),
    ("refresh interval", CONTROLLER, "REFRESH_INTERVAL = 760;", "REFRESH_INTERVAL = 790;", "memory",
     "no refresh for"),
    ("power-up wait", CONTROLLER, "POWER_UP_CYCLES  = 10000;", "POWER_UP_CYCLES  = 9990;", "memory",
     "idle cycles of the power-up wait"),
    ("init refreshes", CONTROLLER, "INIT_REFRESHES   = 8;", "INIT_REFRESHES   = 7;", "memory",
     "mode register load after 7 refreshes"),
    ("mode register", CONTROLLER, "MODE_REGISTER = 13'h030;", "MODE_REGISTER = 13'h020;", "memory",
     "mode register 00_0020"),
    ("read latency", CONTROLLER, "READ_LATENCY = 5;", "READ_LATENCY = 4;", "memory", "expected"),
    ("dqm polarity", CONTROLLER, "~(next_upper ? beat_mask[7:4] : beat_mask[3:0])",
     "(next_upper ? beat_mask[7:4] : beat_mask[3:0])", "memory", "expected"),
    ("word order", CONTROLLER, "{sdram_dq_in, low_word}", "{low_word, sdram_dq_in}", "memory", "expected"),
    ("second write word", CONTROLLER, "follow_write <= issue_write && low_needed && high_needed;",
     "follow_write <= 1'b0;", "memory", "expected"),
    ("beat not moved", CONTROLLER, "      end else if (beat_taken) begin\n        beat_address  <= beat_address + 23'd1;",
     "      end else if (beat_taken && !burst_write) begin\n        beat_address  <= beat_address + 23'd1;", "memory",
     "traffic did not finish"),
    ("start at last beat", CONTROLLER, "if (!active || burst_done) begin", "if (!active) begin", "memory",
     "expected"),
    ("refresh with open row", CONTROLLER, "(closing && bank_open == 0 && refresh_due",
     "(closing && refresh_due", "memory", "refresh with a row open"),
    # a refresh follows a precharge of all banks, which tRAS keeps at least
    # five cycles after any activate, so tRC is met without the flag
    ("refresh before trc", CONTROLLER, "refresh_due && all_activate_ok)", "refresh_due)", "memory", "EQUIVALENT"),
    ("quiet with open row", CONTROLLER,
     ("assign quiet_enter = reset_request && !active && bank_open == 0 && all_activate_ok && !refresh_due",
      "assign closing     = running && init_ok && (refresh_due || (reset_request && !active));"),
     ("assign quiet_enter = reset_request && !active && !refresh_due",
      "assign closing     = running && init_ok && refresh_due;"), "memory", "controller reset with a row open"),
    ("block row", CONTROLLER, "bank0_row_before <= beat_address[25:13] - 13'd1;",
     "bank0_row_before <= beat_address[25:13];", "memory", "expected"),
    ("activate open bank", CONTROLLER, "!masked_beat && !current_open &&", "!masked_beat && !current_hit &&",
     "memory", None),
    ("read without row", CONTROLLER, "engaged && !burst_write && current_hit", "engaged && !burst_write",
     "memory", "read of closed bank"),
    ("auto precharge", CONTROLLER, "next_a = {2'b00, issue_precharge_all, 1'b0, beat_address[10:3], next_upper};",
     "next_a = {2'b00, 1'b1, 1'b0, beat_address[10:3], next_upper};", "memory", "with auto precharge"),
    ("write without data", CONTROLLER, "release_q <= ~write_word;", "release_q <= 1'b1;", "memory",
     "write without the data driven"),
    ("cke low", CONTROLLER, "      cke_q     <= 1'b1;\n      command_q <= next_command;",
     "      cke_q     <= !refresh_due;\n      command_q <= next_command;", "memory", "cke not high"),
    ("mode repeated", CONTROLLER, "            state       <= STATE_RUN;\n            running",
     "            state       <= STATE_INIT_MODE;\n            running", "memory",
     "mode register load outside initialization"),
    ("bad command", CONTROLLER, "COMMAND_REFRESH   = 4'b0001", "COMMAND_REFRESH   = 4'b0110", "memory",
     "unsupported command"),
    ("never quiet", CONTROLLER, "            running <= 1'b0;\n            quiet   <= 1'b1;",
     "            running <= 1'b0;\n            quiet   <= 1'b0;", "memory", "sdram never quiet"),
    ("slow refresh", CONTROLLER, "REFRESH_INTERVAL = 760;", "REFRESH_INTERVAL = 12;", "memory",
     "below 62.5% of peak"),
    ("priority", BRIDGE, "if (request_valid[CHANNEL_OUTPUT])      engine_choice = 2'(CHANNEL_OUTPUT);\n"
     "    else if (request_valid[CHANNEL_INPUT])  engine_choice = 2'(CHANNEL_INPUT);",
     "if (request_valid[CHANNEL_INPUT])       engine_choice = 2'(CHANNEL_INPUT);\n"
     "    else if (request_valid[CHANNEL_OUTPUT]) engine_choice = 2'(CHANNEL_OUTPUT);", "memory",
     "expected"),
    ("limiter compare", BRIDGE, "bucket_ok[c]    = bucket >= {request[c].bytes, 4'b0000};",
     "bucket_ok[c]    = bucket + 13'd256 >= {request[c].bytes, 4'b0000};", "memory", "channel 0 granted"),
    ("limiter payment", BRIDGE, "bucket_refill - {1'b0, engine_units};", "bucket_refill - 14'(request[winner].bytes);",
     "memory", None),
    ("limiter rate", BRIDGE, "{1'b0, bucket} + 14'(limiter_rate)", "{1'b0, bucket} + 14'(limiter_rate[7:4])",
     "memory", None),
    # while an engine request waits the bucket fills to BUCKET_LIMIT, so a low
    # BUCKET_FULL delays only the first burst after an idle spell, which the
    # bench's bucket model sees as a stall no request explains
    ("bucket full", BRIDGE, "BUCKET_FULL    = 13'd4096;", "BUCKET_FULL    = 13'd4080;", "memory",
     "stall_limiter without a limited request"),
    ("host starved", BRIDGE, "end else if (request_valid[CHANNEL_HOST]) begin\n      winner_valid = 1'b1;",
     "end else if (request_valid[CHANNEL_HOST] && !engine_pending) begin\n      winner_valid = 1'b1;",
     "memory", "host starved under the limiter"),
    ("stall flag", BRIDGE, "stall_limiter <= engine_pending && !limiter_pass &&",
     "stall_limiter <= engine_pending &&", "memory", "stall_limiter without a limited request"),
    ("stall missing", BRIDGE, "stall_limiter <= engine_pending && !limiter_pass &&",
     "stall_limiter <= 1'b0 && !limiter_pass &&", "memory", "limiter stall count too low"),
    ("grant trace", BRIDGE, "grant_channel <= winner;", "grant_channel <= engine_choice;", "memory",
     "grant trace does not match"),
    ("no credits", BRIDGE, "credit_ok[c]    = credits >= channel_cost[c];",
     "credit_ok[c]    = 1'b1;", "memory+core_mhz=25", "return fifo overflow"),
    ("two grants", BRIDGE, "    request_ready[winner] = grant;", "    request_ready = {4{grant}};", "memory",
     "two grants in one cycle"),
    ("grant in reset", BRIDGE, "assign accepting     = accept_open && command_fifo_ready &&",
     "assign accepting     = ", "memory", "request accepted in"),
    ("write ready always", BRIDGE,
     "write_ready[issue_channel] = issue_valid && issue_write && !issue_data_done && beat_path_open;",
     "write_ready[issue_channel] = 1'b1;", "memory", "write beat accepted in core reset"),
    ("flush without error", BRIDGE, "done_error <= flushing;", "done_error <= 1'b0;", "memory",
     "survived an sdram reset"),
    ("flush data", BRIDGE, "read_data <= flushing ? 64'd0 : return_fifo_data;", "read_data <= return_fifo_data;",
     "memory", "errored read beat not zero"),
    ("no flush", BRIDGE, "if (ready_previous && !ready_core) flushing_next = 1'b1;", "", "memory",
     "ended no request in error"),
    ("drain delivers", BRIDGE, "read_valid[head.channel] <= head_step && !head.write && !drain_request;",
     "read_valid[head.channel] <= head_step && !head.write;", "memory", "completion delivered while draining"),
    ("drained early", BRIDGE, "drained <= drain_request && outstanding_count == 0 && !issue_valid;",
     "drained <= drain_request;", "memory", None),
    ("never drained", BRIDGE, "drained <= drain_request && outstanding_count == 0 && !issue_valid;",
     "drained <= 1'b0;", "memory", "never drained"),
    ("read last", BRIDGE, "read_last  <= head_step && head_last;", "read_last  <= head_step && head.write;",
     "memory", "read_last misplaced"),
    ("early done", BRIDGE, "done_valid[head.channel] <= head_done && !drain_request;",
     "done_valid[head.channel] <= head_step && !drain_request;", "memory", "read done after"),
    ("write read beat", BRIDGE, "head_step && !head.write && !drain_request;", "head_step && !drain_request;",
     "memory", "unexpected read beat"),
    ("sticky read valid", BRIDGE, "      read_valid <= '0;\n      done_valid <= '0;\n      read_valid[",
     "      done_valid <= '0;\n      read_valid[", "memory", "read beats on two channels"),
    ("sticky done", BRIDGE, "      read_valid <= '0;\n      done_valid <= '0;\n      read_valid[",
     "      read_valid <= '0;\n      read_valid[", "memory", "completions on two channels"),
    ("error without reset", BRIDGE, "done_error <= flushing;", "done_error <= flushing || head.beats == 5'd17;",
     "memory", "completed with an error"),
    ("never ready", BRIDGE, "ready_sync     <= {ready_sync[0], initialized};",
     "ready_sync     <= {ready_sync[0], 1'b0};", "memory", "sdram never ready"),
    ("fifo one-sided reset", FIFO, ".clk (read_clk), .rst_n (read_rst_n), .in (write_rst_n)",
     ".clk (read_clk), .rst_n (read_rst_n), .in (1'b1)", "fifo", None),
    ("fifo full", FIFO, "POINTER_BITS'(3) << (POINTER_BITS - 2)", "POINTER_BITS'(1) << (POINTER_BITS - 1)",
     "fifo", None),
    ("fifo shallow", FIFO, "assign fetch      = ~empty & (~ram_valid | ~spare_valid);",
     "assign fetch      = ~empty & ~ram_valid & ~spare_valid;", "fifo", "capacity"),
    ("fifo write ready", FIFO, "assign write_ready = write_local_n & ~full;", "assign write_ready = ~full;",
     "fifo", "write_ready during reset"),
    ("fifo read valid", FIFO, "        head_valid  <= 1'b0;\n        spare_valid <= 1'b0;",
     "        head_valid  <= 1'b1;\n        spare_valid <= 1'b0;", "fifo", "read_valid during reset"),
    ("fifo empty", FIFO, "assign read_valid = read_local_n & ~empty;", "assign read_valid = read_local_n;",
     "fifo", "read from an empty fifo"),
    ("fifo stuck pointer", FIFO, "      read_gray_synced <= read_gray_meta;", "      read_gray_synced <= '0;",
     "fifo", "too little traffic"),
    ("fifo last word", FIFO, "assign empty = read_gray == write_gray_synced;",
     "assign empty = read_gray == write_gray_synced\n                 || (read_binary_next ^ (read_binary_next >> 1)) == write_gray_synced;",
     "fifo", "never came out"),
    ("fifo overfetch", FIFO, "assign fetch      = ~empty & (~ram_valid | ~spare_valid);",
     "assign fetch      = ~empty;", "fifo", "expected"),
]

MEMORY_SOURCES = ["rtl/npu_pkg.sv", "rtl/core_reset_branch.sv", "rtl/control/control_bit_synchronizer.sv", FIFO, CONTROLLER,
                  BRIDGE, "rtl/wrappers/behavioral/sram_dual_clock.sv", "tb/unit/memory/sdram_model.sv", "tb/unit/memory/memory_tb.sv"]
FIFO_SOURCES = [FIFO, "rtl/control/control_bit_synchronizer.sv", "rtl/wrappers/behavioral/sram_dual_clock.sv", "tb/unit/memory/async_fifo_tb.sv"]


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def bench(kind, work):
    """Build and run one bench in work; return (passed, output)."""
    kind, *plusargs = kind.split("+")
    if kind == "memory":
        code, text = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                          "--top-module", "memory_tb", "--Mdir", "obj", "-o", "memory_tb"] + MEMORY_SOURCES,
                         work, work / "build.log")
        if code != 0:
            return None, text
        code, text = run(["timeout", "600", "obj/memory_tb", "+seed=1"] + [f"+{arg}" for arg in plusargs], work,
                         work / "run.log")
        return code == 0 and re.search(r"^PASS$", text, re.M) is not None, text
    outputs = []
    passed = True
    for depth in (2, 4):
        code, text = run(["iverilog", "-g2012", "-P", f"async_fifo_tb.DEPTH_LOG2={depth}", "-o", f"fifo{depth}"]
                         + FIFO_SOURCES, work, work / f"build{depth}.log")
        if code != 0:
            return None, text
        code, text = run(["timeout", "600", "vvp", "-n", f"fifo{depth}", "+seed=1"], work, work / f"run{depth}.log")
        outputs.append(text)
        passed = passed and code == 0 and re.search(r"^PASS$", text, re.M) is not None
    return passed, "\n".join(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/memory/faults")
    parser.add_argument("--only", help="run faults whose name contains this text")
    arguments = parser.parse_args()

    build = ROOT / arguments.build
    rows = []
    outputs = {}
    kinds = {}
    failures = 0
    for name, path, old, new, kind, message in FAULTS:
        if arguments.only and arguments.only not in name:
            continue
        work = build / re.sub(r"\W+", "_", name)
        if work.exists():
            shutil.rmtree(work)
        for source in set(MEMORY_SOURCES + FIFO_SOURCES):
            (work / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / source, work / source)
        text = (work / path).read_text()
        olds, news = (old, new) if isinstance(old, tuple) else ((old,), (new,))
        if any(text.count(line) != 1 for line in olds):
            print(f"{name}: the line to mutate is not found exactly once")
            failures += 1
            continue
        for line, replacement in zip(olds, news):
            text = text.replace(line, replacement)
        (work / path).write_text(text)
        passed, output = bench(kind, work)
        shutil.rmtree(work / "obj", ignore_errors=True)
        for binary in work.glob("fifo[0-9]"):
            binary.unlink()
        outputs[name] = output
        kinds[name] = kind.split("+")[0]
        messages = sorted({line.split(": ", 1)[1].split(" at ")[0][:60] for line in output.splitlines()
                           if line.startswith(("error at", "sdram model error")) and ": " in line})
        if passed is None:
            verdict = "does not build"
            failures += 1
        elif passed and message == "EQUIVALENT":
            verdict = "equivalent"
        elif passed:
            verdict = "NOT CAUGHT"
            failures += 1
        elif message == "EQUIVALENT":
            verdict = "caught, listed as equivalent"
            failures += 1
        elif message is not None and message not in output:
            verdict = f"caught, but not by '{message}'"
            failures += 1
        else:
            verdict = "caught"
        rows.append((name, verdict, "; ".join(messages[:4])))
        print(f"{name:24} {verdict:14} {rows[-1][2]}", flush=True)

    # every check of the benches, and the faults that made it fail
    checks = []
    for source in ["tb/unit/memory/memory_tb.sv", "tb/unit/memory/sdram_model.sv", "tb/unit/memory/async_fifo_tb.sv"]:
        for text in re.findall(r'fail\((?:\$sformatf\()?"([^"]*)"', (ROOT / source).read_text()):
            parts = re.split(r"%[0-9.]*[a-zA-Z]", text.replace("%%", "%"))
            pattern = ".*?".join(re.escape(part) for part in parts)
            checks.append((pathlib.Path(source).stem, text, pattern))
    print(f"\n{'bench':16} {'check':48} faults")
    for bench_name, text, pattern in checks:
        kind = "fifo" if bench_name == "async_fifo_tb" else "memory"
        hits = [name for name, output in outputs.items() if kinds[name] == kind and re.search(pattern, output)]
        print(f"{bench_name:16} {text[:48]:48} {', '.join(hits[:3]) if hits else 'none'}")

    print(f"\n{len(rows)} faults, {failures} not caught as intended")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
