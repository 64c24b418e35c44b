module control_reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first      <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first      <= 1'b1;
      rst_sync_n <= first;
    end

endmodule
