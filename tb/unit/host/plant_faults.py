#!/usr/bin/env python3
"""Planted faults for the host bridge testbench."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

RTL = [
    "rtl/npu_pkg.sv",
    "rtl/control/control_bit_synchronizer.sv",
    "rtl/async_fifo.sv",
    "rtl/core_reset_branch.sv",
    "rtl/host/host_command_engine.sv",
    "rtl/host/host_memory_channel.sv",
    "rtl/host/host_register_master.sv",
    "rtl/host/host_usb_port.sv",
    "rtl/host_interface.sv",
    "rtl/wrappers/fpga/sram_two_port.sv",
    "rtl/wrappers/fpga/sram_dual_clock.sv",
]
TB = [
    "tb/unit/host/usb_fifo_chip.sv",
    "tb/unit/host/register_slave.sv",
    "tb/unit/host/bridge_channel_model.sv",
    "tb/unit/host/host_interface_tb.sv",
]

PORT = "rtl/host/host_usb_port.sv"
ENGINE = "rtl/host/host_command_engine.sv"
MASTER = "rtl/host/host_register_master.sv"
CHANNEL = "rtl/host/host_memory_channel.sv"
TOP = "rtl/host_interface.sv"

# name, [(file, old, new)]
FAULTS = [
    ("drive_under_oe", [(PORT, "else        data_release_q[i] <= ~control.drive;",
                         "else        data_release_q[i] <= ~(control.drive | ~control.oe_n);")]),
    ("drive_half_bus", [(PORT, "else        data_release_q[i] <= ~control.drive;",
                         "else        data_release_q[i] <= ~control.drive | (i >= 4);")]),
    ("read_without_oe", [(PORT, "            result.oe_n = 1'b0;\n            result.mode = MODE_READ_ENABLE;",
                          "            result.oe_n = 1'b0;\n            result.rd_n = ~receive_room;\n"
                          "            result.mode = MODE_READ_ENABLE;")]),
    ("read_in_write", [(PORT, "            result.data_out = send_byte;\n          end else begin\n            result.mode = MODE_IDLE;",
                        "            result.data_out = send_byte;\n            result.rd_n     = 1'b0;\n"
                        "          end else begin\n            result.mode = MODE_IDLE;")]),
    ("no_turn_when_full", [(PORT, "leave_write = receive_wanted & (~send_available | txe_n_q | (burst_count == 6'(BURST_LIMIT)));",
                            "leave_write = receive_wanted & ~send_available;")]),
    ("session_lost_in_wait", [(ENGINE, "      if (session_start) begin\n        state         <= STATE_SESSION_DRAIN;",
                               "      if (session_start & (state != STATE_REGISTER_WAIT)) begin\n"
                               "        state         <= STATE_SESSION_DRAIN;")]),
    ("siwu_low", [(PORT, "      siwu_n_q          <= 1'b1;\n      read_strobe       <= ~control.rd_n;",
                   "      siwu_n_q          <= 1'b0;\n      read_strobe       <= ~control.rd_n;")]),
    ("no_resend", [(PORT, "assign taken          = write_strobe & ~txe_n_pin;", "assign taken          = write_strobe;")]),
    ("txe_one_byte_late", [(PORT, "assign taken          = write_strobe & ~txe_n_pin;",
                            "assign taken          = write_strobe & ~txe_n_q;")]),
    ("offer_every_second_clock", [(PORT, "          if (send_available & ~leave_write) begin",
                                   "          if (send_available & ~leave_write & ~write_strobe) begin")]),
    ("offer_at_session_start", [(PORT, "if (send_available & ~txe_n_q & ~session_start & ~(receive_wanted & last_was_write)) begin",
                                 "if (send_available & ~txe_n_q & ~(receive_wanted & last_was_write)) begin")]),
    ("session_restarts_pair", [(PORT, "      head_half  <= next_half;", "      head_half  <= next_half & ~session_start;")]),
    ("session_keeps_stale", [(PORT, "transmit_tail <= head_index + {3'd0, head_half};",
                              "transmit_tail <= next_index + 4'd3;")]),
    ("escape_decode", [(PORT, "        receive_push_data = ESCAPE;", "        receive_push_data = data_in_q;")]),
    ("no_session_start", [(PORT, "        session_start     = data_in_q == 8'h01;",
                           "        session_start     = 1'b0;")]),
    ("burst_crosses", [(ENGINE, "assign to_boundary = 6'd32 - {1'b0, beat_address[7:3]};",
                        "assign to_boundary = 6'd32;")]),
    ("request_bytes", [(CHANNEL, "request.bytes   <= {command_beats, 3'd0};",
                        "request.bytes   <= {1'b0, command_beats, 2'd0};")]),
    ("write_mask", [(CHANNEL, "assign write_mask  = 8'hFF;", "assign write_mask  = 8'h7F;")]),
    ("request_address", [(CHANNEL, "request.address <= command_entry[25:0];",
                          "request.address <= command_entry[25:0] | 26'd4;")]),
    ("early_beat", [(CHANNEL, "assign write_valid = beat_ready;", "assign write_valid = beat_ready | buffer_write;")]),
    ("late_beats", [(CHANNEL, "(~beat_ready | beat_sent) & ~link_clear;", "(beat_ready & beat_sent) & ~link_clear;")]),
    ("unstable_request", [(MASTER, "      if (~usb_ready)\n        answer_lost <= 1'b1;",
                           "      if (~usb_ready)\n        answer_lost <= 1'b1;\n"
                           "      register_write_data <= register_write_data + {31'd0, state == STATE_REQUEST};")]),
    ("stale_answer", [(ENGINE, "                         + {2'd0, register_pending_next};",
                       "                         + 3'd0;")]),
    ("no_abort", [(ENGINE, "assign abort_needed = burst_fill != 6'd0;", "assign abort_needed = 1'b0;")]),
    ("count_missing", [(MASTER, "        STATE_WAIT:\n          if (register_response_valid) begin\n"
                                "            response_data     <= register_read_data;\n"
                                "            host_access_count <= host_access_count + 16'd1;",
                        "        STATE_WAIT:\n          if (register_response_valid) begin\n"
                        "            response_data     <= register_read_data;")]),
    ("count_lost_answers", [(MASTER, "        STATE_WAIT:\n          if (register_response_valid) begin\n"
                                     "            response_data     <= register_read_data;\n"
                                     "            host_access_count <= host_access_count + 16'd1;",
                             "        STATE_WAIT:\n          if (register_response_valid) begin\n"
                             "            response_data     <= register_read_data;\n"
                             "            host_access_count <= host_access_count + {15'd0, ~answer_lost & usb_ready};")]),
    ("count_marker_twice", [(MASTER, "            if (request_marker) begin\n"
                                     "              host_access_count <= host_access_count + 16'd1;",
                             "            if (request_marker) begin\n"
                             "              host_access_count <= host_access_count + 16'd2;")]),
    ("answer_kept", [(MASTER, "assign response_valid = (state == STATE_RESPOND) & ~answer_lost & usb_ready;",
                      "assign response_valid = state == STATE_RESPOND;"),
                     (MASTER, "if (answer_lost | ~usb_ready | response_ready)", "if (response_ready)")]),
    ("early_write_answer", [(ENGINE, "          if (memory_failed | (outstanding == 6'd0))\n            state <= STATE_COUNT;",
                             "          if (1'b1)\n            state <= STATE_COUNT;")]),
    ("too_many_credits", [(TOP, ".RESULT_DEPTH(2 ** RESULT_DEPTH_LOG2)", ".RESULT_DEPTH(4 * 2 ** RESULT_DEPTH_LOG2)")]),
    ("core_reset_ignored", [(TOP, ".core_ready     (core_ready_usb)", ".core_ready     (1'b1)")]),
    ("read_address", [(ENGINE, "request_entry = {1'b0, 1'b0, header[47:32], 32'd0};",
                       "request_entry = {1'b0, 1'b0, header[15:0], 32'd0};")]),
    ("unknown_byte", [(ENGINE, "8'h01: begin header_left <= 3'd6;", "8'h01, 8'h81: begin header_left <= 3'd6;")]),
    ("short_header", [(ENGINE, "8'h01: begin header_left <= 3'd6;", "8'h01: begin header_left <= 3'd3;")]),
    ("long_answer", [(ENGINE, "response_left  <= 3'd5;", "response_left  <= 3'd6;")]),
    ("short_answer", [(ENGINE, "response_left  <= 3'd5;", "response_left  <= 3'd4;")]),
    ("short_transfer", [(ENGINE, "transfer_left <= {receive_data[0], header[47:40], 3'd0} + 13'd8;",
                         "transfer_left <= {receive_data[0], header[47:40], 3'd0} + 13'd0;")]),
    ("read_word_swap", [(ENGINE, "        beat        <= result_entry[63:0];",
                         "        beat        <= {result_entry[31:0], result_entry[63:32]};")]),
    ("write_byte_order", [(ENGINE, "request_entry = {1'b0, opcode == OPCODE_REGISTER_WRITE, header[15:0], header[47:16]};",
                           "request_entry = {1'b0, opcode == OPCODE_REGISTER_WRITE, header[15:0], header[39:16], header[47:40]};")]),
    ("answer_waits_register", [(ENGINE, "        register_pending <= 1'b0;\n        issue_left    <= '0;",
                                "        issue_left    <= '0;"),
                               (ENGINE, "if (~abort_needed & (~core_ready | (outstanding == 6'd0)))",
                                "if (~abort_needed & ~register_pending & (~core_ready | (outstanding == 6'd0)))")]),
    ("split_escape_kept", [(PORT, "else if (byte_arrived) escape_seen <= data_in_q == ESCAPE;",
                            "else if (byte_arrived) escape_seen <= ~escape_seen & (data_in_q == ESCAPE);")]),
    ("beats_lost_behind_traffic", [(CHANNEL, "            read_pointer <= '0;\n",
                                    "            read_pointer <= abandon ? beats : '0;\n")]),
    ("lost_beats_not_zero", [(ENGINE, "          transmit_data  = 8'h00;\n          zero_push",
                              "          transmit_data  = 8'hFF;\n          zero_push")]),
    ("beat_cut_at_core_reset", [(ENGINE, "      end else if (serial_push) begin\n",
                                 "      end else if (~core_ready) begin\n        serial_left <= '0;\n"
                                 "      end else if (serial_push) begin\n")]),
    ("no_zero_fill", [(ENGINE, "assign read_finished  = (transfer_left == 13'd0) & (serial_left == 4'd0) &",
                       "assign read_finished  = ((transfer_left == 13'd0) | memory_failed) & (serial_left == 4'd0) &")]),
    ("repeat_after_txe_rise", [(PORT, "assign taken          = write_strobe & ~txe_n_pin;",
                                "assign taken          = write_strobe & ~txe_n_pin & ~txe_n_q;")]),
    ("byte_under_rxf_high", [(PORT, "assign byte_arrived = read_strobe_seen & ~rxf_n_q;",
                              "assign byte_arrived = read_strobe_seen;")]),
    ("write_gap_every_burst", [(PORT, "leave_write = receive_wanted & (~send_available | txe_n_q | (burst_count == 6'(BURST_LIMIT)));",
                                "leave_write = (receive_wanted & (~send_available | txe_n_q)) | (burst_count == 6'(BURST_LIMIT));")]),
    ("reset_in_header_fails", [(ENGINE, "if (~core_ready & (state == STATE_WRITE_DATA ||",
                                "if (~core_ready & (state == STATE_HEADER || state == STATE_WRITE_DATA ||"),
                               (ENGINE, "              memory_failed <= ~core_ready;",
                                "              memory_failed <= ~core_ready | memory_failed;"),
                               (ENGINE, "8'h03, 8'h04: begin header_left <= 3'd6; state <= STATE_HEADER; end",
                                "8'h03, 8'h04: begin header_left <= 3'd6; state <= STATE_HEADER; memory_failed <= 1'b0; end")]),
    ("session_answer_repeated", [(ENGINE, "        STATE_SESSION_ANSWER:\n          if (answer_push)\n            state <= STATE_IDLE;",
                                  "        STATE_SESSION_ANSWER:\n          if (answer_push)\n            state <= STATE_SESSION_DRAIN;")]),
    # faults in the testbench's own inputs, for checks no device fault reaches alone
    ("bridge_ignores_hold", [("tb/unit/host/bridge_channel_model.sv",
                              "request_ready <= $urandom_range(99) < request_percent;",
                              "request_ready <= $urandom_range(99) < 50;")]),
    ("core_reset_after_read", [("tb/unit/host/host_interface_tb.sv",
                                "while (bridge.bursts_accepted < start + 1 + cut % 3) @(posedge clk_core);",
                                "while (bridge.bursts_accepted < start + 7) @(posedge clk_core);\n      #100us;")]),
    ("bridge_skips_bursts", [("tb/unit/host/bridge_channel_model.sv",
                              "          memory[current.address + beat_index] = write_data;",
                              "          if (current.address % 64 >= 32) memory[current.address + beat_index] = write_data;")]),
    ("chip_never_pauses", [("tb/unit/host/usb_fifo_chip.sv", "int txe_pause_percent = 2;", "int txe_pause_percent = 0;"),
                           ("tb/unit/host/usb_fifo_chip.sv", "int tx_capacity       = 64;", "int tx_capacity       = 1000000;")]),
    ("chip_rxf_stuck_low", [("tb/unit/host/usb_fifo_chip.sv", "rxf_level <= to_device.size() == 0 || rxf_pause_left > 0 ||",
                             "rxf_level <= rxf_pause_left > 0 ||")]),
]

# every check of the testbench and the models, as it appears in the log
CHECKS = [
    r"chip: device drives D while OE# is low",
    r"chip: device drives part of D",
    r"chip: RD# low without OE# low one cycle before",
    r"chip: RD# and WR# low together",
    r"chip: WR# low while D is not driven",
    r"chip: SIWU# low",
    r"chip: chip model read from an empty buffer",
    r"register slave: request changed or withdrawn before it was accepted",
    r"bridge: request address not a multiple of 8",
    r"bridge: burst crosses a 256-byte boundary",
    r"bridge: request bytes do not match beats",
    r"bridge: write beat outside a write burst",
    r"bridge: write mask not all ones",
    r"bridge: write burst stalled: beats were not all buffered",
    r"FAIL: read data dropped by a full buffer toward usb",
    r"FAIL: .*: received -?\d+, expected \d+",
    r"FAIL: no answer to a session start$",
    r"FAIL: register read data missing",
    r"FAIL: register 0x[0-9a-f]+ read 0x",
    r"FAIL: .*: access count \d+, expected",
    r"FAIL: .*: beat 0x[0-9a-f]+ holds 0x",
    r"FAIL: .*: \d+ beats differ",
    r"FAIL: memory read data byte \d+ missing",
    r"FAIL: memory read answer stopped",
    r"FAIL: memory read byte 0x",
    r"FAIL: .*holds neither old nor new data",
    r"FAIL: .*written in part",
    r"FAIL: .*written after a skipped one",
    r"FAIL: .*still busy after",
    r"FAIL: pipelined register read",
    r"FAIL: pipelined ID read",
    r"FAIL: partial register write reached the register bus",
    r"FAIL: no answer to a session start with the host not reading",
    r"FAIL: no answer to a session start in a memory read",
    r"FAIL: \d+ bytes of a cut answer still sent before the session answer",
    r"FAIL: bytes after the answer to a register read",
    r"FAIL: no answer to a session start after a register read",
    r"FAIL: session start at phase \d+: byte \d+ of the cut answer",
    r"FAIL: memory read byte \d+ is \d+ before a session start",
    r"FAIL: session answer did not come before the held access ended",
    r"FAIL: no answer to a session start with queued requests",
    r"FAIL: disconnect \d+ at \d+: count \d+, expected \d+$",
    r"FAIL: register write before a disconnect has the wrong data",
    r"FAIL: disconnect \d+ at \d+: count \d+, expected \d+ or one more",
    r"FAIL: memory write counted as complete but not all bursts written",
    r"FAIL: final access count",
    r"FAIL: a hazard the checks rely on never occurred",
    r"FAIL: write rate .* per clock with TXE# low",
    r"FAIL: simulation time limit",
    r"FAIL: .*: no answer to the session start$",
    r"FAIL: escape pair 0xa5 0x[0-9a-f]+ from the device",
    r"FAIL: .*: the burst was not waiting at the usb reset",
    r"FAIL: cable pulled behind engine traffic, variant \d+: count",
    r"FAIL: .*: \d+ bursts written, expected the one requested before the pull",
    r"FAIL: .*: data byte \d+ missing",
    r"FAIL: .*: beat \d+ cut after \d+ of its bytes",
    r"FAIL: .*: byte \d+ after the lost beats is 0x[0-9a-f]+, expected zero",
    r"FAIL: .*: no beat lost to the reset",
    r"FAIL: TXE# raised at byte \d+ of the answer: ",
    r"FAIL: RXF# raised at byte \d+ of the command: ",
]


def run_fault(build, name, edits):
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    for path in RTL + TB:
        target = work / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, target)
    for path, old, new in edits:
        target = work / path
        text = target.read_text()
        if text.count(old) != 1:
            return name, None, f"edit does not apply once in {path}: {old[:60]!r}"
        target.write_text(text.replace(old, new))
    compile_log = work / "compile.log"
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "host_interface_tb", "-Mdir", str(work / "sim"),
               "-o", "Vhost_interface_tb"] + [str(work / path) for path in RTL + TB]
    with compile_log.open("w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return name, None, "does not build"
    run_log = work / "run.log"
    try:
        with run_log.open("w") as log:
            subprocess.run([str(work / "sim" / "Vhost_interface_tb"), "+verilator+seed+1"],
                           stdout=log, stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        pass
    shutil.rmtree(work / "sim")
    return name, run_log.read_text(errors="replace"), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/host/faults"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    faults = [fault for fault in FAULTS if not arguments.only or fault[0] in arguments.only]
    fired = {check: [] for check in CHECKS}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, log, error in pool.map(lambda fault: run_fault(build, *fault), faults):
            if error:
                problems.append(f"{name}: {error}")
                print(f"{name:24s} ERROR {error}", flush=True)
                continue
            lines = log.splitlines()
            caught = "PASS" not in lines
            hits = [check for check in CHECKS if any(re.search(check, line) for line in lines)]
            for check in hits:
                fired[check].append(name)
            print(f"{name:24s} {'caught' if caught else 'MISSED'}  {len(hits)} checks fired", flush=True)
            if not caught:
                problems.append(f"{name}: not caught")

    if not arguments.only:
        for check, names in fired.items():
            print(f"  {check:75s} {', '.join(names[:4]) if names else 'NEVER FIRED'}")
            if not names:
                problems.append(f"check never fired: {check}")
    for problem in problems:
        print("problem:", problem)
    print("planted faults: %d, problems: %d" % (len(faults), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
