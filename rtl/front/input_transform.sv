module input_transform (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [287:0]  tile_in,
  output logic          out_valid,
  output logic [575:0]  tile_out
);

  logic               held_valid;
  logic [5:0][5:0][7:0] held;

  // The tile registers are loaded with their valid and read only behind it,
  // so only the valids are reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_valid <= 1'b0;
    else        held_valid <= in_valid;
  end

  always_ff @(posedge clk)
    if (in_valid) held <= tile_in;

  // columns first (BT d), then rows ((BT d) B)
  logic [5:0][5:0][11:0] partial;
  logic [5:0][5:0][15:0] result;

  for (genvar column = 0; column < 6; column++) begin : g_column
    logic [5:0][7:0]  column_in;
    logic [5:0][11:0] column_out;
    for (genvar row = 0; row < 6; row++) begin : g_gather
      assign column_in[row]          = held[row][column];
      assign partial[row][column]    = column_out[row];
    end
    transform_line #(.IN_BITS(8), .OUT_BITS(12)) line (.x(column_in), .y(column_out));
  end

  for (genvar row = 0; row < 6; row++) begin : g_row
    transform_line #(.IN_BITS(12), .OUT_BITS(16)) line (.x(partial[row]), .y(result[row]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= held_valid;
  end

  always_ff @(posedge clk)
    if (held_valid) tile_out <= result;

endmodule
