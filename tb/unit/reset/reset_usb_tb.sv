`timescale 1ns / 1ps

module reset_usb_tb;
  import npu_pkg::*;

  // core 50 and register 25 MHz in step; the usb clock stops while the cable is out
  logic [2:0] tick = '0;
  logic       clk_core, clk_register;
  logic       clk_usb = 1'b0;
  logic       clk_sdram = 1'b0;
  bit         usb_running = 1'b1;

  // inverted counter bits, so every rising edge of a slower clock meets one of the faster
  always #5 tick = tick + 3'd1;
  assign clk_core     = ~tick[1];
  assign clk_register = ~tick[2];
  always #5 clk_sdram = ~clk_sdram;

  always begin
    #8.333;
    if (usb_running) clk_usb = ~clk_usb;
    else clk_usb = 1'b0;
  end

  logic power_good_n = 1'b0;
  logic usb_clock_ready = 1'b1;
  logic core_reset_request = 1'b0;
  logic rst_por_n;

  always_ff @(posedge clk_core or negedge power_good_n)
    if (!power_good_n) rst_por_n <= 1'b0;
    else               rst_por_n <= 1'b1;

  // resets with an idle bridge and controller
  logic drain_request, drained = 1'b0, sdram_quiesce, sdram_quiet = 1'b0;
  logic rst_divider_n, rst_core_n, rst_register_n, rst_sdram_n, rst_usb_n;
  logic core_in_reset, sdram_in_reset;
  logic core_released;

  reset_control resets (
    .clk_core, .clk_register, .clk_sdram, .clk_usb, .rst_por_n, .usb_clock_ready,
    .core_reset_request, .sdram_reset_request (1'b0),
    .drain_request, .drained, .core_released, .sdram_quiesce, .sdram_quiet,
    .rst_divider_n, .rst_core_n, .rst_register_n, .rst_sdram_n, .rst_usb_n,
    .core_in_reset, .sdram_in_reset
  );

  always @(posedge clk_core) drained <= drain_request;
  always @(posedge clk_sdram) sdram_quiet <= sdram_quiesce;

  // pins
  logic [7:0] usb_data_in = '0, usb_data_out, usb_data_oe;
  logic       usb_rxf_n = 1'b1, usb_txe_n = 1'b1;
  logic       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // register bus, answered by a stand-in for the register block three cycles after acceptance
  logic        register_valid, register_ready, register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;
  logic        register_response_valid;
  logic [15:0] host_access_count;
  logic [1:0]  register_stage;
  logic [15:0] answered_address;

  assign register_ready = register_stage == 2'd0;

  always_ff @(posedge clk_register or negedge rst_register_n)
    if (!rst_register_n) begin
      register_stage          <= '0;
      register_response_valid <= 1'b0;
      register_read_data      <= '0;
      answered_address        <= '0;
    end else begin
      register_response_valid <= 1'b0;
      if (register_valid && register_ready) begin
        register_stage   <= 2'd1;
        answered_address <= register_address;
      end else if (register_stage == 2'd3) begin
        register_stage          <= 2'd0;
        register_response_valid <= 1'b1;
        register_read_data      <= answered_address == REG_ID ? DEVICE_ID : {host_access_count, 16'h0020};
      end else if (register_stage != 2'd0) begin
        register_stage <= register_stage + 2'd1;
      end
    end

  // bridge channel 3, never used here
  logic            request_valid, write_valid;
  bridge_request_t request;
  logic [63:0]     write_data;
  logic [7:0]      write_mask;

  host_interface dut (
    .clk_usb, .clk_usb_capture (~clk_usb), .rst_usb_n,
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .clk_register, .rst_register_n,
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count,
    .clk_core, .rst_core_n, .rst_entry_n (), .reset_released (core_released),
    .request_valid, .request_ready (1'b0), .request,
    .write_valid, .write_ready (1'b0), .write_data, .write_mask,
    .read_valid (1'b0), .read_data ('0), .read_last (1'b0),
    .done_valid (1'b0), .done_error (1'b0), .link_clear (1'b0)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("%t ERROR %s", $realtime, text);
  endtask

  // FIFO chip: pins sampled on the rising edge, outputs 2 ns after it
  logic [7:0] to_device [$];
  logic [7:0] from_device [$];
  longint     usb_edges = 0;
  longint     oe_edge = -1;

  always @(posedge clk_usb) begin
    usb_edges++;
    if (usb_oe_n === 1'b0 && oe_edge < 0)
      oe_edge = usb_edges;
    if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0)
      void'(to_device.pop_front());
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0)
      from_device.push_back(usb_data_out);
    #2;
    usb_rxf_n = to_device.size() == 0;
    usb_txe_n = 1'b0;
    usb_data_in = to_device.size() != 0 ? to_device[0] : 8'h00;
  end

  task automatic send(input logic [7:0] bytes [$]);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
  endtask

  // the next byte from the device, escapes removed; session answers are returned as 0x1A5
  task automatic receive(output int value, input string what);
    realtime limit = $realtime + 20000.0;
    logic [7:0] first;
    value = -1;
    for (int n = 0; n < 2; n++) begin
      while (from_device.size() == 0) begin
        if ($realtime > limit) begin
          fail($sformatf("%s: no byte from the device", what));
          return;
        end
        #10;
      end
      first = from_device.pop_front();
      if (n == 0 && first != 8'hA5) begin
        value = first;
        return;
      end
      if (n == 1) value = first == 8'h01 ? 32'h1A5 : first == 8'h00 ? 32'hA5 : -2;
    end
  endtask

  task automatic expect_session(input string what);
    int value;
    do receive(value, what); while (value >= 0 && value != 32'h1A5);
    if (value != 32'h1A5)
      fail($sformatf("%s: no session start answer", what));
  endtask

  task automatic expect_status(input string what, output logic [15:0] count);
    int value;
    logic [31:0] data;
    receive(value, what);
    if (value != 8'h82) begin
      fail($sformatf("%s: answer byte 0x%h, expected 0x82", what, value));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      receive(value, what);
      data[8*i +: 8] = value[7:0];
    end
    count = data[31:16];
    if (data[15:0] !== 16'h0020)
      fail($sformatf("%s: STATUS 0x%h", what, data));
  endtask

  // Edges from the first one at which the device samples RXF# low out of
  // reset to the first one with OE# low, measured once while idle.
  int normal_latency = -1;

  task automatic measure_idle_latency();
    longint first;
    @(posedge clk_usb);
    #3;
    oe_edge = -1;
    send('{8'hA5, 8'h01});
    @(negedge usb_rxf_n);
    first = usb_edges + 1;
    while (oe_edge < 0) @(posedge clk_usb);
    normal_latency = int'(oe_edge - first);
    expect_session("idle");
    $display("%t OE# low %0d edges after RXF# is first sampled low while idle", $realtime, normal_latency);
  endtask

  int unsigned random_state = 32'h3C6E_F372;

  function automatic int unsigned draw(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  initial begin
    int seed = 1;
    logic [15:0] count, previous;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;

    #200 power_good_n = 1'b1;
    while (!rst_usb_n) @(posedge clk_core);
    #500;
    measure_idle_latency();
    send('{8'h02, 8'h0C, 8'h00});
    expect_status("first read", previous);

    for (int round = 0; round < 6; round++) begin
      longint release_edge;
      string what;
      what = $sformatf("clock loss, round %0d", round);

      // a register read cut after some of its bytes, or while its answer is sent
      send('{8'h02, 8'h0C, 8'h00});
      repeat (round < 3 ? round + 1 : 6 + 2 * round) @(posedge clk_usb);
      #(draw(8) + 0.5);
      usb_running = 1'b0;
      to_device.delete();
      from_device.delete();
      usb_rxf_n = 1'b1;
      usb_txe_n = 1'b1;
      while (rst_usb_n) @(posedge clk_register);

      // the host queues a session start and a STATUS read before the clock returns
      #(2000 + draw(1000));
      send('{8'hA5, 8'h01, 8'h02, 8'h0C, 8'h00});
      usb_rxf_n = 1'b0;
      usb_data_in = 8'hA5;
      oe_edge = -1;
      usb_running = 1'b1;
      @(posedge rst_usb_n);
      release_edge = usb_edges;
      while (oe_edge < 0) @(posedge clk_usb);
      if (oe_edge - (release_edge + 1) != normal_latency)
        fail($sformatf("%s: OE# low %0d edges after the first edge out of reset, %0d while idle",
                       what, oe_edge - (release_edge + 1), normal_latency));
      expect_session(what);
      expect_status(what, count);
      // the cut read counts once it reached the register block
      if (count != previous + 1 && count != previous + 2)
        fail($sformatf("%s: host access count went from %0d to %0d", what, previous, count));
      previous = count;
      $display("%t %s: session and STATUS read right after the clock returned, count %0d", $realtime, what, count);
    end

    // The clock's PLL loses lock with the clock running, and in the last two
    // rounds with the clock stopped as well, where the lock returns later
    // than the clock and the watchdog has already let go.
    for (int round = 0; round < 6; round++) begin
      longint ready_edge, release_edge;
      bit     stop_clock;
      string  what;
      what = $sformatf("usb clock not ready, round %0d", round);
      stop_clock = round >= 4;

      send('{8'h02, 8'h0C, 8'h00});
      repeat (round < 3 ? round + 1 : 6 + 2 * round) @(posedge clk_usb);
      #(draw(8) + 0.5);
      usb_clock_ready = 1'b0;
      #0.1;
      if (rst_usb_n !== 1'b0)
        fail($sformatf("%s: usb reset not asserted with the ready input", what));
      if (stop_clock)
        usb_running = 1'b0;
      to_device.delete();
      from_device.delete();
      usb_rxf_n = 1'b1;
      usb_txe_n = 1'b1;

      // held while not ready, whether the clock runs or not
      repeat (40 + draw(40)) begin
        @(posedge clk_register);
        if (rst_usb_n !== 1'b0)
          fail($sformatf("%s: usb reset released while not ready", what));
      end
      if (stop_clock) begin
        #(2000 + draw(1000));
        usb_running = 1'b1;
        repeat (20) begin
          @(posedge clk_register);
          if (rst_usb_n !== 1'b0)
            fail($sformatf("%s: usb reset released with the clock back but not ready", what));
        end
        if (resets.usb_stopped !== 1'b0)
          fail($sformatf("%s: watchdog still holds the usb reset with the clock back", what));
      end

      // the host queues a session start and a STATUS read before the release
      send('{8'hA5, 8'h01, 8'h02, 8'h0C, 8'h00});
      oe_edge = -1;
      @(posedge clk_usb);
      #(draw(8) + 0.5);
      usb_clock_ready = 1'b1;
      ready_edge = usb_edges;
      @(posedge rst_usb_n);
      release_edge = usb_edges;
      if (release_edge - ready_edge != 18)
        fail($sformatf("%s: usb reset released on usb edge %0d after ready, expected 18", what,
                       release_edge - ready_edge));
      while (oe_edge < 0) @(posedge clk_usb);
      if (oe_edge - (release_edge + 1) != normal_latency)
        fail($sformatf("%s: OE# low %0d edges after the first edge out of reset, %0d while idle",
                       what, oe_edge - (release_edge + 1), normal_latency));
      expect_session(what);
      expect_status(what, count);
      if (count != previous + 1 && count != previous + 2)
        fail($sformatf("%s: host access count went from %0d to %0d", what, previous, count));
      previous = count;
      $display("%t %s: session and STATUS read right after the release, count %0d", $realtime, what, count);
    end

    // A core soft reset with the usb side up. The core side of the host FIFOs
    // and its view of the usb side come back through their own synchronizers.
    core_reset_request = 1'b1;
    @(posedge core_in_reset);
    core_reset_request = 1'b0;
    @(negedge core_in_reset);
    repeat (4) @(posedge clk_core);
    if (dut.usb_ready_core !== 1'b1 || dut.core_ready_usb !== 1'b1)
      fail("the host sides do not see each other after a core soft reset");
    else
      $display("%t core soft reset: the host sides see each other again", $realtime);

    $display("reset_usb: %0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // a hang fails the run
  initial begin
    #1000000;
    $display("%t ERROR simulated time limit of 1000 us reached", $realtime);
    $display("FAIL");
    $finish;
  end

endmodule
