module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic gated_enable
);

  assign gated_clk    = clk;
  assign gated_enable = enable;

endmodule
