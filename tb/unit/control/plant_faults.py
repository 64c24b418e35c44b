#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the control RTL and check the unit test catches it."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# name, file, original text, faulty text, a string the failing run must print
FAULTS = [
    ("id_value", "rtl/control/control_registers.sv",
     "REG_ID:          local_data = DEVICE_ID;",
     "REG_ID:          local_data = DEVICE_ID ^ 32'h1;",
     "ID reads"),
    ("early_response", "rtl/control/control_registers.sv",
     "          stage <= stage + 2'd1;",
     "          stage <= 2'd3;",
     "every access answered once"),
    ("ready_in_reset", "rtl/control/control_registers.sv",
     "assign register_ready = rst_n && stage == 2'd0 && !core_checking;",
     "assign register_ready = stage == 2'd0 && !core_checking;",
     "every access answered once"),
    ("zero_size_check", "rtl/control/layer_sequencer.sv",
     " || work.out_channels == '0\n",
     "\n",
     "[start checks] zero output channels"),
    ("channels_check", "rtl/control/layer_sequencer.sv",
     "work.in_channels > 10'd512",
     "work.in_channels > 10'd513",
     "[start checks] 513 input channels"),
    ("output_empty_check", "rtl/control/layer_sequencer.sv",
     "$signed(out_width) < 14'sd1",
     "$signed(out_width) < 14'sd0",
     "[start checks] output width zero"),
    ("alignment_check", "rtl/control/layer_sequencer.sv",
     "work.weight_base[2:0], work.param_base[2:0]",
     "work.param_base[2:0]",
     "[start checks] weight base unaligned"),
    ("resident_input_fit", "rtl/control/layer_sequencer.sv",
     "!(input_matches && input_fits);",
     "!input_matches;",
     "resident input needs one block"),
    ("block_check", "rtl/control/layer_sequencer.sv",
     "else if (work.block_width[1:0] != 2'd0)",
     "else if (work.block_width[0] != 1'b0)",
     "[start checks] block width 14"),
    ("strip_threshold", "rtl/control/layer_sequencer.sv",
     "assign strip_rows = work.f23 ? 9'd4 : 9'd6;",
     "assign strip_rows = work.f23 ? 9'd4 : 9'd5;",
     "[start checks] strip with five row slots"),
    ("groups_bound", "rtl/control/layer_sequencer.sv",
     "work.groups_per_pass > slots)",
     "work.groups_per_pass >= slots)",
     "[next valid layer] layer that keeps both"),
    ("busy_check", "rtl/control/layer_sequencer.sv",
     "  assign launch       = deciding && result == ERROR_NONE && !running;\n"
     "  assign refused      = deciding && (result != ERROR_NONE || running);\n",
     "  assign launch       = deciding && result == ERROR_NONE;\n"
     "  assign refused      = deciding && result != ERROR_NONE;\n",
     "[busy] start while running is refused with BUSY"),
    ("refusal_keeps_record", "rtl/control/layer_sequencer.sv",
     "if (refused || error_now || abort_request)",
     "if (error_now || abort_request)",
     "RESIDENCY"),
    ("stuck_after_refusal", "rtl/control/layer_sequencer.sv",
     "        default:\n          step <= STEP_IDLE;",
     "        default:\n          if (launch) step <= STEP_IDLE;",
     "FAIL"),
    ("pair_words_width", "rtl/control/layer_sequencer.sv",
     "assign pair_words = 6'((11'(in_pairs) + 11'd15) >> 4);",
     "assign pair_words = 6'((7'(in_pairs) + 7'd15) >> 4);",
     "config_out field pair_words"),
    ("no_abort_pulse", "rtl/control/layer_sequencer.sv",
     "layer_abort   <= !layer_end;",
     "layer_abort   <= !layer_end && !memory_error;",
     "an error pulses layer_abort once"),
    ("front_idle_ignored", "rtl/control/layer_sequencer.sv",
     "(done_seen || layer_done) && front_idle\n",
     "(done_seen || layer_done)\n",
     "busy until front_idle"),
    ("end_on_done_alone", "rtl/control/layer_sequencer.sv",
     " && front_idle\n                          && (bursts_open_next == '0 || error_pending != ERROR_NONE);",
     " && front_idle;",
     "the cycle after the last output completion"),
    ("counting_when_idle", "rtl/control/event_counters.sv",
     "assign increment = {COUNTERS{running}} & {",
     "assign increment = {",
     "counters hold while idle"),
    ("no_clear_at_start", "rtl/control_block.sv",
     "counter_clear       <= clear_late || launching;",
     "counter_clear       <= clear_late;",
     "[counters] counters with exclusive lane states"),
    ("window_not_delayed", "rtl/control_block.sv",
     "counting            <= running && running_late[0] && running_late[1];",
     "counting            <= running;",
     "counters after a layer with random events"),
    ("window_after_one_idle_cycle", "rtl/control_block.sv",
     "counting            <= running && running_late[0] && running_late[1];",
     "counting            <= running && running_late[1];",
     "second start 1 cycles from the end"),
    ("launch_after_one_idle_cycle", "rtl/control_block.sv",
     "launch_event        <= running && running_late[0] && running_late[1] && !counting;",
     "launch_event        <= running && running_late[1] && !counting;",
     "second start record at"),
    ("limiter_not_delayed", "rtl/control_block.sv",
     "assign stall = {limiter_stall,",
     "assign stall = {limiter_stall_entered,",
     "kept records match the events of their cycle in order"),
    ("late_final_counts", "rtl/control/event_counters.sv",
     "  assign increment = {COUNTERS{running}} & {stall, tile_finished, transform_busy, lane_busy, 1'b1};\n"
     "\n"
     "  always_ff @(posedge clk or negedge rst_n)\n"
     "    if (!rst_n)\n"
     "      count <= '0;\n"
     "    else\n"
     "      for (int n = 0; n < COUNTERS; n++)\n"
     "        if (clear)\n",
     "  logic [COUNTERS-1:0] increment_now;\n"
     "  logic                clear_late;\n"
     "\n"
     "  assign increment_now = {COUNTERS{running}} & {stall, tile_finished, transform_busy, lane_busy, 1'b1};\n"
     "\n"
     "  always_ff @(posedge clk) begin\n"
     "    increment  <= increment_now;\n"
     "    clear_late <= clear;\n"
     "  end\n"
     "\n"
     "  always_ff @(posedge clk or negedge rst_n)\n"
     "    if (!rst_n)\n"
     "      count <= '0;\n"
     "    else\n"
     "      for (int n = 0; n < COUNTERS; n++)\n"
     "        if (clear_late)\n",
     "no counter increases after STATUS done reaches the read flop"),
    ("clear_not_delayed", "rtl/control_block.sv",
     "counter_clear       <= clear_late || launching;",
     "counter_clear       <= clear_counters || launching;",
     "CYCLES after a clear"),
    ("launch_record_early", "rtl/control_block.sv",
     "launch_event        <= running && running_late[0] && running_late[1] && !counting;",
     "launch_event        <= running && running_late[0] && !counting;",
     "sparse trace matches the events exactly"),
    ("clear_off_phase", "rtl/control_block.sv",
     "assign clear_counters = register_phase && command_clear_counters;",
     "assign clear_counters = !register_phase && command_clear_counters;",
     "CYCLES after a clear"),
    ("start_without_phase", "rtl/control_block.sv",
     "assign start_request  = register_phase && command_start;",
     "assign start_request  = command_start;",
     "core cycles after the start was accepted"),
    ("timestamp_from_zero", "rtl/control/trace_capture.sv",
     "      timestamp      <= 32'hFFFF_FFFE;",
     "      timestamp      <= '1;",
     "sparse trace matches the events exactly"),
    ("drop_count", "rtl/control/trace_capture.sv",
     "events_dropped <= events_dropped + 16'(staged_count);",
     "events_dropped <= events_dropped + 16'd1;",
     "dropped count"),
    ("no_drain_hold", "rtl/control/trace_capture.sv",
     "assign drain_hold  = read_enable && read_record == write_record;",
     "assign drain_hold  = 1'b0;",
     "never reads and writes one address"),
    ("core_reset_without_drain", "rtl/reset_control.sv",
     "          if (drained_sync) begin",
     "          if (1'b1) begin",
     "core not reset before the bridge has drained"),
    ("core_status_early", "rtl/reset_control.sv",
     "            core_hold  <= 1'b1;\n",
     "            core_hold  <= 1'b1;\n            core_in_reset <= 1'b0;\n",
     "reset status bits clear only after the reset ends"),
    ("sdram_reset_without_quiet", "rtl/reset_control.sv",
     "          if (quiet_sync) begin",
     "          if (1'b1) begin",
     "SDRAM domain not reset before quiet"),
    ("watchdog_threshold", "rtl/reset_control.sv",
     "localparam logic [4:0] USB_TIMEOUT    = 5'd16;",
     "localparam logic [4:0] USB_TIMEOUT    = 5'd8;",
     "watchdog fires"),
    ("toggle_reset_by_usb", "rtl/reset_control.sv",
     "  always_ff @(posedge clk_usb or negedge usb_alive_n)\n    if (!usb_alive_n) begin",
     "  always_ff @(posedge clk_usb or negedge rst_usb_n)\n    if (!rst_usb_n) begin",
     "usb domain leaves reset"),
    ("mode_bit_not_written", "rtl/control/control_registers.sv",
     "shadow.f23              <= register_write_data[18];",
     "shadow.f23              <= 1'b0;",
     "[register] shadow 0060 keeps its fields"),
    ("mode_bit_not_read", "rtl/control/control_registers.sv",
     "{13'd0, shadow.f23, shadow.weights_resident,",
     "{13'd0, 1'b0, shadow.weights_resident,",
     "[register] shadow 0060 keeps its fields"),
    ("f23_tiles_x", "rtl/control/layer_sequencer.sv",
     "tiles_x = 10'((out_width + 14'd1) >> 1);",
     "tiles_x = 10'((out_width + 14'd2) >> 1);",
     "[f23] F(2,3) 28x28, 64 to 64: tiles_x"),
    ("f23_tiles_y", "rtl/control/layer_sequencer.sv",
     "tiles_y = 10'((out_height + 14'd1) >> 1);",
     "tiles_y = 10'((out_height + 14'd3) >> 2);",
     "[f23] F(2,3) 28x28, 64 to 64: tiles_y"),
    ("f23_block_tiles", "rtl/control/layer_sequencer.sv",
     ": work.f23 ? work.block_width[10:1] : work.block_width[11:2];",
     ": work.block_width[11:2];",
     "[f23] F(2,3) column blocks: block_tiles"),
    ("f23_groups", "rtl/control/layer_sequencer.sv",
     "dividend = 13'(work.out_channels) + (work.f23 ? 13'd5 : 13'd2);",
     "dividend = 13'(work.out_channels) + 13'd2;",
     "[f23] F(2,3) 9x13, 37 to 7: groups"),
    ("f23_size_limit", "rtl/control/layer_sequencer.sv",
     "assign size_limit = work.f23 ? 12'd2046 : 12'd4092;",
     "assign size_limit = work.f23 ? 12'd2047 : 12'd4092;",
     "[f23] F(2,3) height 2047"),
    ("f23_strip", "rtl/control/layer_sequencer.sv",
     "assign strip_rows = work.f23 ? 9'd4 : 9'd6;",
     "assign strip_rows = work.f23 ? 9'd3 : 9'd6;",
     "[f23] F(2,3) strip with three row slots"),
    ("weights_record_without_mode", "rtl/control/layer_sequencer.sv",
     "assign weights_key = {work.weight_base, work.param_base, work.in_channels, work.out_channels,\n"
     "                        work.f23};",
     "assign weights_key = {work.weight_base, work.param_base, work.in_channels, work.out_channels,\n"
     "                        weights_record.f23};",
     "[f23] weights resident in F(2,3) after an F(4,3) layer"),
    ("weights_record_mode_from_shadow", "rtl/control/layer_sequencer.sv",
     "                               config_out.desc.f23};",
     "                               shadow.f23};",
     "[f23] F(2,3) weights resident after MODE changed under the last layer"),
    ("weights_held_by_f43_groups", "rtl/control/layer_sequencer.sv",
     "assign weights_held_end   = config_out.groups <= 8'(config_out.slots);",
     "assign weights_held_end   = 8'((9'(config_out.desc.out_channels) + 9'd2) / 9'd3) <= 8'(config_out.slots);",
     "[f23] F(2,3) 30 channels, 5 groups in 8 slots"),
    ("divider_nonblocking", "rtl/wrappers/behavioral/clock_divider.sv",
     "      clk_divided = ~clk_divided;",
     "      clk_divided <= ~clk_divided;",
     "logs differ"),
]


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode


