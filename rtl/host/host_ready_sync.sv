module host_ready_sync (
  input  logic clk,
  input  logic both_rst_n,
  output logic ready
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge both_rst_n)
    if (!both_rst_n) stages <= '0;
    else             stages <= {stages[0], 1'b1};

  assign ready = stages[1];

endmodule
