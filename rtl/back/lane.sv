module lane
  import npu_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic [TILE_WORD_BITS-1:0]   tile_data,
  input  logic [WEIGHT_WORD_BITS-1:0] weight_data,
  input  logic                        accumulate,
  input  logic                        first,
  input  logic                        last,
  output logic [36*SUM_BITS-1:0]      sums
);

  // local copy of the transformed tile word, one per lane
  (* keep *) logic [TILE_WORD_BITS-1:0] tile_word;
  logic [WEIGHT_WORD_BITS-1:0] weight_word;

  always_ff @(posedge clk) begin
    if (enable) begin
      tile_word   <= tile_data;
      weight_word <= weight_data;
    end
  end

  // products and accumulators
  for (genvar k = 0; k < 36; k++) begin : element
    logic signed [15:0]         u;
    logic signed [17:0]         v;
    logic signed [33:0]         product;
    logic signed [SUM_BITS-1:0] accumulator, sum;

    assign u = tile_word[16*k +: 16];
    assign v = weight_word[18*k +: 18];

    always_ff @(posedge clk) begin
      if (enable) product <= u * v;
    end

    assign sum = SUM_BITS'(product) + (first ? '0 : accumulator);

    always_ff @(posedge clk) begin
      if (enable && accumulate) accumulator <= sum;
      if (enable && accumulate && last) sums[SUM_BITS*k +: SUM_BITS] <= sum;
    end
  end

endmodule
