module lane
  import npu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        layer_abort,
  input  logic                        enable,
  input  logic [TILE_WORD_BITS-1:0]   tile_data,
  input  logic [WEIGHT_WORD_BITS-1:0] weight_data,
  input  logic                        accumulate,
  input  logic                        first,
  input  logic                        last,
  input  logic                        rotate,
  output logic [36*SUM_BITS-1:0]      sums
);

  // controls entering from the lane control
  // Each element row of six takes its own copy, so no flop drives the adders
  // or the clock enables of the whole lane. The copies are cleared with the
  // lane control's read pipeline, and the keep stops synthesis from merging
  // them.
  logic [5:0] row_enable, row_accumulate, row_first, row_last;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_enable     <= '0;
      row_accumulate <= '0;
      row_first      <= '0;
      row_last       <= '0;
    end else if (layer_abort) begin
      row_enable     <= '0;
      row_accumulate <= '0;
      row_first      <= '0;
      row_last       <= '0;
    end else begin
      row_enable     <= {6{enable}};
      row_accumulate <= {6{accumulate}};
      row_first      <= {6{first}};
      row_last       <= {6{last}};
    end
  end

  // clock gates, one pair per element row
  // The holding register has gates of its own, because it turns while the
  // output unit reads it, when the products and accumulators are stopped.
  logic [5:0] gated_clk, gated_enable;
  logic [5:0] hold_clk, hold_enable;
  logic [5:0] load;

  logic [TILE_WORD_BITS-1:0]   tile_word;
  logic [WEIGHT_WORD_BITS-1:0] weight_word;
  logic [36*SUM_BITS-1:0]      loaded, turned;

  for (genvar i = 0; i < 6; i++) begin : row
    assign load[i] = row_enable[i] && row_accumulate[i] && row_last[i];

    clock_gate gate (
      .clk,
      .enable       (row_enable[i]),
      .gated_clk    (gated_clk[i]),
      .gated_enable (gated_enable[i])
    );

    clock_gate hold_gate (
      .clk,
      .enable       (load[i] || rotate),
      .gated_clk    (hold_clk[i]),
      .gated_enable (hold_enable[i])
    );

    // local copy of the transformed tile word, one per lane
    (* keep *) logic [6*16-1:0] tile_part;
    logic [6*18-1:0]            weight_part;
    logic [6*SUM_BITS-1:0]      hold_part;

    always_ff @(posedge gated_clk[i]) begin
      if (gated_enable[i]) begin
        tile_part   <= tile_data[6*16*i +: 6*16];
        weight_part <= weight_data[6*18*i +: 6*18];
      end
    end

    // holding register
    // The lanes load only when every output unit has released its register,
    // and a unit turns the register only before it releases it, so a load
    // never meets a turn.
    always_ff @(posedge hold_clk[i]) begin
      if (hold_enable[i])
        hold_part <= rotate ? turned[6*SUM_BITS*i +: 6*SUM_BITS] : loaded[6*SUM_BITS*i +: 6*SUM_BITS];
    end

    assign tile_word[6*16*i +: 6*16]        = tile_part;
    assign weight_word[6*18*i +: 6*18]      = weight_part;
    assign sums[6*SUM_BITS*i +: 6*SUM_BITS] = hold_part;
  end

  // products and accumulators
  for (genvar k = 0; k < 36; k++) begin : element
    logic signed [15:0]         u;
    logic signed [17:0]         v;
    logic signed [33:0]         product;
    logic signed [SUM_BITS-1:0] accumulator, sum;

    assign u = tile_word[16*k +: 16];
    assign v = weight_word[18*k +: 18];

    always_ff @(posedge gated_clk[k/6]) begin
      if (gated_enable[k/6]) product <= u * v;
    end

    assign sum = SUM_BITS'(product) + (row_first[k/6] ? '0 : accumulator);

    always_ff @(posedge gated_clk[k/6]) begin
      if (gated_enable[k/6] && row_accumulate[k/6]) accumulator <= sum;
    end

    // element 6i + j takes element 6i + (j + 1) mod 6 of its row
    assign loaded[SUM_BITS*k +: SUM_BITS] = sum;
    assign turned[SUM_BITS*k +: SUM_BITS] = sums[SUM_BITS*(6*(k/6) + (k%6 + 1)%6) +: SUM_BITS];
  end

endmodule
