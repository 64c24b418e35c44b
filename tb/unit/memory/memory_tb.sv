`timescale 1ns / 1ps

module memory_tb;
  import npu_pkg::*;

  // clocks, the core slightly off its frequency so the two domains drift
  logic    clk_core = 1'b0;
  logic    clk_sdram = 1'b0;
  int      core_mhz = 50;
  realtime core_half = 10.07ns;

  initial if ($value$plusargs("core_mhz=%d", core_mhz)) core_half = 1.007 * 500.0ns / core_mhz;
  always #(core_half) clk_core = ~clk_core;
  always #(5ns) clk_sdram = ~clk_sdram;

  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;

  logic [3:0]            request_valid = '0;
  logic [3:0]            request_ready;
  bridge_request_t [3:0] request = '0;
  logic [3:0]            write_valid = '0;
  logic [3:0]            write_ready;
  logic [3:0][63:0]      write_data = '0;
  logic [3:0][7:0]       write_mask = '0;
  logic [3:0]            read_valid;
  logic [63:0]           read_data;
  logic                  read_last;
  logic [3:0]            done_valid;
  logic                  done_error;
  logic                  link_clear;
  logic [7:0]            limiter_rate = '0;
  logic                  stall_limiter;
  logic                  grant_valid;
  logic [1:0]            grant_channel;
  logic                  drain_request = 1'b0;
  logic                  drained;
  logic                  sdram_reset_request = 1'b0;
  logic                  sdram_quiet;
  logic                  sdram_ready;
  logic                  sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]            sdram_ba;
  logic [12:0]           sdram_a;
  logic [3:0]            sdram_dqm;
  logic [31:0]           sdram_dq_out;
  logic [31:0]           sdram_dq_oe;
  logic [31:0]           sdram_dq_in = '0;

  logic                  rst_bridge_n, reset_released;

  memory_system dut (.*);

  // The SDRAM runs on the forwarded clock, inverted and 2.708 ns late, and the
  // i/o cell captures on the rising edge. Neither side has i/o or board delays
  // here.
  localparam realtime FORWARD_DELAY = 2.708ns;

  logic [31:0] dq_value;
  logic        dq_valid;
  int          dq_drivers;
  logic        reinit = 1'b0;
  logic        forwarded_clk = 1'b1;

  always @(clk_sdram) forwarded_clk <= #(FORWARD_DELAY) ~clk_sdram;

  sdram_model chip (
    .clk                (forwarded_clk),
    .cke                (sdram_cke),
    .cs_n               (sdram_cs_n),
    .ras_n              (sdram_ras_n),
    .cas_n              (sdram_cas_n),
    .we_n               (sdram_we_n),
    .ba                 (sdram_ba),
    .a                  (sdram_a),
    .dqm                (sdram_dqm),
    .dq_from_controller (sdram_dq_out),
    .dq_oe              (sdram_dq_oe),
    .dq_value           (dq_value),
    .dq_valid           (dq_valid),
    .drivers            (dq_drivers),
    .reinit             (reinit)
  );

  longint sdram_cycle = 0;
  always @(posedge clk_sdram)
    sdram_dq_in <= dq_valid ? dq_value : 32'hBAD0_0000 ^ 32'(sdram_cycle);

  // random numbers
  int unsigned random_state = 32'h2545_F491;
  int unsigned seed = 1;

  function automatic int unsigned draw(int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  int errors = 0;

  // the first errors in full, later ones once per kind
  bit error_seen [string];

  task automatic fail(string message);
    string kind = message.substr(0, message.len() > 24 ? 23 : message.len() - 1);
    errors++;
    for (int i = 0; i < kind.len(); i++) if (kind[i] >= "0" && kind[i] <= "9") kind[i] = "#";
    if (errors <= 30 || !error_seen.exists(kind)) $display("error at %0t: %s", $time, message);
    error_seen[kind] = 1;
  endtask

  // transactions
  localparam int MAX_TXN = 30000;
  bit        txn_write [MAX_TXN];
  int        txn_address [MAX_TXN];
  int        txn_beats [MAX_TXN];
  int        txn_bytes [MAX_TXN];
  bit [63:0] txn_data [MAX_TXN][32];
  bit [7:0]  txn_mask [MAX_TXN][32];
  bit        txn_may_error [MAX_TXN];
  longint    txn_error_after [MAX_TXN];
  int        txn_count = 0;

  // reference memory, written at grant because bursts run in grant order
  bit [7:0] reference [int];
  bit       unknown [int];

  function automatic bit [7:0] background_byte(int address);
    bit [25:0] index = 26'(address >> 2);
    bit [31:0] word = {index[25:0], 6'b0} ^ 32'h5A3C_96E1 ^ {index[12:0], index[25:13], 6'h15};
    return word[8 * (address % 4) +: 8];
  endfunction

  function automatic bit [7:0] reference_byte(int address);
    if (reference.exists(address)) return reference[address];
    return background_byte(address);
  endfunction

  function automatic int new_txn(bit write, int address, int beats);
    int id = txn_count++;
    if (txn_count >= MAX_TXN) $fatal(1, "too many transactions");
    txn_write[id] = write;
    txn_address[id] = address & 32'h03FF_FFF8;
    txn_beats[id] = beats;
    txn_may_error[id] = 0;
    txn_error_after[id] = -1;
    txn_bytes[id] = 8 * (beats + 1);
    return id;
  endfunction

  function automatic void set_write_bytes(int id);
    int count = 0;
    for (int b = 0; b <= txn_beats[id]; b++) count += $countones(txn_mask[id][b]);
    txn_bytes[id] = count < 1 ? 1 : (count > 256 ? 256 : count);
  endfunction

  // channel state
  int  issue_queue [4][$];
  int  presented [4];
  int  write_queue [4][$];
  int  write_beat [4];
  int  expect_queue [4][$];
  int  read_beat [4];
  bit [63:0] received [4][32];
  longint    received_cycle [4][32];
  int  request_pressure [4] = '{100, 100, 100, 100};
  int  write_pressure [4] = '{100, 100, 100, 100};
  bit  outstanding [int];

  // statistics
  longint core_cycle = 0;
  longint bytes_done = 0;
  longint engine_bytes_granted = 0;
  longint host_bytes_granted = 0;
  longint stall_cycles = 0;
  longint busy_cycles = 0;
  longint error_completions = 0;
  longint completions [4] = '{0, 0, 0, 0};
  longint read_checks = 0;

  // drain and reset bookkeeping
  bit     draining = 0;
  int     clear_cycles = 0;
  int     clears = 0;
  longint drain_cycle = 0;
  longint sdram_reset_cycle = -1;

  // limiter reference
  int  bucket_model = 4096;
  bit  stall_expected_previous = 0;
  bit  grant_previous = 0;
  int  grant_channel_previous = 0;

  function automatic int top_engine();
    if (request_valid[CHANNEL_OUTPUT]) return CHANNEL_OUTPUT;
    if (request_valid[CHANNEL_INPUT])  return CHANNEL_INPUT;
    if (request_valid[CHANNEL_WEIGHT]) return CHANNEL_WEIGHT;
    return -1;
  endfunction

  // A request granted after the sdram reset, before the bridge has seen it,
  // is flushed with an error like the ones outstanding at the reset.
  task automatic on_grant(int channel);
    int id = presented[channel];
    outstanding[id] = 1;
    if (!rst_sdram_n) begin
      txn_may_error[id] = 1;
      txn_error_after[id] = core_cycle + 3;
    end
    if (channel == CHANNEL_HOST) host_bytes_granted += txn_bytes[id];
    else engine_bytes_granted += txn_bytes[id];
    if (txn_write[id]) begin
      for (int b = 0; b <= txn_beats[id]; b++)
        for (int i = 0; i < 8; i++)
          if (txn_mask[id][b][i]) begin
            reference[txn_address[id] + 8 * b + i] = txn_data[id][b][8 * i +: 8];
            if (unknown.exists(txn_address[id] + 8 * b + i)) unknown.delete(txn_address[id] + 8 * b + i);
          end
      write_queue[channel].push_back(id);
    end else begin
      for (int b = 0; b <= txn_beats[id]; b++)
        for (int i = 0; i < 8; i++) begin
          txn_data[id][b][8 * i +: 8] = reference_byte(txn_address[id] + 8 * b + i);
          txn_mask[id][b][i] = !unknown.exists(txn_address[id] + 8 * b + i);
        end
    end
    expect_queue[channel].push_back(id);
  endtask

  task automatic on_done(int channel);
    int id;
    if (expect_queue[channel].size() == 0) begin
      fail($sformatf("done on channel %0d with nothing outstanding", channel));
      return;
    end
    id = expect_queue[channel].pop_front();
    outstanding.delete(id);
    completions[channel]++;
    if (done_error) begin
      error_completions++;
      if (!txn_may_error[id]) fail($sformatf("channel %0d request %0d completed with an error", channel, id));
    end else if (txn_error_after[id] >= 0 && core_cycle > txn_error_after[id]) begin
      fail($sformatf("channel %0d request %0d survived an sdram reset", channel, id));
    end
    if (txn_write[id]) begin
      if (done_error)
        for (int b = 0; b <= txn_beats[id]; b++)
          for (int i = 0; i < 8; i++)
            if (txn_mask[id][b][i]) unknown[txn_address[id] + 8 * b + i] = 1;
    end else begin
      if (read_beat[channel] != txn_beats[id] + 1)
        fail($sformatf("channel %0d read done after %0d of %0d beats", channel, read_beat[channel],
                       txn_beats[id] + 1));
      for (int b = 0; b <= txn_beats[id] && b < read_beat[channel]; b++)
        if (done_error && received_cycle[channel][b] > sdram_reset_cycle + 3) begin
          if (received[channel][b] != 0) fail("errored read beat not zero");
        end else if (!done_error || received_cycle[channel][b] < sdram_reset_cycle) begin
          read_checks++;
          for (int i = 0; i < 8; i++)
            if (txn_mask[id][b][i] && received[channel][b][8 * i +: 8] != txn_data[id][b][8 * i +: 8])
              fail($sformatf("channel %0d read %0d at %h beat %0d byte %0d: %h, expected %h", channel, id,
                             txn_address[id], b, i, received[channel][b][8 * i +: 8],
                             txn_data[id][b][8 * i +: 8]));
        end
      read_beat[channel] = 0;
    end
    if (!done_error) bytes_done += txn_bytes[id];
  endtask

  // The core reset clears the links at once and the sdram reset from the
  // second core edge that samples it, so the clear is checked between edges.
  logic [1:0] sdram_seen;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) sdram_seen <= '0;
    else             sdram_seen <= {sdram_seen[0], rst_sdram_n};

  always @(negedge clk_core)
    if ((!rst_core_n || !sdram_seen[1]) && !link_clear) fail("links not cleared while a bridge fifo is in reset");

  // observe on the core edge, then drive the next values
  always @(posedge clk_core) begin
    core_cycle++;

    // The links are cleared while a bridge fifo's core side is in reset, for
    // at least four cycles. The write in the issue stage then takes no more
    // beats, because the channel's link has dropped them, so the channels drop
    // the beats they still owe.
    if (link_clear && (request_ready != 0 || write_ready != 0)) fail("transfer taken while the links are cleared");
    if (link_clear) begin
      if (clear_cycles == 0) clears++;
      clear_cycles++;
      for (int c = 0; c < 4; c++) begin
        write_queue[c].delete();
        write_beat[c] = 0;
      end
    end else begin
      if (clear_cycles != 0 && clear_cycles < 4) fail($sformatf("link clear of %0d cycles", clear_cycles));
      clear_cycles = 0;
    end
    if (!rst_core_n) begin
      if (request_ready != 0) fail("request accepted in core reset");
      if (write_ready != 0) fail("write beat accepted in core reset");
      bucket_model = 4096;
      grant_previous = 0;
      stall_expected_previous = 0;
    end else begin
      automatic logic [3:0] grants = request_valid & request_ready;
      automatic int top = top_engine();
      automatic int winner = -1;
      automatic int paid = 0;

      // grants, priority and limiter
      if (!sdram_seen[1] && request_ready != 0) fail("request accepted in sdram reset");
      if (!$onehot0(grants)) fail("two grants in one cycle");
      if (grant_valid !== grant_previous || (grant_previous && grant_channel != 2'(grant_channel_previous)))
        fail("grant trace does not match the handshakes");
      if (stall_limiter && !stall_expected_previous) fail("stall_limiter without a limited request");
      if (stall_limiter) stall_cycles++;

      if (top >= 0 && (limiter_rate == 0 || bucket_model >= 16 * int'(request[top].bytes))) winner = top;
      else if (request_valid[CHANNEL_HOST]) winner = CHANNEL_HOST;
      stall_expected_previous = top >= 0 && limiter_rate != 0 && bucket_model < 16 * int'(request[top].bytes);
      grant_previous = grants != 0;
      for (int c = 0; c < 4; c++)
        if (grants[c]) begin
          grant_channel_previous = c;
          if (c != winner) fail($sformatf("channel %0d granted, channel %0d expected", c, winner));
          if (c != CHANNEL_HOST && limiter_rate != 0) paid = 16 * int'(request[c].bytes);
          on_grant(c);
        end
      if (limiter_rate == 0) bucket_model = 4096;
      else begin
        bucket_model = bucket_model - paid + int'(limiter_rate);
        if (bucket_model > (top >= 0 ? 8191 : 4096)) bucket_model = top >= 0 ? 8191 : 4096;
      end

      // write beats
      for (int c = 0; c < 4; c++)
        if (write_valid[c] && write_ready[c]) begin
          if (write_queue[c].size() == 0) fail("write beat taken with no write granted");
          else begin
            write_beat[c]++;
            if (write_beat[c] > txn_beats[write_queue[c][0]]) begin
              void'(write_queue[c].pop_front());
              write_beat[c] = 0;
            end
          end
        end

      // read beats and completions
      if (!$onehot0(read_valid)) fail("read beats on two channels");
      if (!$onehot0(done_valid)) fail("completions on two channels");
      if (draining && core_cycle > drain_cycle + 1 && (read_valid != 0 || done_valid != 0))
        fail("completion delivered while draining");
      for (int c = 0; c < 4; c++) begin
        if (read_valid[c]) begin
          if (expect_queue[c].size() == 0 || txn_write[expect_queue[c][0]]) fail("unexpected read beat");
          else begin
            if (read_last != (read_beat[c] == txn_beats[expect_queue[c][0]])) fail("read_last misplaced");
            if (read_beat[c] < 32) begin
              received[c][read_beat[c]] = read_data;
              received_cycle[c][read_beat[c]] = core_cycle;
            end
            read_beat[c]++;
          end
        end
        if (done_valid[c]) on_done(c);
      end
    end

    // drive requests, also in reset where none may be taken
    for (int c = 0; c < 4; c++) begin
      if (!rst_core_n) begin
        if (!request_valid[c] && issue_queue[c].size() != 0) begin
          automatic int id = issue_queue[c].pop_front();
          presented[c] = id;
          request_valid[c] <= 1'b1;
          request[c] <= '{write: txn_write[id], address: 26'(txn_address[id]), beats: 5'(txn_beats[id]),
                          bytes: 9'(txn_bytes[id])};
        end
        write_valid[c] <= 1'b1;
      end else begin
        if (!request_valid[c] || request_ready[c]) begin
          if (issue_queue[c].size() != 0 && draw(100) < request_pressure[c]) begin
            automatic int id = issue_queue[c].pop_front();
            presented[c] = id;
            request_valid[c] <= 1'b1;
            request[c] <= '{write: txn_write[id], address: 26'(txn_address[id]), beats: 5'(txn_beats[id]),
                            bytes: 9'(txn_bytes[id])};
          end else begin
            request_valid[c] <= 1'b0;
          end
        end
        if (write_queue[c].size() != 0 && draw(100) < write_pressure[c]) begin
          automatic int id = write_queue[c][0];
          write_valid[c] <= 1'b1;
          write_data[c] <= txn_data[id][write_beat[c]];
          write_mask[c] <= txn_mask[id][write_beat[c]];
        end else begin
          write_valid[c] <= 1'b0;
          write_data[c] <= {2{32'hDEAD_BEEF}};
        end
      end
    end
  end

  // controller busy cycles for the efficiency figure
  always @(posedge clk_sdram) begin
    sdram_cycle++;
    if (dut.controller.active || dut.command_valid_sdram) busy_cycles++;
    if (dut.return_valid_sdram && !dut.return_ready_sdram) fail("return fifo overflow");
  end

  // traffic generators
  function automatic int random_address();
    if (draw(5) == 0) return 32'h03FF_0000 + draw(32'hFF00);
    return draw(32'h10000);
  endfunction

  function automatic bit [7:0] random_mask();
    case (draw(6))
      0: return 8'hFF;
      1: return 8'h0F;
      2: return 8'hF0;
      3: return 8'h00;
      default: return 8'(draw(256));
    endcase
  endfunction

  task automatic generate_random(int channel, int count, bit writes);
    for (int n = 0; n < count; n++) begin
      automatic int beats = draw(3) == 0 ? draw(32) : draw(4);
      automatic bit write = writes && draw(2) == 0;
      automatic int id = new_txn(write, random_address(), beats);
      if (write) begin
        for (int b = 0; b <= beats; b++) begin
          txn_data[id][b] = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
          txn_mask[id][b] = random_mask();
        end
        set_write_bytes(id);
      end
      issue_queue[channel].push_back(id);
    end
  endtask

  // pixel-major output runs of 18 bytes
  task automatic generate_output_runs(int channel, int count, int base);
    for (int n = 0; n < count; n++) begin
      automatic int first = base + 18 * n;
      automatic int start = first & ~7;
      automatic int beats = ((first + 17) >> 3) - (start >> 3);
      automatic int id = new_txn(1, start, beats);
      for (int b = 0; b <= beats; b++) begin
        txn_data[id][b] = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
        for (int i = 0; i < 8; i++)
          txn_mask[id][b][i] = start + 8 * b + i >= first && start + 8 * b + i < first + 18;
      end
      set_write_bytes(id);
      issue_queue[channel].push_back(id);
    end
  endtask

  task automatic generate_reads(int channel, int count, int base, int beats);
    for (int n = 0; n < count; n++)
      issue_queue[channel].push_back(new_txn(0, base + 8 * (beats + 1) * n, beats));
  endtask

  function automatic bit traffic_pending();
    for (int c = 0; c < 4; c++)
      if (issue_queue[c].size() != 0 || write_queue[c].size() != 0 || expect_queue[c].size() != 0
          || request_valid[c])
        return 1;
    return 0;
  endfunction

  task automatic wait_idle(string phase, longint limit);
    longint start = core_cycle;
    while (traffic_pending() && core_cycle - start < limit) @(posedge clk_core);
    if (traffic_pending()) fail($sformatf("%s: traffic did not finish", phase));
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_ready();
    longint start = core_cycle;
    while (!sdram_ready && core_cycle - start < 20000) @(posedge clk_core);
    if (!sdram_ready) fail("sdram never ready");
  endtask

  // sdram soft reset, as the reset controller runs it
  task automatic sdram_soft_reset();
    longint start = sdram_cycle;
    @(posedge clk_sdram);
    sdram_reset_request <= 1'b1;
    while (!sdram_quiet && sdram_cycle - start < 2000) @(posedge clk_sdram);
    if (!sdram_quiet) fail("sdram never quiet");
    @(posedge clk_sdram);
    rst_sdram_n <= 1'b0;
    sdram_reset_cycle = core_cycle;
    foreach (outstanding[id]) begin
      txn_may_error[id] = 1;
      txn_error_after[id] = core_cycle + 3;
    end
    reinit = 1'b1;
    repeat (200) @(posedge clk_sdram);
    reinit = 1'b0;
    sdram_reset_request <= 1'b0;
    rst_sdram_n <= 1'b1;
  endtask

  // core soft reset: drain, then reset the core domain
  task automatic core_drain_and_reset();
    longint start;
    @(posedge clk_core);
    drain_request <= 1'b1;
    @(posedge clk_core);
    draining = 1;
    drain_cycle = core_cycle;
    start = core_cycle;
    $display("drain: %0d requests outstanding", outstanding.num());
    if (outstanding.num() == 0) fail("drain started with nothing outstanding");
    while (!drained && core_cycle - start < 5000) @(posedge clk_core);
    if (!drained) fail("never drained");
    for (int c = 0; c < 4; c++)
      if (write_queue[c].size() != 0) fail("drained with write beats still owed");
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (3) @(posedge clk_core);
    for (int c = 0; c < 4; c++) begin
      foreach (expect_queue[c][i]) outstanding.delete(expect_queue[c][i]);
      expect_queue[c].delete();
      read_beat[c] = 0;
      write_beat[c] = 0;
    end
    draining = 0;
    drain_request <= 1'b0;
    rst_core_n <= 1'b1;
  endtask

  // efficiency of the layer mix
  task automatic efficiency(string name, int runs, int bursts);
    longint bytes_start = bytes_done;
    longint busy_start = busy_cycles;
    longint cycle_start = sdram_cycle;
    real busy_efficiency;
    real wall_efficiency;
    generate_output_runs(CHANNEL_OUTPUT, runs, 32'h0010_0000 + draw(4096));
    generate_reads(CHANNEL_INPUT, bursts, 32'h0020_0000 + 8 * draw(512), 31);
    generate_reads(CHANNEL_WEIGHT, bursts, 32'h0030_0000 + 8 * draw(512), 31);
    wait_idle(name, 400000);
    busy_efficiency = real'(bytes_done - bytes_start) / (4.0 * real'(busy_cycles - busy_start));
    wall_efficiency = real'(bytes_done - bytes_start) / (4.0 * real'(sdram_cycle - cycle_start));
    $display("efficiency %-12s %7d bytes, %6d busy cycles: %5.1f%% of peak busy, %5.1f%% over the phase",
             name, bytes_done - bytes_start, busy_cycles - busy_start, 100.0 * busy_efficiency,
             100.0 * wall_efficiency);
    if (runs != 0 && bursts != 0 && core_mhz >= 50 && busy_efficiency < 0.625)
      fail($sformatf("%s below 62.5%% of peak", name));
  endtask

  // limiter rate over a window with the input channel saturated
  real unlimited_rate = 0.0;

  task automatic limiter_run(int rate, int window);
    longint engine_start;
    longint host_start;
    longint stall_start;
    real measured;
    real expected;
    @(posedge clk_core);
    limiter_rate <= 8'(rate);
    generate_reads(CHANNEL_INPUT, window / 16, 32'h0040_0000, 31);
    generate_random(CHANNEL_HOST, 200, 1);
    request_pressure[CHANNEL_HOST] = 5;
    engine_start = engine_bytes_granted;
    host_start = host_bytes_granted;
    stall_start = stall_cycles;
    repeat (window) @(posedge clk_core);
    measured = real'(engine_bytes_granted - engine_start);
    expected = real'(rate) * real'(window) / 16.0;
    $display("limiter %3d: %0d engine bytes in %0d cycles (%0.3f per cycle, setting %0.3f), %0d host bytes, %0d stall cycles",
             rate, engine_bytes_granted - engine_start, window, measured / window, rate / 16.0,
             host_bytes_granted - host_start, stall_cycles - stall_start);
    if (rate == 0) begin
      unlimited_rate = measured / window;
      if (stall_cycles != stall_start) fail("stall_limiter with the limiter off");
    end else if (expected < 0.9 * unlimited_rate * window) begin
      // never more than the setting plus a full bucket, never less than the setting less one
      if (measured > expected + 512.0 || measured < 0.99 * expected - 512.0)
        fail($sformatf("limiter %0d moved %0.0f bytes, expected %0.0f", rate, measured, expected));
      if (rate == 1 && stall_cycles - stall_start < 0.8 * window) fail("limiter stall count too low");
      if (host_bytes_granted == host_start) fail("host starved under the limiter");
    end else begin
      if (measured < 0.9 * unlimited_rate * window) fail($sformatf("limiter %0d slows unlimited traffic", rate));
    end
    issue_queue[CHANNEL_INPUT].delete();
    issue_queue[CHANNEL_HOST].delete();
    request_pressure[CHANNEL_HOST] = 100;
    wait_idle("limiter", 200000);
    @(posedge clk_core);
    limiter_rate <= 8'd0;
  endtask

  initial begin
    longint start;
    int error_base;

    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    $display("memory_tb seed %0d, core clock %0d MHz", seed, core_mhz);

    // random traffic on all channels, offered from power-on
    for (int c = 0; c < 4; c++) generate_random(c, 600, c >= CHANNEL_OUTPUT);
    #(95ns);
    @(posedge clk_sdram) rst_sdram_n <= 1'b1;
    @(posedge clk_core) rst_core_n <= 1'b1;
    wait_ready();
    wait_idle("random", 400000);
    $display("random: %0d completions, %0d read beats checked", completions[0] + completions[1]
             + completions[2] + completions[3], read_checks);

    // layer mix, then its two halves alone
    efficiency("mix", 700, 30);
    request_pressure[CHANNEL_OUTPUT] = 15;
    efficiency("interleaved", 700, 30);
    request_pressure[CHANNEL_OUTPUT] = 100;
    efficiency("reads", 0, 60);
    efficiency("writes", 1500, 0);

    // limiter settings
    limiter_run(0, 20000);
    limiter_run(1, 65536);
    limiter_run(80, 20000);
    limiter_run(255, 20000);

    // sdram soft reset in the middle of a long burst
    for (int c = 0; c < 4; c++) generate_random(c, 300, c >= CHANNEL_OUTPUT);
    generate_reads(CHANNEL_INPUT, 20, 32'h0000_8000, 31);
    start = core_cycle;
    while (!(dut.controller.active && dut.controller.beats_left > 12) && core_cycle - start < 100000)
      @(posedge clk_core);
    if (!dut.controller.active) fail("no long burst to interrupt");
    error_base = int'(error_completions);
    sdram_soft_reset();
    wait_ready();
    wait_idle("sdram reset", 400000);
    if (error_completions == error_base) fail("sdram reset ended no request in error");
    $display("sdram reset: %0d requests ended in error", error_completions - error_base);

    // traffic after the sdram reset, including the bytes it left unknown
    for (int c = 0; c < 4; c++) generate_random(c, 300, c >= CHANNEL_OUTPUT);
    wait_idle("after sdram reset", 400000);

    // core drain in mid-traffic, then traffic after the core reset
    for (int c = 0; c < 4; c++) generate_random(c, 300, c >= CHANNEL_OUTPUT);
    repeat (1500) @(posedge clk_core);
    core_drain_and_reset();
    wait_ready();
    wait_idle("drain", 400000);
    for (int c = 0; c < 4; c++) generate_random(c, 300, c >= CHANNEL_OUTPUT);
    wait_idle("after core reset", 400000);

    $display("sdram: %0d reads, %0d writes, %0d activates, %0d refreshes, longest refresh gap %0d, %0d initializations",
             chip.reads, chip.writes, chip.activates, chip.refreshes, chip.longest_refresh_gap,
             chip.initializations);
    if (chip.initializations != 2) fail("expected two initializations");
    $display("link clears: %0d", clears);
    if (clears != 3) fail("expected a link clear at power-on, the sdram reset and the core reset");
    errors += chip.errors;
    $display("memory_tb: %0d completions, %0d errors", completions[0] + completions[1] + completions[2]
             + completions[3], errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // overall time limit
  initial begin
    #(200ms);
    $display("FAIL: time limit");
    $finish;
  end

endmodule
