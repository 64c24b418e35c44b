#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# name, file, original text, faulty text, message the bench must print
FAULTS = [
    ("transform coefficient", "rtl/front/transform_line.sv",
     "near_even = x4 - (x2 <<< 2);", "near_even = x4 - (x2 <<< 1);", "U mismatch"),
    ("DMA bank mapping", "rtl/front/input_dma.sv",
     "+ x_lane_pair[lane][3:0];", "+ x_lane_pair[lane][3:0] + 4'd1;", "U mismatch"),
    ("bank conflict ignored", "rtl/front/tile_fetch.sv",
     "conflict      = |(b_want & write_claim);", "conflict      = 1'b0;", "U mismatch"),
    ("port B reads turned the wrong way", "rtl/front/tile_fetch.sv",
     "b_rotated[0] <= {b_rotated[0][BANK_COUNT-2:0], b_rotated[0][BANK_COUNT-1]};",
     "b_rotated[0] <= {b_rotated[0][0], b_rotated[0][BANK_COUNT-1:1]};", "U mismatch"),
    ("edge not zeroed", "rtl/front/tile_fetch.sv",
     "(r_mask[row][column] && !r_pad) ? word[15:8] : 8'd0,\n"
     "                                      r_mask[row][column] ? word[7:0] : 8'd0}",
     "!r_pad ? word[15:8] : 8'd0, word[7:0]}", "U mismatch"),
    ("padding channel kept", "rtl/front/tile_fetch.sv",
     "(r_mask[row][column] && !r_pad) ? word[15:8]", "r_mask[row][column] ? word[15:8]", "odd"),
    ("tile buffer parity", "rtl/front/tile_buffer.sv",
     "read_data <= read_odd ? odd_data : even_data;", "read_data <= read_odd ? even_data : odd_data;",
     "tile buffer read"),
    ("tile buffer half", "rtl/front/tile_buffer.sv",
     "assign read_address   = {request_half, request_channel[8:1]};",
     "assign read_address   = {~request_half, request_channel[8:1]};", "tile buffer read"),
    ("tile buffer request not registered", "rtl/front/tile_buffer.sv",
     "read_pending <= request_enable;", "read_pending <= read_enable;", "tile buffer read"),
    ("half not awaited", "rtl/front/tile_fetch.sv",
     "half_free     = halves_used != 2'd2;", "half_free     = 1'b1;", "busy half"),
    ("odd transform counted for padding", "rtl/front_end.sv",
     "{window_valid & window_odd_real, window_valid}", "{window_valid, window_valid}", "TRANSFORM1_BUSY"),
    ("row stall not raised", "rtl/front/tile_fetch.sv",
     "stall_row  <= (state == FETCH_WAIT) && !rows_ok;", "stall_row  <= 1'b0;", "no row stall"),
    ("idle before completions", "rtl/front/input_dma.sv",
     "traffic_idle_held   = (expected_held == 8'd0) && (open_held == 8'd0);",
     "traffic_idle_held   = (expected_held == 8'd0);",
     "idle with requests outstanding"),
    ("abort keeps issuing", "rtl/front/input_dma.sv",
     "end else if (layer_abort) begin\n      issue_state   <= ISSUE_IDLE;",
     "end else if (1'b0) begin\n      issue_state   <= ISSUE_IDLE;", "after abort"),
    ("memory error lost", "rtl/front/input_dma.sv",
     "memory_error   <= (done_valid & done_error) | (written_off & traffic_open);",
     "memory_error   <= written_off & traffic_open;", "memory errors reported"),
    ("request bytes", "rtl/front/input_dma.sv",
     "request.bytes   <= {burst_beats, 3'b000};", "request.bytes   <= {burst_beats, 3'b000} - 9'd8;",
     "request bytes"),
    ("unaligned burst", "rtl/front/input_dma.sv",
     "burst_address <= {row_address[25:3], 3'b000};", "burst_address <= row_address;", "unaligned request"),
    ("buffer room ignored", "rtl/front/input_dma.sv",
     "buffer_room = ({1'b0, live_beats}", "buffer_room = 1'b1 || ({1'b0, live_beats}", "in one cycle"),
    ("half fetch rate", "rtl/front/tile_fetch.sv",
     "issue         = (state == FETCH_RUN) && !conflict;",
     "issue         = (state == FETCH_RUN) && !conflict && !p_valid;", ("resident layer took", "cycles apart")),
    ("resident layer reloads", "rtl/front/input_dma.sv",
     "if (layer_start && !desc.input_resident) begin", "if (layer_start) begin",
     "input-resident layer read the input"),
    ("rows released early", "rtl/front/tile_fetch.sv",
     "release_next  <= block_base + {18'd0, row_release};",
     "release_next  <= block_base + {18'd0, row_release} + 32'd2;", "U mismatch"),
    ("row used before loaded", "rtl/front/tile_fetch.sv",
     "rows_ok       <= rows_loaded_next > need_row;", "rows_ok       <= rows_loaded_next >= need_row;",
     "U mismatch"),
    ("one pair too many", "rtl/front/tile_fetch.sv",
     "last_pair <= 10'(pair) == config_in.in_pairs - 10'd2;", "last_pair <= 10'(pair) == config_in.in_pairs - 10'd1;",
     "extra tap"),
    ("odd half never reported", "rtl/front/tile_buffer.sv",
     "tile_written <= write_valid & write_last & ~flush;",
     "tile_written <= write_valid & write_last & ~flush & ~write_half;", ("tiles written", "timed out")),
    ("even transform count", "rtl/front_end.sv",
     "{window_valid & window_odd_real, window_valid}", "{window_valid & window_odd_real, window_valid & window_odd_real}",
     "TRANSFORM0_BUSY"),
    ("one beat too many", "rtl/front/input_dma.sv",
     "row_beats   = (16'(row_address[2:0]) + row_bytes + 16'd7) >> 3;",
     "row_beats   = (16'(row_address[2:0]) + row_bytes + 16'd15) >> 3;", "left in the row"),
    ("first pass only", "rtl/front/input_dma.sv",
     "passes_left <= config_in.input_fits ? 8'd1 : config_in.passes;", "passes_left <= 8'd1;",
     ("rows never requested", "timed out")),
    ("bank stall counted while idle", "rtl/front/tile_fetch.sv",
     "stall_bank <= (state == FETCH_RUN) && conflict;", "stall_bank <= (state == FETCH_WAIT);",
     "stalls in an input-resident layer"),
    ("fetch idle too early", "rtl/front/tile_fetch.sv",
     "((state == FETCH_IDLE) && !layer_start && !p_valid);",
     "((state != FETCH_RUN) && !layer_start && !p_valid);", "taps to go"),
    ("busy until consumed", "rtl/front/tile_fetch.sv",
     "((state == FETCH_IDLE) && !layer_start && !p_valid);",
     "((state == FETCH_IDLE) && !layer_start && !p_valid && halves_used == 2'd0);",
     "still busy after the last tile"),
    ("taps after abort", "rtl/front_end.sv",
     "tag_valid <= layer_abort ? 2'b00 : {tag_valid[0], window_valid};",
     "tag_valid <= {tag_valid[0], window_valid};", "tap after abort"),
    ("slot loaded before its release", "rtl/front/input_dma.sv",
     "row_limit   = rows_released + 32'(config_in.row_slots);",
     "row_limit   = rows_released + 32'(config_in.row_slots) + 32'd1;", "rows loaded with"),
    ("F(2,3) spread rows", "rtl/front/tile_fetch.sv",
     "localparam int SPREAD_ROW    = (row < 3) ? row : row - 2;",
     "localparam int SPREAD_ROW    = (row < 4) ? row : row - 2;", "U mismatch"),
    ("F(2,3) spread columns", "rtl/front/tile_fetch.sv",
     "localparam int SPREAD_COLUMN = ((column < 3) ? column + 2 : column) % 4;",
     "localparam int SPREAD_COLUMN = ((column < 4) ? column + 2 : column) % 4;", "U mismatch"),
    ("F(2,3) read columns not turned", "rtl/front/tile_fetch.sv",
     "assign column_field = p_column_phase + 2'(column) + {f23, 1'b0};",
     "assign column_field = p_column_phase + 2'(column);", "U mismatch"),
    ("F(2,3) half 1 slot", "rtl/front/tile_buffer.sv",
     "6 * 3 + 3: return 6 * 1 + 5;", "6 * 3 + 3: return 6 * 1 + 2;", ("U mismatch", "tile buffer read")),
    ("F(2,3) even half 1 not copied", "rtl/front/tile_buffer.sv",
     "assign stored_even[16*slot +: 16] = f23 ? write_even[16*SOURCE +: 16] : write_even[16*slot +: 16];",
     "assign stored_even[16*slot +: 16] = write_even[16*slot +: 16];", "U mismatch"),
    ("F(2,3) rows released early", "rtl/front/tile_fetch.sv",
     "row_release = 14'((row_y + tile_step < height) ? row_y + tile_step : height);",
     "row_release = 14'((row_y + 14'sd4 < height) ? row_y + 14'sd4 : height);", "rows released up to"),
    ("F(2,3) strip one row short", "rtl/front/tile_fetch.sv",
     "strip_rows  = f23 ? 14'sd4 : 14'sd6;", "strip_rows  = f23 ? 14'sd3 : 14'sd6;", "sram_dual_port"),
    ("F(2,3) port B read", "rtl/front/tile_fetch.sv",
     "return span_valid(first, size) & {~four_rows, ~four_rows, 4'b1111};", "return span_valid(first, size);",
     "port B read in F(2,3)"),
    ("F(2,3) column word step", "rtl/front/tile_fetch.sv",
     "column_word  <= column_word + ((f23 && !column_phase[1]) ? 11'd0 : quad_words);",
     "column_word  <= column_word + quad_words;", "U mismatch"),
    ("F(2,3) tile row shift", "rtl/front/tile_fetch.sv",
     "shift_count  <= f23 ? 3'd2 : 3'd4;", "shift_count  <= f23 ? 3'd3 : 3'd4;", "U mismatch"),
    ("F(2,3) row phase held", "rtl/front/tile_fetch.sv",
     "row_phase    <= row_phase + {f23, 1'b0};", "row_phase    <= row_phase;", "U mismatch"),
    ("F(2,3) block width in the DMA", "rtl/front/input_dma.sv",
     "assign block_width = desc.f23 ? 14'(config_in.block_tiles) <<< 1 : 14'(config_in.block_tiles) <<< 2;",
     "assign block_width = 14'(config_in.block_tiles) <<< 2;", "request at"),
    ("F(2,3) half fetch rate", "rtl/front/tile_fetch.sv",
     "issue         = (state == FETCH_RUN) && !conflict;",
     "issue         = (state == FETCH_RUN) && !conflict && !(f23 && p_valid);",
     ("resident layer took", "cycles apart")),
    ("bank write mask not loaded", "rtl/front/input_dma.sv",
     "claim_mask    <= claim_mask_next;", "claim_mask    <= '0;", ("registered copy differs", "U mismatch")),
    ("bank write mask misses lane 0", "rtl/front/input_dma.sv",
     "for (int lane = 0; lane < 4; lane++)\n      if (beat_write[lane]) claim_mask_next",
     "for (int lane = 1; lane < 4; lane++)\n      if (beat_write[lane]) claim_mask_next",
     ("registered copy differs", "U mismatch")),
    ("last tile flag a tile early", "rtl/front/tile_fetch.sv",
     "last_tile     <= tile_column == block_tiles - 10'd1;", "last_tile     <= tile_column == block_tiles - 10'd2;",
     ("registered copy differs", "U mismatch")),
    ("next tile row's need one row short", "rtl/front/tile_fetch.sv",
     "need_next     <= block_base + {18'd0, next_need};",
     "need_next     <= block_base + {18'd0, next_need} - 32'd1;", "registered copy differs"),
]

