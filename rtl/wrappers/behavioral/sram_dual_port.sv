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

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];
  logic             same_address;

  assign same_address = a_enable && b_enable && a_address == b_address && (a_write || b_write);

  // a port that writes keeps its read data, as the macro does
  always_ff @(posedge clk) begin
    if (a_enable && a_write)
      memory[a_address] <= a_write_data;
    if (b_enable && b_write)
      memory[b_address] <= b_write_data;

    if (a_enable && !a_write)
      a_read_data <= same_address ? 'x : memory[a_address];
    if (b_enable && !b_write)
      b_read_data <= same_address ? 'x : memory[b_address];

    // both ports writing one address leave it unknown
    if (same_address && a_write && b_write)
      memory[a_address] <= 'x;
  end

  always @(posedge clk)
    if (same_address)
      $error("%m: ports a and b access address %0h in one cycle with a write", a_address);

endmodule
