module front_end
  import npu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // layer control
  input  logic                    layer_start,
  input  logic                    layer_abort,
  input  layer_config_t           config_in,
  output logic                    front_idle,
  output logic                    memory_error,

  // bridge channel 0, read only
  output logic                    request_valid,
  input  logic                    request_ready,
  output bridge_request_t         request,
  input  logic                    read_valid,
  input  logic [63:0]             read_data,
  input  logic                    read_last,
  input  logic                    done_valid,
  input  logic                    done_error,

  // tile buffer read port, data two cycles after enable
  input  logic                    tile_read_enable,
  input  logic                    tile_read_half,
  input  logic [9:0]              tile_read_channel,
  output logic [TILE_WORD_BITS-1:0] tile_read_data,
  output logic                    tile_written,
  input  logic                    tile_consumed,

  // counter events
  output logic [1:0]              transform_busy,
  output logic                    stall_bank,
  output logic                    stall_row,

  // taps
  output logic                    tap_u_valid,
  output logic [9:0]              tap_u_channel,
  output logic [TILE_WORD_BITS-1:0] tap_u_even,
  output logic [TILE_WORD_BITS-1:0] tap_u_odd
);
endmodule
