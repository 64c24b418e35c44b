module clock_divider (
  input  logic clk,
  input  logic clk_source,
  input  logic rst_n,
  output logic clk_divided,
  output logic phase
);
endmodule
