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
  input  logic                        rotate,
  output logic [36*SUM_BITS-1:0]      sums
);

  // clock gates
  // The holding register has a gate of its own, because it turns while the
  // output unit reads it, when the products and accumulators are stopped.
  logic gated_clk, gated_enable;
  logic hold_clk, hold_enable;
  logic load;

  assign load = enable && accumulate && last;

  clock_gate gate (
    .clk,
    .enable,
    .gated_clk,
    .gated_enable
  );

  clock_gate hold_gate (
    .clk,
    .enable       (load || rotate),
    .gated_clk    (hold_clk),
    .gated_enable (hold_enable)
  );

  // local copy of the transformed tile word, one per lane
  (* keep *) logic [TILE_WORD_BITS-1:0] tile_word;
  logic [WEIGHT_WORD_BITS-1:0] weight_word;

  always_ff @(posedge gated_clk) begin
    if (gated_enable) begin
      tile_word   <= tile_data;
      weight_word <= weight_data;
    end
  end

  // products and accumulators
  logic [36*SUM_BITS-1:0] loaded, turned;

  for (genvar k = 0; k < 36; k++) begin : element
    logic signed [15:0]         u;
    logic signed [17:0]         v;
    logic signed [33:0]         product;
    logic signed [SUM_BITS-1:0] accumulator, sum;

    assign u = tile_word[16*k +: 16];
    assign v = weight_word[18*k +: 18];

    always_ff @(posedge gated_clk) begin
      if (gated_enable) product <= u * v;
    end

    assign sum = SUM_BITS'(product) + (first ? '0 : accumulator);

    always_ff @(posedge gated_clk) begin
      if (gated_enable && accumulate) accumulator <= sum;
    end

    // element 6i + j takes element 6i + (j + 1) mod 6 of its row
    assign loaded[SUM_BITS*k +: SUM_BITS] = sum;
    assign turned[SUM_BITS*k +: SUM_BITS] = sums[SUM_BITS*(6*(k/6) + (k%6 + 1)%6) +: SUM_BITS];
  end

  // holding register
  // The lanes load only when every output unit has released its register,
  // and a unit turns the register only before it releases it, so a load
  // never meets a turn.
  always_ff @(posedge hold_clk) begin
    if (hold_enable) sums <= rotate ? turned : loaded;
  end

endmodule