def build(source, wrappers, directory):
    rtl = [source / "rtl/npu_pkg.sv", source / "rtl/control_block.sv", source / "rtl/core_reset_branch.sv",
           source / "rtl/reset_control.sv"]
    rtl += sorted((source / "rtl/control").glob("*.sv"))
    rtl += sorted((source / "rtl/wrappers" / wrappers).glob("*.sv"))
    tb = [ROOT / "tb/unit/control/control_reference.sv", ROOT / "tb/unit/control/control_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--x-initial-edge", "-j", "1", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-DECLFILENAME", "-CFLAGS", "-O0",
               "--top-module", "control_tb", "-Mdir", str(directory), "-o", "Vcontrol_tb"]
    return run(command + [str(path) for path in rtl + tb], directory / "build.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/control")
    parser.add_argument("--reference-log", default="build/control/fpga.log")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    base = ROOT / arguments.build / "faults"
    reference = ROOT / arguments.reference_log
    if not reference.is_file():
        sys.exit(f"missing {reference}: run make control-test first")

    selected = [fault for fault in FAULTS if not arguments.names or fault[0] in arguments.names]
    caught = 0
    rows = []
    for name, path, original, faulty, expected in selected:
        directory = base / name
        shutil.rmtree(directory, ignore_errors=True)
        source = directory / "source"
        for folder in ("rtl/control", "rtl/wrappers/behavioral"):
            shutil.copytree(ROOT / folder, source / folder)
        for file in ("rtl/npu_pkg.sv", "rtl/control_block.sv", "rtl/core_reset_branch.sv", "rtl/reset_control.sv"):
            shutil.copy(ROOT / file, source / file)
        text = (source / path).read_text()
        if text.count(original) != 1:
            rows.append((name, "NOT PLANTED", "original text not found once"))
            continue
        (source / path).write_text(text.replace(original, faulty))

        if build(source, "behavioral", directory) != 0:
            rows.append((name, "NOT BUILT", f"see {directory / 'build.log'}"))
            continue
        log = directory / "core.log"
        status = run([str(directory / "Vcontrol_tb"), "+seed=1", "+verilator+error+limit+100000",
                      f"+log={log}"], directory / "run.log")
        output = (directory / "run.log").read_text()
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        differ = log.is_file() and log.read_text() != reference.read_text()
        for path in directory.iterdir():
            if path.is_file() and path.suffix != ".log":
                path.unlink()
        if differ:
            failures.append("logs differ from the fpga-wrapper run")
        detected = status != 0 or differ
        matched = any(expected in line for line in failures)
        if detected and matched:
            caught += 1
            rows.append((name, "CAUGHT", failures[0] if failures else ""))
        elif detected:
            rows.append((name, "CAUGHT ELSEWHERE", failures[0] if failures else output[-200:]))
        else:
            rows.append((name, "MISSED", ""))

    for name, verdict, detail in rows:
        print(f"{name:28s} {verdict:16s} {detail[:110]}")
    print(f"{caught} passed, {len(selected) - caught} failed")
    return 0 if caught == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
