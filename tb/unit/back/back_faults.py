#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# name, file, original text, planted text, case, and the message the bench must print
FAULTS = [
    ("realigner_offset", "rtl/back/weight_dma.sv",
     "if (offset == 3'(n)) aligned = window[8*n +: 64];", "if (offset == 3'(n)) aligned = window[8*n + 8 +: 64];",
     "c3_o5_blocks", "V' record"),
    ("load_first", "rtl/back/lane.sv",
     "(row_first[k/6] ? '0 : accumulator)", "accumulator",
     "c3_o5_blocks", "tap y"),
    ("inverse_row", "rtl/back/output_unit.sv",
     "result[1*SUM_BITS +: SUM_BITS] = b + {d[SUM_BITS-2:0], 1'b0};",
     "result[1*SUM_BITS +: SUM_BITS] = b + {d[SUM_BITS-3:0], 2'b0};",
     "c3_o5_blocks", "tap s"),
    ("divide_stage", "rtl/back/output_unit.sv",
     "{divide_2[19:0], 12'b0}", "{divide_2[20:0], 11'b0}",
     "c3_o5_blocks", "tap q"),
    ("saturate_low", "rtl/back/output_unit.sv",
     "saturated <= 8'h80;", "saturated <= 8'h81;",
     "c3_o5_blocks", "tap o"),
    ("rounding", "rtl/back/output_unit.sv",
     "assign rounded = 8'((shifted[8:0] + 9'd1) >> 1);", "assign rounded = 8'(shifted[8:1]);",
     "c64_o8_resident", "tap o"),
    ("byte_order", "rtl/back/output_dma.sv",
     "placed_data[8*position +: 8] = bank_read_data[n];", "placed_data[8*position +: 8] = bank_read_data[2 - n];",
     "c3_o5_blocks", "output byte tile"),
    ("run_address", "rtl/back/output_dma.sv",
     "request_address <= {pixel_address[ADDRESS_BITS-1:3], 3'b0};",
     "request_address <= {pixel_address[ADDRESS_BITS-1:3], 3'b0} + 26'd8;",
     "c1_o1", "output byte tile"),
    ("clip_height", "rtl/back/output_dma.sv",
     "(pixel_y < config_in.out_height)", "(pixel_y <= config_in.out_height)",
     "c3_o5_blocks", "outside every output map"),
    ("flush_mask", "rtl/back/output_dma.sv",
     "push_beat = {pack_mask[7:0], pack_data[63:0]};", "push_beat = {8'hFF, pack_data[63:0]};",
     "c3_o5_blocks", "enabled"),
    ("busy_inactive", "rtl/back/lane_control.sv",
     "assign lane_busy    = issue ? active : '0;", "assign lane_busy    = issue ? 3'b111 : '0;",
     "c3_o5_blocks", "lane busy"),
    ("stall_overlap", "rtl/back/lane_control.sv",
     "assign stall_tile   = running && slot_loaded && !tile_ready;",
     "assign stall_tile   = running && !tile_ready;",
     "c5_o7_slow", "two stall causes"),
    ("tile_finished", "rtl/back/lane_control.sv",
     "assign tile_finished = s6.valid && s6.tile_end;", "assign tile_finished = s6.valid && s6.last;",
     "c3_o5_blocks", "tiles finished"),
    ("pass_start", "rtl/back/lane_control.sv",
     "assign pass_start   = issue && pass_fresh;", "assign pass_start   = issue && last_channel && pass_fresh;",
     "c3_o64_wide_pass", "pass starts"),
    ("bubble", "rtl/back/lane_control.sv",
     "assign issue       = running && slot_loaded && tile_ready && hold_ready;",
     "assign issue       = running && slot_loaded && tile_ready && hold_ready && !s1.valid;",
     "perf_28x28", "limit 10453"),
    ("early_release", "rtl/back/lane_control.sv",
     "assign s0.release_slot = last_channel && last_tile;", "assign s0.release_slot = last_channel && last_group;",
     "c37_o64_ring", "tap y"),
    ("early_read", "rtl/back/lane_control.sv",
     "assign tile_ready  = (tiles_pending != 2'd0);", "assign tile_ready  = 1'b1;",
     "c5_o7_slow", "half that holds no tile"),
    ("weight_error", "rtl/back_end.sv",
     "else memory_error <= (weight_done_entered && weight_error_entered) ||",
     "else memory_error <= 1'b0 &&",
     "weight_error", "memory_error pulses"),
    ("abort_ignored", "rtl/back/weight_dma.sv",
     "    end else if (layer_abort) begin\n      running       <= 1'b0;\n      request_state <= REQUEST_IDLE;\n",
     "    end else if (layer_abort) begin\n",
     "abort", "outside a running layer"),
    ("request_bytes", "rtl/back/weight_dma.sv",
     "assign request.bytes   = {6'(burst_beats) + 6'd1, 3'b0};", "assign request.bytes   = {1'b0, burst_beats, 3'b0};",
     "c1_o1", "weight request bytes"),
    ("buffer_room", "rtl/back/weight_dma.sv",
     "+ 8'd1) <= 8'(1 << BUFFER_LOG2);", "+ 8'd1) <= 8'(2 << BUFFER_LOG2);",
     "c64_o64_passes", "simulation did not finish"),
    ("resident_slots", "rtl/back/weight_dma.sv",
     "groups_loaded     <= config_in.desc.weights_resident ? config_in.groups : '0;",
     "groups_loaded     <= '0;",
     "c64_o8_resident", "timed out"),
    ("consumed_per_group", "rtl/back/lane_control.sv",
     "tile_consumed     <= issue && last_channel && last_group && !layer_abort;",
     "tile_consumed     <= issue && last_channel && !layer_abort;",
     "c3_o5_blocks", "half that holds no tile"),
    ("channel_range", "rtl/back/lane_control.sv",
     "tile_read_channel <= channel;", "tile_read_channel <= channel + 10'd1;",
     "c3_o5_blocks", "channel beyond C_in"),
    ("weight_word_early", "rtl/back/lane_control.sv",
     "weight_read_address[l]    <= read_address;", "weight_read_address[l]    <= issue_address;",
     "c3_o5_blocks", "tap y"),
    ("tile_word_early", "rtl/back/lane_control.sv",
     "assign enable_ahead[l] = (s2.valid && s2.active[l])", "assign enable_ahead[l] = (s1.valid && s1.active[l])",
     "c3_o5_blocks", "tap y"),
    ("request_dropped", "rtl/back/output_dma.sv",
     "if (accept) request_offer <= 1'b0;", "if (request_valid) request_offer <= 1'b0;",
     "c3_o5_blocks", "timed out"),
    ("run_gap", "rtl/back/output_dma.sv",
     "placed_mask[position] = 1'b1;", "placed_mask[position] = (n != 1);",
     "c3_o5_blocks", "not one run"),
    ("done_early", "rtl/back/output_dma.sv",
     "if (beats_owed == '0 && outstanding == '0 && weight_idle) begin",
     "if (beats_owed == '0 && weight_idle) begin",
     "c5_o7_slow", "traffic still outstanding"),
    ("unaligned_run", "rtl/back/output_dma.sv",
     "request_address <= {pixel_address[ADDRESS_BITS-1:3], 3'b0};",
     "request_address <= pixel_address;",
     "c3_o5_blocks", "unaligned output request"),
    ("done_repeats", "rtl/back/output_dma.sv",
     "              state      <= IDLE;\n              layer_done <= 1'b1;",
     "              layer_done <= 1'b1;",
     "c3_o5_blocks", "activity outside a layer"),
    ("f23_cross_column", "rtl/back/output_unit.sv",
     "3'd0, 3'd1: begin plan.opposite_odd  = 1'b1; plan.cross_even = 1'b1; end",
     "3'd0, 3'd1: begin plan.opposite_odd  = 1'b1; plan.cross_odd  = 1'b1; end",
     "f23_c3_o7_blocks", "tap s"),
    ("f23_row_zero", "rtl/back/output_unit.sv",
     "plan.own_even = (step < 3'd3) || (step == 3'd5);", "plan.own_even = (step < 3'd6);",
     "f23_c3_o7_blocks", "tap s"),
    ("f23_column_label", "rtl/back/output_unit.sv",
     "plan.cross_odd  = 1'b1; plan.label = 3'd5; end", "plan.cross_odd  = 1'b1; end",
     "f23_c3_o7_blocks", "tap s"),
    ("f23_x_select", "rtl/back/output_unit.sv",
     "f23 ? row_out[3*SUM_BITS +: SUM_BITS] : row_out[1*SUM_BITS +: SUM_BITS]", "row_out[1*SUM_BITS +: SUM_BITS]",
     "f23_c1_o1", "tap s"),
    ("rotate_direction", "rtl/back/lane.sv",
     "(k%6 + 1)%6", "(k%6 + 5)%6",
     "c3_o5_blocks", "tap s"),
    ("rotate_seventh", "rtl/back/output_unit.sv",
     "rotate_next = (column < 3'd5);", "rotate_next = (column < 3'd6);",
     "f23_c3_o7_blocks", "tap s"),
    ("f23_half_rows", "rtl/back/output_unit.sv",
     "(i < 2 && second == 1'(i) &&", "(i < 2 && 1'b0 == 1'(i) &&",
     "f23_c1_o1", "tap s"),
    ("f23_last_element", "rtl/back/output_unit.sv",
     "tap_q_valid <= issued_valid[4] && issued_element[4] == (f23 ? 4'd7 : 4'd15);",
     "tap_q_valid <= issued_valid[4] && issued_element[4] == 4'd15;",
     "f23_c1_o1", "tap q"),
    ("f23_second_parameters", "rtl/back/lane_control.sv",
     "if (hold_second[l]) hold_parameters[l] <= parameter_read_data[l];", "",
     "f23_c3_o7_blocks", "tap o"),
    ("f23_parameter_half", "rtl/back/weight_dma.sv",
     "assign parameter_write_address = {consume_slot, parameter_half};",
     "assign parameter_write_address = {consume_slot, 1'b0};",
     "f23_c3_o7_blocks", "tap o"),
    ("f23_zero_parameters", "rtl/back/weight_dma.sv",
     "assign parameter_write_data    = zero_parameter ? '0 : current[53:0];",
     "assign parameter_write_data    = current[53:0];",
     "f23_c64_o7_raw", "tap o"),
    ("f23_record_lanes", "rtl/back/weight_dma.sv",
     "assign lanes = config_in.desc.f23 ?", "assign lanes = 1'b0 ?",
     "f23_c3_o7_blocks", "V' record"),
    ("f23_lane_pairs", "rtl/back/lane_control.sv",
     "assign lanes = config_in.desc.f23 ?", "assign lanes = 1'b0 ?",
     "f23_c3_o7_blocks", "lane busy"),
    ("f23_byte_stride", "rtl/back/output_dma.sv",
     "32'(pack_fill) + 2*n + 32'(read_pending_half) == position",
     "32'(pack_fill) + n + 32'(read_pending_half) == position",
     "f23_c3_o7_blocks", "output byte tile"),
    ("f23_read_half", "rtl/back/output_dma.sv",
     "{1'b0, read_half, pixel_row[0], pixel_column[0]}", "{1'b0, 1'b0, pixel_row[0], pixel_column[0]}",
     "f23_c3_o7_blocks", "output byte tile"),
    ("f23_tile_rows", "rtl/back/output_dma.sv",
     "row_step           <= {config_in.desc.out_pitch[ADDRESS_BITS-3:0], 2'b0} >> config_in.desc.f23;",
     "row_step           <= {config_in.desc.out_pitch[ADDRESS_BITS-3:0], 2'b0} << config_in.desc.f23;",
     "f23_c3_o7_blocks", "output byte tile"),
    ("f23_split", "rtl/back/output_dma.sv",
     "request_split   <= run_long;", "request_split   <= 1'b0;",
     "f23_c4_o300_split", "timed out"),
    ("f23_reads_after_second_grant", "rtl/back/output_dma.sv",
     "              state <= READ;\n              if (request_split) begin",
     "              state <= request_split ? REQUEST : READ;\n              if (request_split) begin",
     "f23_c4_o300_split", "timed out"),
    ("f23_second_replaced", "rtl/back/output_dma.sv",
     "DRAIN: if (!request_offer) state <= FLUSH;", "DRAIN: state <= FLUSH;",
     "f23_c4_o300_split", "output byte tile"),
    ("f23_beats_before_grant", "rtl/back/output_dma.sv",
     "assign write_valid = beats_owing && (aborting || fifo_count != '0);",
     "assign write_valid = aborting || fifo_count != '0;",
     "f23_c4_o300_split", "without an accepted request"),
    ("f23_bubble", "rtl/back/lane_control.sv",
     "assign issue       = running && slot_loaded && tile_ready && hold_ready;",
     "assign issue       = running && slot_loaded && tile_ready && hold_ready && !s1.valid;",
     "f23_perf_28x28", "limit 29268"),
    ("copy_first_early", "rtl/back/lane_control.sv",
     "first[l]                  <= s4.first;", "first[l]                  <= (l == 1) ? s3.first : s4.first;",
     "c3_o5_blocks", "tap y"),
    ("copy_weight_address", "rtl/back/lane_control.sv",
     "weight_read_address[l]    <= read_address;",
     "weight_read_address[l]    <= (l == 2) ? read_address + 9'd1 : read_address;",
     "c3_o5_blocks", "tap y"),
    ("copy_parameter_half", "rtl/back/weight_read_port.sv",
     "parameter_read_address_entered <= parameter_read_address;",
     "parameter_read_address_entered <= {parameter_read_address[6:1], 1'b0};",
     "f23_c3_o7_blocks", "tap o"),
    ("copy_abort_kept", "rtl/back/lane.sv",
     "    end else if (layer_abort) begin\n      row_enable     <= '0;\n      row_accumulate <= '0;\n"
     "      row_first      <= '0;\n      row_last       <= '0;\n    end else begin",
     "    end else begin",
     "abort", "lane copy"),
    ("copy_hold_group", "rtl/back/output_unit.sv",
     "hold_group     <= hold_load_group;", "hold_group     <= hold_load_group + 6'd1;",
     "c3_o64_wide_pass", "lane copy"),
]


