module clock_divider (
  input  logic clk,
  input  logic clk_source,
  input  logic rst_n,
  output logic clk_divided,
  output logic phase
);

  assign clk_divided = clk_source;

  // register-domain toggle
  logic toggle;

  always_ff @(posedge clk_source or negedge rst_n)
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;

  // The core samples the toggle one core cycle after the register edge that
  // moved it, so a change seen here marks the cycle before the next register
  // edge. The reset values hold phase high in reset, as the silicon divider does.
  logic toggle_seen, toggle_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b1;
    end else begin
      toggle_seen <= toggle;
      toggle_last <= toggle_seen;
    end

  assign phase = toggle_seen ^ toggle_last;

endmodule
