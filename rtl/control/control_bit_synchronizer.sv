module control_bit_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic first;

  // The keep stops synthesis from merging synchronizers of the same clock,
  // reset and input, which the crossing report lists one by one. The input
  // can be another domain's reset, sampled here as data.
  /* verilator lint_off SYNCASYNCNET */
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first <= 1'b0;
      out   <= 1'b0;
    end else begin
      first <= in;
      out   <= first;
    end
  /* verilator lint_on SYNCASYNCNET */

endmodule
