module tile_fetch
  import npu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         layer_start,
  input  logic                         layer_abort,
  input  layer_config_t                config_in,
  output logic                         fetch_idle_next,

  // row accounting with the input DMA, counted over the layer
  input  logic [31:0]                  rows_loaded_next,
  output logic [31:0]                  rows_released,

  // bank ports; DMA writes of the next cycle take port B
  input  logic [BANK_COUNT-1:0]        write_claim,
  output logic [BANK_COUNT-1:0]        read_a_enable,
  output logic [BANK_COUNT-1:0][10:0]  read_a_address,
  output logic [BANK_COUNT-1:0]        read_b_enable,
  output logic [BANK_COUNT-1:0][10:0]  read_b_address,
  input  logic [BANK_COUNT-1:0][15:0]  a_data,
  input  logic [BANK_COUNT-1:0][15:0]  b_data,

  // tile buffer halves
  input  logic                         tile_consumed,

  // assembled window of one channel pair
  output logic                         window_valid,
  output logic [287:0]                 window_even,
  output logic [287:0]                 window_odd,
  output logic                         window_odd_real,
  output logic [7:0]                   window_pair,
  output logic                         window_half,
  output logic                         window_last,

  output logic                         stall_bank,
  output logic                         stall_row
);

  typedef enum logic [2:0] {
    FETCH_IDLE, FETCH_BLOCK, FETCH_SHIFT, FETCH_WAIT, FETCH_RUN
  } fetch_state_t;

  descriptor_t desc;
  assign desc = config_in.desc;

  logic unused_config;
  assign unused_config = ^{config_in, desc};

  logic               top, left, fits, f23;
  logic [10:0]        quad_words;
  logic signed [13:0] height, width, block_columns, tile_step;
  assign top           = desc.pad[0];
  assign left          = desc.pad[2];
  assign fits          = config_in.input_fits;
  assign f23           = desc.f23;
  assign quad_words    = {4'd0, config_in.pair_words, 2'b00};
  assign height        = $signed({2'b00, desc.height});
  assign width         = $signed({2'b00, desc.width});
  assign tile_step     = f23 ? 14'sd2 : 14'sd4;
  assign block_columns = f23 ? 14'(config_in.block_tiles) <<< 1 : 14'(config_in.block_tiles) <<< 2;

  fetch_state_t       state;
  logic [7:0]         passes_left;
  logic [9:0]         block, tiles_left, block_tiles, tile_column, tile_row;
  logic signed [13:0] block_x, column_x, row_y;
  logic [1:0]         row_phase, column_phase;
  logic [10:0]        block_word, column_word, word_low, word_high;
  logic [7:0]         pair;
  logic               phase;
  logic [5:0]         row_valid, column_valid;
  logic [5:0][8:0]    row_slot;
  logic [5:0][10:0]   row_base;
  logic [2:0]         shift_count;
  logic [8:0]         cursor_slot;
  logic [10:0]        cursor_base;
  logic [31:0]        block_base, need_row;
  logic [1:0]         halves_used;
  logic               next_half, run_half;

  // position checks
  function automatic logic [5:0] span_valid(input logic signed [13:0] first,
                                            input logic signed [13:0] size);
    logic [5:0] valid;
    for (int k = 0; k < 6; k++) valid[k] = (first + 14'(k) >= 0) && (first + 14'(k) < size);
    return valid;
  endfunction

  // F(2,3) reads window rows 0 to 3 only, so port B is never used
  function automatic logic [5:0] row_span(input logic signed [13:0] first,
                                          input logic signed [13:0] size, input logic four_rows);
    return span_valid(first, size) & {~four_rows, ~four_rows, 4'b1111};
  endfunction

  function automatic logic [19:0] ring_step(input logic [8:0] slot, input logic [10:0] base,
                                            input logic [8:0] slots, input logic [10:0] words);
    if (slot == slots - 9'd1) return '0;
    return {slot + 9'd1, base + words};
  endfunction

  // loop position
  logic last_pair, last_tile, last_row, last_block, last_pass, rows_ok, half_free;
  logic signed [13:0] row_end_index;
  always_comb begin
    half_free     = halves_used != 2'd2;
    row_end_index = height - row_y;
  end

  // last row each tile row needs, and rows free after it
  logic signed [13:0] strip_rows;
  logic [13:0]        first_need, next_need, row_release;
  always_comb begin
    strip_rows  = f23 ? 14'sd4 : 14'sd6;
    first_need  = 14'((height < strip_rows - 14'(top)) ? height - 14'sd1 : strip_rows - 14'sd1 - 14'(top));
    next_need   = 14'((row_y + tile_step + strip_rows - 14'sd1 < height)
                      ? row_y + tile_step + strip_rows - 14'sd1 : height - 14'sd1);
    row_release = 14'((row_y + tile_step < height) ? row_y + tile_step : height);
  end

  // port reads of each half window by logical bank, the bank minus the pair.
  // An F(2,3) window is read whole in the slot of the second half, so in that
  // mode every read completes a pair and the phase stays at 1.
  logic [1:0][BANK_COUNT-1:0] a_logical, b_logical;
  logic [2*BANK_COUNT-1:0]    a_flat, b_flat;

  assign a_logical = a_flat;
  assign b_logical = b_flat;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int logical = 0; logical < BANK_COUNT; logical++) begin
        logic [1:0] row_index, column_index;
        logic       column_ok;
        row_index    = 2'(logical / 4) - row_phase;
        column_index = 2'(logical) - column_phase;
        column_ok    = (half == 1 && !f23) ? (!column_index[1] && column_valid[4 + 32'(column_index[0])])
                                           : column_valid[{1'b0, column_index}];
        a_flat[half * BANK_COUNT + logical] = row_valid[{1'b0, row_index}] && column_ok;
        b_flat[half * BANK_COUNT + logical] = !row_index[1] && row_valid[4 + 32'(row_index[0])] && column_ok;
      end
    end
  end

  // The reads are kept rotated by the pair in flops, loaded as a tile starts and
  // turned one bank at each new pair, so the port B conflict check is two gates
  // deep. This relies on row_valid, column_valid, row_phase and column_phase
  // holding still from the wait before a tile to its last pair.
  logic [1:0][BANK_COUNT-1:0] a_rotated, b_rotated;
  logic [BANK_COUNT-1:0]      a_want, b_want;
  logic                       conflict, issue;

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      logic [3:0]  logical;
      logic [1:0]  row_index, lane_column;
      logic [10:0] word;
      logical      = 4'(bank) - pair[3:0];
      lane_column  = logical[1:0];
      row_index    = logical[3:2] - row_phase;
      word         = (lane_column < column_phase) ? word_high : word_low;
      read_a_address[bank] = (row_base[row_index] + word) | {9'd0, lane_column};
      read_b_address[bank] = (row_base[4 + 32'(row_index[0])] + word) | {9'd0, lane_column};
    end
    a_want        = (state == FETCH_RUN) ? a_rotated[phase] : '0;
    b_want        = (state == FETCH_RUN) ? b_rotated[phase] : '0;
    conflict      = |(b_want & write_claim);
    issue         = (state == FETCH_RUN) && !conflict;
    read_a_enable = issue ? a_want : '0;
    read_b_enable = issue ? b_want : '0;
  end

  // stall events leave from flops, one cycle after the cycle they describe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_bank <= 1'b0;
      stall_row  <= 1'b0;
    end else begin
      stall_bank <= (state == FETCH_RUN) && conflict;
      stall_row  <= (state == FETCH_WAIT) && !rows_ok;
    end
  end

  logic start_tile;
  assign start_tile = (state == FETCH_WAIT) && rows_ok && half_free;

  // rotated reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rotated <= '0;
      b_rotated <= '0;
    end else if (start_tile) begin
      a_rotated <= a_logical;
      b_rotated <= b_logical;
    end else if (issue && phase && !last_pair) begin
      a_rotated[0] <= {a_rotated[0][BANK_COUNT-2:0], a_rotated[0][BANK_COUNT-1]};
      a_rotated[1] <= {a_rotated[1][BANK_COUNT-2:0], a_rotated[1][BANK_COUNT-1]};
      b_rotated[0] <= {b_rotated[0][BANK_COUNT-2:0], b_rotated[0][BANK_COUNT-1]};
      b_rotated[1] <= {b_rotated[1][BANK_COUNT-2:0], b_rotated[1][BANK_COUNT-1]};
    end
  end

  // The loop flags, the next row counts and the block end's window row are
  // registered comparisons. Their operands are never loaded in the cycle
  // before a read cycle, so in every read cycle the flops equal the
  // comparisons. rows_ok compares the DMA's row count of the next cycle, and
  // need_row is never loaded in the cycle before a waiting cycle, the only
  // cycles that read rows_ok.
  logic [31:0] need_next, release_next;
  logic        end_in_window;
  logic [2:0]  end_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_ok       <= 1'b0;
      last_tile     <= 1'b0;
      last_row      <= 1'b0;
      last_block    <= 1'b0;
      last_pass     <= 1'b0;
      need_next     <= '0;
      release_next  <= '0;
      end_in_window <= 1'b0;
      end_row       <= '0;
    end else begin
      rows_ok       <= rows_loaded_next > need_row;
      last_tile     <= tile_column == block_tiles - 10'd1;
      last_row      <= tile_row == config_in.tiles_y - 10'd1;
      last_block    <= block == config_in.blocks - 10'd1;
      last_pass     <= passes_left == 8'd1;
      need_next     <= block_base + {18'd0, next_need};
      release_next  <= block_base + {18'd0, row_release};
      end_in_window <= row_end_index <= 14'sd5;
      end_row       <= 3'(row_end_index);
    end
  end

  logic [8:0]  step_slot;
  logic [10:0] step_base;
  assign {step_slot, step_base} = ring_step(row_slot[5], row_base[5], config_in.row_slots,
                                            config_in.row_words[10:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= FETCH_IDLE;
      passes_left   <= '0;
      block         <= '0;
      tiles_left    <= '0;
      block_tiles   <= '0;
      tile_column   <= '0;
      tile_row      <= '0;
      block_x       <= '0;
      column_x      <= '0;
      row_y         <= '0;
      row_phase     <= '0;
      column_phase  <= '0;
      block_word    <= '0;
      column_word   <= '0;
      word_low      <= '0;
      word_high     <= '0;
      pair          <= '0;
      last_pair     <= 1'b0;
      phase         <= 1'b0;
      row_valid     <= '0;
      column_valid  <= '0;
      row_slot      <= '0;
      row_base      <= '0;
      shift_count   <= '0;
      cursor_slot   <= '0;
      cursor_base   <= '0;
      block_base    <= '0;
      need_row      <= '0;
      rows_released <= '0;
      halves_used   <= '0;
      next_half     <= 1'b0;
      run_half      <= 1'b0;
    end else if (layer_abort) begin
      state <= FETCH_IDLE;
    end else begin
      halves_used <= halves_used + 2'(start_tile) - 2'(tile_consumed && halves_used != 2'd0);

      case (state)
        FETCH_IDLE: begin
          if (layer_start) begin
            state         <= FETCH_BLOCK;
            passes_left   <= config_in.passes;
            block         <= '0;
            tiles_left    <= config_in.tiles_x;
            block_x       <= -$signed({13'd0, desc.pad[2]});
            cursor_slot   <= '0;
            cursor_base   <= '0;
            block_base    <= '0;
            rows_released <= '0;
            halves_used   <= '0;
            next_half     <= 1'b0;
            row_phase     <= desc.pad[0] ? 2'd3 : 2'd0;
          end
        end

        // first tile row of a column block
        FETCH_BLOCK: begin
          state        <= FETCH_SHIFT;
          block_tiles  <= (tiles_left < config_in.block_tiles) ? tiles_left : config_in.block_tiles;
          column_phase <= (block == 10'd0 && left) ? 2'd3 : 2'd0;
          block_word   <= (block == 10'd0 && left) ? 11'd0 - quad_words : 11'd0;
          column_word  <= (block == 10'd0 && left) ? 11'd0 - quad_words : 11'd0;
          column_x     <= block_x;
          column_valid <= span_valid(block_x, width);
          tile_column  <= '0;
          tile_row     <= '0;
          row_y        <= -$signed({13'd0, top});
          row_valid    <= row_span(-$signed({13'd0, top}), height, f23);
          row_phase    <= top ? 2'd3 : 2'd0;
          need_row     <= block_base + {18'd0, first_need};
          row_slot[5]  <= cursor_slot;
          row_base[5]  <= cursor_base;
          shift_count  <= top ? 3'd4 : 3'd5;
        end

        // row slots of the window, one row a cycle
        FETCH_SHIFT: begin
          for (int k = 0; k < 5; k++) begin
            row_slot[k] <= row_slot[k + 1];
            row_base[k] <= row_base[k + 1];
          end
          row_slot[5] <= step_slot;
          row_base[5] <= step_base;
          shift_count <= shift_count - 3'd1;
          if (shift_count == 3'd1) state <= FETCH_WAIT;
        end

        FETCH_WAIT: begin
          if (start_tile) begin
            state     <= FETCH_RUN;
            pair      <= '0;
            last_pair <= config_in.in_pairs == 10'd1;
            phase     <= f23;
            word_low  <= column_word;
            word_high <= column_word + quad_words;
            run_half  <= next_half;
            next_half <= ~next_half;
          end
        end

        FETCH_RUN: begin
          if (issue) begin
            if (!phase) begin
              phase     <= 1'b1;
              word_low  <= word_low + quad_words;
              word_high <= word_high + quad_words;
            end else if (!last_pair) begin
              phase     <= f23;
              pair      <= pair + 8'd1;
              last_pair <= 10'(pair) == config_in.in_pairs - 10'd2;
              word_low  <= column_word + {1'b0, 8'(pair + 8'd1) >> 4, 2'b00};
              word_high <= column_word + {1'b0, 8'(pair + 8'd1) >> 4, 2'b00} + quad_words;
            end else if (!last_tile) begin
              state        <= FETCH_WAIT;
              tile_column  <= tile_column + 10'd1;
              column_x     <= column_x + tile_step;
              column_valid <= span_valid(column_x + tile_step, width);
              column_word  <= column_word + ((f23 && !column_phase[1]) ? 11'd0 : quad_words);
              column_phase <= column_phase + {f23, 1'b0};
            end else if (!last_row) begin
              state        <= FETCH_SHIFT;
              shift_count  <= f23 ? 3'd2 : 3'd4;
              tile_column  <= '0;
              column_x     <= block_x;
              column_valid <= span_valid(block_x, width);
              column_word  <= block_word;
              column_phase <= (block == 10'd0 && left) ? 2'd3 : 2'd0;
              tile_row     <= tile_row + 10'd1;
              row_y        <= row_y + tile_step;
              row_valid    <= row_span(row_y + tile_step, height, f23);
              row_phase    <= row_phase + {f23, 1'b0};
              need_row     <= need_next;
              if (!fits) rows_released <= release_next;
            end else begin
              if (!fits) begin
                rows_released <= block_base + 32'(desc.height);
                block_base    <= block_base + 32'(desc.height);
                // the window already holds the next block's first rows; ring order continues
                if (end_in_window) begin
                  cursor_slot <= row_slot[end_row];
                  cursor_base <= row_base[end_row];
                end else begin
                  cursor_slot <= step_slot;
                  cursor_base <= step_base;
                end
              end
              if (!last_block) begin
                state      <= FETCH_BLOCK;
                block      <= block + 10'd1;
                block_x    <= block_x + block_columns;
                tiles_left <= tiles_left - config_in.block_tiles;
              end else if (!last_pass) begin
                state       <= FETCH_BLOCK;
                passes_left <= passes_left - 8'd1;
                block       <= '0;
                block_x     <= -$signed({13'd0, desc.pad[2]});
                tiles_left  <= config_in.tiles_x;
              end else begin
                state <= FETCH_IDLE;
              end
            end
          end
        end

        default: state <= FETCH_IDLE;
      endcase
    end
  end

  // read stage
  logic             p_valid, p_phase, p_half, p_last, p_pad;
  logic [7:0]       p_pair;
  logic [1:0]       p_row_phase, p_column_phase;
  logic [5:0]       p_row_valid, p_column_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid        <= 1'b0;
      p_phase        <= 1'b0;
      p_half         <= 1'b0;
      p_last         <= 1'b0;
      p_pad          <= 1'b0;
      p_pair         <= '0;
      p_row_phase    <= '0;
      p_column_phase <= '0;
      p_row_valid    <= '0;
      p_column_valid <= '0;
    end else begin
      p_valid <= issue && !layer_abort;
      if (issue) begin
        p_phase        <= phase;
        p_half         <= run_half;
        p_last         <= last_pair;
        p_pad          <= last_pair && desc.in_channels[0];
        p_pair         <= pair;
        p_row_phase    <= row_phase;
        p_column_phase <= column_phase;
        p_row_valid    <= row_valid;
        p_column_valid <= column_valid;
      end
    end
  end

  // data stage: bank outputs back to window positions
  // An F(2,3) read turns the window columns by two, so that its columns 2 and
  // 3 arrive where the second half of an F(4,3) window has columns 4 and 5.
  logic [5:0][3:0][3:0] p_select;
  logic [5:0][3:0]      p_mask;
  for (genvar row = 0; row < 6; row++) begin : g_select_row
    for (genvar column = 0; column < 4; column++) begin : g_select_column
      logic [1:0] row_field, column_field;
      logic       column_ok;
      assign row_field    = p_row_phase + 2'(row);
      assign column_field = p_column_phase + 2'(column) + {f23, 1'b0};
      assign column_ok    = f23     ? p_column_valid[(column + 2) % 4]
                          : p_phase ? (column < 2 && p_column_valid[4 + column % 2])
                                    : p_column_valid[column];
      assign p_select[row][column] = {row_field, 2'b00} + {2'b00, column_field} + p_pair[3:0];
      assign p_mask[row][column]   = p_row_valid[row] && column_ok;
    end
  end

  logic             r_valid, r_phase, r_half, r_last, r_pad;
  logic [7:0]       r_pair;
  logic [5:0][3:0][3:0] r_select;
  logic [5:0][3:0]  r_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid  <= 1'b0;
      r_phase  <= 1'b0;
      r_half   <= 1'b0;
      r_last   <= 1'b0;
      r_pad    <= 1'b0;
      r_pair   <= '0;
      r_select <= '0;
      r_mask   <= '0;
    end else begin
      r_valid <= p_valid && !layer_abort;
      if (p_valid) begin
        r_phase  <= p_phase;
        r_half   <= p_half;
        r_last   <= p_last;
        r_pad    <= p_pad;
        r_pair   <= p_pair;
        r_select <= p_select;
        r_mask   <= p_mask;
      end
    end
  end

  logic [5:0][3:0][15:0] gathered;
  for (genvar row = 0; row < 6; row++) begin : g_gather_row
    for (genvar column = 0; column < 4; column++) begin : g_gather_column
      logic [15:0] word;
      assign word = (row < 4) ? a_data[r_select[row][column]] : b_data[r_select[row][column]];
      assign gathered[row][column] = {(r_mask[row][column] && !r_pad) ? word[15:8] : 8'd0,
                                      r_mask[row][column] ? word[7:0] : 8'd0};
    end
  end

  // first half window held until its second half arrives
  logic [5:0][3:0][15:0] held;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= '0;
    else if (r_valid && !r_phase) held <= gathered;
  end

  // F(2,3) spreads its 4x4 window with the row and column order (0, 1, 2, 1, 2, 3)
  for (genvar row = 0; row < 6; row++) begin : g_window_row
    for (genvar column = 0; column < 6; column++) begin : g_window_column
      localparam int SPREAD_ROW    = (row < 3) ? row : row - 2;
      localparam int SPREAD_COLUMN = ((column < 3) ? column + 2 : column) % 4;
      logic [15:0] word;
      assign word = f23          ? gathered[SPREAD_ROW][SPREAD_COLUMN]
                  : (column < 4) ? held[row][column % 4] : gathered[row][column % 4];
      assign window_even[8 * (6 * row + column) +: 8] = word[7:0];
      assign window_odd[8 * (6 * row + column) +: 8]  = word[15:8];
    end
  end

  assign window_valid    = r_valid && r_phase && !layer_abort;
  assign window_odd_real = !r_pad;
  assign window_pair     = r_pair;
  assign window_half     = r_half;
  assign window_last     = r_last;

  // idle in the next cycle, for the idle flag that front_end registers
  assign fetch_idle_next = layer_abort || ((state == FETCH_IDLE) && !layer_start && !p_valid);

endmodule
