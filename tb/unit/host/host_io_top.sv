// host bridge alone on the board's usb pins, to check i/o register packing
module host_io_top
  import npu_pkg::*;
(
  input  logic       usb_clkout,
  input  logic       oscillator_clk,
  input  logic       board_reset_n,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  output logic       sdram_clk
);

  // the other domains run from the oscillator here
  logic            clk_core, clk_register, rst_n;
  logic [7:0]      usb_data_out, usb_data_oe;

  assign clk_core     = oscillator_clk;
  assign clk_register = oscillator_clk;
  assign rst_n        = board_reset_n;
  logic            register_valid, register_write;
  logic [15:0]     register_address, host_access_count;
  logic [31:0]     register_write_data;
  bridge_request_t request;
  logic            request_valid, write_valid;
  logic [63:0]     write_data;
  logic [7:0]      write_mask;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : usb_data_buffer
    assign usb_data[bit_index] = usb_data_oe[bit_index] ? usb_data_out[bit_index] : 1'bz;
  end

  host_interface host (
    .clk_usb (usb_clkout), .clk_usb_capture (~usb_clkout), .rst_usb_n (rst_n),
    .usb_data_in (usb_data), .usb_data_out, .usb_data_oe,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .clk_register, .rst_register_n (rst_n),
    .register_valid, .register_ready (1'b1), .register_write, .register_address, .register_write_data,
    .register_response_valid (register_valid),
    .register_read_data ({register_address, register_address} ^ register_write_data),
    .host_access_count,
    .clk_core, .rst_core_n (rst_n),
    .request_valid, .request_ready (1'b1), .request,
    .write_valid, .write_ready (1'b1), .write_data, .write_mask,
    .read_valid (1'b0), .read_data (64'd0), .read_last (1'b0),
    .done_valid (request_valid), .done_error (1'b0), .link_clear (1'b0)
  );

  assign sdram_clk = ^{host_access_count, write_data, write_mask, write_valid, request, register_write};

endmodule
