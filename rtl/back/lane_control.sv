module lane_control
  import npu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        layer_start,
  input  logic                        layer_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  layer_config_t               config_in,
  /* verilator lint_on UNUSEDSIGNAL */
  // slot ring
  input  logic [7:0]                  groups_loaded,
  output logic [7:0]                  groups_released,

  // tile buffer
  output logic                        tile_read_enable,
  output logic                        tile_read_half,
  output logic [9:0]                  tile_read_channel,
  input  logic                        tile_written,
  output logic                        tile_consumed,

  // weight buffer and parameter store, one copy per lane
  output logic [LANE_COUNT-1:0]       weight_read_enable,
  output logic [LANE_COUNT-1:0][8:0]  weight_read_address,
  output logic [LANE_COUNT-1:0]       parameter_read_enable,
  output logic [LANE_COUNT-1:0][6:0]  parameter_read_address,
  input  logic [LANE_COUNT-1:0][53:0] parameter_read_data,

  // lanes, one copy per lane
  output logic [LANE_COUNT-1:0]       lane_enable,
  output logic [LANE_COUNT-1:0]       accumulate,
  output logic [LANE_COUNT-1:0]       first,
  output logic [LANE_COUNT-1:0]       last,

  // holding registers
  output logic [LANE_COUNT-1:0]       hold_full,
  output logic [LANE_COUNT-1:0]       hold_active,
  output logic [LANE_COUNT-1:0]       hold_load,
  output logic [LANE_COUNT-1:0][5:0]  hold_load_group,
  output logic [LANE_COUNT-1:0]       hold_load_tile_last,
  output logic [LANE_COUNT-1:0][53:0] hold_parameters,
  input  logic [LANE_COUNT-1:0]       hold_take, hold_second,

  // events
  output logic [LANE_COUNT-1:0]       lane_busy,
  output logic                        stall_weight,
  output logic                        stall_tile,
  output logic                        stall_output,
  output logic                        tile_finished,
  output logic                        pass_start,
  output logic [LANE_COUNT-1:0]       tap_y_valid
);

  typedef struct packed {
    logic                  valid;
    logic                  first;
    logic                  last;
    logic                  tile_end;
    logic                  release_slot;
    logic [LANE_COUNT-1:0] active;
    logic [5:0]            slot;
    logic [5:0]            group;
  } stage_t;

  logic       running, pass_fresh;
  logic [7:0] group, pass_first_group;
  logic [6:0] pass_groups;
  logic [5:0] group_index;
  logic [5:0] slot, pass_first_slot;
  logic [8:0] slot_base, pass_first_base;
  logic [9:0] remaining, pass_first_remaining, lanes;
  logic [9:0] channel;
  logic       half;
  logic [1:0] tiles_pending;
  logic       tile_arrived;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] tile_x, tile_y;
  logic       last_column, last_row, last_block;

  logic       last_channel, last_group, last_tile, last_pass;
  logic       slot_loaded, tile_ready, hold_ready, issue;
  logic [LANE_COUNT-1:0] active;
  logic [5:0] next_slot;
  logic [8:0] next_base;
  logic [7:0] next_pass_first;
  logic [7:0] groups_left;

  stage_t s0, s1, s2, s3, s4, s5, s6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] issue_address, read_address;
  logic   last_in_flight;

  // loop position
  assign last_channel = (channel == config_in.desc.in_channels - 10'd1);
  assign last_group   = (7'(group_index) + 7'd1 == pass_groups);
  assign last_tile    = last_column && last_row && last_block;
  assign next_pass_first = pass_first_group + 8'(pass_groups);
  assign last_pass    = (next_pass_first == config_in.groups);
  assign groups_left  = config_in.groups - next_pass_first;

  assign active[0] = 1'b1;
  assign active[1] = (remaining > 10'd1);
  assign active[2] = (remaining > 10'd2);

  assign next_slot = (7'(slot) + 7'd1 == config_in.slots) ? '0 : slot + 6'd1;
  assign next_base = (7'(slot) + 7'd1 == config_in.slots) ? '0 : slot_base + config_in.desc.in_channels[8:0];

  // issue conditions
  assign last_in_flight = (s1.valid && s1.last) || (s2.valid && s2.last) || (s3.valid && s3.last) ||
                          (s4.valid && s4.last) || (s5.valid && s5.last) || (s6.valid && s6.last);
  assign slot_loaded = (group < groups_loaded);
  assign tile_ready  = (tiles_pending != 2'd0);
  assign hold_ready  = !last_channel || (hold_full == '0 && !last_in_flight);
  assign issue       = running && slot_loaded && tile_ready && hold_ready;

  assign stall_weight = running && !slot_loaded;
  assign stall_tile   = running && slot_loaded && !tile_ready;
  assign stall_output = running && slot_loaded && tile_ready && !hold_ready;
  assign lane_busy    = issue ? active : '0;
  assign pass_start   = issue && pass_fresh;

  tile_walker walker (
    .clk, .rst_n,
    .restart     (layer_start),
    .advance     (issue && last_channel && last_group),
    .tiles_x     (config_in.tiles_x),
    .tiles_y     (config_in.tiles_y),
    .block_tiles (config_in.block_tiles),
    .tile_x, .tile_y, .last_column, .last_row, .last_block
  );

  // loop nest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running              <= 1'b0;
      pass_fresh           <= 1'b0;
      group                <= '0;
      pass_first_group     <= '0;
      pass_groups          <= '0;
      group_index          <= '0;
      slot                 <= '0;
      pass_first_slot      <= '0;
      slot_base            <= '0;
      pass_first_base      <= '0;
      remaining            <= '0;
      pass_first_remaining <= '0;
      channel              <= '0;
      half                 <= 1'b0;
    end else if (layer_abort) begin
      running <= 1'b0;
    end else if (layer_start) begin
      running              <= 1'b1;
      pass_fresh           <= 1'b1;
      group                <= '0;
      pass_first_group     <= '0;
      pass_groups          <= (8'(config_in.desc.groups_per_pass) > config_in.groups) ?
                              config_in.groups[6:0] : config_in.desc.groups_per_pass;
      group_index          <= '0;
      slot                 <= '0;
      pass_first_slot      <= '0;
      slot_base            <= '0;
      pass_first_base      <= '0;
      remaining            <= lanes;
      pass_first_remaining <= lanes;
      channel              <= '0;
      half                 <= 1'b0;
    end else if (issue) begin
      pass_fresh <= 1'b0;
      channel    <= last_channel ? '0 : channel + 10'd1;
      if (last_channel) begin
        if (!last_group) begin
          group       <= group + 8'd1;
          group_index <= group_index + 6'd1;
          slot        <= next_slot;
          slot_base   <= next_base;
          remaining   <= remaining - 10'd3;
        end else if (!last_tile) begin
          group       <= pass_first_group;
          group_index <= '0;
          slot        <= pass_first_slot;
          slot_base   <= pass_first_base;
          remaining   <= pass_first_remaining;
          half        <= !half;
        end else if (!last_pass) begin
          pass_fresh           <= 1'b1;
          group                <= next_pass_first;
          pass_first_group     <= next_pass_first;
          pass_groups          <= (8'(config_in.desc.groups_per_pass) > groups_left) ?
                                  groups_left[6:0] : config_in.desc.groups_per_pass;
          group_index          <= '0;
          slot                 <= next_slot;
          pass_first_slot      <= next_slot;
          slot_base            <= next_base;
          pass_first_base      <= next_base;
          remaining            <= remaining - 10'd3;
          pass_first_remaining <= remaining - 10'd3;
          half                 <= !half;
        end else begin
          running <= 1'b0;
          half    <= !half;
        end
      end
    end
  end

  // tiles written and not yet started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_pending <= '0;
    end else if (layer_start || layer_abort) begin
      tiles_pending <= '0;
    end else begin
      tiles_pending <= tiles_pending + 2'(tile_arrived) - 2'(issue && last_channel && last_group);
    end
  end

  // tile buffer port, registered at this unit's edge both ways
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_read_enable  <= 1'b0;
      tile_read_half    <= 1'b0;
      tile_read_channel <= '0;
      tile_consumed     <= 1'b0;
      tile_arrived      <= 1'b0;
    end else begin
      tile_read_enable  <= issue && !layer_abort;
      tile_read_half    <= half;
      tile_read_channel <= channel;
      tile_consumed     <= issue && last_channel && last_group && !layer_abort;
      tile_arrived      <= tile_written && !layer_abort;
    end
  end

  // read pipeline
  assign s0.valid        = issue;
  assign s0.first        = (channel == '0);
  assign s0.last         = last_channel;
  assign s0.tile_end     = last_channel && last_group;
  assign s0.release_slot = last_channel && last_tile;
  assign s0.active       = active;
  assign s0.slot         = slot;
  assign s0.group        = group_index;
  assign issue_address   = slot_base + channel[8:0];

  // The bank address is needed in s1 only, where the lane copies take it.
  // The keep stops synthesis from replacing a stage by a lane copy that loads
  // the same value, which would feed the pipeline from a flop of one lane.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1           <= '0;
      read_address <= '0;
      s2           <= '0;
      s3           <= '0;
      s4           <= '0;
      s5           <= '0;
      s6           <= '0;
    end else if (layer_abort) begin
      s1           <= '0;
      read_address <= '0;
      s2           <= '0;
      s3           <= '0;
      s4           <= '0;
      s5           <= '0;
      s6           <= '0;
    end else begin
      s1           <= s0;
      read_address <= issue_address;
      s2           <= s1;
      s3           <= s2;
      s4           <= s3;
      s5           <= s4;
      s6           <= s5;
    end
  end

  assign tile_finished = s6.valid && s6.tile_end;

  // per-lane copies
  // The tile word reaches the lanes 4 cycles after the issue, so the banks
  // read in s3 and the lanes work from s4 to s6. Every control that reaches
  // more than one lane leaves here from one flop per lane and enters the lane
  // through another, so each copy loads a stage ahead and is cleared with the
  // read pipeline. The keep stops synthesis from merging the copies.
  logic [LANE_COUNT-1:0] enable_ahead;
  logic                  second_ahead;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : gate
    assign enable_ahead[l] = (s2.valid && s2.active[l]) || (s3.valid && s3.active[l]) ||
                             (s4.valid && s4.active[l]);
  end

  // In F(2,3) the second channel's parameters are read a cycle after the
  // first. The mode is taken two cycles before that read, which is safe
  // because the configuration changes only with a start, and no channel is
  // in the read pipeline then.
  assign second_ahead = config_in.desc.f23 && s4.valid && s4.last;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable            <= '0;
      accumulate             <= '0;
      first                  <= '0;
      last                   <= '0;
      weight_read_enable     <= '0;
      weight_read_address    <= '0;
      parameter_read_enable  <= '0;
      parameter_read_address <= '0;
      hold_load              <= '0;
      hold_load_group        <= '0;
      hold_load_tile_last    <= '0;
    end else if (layer_abort) begin
      lane_enable            <= '0;
      accumulate             <= '0;
      first                  <= '0;
      last                   <= '0;
      weight_read_enable     <= '0;
      weight_read_address    <= '0;
      parameter_read_enable  <= '0;
      parameter_read_address <= '0;
      hold_load              <= '0;
      hold_load_group        <= '0;
      hold_load_tile_last    <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        lane_enable[l]            <= enable_ahead[l];
        accumulate[l]             <= s4.valid;
        first[l]                  <= s4.first;
        last[l]                   <= s4.last;
        weight_read_enable[l]     <= s1.valid;
        weight_read_address[l]    <= read_address;
        parameter_read_enable[l]  <= (s3.valid && s3.last) || second_ahead;
        parameter_read_address[l] <= {second_ahead ? s4.slot : s3.slot, second_ahead};
        hold_load[l]              <= s5.valid && s5.last;
        hold_load_group[l]        <= s5.group;
        hold_load_tile_last[l]    <= s5.tile_end;
      end
    end
  end

  // Slots whose group has finished its last tile. The release comes in the
  // cycle of the slot's last weight read, and its parameters are read two and
  // three cycles later, which is safe because a new group's parameters follow
  // all of its records through the bridge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) groups_released <= '0;
    else if (layer_start) groups_released <= '0;
    else if (s3.valid && s3.release_slot) groups_released <= groups_released + 8'd1;
  end

  // channels left for F(4,3), channel pairs left for F(2,3)
  assign lanes = config_in.desc.f23 ? 10'((11'(config_in.desc.out_channels) + 11'd1) >> 1) :
                                      config_in.desc.out_channels;

  // The parameter store's output holds the second channel's parameters until
  // the units ask for them, because no other read comes before every holding
  // register is released.
  // holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full       <= '0;
      hold_active     <= '0;
      hold_parameters <= '0;
      tap_y_valid     <= '0;
    end else if (layer_abort || layer_start) begin
      hold_full   <= '0;
      tap_y_valid <= '0;
    end else begin
      tap_y_valid <= '0;
      hold_full   <= hold_full & ~hold_take;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (hold_second[l]) hold_parameters[l] <= parameter_read_data[l];
      end
      if (s6.valid && s6.last) begin
        hold_full       <= '1;
        hold_active     <= s6.active;
        hold_parameters <= parameter_read_data;
        tap_y_valid     <= s6.active;
      end
    end
  end

endmodule
