module sram_dual_port #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  clk,
  input  logic                  a_enable,
  input  logic                  a_write,
  input  logic [DEPTH_LOG2-1:0] a_address,
  input  logic [WIDTH-1:0]      a_write_data,
  output logic [WIDTH-1:0]      a_read_data,
  input  logic                  b_enable,
  input  logic                  b_write,
  input  logic [DEPTH_LOG2-1:0] b_address,
  input  logic [WIDTH-1:0]      b_write_data,
  output logic [WIDTH-1:0]      b_read_data
);
endmodule
