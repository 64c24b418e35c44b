module layer_sequencer
  import npu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // commands, one-cycle pulses already qualified by the register phase
  input  logic          start_request,
  input  logic          abort_request,
  input  descriptor_t   shadow,

  output logic          layer_start,
  output logic          layer_abort,
  output layer_config_t config_out,
  input  logic          layer_done,
  input  logic          front_idle,
  input  logic          memory_error,
  input  logic          output_issued,
  input  logic          output_completed,

  // status
  output logic          checking,
  output logic          launching,
  output logic          running,
  output logic          status_done,
  output logic          status_error,
  output logic [7:0]    status_code,
  output logic          input_held,
  output logic          weights_held,

  // trace events, one-cycle pulses
  output logic          event_end,
  output logic [7:0]    event_end_code,
  output logic          event_error,
  output logic [7:0]    event_error_code,
  output logic          event_refused,
  output logic [7:0]    event_refused_code
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_GROUPS,
    STEP_SLOTS,
    STEP_ROW_WORDS,
    STEP_ROW_SLOTS,
    STEP_BLOCKS,
    STEP_PASSES,
    STEP_CHECK,
    STEP_DECIDE
  } step_t;

  step_t       step;
  descriptor_t work;
  logic [7:0]  result;

  // shape of the work descriptor
  logic        top, bottom, left, right;
  logic [13:0] out_height, out_width;
  logic [9:0]  tiles_x, tiles_y;
  logic        single_block;
  logic [11:0] block_input_width;
  logic [10:0] block_input_quads;
  logic [9:0]  in_pairs;
  logic [5:0]  pair_words;

  assign {right, left, bottom, top} = work.pad;
  assign out_height = 14'(work.height) + 14'(top) + 14'(bottom) - 14'd2;
  assign out_width  = 14'(work.width) + 14'(left) + 14'(right) - 14'd2;

  // tiles of 4 output pixels a side, or of 2 in F(2,3)
  always_comb begin
    if (work.f23) begin
      tiles_x = 10'((out_width + 14'd1) >> 1);
      tiles_y = 10'((out_height + 14'd1) >> 1);
    end else begin
      tiles_x = 10'((out_width + 14'd3) >> 2);
      tiles_y = 10'((out_height + 14'd3) >> 2);
    end
  end

  assign single_block = work.block_width == 12'd0 || 14'(work.block_width) >= out_width;
  assign in_pairs   = 10'((11'(work.in_channels) + 11'd1) >> 1);
  assign pair_words = 6'((11'(in_pairs) + 11'd15) >> 4);

  always_comb begin
    block_input_width = work.width;
    if (!single_block && 13'(work.block_width) + 13'd2 < 13'(work.width))
      block_input_width = work.block_width + 12'd2;
  end

  assign block_input_quads = 11'((13'(block_input_width) + 13'd3) >> 2);

  // derived values
  logic [8:0]  groups;
  logic [6:0]  slots;
  logic [17:0] row_words;
  logic [8:0]  row_slots;
  logic [10:0] blocks;
  logic [7:0]  passes;
  logic [2:0]  multiply_bit;

  // shared divider
  logic        divide_start, divide_done;
  logic [12:0] dividend, quotient;
  logic [11:0] divisor;

  control_divider divider (
    .clk, .rst_n,
    .start (divide_start), .dividend, .divisor,
    .done (divide_done), .quotient
  );

  always_comb begin
    dividend = '0;
    divisor  = '0;
    case (step)
      STEP_GROUPS: begin
        dividend = 13'(work.out_channels) + (work.f23 ? 13'd5 : 13'd2);
        divisor  = work.f23 ? 12'd6 : 12'd3;
      end
      STEP_SLOTS: begin
        dividend = 13'd512;
        divisor  = 12'(work.in_channels);
      end
      STEP_ROW_SLOTS: begin
        dividend = 13'd2048;
        divisor  = row_words[11:0];
      end
      STEP_BLOCKS: begin
        dividend = 13'(out_width) + 13'(work.block_width) - 13'd1;
        divisor  = work.block_width;
      end
      STEP_PASSES: begin
        dividend = 13'(groups) + 13'(work.groups_per_pass) - 13'd1;
        divisor  = 12'(work.groups_per_pass);
      end
      default: ;
    endcase
  end

  // start checks in table order
  logic       input_mismatch, weights_mismatch;
  logic [7:0] check_code;

  typedef struct packed {
    logic [ADDRESS_BITS-1:0] in_base;
    logic [ADDRESS_BITS-1:0] in_pitch;
    logic [11:0]             width;
    logic [11:0]             height;
    logic [9:0]              in_channels;
  } input_record_t;

  typedef struct packed {
    logic [ADDRESS_BITS-1:0] weight_base;
    logic [ADDRESS_BITS-1:0] param_base;
    logic [9:0]              in_channels;
    logic [9:0]              out_channels;
    logic                    f23;
  } weights_record_t;

  input_record_t   input_record, input_key, input_record_end;
  weights_record_t weights_record, weights_key, weights_record_end;
  logic            input_held_end, weights_held_end;
  logic            input_matches, weights_matches;
  logic            input_fits;
  logic [11:0]     size_limit;
  logic [8:0]      strip_rows;

  assign input_key   = {work.in_base, work.in_pitch, work.width, work.height, work.in_channels};
  assign weights_key = {work.weight_base, work.param_base, work.in_channels, work.out_channels,
                        work.f23};
  assign input_fits  = blocks == 11'd1 && {5'd0, work.height} <= 17'(row_slots);

  assign input_mismatch   = work.input_resident && !(input_matches && input_fits);
  assign weights_mismatch = work.weights_resident && !weights_matches;

  // The F(2,3) limit keeps ceil(OW / 2) and ceil(OH / 2) within the 10-bit
  // tile counts of the configuration.
  assign size_limit = work.f23 ? 12'd2046 : 12'd4092;
  assign strip_rows = work.f23 ? 9'd4 : 9'd6;

  always_comb begin
    if (work.width == '0 || work.height == '0 || work.in_channels == '0 || work.out_channels == '0
        || work.width > size_limit || work.height > size_limit)
      check_code = ERROR_SIZE;
    else if (work.in_channels > 10'd512 || work.out_channels > 10'd512)
      check_code = ERROR_CHANNELS;
    else if (work.groups_per_pass == '0 || work.groups_per_pass > slots)
      check_code = ERROR_GROUPS;
    else if ($signed(out_height) < 14'sd1 || $signed(out_width) < 14'sd1)
      check_code = ERROR_OUTPUT_EMPTY;
    else if (work.block_width[1:0] != 2'd0)
      check_code = ERROR_BLOCK;
    else if (row_slots < strip_rows)
      check_code = ERROR_STRIP;
    else if (|{work.in_base[2:0], work.in_pitch[2:0], work.out_base[2:0],
               work.weight_base[2:0], work.param_base[2:0]})
      check_code = ERROR_ALIGNMENT;
    else if (input_mismatch || weights_mismatch)
      check_code = ERROR_RESIDENCY;
    else
      check_code = ERROR_NONE;
  end

  // derivation steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step         <= STEP_IDLE;
      work         <= '0;
      groups       <= '0;
      slots        <= '0;
      row_words    <= '0;
      row_slots    <= '0;
      blocks       <= '0;
      passes       <= '0;
      multiply_bit <= '0;
      divide_start <= 1'b0;
      result       <= ERROR_NONE;
    end else begin
      divide_start <= 1'b0;
      case (step)
        STEP_IDLE:
          if (start_request) begin
            work         <= shadow;
            step         <= STEP_GROUPS;
            divide_start <= 1'b1;
          end

        STEP_GROUPS:
          if (divide_done) begin
            groups       <= quotient[8:0];
            step         <= STEP_SLOTS;
            divide_start <= 1'b1;
          end

        STEP_SLOTS:
          if (divide_done) begin
            slots        <= quotient > 13'd64 ? 7'd64 : quotient[6:0];
            row_words    <= '0;
            multiply_bit <= '0;
            step         <= STEP_ROW_WORDS;
          end

        // row_words = 4 ceil(WB / 4) Q, by shift and add over the bits of Q
        STEP_ROW_WORDS: begin
          if (pair_words[multiply_bit])
            row_words <= row_words + (18'(block_input_quads) << (multiply_bit + 3'd2));
          multiply_bit <= multiply_bit + 3'd1;
          if (multiply_bit == 3'd5) begin
            step         <= STEP_ROW_SLOTS;
            divide_start <= 1'b1;
          end
        end

        STEP_ROW_SLOTS:
          if (divide_done) begin
            if (row_words > 18'd2048)
              row_slots <= '0;
            else
              row_slots <= quotient > 13'd256 ? 9'd256 : quotient[8:0];
            step         <= STEP_BLOCKS;
            divide_start <= 1'b1;
          end

        STEP_BLOCKS:
          if (divide_done) begin
            blocks       <= single_block ? 11'd1 : quotient[10:0];
            step         <= STEP_PASSES;
            divide_start <= 1'b1;
          end

        STEP_PASSES:
          if (divide_done) begin
            passes <= quotient[7:0];
            step   <= STEP_CHECK;
          end

        // The code is registered to keep the checks off the launch fan-out.
        // BUSY is judged from running in the decide cycle.
        STEP_CHECK: begin
          result <= check_code;
          step   <= STEP_DECIDE;
        end

        default:
          step <= STEP_IDLE;
      endcase
    end

  assign checking = step != STEP_IDLE;

  // outcome of a start
  logic       deciding, launch, refused;
  logic [7:0] refusal_code;

  assign deciding     = step == STEP_DECIDE;
  assign launch       = deciding && result == ERROR_NONE && !running;
  assign refused      = deciding && (result != ERROR_NONE || running);
  assign refusal_code = result != ERROR_NONE ? result : ERROR_BUSY;
  assign launching    = launch;

  // layer run
  logic       done_seen, layer_end;
  logic [7:0] error_pending, error_now_code, end_code;
  logic       error_now;
  logic [7:0] bursts_open, bursts_open_next;

  // An output burst can wait in boundary registers and buffers, where neither
  // the output DMA's done nor the bridge shows it. A layer therefore also
  // waits until every burst the output DMA issued has completed at the bridge.
  // A layer ended by an abort or an error does not, because a link clear can
  // drop a burst that never completes, and the DMA's done then already waits
  // for every burst that was not dropped.
  assign bursts_open_next = bursts_open + 8'(output_issued) - 8'(output_completed);

  assign error_now      = running && (memory_error || abort_request);
  assign error_now_code = memory_error ? ERROR_MEMORY : ERROR_ABORTED;
  assign layer_end      = running && (done_seen || layer_done) && front_idle
                          && (bursts_open_next == '0 || error_pending != ERROR_NONE);

  always_comb begin
    end_code = error_pending;
    if (end_code == ERROR_NONE && error_now)
      end_code = error_now_code;
  end

  layer_config_t next_config;

  always_comb begin
    next_config.desc            = work;
    next_config.in_pairs        = in_pairs;
    next_config.in_pixel_bytes  = 11'(work.in_channels) + 11'(work.in_channels[0]);
    next_config.out_pixel_bytes = 11'(work.out_channels) + 11'(work.out_channels[0]);
    next_config.out_width       = out_width[11:0];
    next_config.out_height      = out_height[11:0];
    next_config.tiles_x         = tiles_x;
    next_config.tiles_y         = tiles_y;
    next_config.block_tiles     = single_block ? tiles_x
                                : work.f23 ? work.block_width[10:1] : work.block_width[11:2];
    next_config.blocks          = blocks[9:0];
    next_config.groups          = groups[7:0];
    next_config.passes          = passes;
    next_config.slots           = slots;
    next_config.pair_words      = pair_words[4:0];
    next_config.row_words       = row_words[11:0];
    next_config.row_slots       = row_slots;
    next_config.input_fits      = input_fits;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running       <= 1'b0;
      done_seen     <= 1'b0;
      error_pending <= ERROR_NONE;
      bursts_open   <= '0;
      layer_start   <= 1'b0;
      layer_abort   <= 1'b0;
      config_out    <= '0;
    end else begin
      layer_start <= 1'b0;
      layer_abort <= 1'b0;
      bursts_open <= bursts_open_next;

      if (launch) begin
        running       <= 1'b1;
        done_seen     <= 1'b0;
        error_pending <= ERROR_NONE;
        bursts_open   <= '0;
        layer_start   <= 1'b1;
        config_out    <= next_config;
      end

      if (running) begin
        if (layer_done)
          done_seen <= 1'b1;
        if (error_now && error_pending == ERROR_NONE) begin
          error_pending <= error_now_code;
          layer_abort   <= !layer_end;
        end
        if (layer_end)
          running <= 1'b0;
      end
    end

  // record left by a layer that ends with code 0
  assign input_held_end     = config_out.input_fits;
  assign weights_held_end   = config_out.groups <= 8'(config_out.slots);
  assign input_record_end   = {config_out.desc.in_base, config_out.desc.in_pitch,
                               config_out.desc.width, config_out.desc.height,
                               config_out.desc.in_channels};
  assign weights_record_end = {config_out.desc.weight_base, config_out.desc.param_base,
                               config_out.desc.in_channels, config_out.desc.out_channels,
                               config_out.desc.f23};

  // A layer that ends in the check cycle changes the record after the check,
  // so the check reads the record as it stands in the decide cycle. The two
  // compares keep layer_end off the compare trees.
  always_comb begin
    input_matches   = input_held && input_record == input_key;
    weights_matches = weights_held && weights_record == weights_key;
    if (error_now || abort_request) begin
      input_matches   = 1'b0;
      weights_matches = 1'b0;
    end
    if (layer_end) begin
      input_matches   = end_code == ERROR_NONE && input_held_end && input_record_end == input_key;
      weights_matches = end_code == ERROR_NONE && weights_held_end && weights_record_end == weights_key;
    end
  end

  // status and residency record
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status_done    <= 1'b0;
      status_error   <= 1'b0;
      status_code    <= ERROR_NONE;
      input_held     <= 1'b0;
      weights_held   <= 1'b0;
      input_record   <= '0;
      weights_record <= '0;
    end else begin
      if ((start_request && step == STEP_IDLE) || launch) begin
        status_done  <= 1'b0;
        status_error <= 1'b0;
        status_code  <= ERROR_NONE;
      end

      // A refusal reports done at once, but a start refused because a layer
      // runs must not, since done then still means the running layer's output
      // is in memory.
      if (refused) begin
        if (refusal_code != ERROR_BUSY)
          status_done <= 1'b1;
        status_error <= 1'b1;
        status_code  <= refusal_code;
      end

      if (refused || error_now || abort_request) begin
        input_held   <= 1'b0;
        weights_held <= 1'b0;
      end

      // A layer that ends in the decide cycle acts after the refusal, as it
      // would one cycle later, so its result and record stand.
      if (layer_end) begin
        status_done  <= 1'b1;
        status_error <= end_code != ERROR_NONE;
        status_code  <= end_code;
        input_held   <= end_code == ERROR_NONE && input_held_end;
        weights_held <= end_code == ERROR_NONE && weights_held_end;
        if (end_code == ERROR_NONE) begin
          input_record   <= input_record_end;
          weights_record <= weights_record_end;
        end
      end
    end

  // trace events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_end          <= 1'b0;
      event_end_code     <= '0;
      event_error        <= 1'b0;
      event_error_code   <= '0;
      event_refused      <= 1'b0;
      event_refused_code <= '0;
    end else begin
      event_end          <= layer_end;
      event_end_code     <= end_code;
      event_error        <= error_now && error_pending == ERROR_NONE;
      event_error_code   <= error_now_code;
      event_refused      <= refused;
      event_refused_code <= refusal_code;
    end

endmodule
