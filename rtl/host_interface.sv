module host_interface
  import npu_pkg::*;
(
  // usb fifo pins, usb domain, sampled on clk_usb_capture
  input  logic                    clk_usb,
  input  logic                    clk_usb_capture,
  input  logic                    rst_usb_n,
  input  logic [7:0]              usb_data_in,
  output logic [7:0]              usb_data_out,
  output logic [7:0]              usb_data_oe,
  input  logic                    usb_rxf_n,
  input  logic                    usb_txe_n,
  output logic                    usb_rd_n,
  output logic                    usb_wr_n,
  output logic                    usb_oe_n,
  output logic                    usb_siwu_n,

  // register bus master, register domain
  input  logic                    clk_register,
  input  logic                    rst_register_n,
  output logic                    register_valid,
  input  logic                    register_ready,
  output logic                    register_write,
  output logic [15:0]             register_address,
  output logic [31:0]             register_write_data,
  input  logic                    register_response_valid,
  input  logic [31:0]             register_read_data,
  output logic [15:0]             host_access_count,

  // bridge channel 3, core domain
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  output logic                    rst_entry_n,
  output logic                    reset_released,
  output logic                    request_valid,
  input  logic                    request_ready,
  output bridge_request_t         request,
  output logic                    write_valid,
  input  logic                    write_ready,
  output logic [63:0]             write_data,
  output logic [7:0]              write_mask,
  input  logic                    read_valid,
  input  logic [63:0]             read_data,
  input  logic                    read_last,
  input  logic                    done_valid,
  input  logic                    done_error,
  input  logic                    link_clear
);

  localparam int RESULT_DEPTH_LOG2 = 6;

  // read bursts end with their completion, so the last-beat flag is not needed
  logic unused_read_last;
  assign unused_read_last = read_last;

  // reset states of the fifo write sides, which nothing here needs
  logic [3:0] unused_fifo_in_reset;

  // core reset branch of the core side
  logic rst_side_n;

  core_reset_branch reset_branch (
    .clk (clk_core), .rst_n (rst_core_n), .rst_split_n (rst_side_n), .released (reset_released)
  );

  assign rst_entry_n = rst_side_n;

  // The other side's reset reaches each domain through a synchronizer of
  // that domain, so its logic sees the other side go down only at its own
  // clock edges.
  logic core_ready_usb, usb_ready_register, usb_ready_core;

  control_bit_synchronizer core_seen_by_usb (
    .clk (clk_usb), .rst_n (rst_usb_n), .in (rst_side_n), .out (core_ready_usb)
  );

  control_bit_synchronizer usb_seen_by_register (
    .clk (clk_register), .rst_n (rst_register_n), .in (rst_usb_n), .out (usb_ready_register)
  );

  control_bit_synchronizer usb_seen_by_core (
    .clk (clk_core), .rst_n (rst_side_n), .in (rst_usb_n), .out (usb_ready_core)
  );

  // usb domain
  logic        receive_valid, receive_ready, session_start;
  logic [7:0]  receive_data;
  logic        transmit_valid, transmit_escape, transmit_ready;
  logic [7:0]  transmit_data;

  host_usb_port port (
    .clk (clk_usb), .clk_capture (clk_usb_capture), .rst_n (rst_usb_n),
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .receive_valid, .receive_data, .receive_ready, .session_start,
    .transmit_valid, .transmit_escape, .transmit_data, .transmit_ready
  );

  logic        request_push_valid, request_push_ready;
  logic [49:0] request_push_entry;
  logic        request_pop_valid, request_pop_ready;
  logic [49:0] request_pop_entry;
  logic        response_push_valid, response_push_ready;
  logic [31:0] response_push_data;
  logic        response_pop_valid, response_pop_ready;
  logic [31:0] response_pop_data;
  logic        command_push_valid, command_push_ready;
  logic [64:0] command_push_entry;
  logic        command_pop_valid, command_pop_ready;
  logic [64:0] command_pop_entry;
  logic        result_push_valid, result_push_ready;
  logic [64:0] result_push_entry;
  logic        result_pop_valid, result_pop_ready;
  logic [64:0] result_pop_entry;

  host_command_engine #(.RESULT_DEPTH(2 ** RESULT_DEPTH_LOG2)) engine (
    .clk (clk_usb), .rst_n (rst_usb_n),
    .receive_valid, .receive_data, .receive_ready, .session_start,
    .transmit_valid, .transmit_escape, .transmit_data, .transmit_ready,
    .request_valid  (request_push_valid),
    .request_entry  (request_push_entry),
    .request_ready  (request_push_ready),
    .response_valid (response_pop_valid),
    .response_data  (response_pop_data),
    .response_ready (response_pop_ready),
    .command_valid  (command_push_valid),
    .command_entry  (command_push_entry),
    .command_ready  (command_push_ready),
    .result_valid   (result_pop_valid),
    .result_entry   (result_pop_entry),
    .result_ready   (result_pop_ready),
    .core_ready     (core_ready_usb)
  );

  // usb and register crossings
  async_fifo #(.WIDTH(50), .DEPTH_LOG2(2)) request_fifo (
    .write_clk (clk_usb), .write_rst_n (rst_usb_n),
    .write_valid (request_push_valid), .write_ready (request_push_ready),
    .write_data (request_push_entry), .write_in_reset (unused_fifo_in_reset[0]),
    .read_clk (clk_register), .read_rst_n (rst_register_n),
    .read_valid (request_pop_valid), .read_ready (request_pop_ready),
    .read_data (request_pop_entry)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) response_fifo (
    .write_clk (clk_register), .write_rst_n (rst_register_n),
    .write_valid (response_push_valid), .write_ready (response_push_ready),
    .write_data (response_push_data), .write_in_reset (unused_fifo_in_reset[1]),
    .read_clk (clk_usb), .read_rst_n (rst_usb_n),
    .read_valid (response_pop_valid), .read_ready (response_pop_ready),
    .read_data (response_pop_data)
  );

  // register domain
  host_register_master register_master (
    .clk (clk_register), .rst_n (rst_register_n), .usb_ready (usb_ready_register),
    .request_valid  (request_pop_valid),
    .request_entry  (request_pop_entry),
    .request_ready  (request_pop_ready),
    .response_valid (response_push_valid),
    .response_data  (response_push_data),
    .response_ready (response_push_ready),
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count
  );

  // usb and core crossings
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(5)) command_fifo (
    .write_clk (clk_usb), .write_rst_n (rst_usb_n),
    .write_valid (command_push_valid), .write_ready (command_push_ready),
    .write_data (command_push_entry), .write_in_reset (unused_fifo_in_reset[2]),
    .read_clk (clk_core), .read_rst_n (rst_side_n),
    .read_valid (command_pop_valid), .read_ready (command_pop_ready),
    .read_data (command_pop_entry)
  );

  async_fifo #(.WIDTH(65), .DEPTH_LOG2(RESULT_DEPTH_LOG2)) result_fifo (
    .write_clk (clk_core), .write_rst_n (rst_side_n),
    .write_valid (result_push_valid), .write_ready (result_push_ready),
    .write_data (result_push_entry), .write_in_reset (unused_fifo_in_reset[3]),
    .read_clk (clk_usb), .read_rst_n (rst_usb_n),
    .read_valid (result_pop_valid), .read_ready (result_pop_ready),
    .read_data (result_pop_entry)
  );

  // bridge returns, registered where they enter
  logic        read_valid_entered, done_valid_entered, done_error_entered;
  logic [63:0] read_data_entered;

  always_ff @(posedge clk_core or negedge rst_side_n)
    if (!rst_side_n) begin
      read_valid_entered <= 1'b0;
      done_valid_entered <= 1'b0;
      done_error_entered <= 1'b0;
    end else begin
      read_valid_entered <= read_valid;
      done_valid_entered <= done_valid;
      done_error_entered <= done_error;
    end

  always_ff @(posedge clk_core) read_data_entered <= read_data;

  // core domain
  host_memory_channel memory_channel (
    .clk (clk_core), .rst_n (rst_side_n), .usb_ready (usb_ready_core),
    .command_valid (command_pop_valid),
    .command_entry (command_pop_entry),
    .command_ready (command_pop_ready),
    .result_valid  (result_push_valid),
    .result_entry  (result_push_entry),
    .result_ready  (result_push_ready),
    .request_valid, .request_ready, .request,
    .write_valid, .write_ready, .write_data, .write_mask,
    .read_valid (read_valid_entered), .read_data (read_data_entered),
    .done_valid (done_valid_entered), .done_error (done_error_entered), .link_clear
  );

endmodule
