module host_interface
  import npu_pkg::*;
(
  // usb fifo pins, usb domain
  input  logic                    clk_usb,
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
  input  logic                    done_error
);
endmodule
