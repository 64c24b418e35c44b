module back_tb;
  import npu_pkg::*;

  localparam int MEMORY_BYTES = 1 << 21;
  localparam int MAX_WORDS    = 16384;
  localparam int FIELDS       = 38;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // device under test
  logic                    layer_start, layer_abort, layer_done, memory_error;
  layer_config_t           config_in;
  logic                    weight_request_valid, weight_request_ready;
  bridge_request_t         weight_request;
  logic                    weight_read_valid, weight_read_last, weight_done_valid, weight_done_error;
  logic [63:0]             weight_read_data;
  logic                    output_request_valid, output_request_ready;
  bridge_request_t         output_request;
  logic                    output_write_valid, output_write_ready, output_done_valid, output_done_error;
  logic [63:0]             output_write_data;
  logic [7:0]              output_write_mask;
  logic                    link_clear = 1'b0;
  logic                    tile_read_enable, tile_read_half, tile_written, tile_consumed;
  logic [9:0]              tile_read_channel;
  logic [TILE_WORD_BITS-1:0] tile_read_data;
  logic [LANE_COUNT-1:0]   lane_busy;
  logic                    stall_weight, stall_tile, stall_output, tile_finished, pass_start;
  logic                    output_issued;
  logic                    tap_v_valid;
  logic [7:0]              tap_v_group;
  logic [1:0]              tap_v_lane;
  logic [9:0]              tap_v_channel;
  logic [WEIGHT_WORD_BITS-1:0] tap_v_value;
  logic [LANE_COUNT-1:0]   tap_y_valid, tap_s_valid, tap_q_valid, tap_o_valid;
  logic [LANE_COUNT-1:0][36*SUM_BITS-1:0] tap_y_value;
  logic [LANE_COUNT-1:0][16*SUM_BITS-1:0] tap_s_value;
  logic [LANE_COUNT-1:0][16*32-1:0]       tap_q_value;
  logic [LANE_COUNT-1:0][16*8-1:0]        tap_o_value;

  logic rst_entry_n, reset_released;

  back_end dut (.*);

  // case data
  logic [7:0]                memory [MEMORY_BYTES];
  logic [TILE_WORD_BITS-1:0] u_words [MAX_WORDS];
  int                        fields [FIELDS];
  int                        layer_count, memory_top, word_count;
  string                     case_directory, out_directory;
  int                        tap_file [string];
  int                        protocol_errors = 0;
  int                        layer_index;

  function automatic int field(string name);
    case (name)
      "in_base": return fields[0];        "in_pitch": return fields[1];
      "out_base": return fields[2];       "out_pitch": return fields[3];
      "weight_base": return fields[4];    "param_base": return fields[5];
      "width": return fields[6];          "height": return fields[7];
      "in_channels": return fields[8];    "out_channels": return fields[9];
      "pad": return fields[10];           "groups_per_pass": return fields[11];
      "input_resident": return fields[12]; "weights_resident": return fields[13];
      "block_width": return fields[14];   "in_pairs": return fields[15];
      "in_pixel_bytes": return fields[16]; "out_pixel_bytes": return fields[17];
      "out_width": return fields[18];     "out_height": return fields[19];
      "tiles_x": return fields[20];       "tiles_y": return fields[21];
      "block_tiles": return fields[22];   "blocks": return fields[23];
      "groups": return fields[24];        "passes": return fields[25];
      "slots": return fields[26];         "pair_words": return fields[27];
      "row_words": return fields[28];     "row_slots": return fields[29];
      "input_fits": return fields[30];    "abort_at": return fields[31];
      "error_channel": return fields[32]; "error_at": return fields[33];
      "tile_delay": return fields[34];    "ready_percent": return fields[35];
      "read_latency": return fields[36];  "f23": return fields[37];
      default: $fatal(1, "unknown field %s", name);
    endcase
    return 0;
  endfunction

  task automatic fail(string message);
    protocol_errors++;
    if (protocol_errors <= 20) $display("%0t: %s", $time, message);
  endtask

  // layer state seen by the models
  logic layer_running = 1'b0;
  logic aborted = 1'b0;
  logic abort_seen = 1'b0;

  always @(posedge clk) begin
    if (!layer_running) abort_seen <= 1'b0;
    else if (layer_abort) abort_seen <= 1'b1;
  end
  int   cycle_in_layer;
  int   tiles_total;

  // tile buffer model: the request and the consumed pulse enter through a
  // register, and the data leaves through one, three cycles after the enable
  logic [TILE_WORD_BITS-1:0] half_data [2][512];
  logic                      half_full [2];
  int                        tile_write_index, tile_consume_index, write_wait;
  logic                      request_enable, request_half, consumed;
  logic [9:0]                request_channel;
  logic                      read_valid_2, read_valid_3;
  logic [TILE_WORD_BITS-1:0] read_word_2, read_word_3;

  always @(posedge clk) begin
    tile_written <= 1'b0;
    if (!layer_running) begin
      half_full[0]       <= 1'b0;
      half_full[1]       <= 1'b0;
      tile_write_index   <= 0;
      tile_consume_index <= 0;
      write_wait         <= field("tile_delay");
    end else begin
      if (tile_write_index < tiles_total && !half_full[tile_write_index % 2]) begin
        if (write_wait == 0) begin
          for (int c = 0; c < field("in_channels"); c++) begin
            half_data[tile_write_index % 2][c] <= u_words[tile_write_index * field("in_channels") + c];
          end
          half_full[tile_write_index % 2] <= 1'b1;
          tile_written     <= 1'b1;
          tile_write_index <= tile_write_index + 1;
          write_wait       <= field("tile_delay");
        end else begin
          write_wait <= write_wait - 1;
        end
      end
      if (consumed) begin
        if (!half_full[tile_consume_index % 2]) fail("tile_consumed for a half that holds no tile");
        half_full[tile_consume_index % 2] <= 1'b0;
        tile_consume_index <= tile_consume_index + 1;
      end
    end
    if (request_enable) begin
      if (!layer_running || !half_full[request_half]) fail("tile read of a half that holds no tile");
      if (32'(request_channel) >= field("in_channels")) fail("tile read of a channel beyond C_in");
    end
    request_enable  <= tile_read_enable;
    request_half    <= tile_read_half;
    request_channel <= tile_read_channel;
    consumed        <= tile_consumed;
    read_valid_2    <= request_enable;
    read_word_2     <= half_data[request_half][request_channel];
    read_valid_3    <= read_valid_2;
    read_word_3     <= read_word_2;
  end

  always_comb begin
    tile_read_data = read_word_3;
    if (!read_valid_3) begin
      for (int k = 0; k < 18; k++) tile_read_data[32*k +: 32] = 32'hDEAD_BEEF;
    end
  end

  // bridge channel 1, reads
  typedef struct {
    int address;
    int beats;
    int due;
  } burst_t;

  burst_t read_queue [$];
  int     completion_due [$];
  int     read_beat, read_active, read_completions, write_completions;
  int     now = 0;
  burst_t read_burst;

  always @(posedge clk) now <= now + 1;

  always @(posedge clk) begin
    weight_request_ready <= ($urandom_range(99) < 32'(field("ready_percent")));
    weight_read_valid    <= 1'b0;
    weight_read_last     <= 1'b0;
    weight_done_valid    <= 1'b0;
    weight_done_error    <= 1'b0;
    if (weight_request_valid && weight_request_ready) begin
      if (weight_request.write) fail("write request on the weight channel");
      if (weight_request.address % 8 != 0) fail("unaligned weight request");
      if (32'(weight_request.bytes) != 8 * (32'(weight_request.beats) + 1)) fail("weight request bytes");
      if (!layer_running || abort_seen) fail("weight request outside a running layer");
      read_queue.push_back('{32'(weight_request.address), 32'(weight_request.beats) + 1,
                             now + field("read_latency") + 32'($urandom_range(8))});
    end
    if (read_active == 0 && read_queue.size() > 0 && read_queue[0].due <= now) begin
      read_burst  = read_queue.pop_front();
      read_active = 1;
      read_beat   = 0;
    end
    if (read_active != 0) begin
      weight_read_valid <= 1'b1;
      for (int n = 0; n < 8; n++) weight_read_data[8*n +: 8] <= memory[read_burst.address + 8 * read_beat + n];
      weight_read_last <= (read_beat == read_burst.beats - 1);
      read_beat = read_beat + 1;
      if (read_beat == read_burst.beats) begin
        read_active = 0;
        completion_due.push_back(now + 1);
      end
    end
    if (completion_due.size() > 0 && completion_due[0] <= now) begin
      void'(completion_due.pop_front());
      read_completions++;
      weight_done_valid <= 1'b1;
      weight_done_error <= (field("error_channel") == 1 && read_completions == field("error_at"));
    end
  end

  // bridge channel 2, writes
  typedef struct {
    int address;
    int beats;
    int bytes;
  } write_burst_t;

  write_burst_t write_queue [$];
  int           write_beat, write_enabled, write_done_delay [$];
  logic         run_started, run_ended;
  int           empty_beats;

  always @(posedge clk) begin
    int request_draw;
    request_draw = 32'($urandom_range(99));
    output_write_ready   <= ($urandom_range(99) < 32'(field("ready_percent")));
    output_done_valid    <= 1'b0;
    output_done_error    <= 1'b0;
    if (output_request_valid && output_request_ready) begin
      if (!output_request.write) fail("read request on the output channel");
      if (output_request.address % 8 != 0) fail("unaligned output request");
      if (!layer_running || abort_seen) fail("output request outside a running layer");
      write_queue.push_back('{32'(output_request.address), 32'(output_request.beats) + 1,
                              32'(output_request.bytes)});
    end
    if (output_write_valid && output_write_ready) begin
      if (write_queue.size() == 0) begin
        fail("write beat without an accepted request");
      end else begin
        if (write_beat == 0) begin
          write_enabled = 0;
          run_started   = 1'b0;
          run_ended     = 1'b0;
        end
        for (int n = 0; n < 8; n++) begin
          if (output_write_mask[n]) begin
            if (run_ended) fail("output burst enables bytes that are not one run");
            run_started = 1'b1;
            write_enabled++;
            memory[write_queue[0].address + 8 * write_beat + n] = output_write_data[8*n +: 8];
          end else if (run_started) begin
            run_ended = 1'b1;
          end
        end
        if (output_write_mask == '0) empty_beats++;
        write_beat++;
        if (write_beat == write_queue[0].beats) begin
          if (write_enabled != write_queue[0].bytes && !abort_seen) begin
            fail($sformatf("output burst enabled %0d bytes, request said %0d", write_enabled, write_queue[0].bytes));
          end
          void'(write_queue.pop_front());
          write_beat = 0;
          write_done_delay.push_back(now + 2 + 32'($urandom_range(field("read_latency"))));
        end
      end
    end
    if (write_done_delay.size() > 0 && write_done_delay[0] <= now) begin
      void'(write_done_delay.pop_front());
      write_completions++;
      output_done_valid <= 1'b1;
      output_done_error <= (field("error_channel") == 2 && write_completions == field("error_at"));
    end

    // as in the bridge, no request is taken while a granted write waits for its beats
    output_request_ready <= (request_draw < field("ready_percent")) && write_queue.size() == 0;
  end

  // taps
  always @(posedge clk) begin
    if (tap_v_valid) begin
      $fdisplay(tap_file["v"], "%0d %0d %0d %0d %h", layer_index, tap_v_group, tap_v_channel, tap_v_lane, tap_v_value);
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (tap_y_valid[l]) $fdisplay(tap_file["y"], "%0d %0d %h", layer_index, l, tap_y_value[l]);
      if (tap_s_valid[l]) $fdisplay(tap_file["s"], "%0d %0d %h", layer_index, l, tap_s_value[l]);
      if (tap_q_valid[l]) $fdisplay(tap_file["q"], "%0d %0d %h", layer_index, l, tap_q_value[l]);
      if (tap_o_valid[l]) $fdisplay(tap_file["o"], "%0d %0d %h", layer_index, l, tap_o_value[l]);
    end
  end

  // events and counters
  int busy [LANE_COUNT];
  int stalls [3];
  int finished_tiles, pass_starts, memory_errors, done_pulses;

  always @(posedge clk) begin
    if (layer_running) begin
      cycle_in_layer <= cycle_in_layer + 1;
      for (int l = 0; l < LANE_COUNT; l++) busy[l] += 32'(lane_busy[l]);
      stalls[0]      += 32'(stall_weight);
      stalls[1]      += 32'(stall_tile);
      stalls[2]      += 32'(stall_output);
      finished_tiles += 32'(tile_finished);
      pass_starts    += 32'(pass_start);
      memory_errors  += 32'(memory_error);
      done_pulses    += 32'(layer_done);
      if (32'(stall_weight) + 32'(stall_tile) + 32'(stall_output) > 1) fail("two stall causes in one cycle");
      if ((stall_weight || stall_tile || stall_output) && lane_busy != '0) fail("stall while a lane is busy");
      if (lane_busy != '0 && !lane_busy[0]) fail("lane busy without lane 0");
    end else if (layer_done || lane_busy != '0 || tile_read_enable) begin
      fail("activity outside a layer");
    end
  end

  // output_issued follows the output request handshake by one cycle
  logic output_handshake = 1'b0;

  always @(posedge clk) begin
    if (output_issued !== output_handshake) fail("output_issued does not follow the output request handshake");
    output_handshake <= output_request_valid && output_request_ready;
  end

  // lane copies
  // Every copy of a lane control, as it enters its lane, must equal in every
  // cycle the signal of the read pipeline that it stands for.
  logic [5:0] hold_group_expected;
  logic       hold_tile_last_expected;
  logic [8:0] address_s2, address_s3;

  // the bank address of s1 carried on to s3
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || layer_abort) begin
      address_s2 <= '0;
      address_s3 <= '0;
    end else begin
      address_s2 <= dut.control.read_address;
      address_s3 <= address_s2;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_group_expected     <= '0;
      hold_tile_last_expected <= 1'b0;
    end else if (!(layer_abort || layer_start) && dut.control.s6.valid && dut.control.s6.last) begin
      hold_group_expected     <= dut.control.s6.group;
      hold_tile_last_expected <= dut.control.s6.tile_end;
    end
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : copy_check
    logic       enable_expected, second_expected;
    logic [6:0] parameter_address_expected;

    assign enable_expected = (dut.control.s4.valid && dut.control.s4.active[l]) ||
                             (dut.control.s5.valid && dut.control.s5.active[l]) ||
                             (dut.control.s6.valid && dut.control.s6.active[l]);
    assign second_expected = dut.config_in.desc.f23 && dut.control.s6.valid && dut.control.s6.last;
    assign parameter_address_expected = {second_expected ? dut.control.s6.slot : dut.control.s5.slot,
                                         second_expected};

    always @(negedge clk) begin
      if (dut.slice[l].multiplier.row_enable != {6{enable_expected}})
        fail($sformatf("lane copy: enable of lane %0d", l));
      if (dut.slice[l].multiplier.row_accumulate != {6{dut.control.s6.valid}})
        fail($sformatf("lane copy: accumulate of lane %0d", l));
      if (dut.slice[l].multiplier.row_first != {6{dut.control.s6.first}})
        fail($sformatf("lane copy: first of lane %0d", l));
      if (dut.slice[l].multiplier.row_last != {6{dut.control.s6.last}})
        fail($sformatf("lane copy: last of lane %0d", l));
      if (dut.buffer.lane[l].read_port.read_enable_entered != dut.control.s3.valid ||
          dut.buffer.lane[l].read_port.read_address_entered != address_s3)
        fail($sformatf("lane copy: weight read of lane %0d", l));
      if (dut.buffer.lane[l].read_port.parameter_read_enable_entered !=
            ((dut.control.s5.valid && dut.control.s5.last) || second_expected) ||
          dut.buffer.lane[l].read_port.parameter_read_address_entered != parameter_address_expected)
        fail($sformatf("lane copy: parameter read of lane %0d", l));
      if (dut.slice[l].unit.hold_group != hold_group_expected ||
          dut.slice[l].unit.hold_tile_last != hold_tile_last_expected)
        fail($sformatf("lane copy: holding register group of lane %0d", l));
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // one layer
  task automatic run_layer(int index, int fd);
    int timeout;
    for (int n = 0; n < FIELDS; n++) begin
      if ($fscanf(fd, "%d", fields[n]) != 1) $fatal(1, "layers.txt is short");
    end
    if ($fscanf(fd, "%d", word_count) != 1) $fatal(1, "layers.txt is short");
    $readmemh($sformatf("%s/u%0d.hex", case_directory, index), u_words, 0, word_count - 1);
    tiles_total = word_count / field("in_channels");

    config_in = '0;
    config_in.desc.out_base         = ADDRESS_BITS'(field("out_base"));
    config_in.desc.out_pitch        = ADDRESS_BITS'(field("out_pitch"));
    config_in.desc.weight_base      = ADDRESS_BITS'(field("weight_base"));
    config_in.desc.param_base       = ADDRESS_BITS'(field("param_base"));
    config_in.desc.width            = 12'(field("width"));
    config_in.desc.height           = 12'(field("height"));
    config_in.desc.in_channels      = 10'(field("in_channels"));
    config_in.desc.out_channels     = 10'(field("out_channels"));
    config_in.desc.pad              = 4'(field("pad"));
    config_in.desc.groups_per_pass  = 7'(field("groups_per_pass"));
    config_in.desc.weights_resident = 1'(field("weights_resident"));
    config_in.desc.block_width      = 12'(field("block_width"));
    config_in.desc.f23              = 1'(field("f23"));
    config_in.in_pairs              = 10'(field("in_pairs"));
    config_in.in_pixel_bytes        = 11'(field("in_pixel_bytes"));
    config_in.out_pixel_bytes       = 11'(field("out_pixel_bytes"));
    config_in.out_width             = 12'(field("out_width"));
    config_in.out_height            = 12'(field("out_height"));
    config_in.tiles_x               = 10'(field("tiles_x"));
    config_in.tiles_y               = 10'(field("tiles_y"));
    config_in.block_tiles           = 10'(field("block_tiles"));
    config_in.blocks                = 10'(field("blocks"));
    config_in.groups                = 8'(field("groups"));
    config_in.passes                = 8'(field("passes"));
    config_in.slots                 = 7'(field("slots"));

    for (int l = 0; l < LANE_COUNT; l++) busy[l] = 0;
    stalls = '{0, 0, 0};
    finished_tiles = 0;
    pass_starts    = 0;
    memory_errors  = 0;
    done_pulses    = 0;
    read_completions  = 0;
    write_completions = 0;
    cycle_in_layer = 0;
    empty_beats = 0;
    aborted = 1'b0;

    step();
    layer_index   = index;
    layer_start   = 1'b1;
    layer_running = 1'b1;
    step();
    layer_start = 1'b0;

    timeout = 400000;
    while (!layer_done) begin
      step();
      if (--timeout == 0) begin
        fail($sformatf("layer %0d timed out", index));
        break;
      end
      if (!aborted && ((field("abort_at") != 0 && cycle_in_layer == field("abort_at")) ||
                       (field("error_at") != 0 && memory_error))) begin
        layer_abort = 1'b1;
        aborted     = 1'b1;
      end else begin
        layer_abort = 1'b0;
      end
    end
    layer_abort = 1'b0;
    step();
    if (read_queue.size() != 0 || read_active != 0 || completion_due.size() != 0 ||
        write_queue.size() != 0 || write_done_delay.size() != 0) begin
      fail($sformatf("layer %0d done with bridge traffic still outstanding", index));
    end
    layer_running = 1'b0;
    repeat (20) step();
    $fdisplay(tap_file["results"], "layer%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", index, cycle_in_layer,
              busy[0], busy[1], busy[2], stalls[0], stalls[1], stalls[2], finished_tiles, pass_starts,
              memory_errors, done_pulses);
    $fdisplay(tap_file["results"], "empty_beats%0d %0d", index, empty_beats);
  endtask

  initial begin
    int fd;
    if (!$value$plusargs("case=%s", case_directory)) $fatal(1, "+case= missing");
    if (!$value$plusargs("out=%s", out_directory)) $fatal(1, "+out= missing");
    fd = $fopen({case_directory, "/layers.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open layers.txt");
    if ($fscanf(fd, "%d %d", layer_count, memory_top) != 2) $fatal(1, "layers.txt header");
    $readmemh({case_directory, "/memory.hex"}, memory, 0, memory_top - 1);
    foreach (fields[n]) fields[n] = 0;
    tap_file["v"] = $fopen({out_directory, "/tap_v.txt"}, "w");
    tap_file["y"] = $fopen({out_directory, "/tap_y.txt"}, "w");
    tap_file["s"] = $fopen({out_directory, "/tap_s.txt"}, "w");
    tap_file["q"] = $fopen({out_directory, "/tap_q.txt"}, "w");
    tap_file["o"] = $fopen({out_directory, "/tap_o.txt"}, "w");
    tap_file["results"] = $fopen({out_directory, "/results.txt"}, "w");

    layer_start = 1'b0;
    layer_abort = 1'b0;
    config_in   = '0;
    read_active = 0;
    write_beat  = 0;
    layer_index = 0;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    for (int n = 0; n < layer_count; n++) run_layer(n, fd);

    begin
      int dump;
      dump = $fopen({out_directory, "/memory.hex"}, "w");
      for (int a = 0; a < memory_top; a += 16) begin
        for (int n = 0; n < 16; n++) $fwrite(dump, "%h%s", memory[a + n], n == 15 ? "\n" : " ");
      end
      $fclose(dump);
    end
    $fdisplay(tap_file["results"], "protocol_errors %0d", protocol_errors);
    $fdisplay(tap_file["results"], "finished 1");
    foreach (tap_file[name]) $fclose(tap_file[name]);
    $finish;
  end

endmodule
