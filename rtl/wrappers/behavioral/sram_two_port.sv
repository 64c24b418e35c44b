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

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];
  logic             collision;

  assign collision = read_enable && write_enable && write_address == read_address;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;

    if (read_enable) begin
      if (collision)
        read_data <= 'x;
      else
        read_data <= memory[read_address];
    end
  end

  always @(posedge clk)
    if (collision)
      $error("%m: read and write of address %0h in one cycle", read_address);

endmodule
