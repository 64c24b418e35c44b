`timescale 1ns / 1ps

module tb_selftest;
  import npu_pkg::*;

  string test;
  int    selftest_errors = 0;

  function automatic void selftest_fail(input string text);
    selftest_errors++;
    $display("%t selftest ERROR: %s", $realtime, text);
  endfunction

  // sdram pins driven by a directed command sequence
  logic        sd_clk = 0;
  logic        sd_cke = 0, sd_cs_n = 1, sd_ras_n = 1, sd_cas_n = 1, sd_we_n = 1;
  logic [1:0]  sd_ba = 0;
  logic [12:0] sd_a = 0;
  logic [3:0]  sd_dqm = 4'hF;
  logic        sd_drive = 0;
  logic [31:0] sd_data = 0;
  wire  [31:0] sd_dq;
  bit          sd_clock_on = 0;

  assign sd_dq = sd_drive ? sd_data : 32'bz;

  sdram_model sdram (
    .clk (sd_clk), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n), .we_n (sd_we_n),
    .ba (sd_ba), .a (sd_a), .dqm (sd_dqm), .dq (sd_dq), .host_drive ({32{sd_drive}})
  );

  initial forever begin
    wait (sd_clock_on);
    #5.0 sd_clk = 1;
    #5.0 sd_clk = 0;
  end

  // usb fifo between the host model and the emulated device
  wire       usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0] usb_d;
  wire [7:0] usb_data_oe;
  logic      layer_start, layer_f23, layer_finished;

  usb_fifo_host usb (
    .clkout (usb_clk), .d (usb_d), .rxf_n (usb_rxf_n), .txe_n (usb_txe_n), .rd_n (usb_rd_n), .wr_n (usb_wr_n),
    .oe_n (usb_oe_n), .siwu_n (usb_siwu_n), .device_drive (usb_data_oe)
  );

  usb_device_emulator device (
    .clk (usb_clk), .d (usb_d), .rxf_n (usb_rxf_n), .txe_n (usb_txe_n), .rd_n (usb_rd_n), .wr_n (usb_wr_n),
    .oe_n (usb_oe_n), .siwu_n (usb_siwu_n), .data_oe (usb_data_oe), .layer_start, .layer_f23,
    .layer_finished
  );

  // taps replayed from files into the checker
  logic core_clk = 0;
  initial forever #10.0 core_clk = ~core_clk;

  logic                                   u_valid, v_valid;
  logic [9:0]                             u_channel, v_channel;
  logic [TILE_WORD_BITS-1:0]              u_even, u_odd;
  logic [7:0]                             v_group;
  logic [1:0]                             v_lane;
  logic [WEIGHT_WORD_BITS-1:0]            v_value;
  logic [LANE_COUNT-1:0]                  y_valid, s_valid, q_valid, o_valid;
  logic [LANE_COUNT-1:0][36*SUM_BITS-1:0] y_value;
  logic [LANE_COUNT-1:0][16*SUM_BITS-1:0] s_value;
  logic [LANE_COUNT-1:0][16*32-1:0]       q_value;
  logic [LANE_COUNT-1:0][16*8-1:0]        o_value;

  tap_replay replay (
    .clk (core_clk), .layer_start, .layer_finished,
    .u_valid, .u_channel, .u_even, .u_odd, .v_valid, .v_group, .v_lane, .v_channel, .v_value,
    .y_valid, .y_value, .s_valid, .s_value, .q_valid, .q_value, .o_valid, .o_value
  );

  tap_checker taps (
    .clk (core_clk), .layer_start, .layer_f23,
    .u_valid, .u_channel, .u_even, .u_odd, .v_valid, .v_group, .v_lane, .v_channel, .v_value,
    .y_valid, .y_value, .s_valid, .s_value, .q_valid, .q_value, .o_valid, .o_value
  );

  `include "case_script.svh"

  // sdram command driver, launching on the falling clock edge as the fpga does
  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000, TERMINATE = 3'b110, NOP = 3'b111;

  task automatic command(input logic [2:0] code, input logic [1:0] ba = 0, input logic [12:0] a = 0,
                         input logic [3:0] dqm = 0, input logic [31:0] data = 0);
    @(negedge sd_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} = code;
    sd_cs_n = code == NOP;
    sd_ba = ba;
    sd_a = a;
    sd_dqm = dqm;
    sd_drive = code == WRITE;
    sd_data = data;
  endtask

  task automatic nop(input int cycles);
    repeat (cycles)
      command(NOP);
  endtask

  // read data is sampled on the third edge after the command, and checked
  // at both ends of its valid window
  task automatic read_check(input logic [1:0] ba, input logic [8:0] column, input logic [31:0] expected,
                            input logic [3:0] dqm_next = 0);
    command(READ, ba, {4'b0, column}, 0);
    fork
      begin
        logic [31:0] early, edge_value, late;
        @(posedge sd_clk);
        @(posedge sd_clk);
        @(posedge sd_clk);
        #(5.5);
        early = sd_dq;
        @(posedge sd_clk);
        edge_value = sd_dq;
        #(2.4);
        late = sd_dq;
        for (int i = 0; i < 4; i++)
          if (!dqm_next[i] && (early[8*i +: 8] !== expected[8*i +: 8] || edge_value[8*i +: 8] !== expected[8*i +: 8]
                               || late[8*i +: 8] !== expected[8*i +: 8]))
            selftest_fail($sformatf("read bank %0d column %0d byte %0d: 0x%h 0x%h 0x%h, expected 0x%h",
                                    ba, column, i, early, edge_value, late, expected));
        if (dqm_next != 0 && sdram.drive_enable != 4'(~dqm_next))
          selftest_fail($sformatf("read masked by DQM 0x%h drives bytes 0x%h", dqm_next, sdram.drive_enable));
      end
    join_none
  endtask

  int expected_errors = 0;

  // one planted fault: the model must count exactly the expected errors and name the rule
  task automatic expect_violation(input string rule, input int count, input string text);
    @(posedge sd_clk);
    #1.0;
    if (sdram.errors - expected_errors != count || !has_text(sdram.last_error, text))
      selftest_fail($sformatf("fault %s: %0d errors, last '%s', expected %0d naming '%s'", rule,
                              sdram.errors - expected_errors, sdram.last_error, count, text));
    else
      $display("%t selftest: fault %s caught: %s", $realtime, rule, sdram.last_error);
    expected_errors = sdram.errors;
  endtask

  function automatic bit has_text(input string where, input string what);
    for (int i = 0; i + what.len() <= where.len(); i++)
      if (where.substr(i, i + what.len() - 1) == what)
        return 1;
    return 0;
  endfunction

  task automatic initialize(input int wait_cycles, input int refreshes);
    sd_clock_on = 1;
    sd_cke = 1;
    nop(wait_cycles);
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    repeat (refreshes) begin
      command(REFRESH);
      nop(6);
    end
    command(MODE, 0, 13'h030);
    nop(1);
  endtask

  task automatic refresh();
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    command(REFRESH);
    nop(6);
  endtask

  task automatic sdram_test();
    string variant;
    variant = "";
    void'($value$plusargs("sdram_variant=%s", variant));

    if (variant == "powerup") begin
      initialize(9000, 8);
      expect_violation("power-up wait", 1, "power-up wait");
      return;
    end
    if (variant == "init") begin
      initialize(10000, 7);
      expect_violation("init refreshes", 1, "refreshes");
      return;
    end
    initialize(10000, 8);
    expect_violation("none", 0, "");

    // legal traffic
    command(ACTIVE, 0, 13'd5);
    nop(1);
    command(WRITE, 0, 13'd3, 4'b0000, 32'h1122_3344);
    command(WRITE, 0, 13'd4, 4'b0000, 32'hA5A5_0F0F);
    command(WRITE, 0, 13'd4, 4'b0101, 32'hFFFF_FFFF);
    command(ACTIVE, 1, 13'd7);
    command(NOP);
    command(WRITE, 1, 13'd511, 4'b0000, 32'hCAFE_F00D);
    read_check(0, 3, 32'h1122_3344);
    read_check(0, 4, 32'hFFA5_FF0F);
    read_check(1, 511, 32'hCAFE_F00D);
    read_check(0, 3, 32'h1122_3344, 4'b0011);
    command(NOP, 0, 0, 4'b0011);
    command(NOP);
    nop(3);
    command(WRITE, 0, 13'd5, 4'b0000, 32'h0BAD_CAFE);
    nop(1);
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    command(ACTIVE, 0, 13'd5);
    nop(1);
    read_check(0, 5, 32'h0BAD_CAFE);
    nop(4);
    refresh();
    expect_violation("none", 0, "");

    // planted faults, one rule each
    command(ACTIVE, 2, 13'd9);
    command(READ, 2, 13'd0);
    expect_violation("tRCD", 1, "tRCD");
    nop(5);
    command(PRECHARGE, 2, 13'd0);
    command(ACTIVE, 2, 13'd9);
    expect_violation("tRP", 1, "tRP");
    nop(2);
    command(PRECHARGE, 2, 13'd0);
    expect_violation("tRAS", 1, "tRAS");
    nop(6);
    command(ACTIVE, 3, 13'd1);
    command(ACTIVE, 2, 13'd1);
    expect_violation("tRRD", 1, "tRRD");
    nop(3);
    command(WRITE, 3, 13'd1, 4'b0, 32'h1);
    command(PRECHARGE, 3, 13'd0);
    expect_violation("tWR", 1, "tWR");
    nop(6);
    command(ACTIVE, 3, 13'd1);
    nop(4);
    command(PRECHARGE, 3, 13'd0);
    command(ACTIVE, 3, 13'd1);
    expect_violation("tRC", 2, "tRC");
    nop(5);
    refresh();
    command(MODE, 0, 13'h030);
    command(ACTIVE, 0, 13'd1);
    expect_violation("tMRD", 1, "mode register load to command");
    nop(5);
    refresh();
    command(REFRESH);
    nop(2);
    command(ACTIVE, 0, 13'd1);
    expect_violation("refresh to command", 1, "refresh to command");
    nop(6);
    command(ACTIVE, 0, 13'd2);
    expect_violation("active bank", 1, "ACTIVE to an active bank");
    nop(5);
    command(READ, 1, 13'd0);
    expect_violation("idle bank", 1, "idle bank");
    nop(1);
    command(REFRESH);
    expect_violation("refresh with open row", 1, "REFRESH with bank");
    nop(7);
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    command(MODE, 0, 13'h020);
    expect_violation("mode value", 1, "mode register");
    nop(1);
    command(MODE, 0, 13'h030);
    nop(1);
    command(ACTIVE, 0, 13'd1);
    nop(1);
    command(READ, 0, 13'd0);
    command(NOP);
    command(NOP);
    command(WRITE, 0, 13'd1, 4'b0, 32'h2);
    nop(2);
    expect_violation("contention", 1, "DQ driven by the memory and the controller");
    command(TERMINATE);
    expect_violation("burst terminate", 1, "BURST TERMINATE");
    nop(1);
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    command(REFRESH);
    nop(800);
    command(ACTIVE, 0, 13'd1);
    expect_violation("refresh interval", 1, "refresh interval");
    nop(5);
    command(PRECHARGE, 0, 13'h400);
    nop(10000);
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    repeat (8) begin
      command(REFRESH);
      nop(6);
    end
    command(MODE, 0, 13'h030);
    nop(1);
    command(ACTIVE, 0, 13'd5);
    nop(1);
    read_check(0, 3, 32'h1122_3344);
    nop(4);
    expect_violation("initialization after idle", 0, "");
    sd_cke = 0;
    nop(2);
    expect_violation("CKE", 2, "CKE not high");
    sd_cke = 1;
    nop(2);
  endtask

  initial begin
    string folder;
    int failures;
    int expect_fail;
    test = "";
    void'($value$plusargs("test=%s", test));
    expect_fail = $test$plusargs("expect_fail");
    case (test)
      "sdram": begin
        sdram_test();
        nop(10);
        $display("selftest sdram: %0d model errors, %0d selftest errors", sdram.errors, selftest_errors);
        failures = selftest_errors;
      end
      "case": begin
        if (!$value$plusargs("case=%s", folder)) begin
          selftest_fail("no +case");
          failures = 1;
        end else begin
          run_case(folder, 2000, failures);
          failures += selftest_errors;
        end
      end
      default: begin
        selftest_fail($sformatf("unknown test '%s'", test));
        failures = 1;
      end
    endcase
    if (failures == 0)
      $display("CASE PASS");
    else
      $display("CASE FAIL %0d", failures);
    $finish;
  end

endmodule
