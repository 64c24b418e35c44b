module core_reset_branch #(
  parameter int SPLIT = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [SPLIT-1:0] rst_split_n,
  output logic             released
);

  // Every branch loads a one under an asynchronous reset, so synthesis would
  // merge the branches of all regions into one flop. The keep on each
  // process stops that; on the declaration it does not.
  logic region_rst_n;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) region_rst_n <= 1'b0;
    else        region_rst_n <= 1'b1;

  for (genvar part = 0; part < SPLIT; part++) begin : g_split
    (* keep *)
    always_ff @(posedge clk or negedge region_rst_n)
      if (!region_rst_n) rst_split_n[part] <= 1'b0;
      else               rst_split_n[part] <= 1'b1;
  end

  // The release flag samples the branch outputs as data, after they have
  // released, to tell the reset control that the whole branch is out of reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge region_rst_n)
    if (!region_rst_n) released <= 1'b0;
    else               released <= &rst_split_n;
  /* verilator lint_on SYNCASYNCNET */

endmodule
