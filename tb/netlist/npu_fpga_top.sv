`timescale 1ns / 1ps

// Stands in for the RTL top in tb_top when the synthesized image is simulated.
// The image is the yosys netlist renamed to npu_fpga_netlist. The subsystem
// hierarchy that tb_top probes is rebuilt below from nets of the image, and
// probes that synthesis removes are tied off.
module npu_fpga_top (
  input  logic        oscillator_clk,
  input  logic        board_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  npu_fpga_netlist image (
    .oscillator_clk, .board_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // nets of the image, found through cell pins when the netlist is converted
  logic        clk_core, clk_sdram, clk_register_source, pll_locked;
  logic [31:0] sdram_dq_oe;
  logic [7:0]  usb_data_oe;

`include "netlist_probes.svh"

  // power-on reset
  // The net of rst_por_n keeps no name in the netlist, so the release is
  // rebuilt from the board reset and the pll lock as the top makes it. It
  // only times the start of the fifo pin checks.
  logic power_good_n, release_register, rst_por_n;

  assign power_good_n = board_reset_n & pll_locked;

  always_ff @(posedge clk_register_source or negedge power_good_n)
    if (!power_good_n)
      release_register <= 1'b0;
    else
      release_register <= 1'b1;

  always_ff @(posedge clk_core or negedge power_good_n)
    if (!power_good_n)
      rst_por_n <= 1'b0;
    else
      rst_por_n <= release_register;

  netlist_subsystem subsystem (
    .clk_core, .clk_sdram, .rst_por_n, .sdram_dq_oe, .usb_data_oe,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

endmodule

module netlist_subsystem
  import npu_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        rst_por_n,
  input  logic [31:0] sdram_dq_oe,
  input  logic [7:0]  usb_data_oe,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [3:0]  sdram_dqm,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic        usb_siwu_n
);

  // core-domain trace, not kept by synthesis
  logic                  layer_start = 1'b0;
  layer_config_t         layer_config = '0;
  logic                  layer_done = 1'b0;
  logic [3:0]            request_valid = '0;
  logic [3:0]            request_ready = '0;
  bridge_request_t [3:0] request = '0;
  logic [3:0]            done_valid = '0;
  logic                  done_error = 1'b0;
  logic [3:0]            read_valid = '0;
  logic [3:0]            write_valid = '0;
  logic [3:0]            write_ready = '0;
  logic                  rst_core_n = 1'b1;
  logic                  rst_register_n = 1'b1;

  netlist_memory_readiness memory ();
  netlist_control_events control ();
  netlist_front_taps front ();
  netlist_back_taps back ();

  netlist_link input_request_link ();
  netlist_link weight_request_link ();
  netlist_link output_request_link ();
  netlist_link host_request_link ();
  netlist_link output_write_link ();
  netlist_link host_write_link ();

endmodule

// The links keep no names in the image. A stall window forced on one of these
// reaches nothing, and a case that needs a held link cannot run on the image.
module netlist_link;
  logic [3:0] count = '0;
  logic       receiver_clear = 1'b0;
  logic       out_valid = 1'b0;
endmodule

// taps, not kept by synthesis
module netlist_memory_readiness;
  logic       command_fifo_ready = 1'b1;
  logic       link_clear = 1'b0;
  logic [3:0] done_valid = '0;
  logic [7:0] limiter_rate = 8'h50;
  logic [1:0] ready_sync = 2'b11;
endmodule

module netlist_control_events;
  logic running = 1'b0;
  logic abort_request = 1'b0;
  logic clear_counters = 1'b0;
endmodule

module netlist_front_taps;
  import npu_pkg::*;

  logic                      layer_start = 1'b0;
  logic                      tap_u_valid = 1'b0;
  logic [9:0]                tap_u_channel = '0;
  logic [TILE_WORD_BITS-1:0] tap_u_even = '0;
  logic [TILE_WORD_BITS-1:0] tap_u_odd = '0;
endmodule

module netlist_back_taps;
  import npu_pkg::*;

  logic                                   output_request_valid = 1'b0;
  logic                                   output_request_ready = 1'b0;
  logic                                   tap_v_valid = 1'b0;
  logic [7:0]                             tap_v_group = '0;
  logic [1:0]                             tap_v_lane = '0;
  logic [9:0]                             tap_v_channel = '0;
  logic [WEIGHT_WORD_BITS-1:0]            tap_v_value = '0;
  logic [LANE_COUNT-1:0]                  tap_y_valid = '0;
  logic [LANE_COUNT-1:0][36*SUM_BITS-1:0] tap_y_value = '0;
  logic [LANE_COUNT-1:0]                  tap_s_valid = '0;
  logic [LANE_COUNT-1:0][16*SUM_BITS-1:0] tap_s_value = '0;
  logic [LANE_COUNT-1:0]                  tap_q_valid = '0;
  logic [LANE_COUNT-1:0][16*32-1:0]       tap_q_value = '0;
  logic [LANE_COUNT-1:0]                  tap_o_valid = '0;
  logic [LANE_COUNT-1:0][16*8-1:0]        tap_o_value = '0;
endmodule
