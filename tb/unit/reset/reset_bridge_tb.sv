`timescale 1ns / 1ps

module reset_bridge_tb;
  import npu_pkg::*;

  // clocks in step, as the PLL gives them: sdram 100, core 50, register 25 MHz
  logic [3:0] tick = '0;
  logic       clk_sdram, clk_core, clk_register;
  logic       clk_usb = 1'b0;

  // inverted counter bits, so every rising edge of a slower clock meets one of the faster
  always #2.5 tick = tick + 4'd1;
  assign clk_sdram    = ~tick[1];
  assign clk_core     = ~tick[2];
  assign clk_register = ~tick[3];
  always #8.333 clk_usb = ~clk_usb;

  // power-on release ends in a core cycle followed by a register edge, as on the board
  logic power_good_n = 1'b0;
  logic release_register, rst_por_n;

  always_ff @(posedge clk_register or negedge power_good_n)
    if (!power_good_n) release_register <= 1'b0;
    else               release_register <= 1'b1;

  always_ff @(posedge clk_core or negedge power_good_n)
    if (!power_good_n) rst_por_n <= 1'b0;
    else               rst_por_n <= release_register;

  // resets
  logic core_reset_request = 1'b0, sdram_reset_request = 1'b0;
  logic drain_request, drained, sdram_quiesce, sdram_quiet;
  logic rst_divider_n, rst_core_n, rst_register_n, rst_sdram_n, rst_usb_n;
  logic core_in_reset, sdram_in_reset;
  logic usb_clock_ready = 1'b1;
  logic core_released;

  reset_control resets (.*);

  // the bridge leaves reset through its branch of the core reset tree, two core edges after the synchronizer
  logic [1:0] tree_release;
  logic       rst_tree_n;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) tree_release <= '0;
    else             tree_release <= {tree_release[0], 1'b1};

  assign rst_tree_n = tree_release[1];

  // the register block holds a soft reset request until the reset is reported
  always @(posedge clk_register) begin
    if (core_in_reset) core_reset_request <= 1'b0;
    if (sdram_in_reset) sdram_reset_request <= 1'b0;
  end

  // bridge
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
  logic [7:0]            limiter_rate = 8'h50;
  logic                  stall_limiter, grant_valid;
  logic [1:0]            grant_channel;
  logic                  sdram_ready;
  logic                  sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]            sdram_ba;
  logic [12:0]           sdram_a;
  logic [3:0]            sdram_dqm;
  logic [31:0]           sdram_dq_out, sdram_dq_oe, sdram_dq_in;
  wire  [31:0]           sdram_dq;

  memory_system dut (
    .clk_core, .rst_core_n, .rst_bridge_n (), .reset_released (core_released), .clk_sdram, .rst_sdram_n,
    .request_valid, .request_ready, .request,
    .write_valid, .write_ready, .write_data, .write_mask,
    .read_valid, .read_data, .read_last, .done_valid, .done_error, .link_clear,
    .limiter_rate, .stall_limiter, .grant_valid, .grant_channel,
    .drain_request, .drained,
    .sdram_reset_request (sdram_quiesce), .sdram_quiet, .sdram_ready,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // sdram pins as the board has them, for either capture scheme of the controller
  logic sdram_clk;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign sdram_dq[i] = sdram_dq_oe[i] ? sdram_dq_out[i] : 1'bz;
  end

  if (dut.controller.READ_LATENCY == 4) begin : g_falling_capture
    assign sdram_clk = ~clk_sdram;
    always @(negedge clk_sdram) sdram_dq_in <= sdram_dq;
  end else begin : g_rising_capture
    logic forwarded = 1'b1;
    always @(clk_sdram) forwarded <= #2.708 ~clk_sdram;
    assign sdram_clk = forwarded;
    always @(posedge clk_sdram) sdram_dq_in <= sdram_dq;
  end

  sdram_model chip (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm), .dq (sdram_dq),
    .host_drive (sdram_dq_oe)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("%t ERROR %s", $realtime, text);
  endtask

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned draw(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  // channel monitor, sampled like a flop at every core edge
  longint core_edges = 0;
  int     accepts [4] = '{0, 0, 0, 0};
  longint accept_edge [4];
  int     beats_taken [4] = '{0, 0, 0, 0};
  int     completions [4] = '{0, 0, 0, 0};
  bit     completion_error [4];
  logic [63:0] beats_read [4][$];

  always @(posedge clk_core) begin
    core_edges++;
    for (int c = 0; c < 4; c++) begin
      if (request_valid[c] && request_ready[c]) begin
        accepts[c]++;
        accept_edge[c] = core_edges;
      end
      if (write_valid[c] && write_ready[c])
        beats_taken[c]++;
      if (read_valid[c])
        beats_read[c].push_back(read_data);
      if (done_valid[c]) begin
        completions[c]++;
        completion_error[c] = done_error;
      end
    end
  end

  // reference memory, bursts take effect in grant order
  logic [7:0] reference [int];

  function automatic logic [63:0] pattern(input int address, input int salt);
    return {32'(address) ^ 32'(salt * 32'h0101_0101), 32'(address) * 32'h9E37_79B9 + 32'(salt)};
  endfunction

  // one burst on one channel; returns when it completes, the core resets or
  // the bench withdraws a request not yet accepted
  bit       withdraw = 1'b0;
  bit [3:0] busy = '0;

  task automatic burst(input int c, input bit write, input int address, input int beats, input int salt,
                       input bit check_data, input bit yielding, output bit completed, output bit error);
    int accepted_before, done_before;
    logic [7:0] expected [];
    bit         known [];
    // never change a channel in the time step of an edge
    #0.25;
    completed = 0;
    error = 0;
    busy[c] = 1'b1;
    accepted_before = accepts[c];
    done_before = completions[c];
    beats_read[c].delete();
    request[c] = '{write: write, address: ADDRESS_BITS'(address), beats: 5'(beats - 1),
                   bytes: 9'(8 * beats)};
    request_valid[c] = 1'b1;
    do begin
      @(posedge clk_core);
      #0.5;
    end while (accepts[c] == accepted_before && rst_core_n && !(yielding && withdraw));
    request_valid[c] = 1'b0;
    if (accepts[c] == accepted_before || !rst_core_n) begin
      busy[c] = 1'b0;
      return;
    end

    // the reference changes at the grant, before any later burst can be granted
    expected = new [8 * beats];
    known = new [8 * beats];
    for (int i = 0; i < 8 * beats; i++) begin
      if (write) reference[address + i] = 8'(pattern(address + 8 * (i / 8), salt) >> (8 * (i % 8)));
      known[i] = reference.exists(address + i);
      expected[i] = known[i] ? reference[address + i] : 8'h00;
    end

    // a link clear drops the beats not yet taken, and the burst completes with an error
    if (write)
      for (int beat = 0; beat < beats && !link_clear; beat++) begin
        int taken = beats_taken[c];
        write_data[c] = pattern(address + 8 * beat, salt);
        write_mask[c] = 8'hFF;
        write_valid[c] = 1'b1;
        do begin
          @(posedge clk_core);
          #0.5;
        end while (beats_taken[c] == taken && rst_core_n && !link_clear);
        write_valid[c] = 1'b0;
        if (!rst_core_n) begin
          busy[c] = 1'b0;
          return;
        end
      end

    while (completions[c] == done_before && rst_core_n) begin
      @(posedge clk_core);
      #0.5;
    end
    busy[c] = 1'b0;
    if (!rst_core_n)
      return;
    completed = 1;
    error = completion_error[c];
    if (!write && !error && check_data) begin
      if (beats_read[c].size() != beats)
        fail($sformatf("channel %0d read of %0d beats at 0x%h gave %0d beats", c, beats, address, beats_read[c].size()));
      else
        for (int i = 0; i < 8 * beats; i++)
          if (known[i] && beats_read[c][i / 8][8 * (i % 8) +: 8] !== expected[i]) begin
            fail($sformatf("channel %0d read byte 0x%h is 0x%h, expected 0x%h", c, address + i,
                           beats_read[c][i / 8][8 * (i % 8) +: 8], expected[i]));
            break;
          end
    end
    #1;
  endtask

  // background traffic on every channel, each in its own 64 KB region
  bit traffic = 1'b0;
  int traffic_bursts = 0, traffic_errors = 0;

  task automatic channel_traffic(input int c);
    bit completed, error;
    int base = 32'h0010_0000 + c * 32'h0001_0000;
    forever begin
      while (!(traffic && rst_core_n && !withdraw)) @(posedge clk_core);
      begin
        bit write = c == CHANNEL_OUTPUT || (c == CHANNEL_HOST && draw(2) == 0);
        int beats = 1 + draw(32);
        int address = base + 8 * draw(8192 - 32);
        burst(c, write, address, beats, draw(1000), 1'b1, 1'b1, completed, error);
        traffic_bursts++;
        if (error) begin
          traffic_errors++;
          // a burst ended by an sdram reset leaves its bytes unknown
          if (write)
            for (int i = 0; i < 8 * beats; i++)
              reference.delete(address + i);
        end
      end
      @(posedge clk_core);
    end
  endtask

  // the weight channel is kept free for the accesses placed after a reset
  initial
    for (int c = 0; c < 4; c++)
      if (c != CHANNEL_WEIGHT)
        fork
          automatic int channel = c;
          channel_traffic(channel);
        join_none

  // The first access after a reset: a write presented in the exact core cycle
  // named, then read back on another channel.
  task automatic first_access(input string what, input int c, input longint expected_edge, input int salt);
    bit completed, error;
    int address = 32'h0020_0000 + 32'h100 * salt;
    burst(c, 1'b1, address, 4, salt, 1'b0, 1'b0, completed, error);
    if (accept_edge[c] != expected_edge)
      fail($sformatf("%s: write presented in the first cycle accepted at core edge %0d, expected %0d",
                     what, accept_edge[c], expected_edge));
    if (!completed || error)
      fail($sformatf("%s: first write did not complete cleanly", what));
    burst(CHANNEL_INPUT, 1'b0, address, 4, 0, 1'b1, 1'b0, completed, error);
    if (!completed || error)
      fail($sformatf("%s: read-back did not complete cleanly", what));
    $display("%t %s: write accepted %0d core cycles after it was presented", $realtime, what,
             accept_edge[c] - expected_edge + 1);
  endtask

  // The core cycle that ends with the first grant allowed by SDRAM ready, the
  // second one in which the bridge's copy is set. A request waiting since the
  // release must go in exactly then.
  longint ready_edge = 0;

  always @(posedge sdram_ready)
    #0.5 ready_edge = core_edges + 2;

  task automatic ready_access(input string what, input int address, input bit check_data);
    bit completed, error;
    burst(CHANNEL_WEIGHT, 1'b0, address, 4, 0, check_data, 1'b0, completed, error);
    if (accept_edge[CHANNEL_WEIGHT] != ready_edge)
      fail($sformatf("%s: read waiting since the release accepted at core edge %0d, SDRAM ready allows edge %0d",
                     what, accept_edge[CHANNEL_WEIGHT], ready_edge));
    else if (!completed || error)
      fail($sformatf("%s: read after SDRAM ready did not complete cleanly", what));
    else
      $display("%t %s: read waiting since the release accepted in the first cycle that SDRAM ready allows", $realtime, what);
  endtask

  initial begin
    longint release_edge;  // the core edge that ends the first cycle the bridge can accept in
    localparam int FIFO_RESET_EDGES = 2;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;

    // power-on: a request waiting from the first core cycle goes in with SDRAM ready
    #(100 + draw(50));
    power_good_n = 1'b1;
    @(posedge rst_core_n);
    #0.5;
    ready_access("power-on", 32'h0020_0000, 1'b0);

    for (int round = 0; round < 3; round++) begin
      // core soft reset in mid-traffic, then a write in the first core cycle
      traffic = 1'b1;
      repeat (300 + draw(300)) @(posedge clk_core);
      @(posedge clk_register);
      core_reset_request <= 1'b1;
      while (rst_core_n) @(posedge clk_core);
      traffic = 1'b0;

      // the write is presented while the core is in reset and held into the first cycle after it
      repeat (2) @(posedge clk_core);
      #0.25;
      request[CHANNEL_OUTPUT] = '{write: 1'b1, address: ADDRESS_BITS'(32'h0020_0000 + 32'h100 * (2 + round)),
                                  beats: 5'd3, bytes: 9'd32};
      request_valid[CHANNEL_OUTPUT] = 1'b1;
      // The command fifo's write side leaves its own reset two core edges after
      // the tree, and the bridge's copy of SDRAM ready with it. A grant waits
      // one cycle more for that copy.
      @(posedge rst_tree_n);
      #0.5 release_edge = core_edges + 2 + FIFO_RESET_EDGES;
      first_access($sformatf("core soft reset, round %0d", round), CHANNEL_OUTPUT, release_edge, 2 + round);

      // sdram soft reset in mid-traffic, then a read of data written before it,
      // presented from the first cycle after the release
      begin
        bit completed, error;
        burst(CHANNEL_WEIGHT, 1'b1, 32'h0030_0000 + 32'h100 * round, 4, 77 + round, 1'b0, 1'b0, completed, error);
      end
      traffic = 1'b1;
      repeat (300 + draw(300)) @(posedge clk_core);
      @(posedge clk_register);
      sdram_reset_request <= 1'b1;
      while (rst_sdram_n) @(posedge clk_core);
      traffic = 1'b0;
      withdraw = 1'b1;
      @(posedge rst_sdram_n);
      #0.5;
      ready_access($sformatf("sdram soft reset, round %0d", round), 32'h0030_0000 + 32'h100 * round, 1'b1);
      while (busy != 0) @(posedge clk_core);
      withdraw = 1'b0;
    end

    // bursts granted before a core soft reset completed, so a sweep over the
    // written regions reads back every byte the reference knows
    traffic = 1'b1;
    repeat (2000) @(posedge clk_core);
    traffic = 1'b0;
    while (busy != 0) @(posedge clk_core);
    for (int c = CHANNEL_OUTPUT; c <= CHANNEL_HOST; c++)
      for (int address = 32'h0010_0000 + c * 32'h0001_0000; address < 32'h0011_0000 + c * 32'h0001_0000;
           address += 256) begin
        bit completed, error;
        burst(CHANNEL_INPUT, 1'b0, address, 32, 0, 1'b1, 1'b0, completed, error);
        if (!completed || error)
          fail($sformatf("read-back sweep at 0x%h did not complete cleanly", address));
      end
    repeat (200) @(posedge clk_core);

    chip.final_check();
    $display("reset_bridge: %0d bursts, %0d ended with an error, %0d sdram errors, %0d errors",
             traffic_bursts, traffic_errors, chip.errors, errors);
    if (errors == 0 && chip.errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // a hang fails the run
  initial begin
    #5000000;
    $display("%t ERROR simulated time limit of 5000 us reached", $realtime);
    $display("FAIL");
    $finish;
  end

endmodule
