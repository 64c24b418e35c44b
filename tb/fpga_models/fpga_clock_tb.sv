`timescale 1ns / 1ps

module fpga_clock_tb;

  logic        oscillator_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic        usb_clkout = 1'b0;
  wire  [31:0] sdram_dq;
  wire  [7:0]  usb_data;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  npu_fpga_top top (
    .oscillator_clk, .board_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n (1'b1), .usb_txe_n (1'b1),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  always #20 oscillator_clk = ~oscillator_clk;

  // the FIFO chip's clock, stopped while the cable is out or moved once
  bit      usb_running = 1'b1;
  realtime usb_jump = 0.0;

  always begin
    #8.333;
    if (usb_jump > 0.0) begin
      #(usb_jump);
      usb_jump = 0.0;
    end
    usb_clkout = usb_running ? ~usb_clkout : 1'b0;
  end

  int passed = 0, failed = 0;

  task automatic expect_true(input logic condition, input string what);
    if (condition === 1'b1)
      passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // rising edge times of every clock
  realtime sdram_rise = 0.0, core_rise = 0.0, register_rise = 0.0, oscillator_rise = 0.0;
  realtime sdram_period = 0.0, core_period = 0.0, register_period = 0.0;
  always @(posedge top.clk_sdram) begin
    sdram_period = $realtime - sdram_rise;
    sdram_rise = $realtime;
  end
  always @(posedge top.clk_core) begin
    core_period = $realtime - core_rise;
    core_rise = $realtime;
  end
  always @(posedge top.clk_register_source) begin
    register_period = $realtime - register_rise;
    register_rise = $realtime;
  end
  always @(posedge oscillator_clk)
    oscillator_rise = $realtime;

  realtime usb_rise = 0.0, usb_period = 0.0, clkout_rise = 0.0;
  realtime capture_rise = 0.0, capture_period = 0.0;
  longint  usb_edges = 0;
  always @(posedge top.clk_usb) begin
    usb_period = $realtime - usb_rise;
    usb_rise = $realtime;
    usb_edges++;
  end
  always @(posedge top.clk_usb_capture) begin
    capture_period = $realtime - capture_rise;
    capture_rise = $realtime;
  end
  always @(posedge usb_clkout)
    clkout_rise = $realtime;

  // lags of the usb and capture clocks behind CLKOUT, 1.25 and 7.125 VCO periods
  localparam realtime USB_LAG = 2.0833, CAPTURE_LAG = 11.875;

  function automatic logic near(realtime value, realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  // one capture edge after each usb edge, at its lag
  task automatic check_usb_phases(input string when);
    @(posedge top.clk_usb);
    #0.001 expect_true(near(usb_rise - clkout_rise, USB_LAG), {"usb clock lag ", when});
    @(posedge top.clk_usb_capture);
    #0.001 expect_true(near(capture_rise - clkout_rise, CAPTURE_LAG) && near(capture_rise - usb_rise,
                       CAPTURE_LAG - USB_LAG), {"capture clock lag ", when});
  endtask

  // the usb events must leave every other domain alone
  bit usb_section = 1'b0;
  int power_on_drops = 0;
  always @(negedge top.rst_por_n)
    if (usb_section) power_on_drops++;

  // the power-on release must end in a core cycle followed by a register edge
  realtime release_time = -1.0, divider_release_time = -1.0;
  always @(posedge top.rst_por_n)
    release_time = $realtime;
  always @(posedge top.subsystem.rst_divider_n)
    divider_release_time = $realtime;

  initial begin
    expect_true(top.pll_locked !== 1'b1, "lock before the reference runs");
    #200 board_reset_n = 1'b1;

    wait (top.pll_locked === 1'b1);
    expect_true($realtime > 1000.0, "lock after some reference cycles");
    expect_true(top.rst_por_n === 1'b0, "reset held in the lock cycle");

    repeat (20) @(posedge top.clk_register_source);
    #1;
    expect_true(sdram_period > 9.999 && sdram_period < 10.001, "sdram clock period 10 ns");
    expect_true(core_period > 19.999 && core_period < 20.001, "core clock period 20 ns");
    expect_true(register_period > 39.999 && register_period < 40.001, "register clock period 40 ns");
    expect_true(register_rise == core_rise && core_rise == sdram_rise,
                "register, core and sdram clocks rise together");
    expect_true(register_rise == oscillator_rise, "feedback output aligned with the reference");

    // forwarded sdram clock is the 100 MHz clock inverted and 2.708 ns late
    repeat (16) begin
      realtime sdram_edge;
      @(posedge top.clk_sdram);
      sdram_edge = $realtime;
      @(posedge sdram_clk);
      expect_true($realtime - sdram_edge > 7.707 && $realtime - sdram_edge < 7.709, "forwarded clock rises 7.708 ns after the sdram clock");
      @(negedge sdram_clk);
      expect_true($realtime - sdram_edge > 12.707 && $realtime - sdram_edge < 12.709, "forwarded clock falls 12.708 ns after the sdram clock");
    end

    expect_true(release_time > 0.0, "power-on reset released");
    expect_true(release_time == core_rise - 20.0 * $floor((core_rise - release_time) / 20.0 + 0.5),
                "release on a core edge");
    expect_true(release_time != register_rise - 40.0 * $floor((register_rise - release_time) / 40.0 + 0.5),
                "release not on a register edge");

    // the divider reset must end likewise, for the silicon divider to match
    expect_true(divider_release_time > release_time, "divider reset released after power-on reset");
    expect_true(divider_release_time != register_rise - 40.0 * $floor((register_rise - divider_release_time) / 40.0 + 0.5),
                "divider reset release not on a register edge");

    // a board reset drops the power-on reset at once, and a release just
    // before a register edge still ends in the right core cycle
    @(posedge top.clk_register_source);
    #5 board_reset_n = 1'b0;
    #1 expect_true(top.rst_por_n === 1'b0, "board reset asserts power-on reset");
    #33 board_reset_n = 1'b1;
    wait (top.subsystem.rst_divider_n === 1'b1);
    #1;
    expect_true(release_time != register_rise - 40.0 * $floor((register_rise - release_time) / 40.0 + 0.5),
                "release after board reset not on a register edge");
    expect_true(divider_release_time != register_rise - 40.0 * $floor((register_rise - divider_release_time) / 40.0 + 0.5),
                "divider release after board reset not on a register edge");

    // usb and capture clocks at their lags behind CLKOUT
    usb_section = 1'b1;
    expect_true(top.usb_pll_locked === 1'b1, "usb pll locked");
    expect_true(top.subsystem.rst_usb_n === 1'b1, "usb domain out of reset");
    repeat (4) @(posedge top.clk_usb);
    #1;
    expect_true(usb_period > 16.665 && usb_period < 16.667, "usb clock period 16.666 ns");
    expect_true(capture_period > 16.665 && capture_period < 16.667, "capture clock period 16.666 ns");
    check_usb_phases("after lock");

    // Cable pulled: lock and usb reset drop together and the core runs on.
    // The usb clock keeps running from the idle VCO, so the watchdog sees
    // no stop and only the lock holds the usb domain in reset.
    begin
      realtime stopped, restarted, locked;
      longint  lock_edge;

      @(posedge usb_clkout);
      #3 usb_running = 1'b0;
      stopped = $realtime;
      wait (top.usb_pll_locked !== 1'b1);
      expect_true($realtime - stopped < 60.0, "usb lock lost within three periods of the stop");
      #0.1 expect_true(top.subsystem.rst_usb_n === 1'b0, "usb reset asserted as the lock falls");
      #3000;
      expect_true(usb_period > 24.99 && usb_period < 25.01, "usb clock runs at 40 MHz from the idle VCO");
      expect_true(top.subsystem.resets.usb_stopped === 1'b0 && top.subsystem.rst_usb_n === 1'b0,
                  "usb reset held by the lock alone while the clock is out");

      // the pll follows the clock again some periods before it locks
      usb_running = 1'b1;
      restarted = $realtime;
      #400;
      expect_true(usb_period > 16.665 && usb_period < 16.667 && top.usb_pll_locked === 1'b0
                  && top.subsystem.rst_usb_n === 1'b0, "usb reset held until lock with the clock back");
      wait (top.usb_pll_locked === 1'b1);
      locked = $realtime;
      lock_edge = usb_edges;
      expect_true(locked - restarted > 1280.0, "usb lock returns no sooner than 1.28 us after the clock");
      wait (top.subsystem.rst_usb_n === 1'b1);
      expect_true(usb_edges - lock_edge == 2, "usb reset released on the second usb edge after lock");
      repeat (4) @(posedge top.clk_usb);
      check_usb_phases("after relock");

      // a clock that moves drops the lock as well
      usb_jump = 5.0;
      wait (top.usb_pll_locked !== 1'b1);
      #0.1 expect_true(top.subsystem.rst_usb_n === 1'b0, "usb reset asserted when the clock moves");
      wait (top.subsystem.rst_usb_n === 1'b1);
      repeat (4) @(posedge top.clk_usb);
      check_usb_phases("after the move");
      expect_true(power_on_drops == 0 && top.rst_por_n === 1'b1, "power-on reset untouched by the usb clock");
    end
    usb_section = 1'b0;

    // losing the reference drops the lock
    #500;
    force oscillator_clk = 1'b0;
    #200 expect_true(top.pll_locked === 1'b0, "lock lost without reference");
    expect_true(top.rst_por_n === 1'b0, "power-on reset asserted without lock");
    release oscillator_clk;
    wait (top.pll_locked === 1'b1);
    repeat (4) @(posedge top.clk_core);
    #1 expect_true(core_period > 19.999 && core_period < 20.001, "core clock back after relock");

    $display("fpga clock: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fpga clock check failed");
    $finish;
  end

  initial begin
    #100000 $fatal(1, "fpga clock check timed out");
  end

endmodule
