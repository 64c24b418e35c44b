`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  // D0 and D1 are both taken on the rising edge. D0 drives the pad for the
  // high half of SCLK and D1 for the low half.
  logic falling_data;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q            <= 1'b0;
      falling_data <= 1'b0;
    end else if (SCLK) begin
      Q            <= D0;
      falling_data <= D1;
    end else begin
      Q            <= falling_data;
    end

endmodule
