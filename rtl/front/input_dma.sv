module input_dma
  import npu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         layer_start,
  input  logic                         layer_abort,
  input  layer_config_t                config_in,
  output logic                         dma_idle_next,
  output logic                         memory_error,

  // bridge channel
  output logic                         request_valid,
  input  logic                         request_ready,
  output bridge_request_t              request,
  input  logic                         read_valid,
  input  logic [63:0]                  read_data,
  input  logic                         done_valid,
  input  logic                         done_error,
  input  logic                         link_clear,

  // row accounting with the fetch, counted over the layer
  input  logic [31:0]                  rows_released,
  output logic [31:0]                  rows_loaded_next,

  // bank writes for the next cycle
  output logic [BANK_COUNT-1:0]        write_enable,
  output logic [BANK_COUNT-1:0][10:0]  write_address,
  output logic [BANK_COUNT-1:0][15:0]  write_data
);

  localparam int BUFFER_LOG2  = 6;
  localparam int BUFFER_BEATS = 1 << BUFFER_LOG2;
  localparam int QUEUE_DEPTH  = 4;

  typedef struct packed {
    logic [10:0] slot_base;
    logic [1:0]  row_phase;
    logic [1:0]  first_pair;
    logic [13:0] pairs;
  } row_entry_t;

  typedef enum logic [2:0] {
    ISSUE_IDLE, ISSUE_BLOCK, ISSUE_MULTIPLY, ISSUE_PLACE, ISSUE_ROW, ISSUE_BURST
  } issue_state_t;

  descriptor_t desc;
  assign desc = config_in.desc;

  logic unused_config;
  assign unused_config = ^{config_in, desc};

  logic signed [13:0] block_width;
  logic [1:0]         left;
  assign block_width = desc.f23 ? 14'(config_in.block_tiles) <<< 1 : 14'(config_in.block_tiles) <<< 2;
  assign left        = {1'b0, desc.pad[2]};

  // request side
  issue_state_t       issue_state;
  logic [7:0]         passes_left;
  logic [9:0]         block;
  logic signed [13:0] block_x;
  logic [11:0]        row;
  logic [31:0]        row_global;
  logic [8:0]         slot;
  logic [10:0]        slot_base;
  logic [25:0]        row_address;
  logic [15:0]        row_bytes;
  logic [25:0]        burst_address;
  logic [15:0]        beats_left;
  logic [3:0]         multiply_count;
  logic [11:0]        multiply_first, multiply_width;
  logic [22:0]        multiplicand, product_first, product_width;

  // outstanding traffic
  logic [7:0]         beats_expected, beats_dropped;
  logic [7:0]         requests_open;
  logic [BUFFER_LOG2:0] buffer_count;
  logic [BUFFER_LOG2-1:0] buffer_write_pointer, buffer_read_pointer;

  // row queue between request and drain
  row_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]         queue_head, queue_tail;
  logic [2:0]         queue_count;
  row_entry_t         queue_front;
  assign queue_front = queue[queue_head];

  // block geometry
  logic signed [13:0] block_first, block_last, block_end;
  always_comb begin
    block_first = (block_x < 0) ? 14'sd0 : block_x;
    block_end   = block_x + block_width + 14'sd1;
    block_last  = (block_end > $signed({2'b00, desc.width}) - 14'sd1)
                ? $signed({2'b00, desc.width}) - 14'sd1 : block_end;
  end

  // burst sizing
  logic [5:0]  burst_beats;
  logic [7:0]  live_beats;
  logic        buffer_room;
  logic        accept;
  logic        row_allowed;
  logic [15:0] row_beats;
  logic [31:0] row_limit;

  // The last-burst flag and the row flags below are flops loaded on entry to
  // ISSUE_BURST, so the link's ready meets only flops in this module.
  logic row_done, last_row, last_block, last_pass, last_slot, last_burst;

  // link clear
  // A clear drops the requests in the link. No request is offered until the
  // bridge's flush is over, and the bursts still open then are written off as
  // ended in error. A channel that had a burst open at the clear offers no
  // more until the layer is aborted.
  logic request_offer;
  logic cleared, lost, written_off, traffic_open;

  assign traffic_open  = (beats_expected != 8'd0) || (requests_open != 8'd0);
  assign written_off   = cleared && !link_clear && !done_error;
  assign request_valid = request_offer && !cleared && !lost;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cleared <= 1'b0;
      lost    <= 1'b0;
    end else begin
      if (link_clear) cleared <= 1'b1;
      else if (written_off) cleared <= 1'b0;
      if (layer_start || layer_abort) lost <= 1'b0;
      else if (link_clear && traffic_open) lost <= 1'b1;
    end

  always_comb begin
    burst_beats = last_burst ? beats_left[5:0] : 6'd32;
    live_beats  = beats_expected - beats_dropped;
    buffer_room = ({1'b0, live_beats} + 9'(buffer_count) + 9'(burst_beats)) <= 9'(BUFFER_BEATS);
    accept      = request_valid & request_ready;
    row_limit   = rows_released + 32'(config_in.row_slots);
    row_allowed = (row_global < row_limit) && (queue_count != 3'(QUEUE_DEPTH));
    row_beats   = (16'(row_address[2:0]) + row_bytes + 16'd7) >> 3;
  end

  assign row_done = accept && last_burst;

  logic       queue_push, queue_pop;
  logic [2:0] queue_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state    <= ISSUE_IDLE;
      passes_left    <= '0;
      block          <= '0;
      block_x        <= '0;
      row            <= '0;
      row_global     <= '0;
      slot           <= '0;
      slot_base      <= '0;
      row_address    <= '0;
      row_bytes      <= '0;
      burst_address  <= '0;
      beats_left     <= '0;
      multiply_count <= '0;
      multiply_first <= '0;
      multiply_width <= '0;
      multiplicand   <= '0;
      product_first  <= '0;
      product_width  <= '0;
      request_offer  <= 1'b0;
      request        <= '0;
      last_row       <= 1'b0;
      last_block     <= 1'b0;
      last_pass      <= 1'b0;
      last_slot      <= 1'b0;
      last_burst     <= 1'b0;
    end else if (layer_abort) begin
      issue_state   <= ISSUE_IDLE;
      request_offer <= 1'b0;
    end else begin
      if (accept) request_offer <= 1'b0;

      case (issue_state)
        ISSUE_IDLE: begin
          if (layer_start && !desc.input_resident) begin
            issue_state <= ISSUE_BLOCK;
            passes_left <= config_in.input_fits ? 8'd1 : config_in.passes;
            block       <= '0;
            block_x     <= -$signed({12'd0, left});
            row_global  <= '0;
            slot        <= '0;
            slot_base   <= '0;
          end
        end

        // start column and width of the block in bytes, by shift and add
        ISSUE_BLOCK: begin
          issue_state    <= ISSUE_MULTIPLY;
          multiply_count <= 4'd11;
          multiply_first <= 12'(block_first);
          multiply_width <= 12'(block_last - block_first + 14'sd1);
          multiplicand   <= 23'(config_in.in_pixel_bytes);
          product_first  <= '0;
          product_width  <= '0;
        end

        ISSUE_MULTIPLY: begin
          if (multiply_first[0]) product_first <= product_first + multiplicand;
          if (multiply_width[0]) product_width <= product_width + multiplicand;
          multiply_first <= multiply_first >> 1;
          multiply_width <= multiply_width >> 1;
          multiplicand   <= multiplicand << 1;
          multiply_count <= multiply_count - 4'd1;
          if (multiply_count == 4'd0) issue_state <= ISSUE_PLACE;
        end

        ISSUE_PLACE: begin
          issue_state <= ISSUE_ROW;
          row         <= '0;
          row_address <= desc.in_base + 26'(product_first);
          row_bytes   <= 16'(product_width);
        end

        ISSUE_ROW: begin
          if (row_allowed) begin
            issue_state   <= ISSUE_BURST;
            burst_address <= {row_address[25:3], 3'b000};
            beats_left    <= row_beats;
            last_burst    <= row_beats <= 16'd32;
            last_row      <= row == desc.height - 12'd1;
            last_block    <= block == config_in.blocks - 10'd1;
            last_pass     <= passes_left == 8'd1;
            last_slot     <= slot == config_in.row_slots - 9'd1;
          end
        end

        ISSUE_BURST: begin
          if (!request_offer && buffer_room) begin
            request_offer   <= 1'b1;
            request.write   <= 1'b0;
            request.address <= burst_address;
            request.beats   <= 5'(burst_beats - 6'd1);
            request.bytes   <= {burst_beats, 3'b000};
          end
          if (accept) begin
            burst_address <= burst_address + {17'd0, burst_beats, 3'b000};
            beats_left    <= beats_left - 16'(burst_beats);
            last_burst    <= beats_left <= 16'd64;
          end
          if (row_done) begin
            row_address <= row_address + desc.in_pitch;
            row         <= row + 12'd1;
            row_global  <= row_global + 32'd1;
            if (last_slot) begin
              slot      <= '0;
              slot_base <= '0;
            end else begin
              slot      <= slot + 9'd1;
              slot_base <= slot_base + 11'(config_in.row_words);
            end
            if (!last_row) begin
              issue_state <= ISSUE_ROW;
            end else if (!last_block) begin
              issue_state <= ISSUE_BLOCK;
              block       <= block + 10'd1;
              block_x     <= block_x + block_width;
            end else if (!last_pass) begin
              issue_state <= ISSUE_BLOCK;
              passes_left <= passes_left - 8'd1;
              block       <= '0;
              block_x     <= -$signed({12'd0, left});
            end else begin
              issue_state <= ISSUE_IDLE;
            end
          end
        end

        default: issue_state <= ISSUE_IDLE;
      endcase
    end
  end

  assign queue_push = (issue_state == ISSUE_ROW) && row_allowed
                      && !layer_abort;

  // traffic accounting survives an abort so that late beats are dropped
  // sums with and without an accept side by side, the link's ready selects last
  logic [7:0] beats_expected_next, requests_open_next;
  logic [7:0] expected_held, expected_taken, open_held, open_taken;
  logic       traffic_idle_held, traffic_idle_taken, traffic_idle_next;
  logic       beat_kept;
  always_comb begin
    expected_held       = beats_expected - 8'(read_valid);
    expected_taken      = expected_held + 8'(burst_beats);
    open_held           = requests_open - 8'(done_valid && requests_open != 8'd0);
    open_taken          = open_held + 8'd1;
    traffic_idle_held   = (expected_held == 8'd0) && (open_held == 8'd0);
    traffic_idle_taken  = (expected_taken == 8'd0) && (open_taken == 8'd0);
    beats_expected_next = accept ? expected_taken : expected_held;
    requests_open_next  = accept ? open_taken : open_held;
    traffic_idle_next   = written_off || (accept ? traffic_idle_taken : traffic_idle_held);
    beat_kept           = read_valid && (beats_dropped == 8'd0) && !layer_abort;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_expected <= '0;
      beats_dropped  <= '0;
      requests_open  <= '0;
      memory_error   <= 1'b0;
    end else begin
      beats_expected <= beats_expected_next;
      requests_open  <= requests_open_next;
      memory_error   <= (done_valid & done_error) | (written_off & traffic_open);
      if (layer_abort)
        beats_dropped <= beats_expected_next;
      else if (read_valid && beats_dropped != 8'd0)
        beats_dropped <= beats_dropped - 8'd1;

      // the flush is over, so nothing open will return
      if (written_off) begin
        beats_expected <= '0;
        requests_open  <= '0;
        beats_dropped  <= '0;
      end
    end
  end

  // burst buffer
  logic                   beat_read;
  logic [63:0]            beat_data;
  logic [BUFFER_LOG2:0]   buffer_count_next;

  assign buffer_count_next = buffer_count + (BUFFER_LOG2+1)'(beat_kept) - (BUFFER_LOG2+1)'(beat_read);

  sram_two_port #(.WIDTH(64), .DEPTH_LOG2(BUFFER_LOG2)) burst_buffer (
    .clk,
    .write_enable  (beat_kept),
    .write_address (buffer_write_pointer),
    .write_data    (read_data),
    .read_enable   (beat_read),
    .read_address  (buffer_read_pointer),
    .read_data     (beat_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count         <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
    end else if (layer_abort) begin
      buffer_count         <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
    end else begin
      buffer_count <= buffer_count_next;
      if (beat_kept) buffer_write_pointer <= buffer_write_pointer + 1'b1;
      if (beat_read) buffer_read_pointer  <= buffer_read_pointer + 1'b1;
    end
  end

  // pair stream position of the next beat
  logic [10:0] quad_words;
  assign quad_words = {4'd0, config_in.pair_words, 2'b00};

  function automatic logic [10:0] advance_pair(input logic [7:0] pair, input logic [2:0] step,
                                               input logic [9:0] pairs);
    logic [8:0] total;
    logic [2:0] columns;
    logic [7:0] next_pair;
    total = 9'(pair) + 9'(step);
    if (pairs == 10'd1) begin
      columns   = step;
      next_pair = '0;
    end else if (pairs == 10'd2) begin
      columns   = total[3:1];
      next_pair = {7'd0, total[0]};
    end else if (pairs == 10'd3) begin
      columns   = (total >= 9'd6) ? 3'd2 : (total >= 9'd3) ? 3'd1 : 3'd0;
      next_pair = 8'(total - {5'd0, columns, 1'b0} - {6'd0, columns});
    end else begin
      columns   = (total >= 9'(pairs)) ? 3'd1 : 3'd0;
      next_pair = 8'(columns[0] ? total - 9'(pairs) : total);
    end
    return {columns, next_pair};
  endfunction

  logic        stream_loaded;
  logic [1:0]  stream_row_phase, stream_first, stream_column;
  logic [13:0] stream_pairs_left;
  logic [7:0]  stream_pair;
  logic [10:0] stream_pixel, stream_pixel_next;

  // beat positions, one stage ahead of the beat
  logic             x_valid, x_row_end;
  logic [3:0]       x_lane_valid;
  logic [3:0][2:0]  x_lane_column;
  logic [3:0][7:0]  x_lane_pair;
  logic [1:0]       x_row_phase;
  logic [10:0]      x_pixel, x_pixel_next;

  logic [2:0]       consumed;
  logic             row_end;
  logic [3:0]       lane_valid;
  logic [3:0][2:0]  lane_column;
  logic [3:0][7:0]  lane_pair;
  logic [1:0]       next_column;
  logic             next_carry;
  logic [7:0]       next_pair;

  always_comb begin
    consumed = 3'd4 - 3'(stream_first);
    row_end  = stream_pairs_left <= 14'(consumed);
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0]  offset;
      logic [10:0] step;
      offset            = 3'(lane) - 3'(stream_first);
      step              = advance_pair(stream_pair, offset, config_in.in_pairs);
      lane_valid[lane]  = (2'(lane) >= stream_first) && (14'(offset) < stream_pairs_left);
      lane_column[lane] = 3'(stream_column) + step[10:8];
      lane_pair[lane]   = step[7:0];
    end
    begin
      logic [10:0] step;
      logic [2:0]  column;
      step        = advance_pair(stream_pair, consumed, config_in.in_pairs);
      column      = 3'(stream_column) + step[10:8];
      next_column = column[1:0];
      next_carry  = column[2];
      next_pair   = step[7:0];
    end
  end

  // current beat and its bank writes; beat_clear says it ends this cycle
  logic [3:0]       beat_pending, beat_write, beat_left;
  logic [3:0][3:0]  beat_bank;
  logic [3:0][10:0] beat_address;
  logic [5:0]       beat_same, move_same;
  logic             beat_row_end, beat_clear, clear_next, move_clear;
  logic             x_moving, x_filling, row_loading;

  // lane pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [3:0] first_of_bank(input logic [3:0] pending, input logic [5:0] same);
    logic [3:0] first;
    first[0] = pending[0];
    first[1] = pending[1] & ~(pending[0] & same[0]);
    first[2] = pending[2] & ~(pending[0] & same[1]) & ~(pending[1] & same[3]);
    first[3] = pending[3] & ~(pending[0] & same[2]) & ~(pending[1] & same[4]) & ~(pending[2] & same[5]);
    return first;
  endfunction

  always_comb begin
    beat_write  = first_of_bank(beat_pending, beat_same);
    beat_left   = beat_pending & ~beat_write;
    clear_next  = first_of_bank(beat_left, beat_same) == beat_left;
    x_moving    = x_valid && beat_clear && !layer_abort;
    x_filling   = stream_loaded && (buffer_count > (BUFFER_LOG2+1)'(x_valid))
                  && (!x_valid || x_moving) && !layer_abort;
    row_loading = !stream_loaded && (queue_count != 3'd0) && !layer_abort;
    beat_read   = x_moving;
  end

  assign queue_pop        = row_loading;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  logic [3:0][3:0]  move_bank;
  logic [3:0][10:0] move_address;
  for (genvar lane = 0; lane < 4; lane++) begin : g_move
    assign move_address[lane] = ((x_lane_column[lane][2] ? x_pixel_next : x_pixel)
                                 + {5'd0, x_lane_pair[lane][7:4], 2'b00})
                                | {9'd0, x_lane_column[lane][1:0]};
    assign move_bank[lane]    = {x_row_phase, 2'b00} + {2'b00, x_lane_column[lane][1:0]}
                                + x_lane_pair[lane][3:0];
  end

  always_comb begin
    move_same  = {move_bank[2] == move_bank[3], move_bank[1] == move_bank[3],
                  move_bank[1] == move_bank[2], move_bank[0] == move_bank[3],
                  move_bank[0] == move_bank[2], move_bank[0] == move_bank[1]};
    move_clear = first_of_bank(x_lane_valid, move_same) == x_lane_valid;
  end

  logic [3:0]       claim_valid;
  logic [3:0][3:0]  claim_bank;

  // The bank write mask is decoded as the claims load, so the fetch's
  // conflict check reads it from flops.
  logic [BANK_COUNT-1:0] claim_mask, claim_mask_next;

  always_comb begin
    claim_mask_next = '0;
    for (int lane = 0; lane < 4; lane++)
      if (beat_write[lane]) claim_mask_next[beat_bank[lane]] = 1'b1;
  end

  logic [3:0][10:0] claim_address;
  logic [3:0][15:0] claim_data;
  logic             claim_row_end;
  logic [31:0]      rows_loaded;

  // loaded rows, also given to the fetch as the count of the next cycle
  always_comb begin
    rows_loaded_next = rows_loaded;
    if (layer_start && !layer_abort)
      rows_loaded_next = desc.input_resident ? 32'(desc.height) : 32'd0;
    else if (claim_row_end && !layer_abort)
      rows_loaded_next = rows_loaded + 32'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_loaded     <= 1'b0;
      stream_row_phase  <= '0;
      stream_first      <= '0;
      stream_column     <= '0;
      stream_pairs_left <= '0;
      stream_pair       <= '0;
      stream_pixel      <= '0;
      stream_pixel_next <= '0;
      x_valid           <= 1'b0;
      x_row_end         <= 1'b0;
      x_lane_valid      <= '0;
      x_lane_column     <= '0;
      x_lane_pair       <= '0;
      x_row_phase       <= '0;
      x_pixel           <= '0;
      x_pixel_next      <= '0;
      beat_pending      <= '0;
      beat_bank         <= '0;
      beat_address      <= '0;
      beat_row_end      <= 1'b0;
      beat_same         <= '0;
      beat_clear        <= 1'b1;
      claim_valid       <= '0;
      claim_bank        <= '0;
      claim_mask        <= '0;
      claim_address     <= '0;
      claim_data        <= '0;
      claim_row_end     <= 1'b0;
      queue             <= '0;
      queue_head        <= '0;
      queue_tail        <= '0;
      queue_count       <= '0;
      rows_loaded       <= '0;
    end else if (layer_abort) begin
      stream_loaded <= 1'b0;
      x_valid       <= 1'b0;
      beat_pending  <= '0;
      beat_clear    <= 1'b1;
      claim_valid   <= '0;
      claim_mask    <= '0;
      claim_row_end <= 1'b0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
    end else begin
      if (row_loading) begin
        stream_loaded     <= 1'b1;
        stream_row_phase  <= queue_front.row_phase;
        stream_first      <= queue_front.first_pair;
        stream_column     <= '0;
        stream_pairs_left <= queue_front.pairs;
        stream_pair       <= '0;
        stream_pixel      <= queue_front.slot_base;
        stream_pixel_next <= queue_front.slot_base + quad_words;
      end else if (x_filling) begin
        stream_loaded     <= !row_end;
        stream_first      <= '0;
        stream_column     <= next_column;
        stream_pairs_left <= stream_pairs_left - 14'(consumed);
        stream_pair       <= next_pair;
        stream_pixel      <= next_carry ? stream_pixel_next : stream_pixel;
        stream_pixel_next <= (next_carry ? stream_pixel_next : stream_pixel) + quad_words;
      end

      if (x_filling) begin
        x_valid       <= 1'b1;
        x_row_end     <= row_end;
        x_lane_valid  <= lane_valid;
        x_lane_column <= lane_column;
        x_lane_pair   <= lane_pair;
        x_row_phase   <= stream_row_phase;
        x_pixel       <= stream_pixel;
        x_pixel_next  <= stream_pixel_next;
      end else if (x_moving) begin
        x_valid <= 1'b0;
      end

      if (x_moving) begin
        beat_pending <= x_lane_valid;
        beat_bank    <= move_bank;
        beat_address <= move_address;
        beat_row_end <= x_row_end;
        beat_same    <= move_same;
        beat_clear   <= move_clear;
      end else begin
        beat_pending <= beat_left;
        beat_clear   <= clear_next;
      end

      claim_valid   <= beat_write;
      claim_bank    <= beat_bank;
      claim_mask    <= claim_mask_next;
      claim_address <= beat_address;
      claim_data    <= beat_data;
      claim_row_end <= beat_row_end && (beat_pending != 4'd0) && beat_clear;

      if (queue_push) begin
        queue[queue_tail] <= {slot_base, row[1:0], row_address[2:1], 14'(row_bytes >> 1)};
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count_next;

      rows_loaded <= rows_loaded_next;
    end
  end

  // bank writes, at most one pair per bank
  always_comb begin
    write_enable  = claim_mask;
    write_address = '0;
    write_data    = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (claim_valid[lane] && claim_bank[lane] == 4'(bank)) begin
          write_address[bank] = write_address[bank] | claim_address[lane];
          write_data[bank]    = write_data[bank] | claim_data[lane];
        end
      end
    end
  end

  // idle in the next cycle, for the idle flag that front_end registers
  logic issue_idle_next, request_idle_next, stream_idle_next;

  always_comb begin
    issue_idle_next   = (issue_state == ISSUE_IDLE && !(layer_start && !desc.input_resident))
                        || (issue_state == ISSUE_BURST && row_done && last_row && last_block && last_pass);
    request_idle_next = !(request_offer && !accept)
                        && !(issue_state == ISSUE_BURST && !request_offer && buffer_room);
    stream_idle_next  = (buffer_count_next == '0) && (queue_count_next == 3'd0) && (beat_write == 4'd0)
                        && ((x_moving ? x_lane_valid : beat_left) == 4'd0)
                        && !x_filling && (x_moving || !x_valid)
                        && !row_loading && (x_filling ? row_end : !stream_loaded);
  end

  // an abort empties everything but the traffic still owed by the bridge
  assign dma_idle_next = traffic_idle_next
                         && (layer_abort || (issue_idle_next && request_idle_next && stream_idle_next));

endmodule
