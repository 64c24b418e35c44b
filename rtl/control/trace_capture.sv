module trace_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        running,

  // sequencer events
  input  logic        layer_launch,
  input  logic [23:0] layer_launch_data,
  input  logic        layer_end,
  input  logic [7:0]  layer_end_code,
  input  logic        layer_error,
  input  logic [7:0]  layer_error_code,
  input  logic        start_refused,
  input  logic [7:0]  start_refused_code,

  // engine events, recorded only while a layer runs
  input  logic        pass_start,
  input  logic        tile_finished,
  input  logic [5:0]  stall,
  input  logic        grant_valid,
  input  logic [1:0]  grant_channel,

  // register read port
  input  logic        read_enable,
  input  logic [9:0]  read_record,
  output logic [63:0] read_data,
  output logic [15:0] records_written,
  output logic [15:0] events_dropped
);

  localparam int SOURCES = 13;
  localparam int DEPTH   = 4;

  localparam logic [7:0] CODE_LAYER_START = 8'h01;
  localparam logic [7:0] CODE_LAYER_DONE  = 8'h02;
  localparam logic [7:0] CODE_LAYER_ERROR = 8'h03;
  localparam logic [7:0] CODE_PASS_START  = 8'h04;
  localparam logic [7:0] CODE_TILE_DONE   = 8'h05;
  localparam logic [7:0] CODE_STALL_BEGIN = 8'h10;
  localparam logic [7:0] CODE_STALL_END   = 8'h18;
  localparam logic [7:0] CODE_DMA_GRANT   = 8'h20;

  // One FIFO entry holds every event of one core cycle. The valid bits are
  // kept apart from the record, because only they are reset.
  typedef struct packed {
    logic [31:0]        timestamp;
    logic [23:0]        launch_data;
    logic [7:0]         end_code;
    logic [7:0]         error_code;
    logic [7:0]         refused_code;
    logic [7:0]         pass_index;
    logic [23:0]        tile_index;
    logic [5:0]         stall_level;
    logic [1:0]         channel;
  } record_t;

  logic [31:0] timestamp;
  logic [7:0]  pass_index;
  logic [23:0] tile_index;
  logic [5:0]  stall_level, stall_previous, stall_change;
  record_t     incoming;
  logic [SOURCES-1:0] incoming_valid;

  assign stall_level  = stall & {6{running}};
  assign stall_change = stall_level ^ stall_previous;

  assign incoming_valid = {grant_valid && running, stall_change, tile_finished && running,
                           pass_start && running, start_refused, layer_error, layer_end,
                           layer_launch};

  always_comb begin
    incoming.timestamp    = timestamp;
    incoming.launch_data  = layer_launch_data;
    incoming.end_code     = layer_end_code;
    incoming.error_code   = layer_error_code;
    incoming.refused_code = start_refused_code;
    incoming.pass_index   = pass_index;
    incoming.tile_index   = tile_index;
    incoming.stall_level  = stall_level;
    incoming.channel      = grant_channel;
  end

  // engine state behind the events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      // Every input arrives two cycles after the cycle it describes, so the
      // count starts two below zero and stamps each event with its own cycle.
      timestamp      <= 32'hFFFF_FFFE;
      pass_index     <= '0;
      tile_index     <= '0;
      stall_previous <= '0;
    end else begin
      timestamp      <= timestamp + 32'd1;
      stall_previous <= stall_level;
      // a layer's count starts with the events of its launch cycle
      if (layer_launch) begin
        pass_index <= 8'(pass_start && running);
        tile_index <= 24'(tile_finished && running);
      end else begin
        if (pass_start && running)
          pass_index <= pass_index + 8'd1;
        if (tile_finished && running)
          tile_index <= tile_index + 24'd1;
      end
    end

  // The entry is registered before the FIFO, so the inputs from across the die
  // meet a gate or two before a flop. The FIFO, its counts and its clear work
  // one cycle later, on an entry stamped as it arrived.
  record_t            staged;
  logic [SOURCES-1:0] staged_valid;
  logic               staged_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staged_valid <= '0;
      staged_clear <= 1'b0;
    end else begin
      staged_valid <= incoming_valid;
      staged_clear <= clear;
    end

  // A record is read only under its valid bits, written in the same cycle,
  // so the records of the stage and the FIFO need no reset.
  always_ff @(posedge clk) staged <= incoming;

  // event fifo
  record_t [DEPTH-1:0]      fifo;
  logic [DEPTH-1:0][SOURCES-1:0] fifo_valid;
  logic [1:0]               head, tail;
  logic [2:0]               fill;
  logic                     push, pop, full;
  logic [SOURCES-1:0]       served, remaining, pick;
  logic [$clog2(SOURCES+1)-1:0] staged_count;
  record_t                  current;
  logic [SOURCES-1:0]       current_valid;
  logic [5:0]               current_stall_level;

  assign full    = fill == 3'(DEPTH);
  assign current = fifo[head];
  assign current_valid = fifo_valid[head];
  assign current_stall_level = current.stall_level;
  assign push    = |staged_valid && !full;

  always_comb begin
    staged_count = '0;
    for (int n = 0; n < SOURCES; n++)
      staged_count = staged_count + 4'(staged_valid[n]);
  end

  // drain, lowest source first, one record a cycle
  logic       drain_valid, drain_hold, drain_write;
  logic [9:0] write_record;
  logic [7:0] record_code;
  logic [23:0] record_data;

  assign remaining   = fill != 3'd0 ? current_valid & ~served : '0;
  assign pick        = remaining & (~remaining + 13'd1);
  assign drain_valid = |remaining;
  assign write_record = records_written[9:0];

  // A register read of the record being drained would read and write one
  // address, so the drain waits a cycle.
  assign drain_hold  = read_enable && read_record == write_record;
  assign drain_write = drain_valid && !drain_hold && !staged_clear;
  assign pop         = drain_write && (remaining & ~pick) == '0;

  always_comb begin
    record_code = CODE_DMA_GRANT;
    record_data = {22'd0, current.channel};
    if (pick[0]) begin
      record_code = CODE_LAYER_START;
      record_data = current.launch_data;
    end else if (pick[1]) begin
      record_code = CODE_LAYER_DONE;
      record_data = {16'd0, current.end_code};
    end else if (pick[2]) begin
      record_code = CODE_LAYER_ERROR;
      record_data = {16'd0, current.error_code};
    end else if (pick[3]) begin
      record_code = CODE_LAYER_ERROR;
      record_data = {16'd0, current.refused_code};
    end else if (pick[4]) begin
      record_code = CODE_PASS_START;
      record_data = {16'd0, current.pass_index};
    end else if (pick[5]) begin
      record_code = CODE_TILE_DONE;
      record_data = current.tile_index;
    end else begin
      for (int cause = 0; cause < 6; cause++)
        if (pick[6 + cause]) begin
          record_code = (current_stall_level[cause] ? CODE_STALL_BEGIN : CODE_STALL_END) + 8'(cause);
          record_data = '0;
        end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_valid      <= '0;
      head            <= '0;
      tail            <= '0;
      fill            <= '0;
      served          <= '0;
      records_written <= '0;
      events_dropped  <= '0;
    end else if (staged_clear) begin
      head            <= '0;
      tail            <= '0;
      fill            <= '0;
      served          <= '0;
      records_written <= '0;
      events_dropped  <= '0;
    end else begin
      if (push) begin
        fifo_valid[tail] <= staged_valid;
        tail             <= tail + 2'd1;
      end else if (full && |staged_valid) begin
        if (events_dropped > 16'hFFFF - 16'(staged_count))
          events_dropped <= 16'hFFFF;
        else
          events_dropped <= events_dropped + 16'(staged_count);
      end

      if (drain_write) begin
        records_written <= records_written + 16'd1;
        served          <= pop ? '0 : served | pick;
      end

      if (pop)
        head <= head + 2'd1;
      fill <= fill + 3'(push) - 3'(pop);
    end

  always_ff @(posedge clk)
    if (push && !staged_clear) fifo[tail] <= staged;

  sram_two_port #(.WIDTH(64), .DEPTH_LOG2(10)) records (
    .clk,
    .write_enable  (drain_write),
    .write_address (write_record),
    .write_data    ({record_data, record_code, current.timestamp}),
    .read_enable,
    .read_address  (read_record),
    .read_data
  );

endmodule
