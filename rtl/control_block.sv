module control_block
  import npu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    register_phase,
  input  logic                    clk_register,
  input  logic                    rst_register_n,

  // register bus slave, register domain
  input  logic                    register_valid,
  output logic                    register_ready,
  input  logic                    register_write,
  input  logic [15:0]             register_address,
  input  logic [31:0]             register_write_data,
  output logic                    register_response_valid,
  output logic [31:0]             register_read_data,
  input  logic [15:0]             host_access_count,

  // layer control, core domain
  output logic                    layer_start,
  output logic                    layer_abort,
  output layer_config_t           config_out,
  input  logic                    layer_done,
  input  logic                    front_idle,
  input  logic                    memory_error,

  // soft resets and status, register domain requests
  output logic                    core_reset_request,
  output logic                    sdram_reset_request,
  input  logic                    core_in_reset,
  input  logic                    sdram_in_reset,
  input  logic                    sdram_ready,
  output logic [7:0]              limiter_rate,

  // counter and trace events, core domain
  input  logic [LANE_COUNT-1:0]   lane_busy,
  input  logic [1:0]              transform_busy,
  input  logic                    tile_finished,
  input  logic                    pass_start,
  input  logic                    stall_bank,
  input  logic                    stall_weight,
  input  logic                    stall_tile,
  input  logic                    stall_output,
  input  logic                    stall_row,
  input  logic                    stall_limiter,
  input  logic                    grant_valid,
  input  logic [1:0]              grant_channel
);
endmodule
