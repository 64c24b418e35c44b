module clock_divider (
  input  logic clk,
  input  logic clk_source,
  input  logic rst_n,
  output logic clk_divided,
  output logic phase
);

  // The divided clock is assigned with a blocking assignment, so flops on it
  // sample the values from before the core edge, as behind a balanced tree.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      clk_divided = 1'b0;
    else
      clk_divided = ~clk_divided;
  /* verilator lint_on BLKSEQ */

  // high in the core cycle before each rising edge of clk_divided
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b1;
    else
      phase <= ~phase;

  logic unused;
  assign unused = clk_source;

endmodule
