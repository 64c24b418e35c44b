`timescale 1ns / 1ps

module reset_register_tb;
  import npu_pkg::*;

  // clocks in step, as the PLL gives them: sdram 100, core 50, register source 25 MHz
  logic [3:0] tick = '0;
  logic       clk_sdram, clk_core, clk_register_source;
  logic       clk_usb = 1'b0;

  // inverted counter bits, so every rising edge of a slower clock meets one of the faster
  always #2.5 tick = tick + 4'd1;
  assign clk_sdram           = ~tick[1];
  assign clk_core            = ~tick[2];
  assign clk_register_source = ~tick[3];
  always #8.333 clk_usb = ~clk_usb;

  // power-on release as on the board
  logic power_good_n = 1'b0;
  logic release_register, rst_por_n;

  always_ff @(posedge clk_register_source or negedge power_good_n)
    if (!power_good_n) release_register <= 1'b0;
    else               release_register <= 1'b1;

  always_ff @(posedge clk_core or negedge power_good_n)
    if (!power_good_n) rst_por_n <= 1'b0;
    else               rst_por_n <= release_register;

  // clocks and resets of the subsystem
  logic clk_register, register_phase;
  logic core_reset_request, sdram_reset_request;
  logic drain_request, drained = 1'b0, sdram_quiesce, sdram_quiet = 1'b0;
  logic rst_divider_n, rst_core_n, rst_register_n, rst_sdram_n, rst_usb_n;
  logic core_in_reset, sdram_in_reset;
  logic usb_clock_ready = 1'b1;
  logic core_released;

  clock_divider divider (
    .clk (clk_core), .clk_source (clk_register_source), .rst_n (rst_divider_n),
    .clk_divided (clk_register), .phase (register_phase)
  );

  reset_control resets (.*);

  // the control block leaves reset through its branch of the core reset tree, two core edges after the synchronizer
  logic [1:0] tree_release;
  logic       rst_tree_n;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) tree_release <= '0;
    else             tree_release <= {tree_release[0], 1'b1};

  assign rst_tree_n = tree_release[1];

  // the bridge reports drained 40 core cycles after the request, as with bursts in flight
  int drain_wait = 0;

  always @(posedge clk_core) begin
    drain_wait <= drain_request ? drain_wait + 1 : 0;
    drained    <= drain_request && drain_wait >= 40;
  end
  always @(posedge clk_sdram) sdram_quiet <= sdram_quiesce;

  // register bus master, driven by the bench
  logic        register_valid = 1'b0, register_ready, register_write = 1'b0;
  logic [15:0] register_address = '0;
  logic [31:0] register_write_data = '0, register_read_data;
  logic        register_response_valid;

  logic                  layer_start, layer_abort;
  layer_config_t         config_out;
  logic [7:0]            limiter_rate;

  control_block control (
    .clk_core, .rst_core_n, .reset_released (core_released), .register_phase, .clk_register, .rst_register_n,
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count (16'h1234),
    .layer_start, .layer_abort, .config_out, .layer_done (1'b0),
    .front_idle (1'b1), .front_memory_error (1'b0), .back_memory_error (1'b0),
    .output_issued (1'b0), .output_completed (1'b0),
    .core_reset_request, .sdram_reset_request, .core_in_reset, .sdram_in_reset,
    .sdram_ready (1'b1), .limiter_rate,
    .lane_busy ('0), .transform_busy ('0), .tile_finished (1'b0), .pass_start (1'b0),
    .stall_bank (1'b0), .stall_weight (1'b0), .stall_tile (1'b0), .stall_output (1'b0),
    .stall_row (1'b0), .stall_limiter (1'b0), .grant_valid (1'b0), .grant_channel (2'd0)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("%t ERROR %s", $realtime, text);
  endtask

  int unsigned random_state = 32'h7F4A_7C15;

  function automatic int unsigned draw(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  // bus monitor, sampled like a flop at every register edge
  longint      register_edges = 0;
  int          accepts = 0, responses = 0;
  longint      accept_edge;
  logic [31:0] response_data;

  always @(posedge clk_register) begin
    register_edges++;
    if (register_valid && register_ready) begin
      accepts++;
      accept_edge = register_edges;
    end
    if (register_response_valid) begin
      responses++;
      response_data = register_read_data;
    end
  end

  // one access; returns when answered or when the register domain resets
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit answered);
    int accepted_before;
    int answered_before;
    // never change the bus in the time step of an edge
    #0.25;
    accepted_before = accepts;
    answered_before = responses;
    answered = 0;
    value = '0;
    register_write = write;
    register_address = address;
    register_write_data = data;
    register_valid = 1'b1;
    // the behavioral divider stops the register clock in reset, so the reset also wakes the loops
    do begin
      @(posedge clk_register or negedge rst_register_n);
      #0.5;
    end while (accepts == accepted_before && rst_register_n);
    register_valid = 1'b0;
    if (!rst_register_n)
      return;
    while (responses == answered_before && rst_register_n) begin
      @(posedge clk_register or negedge rst_register_n);
      #0.5;
    end
    answered = rst_register_n;
    value = response_data;
  endtask

  task automatic expect_read(input string what, input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit answered;
    access(1'b0, address, 32'd0, value, answered);
    if (!answered)
      fail($sformatf("%s: read of 0x%h not answered", what, address));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read of 0x%h gave 0x%h, expected 0x%h under 0x%h", what, address, value, expected, mask));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit answered;
    access(1'b1, address, data, value, answered);
    if (!answered)
      fail($sformatf("write of 0x%h not answered", address));
  endtask

  // An access presented in the register cycle that begins with the release
  // edge must be accepted at the end of that cycle and answered normally.
  task automatic first_cycle_read(input string what, input logic [15:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = 32'hFFFF_FFFF);
    longint first_edge = register_edges + 1;
    expect_read(what, address, expected, mask);
    if (accept_edge != first_edge)
      fail($sformatf("%s: access presented in the first register cycle accepted %0d cycles late",
                     what, accept_edge - first_edge));
    else
      $display("%t %s: access in the first register cycle accepted and answered", $realtime, what);
  endtask

  // background reads of registers whose value is known, on a second thread
  bit traffic = 1'b0, traffic_busy = 1'b0;
  int traffic_reads = 0;
  logic [31:0] scratch_value = '0;

  initial forever begin
    logic [31:0] value;
    logic [15:0] address;
    bit answered;
    while (!(traffic && rst_register_n)) @(posedge clk_core);
    traffic_busy = 1'b1;
    address = draw(2) == 0 ? REG_ID : REG_SCRATCH;
    access(1'b0, address, 32'd0, value, answered);
    if (answered && value !== (address == REG_ID ? DEVICE_ID : scratch_value))
      fail($sformatf("background read of 0x%h gave 0x%h", address, value));
    traffic_reads++;
    traffic_busy = 1'b0;
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;

    // power-on, then the first access in the first register cycle
    #(200 + draw(40));
    present_in_reset(REG_ID);
    power_good_n = 1'b1;
    @(posedge rst_register_n);
    #0.5;
    first_cycle_read("power-on", REG_ID, DEVICE_ID);
    expect_read("power-on", REG_LIMITER, 32'(LIMITER_RESET));

    for (int round = 0; round < 4; round++) begin
      logic [31:0] base;

      // descriptor shadows and SCRATCH must survive a core soft reset
      base = 32'h0010_0000 + 32'h0001_0000 * round;
      write(REG_IN_BASE, base);
      scratch_value = 32'hC0DE_0000 + round;
      write(REG_SCRATCH, scratch_value);

      // core soft reset in mid-traffic, requested on the bus itself
      traffic = 1'b1;
      repeat (20 + draw(20)) @(posedge clk_register);
      traffic = 1'b0;
      while (traffic_busy) @(posedge clk_core);
      write(REG_CONTROL, 32'(1) << CONTROL_CORE_RESET);

      // An access arriving while the core is in reset completes, with the core
      // in reset and not busy. The reset is too short to also place the first
      // access after it, so the rounds alternate.
      if (round % 2 == 0) begin
        while (rst_core_n) @(posedge clk_core);
        #0.5;
        expect_read("during core soft reset", REG_STATUS, 32'h0000_0008, 32'h0000_FF0F);
      end else begin
        // first register cycle after the core leaves reset, reading a core-domain register
        @(posedge rst_tree_n);
        @(posedge clk_register);
        #0.5;
        first_cycle_read($sformatf("core soft reset, round %0d", round), REG_RESIDENCY, 32'd0);
      end
      expect_read("after core soft reset", REG_IN_BASE, base);
      expect_read("after core soft reset", REG_SCRATCH, scratch_value);
      until_core_ready(round);

      // power-on reset in mid-traffic
      traffic = 1'b1;
      repeat (20 + draw(20)) @(posedge clk_register);
      #(draw(30) + 0.25);
      power_good_n = 1'b0;
      scratch_value = '0;
      #(300 + draw(100));
      traffic = 1'b0;
      while (traffic_busy) @(posedge clk_core);
      present_in_reset(REG_SCRATCH);
      power_good_n = 1'b1;
      @(posedge rst_register_n);
      #0.5;
      first_cycle_read($sformatf("power-on in mid-traffic, round %0d", round), REG_SCRATCH, 32'd0);
      expect_read("after power-on", REG_IN_BASE, 32'd0);
    end

    $display("reset_register: %0d background reads, %0d accesses, %0d errors", traffic_reads, accepts, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // a read held on the bus through the reset and into the first cycle after it
  task automatic present_in_reset(input logic [15:0] address);
    register_write = 1'b0;
    register_address = address;
    register_write_data = '0;
    register_valid = 1'b1;
  endtask

  task automatic until_core_ready(input int round);
    logic [31:0] value;
    bit answered;
    int polls = 0;
    do begin
      access(1'b0, REG_STATUS, 32'd0, value, answered);
      polls++;
    end while (answered && value[3] && polls < 100);
    if (value[3])
      fail($sformatf("round %0d: STATUS shows the core in reset after %0d polls", round, polls));
  endtask

  // a hang fails the run
  initial begin
    #1000000;
    $display("%t ERROR simulated time limit of 1000 us reached", $realtime);
    $display("FAIL");
    $finish;
  end

endmodule
