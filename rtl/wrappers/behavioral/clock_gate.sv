module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic gated_enable
);

  logic enable_latched;

  always_latch
    if (!clk)
      enable_latched = enable;

  assign gated_clk    = clk & enable_latched;
  assign gated_enable = 1'b1;

endmodule
