module transform_line #(
  parameter int IN_BITS  = 8,
  parameter int OUT_BITS = 12
) (
  input  logic [5:0][IN_BITS-1:0]  x,
  output logic [5:0][OUT_BITS-1:0] y
);

  // one row of BT times a six-element vector, factored to two adder levels
  logic signed [OUT_BITS-1:0] x0, x1, x2, x3, x4, x5;
  logic signed [OUT_BITS-1:0] near_even, near_odd, far_even, far_odd, edge_low, edge_high;

  always_comb begin
    x0 = OUT_BITS'($signed(x[0]));
    x1 = OUT_BITS'($signed(x[1]));
    x2 = OUT_BITS'($signed(x[2]));
    x3 = OUT_BITS'($signed(x[3]));
    x4 = OUT_BITS'($signed(x[4]));
    x5 = OUT_BITS'($signed(x[5]));

    near_even = x4 - (x2 <<< 2);
    near_odd  = x3 - (x1 <<< 2);
    far_even  = x4 - x2;
    far_odd   = (x3 - x1) <<< 1;
    edge_low  = (x0 - x2) <<< 2;
    edge_high = (x1 - x3) <<< 2;

    y[0] = edge_low + far_even;
    y[1] = near_even + near_odd;
    y[2] = near_even - near_odd;
    y[3] = far_even + far_odd;
    y[4] = far_even - far_odd;
    y[5] = edge_high + (x5 - x3);
  end

endmodule