SOURCES = ["rtl/npu_pkg.sv", "rtl/core_reset_branch.sv",
           *sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/front").glob("*.sv")), "rtl/front_end.sv"]


def build(folder, wrappers, changes=None):
    for source in SOURCES:
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, target)
    if changes:
        path, original, faulty = changes
        text = (folder / path).read_text()
        if text.count(original) != 1:
            raise RuntimeError(f"{path}: fault site found {text.count(original)} times")
        (folder / path).write_text(text.replace(original, faulty))
    memories = [str(ROOT / wrappers / name) for name in ("sram_two_port.sv", "sram_dual_port.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_front", "-Mdir", str(folder / "obj"), "-o", "tb_front",
               *[str(folder / s) for s in SOURCES], *memories, str(ROOT / "tb/unit/front/tb_front.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("build failed:\n" + result.stderr[-2000:])
    return folder / "obj" / "tb_front"


def run(binary, cases):
    output = []
    passed = True
    for session in ("directed", "random", "f23", "f23-random"):
        result = subprocess.run([str(binary), f"+case={cases / session}"], capture_output=True, text=True,
                                timeout=900)
        text = result.stdout + result.stderr
        output.append(text)
        if result.returncode != 0 or "\nPASS" not in "\n" + text:
            passed = False
    return passed, "\n".join(output)


def trial(index, fault, build_root, wrappers, cases):
    name, path, original, faulty, message = fault
    folder = build_root / f"fault_{index:02d}"
    binary = build(folder, wrappers, (path, original, faulty))
    passed, text = run(binary, cases)
    (folder / "sim.log").write_text(text)
    first = next((line for line in text.splitlines() if line.startswith(("ERROR", "%Error"))), "")
    messages = (message,) if isinstance(message, str) else message
    return name, not passed, all(text_part in text for text_part in messages), first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--wrappers", default="rtl/wrappers/behavioral")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", default="", help="run the faults whose name contains this text")
    arguments = parser.parse_args()
    build_root = arguments.build.resolve()
    if build_root.exists():
        shutil.rmtree(build_root)
    cases = build_root / "cases"
    subprocess.run([sys.executable, str(ROOT / "tb/unit/front/front_cases.py"), str(cases),
                    "--seed", str(arguments.seed), "--random-layers", "20"], check=True)

    passed, text = run(build(build_root / "clean", arguments.wrappers), cases)
    if not passed:
        print(text)
        print("front-faults: the unmodified design fails")
        return 1

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        chosen = [(index, fault) for index, fault in enumerate(FAULTS) if arguments.only in fault[0]]
        jobs = [pool.submit(trial, index, fault, build_root, arguments.wrappers, cases)
                for index, fault in chosen]
        print("| Planted fault | Caught | Expected check fired | First message |")
        print("|---|---|---|---|")
        for job in jobs:
            try:
                name, caught, fired, first = job.result()
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                name, caught, fired, first = "?", False, False, str(error).splitlines()[0]
            failures += not (caught and fired)
            print(f"| {name} | {'yes' if caught else 'NO'} | {'yes' if fired else 'NO'} | {first[:90]} |")
    print(f"front-faults: {len(jobs) - failures} of {len(jobs)} faults caught by their check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
