module back_end
  import npu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // core reset tree, the entering registers' branch and the release flag
  output logic                    rst_entry_n,
  output logic                    reset_released,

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
  // beats are counted, so the last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    weight_read_last,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input  logic                    link_clear,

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
  output logic                    output_issued,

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

  // core reset branch of the back end control: lane control with the rest, and
  // the two DMA channels; each lane has a branch of its own in its slice
  logic                  rst_control_n, rst_dma_n, control_released;
  logic [LANE_COUNT-1:0] lane_released;

  core_reset_branch #(.SPLIT(2)) reset_branch (
    .clk, .rst_n,
    .rst_split_n ({rst_dma_n, rst_control_n}),
    .released    (control_released)
  );

  assign rst_entry_n    = rst_control_n;
  assign reset_released = control_released && &lane_released;

  // bridge returns, registered where they enter
  logic        weight_read_entered, weight_done_entered, weight_error_entered;
  logic        output_done_entered, output_error_entered;
  logic [63:0] weight_data_entered;

  always_ff @(posedge clk or negedge rst_dma_n)
    if (!rst_dma_n) begin
      weight_read_entered  <= 1'b0;
      weight_done_entered  <= 1'b0;
      weight_error_entered <= 1'b0;
      output_done_entered  <= 1'b0;
      output_error_entered <= 1'b0;
    end else begin
      weight_read_entered  <= weight_read_valid;
      weight_done_entered  <= weight_done_valid;
      weight_error_entered <= weight_done_error;
      output_done_entered  <= output_done_valid;
      output_error_entered <= output_done_error;
    end

  always_ff @(posedge clk) weight_data_entered <= weight_read_data;

  // weight DMA
  logic [7:0]                             groups_loaded, groups_released;
  logic                                   weight_bursts_lost, output_bursts_lost;
  logic                                   weight_idle;
  logic [LANE_COUNT-1:0]                  weight_write_enable;
  logic [8:0]                             weight_write_address;
  logic [WEIGHT_WORD_BITS-1:0]            weight_write_data;
  logic [LANE_COUNT-1:0]                  parameter_write_enable;
  logic [6:0]                             parameter_write_address;
  logic [53:0]                            parameter_write_data;

  weight_dma weights (
    .clk, .rst_n (rst_dma_n), .layer_start, .layer_abort, .config_in,
    .idle                    (weight_idle),
    .groups_loaded, .groups_released,
    .request_valid           (weight_request_valid),
    .request_ready           (weight_request_ready),
    .request                 (weight_request),
    .read_valid              (weight_read_entered),
    .read_data               (weight_data_entered),
    .done_valid              (weight_done_entered),
    .done_error              (weight_error_entered),
    .link_clear,
    .bursts_lost             (weight_bursts_lost),
    .write_enable            (weight_write_enable),
    .write_address           (weight_write_address),
    .write_data              (weight_write_data),
    .parameter_write_enable, .parameter_write_address, .parameter_write_data,
    .tap_v_valid, .tap_v_group, .tap_v_lane, .tap_v_channel
  );

  assign tap_v_value = weight_write_data;

  // weight buffer and parameter store
  logic [LANE_COUNT-1:0]                  buffer_read_enable;
  logic [LANE_COUNT-1:0][8:0]             buffer_read_address;
  logic [LANE_COUNT-1:0][WEIGHT_WORD_BITS-1:0] buffer_read_data;
  logic [LANE_COUNT-1:0]                  parameter_read_enable;
  logic [LANE_COUNT-1:0][6:0]             parameter_read_address;
  logic [LANE_COUNT-1:0][53:0]            parameter_read_data;

  // each lane's branch also resets its read port in the weight buffer
  logic [LANE_COUNT-1:0]                  rst_lane_n;

  weight_buffer buffer (
    .clk, .rst_n (rst_lane_n), .layer_abort,
    .write_enable            (weight_write_enable),
    .write_address           (weight_write_address),
    .write_data              (weight_write_data),
    .read_enable             (buffer_read_enable),
    .read_address            (buffer_read_address),
    .read_data               (buffer_read_data),
    .parameter_write_enable, .parameter_write_address, .parameter_write_data,
    .parameter_read_enable, .parameter_read_address, .parameter_read_data
  );

  // lane control
  logic [LANE_COUNT-1:0]                  lane_busy_now;
  logic                                   stall_weight_now, stall_tile_now, stall_output_now;
  logic                                   tile_finished_now, pass_start_now;
  logic [LANE_COUNT-1:0]                  lane_enable, accumulate, first, last;
  logic [LANE_COUNT-1:0]                  hold_full, hold_active, hold_take, hold_second;
  logic [LANE_COUNT-1:0]                  hold_load, hold_load_tile_last;
  logic [LANE_COUNT-1:0][5:0]             hold_load_group;
  logic [LANE_COUNT-1:0][53:0]            hold_parameters;

  lane_control control (
    .clk, .rst_n (rst_control_n), .layer_start, .layer_abort, .config_in,
    .groups_loaded, .groups_released,
    .tile_read_enable, .tile_read_half, .tile_read_channel, .tile_written, .tile_consumed,
    .weight_read_enable (buffer_read_enable), .weight_read_address (buffer_read_address),
    .parameter_read_enable, .parameter_read_address, .parameter_read_data,
    .lane_enable, .accumulate, .first, .last,
    .hold_full, .hold_active, .hold_load, .hold_load_group, .hold_load_tile_last, .hold_parameters,
    .hold_take, .hold_second,
    .lane_busy (lane_busy_now), .stall_weight (stall_weight_now), .stall_tile (stall_tile_now),
    .stall_output (stall_output_now), .tile_finished (tile_finished_now), .pass_start (pass_start_now),
    .tap_y_valid
  );

  // The events leave the back end from flops, one cycle after the cycle they
  // describe, so no path to the control block carries logic at both ends.
  always_ff @(posedge clk or negedge rst_control_n) begin
    if (!rst_control_n) begin
      lane_busy     <= '0;
      stall_weight  <= 1'b0;
      stall_tile    <= 1'b0;
      stall_output  <= 1'b0;
      tile_finished <= 1'b0;
      pass_start    <= 1'b0;
      output_issued <= 1'b0;
    end else begin
      lane_busy     <= lane_busy_now;
      stall_weight  <= stall_weight_now;
      stall_tile    <= stall_tile_now;
      stall_output  <= stall_output_now;
      tile_finished <= tile_finished_now;
      pass_start    <= pass_start_now;
      output_issued <= output_request_valid && output_request_ready;
    end
  end

  // lanes and output units
  logic [LANE_COUNT-1:0][1:0]             unit_tiles;
  logic [1:0]                             tiles_written;
  logic                                   bank_read_enable;
  logic [10:0]                            bank_read_address;
  logic [LANE_COUNT-1:0][7:0]             bank_read_data;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : slice
    logic                   rotate;
    logic [36*SUM_BITS-1:0] sums;
    logic [6*SUM_BITS-1:0]  head;

    core_reset_branch reset_branch (.clk, .rst_n, .rst_split_n (rst_lane_n[l]), .released (lane_released[l]));

    lane multiplier (
      .clk, .rst_n (rst_lane_n[l]), .layer_abort,
      .enable       (lane_enable[l]),
      .tile_data    (tile_read_data),
      .weight_data  (buffer_read_data[l]),
      .accumulate   (accumulate[l]),
      .first        (first[l]),
      .last         (last[l]),
      .rotate,
      .sums
    );

    assign tap_y_value[l] = sums;

    // the output unit reads the holding register at fixed places only
    for (genvar i = 0; i < 6; i++) begin : row
      assign head[i*SUM_BITS +: SUM_BITS] = sums[6*i*SUM_BITS +: SUM_BITS];
    end

    output_unit unit (
      .clk, .rst_n (rst_lane_n[l]), .layer_start, .layer_abort,
      .f23               (config_in.desc.f23),
      .hold_full         (hold_full[l]),
      .hold_active       (hold_active[l]),
      .hold_load         (hold_load[l]),
      .hold_load_group   (hold_load_group[l]),
      .hold_load_tile_last (hold_load_tile_last[l]),
      .hold_parameters   (hold_parameters[l]),
      .hold_head         (head),
      .hold_neighbor     ({sums[13*SUM_BITS +: SUM_BITS], sums[1*SUM_BITS +: SUM_BITS]}),
      .hold_opposite     ({sums[33*SUM_BITS +: SUM_BITS], sums[9*SUM_BITS +: SUM_BITS]}),
      .hold_rotate       (rotate),
      .hold_take         (hold_take[l]),
      .hold_second       (hold_second[l]),
      .tiles_written,
      .tiles_done        (unit_tiles[l]),
      .bank_read_enable, .bank_read_address,
      .bank_read_data    (bank_read_data[l]),
      .tap_s_valid       (tap_s_valid[l]),
      .tap_s_value       (tap_s_value[l]),
      .tap_q_valid       (tap_q_valid[l]),
      .tap_q_value       (tap_q_value[l]),
      .tap_o_valid       (tap_o_valid[l]),
      .tap_o_value       (tap_o_value[l])
    );
  end

  // output DMA
  output_dma writer (
    .clk, .rst_n (rst_dma_n), .layer_start, .layer_abort, .config_in,
    .weight_idle, .layer_done,
    .unit_tiles, .tiles_written,
    .bank_read_enable, .bank_read_address, .bank_read_data,
    .request_valid     (output_request_valid),
    .request_ready     (output_request_ready),
    .request           (output_request),
    .write_valid       (output_write_valid),
    .write_ready       (output_write_ready),
    .write_data        (output_write_data),
    .write_mask        (output_write_mask),
    .done_valid        (output_done_entered),
    .done_error        (output_error_entered),
    .link_clear,
    .bursts_lost       (output_bursts_lost)
  );

  // completions with an error on either channel, and bursts lost to a link clear
  always_ff @(posedge clk or negedge rst_dma_n) begin
    if (!rst_dma_n) memory_error <= 1'b0;
    else memory_error <= (weight_done_entered && weight_error_entered) || (output_done_entered && output_error_entered)
                         || weight_bursts_lost || output_bursts_lost;
  end

endmodule

