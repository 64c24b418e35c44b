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

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  // a port that writes keeps its read data
  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write)
        memory[a_address] <= a_write_data;
      else
        a_read_data <= memory[a_address];
    end

    if (b_enable) begin
      if (b_write)
        memory[b_address] <= b_write_data;
      else
        b_read_data <= memory[b_address];
    end
  end

endmodule
