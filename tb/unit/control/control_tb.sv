`timescale 1ns / 1ps

module control_tb;
  import npu_pkg::*;
  import control_reference::*;

  // clocks, the register source in phase with the core as the PLL gives it
  logic clk_core = 1'b0, clk_source = 1'b0, clk_sdram = 1'b0, clk_usb = 1'b0;
  logic rst_por_n = 1'b1;
  bit   usb_running = 1'b1;
  real  usb_half = 8.333;

  initial forever begin
    #10 clk_core = 1'b1;
    clk_source = ~clk_source;
    #10 clk_core = 1'b0;
  end

  initial begin
    #3;
    forever #5 clk_sdram = ~clk_sdram;
  end

  // 60 MHz with a slow drift of a few hundred ppm, from its own generator so
  // the stimulus sequence does not depend on the USB edges
  int unsigned usb_random = 32'h1234_5678;

  initial forever begin
    if (!usb_running)
      wait (usb_running);
    #(usb_half) clk_usb = ~clk_usb;
    usb_random ^= usb_random << 13;
    usb_random ^= usb_random >> 17;
    usb_random ^= usb_random << 5;
    usb_half = 8.333 + 0.004 * real'(int'(usb_random % 101) - 50);
  end

  // units under test
  logic clk_register, register_phase;
  logic rst_divider_n, rst_synchronizer_n, rst_core_n, rst_register_n, rst_sdram_n, rst_usb_n;
  logic core_released;
  logic core_reset_request, sdram_reset_request;
  logic drain_request, drained, sdram_quiesce, sdram_quiet;
  logic core_in_reset, sdram_in_reset, sdram_ready;

  clock_divider divider (
    .clk (clk_core), .clk_source, .rst_n (rst_divider_n),
    .clk_divided (clk_register), .phase (register_phase)
  );

  reset_control resets (
    .clk_core, .clk_register, .clk_sdram, .clk_usb, .rst_por_n, .usb_clock_ready (1'b1),
    .core_reset_request, .sdram_reset_request,
    .drain_request, .drained, .core_released, .sdram_quiesce, .sdram_quiet,
    .rst_divider_n, .rst_core_n (rst_synchronizer_n), .rst_register_n, .rst_sdram_n, .rst_usb_n,
    .core_in_reset, .sdram_in_reset
  );

  // the control block leaves reset two core cycles after the synchronizer, through its reset branch
  logic [1:0] tree_release;

  always @(posedge clk_core or negedge rst_synchronizer_n)
    if (!rst_synchronizer_n) tree_release <= '0;
    else                     tree_release <= {tree_release[0], 1'b1};

  assign rst_core_n = tree_release[1];

  logic        register_valid = 1'b0, register_ready, register_write = 1'b0;
  logic [15:0] register_address = '0;
  logic [31:0] register_write_data = '0, register_read_data;
  logic        register_response_valid;
  logic [15:0] host_access_count = 16'hA5C3;

  logic                  layer_start, layer_abort, layer_done, front_idle;
  logic                  front_memory_error = 1'b0, back_memory_error = 1'b0;
  logic                  output_issued, output_completed;
  layer_config_t         config_out;
  logic [7:0]            limiter_rate;
  logic [LANE_COUNT-1:0] lane_busy = '0;
  logic [1:0]            transform_busy = '0;
  logic                  tile_finished = 1'b0, pass_start = 1'b0;
  logic                  stall_bank = 1'b0, stall_weight = 1'b0, stall_tile = 1'b0;
  logic                  stall_output = 1'b0, stall_row = 1'b0, stall_limiter = 1'b0;
  logic                  grant_valid = 1'b0;
  logic [1:0]            grant_channel = '0;

  control_block control (
    .clk_core, .rst_core_n (rst_synchronizer_n), .reset_released (core_released),
    .register_phase, .clk_register, .rst_register_n,
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count,
    .layer_start, .layer_abort, .config_out, .layer_done, .front_idle,
    .front_memory_error, .back_memory_error, .output_issued, .output_completed,
    .core_reset_request, .sdram_reset_request, .core_in_reset, .sdram_in_reset,
    .sdram_ready, .limiter_rate,
    .lane_busy, .transform_busy, .tile_finished, .pass_start,
    .stall_bank, .stall_weight, .stall_tile, .stall_output, .stall_row,
    .stall_limiter, .grant_valid, .grant_channel
  );

  // checks
  int passed = 0, failed = 0;
  string section = "reset";

  task automatic check(bit condition, string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t [%s] %s", $time, section, what);
    end
  endtask

  // core cycle count, the same count as the trace timestamp
  int unsigned core_cycle;
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_cycle <= 0;
    else
      core_cycle <= core_cycle + 1;

  // log of core-domain behavior, compared between the two wrapper sets
  int log_file;
  initial begin
    string name;
    if (!$value$plusargs("log=%s", name))
      name = "control_tb.log";
    log_file = $fopen(name, "w");
  end

  // Fake back end and front end. The back end issues an output burst in every
  // eighth cycle of its count and completes each one completion_delay cycles
  // later. It pulses layer_done once no burst is open, or with bursts still
  // open when early_done is set, as a burst held in boundary buffers would be.
  int unsigned done_delay = 30, abort_delay = 6, front_lag = 0, completion_delay = 5;
  int unsigned back_count, front_count;
  bit          back_active, front_waiting;
  bit          back_hold = 1'b0, early_done = 1'b0;
  int unsigned completions_due[$];
  int unsigned bursts_issued = 0, bursts_completed = 0, last_completion = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      back_active      <= 1'b0;
      back_count       <= 0;
      front_waiting    <= 1'b0;
      front_count      <= 0;
      layer_done       <= 1'b0;
      front_idle       <= 1'b1;
      output_issued    <= 1'b0;
      output_completed <= 1'b0;
      completions_due.delete();
    end else begin
      layer_done       <= 1'b0;
      output_issued    <= 1'b0;
      output_completed <= 1'b0;
      if (completions_due.size() != 0 && completions_due[0] == core_cycle) begin
        void'(completions_due.pop_front());
        output_completed <= 1'b1;
        bursts_completed++;
        last_completion = core_cycle + 1;
      end
      if (back_active && !back_hold && back_count % 8 == 1) begin
        completions_due.push_back(core_cycle + completion_delay);
        output_issued <= 1'b1;
        bursts_issued++;
      end

      if (layer_start) begin
        back_active <= 1'b1;
        back_count  <= done_delay;
        front_idle  <= 1'b0;
      end else if (back_active) begin
        if (layer_abort && back_count > abort_delay)
          back_count <= abort_delay;
        else if (back_count == 0 && !back_hold && (early_done || completions_due.size() == 0)) begin
          layer_done    <= 1'b1;
          back_active   <= 1'b0;
          front_waiting <= 1'b1;
          front_count   <= front_lag;
          if (front_lag == 0)
            front_idle <= 1'b1;
        end else if (back_count != 0)
          back_count <= back_count - 1;
      end
      if (front_waiting) begin
        if (front_count <= 1) begin
          front_idle    <= 1'b1;
          front_waiting <= 1'b0;
        end else
          front_count <= front_count - 1;
      end
    end

  // the cycle in which the sequencer ends a layer
  int unsigned sequencer_end = 0;

  always @(posedge clk_core)
    if (control.sequencer.layer_end)
      sequencer_end = core_cycle;

  // fake bridge drain, core domain
  int unsigned drain_delay = 37, drain_count;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      drained     <= 1'b0;
      drain_count <= 0;
    end else if (drain_request) begin
      if (drain_count >= drain_delay)
        drained <= 1'b1;
      else
        drain_count <= drain_count + 1;
    end else begin
      drained     <= 1'b0;
      drain_count <= 0;
    end

  // fake sdram controller, sdram domain
  int unsigned quiet_delay = 23, quiet_count, ready_count;

  always @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) begin
      sdram_quiet <= 1'b0;
      quiet_count <= 0;
      ready_count <= 0;
      sdram_ready <= 1'b0;
    end else begin
      if (ready_count == 200)
        sdram_ready <= 1'b1;
      else
        ready_count <= ready_count + 1;
      if (sdram_quiesce) begin
        if (quiet_count >= quiet_delay)
          sdram_quiet <= 1'b1;
        else
          quiet_count <= quiet_count + 1;
      end
    end

  // register bus monitor: one response per access, four register edges after acceptance
  int  outstanding_age = -1;
  int  accepted_count = 0, response_count = 0, wait_cycles = 0;
  bit  response_wrong = 0, response_spurious = 0;
  int  longest_wait = 0;

  always @(posedge clk_register) begin
    if (outstanding_age >= 0)
      outstanding_age++;
    if (register_response_valid) begin
      response_count++;
      if (outstanding_age < 0)
        response_spurious = 1;
      else if (outstanding_age != 4)
        response_wrong = 1;
      outstanding_age = -1;
    end
    if (outstanding_age > 4)
      response_wrong = 1;
    if (register_valid && register_ready) begin
      if (outstanding_age >= 0)
        response_wrong = 1;
      accepted_count++;
      outstanding_age = 0;
      wait_cycles = 0;
    end else if (register_valid) begin
      wait_cycles++;
      if (wait_cycles > longest_wait)
        longest_wait = wait_cycles;
    end
    if (register_ready && !rst_register_n)
      response_spurious = 1;
  end

  // trace RAM: never one address read and written in a cycle; holds are counted
  int trace_holds = 0, trace_collisions = 0;

  always @(posedge clk_core) begin
    if (control.trace.read_enable && control.trace.drain_write
        && control.trace.read_record == control.trace.write_record)
      trace_collisions++;
    if (control.trace.read_enable && control.trace.drain_valid && control.trace.drain_hold)
      trace_holds++;
  end

  // STATUS done with busy clear must not reach the core read flop while a
  // counter can still increase
  bit                done_visible = 1'b0, status_in_flop = 1'b0;
  int                done_sightings = 0, late_increments = 0;
  logic [12:0][31:0] counts_seen = '0;

  always @(posedge clk_core) begin
    if (done_visible)
      for (int n = 0; n < 13; n++)
        if (control.counters.count[n] > counts_seen[n])
          late_increments++;
    counts_seen = control.counters.count;
    if (layer_start || !rst_core_n)
      done_visible = 1'b0;
    else if (!done_visible && status_in_flop && control.core_read_data[1:0] == 2'b10) begin
      done_visible = 1'b1;
      done_sightings++;
    end
    if (register_phase)
      status_in_flop = rst_core_n && control.read_address == REG_STATUS;
  end

  // core outputs: limiter copy moves only after a phase cycle, config only at a start
  logic [7:0]    limiter_last = LIMITER_RESET;
  layer_config_t config_last = '0;
  bit            limiter_off_phase = 0, config_off_start = 0;
  int            layer_starts = 0, layer_aborts = 0;
  int unsigned   start_cycle, abort_cycle;

  always @(posedge clk_core) begin
    bit phase_before;
    phase_before = register_phase;
    #1;
    if (limiter_rate != limiter_last) begin
      if (!phase_before && rst_core_n)
        limiter_off_phase = 1;
      $fdisplay(log_file, "%0t limiter %h", $time, limiter_rate);
    end
    limiter_last = limiter_rate;
    if (layer_start) begin
      layer_starts++;
      start_cycle = core_cycle;
      $fdisplay(log_file, "%0t layer_start %h", $time, config_out);
    end
    if (config_out != config_last && !layer_start && rst_core_n)
      config_off_start = 1;
    config_last = config_out;
    if (layer_abort) begin
      layer_aborts++;
      abort_cycle = core_cycle;
      $fdisplay(log_file, "%0t layer_abort", $time);
    end
  end

  always @(drain_request, rst_core_n, core_in_reset, sdram_in_reset)
    $fdisplay(log_file, "%0t drain %b core_reset_n %b core_in_reset %b sdram_in_reset %b",
              $time, drain_request, rst_core_n, core_in_reset, sdram_in_reset);

  // register master
  int unsigned accept_time;
  bit          first_try;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input bit align = 1'b1);
    // step off any edge first, so both wrapper sets wait for the same register edge
    if (align) begin
      #1;
      @(posedge clk_register);
      #1;
    end
    register_valid      = 1'b1;
    register_write      = write;
    register_address    = address;
    register_write_data = data;
    first_try           = register_ready;
    while (!register_ready) begin
      @(posedge clk_register);
      #1;
    end
    @(posedge clk_register);
    #1;
    accept_time    = core_cycle - 1;
    register_valid = 1'b0;
    while (!register_response_valid) begin
      @(posedge clk_register);
      #1;
    end
    read_data = register_read_data;
    $fdisplay(log_file, "%0t %s %h %h -> %h", $time, write ? "write" : "read", address, data,
              read_data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic register_cycles(int count);
    #1;
    repeat (count) @(posedge clk_register);
  endtask

  task automatic core_cycles(int count);
    #1;
    repeat (count) @(posedge clk_core);
  endtask

  // descriptor tasks
  task automatic write_descriptor(descriptor_t d);
    write_register(REG_IN_BASE, 32'(d.in_base));
    write_register(REG_IN_PITCH, 32'(d.in_pitch));
    write_register(REG_OUT_BASE, 32'(d.out_base));
    write_register(REG_OUT_PITCH, 32'(d.out_pitch));
    write_register(REG_WEIGHT_BASE, 32'(d.weight_base));
    write_register(REG_PARAM_BASE, 32'(d.param_base));
    write_register(REG_SIZE, {4'd0, d.height, 4'd0, d.width});
    write_register(REG_CHANNELS, {6'd0, d.out_channels, 6'd0, d.in_channels});
    write_register(REG_MODE, {13'd0, d.f23, d.weights_resident, d.input_resident, 1'b0,
                              d.groups_per_pass, 4'd0, d.pad});
    write_register(REG_BLOCK, {20'd0, d.block_width});
  endtask

  function automatic descriptor_t good_descriptor();
    descriptor_t d = '0;
    d.in_base         = 26'h010_0000;
    d.in_pitch        = 26'd1792;
    d.out_base        = 26'h020_0000;
    d.out_pitch       = 26'd1792;
    d.weight_base     = 26'h030_0000;
    d.param_base      = 26'h038_0000;
    d.width           = 12'd28;
    d.height          = 12'd28;
    d.in_channels     = 10'd64;
    d.out_channels    = 10'd64;
    d.pad             = 4'hF;
    d.groups_per_pass = 7'd6;
    return d;
  endfunction

  function automatic logic [31:0] status_word(bit busy, bit done, logic [7:0] code, bit core_reset,
                                              bit sdram_reset);
    return {host_access_count, code, 2'd0, sdram_ready, sdram_reset, core_reset, code != 0, done,
            busy};
  endfunction

  task automatic wait_done(output logic [31:0] status);
    int polls = 0;
    do begin
      read_value(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 400);
    check(status[1], "layer reports done");
  endtask

  // core cycles from the cycle that ends with the accepting edge to the layer_start cycle
  localparam int START_LATENCY = 86;
  int unsigned   start_accept;

  task automatic start_layer();
    write_register(REG_CONTROL, 32'h1 << CONTROL_START);
    start_accept = accept_time;
  endtask

  // reference residency record, as the host sees it
  record_t record = '{default: '0};

  task automatic expect_residency(string what);
    logic [31:0] value;
    read_value(REG_RESIDENCY, value);
    check(value == {30'd0, record.weights_valid, record.input_valid},
          $sformatf("%s: RESIDENCY %h, expected %0d%0d", what, value, record.weights_valid,
                    record.input_valid));
  endtask

  // one start, checked against the reference
  task automatic run_start(descriptor_t d, string what);
    logic [31:0] status;
    logic [7:0]  expected;
    int          starts_before;
    string       mismatch;
    expected      = check_code(d, record, 1'b0);
    starts_before = layer_starts;
    write_descriptor(d);
    start_layer();
    wait_done(status);
    check(status == status_word(1'b0, 1'b1, expected, 1'b0, 1'b0),
          $sformatf("%s: STATUS %h, expected code %h", what, status, expected));
    if (expected == ERROR_NONE) begin
      check(layer_starts == starts_before + 1, {what, ": one layer_start"});
      check(start_cycle - start_accept == START_LATENCY,
            $sformatf("%s: layer_start %0d core cycles after the start was accepted", what,
                      start_cycle - start_accept));
      mismatch = config_mismatch(config_out, d);
      check(mismatch == "", {what, ": config_out field ", mismatch});
      record = record_after(d);
    end else begin
      check(layer_starts == starts_before, {what, ": refused start raises no layer_start"});
      record = '{default: '0};
    end
    expect_residency(what);
  endtask

  // a start whose code is worked out by hand, which the reference must agree with
  task automatic run_expect(descriptor_t d, string what, logic [7:0] code);
    check(check_code(d, record, 1'b0) == code,
          $sformatf("%s: reference gives code %h, by hand %h", what, check_code(d, record, 1'b0), code));
    run_start(d, what);
  endtask

  // derived values of the accepted layer by hand
  task automatic expect_shape(string what, int tiles_x, int tiles_y, int block_tiles, int blocks,
                              int groups, int passes);
    check(int'(config_out.tiles_x) == tiles_x,
          $sformatf("%s: tiles_x %0d, by hand %0d", what, config_out.tiles_x, tiles_x));
    check(int'(config_out.tiles_y) == tiles_y,
          $sformatf("%s: tiles_y %0d, by hand %0d", what, config_out.tiles_y, tiles_y));
    check(int'(config_out.block_tiles) == block_tiles,
          $sformatf("%s: block_tiles %0d, by hand %0d", what, config_out.block_tiles, block_tiles));
    check(int'(config_out.blocks) == blocks,
          $sformatf("%s: blocks %0d, by hand %0d", what, config_out.blocks, blocks));
    check(int'(config_out.groups) == groups,
          $sformatf("%s: groups %0d, by hand %0d", what, config_out.groups, groups));
    check(int'(config_out.passes) == passes,
          $sformatf("%s: passes %0d, by hand %0d", what, config_out.passes, passes));
  endtask

  task automatic expect_flags(string what, bit weights, bit input_flag);
    logic [31:0] value;
    read_value(REG_RESIDENCY, value);
    check(value == {30'd0, weights, input_flag},
          $sformatf("%s: RESIDENCY %h, by hand %0d%0d", what, value, weights, input_flag));
  endtask

  // random descriptors near the check boundaries
  function automatic int pick(int choices[]);
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    int          slots;
    d = good_descriptor();
    d.width        = 12'(pick('{0, 1, 2, 3, 4, 5, 6, 9, 28, 56, 85, 86, 170, 171, 256, 257, 340,
                                341, 342, 512, 513, 600, 2000, 2046, 2047, 4092,
                                $urandom_range(1, 400)}));
    d.height       = 12'(pick('{0, 1, 2, 3, 6, 7, 28, 56, 100, 255, 256, 257, 1000, 2046, 2047,
                                $urandom_range(1, 300)}));
    d.in_channels  = 10'(pick('{0, 1, 2, 3, 8, 16, 17, 32, 33, 64, 100, 128, 256, 257, 511, 512,
                                513, 1023, $urandom_range(1, 512)}));
    d.out_channels = 10'(pick('{0, 1, 2, 3, 4, 8, 64, 192, 193, 512, 513, 1023,
                                $urandom_range(1, 512)}));
    d.pad          = 4'($urandom_range(0, 15));
    d.f23          = 1'($urandom_range(0, 1));
    slots          = d.in_channels == 0 ? 64 : min2(64, 512 / int'(d.in_channels));
    d.groups_per_pass = 7'(pick('{0, 1, slots, slots + 1, 127, $urandom_range(1, slots)}));
    d.block_width  = 12'(pick('{0, 0, 0, 4, 8, 12, 16, 64, 6, 13, 4092, 4095,
                                4 * $urandom_range(1, 100)}));
    if ($urandom_range(0, 7) == 0)
      d.in_base[2:0] = 3'($urandom_range(1, 7));
    if ($urandom_range(0, 15) == 0)
      d.param_base[2:0] = 3'($urandom_range(1, 7));
    if ($urandom_range(0, 15) == 0)
      d.out_pitch[2:0] = 3'($urandom_range(1, 7));
    if ($urandom_range(0, 3) == 0) begin
      d.input_resident = 1'b1;
      if ($urandom_range(0, 2) != 0 && record.input_valid) begin
        d.in_base     = record.in_base;
        d.in_pitch    = record.in_pitch;
        d.width       = 12'(record.width);
        d.height      = 12'(record.height);
        d.in_channels = 10'(record.in_channels);
      end
    end
    if ($urandom_range(0, 3) == 0) begin
      d.weights_resident = 1'b1;
      if ($urandom_range(0, 2) != 0 && record.weights_valid) begin
        d.weight_base  = record.weight_base;
        d.param_base   = record.param_base;
        d.in_channels  = 10'(record.weight_in_channels);
        d.out_channels = 10'(record.out_channels);
        if ($urandom_range(0, 3) != 0)
          d.f23 = record.weights_f23;
      end
    end
    return d;
  endfunction

  // trace reading
  typedef struct {
    int unsigned timestamp;
    logic [7:0]  code;
    logic [23:0] data;
  } record_entry_t;

  task automatic read_record(int index, output record_entry_t entry);
    logic [31:0] low, high;
    read_value(16'(REG_TRACE_BASE + 16'(8 * (index % 1024))), low);
    read_value(16'(REG_TRACE_BASE + 16'(8 * (index % 1024)) + 16'd4), high);
    entry.timestamp = low;
    entry.code      = high[7:0];
    entry.data      = high[31:8];
  endtask

  task automatic trace_status(output int written, output int dropped);
    logic [31:0] value;
    read_value(REG_TRACE_STATUS, value);
    written = value[15:0];
    dropped = value[31:16];
  endtask

  // expected events, in the order the trace writes one cycle's records
  typedef struct {
    int unsigned cycle;
    logic [7:0]  code;
    logic [23:0] data;
  } expected_event_t;

  expected_event_t expected_events[$];
  bit              record_engine = 1'b0;
  logic [5:0]      stall_seen = '0;
  int unsigned     pass_number, tile_number;

  // engine stimulus and its expected counts and events
  bit          stimulus_on = 1'b0;
  int unsigned stimulus_density = 50, stall_divisor = 4;
  bit          exclusive_lane_mode = 1'b0;
  bit          running_model = 1'b0, done_model = 1'b0;
  int unsigned expected_count[13];
  int unsigned idle_cycles, end_cycle;
  int unsigned model_ends[$];

  // counts of the last layer alone, and the CYCLES of each traced layer
  int unsigned layer_counts[13];
  int unsigned layer_lengths[$];

  // the stimulus has its own generator, so process order cannot change its sequence
  int unsigned stimulus_random = 32'h2545_F491;

  function automatic int unsigned next_stimulus();
    stimulus_random ^= stimulus_random << 13;
    stimulus_random ^= stimulus_random >> 17;
    stimulus_random ^= stimulus_random << 5;
    return stimulus_random;
  endfunction

  function automatic bit chance(int percent);
    return next_stimulus() % 100 < percent;
  endfunction

  // The engine inputs are registered in their units, so those sampled at an
  // edge describe the engine cycle before it, and the memory events the cycle
  // in which they are high. The front and back ends would see layer_start one
  // cycle after it leaves the sequencer, so the layer's first engine cycle is
  // the one after layer_start. The model settles each engine cycle at the edge
  // that ends the cycle after it, with the window and the memory events it
  // saved there. The end follows from layer_done, front_idle and the output
  // bursts as they reach the block.
  bit          start_before = 1'b0, first_before = 1'b0, window_before = 1'b0, end_before = 1'b0;
  bit          in_window = 1'b0;
  int          bursts_model = 0;
  logic        limiter_before = 1'b0, grant_before = 1'b0;
  logic [1:0]  channel_before = '0;

  always @(posedge clk_core) begin
    logic [12:0] inputs;
    logic [5:0]  stall_now;
    bit          end_now;
    stall_now = {limiter_before, stall_row, stall_output, stall_tile, stall_weight, stall_bank};
    inputs    = {stall_now, tile_finished, transform_busy, lane_busy, 1'b1};
    if (record_engine && first_before)
      expected_events.push_back('{core_cycle - 1, 8'h01,
                                  {config_out.passes, config_out.groups, config_out.blocks[7:0]}});
    // every layer counts and numbers its events from zero
    if (first_before) begin
      foreach (layer_counts[n])
        layer_counts[n] = 0;
      pass_number = 0;
      tile_number = 0;
    end
    if (window_before) begin
      for (int n = 0; n < 13; n++)
        if (inputs[n]) begin
          expected_count[n]++;
          layer_counts[n]++;
        end
      if (exclusive_lane_mode && !lane_busy[0] && !stall_weight && !stall_tile && !stall_output)
        idle_cycles++;
    end
    if (record_engine) begin
      if (window_before && pass_start)
        expected_events.push_back('{core_cycle - 1, 8'h04, 24'(pass_number++)});
      if (window_before && tile_finished)
        expected_events.push_back('{core_cycle - 1, 8'h05, 24'(tile_number++)});
      for (int cause = 0; cause < 6; cause++) begin
        bit level;
        level = window_before && stall_now[cause];
        if (level != stall_seen[cause])
          expected_events.push_back('{core_cycle - 1, (level ? 8'h10 : 8'h18) + 8'(cause), 24'd0});
        stall_seen[cause] = level;
      end
      if (window_before && grant_before)
        expected_events.push_back('{core_cycle - 1, 8'h20, 24'(channel_before)});
      if (end_before)
        expected_events.push_back('{core_cycle, 8'h02, 24'd0});
    end

    // the engine cycle that ends at this edge, settled at the next one
    if (!rst_core_n) begin
      running_model = 1'b0;
      done_model    = 1'b0;
      in_window     = 1'b0;
      bursts_model  = 0;
    end
    first_before = start_before && rst_core_n;
    if (first_before)
      in_window = 1'b1;
    if (record_engine && window_before && !in_window)
      layer_lengths.push_back(layer_counts[0]);
    window_before = in_window;
    start_before = layer_start && rst_core_n;
    if (start_before) begin
      running_model = 1'b1;
      bursts_model  = 0;
    end
    bursts_model += int'(output_issued) - int'(output_completed);
    end_now = running_model && (done_model || layer_done) && front_idle && bursts_model == 0;
    if (running_model && layer_done)
      done_model = 1'b1;
    end_before = end_now;
    if (end_now) begin
      running_model = 1'b0;
      done_model    = 1'b0;
      in_window     = 1'b0;
      end_cycle     = core_cycle;
      // the sequencer sees the port one cycle later
      model_ends.push_back(core_cycle + 1);
    end
    limiter_before = stall_limiter;
    grant_before   = grant_valid;
    channel_before = grant_channel;
    #1;
    if (stimulus_on) begin
      if (exclusive_lane_mode) begin
        int choice;
        choice       = next_stimulus() % 6;
        lane_busy    = {chance(50), chance(50), choice == 0};
        stall_weight = choice == 1;
        stall_tile   = choice == 2;
        stall_output = choice == 3;
      end else begin
        lane_busy    = {chance(stimulus_density), chance(stimulus_density), chance(stimulus_density)};
        stall_weight = chance(stimulus_density / stall_divisor);
        stall_tile   = chance(stimulus_density / stall_divisor);
        stall_output = chance(stimulus_density / stall_divisor);
      end
      transform_busy = {chance(stimulus_density), chance(stimulus_density)};
      tile_finished  = chance(stimulus_density / 5);
      pass_start     = chance(stimulus_density / 10);
      stall_bank     = chance(stimulus_density / stall_divisor);
      stall_row      = chance(stimulus_density / stall_divisor);
      stall_limiter  = chance(stimulus_density / stall_divisor);
      grant_valid    = chance(stimulus_density / 3);
      grant_channel  = 2'(next_stimulus());
      // the back end never starts a pass or finishes a tile in a layer's first engine cycle
      if (first_before) begin
        tile_finished = 1'b0;
        pass_start    = 1'b0;
      end
    end
  end

  // switched between edges, away from the stimulus process at one nanosecond
  task automatic start_stimulus();
    #3;
    stimulus_on = 1'b1;
  endtask

  task automatic stop_stimulus();
    @(posedge clk_core);
    stimulus_on = 1'b0;
    #1;
    lane_busy      = '0;
    transform_busy = '0;
    tile_finished  = 1'b0;
    pass_start     = 1'b0;
    {stall_bank, stall_weight, stall_tile, stall_output, stall_row, stall_limiter} = '0;
    grant_valid    = 1'b0;
  endtask

  task automatic clear_expected_counts();
    foreach (expected_count[n])
      expected_count[n] = 0;
    idle_cycles = 0;
  endtask

  task automatic read_counters(output int unsigned counts[13]);
    logic [31:0] value;
    for (int n = 0; n < 13; n++) begin
      read_value(16'(REG_COUNTER_BASE + 16'(4 * n)), value);
      counts[n] = value;
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    for (int n = 0; n < 13; n++) begin
      read_value(16'(REG_COUNTER_BASE + 16'(4 * n)), value);
      check(value == expected_count[n],
            $sformatf("%s: counter %0d reads %0d, expected %0d", what, n, value,
                      expected_count[n]));
    end
  endtask

  // one-cycle core event in the phase cycle or in the other core cycle
  localparam int EVENT_FRONT_ERROR = 0;
  localparam int EVENT_TILE        = 1;
  localparam int EVENT_PASS        = 2;
  localparam int EVENT_GRANT       = 3;
  localparam int EVENT_BACK_ERROR  = 4;

  task automatic set_event(int which, logic value);
    case (which)
      EVENT_FRONT_ERROR:  front_memory_error = value;
      EVENT_BACK_ERROR:   back_memory_error  = value;
      EVENT_TILE:         tile_finished = value;
      EVENT_PASS:         pass_start    = value;
      default:            grant_valid   = value;
    endcase
  endtask

  task automatic pulse_in_phase(int which, bit in_phase);
    #1;
    @(posedge clk_core);
    #1;
    while (register_phase != in_phase) begin
      @(posedge clk_core);
      #1;
    end
    set_event(which, 1'b1);
    @(posedge clk_core);
    #1;
    set_event(which, 1'b0);
  endtask

  // soft reset observation
  int unsigned drained_time, core_reset_fall, core_reset_rise;
  int unsigned quiet_time, sdram_reset_fall, sdram_reset_rise;

  int unsigned request_time;
  bit          status_cleared_in_reset = 0;

  always @(posedge drained) drained_time = $time;

  // a reset status bit may only clear once its domain is out of reset
  always @(negedge core_in_reset) begin
    #1;
    if (!rst_core_n)
      status_cleared_in_reset = 1;
  end

  always @(negedge sdram_in_reset) begin
    #1;
    if (!rst_sdram_n)
      status_cleared_in_reset = 1;
  end

  always @(negedge rst_core_n) core_reset_fall = $time;
  always @(posedge rst_core_n) core_reset_rise = $time;
  always @(posedge sdram_quiet) quiet_time = $time;
  always @(negedge rst_sdram_n) sdram_reset_fall = $time;
  always @(posedge rst_sdram_n) sdram_reset_rise = $time;

  // usb watchdog observation
  realtime usb_last_edge, usb_reset_fall, usb_reset_rise, usb_restart;
  always @(posedge clk_usb) usb_last_edge = $realtime;
  always @(negedge rst_usb_n) usb_reset_fall = $realtime;
  always @(posedge rst_usb_n) usb_reset_rise = $realtime;

  // record table of the trace, read once
  record_entry_t trace_records[$];

  task automatic read_trace();
    int written, dropped;
    record_entry_t entry;
    trace_records.delete();
    trace_status(written, dropped);
    for (int n = 0; n < written && n < 1024; n++) begin
      read_record(n, entry);
      trace_records.push_back(entry);
    end
  endtask

  task automatic start_trace_record();
    write_register(REG_CONTROL, 32'h1 << CONTROL_CLEAR_TRACE);
    expected_events.delete();
    layer_lengths.delete();
    stall_seen    = '0;
    pass_number   = 0;
    tile_number   = 0;
    record_engine = 1'b1;
  endtask

  // place of a code among the records of one cycle
  function automatic int event_rank(logic [7:0] code);
    if (code >= 8'h20)
      return 11;
    if (code >= 8'h10)
      return 5 + int'(code[2:0]);
    return int'(code) - 1;
  endfunction

  // adds an event that the engine model does not produce, in trace order
  task automatic insert_event(expected_event_t entry);
    int position = 0;
    while (position < expected_events.size()
           && (expected_events[position].cycle < entry.cycle
               || (expected_events[position].cycle == entry.cycle
                   && event_rank(expected_events[position].code) <= event_rank(entry.code))))
      position++;
    expected_events.insert(position, entry);
  endtask

  // a second start whose outcome cycle is swept across the end of a running layer,
  // the outcome taking effect in the cycle before layer_start
  localparam int OUTCOME_LATENCY = START_LATENCY - 1;

  typedef struct {
    int unsigned cycle;
    logic [31:0] value;
  } status_read_t;

  int unsigned sweep_length[int];

  task automatic write_at(input logic [15:0] address, input logic [31:0] data, input int unsigned accept);
    logic [31:0] unused;
    #1;
    while (core_cycle < accept) begin
      @(posedge clk_core);
      #1;
    end
    access(1'b1, address, data, unused, 1'b0);
  endtask

  // layer length from layer_start to the sequencer's end, by the end model
  task automatic measure_length(int delay);
    logic [31:0] status;
    done_delay = delay;
    model_ends.delete();
    start_layer();
    wait_done(status);
    check(model_ends.size() == 1 && sequencer_end == model_ends[0],
          $sformatf("end model gives cycle %0d, the sequencer ends in %0d",
                    model_ends.size() ? model_ends[0] : 0, sequencer_end));
    sweep_length[delay] = model_ends[0] - start_cycle;
  endtask

  // The running layer is d; the second start writes second. resident clears
  // the record before the layer, so a resident second start depends on the
  // record that the layer sets.
  task automatic start_at_end(descriptor_t d, descriptor_t second, int offset, int delays[2],
                              bit resident);
    logic [31:0]  status;
    status_read_t reads[$];
    int           delay, starts_before;
    int unsigned  outcome, accept, layer_end, second_end;
    logic [7:0]   code;
    logic [9:0]   expected;
    record_t      before_end;
    string        what, first_wrong;
    int           wrong = 0;
    int           written, dropped, layers;
    int unsigned  counts[13], layer_open;
    bit           opened;

    // the layer length whose end puts the outcome on a register edge
    delay = delays[0];
    if ((sweep_length[delays[0]] + offset + 1) % 2 != 0)
      delay = delays[1];
    done_delay = delay;
    if (resident) begin
      write_register(REG_MODE, {13'd0, d.f23, d.weights_resident, d.input_resident, 1'b0,
                                d.groups_per_pass, 4'd0, d.pad});
      write_register(REG_CONTROL, 32'h1 << CONTROL_ABORT);
      record = '{default: '0};
    end
    before_end    = record;
    starts_before = layer_starts;
    model_ends.delete();
    start_trace_record();
    start_stimulus();
    start_layer();
    layer_end = start_accept + START_LATENCY + sweep_length[delay];
    outcome   = layer_end + offset;
    accept    = outcome - OUTCOME_LATENCY;
    what = $sformatf("%s start %0d cycles from the end", resident ? "resident" : "second", offset);
    if (resident)
      write_register(REG_MODE, {13'd0, second.f23, second.weights_resident, second.input_resident,
                                1'b0, second.groups_per_pass, 4'd0, second.pad});
    write_at(REG_CONTROL, 32'h1 << CONTROL_START, accept);
    check(accept_time == accept, $sformatf("%s: accepted in cycle %0d, planned %0d", what,
                                           accept_time, accept));

    // every STATUS read until the last layer has ended, each returning the
    // core cycle that ends at its E2
    do begin
      read_value(REG_STATUS, status);
      reads.push_back('{accept_time + 4, status});
    end while (status[0] && reads.size() < 200);
    stop_stimulus();
    record_engine = 1'b0;

    // the reference, from the cycles of the end model
    check(model_ends.size() >= 1 && model_ends[0] == layer_end,
          $sformatf("%s: layer ends in cycle %0d, planned %0d", what,
                    model_ends.size() ? model_ends[0] : 0, layer_end));
    code = outcome_code(second, before_end, record_after(d), outcome, layer_end);
    if (code == ERROR_NONE) begin
      check(layer_starts == starts_before + 2 && start_cycle == outcome + 1,
            $sformatf("%s: taken, layer_start in cycle %0d, expected the cycle after the outcome %0d",
                      what, start_cycle, outcome));
      second_end = model_ends.size() == 2 ? model_ends[1] : 0;
      record = record_after(second);
    end else begin
      check(layer_starts == starts_before + 1, $sformatf("%s: refused with %h, no layer_start", what,
                                                         code));
      record = record_after(d);
    end
    check(model_ends.size() == (code == ERROR_NONE ? 2 : 1),
          $sformatf("%s: %0d layers ended", what, model_ends.size()));
    foreach (reads[n]) begin
      logic [31:0] wanted;
      expected = status_after_start(code, reads[n].cycle, layer_end, second_end);
      wanted   = status_word(expected[0], expected[1], expected[9:2], 1'b0, 1'b0);
      if (reads[n].cycle <= outcome || reads[n].value != wanted) begin
        if (wrong == 0)
          first_wrong = $sformatf("read of cycle %0d is %h, expected %h", reads[n].cycle,
                                  reads[n].value, wanted);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d STATUS reads differ (outcome in cycle %0d, end %0d), first %s",
                                what, wrong, reads.size(), outcome, layer_end, first_wrong));
    expect_residency(what);

    // the trace of the run, with the refusal record of a refused start
    if (code != ERROR_NONE)
      insert_event('{outcome + 1, 8'h03, 24'(code)});
    trace_status(written, dropped);
    read_trace();
    check(dropped == 0 && written < 1024,
          $sformatf("%s: %0d trace records, %0d dropped", what, written, dropped));
    wrong       = 0;
    first_wrong = "";
    for (int n = 0; n < written || n < expected_events.size(); n++) begin
      string seen, wanted;
      seen   = n < written ? $sformatf("%0d %h %h", trace_records[n].timestamp, trace_records[n].code,
                                       trace_records[n].data) : "none";
      wanted = n < expected_events.size() ? $sformatf("%0d %h %h", expected_events[n].cycle,
                                                      expected_events[n].code,
                                                      expected_events[n].data) : "none";
      if (seen != wanted) begin
        if (wrong == 0)
          first_wrong = $sformatf("record %0d is %s, expected %s", n, seen, wanted);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d trace records differ from %0d events, first %s", what,
                                wrong, written, expected_events.size(), first_wrong));

    // each layer in the trace opens with one start record, and its done
    // timestamp less its start timestamp is its CYCLES
    read_counters(counts);
    wrong       = 0;
    first_wrong = "";
    layers      = 0;
    opened      = 1'b0;
    foreach (trace_records[n]) begin
      string fault = "";
      if (trace_records[n].code == 8'h01) begin
        if (opened)
          fault = $sformatf("second start record at %0d", trace_records[n].timestamp);
        else
          layer_open = trace_records[n].timestamp;
        opened = 1'b1;
      end else if (trace_records[n].code == 8'h02) begin
        int unsigned length, wanted;
        length = trace_records[n].timestamp - layer_open;
        wanted = layers < layer_lengths.size() ? layer_lengths[layers] : 0;
        if (!opened)
          fault = $sformatf("done record at %0d without a start", trace_records[n].timestamp);
        else if (length != wanted)
          fault = $sformatf("layer %0d lasts %0d, CYCLES %0d", layers, length, wanted);
        else if (layers == layer_lengths.size() - 1 && length != counts[0])
          fault = $sformatf("layer %0d lasts %0d, counter 0 reads %0d", layers, length, counts[0]);
        opened = 1'b0;
        layers++;
      end
      if (fault != "") begin
        if (wrong == 0)
          first_wrong = fault;
        wrong++;
      end
    end
    check(wrong == 0 && layers == layer_lengths.size(),
          $sformatf("%s: %0d faults in %0d traced layers of %0d, first %s", what, wrong, layers,
                    layer_lengths.size(), first_wrong));

    // counters of the last layer alone
    wrong       = 0;
    first_wrong = "";
    foreach (counts[n])
      if (counts[n] != layer_counts[n]) begin
        if (wrong == 0)
          first_wrong = $sformatf("counter %0d reads %0d, expected %0d", n, counts[n], layer_counts[n]);
        wrong++;
      end
    check(wrong == 0, $sformatf("%s: %0d of 13 counters differ from the last layer's counts, first %s",
                                what, wrong, first_wrong));
  endtask

  // sequence
  initial begin
    logic [31:0]   value, status;
    descriptor_t   d;
    record_entry_t entry;
    int            written, dropped, seed;
    logic [15:0]   unlisted[12];

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // power-on, released just after a core edge on which the register source fell,
    // so both wrapper sets put the first register edge on the same core edge
    #1 rst_por_n = 1'b0;
    #114 rst_por_n = 1'b1;
    #2000;
    check(rst_core_n && rst_register_n && rst_sdram_n && rst_usb_n, "power-on reset released");

    // register access
    section = "register";
    read_value(REG_ID, value);
    check(value == 32'h4154_4E31, $sformatf("ID reads %h", value));
    read_value(REG_SCRATCH, value);
    check(value == 32'd0, "SCRATCH resets to zero");
    write_register(REG_SCRATCH, 32'hDEAD_BEEF);
    read_value(REG_SCRATCH, value);
    check(value == 32'hDEAD_BEEF, $sformatf("SCRATCH reads back %h", value));
    read_value(REG_LIMITER, value);
    check(value == 32'h50, $sformatf("LIMITER resets to %h", value));
    check(limiter_rate == 8'h50, "limiter_rate resets to 0x50");
    write_register(REG_LIMITER, 32'hFFFF_FFA3);
    read_value(REG_LIMITER, value);
    check(value == 32'hA3, $sformatf("LIMITER keeps bits 7:0, reads %h", value));
    check(limiter_rate == 8'hA3, "limiter_rate follows LIMITER");
    write_register(REG_LIMITER, 32'h50);
    for (int n = 0; n < 10; n++) begin
      logic [15:0] address;
      logic [31:0] mask;
      address = 16'(REG_IN_BASE + 16'(4 * n));
      mask = n < 6 ? 32'h03FF_FFFF : n == 6 ? 32'h0FFF_0FFF : n == 7 ? 32'h03FF_03FF
           : n == 8 ? 32'h0007_7F0F : 32'h0000_0FFF;
      write_register(address, 32'hFFFF_FFFF);
      read_value(address, value);
      check(value == mask, $sformatf("shadow %h keeps its fields, reads %h", address, value));
      write_register(address, 32'h0);
      read_value(address, value);
      check(value == 32'h0, $sformatf("shadow %h clears", address));
    end
    unlisted = '{16'h001C, 16'h003C, 16'h0068, 16'h00FC, 16'h0134, 16'h013C, 16'h0140, 16'h1FFC,
                 16'h4000, 16'hFFFC, 16'h0006, 16'h0102};
    foreach (unlisted[n]) begin
      write_register(unlisted[n], 32'hFFFF_FFFF);
      read_value(unlisted[n], value);
      check(value == 32'd0, $sformatf("unlisted offset %h reads %h", unlisted[n], value));
    end
    read_value(REG_CONTROL, value);
    check(value == 32'd0, "CONTROL reads zero");
    read_value(REG_STATUS, status);
    check(status == status_word(1'b0, 1'b0, 8'd0, 1'b0, 1'b0),
          $sformatf("STATUS after power-on %h", status));
    check(status[5] == 1'b1, "STATUS shows SDRAM ready");
    read_value(REG_RESIDENCY, value);
    check(value == 32'd0, "RESIDENCY empty after power-on");
    read_value(REG_TRACE_STATUS, value);
    check(value == 32'd0, "TRACE_STATUS empty after power-on");

    // start checks, each code alone and then several in table order
    section = "start checks";
    d = good_descriptor();
    d.width = 0;                          run_start(d, "zero width");
    d = good_descriptor();
    d.out_channels = 0;                   run_start(d, "zero output channels");
    d = good_descriptor();
    d.in_channels = 513;                  run_start(d, "513 input channels");
    d = good_descriptor();
    d.out_channels = 513;                 run_start(d, "513 output channels");
    d = good_descriptor();
    d.groups_per_pass = 9;                run_start(d, "groups above slots");
    d = good_descriptor();
    d.groups_per_pass = 0;                run_start(d, "zero groups");
    d = good_descriptor();
    d.width = 2; d.pad = 4'h0;            run_start(d, "output width zero");
    d = good_descriptor();
    d.block_width = 14;                   run_start(d, "block width 14");
    d = good_descriptor();
    d.width = 400;                        run_start(d, "strip of 400 columns");
    d = good_descriptor();
    d.width = 180;                        run_start(d, "strip with five row slots");
    d = good_descriptor();
    d.width = 168;                        run_start(d, "strip with six row slots");
    d = good_descriptor();
    d.width = 100; d.height = 100; d.in_channels = 512; d.groups_per_pass = 1;
                                          run_start(d, "strip of 100 columns at 512 channels");
    d = good_descriptor();
    d.weight_base[1] = 1'b1;              run_start(d, "weight base unaligned");
    d = good_descriptor();
    d.out_pitch[0] = 1'b1;                run_start(d, "output pitch is not checked");
    d = good_descriptor();
    d.input_resident = 1'b1;              run_start(d, "input resident with no record");
    d = good_descriptor();
    d.width = 0; d.in_base[0] = 1'b1; d.groups_per_pass = 0;
                                          run_start(d, "zero size before groups and alignment");
    d = good_descriptor();
    d.groups_per_pass = 0; d.block_width = 6; d.weights_resident = 1'b1;
                                          run_start(d, "groups before block and residency");
    d = good_descriptor();
    d.block_width = 5; d.width = 1000;    run_start(d, "block before strip");

    // the next valid layer after a refused one, then residency
    section = "next valid layer";
    d = good_descriptor();
    d.groups_per_pass = 99;               run_start(d, "refused before a valid layer");
    d = good_descriptor();                run_start(d, "valid layer after a refusal");
    check(record.input_valid && !record.weights_valid, "28x28 64-to-64 keeps only the input");
    d = good_descriptor();
    d.input_resident = 1'b1;              run_start(d, "input-resident start matching the record");
    d.weights_resident = 1'b1;            run_start(d, "weights-resident start after ring wrap");
    d = good_descriptor();
    d.out_channels = 24; d.groups_per_pass = 8;
                                          run_start(d, "layer that keeps both");
    d.input_resident = 1'b1; d.weights_resident = 1'b1;
                                          run_start(d, "both resident");
    d.block_width = 12;                   run_start(d, "resident input needs one block");
    d.block_width = 0;                    run_start(d, "resident start after a refusal finds none");

    // F(2,3): derived values, each mode-dependent check, residency across mode changes
    section = "f23";
    d = good_descriptor();
    d.f23 = 1'b1;                         run_expect(d, "F(2,3) 28x28, 64 to 64", ERROR_NONE);
    expect_shape("F(2,3) 28x28, 64 to 64", 14, 14, 14, 1, 11, 2);
    check(config_out.desc.f23, "F(2,3) bit copied into config_out");
    d.width = 9; d.height = 13; d.pad = 4'h0; d.in_channels = 37; d.out_channels = 7;
    d.groups_per_pass = 2;                run_expect(d, "F(2,3) 9x13, 37 to 7", ERROR_NONE);
    expect_shape("F(2,3) 9x13, 37 to 7", 4, 6, 4, 1, 2, 1);
    d.f23 = 1'b0;                         run_expect(d, "F(4,3) 9x13, 37 to 7", ERROR_NONE);
    expect_shape("F(4,3) 9x13, 37 to 7", 2, 3, 2, 1, 3, 2);
    check(!config_out.desc.f23, "F(2,3) bit clear in config_out");
    d = good_descriptor();
    d.width = 40; d.height = 20; d.block_width = 12; d.f23 = 1'b1;
                                          run_expect(d, "F(2,3) column blocks", ERROR_NONE);
    expect_shape("F(2,3) column blocks", 20, 10, 6, 4, 11, 2);
    d.f23 = 1'b0;                         run_expect(d, "F(4,3) column blocks", ERROR_NONE);
    expect_shape("F(4,3) column blocks", 10, 5, 3, 4, 22, 4);
    d = good_descriptor();
    d.f23 = 1'b1; d.out_channels = 12;    run_expect(d, "F(2,3) pass of fewer groups", ERROR_NONE);
    expect_shape("F(2,3) pass of fewer groups", 14, 14, 14, 1, 2, 1);

    d = good_descriptor();
    d.f23 = 1'b1; d.height = 2047;        run_expect(d, "F(2,3) height 2047", ERROR_SIZE);
    d.height = 28; d.width = 2047;        run_expect(d, "F(2,3) width 2047", ERROR_SIZE);
    d.width = 28; d.height = 2046;        run_expect(d, "F(2,3) height 2046", ERROR_NONE);
    expect_shape("F(2,3) height 2046", 14, 1023, 14, 1, 11, 2);
    d.f23 = 1'b0; d.height = 2047;        run_expect(d, "F(4,3) height 2047", ERROR_NONE);
    expect_shape("F(4,3) height 2047", 7, 512, 7, 1, 22, 4);
    d = good_descriptor();
    d.f23 = 1'b1; d.groups_per_pass = 9;  run_expect(d, "F(2,3) groups above slots", ERROR_GROUPS);
    d = good_descriptor();
    d.f23 = 1'b1; d.width = 180;          run_expect(d, "F(2,3) strip with five row slots", ERROR_NONE);
    d.width = 256;                        run_expect(d, "F(2,3) strip with four row slots", ERROR_NONE);
    d.f23 = 1'b0;                         run_expect(d, "F(4,3) strip with four row slots", ERROR_STRIP);
    d.f23 = 1'b1; d.width = 257;          run_expect(d, "F(2,3) strip with three row slots", ERROR_STRIP);

    d = good_descriptor();
    d.out_channels = 24; d.groups_per_pass = 8;
                                          run_expect(d, "F(4,3) layer that keeps both", ERROR_NONE);
    expect_flags("F(4,3) layer that keeps both", 1'b1, 1'b1);
    d.f23 = 1'b1; d.weights_resident = 1'b1;
    run_expect(d, "weights resident in F(2,3) after an F(4,3) layer", ERROR_RESIDENCY);
    d.f23 = 1'b0; d.weights_resident = 1'b0;
                                          run_expect(d, "F(4,3) layer loads again", ERROR_NONE);
    d.f23 = 1'b1; d.input_resident = 1'b1;
    run_expect(d, "input resident across a mode change", ERROR_NONE);
    expect_flags("F(2,3) layer that keeps both", 1'b1, 1'b1);
    d.weights_resident = 1'b1;            run_expect(d, "both resident in F(2,3)", ERROR_NONE);
    d.f23 = 1'b0;
    run_expect(d, "weights resident in F(4,3) after an F(2,3) layer", ERROR_RESIDENCY);
    d = good_descriptor();
    d.out_channels = 30; d.groups_per_pass = 8;
    run_expect(d, "F(4,3) 30 channels, 10 groups in 8 slots", ERROR_NONE);
    expect_flags("F(4,3) 30 channels, 10 groups in 8 slots", 1'b0, 1'b1);
    d.f23 = 1'b1;
    run_expect(d, "F(2,3) 30 channels, 5 groups in 8 slots", ERROR_NONE);
    expect_flags("F(2,3) 30 channels, 5 groups in 8 slots", 1'b1, 1'b1);
    d.weights_resident = 1'b1; d.input_resident = 1'b1;
    run_expect(d, "F(2,3) resident start after it", ERROR_NONE);

    // MODE written while a layer runs reaches the shadow only, and the record
    // keeps the mode the layer started with
    d.weights_resident = 1'b0; d.input_resident = 1'b0;
    write_descriptor(d);
    back_hold = 1'b1;
    start_layer();
    register_cycles(60);
    write_register(REG_MODE, {13'd0, 1'b0, d.weights_resident, d.input_resident, 1'b0,
                              d.groups_per_pass, 4'd0, d.pad});
    read_value(REG_MODE, value);
    check(value[18] == 1'b0, $sformatf("MODE written while running reads %h", value));
    check(config_out.desc.f23 && int'(config_out.groups) == 5 && int'(config_out.tiles_x) == 14,
          "running layer keeps its F(2,3) copy");
    back_hold = 1'b0;
    wait_done(status);
    check(status == status_word(1'b0, 1'b1, 8'd0, 1'b0, 1'b0),
          $sformatf("layer with MODE changed under it completes, STATUS %h", status));
    record = record_after(d);
    expect_flags("layer with MODE changed under it", 1'b1, 1'b1);
    d.weights_resident = 1'b1;
    run_expect(d, "F(2,3) weights resident after MODE changed under the last layer", ERROR_NONE);

    // random descriptors against the reference
    section = "random starts";
    for (int n = 0; n < 200; n++) begin
      done_delay = $urandom_range(3, 50);
      front_lag  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0;
      run_start(random_descriptor(), $sformatf("random start %0d", n));
    end
    done_delay = 30;
    front_lag  = 0;

    // BUSY while a layer runs, and descriptor writes that reach only the shadows
    section = "busy";
    d = good_descriptor();
    d.out_channels = 24; d.groups_per_pass = 8;
    write_descriptor(d);
    back_hold = 1'b1;
    start_layer();
    register_cycles(60);
    read_value(REG_STATUS, status);
    check(status == status_word(1'b1, 1'b0, 8'd0, 1'b0, 1'b0),
          $sformatf("running layer shows busy, STATUS %h", status));
    begin
      layer_config_t running_config;
      int            starts_before;
      descriptor_t   other;
      running_config = config_out;
      starts_before  = layer_starts;
      other = good_descriptor();
      other.f23 = 1'b1;
      write_descriptor(other);
      start_layer();
      register_cycles(60);
      read_value(REG_STATUS, status);
      check(status == status_word(1'b1, 1'b0, ERROR_BUSY, 1'b0, 1'b0),
            $sformatf("start while running is refused with BUSY, done clear, STATUS %h", status));
      other.width = 0;
      write_descriptor(other);
      start_layer();
      register_cycles(60);
      read_value(REG_STATUS, status);
      check(status == status_word(1'b1, 1'b1, ERROR_SIZE, 1'b0, 1'b0),
            $sformatf("earlier checks come before BUSY, STATUS %h", status));
      check(layer_starts == starts_before, "no layer_start while running");
      check(config_out == running_config, "config_out stable while the shadows change");
      back_hold = 1'b0;
      wait_done(status);
      check(status == status_word(1'b0, 1'b1, 8'd0, 1'b0, 1'b0),
            $sformatf("running layer completes after the refusals, STATUS %h", status));
      check(config_out == running_config, "config_out stable until the next start");
      record = record_after(d);
      expect_residency("layer that completes after refusals sets the record");
    end

    // errors while a layer runs, pulses in both core cycles of a register cycle
    section = "layer errors";
    for (int n = 0; n < 4; n++) begin
      int aborts_before;
      aborts_before = layer_aborts;
      done_delay = 400;
      write_descriptor(d);
      start_layer();
      register_cycles(50);
      if (n < 2)
        pulse_in_phase(n == 0 ? EVENT_FRONT_ERROR : EVENT_BACK_ERROR, n[0]);
      else
        write_register(REG_CONTROL, 32'h1 << CONTROL_ABORT);
      core_cycles(2);
      check(layer_aborts == aborts_before + 1, "an error pulses layer_abort once");
      wait_done(status);
      check(status == status_word(1'b0, 1'b1, n < 2 ? ERROR_MEMORY : ERROR_ABORTED, 1'b0, 1'b0),
            $sformatf("error %0d ends the layer with its code, STATUS %h", n, status));
      record = '{default: '0};
      expect_residency("an error clears the record");
      done_delay = 30;
      run_start(d, "layer after an error");
    end

    // a layer that waits for front_idle after layer_done
    front_lag = 120;
    write_descriptor(d);
    start_layer();
    @(posedge layer_done);
    read_value(REG_STATUS, status);
    check(status[0] && !status[1], "busy until front_idle after layer_done");
    wait_done(status);
    check(status[2:0] == 3'b010, "layer ends when front_idle rises");
    front_lag = 0;
    write_register(REG_CONTROL, 32'h1 << CONTROL_ABORT);
    record = '{default: '0};
    expect_residency("an abort with no layer clears the record");

    // output bursts still open at layer_done hold the end until the last
    // completion has entered the block
    section = "layer end";
    early_done       = 1'b1;
    completion_delay = 150;
    done_delay       = 40;
    write_descriptor(d);
    start_layer();
    @(posedge layer_done);
    check(bursts_completed < bursts_issued, "output bursts open when layer_done rises");
    read_value(REG_STATUS, status);
    check(status[0] && !status[1], "busy while output bursts are open after layer_done");
    wait_done(status);
    check(status[2:0] == 3'b010, $sformatf("layer with late completions ends without error, STATUS %h",
                                           status));
    check(bursts_completed == bursts_issued, "every output burst completed at the end");
    check(sequencer_end == last_completion + 1,
          $sformatf("layer ends in core cycle %0d, the cycle after the last output completion %0d",
                    sequencer_end, last_completion));
    read_value(REG_COUNTER_BASE, value);
    check(value == last_completion - start_cycle,
          $sformatf("CYCLES %0d runs to the last output completion, expected %0d", value,
                    last_completion - start_cycle));
    record = record_after(d);
    expect_residency("layer with late completions sets the record");
    early_done       = 1'b0;
    completion_delay = 5;
    done_delay       = 30;

    // a second start swept over the end of a running layer, in steps of one core cycle
    section = "start at the end";
    begin
      int delays[2];
      descriptor_t resident;
      d = good_descriptor();
      d.out_channels = 24; d.groups_per_pass = 8;
      write_descriptor(d);
      measure_length(140);
      for (int delay = 141; delay < 150 && delays[1] == 0; delay++) begin
        measure_length(delay);
        if ((sweep_length[delay] + sweep_length[140]) % 2 != 0)
          delays = '{140, delay};
      end
      check(delays[1] != 0, "two layer lengths of either parity");
      record = record_after(d);

      // Stalls are held to one percent while pass, tile and grant events stay
      // in, because bursts of stall records are what fill the trace FIFO and
      // the comparison needs every event written.
      stimulus_density = 10;
      stall_divisor    = 10;
      for (int offset = -24; offset <= 100; offset++)
        start_at_end(d, d, offset, delays, 1'b0);
      resident = d;
      resident.input_resident   = 1'b1;
      resident.weights_resident = 1'b1;
      for (int offset = -6; offset <= 6; offset++)
        start_at_end(d, resident, offset, delays, 1'b1);
      stimulus_density = 50;
      stall_divisor    = 4;
      write_descriptor(d);
      done_delay = 30;
    end

    // counters
    section = "counters";
    write_register(REG_CONTROL, 32'h1 << CONTROL_CLEAR_COUNTERS);
    clear_expected_counts();
    start_stimulus();
    register_cycles(30);
    check_counters("counters hold while idle");
    clear_expected_counts();
    done_delay = 700;
    start_layer();
    wait_done(status);
    stop_stimulus();
    check_counters("counters after a layer with random events");
    check(expected_count[0] > 700, "the layer ran its length");
    start_stimulus();
    register_cycles(30);
    stop_stimulus();
    check_counters("counters hold after the layer");

    // the lane identity with mutually exclusive lane states
    exclusive_lane_mode = 1'b1;
    start_stimulus();
    clear_expected_counts();
    done_delay = 500;
    start_layer();
    wait_done(status);
    stop_stimulus();
    exclusive_lane_mode = 1'b0;
    check_counters("counters with exclusive lane states");
    begin
      logic [31:0] cycles, lane, weight, tile, output_stall;
      read_value(REG_COUNTER_BASE, cycles);
      read_value(16'(REG_COUNTER_BASE + 16'd4), lane);
      read_value(16'(REG_COUNTER_BASE + 16'd32), weight);
      read_value(16'(REG_COUNTER_BASE + 16'd36), tile);
      read_value(16'(REG_COUNTER_BASE + 16'd40), output_stall);
      check(cycles == lane + weight + tile + output_stall + idle_cycles,
            $sformatf("CYCLES %0d = LANE0 %0d + weight %0d + tile %0d + output %0d + D %0d",
                      cycles, lane, weight, tile, output_stall, idle_cycles));
    end

    // a clear in mid-layer restarts the count in the core cycle after the phase cycle
    start_stimulus();
    clear_expected_counts();
    done_delay = 600;
    start_layer();
    register_cycles(100);
    write_register(REG_CONTROL, 32'h1 << CONTROL_CLEAR_COUNTERS);
    begin
      int unsigned clear_cycle;
      clear_cycle = accept_time + 2;
      wait_done(status);
      stop_stimulus();
      read_value(REG_COUNTER_BASE, value);
      check(value == end_cycle - clear_cycle,
            $sformatf("CYCLES after a clear %0d, expected %0d", value, end_cycle - clear_cycle));
    end
    write_register(REG_CONTROL, 32'h1 << CONTROL_CLEAR_COUNTERS);
    clear_expected_counts();
    check_counters("CONTROL clear zeroes every counter");

    // one-cycle events launched in either core cycle of a register cycle
    section = "phase";
    done_delay = 300;
    clear_expected_counts();
    start_layer();
    register_cycles(60);
    pulse_in_phase(EVENT_TILE, 1'b1);
    pulse_in_phase(EVENT_TILE, 1'b0);
    pulse_in_phase(EVENT_PASS, 1'b1);
    pulse_in_phase(EVENT_PASS, 1'b0);
    wait_done(status);
    read_value(16'(REG_COUNTER_BASE + 16'd24), value);
    check(value == 2, $sformatf("tile pulses in both core cycles counted, TILES %0d", value));
    check_counters("counters after phase pulses");

    // trace: sparse events are all kept, with the layer's start and done records
    section = "trace";
    start_trace_record();
    stimulus_density = 2;
    start_stimulus();
    done_delay  = 400;
    clear_expected_counts();
    start_layer();
    wait_done(status);
    stop_stimulus();
    record_engine = 1'b0;
    trace_status(written, dropped);
    read_trace();
    check(dropped == 0, $sformatf("sparse events are not dropped, %0d dropped", dropped));
    check(written == expected_events.size(), $sformatf("%0d records for %0d events", written,
                                                       expected_events.size()));
    begin
      bit same;
      same = written == expected_events.size();
      for (int n = 0; same && n < written; n++)
        same = trace_records[n].timestamp == expected_events[n].cycle
            && trace_records[n].code == expected_events[n].code
            && trace_records[n].data == expected_events[n].data;
      check(same, "sparse trace matches the events exactly");
      check(written >= 2 && trace_records[written - 1].code == 8'h02
            && trace_records[written - 1].timestamp - trace_records[0].timestamp
               == expected_count[0],
            "CYCLES equals the distance of the done and start records");
    end

    // dense events overflow the FIFO: drops are whole cycles, counted exactly
    start_trace_record();
    stimulus_density = 100;
    start_stimulus();
    done_delay  = 150;
    start_layer();
    wait_done(status);
    stop_stimulus();
    record_engine    = 1'b0;
    stimulus_density = 50;
    trace_status(written, dropped);
    read_trace();
    begin
      int kept, missing, position, cycle_events;
      bit order_ok;
      kept     = 0;
      missing  = 0;
      order_ok = 1;
      position = 0;
      check(dropped > 0, $sformatf("dense events overflow the FIFO, %0d dropped", dropped));
      check(written < 1024, "trace fits the RAM for the comparison");
      for (int n = 0; n < expected_events.size(); n += cycle_events) begin
        int unsigned cycle;
        cycle = expected_events[n].cycle;
        cycle_events = 0;
        while (n + cycle_events < expected_events.size()
               && expected_events[n + cycle_events].cycle == cycle)
          cycle_events++;
        if (position < written && trace_records[position].timestamp == cycle)
          for (int k = 0; k < cycle_events; k++) begin
            if (position >= written || trace_records[position].timestamp != cycle
                || trace_records[position].code != expected_events[n + k].code
                || trace_records[position].data != expected_events[n + k].data)
              order_ok = 0;
            position++;
            kept++;
          end
        else
          missing += cycle_events;
      end
      check(order_ok && position == written, "kept records match the events of their cycle in order");
      check(missing == dropped, $sformatf("dropped count %0d equals the missing events %0d",
                                          dropped, missing));
      check(kept + missing == expected_events.size(),
            "every event is either written or counted as dropped");
    end

    // a read of the record being drained holds the drain, swept over the relative timing
    begin
      record_entry_t old_entries[16], new_entry;
      int holds_before;
      write_register(REG_CONTROL, 32'h1 << CONTROL_CLEAR_TRACE);
      done_delay = 20;
      for (int n = 0; n < 8; n++) begin
        start_layer();
        wait_done(status);
      end
      for (int n = 0; n < 16; n++)
        read_record(n, old_entries[n]);
      write_register(REG_CONTROL, 32'h1 << CONTROL_CLEAR_TRACE);
      holds_before = trace_holds;
      done_delay = 3000;
      start_layer();
      register_cycles(60);
      for (int offset = 0; offset < 14; offset++) begin
        int index;
        logic [31:0] low;
        trace_status(written, dropped);
        index = written;
        fork
          read_value(16'(REG_TRACE_BASE + 16'(8 * index)), low);
          begin
            repeat (offset) @(posedge clk_core);
            #1;
            grant_channel = 2'(offset);
            set_event(EVENT_GRANT, 1'b1);
            @(posedge clk_core);
            #1;
            set_event(EVENT_GRANT, 1'b0);
          end
        join
        register_cycles(4);
        read_record(index, new_entry);
        check(new_entry.code == 8'h20 && new_entry.data == 24'(offset & 3),
              $sformatf("record %0d written after the read, code %h", index, new_entry.code));
        check(low == old_entries[index].timestamp || low == new_entry.timestamp,
              $sformatf("colliding read of record %0d returns the old or new record, reads %h",
                        index, low));
      end
      write_register(REG_CONTROL, 32'h1 << CONTROL_ABORT);
      wait_done(status);
      done_delay = 30;
      check(trace_holds > holds_before, $sformatf("a read met the drain (%0d holds)",
                                                  trace_holds - holds_before));
      check(trace_collisions == 0, "trace RAM never reads and writes one address in a cycle");
    end

    // core soft reset in mid-layer, then an access in the first register cycle after it
    section = "core soft reset";
    d = good_descriptor();
    d.out_channels = 24; d.groups_per_pass = 8;
    run_start(d, "layer before the core reset");
    write_register(REG_SCRATCH, 32'h1234_5678);
    done_delay  = 5000;
    drain_delay = 400;
    start_stimulus();
    start_layer();
    register_cycles(40);
    request_time = $time;
    write_register(REG_CONTROL, 32'h1 << CONTROL_CORE_RESET);
    begin
      logic [31:0] counter, trace_word;
      read_value(REG_STATUS, status);
      read_value(REG_COUNTER_BASE, counter);
      read_value(REG_TRACE_STATUS, trace_word);
      check(!drained && rst_core_n, "reads made while the bridge drains");
      check(status == status_word(1'b0, 1'b0, 8'd0, 1'b1, 1'b0),
            $sformatf("STATUS while the core reset is pending %h", status));
      check(counter == 0 && trace_word == 0, "core-side registers read zero");
    end
    check(!core_reset_request, "request dropped once seen");
    if (core_reset_fall < request_time)
      @(negedge rst_core_n);
    #1;
    check(drained_time > request_time && drained_time < core_reset_fall,
          "core not reset before the bridge has drained");
    check(core_reset_fall - drained_time < 200, "core reset follows drained");
    stop_stimulus();
    begin
      logic [31:0] counter;
      read_value(REG_COUNTER_BASE, counter);
      check(counter == 0, "counter reads zero in core reset");
    end
    if (core_in_reset)
      @(negedge core_in_reset);
    #1;
    access(1'b1, REG_CONTROL, 32'h1 << CONTROL_START, value, 1'b0);
    check(first_try, "register port ready in the first cycle after the core reset");
    check(core_reset_rise - core_reset_fall >= 4 * 40, "core reset held four register cycles");
    record = '{default: '0};
    done_delay = 30;
    wait_done(status);
    check(status == status_word(1'b0, 1'b1, 8'd0, 1'b0, 1'b0),
          $sformatf("start in the first cycle after the reset runs, STATUS %h", status));
    read_value(REG_SCRATCH, value);
    check(value == 32'h1234_5678, "register block keeps its contents");
    read_value(REG_WEIGHT_BASE, value);
    check(value == 32'(d.weight_base), "descriptor shadows keep their contents");
    read_value(REG_TRACE_STATUS, value);
    check(value[15:0] == 2, $sformatf("trace restarts after the reset, %0d records", value[15:0]));
    record = record_after(d);
    expect_residency("record set by the layer after the reset");

    // a core reset with no layer and the bridge already idle
    drain_delay = 0;
    write_register(REG_CONTROL, 32'h1 << CONTROL_CORE_RESET);
    if (core_in_reset)
      @(negedge core_in_reset);
    #1;
    access(1'b0, REG_RESIDENCY, 32'd0, value, 1'b0);
    check(first_try && value == 0, "core reset clears the residency record");
    record = '{default: '0};

    // sdram soft reset
    section = "sdram soft reset";
    quiet_delay = 23;
    request_time = $time;
    write_register(REG_CONTROL, 32'h1 << CONTROL_SDRAM_RESET);
    read_value(REG_STATUS, status);
    check(status[4], "STATUS shows the SDRAM in reset");
    if (sdram_reset_fall < request_time)
      @(negedge rst_sdram_n);
    #1;
    check(quiet_time > request_time && quiet_time < sdram_reset_fall,
          "SDRAM domain not reset before quiet");
    check(sdram_reset_fall - quiet_time < 200, "SDRAM reset follows quiet");
    check(!sdram_quiesce, "quiesce drops in the reset");
    if (sdram_in_reset)
      @(negedge sdram_in_reset);
    check(rst_sdram_n, "SDRAM domain out of reset when the status clears");
    check(sdram_reset_rise - sdram_reset_fall >= 3 * 40, "SDRAM reset held");
    #1;
    access(1'b0, REG_STATUS, 32'd0, status, 1'b0);
    check(first_try, "register port ready in the first cycle after the SDRAM reset");
    check(status[5:3] == 3'b000, $sformatf("STATUS after the SDRAM reset %h", status));
    register_cycles(100);
    read_value(REG_STATUS, status);
    check(status[5], "SDRAM ready returns");

    // usb clock watchdog
    section = "usb watchdog";
    usb_reset_fall = 0;
    register_cycles(500);
    check(rst_usb_n, "running USB clock keeps the usb domain out of reset");
    check(usb_reset_fall == 0, "no false watchdog reset with the clock running");
    usb_running = 1'b0;
    #2000;
    check(!rst_usb_n, "stopped USB clock puts the usb domain in reset");
    check(usb_reset_fall - usb_last_edge >= 16 * 40 && usb_reset_fall - usb_last_edge <= 19 * 40,
          $sformatf("watchdog fires %0t after the last USB edge", usb_reset_fall - usb_last_edge));
    read_value(REG_STATUS, status);
    check(status[31:16] == host_access_count, "register access works with the USB clock stopped");
    usb_running = 1'b1;
    usb_restart = $realtime;
    #3000;
    check(rst_usb_n, "usb domain leaves reset when the clock returns");
    check(usb_reset_rise > usb_reset_fall && usb_reset_rise - usb_last_edge < 100,
          "usb reset released on a usb edge");
    check(usb_reset_rise - usb_restart < 560,
          $sformatf("usb reset released %0t after the clock returns", usb_reset_rise - usb_restart));

    // bus totals and core-output rules over the whole run
    section = "register bus";
    register_cycles(10);
    check(accepted_count == response_count,
          $sformatf("%0d accesses, %0d responses", accepted_count, response_count));
    check(!response_wrong && !response_spurious,
          "every access answered once, on the third register edge after its acceptance");
    check(longest_wait < 60, $sformatf("longest wait for ready %0d register cycles", longest_wait));
    check(!limiter_off_phase, "limiter_rate changes only after a phase cycle");
    check(!config_off_start, "config_out changes only with layer_start");
    check(!status_cleared_in_reset, "reset status bits clear only after the reset ends");
    check(done_sightings > 0 && late_increments == 0,
          $sformatf("no counter increases after STATUS done reaches the read flop (%0d layers, %0d late)",
                    done_sightings, late_increments));

    $display("longest wait for register_ready: %0d register cycles", longest_wait);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "control unit test failed");
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL time-out in section %s", section);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control unit test timed out");
  end

endmodule
