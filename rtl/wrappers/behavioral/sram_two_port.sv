module sram_two_port #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [DEPTH_LOG2-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_enable,
  input  logic [DEPTH_LOG2-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);
endmodule
