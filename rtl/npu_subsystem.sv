module npu_subsystem
  import npu_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_register_source,
  input  logic        clk_usb,
  input  logic        rst_por_n,

  // Samples the USB FIFO pins between two edges of clk_usb. Silicon drives
  // it with clk_usb inverted, and the FPGA with a second output of the PLL
  // that makes clk_usb.
  input  logic        clk_usb_capture,

  // Low holds the usb domain in reset, asynchronously. The FPGA drives it
  // from the lock of the PLL that makes the USB clock, and silicon ties it
  // high or takes it from the clock pad cell.
  input  logic        usb_clock_ready,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,

  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // clocks and resets
  logic clk_register, register_phase;
  logic rst_divider_n, rst_core_n, rst_register_n, rst_sdram_n, rst_usb_n;
  logic core_reset_request, sdram_reset_request;
  logic drain_request, drained, sdram_quiesce, sdram_quiet;
  logic core_in_reset, sdram_in_reset;

  // Core reset tree. The synchronizer drives one branch in each unit, and
  // each unit returns its release flag. A boundary register here takes the
  // branch of the unit that it enters, and the bridge links take that of the
  // memory system.
  logic rst_front_entry_n, rst_back_entry_n, rst_host_entry_n, rst_bridge_n;
  logic front_released, back_released, memory_released, host_released, control_released;
  logic core_released;

  assign core_released = front_released && back_released && memory_released && host_released
                         && control_released;

  clock_divider divider (
    .clk          (clk_core),
    .clk_source   (clk_register_source),
    .rst_n        (rst_divider_n),
    .clk_divided  (clk_register),
    .phase        (register_phase)
  );

  reset_control resets (
    .clk_core, .clk_register, .clk_sdram, .clk_usb, .rst_por_n, .usb_clock_ready,
    .core_reset_request, .sdram_reset_request,
    .drain_request, .drained, .core_released,
    .sdram_quiesce, .sdram_quiet,
    .rst_divider_n, .rst_core_n, .rst_register_n, .rst_sdram_n, .rst_usb_n,
    .core_in_reset, .sdram_in_reset
  );

  // bridge channels at the memory system
  logic [3:0]            request_valid, request_ready;
  bridge_request_t [3:0] request;
  logic [3:0]            write_valid, write_ready;
  logic [3:0][63:0]      write_data;
  logic [3:0][7:0]       write_mask;
  logic [3:0]            read_valid;
  logic [63:0]           read_data;
  logic                  read_last;
  logic [3:0]            done_valid;
  logic                  done_error;

  assign write_valid[CHANNEL_INPUT]  = 1'b0;
  assign write_data[CHANNEL_INPUT]   = '0;
  assign write_mask[CHANNEL_INPUT]   = '0;
  assign write_valid[CHANNEL_WEIGHT] = 1'b0;
  assign write_data[CHANNEL_WEIGHT]  = '0;
  assign write_mask[CHANNEL_WEIGHT]  = '0;

  // bridge channels at the DMA channels
  logic            input_request_valid, input_request_ready;
  bridge_request_t input_request;
  logic            weight_request_valid, weight_request_ready;
  bridge_request_t weight_request;
  logic            output_request_valid, output_request_ready;
  bridge_request_t output_request;
  logic            host_request_valid, host_request_ready;
  bridge_request_t host_request;
  logic            output_write_valid, output_write_ready;
  logic [63:0]     output_write_data;
  logic [7:0]      output_write_mask;
  logic            host_write_valid, host_write_ready;
  logic [63:0]     host_write_data;
  logic [7:0]      host_write_mask;
  logic            link_clear, link_clear_leaving;
  logic            front_link_clear, back_link_clear, host_link_clear;

  // register bus
  logic        register_valid, register_ready, register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;
  logic        register_response_valid;
  logic [15:0] host_access_count;

  // layer control and events
  logic                  layer_start, layer_abort, layer_done;
  layer_config_t         layer_config;
  logic                  front_idle, front_memory_error, back_memory_error;
  logic [7:0]            limiter_rate;
  logic                  sdram_ready;
  logic                  stall_limiter, grant_valid;
  logic [1:0]            grant_channel;
  logic [LANE_COUNT-1:0] lane_busy;
  logic [1:0]            transform_busy;
  logic                  tile_finished, pass_start;
  logic                  stall_bank, stall_weight, stall_tile, stall_output, stall_row;
  logic                  output_issued;

  // Starts, aborts, the configuration, the limiter setting and the drain
  // request leave their units from flops and are registered again here, where
  // they enter the front end, the back end and the memory system. The
  // configuration takes the same two registers as the start, so each end sees
  // a start together with its own layer's configuration.
  logic          front_start, front_abort, back_start, back_abort;
  layer_config_t front_config, back_config;
  logic [7:0]    memory_limiter_rate;
  logic          memory_drain_request;

  // The keep stops synthesis from merging the front and back copies, which
  // are placed at their own ends.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_front_entry_n)
    if (!rst_front_entry_n) begin
      front_start  <= 1'b0;
      front_abort  <= 1'b0;
      front_config <= '0;
    end else begin
      front_start  <= layer_start;
      front_abort  <= layer_abort;
      front_config <= layer_config;
    end

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_back_entry_n)
    if (!rst_back_entry_n) begin
      back_start  <= 1'b0;
      back_abort  <= 1'b0;
      back_config <= '0;
    end else begin
      back_start  <= layer_start;
      back_abort  <= layer_abort;
      back_config <= layer_config;
    end

  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) begin
      memory_limiter_rate  <= LIMITER_RESET;
      memory_drain_request <= 1'b0;
    end else begin
      memory_limiter_rate  <= limiter_rate;
      memory_drain_request <= drain_request;
    end

  // tile buffer link
  logic                      tile_read_enable, tile_read_half;
  logic [9:0]                tile_read_channel;
  logic [TILE_WORD_BITS-1:0] tile_read_data;
  logic                      tile_written, tile_consumed;

  // taps, read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      tap_u_valid;
  logic [9:0]                tap_u_channel;
  logic [TILE_WORD_BITS-1:0] tap_u_even, tap_u_odd;
  logic                      tap_v_valid;
  logic [7:0]                tap_v_group;
  logic [1:0]                tap_v_lane;
  logic [9:0]                tap_v_channel;
  logic [WEIGHT_WORD_BITS-1:0] tap_v_value;
  logic [LANE_COUNT-1:0]     tap_y_valid, tap_s_valid, tap_q_valid, tap_o_valid;
  logic [LANE_COUNT-1:0][36*SUM_BITS-1:0] tap_y_value;
  logic [LANE_COUNT-1:0][16*SUM_BITS-1:0] tap_s_value;
  logic [LANE_COUNT-1:0][16*32-1:0]       tap_q_value;
  logic [LANE_COUNT-1:0][16*8-1:0]        tap_o_value;
  /* verilator lint_on UNUSEDSIGNAL */

  host_interface host (
    .clk_usb, .clk_usb_capture, .rst_usb_n,
    .usb_data_in, .usb_data_out, .usb_data_oe,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .clk_register, .rst_register_n,
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count,
    .clk_core, .rst_core_n, .rst_entry_n (rst_host_entry_n), .reset_released (host_released),
    .request_valid (host_request_valid),
    .request_ready (host_request_ready),
    .request       (host_request),
    .write_valid   (host_write_valid),
    .write_ready   (host_write_ready),
    .write_data    (host_write_data),
    .write_mask    (host_write_mask),
    .read_valid    (read_valid[CHANNEL_HOST]),
    .read_data, .read_last,
    .done_valid    (done_valid[CHANNEL_HOST]),
    .done_error,
    .link_clear    (host_link_clear)
  );

  control_block control (
    .clk_core, .rst_core_n, .reset_released (control_released),
    .register_phase, .clk_register, .rst_register_n,
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count,
    .layer_start, .layer_abort, .config_out (layer_config), .layer_done,
    .front_idle, .front_memory_error, .back_memory_error,
    .output_issued, .output_completed (done_valid[CHANNEL_OUTPUT]),
    .core_reset_request, .sdram_reset_request, .core_in_reset, .sdram_in_reset,
    .sdram_ready, .limiter_rate,
    .lane_busy, .transform_busy, .tile_finished, .pass_start,
    .stall_bank, .stall_weight, .stall_tile, .stall_output, .stall_row,
    .stall_limiter, .grant_valid, .grant_channel
  );

  front_end front (
    .clk (clk_core), .rst_n (rst_core_n), .rst_entry_n (rst_front_entry_n), .reset_released (front_released),
    .layer_start (front_start), .layer_abort (front_abort), .config_in (front_config),
    .front_idle, .memory_error (front_memory_error),
    .request_valid (input_request_valid),
    .request_ready (input_request_ready),
    .request       (input_request),
    .read_valid    (read_valid[CHANNEL_INPUT]),
    .read_data, .read_last,
    .done_valid    (done_valid[CHANNEL_INPUT]),
    .done_error,
    .link_clear    (front_link_clear),
    .tile_read_enable, .tile_read_half, .tile_read_channel, .tile_read_data,
    .tile_written, .tile_consumed,
    .transform_busy, .stall_bank, .stall_row,
    .tap_u_valid, .tap_u_channel, .tap_u_even, .tap_u_odd
  );

  back_end back (
    .clk (clk_core), .rst_n (rst_core_n), .rst_entry_n (rst_back_entry_n), .reset_released (back_released),
    .layer_start (back_start), .layer_abort (back_abort), .config_in (back_config),
    .layer_done, .memory_error (back_memory_error),
    .weight_request_valid (weight_request_valid),
    .weight_request_ready (weight_request_ready),
    .weight_request       (weight_request),
    .weight_read_valid    (read_valid[CHANNEL_WEIGHT]),
    .weight_read_data     (read_data),
    .weight_read_last     (read_last),
    .weight_done_valid    (done_valid[CHANNEL_WEIGHT]),
    .weight_done_error    (done_error),
    .output_request_valid (output_request_valid),
    .output_request_ready (output_request_ready),
    .output_request       (output_request),
    .output_write_valid   (output_write_valid),
    .output_write_ready   (output_write_ready),
    .output_write_data    (output_write_data),
    .output_write_mask    (output_write_mask),
    .output_done_valid    (done_valid[CHANNEL_OUTPUT]),
    .output_done_error    (done_error),
    .link_clear           (back_link_clear),
    .tile_read_enable, .tile_read_half, .tile_read_channel, .tile_read_data,
    .tile_written, .tile_consumed,
    .lane_busy, .stall_weight, .stall_tile, .stall_output, .tile_finished, .pass_start,
    .output_issued,
    .tap_v_valid, .tap_v_group, .tap_v_lane, .tap_v_channel, .tap_v_value,
    .tap_y_valid, .tap_y_value, .tap_s_valid, .tap_s_value,
    .tap_q_valid, .tap_q_value, .tap_o_valid, .tap_o_value
  );

  memory_system memory (
    .clk_core, .rst_core_n, .rst_bridge_n, .reset_released (memory_released),
    .clk_sdram, .rst_sdram_n,
    .request_valid, .request_ready, .request,
    .write_valid, .write_ready, .write_data, .write_mask,
    .read_valid, .read_data, .read_last, .done_valid, .done_error, .link_clear,
    .limiter_rate (memory_limiter_rate), .stall_limiter, .grant_valid, .grant_channel,
    .drain_request (memory_drain_request), .drained,
    .sdram_reset_request (sdram_quiesce), .sdram_quiet, .sdram_ready,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );


  // Links from the channels to the bridge. The memory system clears their
  // receiving ends while the core side of a bridge fifo is in reset, and each
  // sending end sees the clear two cycles later through a leaving and an
  // entering register. The registers reset to clear, so no channel sends
  // before the bridge side is out of reset.
  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) link_clear_leaving <= 1'b1;
    else               link_clear_leaving <= link_clear;

  always_ff @(posedge clk_core or negedge rst_front_entry_n)
    if (!rst_front_entry_n) front_link_clear   <= 1'b1;
    else                    front_link_clear   <= link_clear_leaving;

  always_ff @(posedge clk_core or negedge rst_back_entry_n)
    if (!rst_back_entry_n) back_link_clear    <= 1'b1;
    else                   back_link_clear    <= link_clear_leaving;

  always_ff @(posedge clk_core or negedge rst_host_entry_n)
    if (!rst_host_entry_n) host_link_clear    <= 1'b1;
    else                   host_link_clear    <= link_clear_leaving;

  localparam int REQUEST_BITS = $bits(bridge_request_t);

  boundary_link #(.WIDTH(REQUEST_BITS)) input_request_link (
    .clk            (clk_core),
    .rst_n          (rst_bridge_n),
    .sender_clear   (front_link_clear),
    .in_valid       (input_request_valid),
    .in_ready       (input_request_ready),
    .in_data        (input_request),
    .receiver_clear (link_clear),
    .out_valid      (request_valid[CHANNEL_INPUT]),
    .out_ready      (request_ready[CHANNEL_INPUT]),
    .out_data       (request[CHANNEL_INPUT])
  );

  boundary_link #(.WIDTH(REQUEST_BITS)) weight_request_link (
    .clk            (clk_core),
    .rst_n          (rst_bridge_n),
    .sender_clear   (back_link_clear),
    .in_valid       (weight_request_valid),
    .in_ready       (weight_request_ready),
    .in_data        (weight_request),
    .receiver_clear (link_clear),
    .out_valid      (request_valid[CHANNEL_WEIGHT]),
    .out_ready      (request_ready[CHANNEL_WEIGHT]),
    .out_data       (request[CHANNEL_WEIGHT])
  );

  boundary_link #(.WIDTH(REQUEST_BITS)) output_request_link (
    .clk            (clk_core),
    .rst_n          (rst_bridge_n),
    .sender_clear   (back_link_clear),
    .in_valid       (output_request_valid),
    .in_ready       (output_request_ready),
    .in_data        (output_request),
    .receiver_clear (link_clear),
    .out_valid      (request_valid[CHANNEL_OUTPUT]),
    .out_ready      (request_ready[CHANNEL_OUTPUT]),
    .out_data       (request[CHANNEL_OUTPUT])
  );

  boundary_link #(.WIDTH(REQUEST_BITS)) host_request_link (
    .clk            (clk_core),
    .rst_n          (rst_bridge_n),
    .sender_clear   (host_link_clear),
    .in_valid       (host_request_valid),
    .in_ready       (host_request_ready),
    .in_data        (host_request),
    .receiver_clear (link_clear),
    .out_valid      (request_valid[CHANNEL_HOST]),
    .out_ready      (request_ready[CHANNEL_HOST]),
    .out_data       (request[CHANNEL_HOST])
  );

  // write beats, mask above data
  logic [71:0] output_write_word, host_write_word;

  assign {write_mask[CHANNEL_OUTPUT], write_data[CHANNEL_OUTPUT]} = output_write_word;
  assign {write_mask[CHANNEL_HOST], write_data[CHANNEL_HOST]}     = host_write_word;

  boundary_link #(.WIDTH(72)) output_write_link (
    .clk            (clk_core),
    .rst_n          (rst_bridge_n),
    .sender_clear   (back_link_clear),
    .in_valid       (output_write_valid),
    .in_ready       (output_write_ready),
    .in_data        ({output_write_mask, output_write_data}),
    .receiver_clear (link_clear),
    .out_valid      (write_valid[CHANNEL_OUTPUT]),
    .out_ready      (write_ready[CHANNEL_OUTPUT]),
    .out_data       (output_write_word)
  );

  boundary_link #(.WIDTH(72)) host_write_link (
    .clk            (clk_core),
    .rst_n          (rst_bridge_n),
    .sender_clear   (host_link_clear),
    .in_valid       (host_write_valid),
    .in_ready       (host_write_ready),
    .in_data        ({host_write_mask, host_write_data}),
    .receiver_clear (link_clear),
    .out_valid      (write_valid[CHANNEL_HOST]),
    .out_ready      (write_ready[CHANNEL_HOST]),
    .out_data       (host_write_word)
  );

endmodule
