module sram_dual_clock #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_enable,
  input  logic [DEPTH_LOG2-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_clk,
  input  logic                  read_enable,
  input  logic [DEPTH_LOG2-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];
  logic             collision;

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  // A read while the write clock is high, at the address the write port
  // presents, falls inside the macro's write window. With one clock on both
  // ports this is a read and a write of one address in the same cycle.
  assign collision = read_enable && write_clk && write_enable && write_address == read_address;

  always_ff @(posedge read_clk)
    if (read_enable)
      read_data <= collision ? 'x : memory[read_address];

  always @(posedge read_clk)
    if (collision)
      $error("%m: read of address %0h while it is written", read_address);

endmodule
