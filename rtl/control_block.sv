module control_block
  import npu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  output logic                    reset_released,
  input  logic                    register_phase,
  input  logic                    clk_register,
  input  logic                    rst_register_n,

  // register bus slave, register domain
  input  logic                    register_valid,
  output logic                    register_ready,
  input  logic                    register_write,
  input  logic [15:0]             register_address,
  input  logic [31:0]             register_write_data,
  output logic                    register_response_valid,
  output logic [31:0]             register_read_data,
  input  logic [15:0]             host_access_count,

  // layer control, core domain
  output logic                    layer_start,
  output logic                    layer_abort,
  output layer_config_t           config_out,
  input  logic                    layer_done,
  input  logic                    front_idle,
  input  logic                    front_memory_error,
  input  logic                    back_memory_error,
  input  logic                    output_issued,
  input  logic                    output_completed,

  // soft resets and status, register domain requests
  output logic                    core_reset_request,
  output logic                    sdram_reset_request,
  input  logic                    core_in_reset,
  input  logic                    sdram_in_reset,
  input  logic                    sdram_ready,
  output logic [7:0]              limiter_rate,

  // counter and trace events, core domain
  input  logic [LANE_COUNT-1:0]   lane_busy,
  input  logic [1:0]              transform_busy,
  input  logic                    tile_finished,
  input  logic                    pass_start,
  input  logic                    stall_bank,
  input  logic                    stall_weight,
  input  logic                    stall_tile,
  input  logic                    stall_output,
  input  logic                    stall_row,
  input  logic                    stall_limiter,
  input  logic                    grant_valid,
  input  logic [1:0]              grant_channel
);

  // core reset branch: the sequencer, and the counters and trace with the rest
  logic rst_sequencer_n, rst_events_n;

  core_reset_branch #(.SPLIT(2)) reset_branch (
    .clk (clk_core), .rst_n (rst_core_n),
    .rst_split_n ({rst_events_n, rst_sequencer_n}),
    .released    (reset_released)
  );

  // register domain
  descriptor_t shadow;
  logic [7:0]  limiter;
  logic        command_start, command_abort, command_clear_counters, command_clear_trace;
  logic        core_request;
  logic [15:0] core_address;
  logic [31:0] core_read_data;
  logic        core_checking;

  control_registers registers (
    .clk (clk_register), .rst_n (rst_register_n),
    .register_valid, .register_ready, .register_write, .register_address,
    .register_write_data, .register_response_valid, .register_read_data,
    .host_access_count,
    .shadow, .limiter,
    .command_start, .command_abort, .command_clear_counters, .command_clear_trace,
    .core_reset_request, .sdram_reset_request,
    .core_in_reset, .sdram_in_reset, .sdram_ready,
    .core_request, .core_address, .core_read_data, .core_checking
  );

  // register-domain signals are sampled by the core only in a phase cycle
  logic start_request, abort_request, clear_counters, clear_trace;

  assign start_request  = register_phase && command_start;
  assign abort_request  = register_phase && command_abort;
  assign clear_counters = register_phase && command_clear_counters;
  assign clear_trace    = register_phase && command_clear_trace;

  // Every core input from another unit is registered again as it enters, so
  // only wiring lies between the two units. An engine event reaches the
  // counters two cycles after its engine cycle.
  logic                  done_entered, front_idle_entered;
  logic                  front_error_entered, back_error_entered;
  logic                  issued_entered, completed_entered;
  logic [LANE_COUNT-1:0] lane_busy_entered;
  logic [1:0]            transform_busy_entered;
  logic                  tile_finished_entered, pass_start_entered;
  logic [4:0]            engine_stall_entered;
  logic                  limiter_stall_entered, grant_entered;
  logic [1:0]            grant_channel_entered;

  always_ff @(posedge clk_core or negedge rst_events_n)
    if (!rst_events_n) begin
      done_entered           <= 1'b0;
      front_idle_entered     <= 1'b1;
      front_error_entered    <= 1'b0;
      back_error_entered     <= 1'b0;
      issued_entered         <= 1'b0;
      completed_entered      <= 1'b0;
      lane_busy_entered      <= '0;
      transform_busy_entered <= '0;
      tile_finished_entered  <= 1'b0;
      pass_start_entered     <= 1'b0;
      engine_stall_entered   <= '0;
      limiter_stall_entered  <= 1'b0;
      grant_entered          <= 1'b0;
      grant_channel_entered  <= '0;
    end else begin
      done_entered           <= layer_done;
      front_idle_entered     <= front_idle;
      front_error_entered    <= front_memory_error;
      back_error_entered     <= back_memory_error;
      issued_entered         <= output_issued;
      completed_entered      <= output_completed;
      lane_busy_entered      <= lane_busy;
      transform_busy_entered <= transform_busy;
      tile_finished_entered  <= tile_finished;
      pass_start_entered     <= pass_start;
      engine_stall_entered   <= {stall_row, stall_output, stall_tile, stall_weight, stall_bank};
      limiter_stall_entered  <= stall_limiter;
      grant_entered          <= grant_valid;
      grant_channel_entered  <= grant_channel;
    end

  // sequencer
  logic       checking, launching, running;
  logic       status_done, status_error;
  logic [7:0] status_code;
  logic       input_held, weights_held;
  logic       event_end, event_error, event_refused;
  logic [7:0] event_end_code, event_error_code, event_refused_code;

  layer_sequencer sequencer (
    .clk (clk_core), .rst_n (rst_sequencer_n),
    .start_request, .abort_request, .shadow,
    .layer_start, .layer_abort, .config_out,
    .layer_done (done_entered), .front_idle (front_idle_entered),
    .memory_error (front_error_entered || back_error_entered),
    .output_issued (issued_entered), .output_completed (completed_entered),
    .checking, .launching, .running, .status_done, .status_error, .status_code,
    .input_held, .weights_held,
    .event_end, .event_end_code, .event_error, .event_error_code,
    .event_refused, .event_refused_code
  );

  // The front and back ends see a start two cycles after the sequencer decides
  // it, and their events come back two cycles after their engine cycle. The
  // counting window, the clears, the memory system's events and the
  // sequencer's trace events are delayed here to match, so counts and
  // timestamps are those of the engine cycle. A start can launch in the cycle
  // after a layer ends, so running can be low for a single cycle between
  // layers, and the window opens only after three cycles of running.
  logic [1:0] running_late;
  logic       counting, clear_late, counter_clear, trace_clear_late, trace_clear;
  logic       launch_event;
  logic [1:0] error_late, refused_late;
  logic [7:0] error_code_late, refused_code_late;
  logic       end_event;
  logic [7:0] end_event_code, error_event_code, refused_event_code;
  logic       limiter_stall, grant_event;
  logic [1:0] grant_event_channel;

  always_ff @(posedge clk_core or negedge rst_events_n)
    if (!rst_events_n) begin
      running_late        <= '0;
      counting            <= 1'b0;
      clear_late          <= 1'b0;
      counter_clear       <= 1'b0;
      trace_clear_late    <= 1'b0;
      trace_clear         <= 1'b0;
      launch_event        <= 1'b0;
      error_late          <= '0;
      refused_late        <= '0;
      error_code_late     <= '0;
      refused_code_late   <= '0;
      end_event           <= 1'b0;
      end_event_code      <= '0;
      error_event_code    <= '0;
      refused_event_code  <= '0;
      limiter_stall       <= 1'b0;
      grant_event         <= 1'b0;
      grant_event_channel <= '0;
    end else begin
      running_late        <= {running_late[0], running};
      counting            <= running && running_late[0] && running_late[1];
      clear_late          <= clear_counters;
      counter_clear       <= clear_late || launching;
      trace_clear_late    <= clear_trace;
      trace_clear         <= trace_clear_late;
      // The start record is taken from the first counting cycle rather than
      // from a copy of layer_start, which synthesis would merge with the
      // boundary registers of the start.
      launch_event        <= running && running_late[0] && running_late[1] && !counting;
      error_late          <= {error_late[0], event_error};
      refused_late        <= {refused_late[0], event_refused};
      error_code_late     <= event_error_code;
      refused_code_late   <= event_refused_code;
      end_event           <= event_end;
      end_event_code      <= event_end_code;
      error_event_code    <= error_code_late;
      refused_event_code  <= refused_code_late;
      limiter_stall       <= limiter_stall_entered;
      grant_event         <= grant_entered;
      grant_event_channel <= grant_channel_entered;
    end

  // counters
  logic [5:0]  stall;
  logic        counter_read;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  assign stall = {limiter_stall, engine_stall_entered};

  event_counters counters (
    .clk (clk_core), .rst_n (rst_events_n),
    .clear (counter_clear),
    .running (counting), .lane_busy (lane_busy_entered), .transform_busy (transform_busy_entered),
    .tile_finished (tile_finished_entered), .stall,
    .select (counter_select), .value (counter_value)
  );

  // trace
  logic        read_pending;
  logic [15:0] read_address;
  logic        trace_window, trace_read;
  logic [63:0] trace_data;
  logic [15:0] records_written, events_dropped;

  assign trace_window = read_address[15:13] == REG_TRACE_BASE[15:13] && read_address[1:0] == 2'd0;
  assign trace_read   = read_pending && trace_window;

  trace_capture trace (
    .clk (clk_core), .rst_n (rst_events_n), .clear (trace_clear), .running (counting),
    .layer_launch (launch_event),
    .layer_launch_data ({config_out.passes, config_out.groups, config_out.blocks[7:0]}),
    .layer_end (end_event), .layer_end_code (end_event_code),
    .layer_error (error_late[1]), .layer_error_code (error_event_code),
    .start_refused (refused_late[1]), .start_refused_code (refused_event_code),
    .pass_start (pass_start_entered), .tile_finished (tile_finished_entered), .stall,
    .grant_valid (grant_event), .grant_channel (grant_event_channel),
    .read_enable (trace_read), .read_record (read_address[12:3]), .read_data (trace_data),
    .records_written, .events_dropped
  );

  // core read port
  logic [31:0] core_value;

  assign counter_read   = read_address[15:6] == REG_COUNTER_BASE[15:6] && read_address[1:0] == 2'd0;
  assign counter_select = read_address[5:2];

  always_comb begin
    core_value = '0;
    if (trace_window)
      core_value = read_address[2] ? trace_data[63:32] : trace_data[31:0];
    else if (counter_read)
      core_value = counter_value;
    else
      case (read_address)
        REG_STATUS:       core_value = {16'd0, status_code, 5'd0, status_error, status_done,
                                        checking || running};
        REG_RESIDENCY:    core_value = {30'd0, weights_held, input_held};
        REG_TRACE_STATUS: core_value = {events_dropped, records_written};
        default:          core_value = '0;
      endcase
  end

  // core flops bound for the register domain load only in a phase cycle
  always_ff @(posedge clk_core or negedge rst_events_n)
    if (!rst_events_n) begin
      read_pending   <= 1'b0;
      read_address   <= '0;
      core_read_data <= '0;
      core_checking  <= 1'b0;
      limiter_rate   <= LIMITER_RESET;
    end else begin
      read_pending <= register_phase && core_request;
      if (register_phase) begin
        if (core_request)
          read_address <= core_address;
        core_read_data <= core_value;
        core_checking  <= checking;
        limiter_rate   <= limiter;
      end
    end

endmodule
