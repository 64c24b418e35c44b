`timescale 1ns / 1ps

module tb_front;
  import npu_pkg::*;

  localparam int MEMORY_WORDS = 1 << 19;
  localparam int TIMEOUT      = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // device under test
  logic                      layer_start = 1'b0, layer_abort = 1'b0;
  layer_config_t             config_in = '0;
  logic                      front_idle, memory_error;
  logic                      request_valid, request_ready = 1'b0;
  bridge_request_t           request;
  logic                      read_valid = 1'b0, read_last = 1'b0, done_valid = 1'b0, done_error = 1'b0;
  logic                      link_clear = 1'b0;
  logic [63:0]               read_data = '0;
  logic                      tile_read_enable = 1'b0, tile_read_half = 1'b0;
  logic [9:0]                tile_read_channel = '0;
  logic [TILE_WORD_BITS-1:0] tile_read_data;
  logic                      tile_written, tile_consumed = 1'b0;
  logic [1:0]                transform_busy;
  logic                      stall_bank, stall_row;
  logic                      tap_u_valid;
  logic [9:0]                tap_u_channel;
  logic [TILE_WORD_BITS-1:0] tap_u_even, tap_u_odd;

  logic                      rst_entry_n, reset_released;

  front_end dut (.*);

  // session data
  logic [63:0] memory [MEMORY_WORDS];
  string       folder;
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // layer under test
  int          layer_index;
  int          tap_total, row_total, release_total, tile_total, pairs, odd_pairs;
  int          abort_after, error_request, perf, latency, spread, gap, ready_percent;
  int          consume_delay, partial_read;
  int          done_lag;
  bit          layer_running = 1'b0, layer_aborted = 1'b0, ended_early = 1'b0, check_data = 1'b1;
  longint      start_cycle;

  int                            tap_pass[$], tap_block[$], tap_ty[$], tap_tx[$], tap_channel[$];
  logic [TILE_WORD_BITS-1:0]     tap_even[$], tap_odd[$];
  logic [25:0]                   row_address[$];
  int                            row_beats[$];
  int                            release_value[$];

  int data_errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors - data_errors <= 200) $display("ERROR layer %0d cycle %0d: %s", layer_index, cycle, message);
  endtask

  task automatic fail_data(input string message);
    data_errors++;
    errors++;
    if (data_errors <= 40) $display("ERROR layer %0d cycle %0d: %s", layer_index, cycle, message);
  endtask

  // tap check, every pair in loop order
  int taps_seen, taps_extra;
  bit tap_abort_seen;
  always @(posedge clk) begin
    if (!layer_running) tap_abort_seen = 1'b0;
    if (layer_running && tap_u_valid) begin
      if (tap_abort_seen) begin
        fail("tap after abort");
      end else if (layer_aborted) begin
      end else if (taps_seen >= tap_total) begin
        taps_extra++;
      end else begin
        int k;
        k = taps_seen;
        if (check_data && (tap_u_channel != 10'(tap_channel[k]) || tap_u_even !== tap_even[k]
                           || tap_u_odd !== tap_odd[k]))
          fail_data($sformatf("U mismatch pass %0d block %0d tile (%0d,%0d) channel %0d%s%s%s",
                         tap_pass[k], tap_block[k], tap_ty[k], tap_tx[k], tap_channel[k],
                         tap_u_channel != 10'(tap_channel[k]) ? $sformatf(" (tap channel %0d)", tap_u_channel) : "",
                         tap_u_even !== tap_even[k] ? " even" : "",
                         tap_u_odd !== tap_odd[k] ? " odd" : ""));
        taps_seen++;
      end
    end
    if (layer_abort) tap_abort_seen = 1'b1;
  end

  // counter events
  int transform_even, transform_odd, bank_stalls, row_stalls;
  always @(posedge clk) begin
    if (layer_running) begin
      transform_even += int'(transform_busy[0]);
      transform_odd  += int'(transform_busy[1]);
      bank_stalls    += int'(stall_bank);
      row_stalls     += int'(stall_row);
    end
  end

  // row release values in order, and never a row loaded into a slot not yet released
  int          releases_seen;
  logic [31:0] last_released;
  always @(posedge clk) begin
    if (layer_running) begin
      if (dut.rows_released != last_released && dut.rows_released != 0) begin
        if (releases_seen >= release_total)
          fail($sformatf("rows released up to %0d, beyond the expected releases", dut.rows_released));
        else if (dut.rows_released != 32'(release_value[releases_seen]))
          fail($sformatf("rows released up to %0d, expected %0d", dut.rows_released,
                         release_value[releases_seen]));
        releases_seen++;
      end
      if (cycle > start_cycle && dut.dma.rows_loaded > dut.rows_released + 32'(config_in.row_slots))
        fail($sformatf("%0d rows loaded with %0d released and %0d slots", dut.dma.rows_loaded,
                       dut.rows_released, config_in.row_slots));
    end
    last_released = dut.rows_released;
  end

  // F(2,3) reads the whole window on port A
  always @(posedge clk) begin
    if (layer_running && config_in.desc.f23 && dut.read_b_enable != '0) fail("port B read in F(2,3)");
  end

  // The DMA's bank write mask and the fetch's registered loop flags stand for
  // decodes and comparisons of other flops. The mask must equal its decode in
  // every cycle, the flags their comparisons in every read cycle and rows_ok
  // its comparison in every waiting cycle.
  int register_mismatches = 0;
  always @(posedge clk) begin
    logic [BANK_COUNT-1:0] decoded;
    string                 wrong;
    decoded = '0;
    for (int lane = 0; lane < 4; lane++)
      if (dut.dma.claim_valid[lane]) decoded[dut.dma.claim_bank[lane]] = 1'b1;
    wrong = "";
    if (dut.dma.claim_mask !== decoded) wrong = {wrong, " claim_mask"};
    if (rst_n && dut.fetch.state == dut.fetch.FETCH_RUN) begin
      if (dut.fetch.last_pair !== (10'(dut.fetch.pair) == config_in.in_pairs - 10'd1))
        wrong = {wrong, " last_pair"};
      if (dut.fetch.last_tile !== (dut.fetch.tile_column == dut.fetch.block_tiles - 10'd1))
        wrong = {wrong, " last_tile"};
      if (dut.fetch.last_row !== (dut.fetch.tile_row == config_in.tiles_y - 10'd1))
        wrong = {wrong, " last_row"};
      if (dut.fetch.last_block !== (dut.fetch.block == config_in.blocks - 10'd1))
        wrong = {wrong, " last_block"};
      if (dut.fetch.last_pass !== (dut.fetch.passes_left == 8'd1))
        wrong = {wrong, " last_pass"};
      if (dut.fetch.need_next !== dut.fetch.block_base + {18'd0, dut.fetch.next_need})
        wrong = {wrong, " need_next"};
      if (dut.fetch.release_next !== dut.fetch.block_base + {18'd0, dut.fetch.row_release})
        wrong = {wrong, " release_next"};
      if (dut.fetch.end_in_window !== (dut.fetch.row_end_index <= 14'sd5))
        wrong = {wrong, " end_in_window"};
      if (dut.fetch.end_row !== 3'(dut.fetch.row_end_index))
        wrong = {wrong, " end_row"};
    end
    if (rst_n && dut.fetch.state == dut.fetch.FETCH_WAIT
        && dut.fetch.rows_ok !== (dut.dma.rows_loaded > dut.fetch.need_row))
      wrong = {wrong, " rows_ok"};
    if (rst_n && wrong != "") begin
      register_mismatches++;
      if (register_mismatches <= 5) fail($sformatf("registered copy differs:%s", wrong));
    end
  end

  // bridge channel 0
  typedef struct {
    longint due;
    int     word;
    int     beats;
    bit     error;
  } burst_t;
  burst_t      bursts[$];
  int          requests_accepted, requests_done, beat_index;
  int          row_left, done_pending[$];
  longint      done_due[$];
  logic [25:0] row_next;
  int          errors_sent, errors_seen;
  bit          rows_overrun, request_abort_seen;

  always @(posedge clk) begin
    request_ready <= ($urandom_range(99) < ready_percent);
    read_valid    <= 1'b0;
    read_last     <= 1'b0;
    done_valid    <= 1'b0;
    done_error    <= 1'b0;
    if (request_valid && request_ready) begin
      burst_t burst;
      if (!layer_running) fail("request outside a layer");
      if (request_abort_seen) fail("request accepted after abort");
      if (request.write) fail("write request on the input channel");
      if (request.address[2:0] != 3'd0) fail($sformatf("unaligned request %h", request.address));
      if (request.bytes != 9'(8 * (request.beats + 1)))
        fail($sformatf("request bytes %0d for %0d beats", request.bytes, request.beats + 1));
      if (config_in.desc.input_resident && !rows_overrun) begin
        fail("input-resident layer read the input");
        rows_overrun = 1'b1;
      end
      if (!layer_aborted && !rows_overrun) begin
        if (row_left == 0 && row_address.size() == 0) begin
          fail($sformatf("request %h beyond the expected rows", request.address));
          rows_overrun = 1'b1;
        end else begin
          if (row_left == 0) begin
            row_next = row_address.pop_front();
            row_left = row_beats.pop_front();
          end
          if (request.address != row_next)
            fail($sformatf("request at %h, expected %h", request.address, row_next));
          if (int'(request.beats) + 1 > row_left)
            fail($sformatf("request of %0d beats, %0d left in the row", request.beats + 1, row_left));
          row_next = request.address + 26'(8 * (request.beats + 1));
          row_left -= int'(request.beats) + 1;
          if (row_left < 0) row_left = 0;
        end
      end
      burst.due   = cycle + latency + $urandom_range(spread);
      burst.word  = int'(request.address >> 3);
      burst.beats = int'(request.beats) + 1;
      burst.error = (requests_accepted == error_request);
      bursts.push_back(burst);
      requests_accepted++;
    end
    if (bursts.size() != 0 && bursts[0].due <= cycle && $urandom_range(99) >= gap) begin
      read_valid <= 1'b1;
      read_data  <= bursts[0].error ? 64'd0 : memory[bursts[0].word + beat_index];
      beat_index++;
      if (beat_index == bursts[0].beats) begin
        read_last  <= 1'b1;
        done_pending.push_back(bursts[0].error);
        done_due.push_back(cycle + $urandom_range(done_lag));
        beat_index = 0;
        void'(bursts.pop_front());
      end
    end
    if (done_pending.size() != 0 && done_due[0] <= cycle) begin
      done_valid <= 1'b1;
      done_error <= 1'(done_pending[0]);
      errors_sent += done_pending[0];
      void'(done_pending.pop_front());
      void'(done_due.pop_front());
      requests_done++;
    end
    if (memory_error) errors_seen++;
    if (!layer_running) request_abort_seen = 1'b0;
    if (layer_abort) request_abort_seen = 1'b1;
  end

  // back end: reads each written tile, then frees its half. Its request and
  // consumed pulse leave from flops, as the lane control's do, so the pulse
  // can come with the last read, and the data arrives three cycles later.
  int     tiles_written, tiles_consumed;
  int     read_tile = -1, read_next, read_count, checks_due, consume_wait;
  int     arrival_channel[$], arrival_tile[$];
  longint arrival_cycle[$];

  always @(posedge clk) begin
    tile_read_enable <= 1'b0;
    tile_consumed    <= 1'b0;
    if (layer_running && tile_written) begin
      tiles_written++;
      if (tiles_written > tiles_consumed + 2) fail("tile written into a busy half");
    end
    if (arrival_cycle.size() != 0 && arrival_cycle[0] == cycle) begin
      int t, c, k;
      t = arrival_tile.pop_front();
      c = arrival_channel.pop_front();
      k = t * pairs + c / 2;
      void'(arrival_cycle.pop_front());
      if (check_data && !layer_aborted && k < tap_total
          && tile_read_data !== ((c % 2) ? tap_odd[k] : tap_even[k]))
        fail_data($sformatf("tile buffer read, tile %0d channel %0d", t, c));
      checks_due--;
    end
    if (layer_running && !layer_aborted) begin
      if (read_tile < 0 && tiles_consumed < tiles_written) begin
        read_tile  = tiles_consumed;
        read_next  = 0;
        read_count = 0;
      end
      if (read_tile >= 0 && read_next >= 0 && (perf != 0 || $urandom_range(3) != 0)) begin
        int channel;
        channel = read_next;
        tile_read_enable  <= 1'b1;
        tile_read_half    <= 1'(read_tile % 2);
        tile_read_channel <= 10'(channel);
        arrival_cycle.push_back(cycle + 4);
        arrival_tile.push_back(read_tile);
        arrival_channel.push_back(channel);
        checks_due++;
        if (partial_read != 0) read_next = (channel == 0 && 2 * pairs - 1 > 0) ? 2 * pairs - 1 : -1;
        else read_next = (channel + 1 < 2 * pairs) ? channel + 1 : -1;
        if (read_next < 0) consume_wait = consume_delay;
      end
      if (read_tile >= 0 && read_next < 0) begin
        if (consume_wait == 0) begin
          tile_consumed <= 1'b1;
          tiles_consumed++;
          read_tile = -1;
        end else consume_wait--;
      end
    end
  end

  // rate checks for the resident layer
  longint last_written, longest_gap, first_written;
  always @(posedge clk) begin
    if (layer_running && tile_written) begin
      if (tiles_written > 0 && cycle - last_written > longest_gap) longest_gap = cycle - last_written;
      if (tiles_written == 0) first_written = cycle;
      last_written = cycle;
    end
  end

  // idle soon after the last tile is written and the last request completes
  longint idle_due;
  always @(posedge clk) begin
    if (layer_running && !ended_early) begin
      if (idle_due == 0 && tiles_written == tile_total && requests_done == requests_accepted
          && bursts.size() == 0)
        idle_due = cycle + 4;
      if (idle_due != 0 && cycle >= idle_due && !front_idle) begin
        fail("still busy after the last tile and the last completion");
        idle_due = longint'(TIMEOUT) * 100;
      end
    end
  end

  // idle only once every tap is out and every request has completed
  always @(posedge clk) begin
    if (layer_running && cycle > start_cycle + 1 && front_idle) begin
      if (!layer_aborted && taps_seen < tap_total) fail($sformatf("idle with %0d taps to go", tap_total - taps_seen));
      if (requests_done != requests_accepted) fail("idle with requests outstanding");
      if (bursts.size() != 0 || done_pending.size() != 0) fail("idle with read data outstanding");
    end
  end

  // front_idle is a flop loaded with the idle state of the next cycle, so in
  // every cycle it must equal the state of every part of the front end
  int idle_mismatches = 0;
  always @(posedge clk) begin
    bit empty;
    empty = int'(dut.dma.issue_state) == 0 && !dut.dma.request_valid && dut.dma.beats_expected == 0
            && dut.dma.requests_open == 0 && dut.dma.buffer_count == 0 && dut.dma.beat_pending == 0
            && dut.dma.claim_valid == 0 && dut.dma.queue_count == 0 && !dut.dma.x_valid
            && !dut.dma.stream_loaded && int'(dut.fetch.state) == 0 && !dut.fetch.p_valid
            && !dut.fetch.r_valid && dut.tag_valid == 2'b00;
    if (rst_n && front_idle !== empty) begin
      idle_mismatches++;
      if (idle_mismatches <= 5) fail($sformatf("front_idle %b, front end empty %b", front_idle, empty));
    end
  end

  task automatic read_layer(input int fd);
    logic [$bits(layer_config_t)-1:0] packed_config;
    int count, tap_fd, row_fd, release_fd;
    count = $fscanf(fd, "%h %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", packed_config,
                    tap_total, row_total, release_total, tile_total, pairs, odd_pairs, abort_after,
                    error_request, perf, latency, spread, gap, ready_percent, consume_delay, partial_read,
                    done_lag);
    if (count != 17) $fatal(1, "session line %0d unreadable", layer_index);
    config_in = layer_config_t'(packed_config);

    tap_pass.delete(); tap_block.delete(); tap_ty.delete(); tap_tx.delete(); tap_channel.delete();
    tap_even.delete(); tap_odd.delete(); row_address.delete(); row_beats.delete(); release_value.delete();
    tap_fd = $fopen($sformatf("%s/taps_%0d.txt", folder, layer_index), "r");
    if (tap_fd == 0) $fatal(1, "no tap file for layer %0d", layer_index);
    for (int k = 0; k < tap_total; k++) begin
      int p, b, y, x, c;
      logic [TILE_WORD_BITS-1:0] even, odd;
      if ($fscanf(tap_fd, "%d %d %d %d %d %h %h", p, b, y, x, c, even, odd) != 7)
        $fatal(1, "tap file of layer %0d short", layer_index);
      tap_pass.push_back(p); tap_block.push_back(b); tap_ty.push_back(y); tap_tx.push_back(x);
      tap_channel.push_back(c); tap_even.push_back(even); tap_odd.push_back(odd);
    end
    $fclose(tap_fd);
    row_fd = $fopen($sformatf("%s/rows_%0d.txt", folder, layer_index), "r");
    if (row_fd == 0) $fatal(1, "no row file for layer %0d", layer_index);
    for (int k = 0; k < row_total; k++) begin
      logic [25:0] address;
      int beats;
      if ($fscanf(row_fd, "%h %d", address, beats) != 2) $fatal(1, "row file of layer %0d short", layer_index);
      row_address.push_back(address); row_beats.push_back(beats);
    end
    $fclose(row_fd);
    release_fd = $fopen($sformatf("%s/releases_%0d.txt", folder, layer_index), "r");
    if (release_fd == 0) $fatal(1, "no release file for layer %0d", layer_index);
    for (int k = 0; k < release_total; k++) begin
      int value;
      if ($fscanf(release_fd, "%d", value) != 1) $fatal(1, "release file of layer %0d short", layer_index);
      release_value.push_back(value);
    end
    $fclose(release_fd);
  endtask

  // stimulus changes on the falling edge, away from the sampling edge
  task automatic run_layer();
    longint limit;
    string  ending;
    taps_seen = 0; taps_extra = 0; transform_even = 0; transform_odd = 0; bank_stalls = 0; row_stalls = 0;
    requests_accepted = 0; requests_done = 0; row_left = 0; errors_sent = 0; errors_seen = 0;
    rows_overrun = 1'b0; releases_seen = 0;
    tiles_written = 0; tiles_consumed = 0; read_tile = -1; longest_gap = 0;
    layer_aborted = 1'b0;
    ended_early = (abort_after != 0) || (error_request >= 0);
    check_data  = (error_request < 0);
    idle_due    = 0;

    @(negedge clk);
    layer_start   <= 1'b1;
    start_cycle   = cycle;
    layer_running = 1'b1;
    @(negedge clk);
    layer_start <= 1'b0;

    limit = cycle + TIMEOUT;
    if (abort_after != 0) begin
      repeat (abort_after) @(negedge clk);
      // abort just after the second tap of a tile, while the third pair is in the transforms
      if (config_in.desc.input_resident) begin
        while (!(tap_u_valid && taps_seen % pairs == 1) && cycle < limit) @(negedge clk);
        @(negedge clk);
      end else if (requests_accepted == requests_done) fail("abort test found no request in flight");
    end else if (error_request >= 0) begin
      while (errors_sent == 0 && cycle < limit) @(negedge clk);
      repeat (3) @(negedge clk);
    end
    if (ended_early) begin
      layer_abort   <= 1'b1;
      layer_aborted = 1'b1;
      @(negedge clk);
      layer_abort <= 1'b0;
      while (!front_idle && cycle < limit) @(negedge clk);
      while (arrival_cycle.size() != 0) @(negedge clk);
    end else begin
      while (!(front_idle && taps_seen == tap_total && tiles_consumed == tile_total) && cycle < limit)
        @(negedge clk);
    end
    if (cycle >= limit) begin
      fail("layer timed out");
      if (row_address.size() != 0) fail($sformatf("%0d rows never requested", row_address.size()));
      if (tiles_written != tile_total) fail($sformatf("%0d tiles written, expected %0d", tiles_written, tile_total));
      $display("FAIL: %0d errors, layer %0d hung", errors, layer_index);
      $fatal(1, "front end test failed");
    end
    repeat (8) @(negedge clk);
    layer_running = 1'b0;

    if (taps_extra != 0) fail($sformatf("%0d extra taps", taps_extra));
    if (!ended_early) begin
      if (row_address.size() != 0 || row_left != 0) fail($sformatf("%0d rows never requested", row_address.size()));
      if (releases_seen != release_total)
        fail($sformatf("%0d row releases seen, expected %0d", releases_seen, release_total));
      if (transform_even != tile_total * pairs) fail($sformatf("TRANSFORM0_BUSY %0d, expected %0d", transform_even, tile_total * pairs));
      if (transform_odd != tile_total * odd_pairs) fail($sformatf("TRANSFORM1_BUSY %0d, expected %0d", transform_odd, tile_total * odd_pairs));
      if (tiles_written != tile_total) fail($sformatf("%0d tiles written, expected %0d", tiles_written, tile_total));
      if (config_in.desc.input_resident) begin
        if (bank_stalls != 0 || row_stalls != 0) fail("stalls in an input-resident layer");
      end else if (row_stalls == 0) fail("no row stall recorded while the first rows loaded");
    end
    if (config_in.desc.f23 && bank_stalls != 0) fail($sformatf("%0d bank stalls in F(2,3)", bank_stalls));
    if (errors_seen != errors_sent) fail($sformatf("%0d memory errors reported, %0d sent", errors_seen, errors_sent));
    if (error_request >= 0 && errors_sent != 1) fail("error burst never completed");
    if (perf != 0) begin
      longint budget;
      int     reads;
      reads  = config_in.desc.f23 ? pairs : 2 * pairs;
      budget = longint'(tile_total) * (reads + 1) + longint'(config_in.tiles_y) * 6 + 24;
      if (last_written - start_cycle > budget)
        fail($sformatf("resident layer took %0d cycles, budget %0d", last_written - start_cycle, budget));
      if (longest_gap > reads + 8)
        fail($sformatf("tiles %0d cycles apart, limit %0d", longest_gap, reads + 8));
      $display("layer %0d rate: %0d tiles of %0d channels in %0d cycles from start, first after %0d, longest gap %0d",
               layer_index, tile_total, 2 * pairs, last_written - start_cycle, first_written - start_cycle, longest_gap);
    end
    ending = "";
    if (abort_after != 0) ending = ", aborted";
    else if (error_request >= 0) ending = ", ended on memory error";
    $display("layer %0d: %s W %0d H %0d C_in %0d pad %b blocks %0d passes %0d fits %0d resident %0d: %0d taps, %0d requests, stall_bank %0d, stall_row %0d%s",
             layer_index, config_in.desc.f23 ? "F(2,3)" : "F(4,3)",
             config_in.desc.width, config_in.desc.height, config_in.desc.in_channels,
             config_in.desc.pad, config_in.blocks, config_in.passes, config_in.input_fits,
             config_in.desc.input_resident, taps_seen, requests_accepted, bank_stalls, row_stalls, ending);
  endtask

  initial begin
    int fd;
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case= folder");
    $readmemh({folder, "/memory.hex"}, memory);
    fd = $fopen({folder, "/session.txt"}, "r");
    if (fd == 0) $fatal(1, "no session file in %s", folder);
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    layer_index = 0;
    while (!$feof(fd)) begin
      int peek;
      peek = $fgetc(fd);
      if (peek < 0) break;
      void'($ungetc(peek, fd));
      read_layer(fd);
      void'($fgetc(fd));
      run_layer();
      layer_index++;
    end
    if (layer_index == 0) fail("session holds no layer");
    if (errors != 0) begin
      $display("FAIL: %0d errors in %0d layers", errors, layer_index);
      $fatal(1, "front end test failed");
    end
    $display("PASS: %0d layers", layer_index);
    $finish;
  end

endmodule
