module back_end
  import npu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // layer control
  input  logic                    layer_start,
  input  logic                    layer_abort,
  input  layer_config_t           config_in,
  output logic                    layer_done,
  output logic                    memory_error,

  // bridge channel 1, weights and parameters, read only
  output logic                    weight_request_valid,
  input  logic                    weight_request_ready,
  output bridge_request_t         weight_request,
  input  logic                    weight_read_valid,
  input  logic [63:0]             weight_read_data,
  input  logic                    weight_read_last,
  input  logic                    weight_done_valid,
  input  logic                    weight_done_error,

  // bridge channel 2, output tiles, write only
  output logic                    output_request_valid,
  input  logic                    output_request_ready,
  output bridge_request_t         output_request,
  output logic                    output_write_valid,
  input  logic                    output_write_ready,
  output logic [63:0]             output_write_data,
  output logic [7:0]              output_write_mask,
  input  logic                    output_done_valid,
  input  logic                    output_done_error,

  // tile buffer read port
  output logic                    tile_read_enable,
  output logic                    tile_read_half,
  output logic [9:0]              tile_read_channel,
  input  logic [TILE_WORD_BITS-1:0] tile_read_data,
  input  logic                    tile_written,
  output logic                    tile_consumed,

  // counter and trace events
  output logic [LANE_COUNT-1:0]   lane_busy,
  output logic                    stall_weight,
  output logic                    stall_tile,
  output logic                    stall_output,
  output logic                    tile_finished,
  output logic                    pass_start,

  // taps
  output logic                    tap_v_valid,
  output logic [7:0]              tap_v_group,
  output logic [1:0]              tap_v_lane,
  output logic [9:0]              tap_v_channel,
  output logic [WEIGHT_WORD_BITS-1:0] tap_v_value,
  output logic [LANE_COUNT-1:0]   tap_y_valid,
  output logic [LANE_COUNT-1:0][36*SUM_BITS-1:0] tap_y_value,
  output logic [LANE_COUNT-1:0]   tap_s_valid,
  output logic [LANE_COUNT-1:0][16*SUM_BITS-1:0] tap_s_value,
  output logic [LANE_COUNT-1:0]   tap_q_valid,
  output logic [LANE_COUNT-1:0][16*32-1:0] tap_q_value,
  output logic [LANE_COUNT-1:0]   tap_o_valid,
  output logic [LANE_COUNT-1:0][16*8-1:0] tap_o_value
);
endmodule
