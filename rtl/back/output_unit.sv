module output_unit
  import npu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       layer_start,
  input  logic                       layer_abort,
  input  logic                       f23,

  // holding register of the lane
  input  logic                       hold_full,
  input  logic                       hold_active,
  input  logic                       hold_load,
  input  logic [5:0]                 hold_load_group,
  input  logic                       hold_load_tile_last,
  input  logic [53:0]                hold_parameters,
  input  logic [6*SUM_BITS-1:0]      hold_head,
  input  logic [2*SUM_BITS-1:0]      hold_neighbor,
  input  logic [2*SUM_BITS-1:0]      hold_opposite,
  output logic                       hold_rotate,
  output logic                       hold_take,
  output logic                       hold_second,

  // tile handshake with the output DMA
  input  logic [1:0]                 tiles_written,
  output logic [1:0]                 tiles_done,

  // output bank read port
  input  logic                       bank_read_enable,
  input  logic [10:0]                bank_read_address,
  output logic [7:0]                 bank_read_data,

  // taps
  output logic                       tap_s_valid,
  output logic [16*SUM_BITS-1:0]     tap_s_value,
  output logic                       tap_q_valid,
  output logic [16*32-1:0]           tap_q_value,
  output logic                       tap_o_valid,
  output logic [16*8-1:0]            tap_o_value
);

  typedef logic [SUM_BITS-1:0] sum_t;

  // group and tile end of the holding register, entering from the lane control
  logic [5:0] hold_group;
  logic       hold_tile_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_group     <= '0;
      hold_tile_last <= 1'b0;
    end else if (hold_load && !(layer_abort || layer_start)) begin
      hold_group     <= hold_load_group;
      hold_tile_last <= hold_load_tile_last;
    end
  end

  // one dimension of AT Y A, modulo 2^40
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4*SUM_BITS-1:0] inverse_row(input logic [6*SUM_BITS-1:0] v);
    sum_t a, b, c, d;
    logic [4*SUM_BITS-1:0] result;
    a = v[1*SUM_BITS +: SUM_BITS] + v[2*SUM_BITS +: SUM_BITS];
    b = v[1*SUM_BITS +: SUM_BITS] - v[2*SUM_BITS +: SUM_BITS];
    c = v[3*SUM_BITS +: SUM_BITS] + v[4*SUM_BITS +: SUM_BITS];
    d = v[3*SUM_BITS +: SUM_BITS] - v[4*SUM_BITS +: SUM_BITS];
    result[0*SUM_BITS +: SUM_BITS] = v[0 +: SUM_BITS] + a + c;
    result[1*SUM_BITS +: SUM_BITS] = b + {d[SUM_BITS-2:0], 1'b0};
    result[2*SUM_BITS +: SUM_BITS] = a + {c[SUM_BITS-3:0], 2'b0};
    result[3*SUM_BITS +: SUM_BITS] = b + {d[SUM_BITS-4:0], 3'b0} + v[5*SUM_BITS +: SUM_BITS];
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [1:0] {IDLE, COLUMNS, ROWS, SERIAL} state_t;

  state_t      state;
  logic [2:0]  column;
  logic [1:0]  row;
  logic [3:0]  element;
  logic        drain;
  logic        second, early;
  logic        own_even, own_odd, own_low, neighbor_even, opposite_odd, cross_even, cross_odd;
  logic [2:0]  label;
  logic [5:0]  group;
  logic        tile_last;
  logic        half;
  logic signed [31:0] bias;
  logic [15:0] scale;
  logic [5:0]  shift;

  logic [6*SUM_BITS-1:0]  column_in, column_held, row_in;
  logic [4*SUM_BITS-1:0]  column_out, row_out, row_value;
  logic                   column_held_valid;
  logic [2:0]             column_held_index;
  sum_t                   partial [24];
  sum_t                   transformed [16];
  logic                   space;

  // the bank half of tile n is free once the DMA has finished tile n - 2
  assign space = (tiles_done - tiles_written) != 2'd2;

  // column plan
  // The holding register turns each row by one place per column step. In
  // step n the head of a row holds its column n, the neighbor after the head
  // column n + 1 and the opposite place column n + 3. F(4,3) and half 0 read
  // the heads. Half 1 reads rows 3 and 4 at their heads in steps 0 to 3, the
  // opposite places of rows 1 and 5 in steps 0 and 1 and the neighbors of
  // rows 0 and 2 in steps 2 and 3. Its partial column 5 therefore comes in
  // step 3 and the zero columns 3 and 4 in steps 4 and 5.
  typedef struct packed {
    logic       own_even, own_odd, own_low, neighbor_even, opposite_odd, cross_even, cross_odd;
    logic [2:0] label;
  } plan_t;

  function automatic plan_t gather_plan(input logic [2:0] step, input logic half_1, input logic mode);
    plan_t plan;
    plan = '0;
    plan.label = step;
    if (!mode) begin
      plan.own_even = (step < 3'd6);
      plan.own_odd  = (step < 3'd6);
      plan.own_low  = (step < 3'd6);
    end else if (!half_1) begin
      plan.own_even = (step < 3'd3) || (step == 3'd5);
      plan.own_odd  = (step < 3'd3) || (step == 3'd5);
    end else begin
      case (step)
        3'd0, 3'd1: begin plan.opposite_odd  = 1'b1; plan.cross_even = 1'b1; end
        3'd2:       begin plan.neighbor_even = 1'b1; plan.cross_odd  = 1'b1; end
        3'd3:       begin plan.neighbor_even = 1'b1; plan.cross_odd  = 1'b1; plan.label = 3'd5; end
        3'd4:       plan.label = 3'd3;
        3'd5:       plan.label = 3'd4;
        default: ;
      endcase
    end
    return plan;
  endfunction

  function automatic sum_t head(input int i);
    return hold_head[i*SUM_BITS +: SUM_BITS];
  endfunction

  // column pass reads the holding register, row pass the first partial row
  always_comb begin
    column_in = '0;
    for (int i = 0; i < 6; i++) begin
      if ((i == 3 || i == 4) ? own_low : (i == 1 || i == 5) ? own_odd : own_even)
        column_in[i*SUM_BITS +: SUM_BITS] = head(i);
    end
    if (neighbor_even) begin
      column_in[0*SUM_BITS +: SUM_BITS] |= hold_neighbor[0*SUM_BITS +: SUM_BITS];
      column_in[2*SUM_BITS +: SUM_BITS] |= hold_neighbor[1*SUM_BITS +: SUM_BITS];
    end
    if (opposite_odd) begin
      column_in[1*SUM_BITS +: SUM_BITS] |= hold_opposite[0*SUM_BITS +: SUM_BITS];
      column_in[5*SUM_BITS +: SUM_BITS] |= hold_opposite[1*SUM_BITS +: SUM_BITS];
    end
    if (cross_even) begin
      column_in[0*SUM_BITS +: SUM_BITS] |= head(3);
      column_in[2*SUM_BITS +: SUM_BITS] |= head(4);
    end
    if (cross_odd) begin
      column_in[1*SUM_BITS +: SUM_BITS] |= head(3);
      column_in[5*SUM_BITS +: SUM_BITS] |= head(4);
    end
    for (int k = 0; k < 6; k++) row_in[k*SUM_BITS +: SUM_BITS] = partial[k];
  end

  // The places read span the whole lane, so the gather is registered before
  // the adders and the column pass takes one more cycle.
  always_ff @(posedge clk) begin
    column_held       <= column_in;
    column_held_index <= label;
  end

  assign column_out = inverse_row(column_held);
  assign row_out    = inverse_row(row_in);

  // F(2,3) keeps columns 0 and 3 of a row result, as x = 0 and 1 of
  // elements 4h + 2y + x, so places 1 and 2 of each row take them
  assign row_value[0*SUM_BITS +: SUM_BITS] = row_out[0*SUM_BITS +: SUM_BITS];
  // A variable part-select index here is built as a multiplier and a shifter.
  assign row_value[1*SUM_BITS +: SUM_BITS] = f23 ? row_out[3*SUM_BITS +: SUM_BITS] : row_out[1*SUM_BITS +: SUM_BITS];
  assign row_value[2*SUM_BITS +: SUM_BITS] = f23 ? row_out[0*SUM_BITS +: SUM_BITS] : row_out[2*SUM_BITS +: SUM_BITS];
  assign row_value[3*SUM_BITS +: SUM_BITS] = row_out[3*SUM_BITS +: SUM_BITS];

  // sequencing
  logic       issue;
  logic [9:0] issued_valid;
  logic [3:0] issued_element [10];

  assign issue = ((state == SERIAL) && !drain) || early;

  // next column and pass, which the gather plan follows
  // Six turns a pass put the holding register back in place for the second
  // F(2,3) pass.
  logic [2:0] column_next;
  logic       second_next;
  logic       rotate_next;

  always_comb begin
    column_next = column;
    second_next = second;
    rotate_next = 1'b0;
    if (!(layer_abort || layer_start)) begin
      if (state == IDLE && hold_full && !hold_take && space && hold_active) begin
        column_next = '0;
        second_next = 1'b0;
        rotate_next = 1'b1;
      end else if (state == COLUMNS) begin
        column_next = column + 3'd1;
        rotate_next = (column < 3'd5);
      end else if (state == ROWS && row == 2'd3 && f23 && !second) begin
        column_next = '0;
        second_next = 1'b1;
        rotate_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {own_even, own_odd, own_low, neighbor_even, opposite_odd, cross_even, cross_odd, label} <= '0;
      hold_rotate <= 1'b0;
    end else begin
      {own_even, own_odd, own_low, neighbor_even, opposite_odd, cross_even, cross_odd, label} <=
        gather_plan(column_next, second_next, f23);
      hold_rotate <= rotate_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      column      <= '0;
      row         <= '0;
      element     <= '0;
      drain       <= 1'b0;
      second      <= 1'b0;
      early       <= 1'b0;
      hold_take   <= 1'b0;
      hold_second <= 1'b0;
      tiles_done  <= '0;
      group       <= '0;
      tile_last   <= 1'b0;
      half        <= 1'b0;
      tap_s_valid <= 1'b0;
      column_held_valid <= 1'b0;
    end else if (layer_abort || layer_start) begin
      state       <= IDLE;
      hold_take   <= 1'b0;
      hold_second <= 1'b0;
      tiles_done  <= '0;
      half        <= 1'b0;
      drain       <= 1'b0;
      early       <= 1'b0;
      tap_s_valid <= 1'b0;
      column_held_valid <= 1'b0;
    end else begin
      hold_take   <= 1'b0;
      hold_second <= 1'b0;
      tap_s_valid <= 1'b0;
      column      <= column_next;
      second      <= second_next;
      column_held_valid <= (state == COLUMNS) && (column != 3'd6);

      // F(2,3) results of half 0 leave while half 1 is gathered
      if (early) begin
        element <= element + 4'd1;
        if (element == 4'd3) early <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (hold_full && !hold_take && space) begin
            if (!hold_active) begin
              hold_take <= 1'b1;
              if (hold_tile_last) begin
                tiles_done <= tiles_done + 2'd1;
                half       <= !half;
              end
            end else begin
              state       <= COLUMNS;

              // the holding register then shows the second channel's parameters
              hold_second <= f23;
              group       <= hold_group;
              tile_last   <= hold_tile_last;
            end
          end
        end
        COLUMNS: begin
          if (column == 3'd5 && !f23) hold_take <= 1'b1;
          if (column == 3'd6) begin
            state <= ROWS;
            row   <= '0;
          end
        end
        ROWS: begin
          row <= row + 2'd1;
          if (row == 2'd3) begin
            if (f23 && !second) begin
              state   <= COLUMNS;
              early   <= 1'b1;
              element <= '0;
            end else begin
              state       <= SERIAL;
              element     <= f23 ? 4'd4 : 4'd0;
              drain       <= 1'b0;
              tap_s_valid <= 1'b1;
            end
          end
        end
        SERIAL: begin
          if (!drain) begin
            element <= element + 4'd1;
            if (element == (f23 ? 4'd7 : 4'd15)) drain <= 1'b1;

            // The second channel's parameters replace the first ones only once
            // the last result of half 0 has been shifted.
            if (f23 && element == 4'd4) hold_take <= 1'b1;
          end else if (issued_valid == '0) begin
            state <= IDLE;
            drain <= 1'b0;
            if (tile_last) begin
              tiles_done <= tiles_done + 2'd1;
              half       <= !half;
            end
          end
        end
      endcase
    end
  end

  // Requantization parameters, taken with the holding register and for the
  // second F(2,3) channel. They are loaded before the first element of their
  // tile is issued and read only behind it, so they need no reset.
  logic parameters_take;

  assign parameters_take = !(layer_abort || layer_start)
                           && ((state == IDLE && hold_full && !hold_take && space && hold_active)
                               || (state == SERIAL && !drain && f23 && element == 4'd4));

  always_ff @(posedge clk)
    if (parameters_take) begin
      bias  <= hold_parameters[31:0];
      scale <= hold_parameters[47:32];
      shift <= hold_parameters[53:48];
    end

  // intermediate and final transform registers
  // The partial rows move up one place per row cycle, so the row pass always
  // reads the first row. A row select there would fan out over the whole
  // partial result and sit in front of the adders.
  logic rows_shift;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rows_shift <= 1'b0;
    else rows_shift <= !(layer_abort || layer_start)
                       && ((state == COLUMNS && column == 3'd6) || (state == ROWS && row != 2'd3));

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (column_held_valid && column_held_index == 3'(j)) begin
        for (int i = 0; i < 4; i++) partial[6*i + j] <= column_out[i*SUM_BITS +: SUM_BITS];
      end
    end
    if (rows_shift) begin
      for (int k = 0; k < 18; k++) partial[k] <= partial[k + 6];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (state == ROWS && (f23 ? (i < 2 && second == 1'(i) && row == ((j < 2) ? 2'd0 : 2'd3)) : row == 2'(i)))
          transformed[4*i + j] <= row_value[j*SUM_BITS +: SUM_BITS];
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : s_tap
    assign tap_s_value[e*SUM_BITS +: SUM_BITS] = transformed[e];
  end

  // exact division by 576, bias, scale, shift and saturation
  logic [31:0]        divide_0, divide_1, divide_2, divide_3;
  logic signed [31:0] quotient;
  logic signed [33:0] biased;
  logic signed [17:0] biased_high, biased_low, scale_operand;
  logic signed [35:0] product_high, product_low;
  logic signed [50:0] scaled;
  logic signed [51:0] shifted;
  logic [7:0]         rounded;
  logic [7:0]         saturated;
  /* verilator lint_off UNUSEDSIGNAL */
  sum_t               selected;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    selected = '0;
    for (int e = 0; e < 16; e++) begin
      if (element == 4'(e)) selected = transformed[e];
    end
  end

  // The rounded shift (p + 2^(k-1)) >> k equals ((2p >> k) + 1) >> 1 for
  // every k, k = 0 included, so no rounding constant is decoded from k.
  assign rounded = 8'((shifted[8:0] + 9'd1) >> 1);

  // a 34 x 16 product as two 18 x 18 products
  assign biased_high   = {biased[33], biased[33:17]};
  assign biased_low    = {1'b0, biased[16:0]};
  assign scale_operand = {2'b0, scale};

  always_ff @(posedge clk) begin
    divide_0     <= selected[37:6];
    divide_1     <= divide_0 - {divide_0[28:0], 3'b0};
    divide_2     <= divide_1 + {divide_1[25:0], 6'b0};
    divide_3     <= divide_2 + {divide_2[19:0], 12'b0};
    quotient     <= divide_3 + {divide_3[7:0], 24'b0};
    biased       <= 34'(quotient) + 34'(bias);
    product_high <= biased_high * scale_operand;
    product_low  <= biased_low * scale_operand;
    scaled       <= (51'(product_high) <<< 17) + 51'(product_low);
    shifted      <= $signed({scaled, 1'b0}) >>> shift;
    if (shifted >= 52'sd255)       saturated <= 8'h7F;
    else if (shifted <= -52'sd258) saturated <= 8'h80;
    else                           saturated <= rounded;
  end

  // element index follows the arithmetic pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= '0;
      for (int n = 0; n < 10; n++) issued_element[n] <= '0;
    end else if (layer_abort || layer_start) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= {issued_valid[8:0], issue};
      issued_element[0] <= element;
      for (int n = 1; n < 10; n++) issued_element[n] <= issued_element[n-1];
    end
  end

  // taps of the divided and requantized tile
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (issued_valid[4] && issued_element[4] == 4'(e)) tap_q_value[32*e +: 32] <= quotient;
      if (issued_valid[9] && issued_element[9] == 4'(e)) tap_o_value[8*e +: 8] <= saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q_valid <= 1'b0;
      tap_o_valid <= 1'b0;
    end else begin
      tap_q_valid <= issued_valid[4] && issued_element[4] == (f23 ? 4'd7 : 4'd15);
      tap_o_valid <= issued_valid[9] && issued_element[9] == (f23 ? 4'd7 : 4'd15);
    end
  end

  // output bank, two tile halves of 64 groups by 16 positions
  sram_two_port #(.WIDTH(8), .DEPTH_LOG2(11)) bank (
    .clk,
    .write_enable  (issued_valid[9]),
    .write_address ({half, group, issued_element[9]}),
    .write_data    (saturated),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

endmodule
