module output_dma
  import npu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        layer_start,
  input  logic                        layer_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  layer_config_t               config_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        weight_idle,
  output logic                        layer_done,

  // tile handshake with the output units
  input  logic [LANE_COUNT-1:0][1:0]  unit_tiles,
  output logic [1:0]                  tiles_written,

  // output bank read ports
  output logic                        bank_read_enable,
  output logic [10:0]                 bank_read_address,
  input  logic [LANE_COUNT-1:0][7:0]  bank_read_data,

  // bridge channel 2
  output logic                        request_valid,
  input  logic                        request_ready,
  output bridge_request_t             request,
  output logic                        write_valid,
  input  logic                        write_ready,
  output logic [63:0]                 write_data,
  output logic [7:0]                  write_mask,
  input  logic                        done_valid,
  input  logic                        done_error,
  input  logic                        link_clear,
  output logic                        bursts_lost
);

  typedef enum logic [2:0] {IDLE, WAIT_TILE, PIXEL, REQUEST, READ, DRAIN, FLUSH, FINISH} state_t;

  localparam int DEPTH = 4;

  state_t                  state;
  logic                    aborting;
  logic [7:0]              pass_first_group;
  logic [6:0]              pass_groups;
  logic [8:0]              run_bytes;
  logic [ADDRESS_BITS-1:0] pass_base, tile_row_address, tile_column_offset, block_offset;
  logic [ADDRESS_BITS-1:0] row_address, pixel_address, column_step, row_step;
  logic [1:0]              pixel_row, pixel_column;
  logic [5:0]              group_index;
  logic                    read_half;

  logic [9:0]  tile_x, tile_y;
  logic        last_column, last_row, last_block, last_pass;
  logic        tile_ready, pixel_inside, step_pixel, advance_tile, last_pixel_column, last_pixel_row;
  logic [11:0] pixel_y, pixel_x;
  logic [7:0]  next_pass_first, groups_left;
  logic [9:0]  channels_next, pass_channels, group_channels, first_run;
  logic [3:0]  element;

  logic [71:0] fifo [DEPTH];
  logic [1:0]  fifo_head, fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_room, push, pop;
  logic [71:0] push_beat;
  logic [9:0]  beats_owed, beats_owed_next;
  logic        beats_owing;
  logic [9:0]  outstanding;
  logic        read_pending, read_pending_half;
  logic [2:0]  read_bytes;

  logic [103:0] pack_data, placed_data;
  logic [12:0]  pack_mask, placed_mask;
  logic [3:0]   pack_fill;
  logic [4:0]   placed_fill;

  tile_walker walker (
    .clk, .rst_n,
    .restart     (layer_start),
    .advance     (advance_tile),
    .tiles_x     (config_in.tiles_x),
    .tiles_y     (config_in.tiles_y),
    .block_tiles (config_in.block_tiles),
    .tile_x, .tile_y, .last_column, .last_row, .last_block
  );

  // pass geometry, three channels a group in F(4,3) and six in F(2,3)
  // The channels after the current pass are counted down pass by pass, so a
  // pass change starts from flops.
  assign next_pass_first = pass_first_group + 8'(pass_groups);
  assign last_pass       = (next_pass_first == config_in.groups);
  assign groups_left     = config_in.groups - next_pass_first;
  assign group_channels  = (10'({group_index, 1'b0}) + 10'(group_index)) << config_in.desc.f23;
  assign first_run       = (10'({config_in.desc.groups_per_pass, 1'b0}) + 10'(config_in.desc.groups_per_pass)) <<
                           config_in.desc.f23;

  // every unit has finished the tile
  always_comb begin
    tile_ready = 1'b1;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (unit_tiles[l] == tiles_written) tile_ready = 1'b0;
    end
  end

  assign pixel_inside = (pixel_y < config_in.out_height) && (pixel_x < config_in.out_width);
  assign fifo_room    = (fifo_count != 3'(DEPTH));
  assign step_pixel   = (state == PIXEL && !pixel_inside) ||
                        (state == FLUSH && (pack_fill == '0 || fifo_room));
  assign last_pixel_column = (pixel_column == (config_in.desc.f23 ? 2'd1 : 2'd3));
  assign last_pixel_row    = (pixel_row == (config_in.desc.f23 ? 2'd1 : 2'd3));
  assign advance_tile = step_pixel && last_pixel_row && last_pixel_column;

  // one request per pixel run
  // The offer and its beat count are flops loaded as the state enters REQUEST,
  // so the link's leaving register is loaded from flops. The pixel address
  // and run length do not move while the request waits.
  logic [ADDRESS_BITS-1:0] request_address;
  logic [4:0]              request_beats;
  logic [8:0]              request_bytes;
  logic                    request_split;
  logic                    request_offer;
  logic                    accept;

  // link clear
  // A clear drops the requests and beats in the links, so the owed beats go
  // too, and no request is offered until the bridge's flush is over. The
  // bursts still open then are written off as ended in error. A channel that
  // had a burst open at the clear offers no more until the layer is aborted,
  // because its queued beats may belong to the pixel whose request was dropped.
  logic cleared, lost, written_off;

  assign written_off   = cleared && !link_clear && !done_error;
  assign bursts_lost   = written_off && outstanding != '0;
  assign request_valid = request_offer && !cleared && !lost;
  assign accept        = request_valid && request_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cleared <= 1'b0;
      lost    <= 1'b0;
    end else begin
      if (link_clear) cleared <= 1'b1;
      else if (written_off) cleared <= 1'b0;
      if (layer_start || layer_abort) lost <= 1'b0;
      else if (link_clear && outstanding != '0) lost <= 1'b1;
    end

  logic [9:0]              run_end;
  logic                    run_long;

  // An F(2,3) run can pass 32 beats. It is then written as a burst of 32
  // beats and a burst of the rest. The reads start once the link accepts the
  // first request and the second one waits beside them, because the bridge
  // takes no request while a granted write waits for its beats.
  assign run_end  = 10'(pixel_address[2:0]) + 10'(run_bytes) - 10'd1;
  assign run_long = (run_end[9:8] != 2'd0);

  assign request.write   = 1'b1;
  assign request.address = request_address;
  assign request.beats   = request_beats;
  assign request.bytes   = request_bytes;

  // an F(2,3) group is read as half 0 and then half 1 of its three lanes
  assign element = config_in.desc.f23 ? {1'b0, read_half, pixel_row[0], pixel_column[0]} :
                                         {pixel_row, pixel_column};

  assign bank_read_enable  = (state == READ) && (fifo_count + 3'(read_pending) < 3'(DEPTH));
  assign bank_read_address = {tiles_written[0], group_index, element};

  // byte packer, up to three channel bytes per cycle
  // In F(2,3) lane n holds channels 2n and 2n + 1 of the group, so a half
  // places every second byte and the fill moves on after half 1.
  always_comb begin
    placed_data = pack_data;
    placed_mask = pack_mask;
    for (int position = 0; position < 13; position++) begin
      for (int n = 0; n < 3; n++) begin
        if (config_in.desc.f23 ? (32'(2*n) + 32'(read_pending_half) < 32'(read_bytes) &&
                                  32'(pack_fill) + 2*n + 32'(read_pending_half) == position)
                               : (3'(n) < read_bytes && 32'(pack_fill) + n == position)) begin
          placed_data[8*position +: 8] = bank_read_data[n];
          placed_mask[position] = 1'b1;
        end
      end
    end
    placed_fill = 5'(pack_fill) + ((config_in.desc.f23 && !read_pending_half) ? 5'd0 : 5'(read_bytes));
  end

  always_comb begin
    push      = 1'b0;
    push_beat = {placed_mask[7:0], placed_data[63:0]};
    if (read_pending && placed_fill >= 5'd8) push = 1'b1;
    if (state == FLUSH && pack_fill != '0 && fifo_room) begin
      push      = 1'b1;
      push_beat = {pack_mask[7:0], pack_data[63:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      read_pending_half <= 1'b0;
      read_bytes        <= '0;
      pack_data         <= '0;
      pack_mask         <= '0;
      pack_fill         <= '0;
    end else begin
      read_pending      <= bank_read_enable;
      read_pending_half <= read_half;
      if (bank_read_enable) begin
        if (config_in.desc.f23)
          read_bytes <= (group_channels + 10'd6 > 10'(run_bytes)) ? 3'(10'(run_bytes) - group_channels) : 3'd6;
        else
          read_bytes <= (group_channels + 10'd3 > 10'(run_bytes)) ? 3'(10'(run_bytes) - group_channels) : 3'd3;
      end
      if (state == PIXEL) begin
        pack_data <= '0;
        pack_mask <= '0;
        pack_fill <= {1'b0, pixel_address[2:0]};
      end else if (read_pending) begin
        if (placed_fill >= 5'd8) begin
          pack_data <= {64'b0, placed_data[103:64]};
          pack_mask <= {8'b0, placed_mask[12:8]};
          pack_fill <= 4'(placed_fill - 5'd8);
        end else begin
          pack_data <= placed_data;
          pack_mask <= placed_mask;
          pack_fill <= placed_fill[3:0];
        end
      end
    end
  end

  // sequence of tiles and pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      aborting           <= 1'b0;
      pass_first_group   <= '0;
      pass_groups        <= '0;
      run_bytes          <= '0;
      pass_base          <= '0;
      tile_row_address   <= '0;
      tile_column_offset <= '0;
      block_offset       <= '0;
      row_address        <= '0;
      pixel_address      <= '0;
      column_step        <= '0;
      row_step           <= '0;
      pixel_row          <= '0;
      pixel_column       <= '0;
      pixel_y            <= '0;
      pixel_x            <= '0;
      pass_channels      <= '0;
      channels_next      <= '0;
      group_index        <= '0;
      read_half          <= 1'b0;
      tiles_written      <= '0;
      layer_done         <= 1'b0;
      request_offer      <= 1'b0;
      request_address    <= '0;
      request_beats      <= '0;
      request_bytes      <= '0;
      request_split      <= 1'b0;
    end else begin
      layer_done <= 1'b0;
      if (accept) request_offer <= 1'b0;
      if (layer_abort) begin
        state         <= FINISH;
        aborting      <= 1'b1;
        request_offer <= 1'b0;
      end else if (layer_start) begin
        request_offer      <= 1'b0;
        state              <= WAIT_TILE;
        aborting           <= 1'b0;
        tiles_written      <= '0;
        pass_first_group   <= '0;
        pass_groups        <= (8'(config_in.desc.groups_per_pass) > config_in.groups) ?
                              config_in.groups[6:0] : config_in.desc.groups_per_pass;
        pass_channels      <= first_run;
        run_bytes          <= (first_run > config_in.desc.out_channels) ?
                              config_in.desc.out_channels[8:0] : first_run[8:0];
        channels_next      <= (first_run > config_in.desc.out_channels) ?
                              '0 : config_in.desc.out_channels - first_run;
        request_split      <= 1'b0;
        pass_base          <= config_in.desc.out_base;
        tile_row_address   <= config_in.desc.out_base;
        tile_column_offset <= '0;
        block_offset       <= '0;

        // an F(4,3) tile has 4x4 pixels, an F(2,3) tile 2x2
        column_step        <= ADDRESS_BITS'({config_in.out_pixel_bytes, 2'b0}) >> config_in.desc.f23;
        row_step           <= {config_in.desc.out_pitch[ADDRESS_BITS-3:0], 2'b0} >> config_in.desc.f23;
      end else begin
        case (state)
          WAIT_TILE: begin
            if (tile_ready) begin
              state         <= PIXEL;
              pixel_row     <= '0;
              pixel_column  <= '0;
              pixel_y       <= config_in.desc.f23 ? 12'({tile_y, 1'b0}) : {tile_y, 2'b0};
              pixel_x       <= config_in.desc.f23 ? 12'({tile_x, 1'b0}) : {tile_x, 2'b0};
              row_address   <= tile_row_address + tile_column_offset;
              pixel_address <= tile_row_address + tile_column_offset;
            end
          end
          PIXEL: begin
            if (pixel_inside) begin
              state           <= REQUEST;
              group_index     <= '0;
              read_half       <= 1'b0;
              request_offer   <= 1'b1;
              request_address <= {pixel_address[ADDRESS_BITS-1:3], 3'b0};
              request_split   <= run_long;
              request_beats   <= run_long ? 5'd31 : run_end[7:3];
              request_bytes   <= run_long ? 9'd256 - 9'(pixel_address[2:0]) : run_bytes;
            end
          end
          REQUEST: begin
            if (accept) begin
              state <= READ;
              if (request_split) begin
                request_offer   <= 1'b1;
                request_address <= request_address + ADDRESS_BITS'(256);
                request_split   <= 1'b0;
                request_beats   <= run_end[7:3];
                request_bytes   <= 9'(run_end - 10'd255);
              end
            end
          end
          READ: begin
            if (bank_read_enable) begin
              read_half <= config_in.desc.f23 && !read_half;
              if (!config_in.desc.f23 || read_half) begin
                group_index <= group_index + 6'd1;
                if (7'(group_index) + 7'd1 == pass_groups) state <= DRAIN;
              end
            end
          end
          // A second request still waiting holds the pixel here, so the next
          // pixel's request cannot replace it.
          DRAIN: if (!request_offer) state <= FLUSH;
          FLUSH: if (pack_fill == '0 || fifo_room) state <= PIXEL;
          FINISH: begin
            if (beats_owed == '0 && outstanding == '0 && weight_idle) begin
              state      <= IDLE;
              layer_done <= 1'b1;
            end
          end
          default: ;
        endcase

        // next position, skipping those outside the map
        if (step_pixel) begin
          pixel_column  <= last_pixel_column ? 2'd0 : pixel_column + 2'd1;
          pixel_x       <= pixel_x + 12'd1;
          pixel_address <= pixel_address + ADDRESS_BITS'(config_in.out_pixel_bytes);
          if (last_pixel_column) begin
            pixel_row     <= pixel_row + 2'd1;
            pixel_y       <= pixel_y + 12'd1;
            pixel_x       <= config_in.desc.f23 ? 12'({tile_x, 1'b0}) : {tile_x, 2'b0};
            row_address   <= row_address + config_in.desc.out_pitch;
            pixel_address <= row_address + config_in.desc.out_pitch;
          end
        end

        // next tile, block and pass
        if (advance_tile) begin
          tiles_written <= tiles_written + 2'd1;
          state         <= WAIT_TILE;
          if (!last_column) begin
            tile_column_offset <= tile_column_offset + column_step;
          end else if (!last_row) begin
            tile_row_address   <= tile_row_address + row_step;
            tile_column_offset <= block_offset;
          end else if (!last_block) begin
            tile_row_address   <= pass_base;
            tile_column_offset <= tile_column_offset + column_step;
            block_offset       <= tile_column_offset + column_step;
          end else if (!last_pass) begin
            pass_first_group   <= next_pass_first;
            pass_groups        <= (8'(config_in.desc.groups_per_pass) > groups_left) ?
                                  groups_left[6:0] : config_in.desc.groups_per_pass;
            run_bytes          <= (pass_channels > channels_next) ?
                                  channels_next[8:0] : pass_channels[8:0];
            channels_next      <= (pass_channels > channels_next) ? '0 : channels_next - pass_channels;
            pass_base          <= pass_base + ADDRESS_BITS'(run_bytes);
            tile_row_address   <= pass_base + ADDRESS_BITS'(run_bytes);
            tile_column_offset <= '0;
            block_offset       <= '0;
          end else begin
            state <= FINISH;
          end
        end
      end
    end
  end

  // beat FIFO
  // after an abort the owed beats of accepted requests still go out, with no byte enabled, so the bridge never waits
  // Beats of a second burst can be queued before its link accepts it, so only
  // owed beats are offered. The owed count is compared ahead of its flop,
  // which keeps the compare off the link's ready path.
  assign pop         = write_valid && write_ready && !aborting;
  assign write_valid = beats_owing && (aborting || fifo_count != '0);
  assign write_data  = aborting ? '0 : fifo[fifo_head][63:0];
  assign write_mask  = aborting ? '0 : fifo[fifo_head][71:64];

  assign beats_owed_next = beats_owed + (accept ? 10'(request.beats) + 10'd1 : 10'd0) -
                           10'(write_valid && write_ready);

  always_ff @(posedge clk) begin
    if (push) fifo[fifo_tail] <= push_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head   <= '0;
      fifo_tail   <= '0;
      fifo_count  <= '0;
      beats_owed  <= '0;
      beats_owing <= 1'b0;
      outstanding <= '0;
    end else begin
      if (layer_abort || layer_start) begin
        fifo_head  <= '0;
        fifo_tail  <= '0;
        fifo_count <= '0;
      end else begin
        if (push) fifo_tail <= fifo_tail + 2'd1;
        if (pop) fifo_head <= fifo_head + 2'd1;
        fifo_count <= fifo_count + 3'(push) - 3'(pop);
      end
      beats_owed  <= link_clear ? '0 : beats_owed_next;
      beats_owing <= !link_clear && beats_owed_next != '0;
      outstanding <= written_off ? '0 : outstanding + 10'(accept) - 10'(done_valid);
    end
  end

endmodule
