`timescale 1ns / 1ps

`define SUBSYSTEM dut.subsystem

module tb_top;
  import npu_pkg::*;

  // board
  logic        oscillator_clk;
  logic        board_reset_n;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data;

  initial begin
    oscillator_clk = 1'b0;
    forever #20.0 oscillator_clk = ~oscillator_clk;
  end

  initial begin
    board_reset_n = 1'b0;
    #500.0 board_reset_n = 1'b1;
  end

  npu_fpga_top dut (
    .oscillator_clk, .board_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  sdram_model sdram (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm), .dq (sdram_dq),
    .host_drive (`SUBSYSTEM.sdram_dq_oe)
  );

  usb_fifo_host usb (
    .clkout (usb_clkout), .d (usb_data), .rxf_n (usb_rxf_n), .txe_n (usb_txe_n),
    .rd_n (usb_rd_n), .wr_n (usb_wr_n), .oe_n (usb_oe_n), .siwu_n (usb_siwu_n),
    .device_drive (`SUBSYSTEM.usb_data_oe)
  );

  // Flops are random until the power-on reset reaches them, which matters
  // when every flop starts random, so a start counts only after that.
  bit core_reset_reached = 1'b0;

  always @(posedge `SUBSYSTEM.clk_core)
    if (`SUBSYSTEM.rst_core_n === 1'b0) core_reset_reached <= 1'b1;

  tap_checker taps (
    .clk         (`SUBSYSTEM.clk_core),
    .layer_start (`SUBSYSTEM.layer_start && core_reset_reached),
    .layer_f23   (`SUBSYSTEM.layer_config.desc.f23),
    .u_valid     (`SUBSYSTEM.front.tap_u_valid),
    .u_channel   (`SUBSYSTEM.front.tap_u_channel),
    .u_even      (`SUBSYSTEM.front.tap_u_even),
    .u_odd       (`SUBSYSTEM.front.tap_u_odd),
    .v_valid     (`SUBSYSTEM.back.tap_v_valid),
    .v_group     (`SUBSYSTEM.back.tap_v_group),
    .v_lane      (`SUBSYSTEM.back.tap_v_lane),
    .v_channel   (`SUBSYSTEM.back.tap_v_channel),
    .v_value     (`SUBSYSTEM.back.tap_v_value),
    .y_valid     (`SUBSYSTEM.back.tap_y_valid),
    .y_value     (`SUBSYSTEM.back.tap_y_value),
    .s_valid     (`SUBSYSTEM.back.tap_s_valid),
    .s_value     (`SUBSYSTEM.back.tap_s_value),
    .q_valid     (`SUBSYSTEM.back.tap_q_valid),
    .q_value     (`SUBSYSTEM.back.tap_q_value),
    .o_valid     (`SUBSYSTEM.back.tap_o_valid),
    .o_value     (`SUBSYSTEM.back.tap_o_value)
  );

  // counter reads are stamped with the core cycle of the trace
  `define CASE_CORE_CYCLE tb_top.core_cycle
  `define CASE_BOARD_RESET board_reset_n
  `define CASE_LINKS
  `include "case_script.svh"

  // core-domain trace, compared between the two wrapper sets
  int     trace_file = 0;
  longint core_cycle = 0;

  `include "link_stalls.svh"

  // The bridge's command queue toward the SDRAM side and its view of the
  // SDRAM side's readiness are the parts of its readiness that the channel
  // ports do not show, and the limiter counter depends on them.
  logic   command_queue_ready = 1'b1;
  logic   core_reset_seen = 1'bx;
  logic   sdram_ready_seen = 1'bx;
  logic   link_clear_seen = 1'b0;
  logic [7:0] limiter_seen = 8'h50;
  logic       register_running = 1'b0;

  always @(posedge `SUBSYSTEM.clk_core) begin
    core_cycle++;
    if (trace_file != 0) begin
      if (`SUBSYSTEM.front.layer_start === 1'b1)
        $fdisplay(trace_file, "%0d start", core_cycle);
      if (`SUBSYSTEM.layer_done === 1'b1)
        $fdisplay(trace_file, "%0d done", core_cycle);
      for (int channel = 0; channel < 4; channel++) begin
        if (`SUBSYSTEM.request_valid[channel] === 1'b1 && `SUBSYSTEM.request_ready[channel] === 1'b1)
          $fdisplay(trace_file, "%0d request %0d write %0d address %h beats %0d bytes %0d", core_cycle, channel,
                    `SUBSYSTEM.request[channel].write, `SUBSYSTEM.request[channel].address,
                    `SUBSYSTEM.request[channel].beats, `SUBSYSTEM.request[channel].bytes);
        if (`SUBSYSTEM.done_valid[channel] === 1'b1)
          $fdisplay(trace_file, "%0d complete %0d error %0d", core_cycle, channel, `SUBSYSTEM.done_error);
        if (`SUBSYSTEM.read_valid[channel] === 1'b1)
          $fdisplay(trace_file, "%0d read %0d", core_cycle, channel);
        if (`SUBSYSTEM.write_valid[channel] === 1'b1 && `SUBSYSTEM.write_ready[channel] === 1'b1)
          $fdisplay(trace_file, "%0d beat %0d", core_cycle, channel);
      end
      if (`SUBSYSTEM.memory.command_fifo_ready !== command_queue_ready)
        $fdisplay(trace_file, "%0d queue %0d", core_cycle, `SUBSYSTEM.memory.command_fifo_ready);
      command_queue_ready = `SUBSYSTEM.memory.command_fifo_ready;
      if (!$isunknown(`SUBSYSTEM.memory.link_clear) && `SUBSYSTEM.memory.link_clear !== link_clear_seen) begin
        $fdisplay(trace_file, "%0d links %0d", core_cycle, `SUBSYSTEM.memory.link_clear);
        link_clear_seen = `SUBSYSTEM.memory.link_clear;
      end

      // register-side events that end or reshape a layer, and the bridge's view of the SDRAM side
      if (`SUBSYSTEM.control.clear_counters === 1'b1)
        $fdisplay(trace_file, "%0d clear", core_cycle);
      if (`SUBSYSTEM.control.abort_request === 1'b1)
        $fdisplay(trace_file, "%0d abort", core_cycle);
      if (`SUBSYSTEM.rst_core_n === 1'b0 && core_reset_seen !== 1'b0)
        $fdisplay(trace_file, "%0d reset", core_cycle);
      core_reset_seen = `SUBSYSTEM.rst_core_n;
      // The setting is traced from its reset value on, and only from the cycle after the register
      // domain leaves reset, because before that the core can sample a register flop that has not yet
      // seen its reset, and the bridge takes the setting one cycle after the control block.
      if (register_running && `SUBSYSTEM.memory.limiter_rate !== limiter_seen) begin
        $fdisplay(trace_file, "%0d limiter %0d", core_cycle, `SUBSYSTEM.memory.limiter_rate);
        limiter_seen = `SUBSYSTEM.memory.limiter_rate;
      end
      register_running = `SUBSYSTEM.rst_register_n === 1'b1;
      if (`SUBSYSTEM.memory.ready_sync[0] !== sdram_ready_seen)
        $fdisplay(trace_file, "%0d sdram %0d", core_cycle, `SUBSYSTEM.memory.ready_sync[0]);
      sdram_ready_seen = `SUBSYSTEM.memory.ready_sync[0];
      if (`SUBSYSTEM.front.tap_u_valid === 1'b1)
        $fdisplay(trace_file, "%0d u %0d %h %h", core_cycle, `SUBSYSTEM.front.tap_u_channel,
                  `SUBSYSTEM.front.tap_u_even, `SUBSYSTEM.front.tap_u_odd);
      if (`SUBSYSTEM.back.tap_v_valid === 1'b1)
        $fdisplay(trace_file, "%0d v %0d %0d %0d %h", core_cycle, `SUBSYSTEM.back.tap_v_group,
                  `SUBSYSTEM.back.tap_v_channel, `SUBSYSTEM.back.tap_v_lane, `SUBSYSTEM.back.tap_v_value);
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (`SUBSYSTEM.back.tap_y_valid[lane] === 1'b1)
          $fdisplay(trace_file, "%0d y %0d %h", core_cycle, lane, `SUBSYSTEM.back.tap_y_value[lane]);
        if (`SUBSYSTEM.back.tap_s_valid[lane] === 1'b1)
          $fdisplay(trace_file, "%0d s %0d %h", core_cycle, lane, `SUBSYSTEM.back.tap_s_value[lane]);
        if (`SUBSYSTEM.back.tap_q_valid[lane] === 1'b1)
          $fdisplay(trace_file, "%0d q %0d %h", core_cycle, lane, `SUBSYSTEM.back.tap_q_value[lane]);
        if (`SUBSYSTEM.back.tap_o_valid[lane] === 1'b1)
          $fdisplay(trace_file, "%0d o %0d %h", core_cycle, lane, `SUBSYSTEM.back.tap_o_value[lane]);
      end
    end
  end

  // A layer must not end before every output burst that the output DMA has
  // issued has completed at the bridge and that completion has entered the
  // control block, one cycle later, so the sequencer ends it no earlier than
  // that cycle and its busy flag falls one cycle after. A link clear drops the
  // bursts in the links, which never complete, so a layer with a clear is held
  // only to the completions that came.
  int     output_issued = 0, output_completed = 0, early_ends = 0;
  longint end_check_cycle = 0, last_output_completion = 0;
  logic   layer_running = 1'b0, link_cleared = 1'b0;

  always @(posedge `SUBSYSTEM.clk_core) begin
    end_check_cycle++;
    if (`SUBSYSTEM.rst_core_n !== 1'b1 || `SUBSYSTEM.front.layer_start === 1'b1) begin
      output_issued    = 0;
      output_completed = 0;
      link_cleared     = 1'b0;
    end
    if (`SUBSYSTEM.memory.link_clear === 1'b1)
      link_cleared = 1'b1;
    if (`SUBSYSTEM.back.output_request_valid === 1'b1 && `SUBSYSTEM.back.output_request_ready === 1'b1)
      output_issued++;
    if (`SUBSYSTEM.memory.done_valid[CHANNEL_OUTPUT] === 1'b1) begin
      output_completed++;
      last_output_completion = end_check_cycle;
    end
    if (layer_running && `SUBSYSTEM.control.running === 1'b0 && `SUBSYSTEM.rst_core_n === 1'b1
        && ((link_cleared ? output_completed > output_issued : output_completed != output_issued)
            || end_check_cycle < last_output_completion + 2)) begin
      early_ends++;
      $display("%t tb ERROR: layer ended in core cycle %0d with %0d of %0d output bursts completed, the last in cycle %0d",
               $realtime, end_check_cycle - 1, output_completed, output_issued, last_output_completion);
    end
    layer_running = `SUBSYSTEM.control.running === 1'b1 && `SUBSYSTEM.rst_core_n === 1'b1;
  end

  // unknown control outputs after reset, four-state runs only
  int  unknown_outputs = 0;
  bit  control_checked = 0;

  // pin rules of the fifo chip hold once the device is out of reset
  initial begin
    usb.pin_checks = 0;
    wait (`SUBSYSTEM.rst_por_n === 1'b1);
    #1000.0 control_checked = 1;
    usb.pin_checks = 1;
  end

  function automatic void unknown_output(input string name);
    unknown_outputs++;
    if (unknown_outputs <= 50)
      $display("%t ERROR: unknown level on subsystem output %s", $realtime, name);
  endfunction

  always @(posedge `SUBSYSTEM.clk_sdram) begin
    if (control_checked) begin
      if ((^({`SUBSYSTEM.sdram_cke, `SUBSYSTEM.sdram_cs_n, `SUBSYSTEM.sdram_ras_n,
                      `SUBSYSTEM.sdram_cas_n, `SUBSYSTEM.sdram_we_n}) === 1'bx))
        unknown_output("sdram command");
      if ((^(`SUBSYSTEM.sdram_dqm) === 1'bx))
        unknown_output("sdram_dqm");
      if ((^(`SUBSYSTEM.sdram_dq_oe) === 1'bx))
        unknown_output("sdram_dq_oe");
    end
  end

  always @(posedge usb_clkout) begin
    if (control_checked) begin
      if ((^({`SUBSYSTEM.usb_rd_n, `SUBSYSTEM.usb_wr_n, `SUBSYSTEM.usb_oe_n, `SUBSYSTEM.usb_siwu_n}) === 1'bx))
        unknown_output("usb strobes");
      if ((^(`SUBSYSTEM.usb_data_oe) === 1'bx))
        unknown_output("usb_data_oe");
    end
  end

  // optional waveform
`ifdef TB_TRACE
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_top.fst");
      $dumpvars(0, tb_top);
    end
  end
`endif

  // run
  initial begin
    string folder;
    string trace_path;
    longint timeout_us;
    longint ready_cycles;
    int failures;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("tb ERROR: no +case=FOLDER");
      $display("CASE FAIL");
      $finish;
    end
    if ($value$plusargs("trace_file=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0)
        $display("tb ERROR: cannot write %s", trace_path);
    end
    ready_cycles = 200000;
    void'($value$plusargs("ready_cycles=%d", ready_cycles));
    timeout_us = 0;
    void'($value$plusargs("timeout_us=%d", timeout_us));

    if (timeout_us > 0)
      fork
        begin
          #(real'(timeout_us) * 1000.0);
          $display("%t tb ERROR: simulated time limit of %0d us reached", $realtime, timeout_us);
          $display("CASE FAIL");
          $finish;
        end
      join_none

    run_case(folder, ready_cycles, failures);

    failures += unknown_outputs + link_report() + early_ends;
    if (trace_file != 0)
      $fclose(trace_file);
    $display("tb: %0d core cycles, %0d unknown outputs", core_cycle, unknown_outputs);
    if (failures == 0 && !(trace_file == 0 && trace_path.len() > 0))
      $display("CASE PASS");
    else
      $display("CASE FAIL %0d", failures);
    $finish;
  end

endmodule