def run(command, log):
    with open(log, "w") as f:
        return subprocess.run(command, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--wrappers", required=True)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    missed = 0
    for name, path, original, planted, case, message in FAULTS:
        if args.only and name not in args.only:
            continue
        directory = os.path.join(build, name)
        shutil.rmtree(directory, ignore_errors=True)
        os.makedirs(os.path.join(directory, "rtl", "back"))
        sources = ["rtl/npu_pkg.sv", "rtl/core_reset_branch.sv", "rtl/back_end.sv"] + \
                  sorted(os.path.join("rtl/back", f) for f in os.listdir(os.path.join(ROOT, "rtl/back")))
        copies = []
        for source in sources:
            target = os.path.join(directory, source)
            with open(os.path.join(ROOT, source)) as f:
                text = f.read()
            if source == path:
                if text.count(original) != 1:
                    print(f"{name}: the line to change is not found exactly once in {path}")
                    missed += 1
                    break
                text = text.replace(original, planted)
            with open(target, "w") as f:
                f.write(text)
            copies.append(target)
        else:
            models = [os.path.join(args.wrappers, "sram_two_port.sv"), os.path.join(args.wrappers, "clock_gate.sv")]
            sim = os.path.join(directory, "sim")
            code = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--top-module", "back_tb", "-Mdir", sim, "-o", "Vback_tb"] + copies + models +
                       ["tb/unit/back/back_tb.sv"], os.path.join(directory, "build.log"))
            if code != 0:
                print(f"{name}: does not build")
                missed += 1
                continue
            case_directory = os.path.join(directory, "case")
            os.makedirs(os.path.join(case_directory, "out"))
            model = os.path.join(HERE, "back_model.py")
            run([sys.executable, model, "generate", case, case_directory], os.path.join(directory, "generate.log"))
            run([os.path.join(sim, "Vback_tb"), f"+case={case_directory}", f"+out={case_directory}/out"],
                os.path.join(directory, "sim.log"))
            code = run([sys.executable, model, "check", case, case_directory], os.path.join(directory, "check.log"))
            with open(os.path.join(directory, "check.log")) as f:
                checked = f.read()
            with open(os.path.join(directory, "sim.log")) as f:
                simulated = f.read()
            caught = code != 0 and (message in checked or message in simulated)
            print(f"{name}: {'caught' if caught else 'MISSED'} ({case}, expecting '{message}')", flush=True)

            # the logs stay, the simulator build of each copy is large
            shutil.rmtree(sim, ignore_errors=True)
            if not caught:
                missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
