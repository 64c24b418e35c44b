`timescale 1ns / 1ps

// An output pad without a T connection drives, since Verilator ties an open
// input low. The installed model tests T against z instead, which Verilator
// cannot build.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : unknown_direction
    $error("TRELLIS_IO model: direction %s is not modelled", DIR);
  end

endmodule
