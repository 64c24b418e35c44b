module memory_system
  import npu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // core reset tree, the branch of the core side and the links, and the release flag
  output logic                    rst_bridge_n,
  output logic                    reset_released,
  input  logic                    clk_sdram,
  input  logic                    rst_sdram_n,

  // channels 0 input, 1 weight, 2 output, 3 host
  input  logic [3:0]              request_valid,
  output logic [3:0]              request_ready,
  input  bridge_request_t [3:0]   request,
  input  logic [3:0]              write_valid,
  output logic [3:0]              write_ready,
  input  logic [3:0][63:0]        write_data,
  input  logic [3:0][7:0]         write_mask,
  output logic [3:0]              read_valid,
  output logic [63:0]             read_data,
  output logic                    read_last,
  output logic [3:0]              done_valid,
  output logic                    done_error,

  // clear of the boundary links toward the bridge, high while the core side
  // of the command or write-data fifo is in reset
  output logic                    link_clear,

  // limiter, bytes per core cycle in 4.4 fixed point, zero disables
  input  logic [7:0]              limiter_rate,
  output logic                    stall_limiter,
  output logic                    grant_valid,
  output logic [1:0]              grant_channel,

  // core soft reset handshake, core domain
  input  logic                    drain_request,
  output logic                    drained,

  // sdram soft reset handshake, sdram domain
  input  logic                    sdram_reset_request,
  output logic                    sdram_quiet,
  output logic                    sdram_ready,

  // sdram pins, registered in the controller
  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [1:0]              sdram_ba,
  output logic [12:0]             sdram_a,
  output logic [3:0]              sdram_dqm,
  output logic [31:0]             sdram_dq_out,
  output logic [31:0]             sdram_dq_oe,
  input  logic [31:0]             sdram_dq_in
);

  // core reset branch
  core_reset_branch reset_branch (
    .clk (clk_core), .rst_n (rst_core_n), .rst_split_n (rst_bridge_n), .released (reset_released)
  );

  localparam int COMMAND_DEPTH_LOG2     = 2;
  localparam int WRITE_DEPTH_LOG2       = 6;
  localparam int RETURN_DEPTH_LOG2      = 6;
  localparam int OUTSTANDING_DEPTH_LOG2 = 4;

  // the return fifo holds three words past its ram, which stay spare
  localparam logic [6:0]  RETURN_CREDITS = 7'(2 ** RETURN_DEPTH_LOG2);
  localparam logic [12:0] BUCKET_FULL    = 13'd4096;
  localparam logic [12:0] BUCKET_LIMIT   = 13'd8191;

  typedef struct packed {
    logic [1:0] channel;
    logic       write;
    logic [4:0] beats;
  } outstanding_t;

  // The controller's initialized flag falls with the sdram reset and stays low
  // through the power-up wait. Its synchronized copy drops when the fifo core
  // ports enter that reset, and every push waits for it, so nothing follows
  // the entries the reset threw away. Its falling edge starts the flush of the
  // outstanding requests.
  logic       initialized;
  logic [1:0] ready_sync;
  logic       ready_core;
  logic       ready_previous;

  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) begin
      ready_sync     <= '0;
      ready_previous <= 1'b0;
    end else begin
      ready_sync     <= {ready_sync[0], initialized};
      ready_previous <= ready_sync[1];
    end

  assign ready_core  = ready_sync[1];
  assign sdram_ready = ready_core;

  // fifo core ports
  logic        command_fifo_ready;
  logic        command_push;
  logic [28:0] command_word;
  logic        write_fifo_ready;
  logic        write_fifo_push;
  logic [71:0] write_fifo_word;
  logic        return_fifo_valid;
  logic        return_fifo_pop;
  logic [63:0] return_fifo_data;

  // state shared by the stages
  logic         flushing;
  logic [6:0]   credits;
  logic [12:0]  bucket;
  logic         issue_valid;
  logic [1:0]   issue_channel;
  logic         issue_write;
  logic [25:3]  issue_address;
  logic [4:0]   issue_beats;
  logic [4:0]   issue_count;
  logic         issue_data_done;
  logic         issue_leave;
  logic [OUTSTANDING_DEPTH_LOG2:0] outstanding_count;
  logic         accept_open;
  logic         issue_open;
  logic         issue_closing;

  // arbitration
  logic [1:0]  engine_choice;
  logic        engine_pending;
  logic [12:0] engine_units;
  logic        limiter_pass;
  logic        winner_valid;
  logic [1:0]  winner;
  logic        accepting;
  logic        grant;

  always_comb begin
    engine_choice = 2'(CHANNEL_INPUT);
    if (request_valid[CHANNEL_OUTPUT])      engine_choice = 2'(CHANNEL_OUTPUT);
    else if (request_valid[CHANNEL_INPUT])  engine_choice = 2'(CHANNEL_INPUT);
    else if (request_valid[CHANNEL_WEIGHT]) engine_choice = 2'(CHANNEL_WEIGHT);
  end

  // bucket and credit checks for every channel side by side, then selected
  logic [3:0]      bucket_ok;
  logic [3:0]      credit_ok;
  logic [3:0][6:0] channel_cost;

  always_comb
    for (int c = 0; c < 4; c++) begin
      channel_cost[c] = request[c].write ? 7'd1 : 7'(request[c].beats) + 7'd1;
      bucket_ok[c]    = bucket >= {request[c].bytes, 4'b0000};
      credit_ok[c]    = credits >= channel_cost[c];
    end

  assign engine_pending = request_valid[CHANNEL_OUTPUT] | request_valid[CHANNEL_INPUT]
                          | request_valid[CHANNEL_WEIGHT];
  assign engine_units   = {request[engine_choice].bytes, 4'b0000};
  assign limiter_pass   = limiter_rate == 8'd0 || bucket_ok[engine_choice];

  // A limited engine request holds back the other engine channels too, so a
  // long burst is never starved by shorter ones behind it. The host is not
  // metered and may go.
  always_comb begin
    winner_valid = 1'b0;
    winner       = 2'(CHANNEL_HOST);
    if (engine_pending && limiter_pass) begin
      winner_valid = 1'b1;
      winner       = engine_choice;
    end else if (request_valid[CHANNEL_HOST]) begin
      winner_valid = 1'b1;
    end
  end

  // Whenever accept_open and the command fifo allow a grant, the issue stage is
  // free exactly when it is empty, holds a read or a finished write, or takes
  // the last beat of its write in this cycle. issue_open registers the first
  // three cases.
  assign issue_closing = issue_write && issue_count == issue_beats && write_valid[issue_channel]
                         && write_fifo_ready;
  assign accepting     = accept_open && command_fifo_ready && !drain_request && (issue_open || issue_closing);
  assign grant         = winner_valid && accepting && credit_ok[winner];

  always_comb begin
    request_ready = '0;
    request_ready[winner] = grant;
  end

  // limiter
  // Both sums are formed before the grant is known and the grant only selects
  // between them, so it stays off the carry chains.
  // While an engine request is offered the bucket fills up to BUCKET_LIMIT, not
  // BUCKET_FULL. A request held behind host beats, credits or the command queue
  // then loses no gain, and neither does the last step towards a full burst.
  logic [13:0] bucket_refill;
  logic [13:0] bucket_charged;
  logic        bucket_charge;
  logic        bucket_full;
  logic [12:0] bucket_sum;
  logic [12:0] bucket_top;

  assign bucket_refill  = {1'b0, bucket} + 14'(limiter_rate);
  assign bucket_charged = bucket_refill - {1'b0, engine_units};
  assign bucket_charge  = grant && winner != 2'(CHANNEL_HOST);
  assign bucket_sum     = bucket_charge ? bucket_charged[12:0] : bucket_refill[12:0];
  assign bucket_full    = bucket_charge  ? bucket_charged > {1'b0, BUCKET_LIMIT}
                        : engine_pending ? bucket_refill > {1'b0, BUCKET_LIMIT}
                                         : bucket_refill >= {1'b0, BUCKET_FULL};
  assign bucket_top     = engine_pending ? BUCKET_LIMIT : BUCKET_FULL;

  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) begin
      bucket        <= BUCKET_FULL;
      stall_limiter <= 1'b0;
      grant_valid   <= 1'b0;
      grant_channel <= '0;
    end else begin
      if (limiter_rate == 8'd0) bucket <= BUCKET_FULL;
      else if (bucket_full) bucket <= bucket_top;
      else bucket <= bucket_sum;
      stall_limiter <= engine_pending && !limiter_pass && accepting && credit_ok[engine_choice];
      grant_valid   <= grant;
      grant_channel <= winner;
    end

  // issue stage, holds a write until all its beats are in the fifo
  logic beat_path_open;
  logic beat_accept;
  logic data_complete;

  assign beat_path_open = flushing || (write_fifo_ready && ready_core);
  assign beat_accept    = issue_valid && issue_write && !issue_data_done
                          && write_valid[issue_channel] && beat_path_open;
  assign data_complete  = issue_data_done || (beat_accept && issue_count == issue_beats);
  assign command_push   = issue_valid && data_complete && !flushing && ready_core && command_fifo_ready;
  assign issue_leave    = command_push || (flushing && issue_valid && data_complete);

  assign write_fifo_push = beat_accept && !flushing;
  assign write_fifo_word = {write_mask[issue_channel], write_data[issue_channel]};
  assign command_word    = {issue_write, issue_address, issue_beats};

  always_comb begin
    write_ready = '0;
    write_ready[issue_channel] = issue_valid && issue_write && !issue_data_done && beat_path_open;
  end

  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) begin
      issue_valid     <= 1'b0;
      issue_channel   <= '0;
      issue_write     <= 1'b0;
      issue_address   <= '0;
      issue_beats     <= '0;
      issue_count     <= '0;
      issue_data_done <= 1'b0;
      issue_open      <= 1'b1;
    end else begin
      issue_open <= grant ? !request[winner].write : !issue_valid || data_complete;
      if (beat_accept) issue_count <= issue_count + 5'd1;

      // the rest of the write's beats were in the cleared link or are never sent
      if (data_complete || link_clear) issue_data_done <= 1'b1;
      if (issue_leave) issue_valid <= 1'b0;
      if (grant) begin
        issue_valid     <= 1'b1;
        issue_channel   <= winner;
        issue_write     <= request[winner].write;
        issue_address   <= request[winner].address[25:3];
        issue_beats     <= request[winner].beats;
        issue_count     <= '0;
        issue_data_done <= !request[winner].write;
      end
    end

  // outstanding requests in grant order
  outstanding_t outstanding [2**OUTSTANDING_DEPTH_LOG2];
  logic [OUTSTANDING_DEPTH_LOG2-1:0] outstanding_head;
  logic [OUTSTANDING_DEPTH_LOG2-1:0] outstanding_tail;
  outstanding_t head;
  logic         head_valid;
  logic [4:0]   head_count;
  logic         head_step;
  logic         head_last;
  logic         head_done;

  assign head       = outstanding[outstanding_head];
  assign head_valid = outstanding_count != 0;

  // During a flush the write still in the issue stage completes only after
  // its remaining beats have been taken from the channel and dropped.
  assign return_fifo_pop = head_valid && !flushing && return_fifo_valid;
  assign head_step = flushing ? head_valid && !(issue_valid && issue_write && outstanding_count == 1)
                              : return_fifo_pop;
  assign head_last = head.write || head_count == head.beats;
  assign head_done = head_step && head_last;

  // next-state counts
  // The counts with and without a grant are formed beside each other and the
  // late grant picks one. The full check and the accept conditions that do not
  // depend on the channels are registered from them, so the next grant starts
  // from one flop.
  localparam logic [OUTSTANDING_DEPTH_LOG2:0] OUTSTANDING_SIZE = (OUTSTANDING_DEPTH_LOG2 + 1)'(2 ** OUTSTANDING_DEPTH_LOG2);

  logic [OUTSTANDING_DEPTH_LOG2:0] count_granted;
  logic [OUTSTANDING_DEPTH_LOG2:0] count_held;
  logic [OUTSTANDING_DEPTH_LOG2:0] count_next;
  logic                            full_next;
  logic [3:0][6:0]                 credits_granted;
  logic [6:0]                      credits_held;
  logic                            flushing_next;

  assign count_granted   = outstanding_count + 1'b1 - {OUTSTANDING_DEPTH_LOG2'(0), head_done};
  assign count_held      = outstanding_count - {OUTSTANDING_DEPTH_LOG2'(0), head_done};
  assign count_next      = grant ? count_granted : count_held;
  assign full_next       = grant ? count_granted == OUTSTANDING_SIZE : count_held == OUTSTANDING_SIZE;
  assign credits_held    = credits + (return_fifo_pop ? 7'd1 : 7'd0);

  // every channel's charge is subtracted before the winner is known
  always_comb
    for (int c = 0; c < 4; c++) credits_granted[c] = credits_held - channel_cost[c];

  // the sdram side was reset, so every outstanding request ends in error
  always_comb begin
    flushing_next = flushing;
    if (ready_previous && !ready_core) flushing_next = 1'b1;
    if (flushing && outstanding_count == 0) flushing_next = 1'b0;
  end

  always_ff @(posedge clk_core)
    if (grant) outstanding[outstanding_tail] <= {winner, request[winner].write, request[winner].beats};

  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) begin
      outstanding_head  <= '0;
      outstanding_tail  <= '0;
      outstanding_count <= '0;
      accept_open       <= 1'b0;
      head_count        <= '0;
      credits           <= RETURN_CREDITS;
      flushing          <= 1'b0;
      drained           <= 1'b0;
    end else begin
      if (grant) outstanding_tail <= outstanding_tail + 1'b1;
      if (head_done) outstanding_head <= outstanding_head + 1'b1;
      outstanding_count <= count_next;
      accept_open       <= ready_core && !flushing_next && !full_next;

      if (head_done) head_count <= '0;
      else if (head_step) head_count <= head_count + 5'd1;

      credits  <= grant ? credits_granted[winner] : credits_held;
      flushing <= flushing_next;
      if (flushing && outstanding_count == 0) credits <= RETURN_CREDITS;

      drained <= drain_request && outstanding_count == 0 && !issue_valid;
    end

  // channel completions, dropped while draining
  always_ff @(posedge clk_core or negedge rst_bridge_n)
    if (!rst_bridge_n) begin
      read_valid <= '0;
      read_last  <= 1'b0;
      done_valid <= '0;
      done_error <= 1'b0;
    end else begin
      read_valid <= '0;
      done_valid <= '0;
      read_valid[head.channel] <= head_step && !head.write && !drain_request;
      done_valid[head.channel] <= head_done && !drain_request;
      read_last  <= head_step && head_last;
      done_error <= flushing;
    end

  always_ff @(posedge clk_core)
    if (head_step) read_data <= flushing ? 64'd0 : return_fifo_data;

  // clock crossings
  logic        command_valid_sdram;
  logic        command_ready_sdram;
  logic [28:0] command_sdram;
  logic        write_valid_sdram;
  logic        write_ready_sdram;
  logic [71:0] write_sdram;
  logic        return_valid_sdram;
  logic [63:0] return_data_sdram;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        return_ready_sdram;
  logic        return_fifo_in_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  logic command_fifo_in_reset;
  logic write_fifo_in_reset;

  // Both fifos leave reset on their own synchronizers, so the links stay
  // clear until the later one is ready.
  assign link_clear = command_fifo_in_reset | write_fifo_in_reset;

  async_fifo #(.WIDTH(29), .DEPTH_LOG2(COMMAND_DEPTH_LOG2)) command_fifo (
    .write_clk      (clk_core),
    .write_rst_n    (rst_bridge_n),
    .write_valid    (command_push),
    .write_ready    (command_fifo_ready),
    .write_data     (command_word),
    .write_in_reset (command_fifo_in_reset),
    .read_clk       (clk_sdram),
    .read_rst_n     (rst_sdram_n),
    .read_valid     (command_valid_sdram),
    .read_ready     (command_ready_sdram),
    .read_data      (command_sdram)
  );

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(WRITE_DEPTH_LOG2)) write_fifo (
    .write_clk      (clk_core),
    .write_rst_n    (rst_bridge_n),
    .write_valid    (write_fifo_push),
    .write_ready    (write_fifo_ready),
    .write_data     (write_fifo_word),
    .write_in_reset (write_fifo_in_reset),
    .read_clk       (clk_sdram),
    .read_rst_n     (rst_sdram_n),
    .read_valid     (write_valid_sdram),
    .read_ready     (write_ready_sdram),
    .read_data      (write_sdram)
  );

  // credits keep this fifo from filling, so its ready is not needed
  async_fifo #(.WIDTH(64), .DEPTH_LOG2(RETURN_DEPTH_LOG2)) return_fifo (
    .write_clk      (clk_sdram),
    .write_rst_n    (rst_sdram_n),
    .write_valid    (return_valid_sdram),
    .write_ready    (return_ready_sdram),
    .write_data     (return_data_sdram),
    .write_in_reset (return_fifo_in_reset),
    .read_clk       (clk_core),
    .read_rst_n     (rst_bridge_n),
    .read_valid     (return_fifo_valid),
    .read_ready     (return_fifo_pop),
    .read_data      (return_fifo_data)
  );

  sdram_controller controller (
    .clk             (clk_sdram),
    .rst_n           (rst_sdram_n),
    .command_valid   (command_valid_sdram),
    .command_ready   (command_ready_sdram),
    .command_write   (command_sdram[28]),
    .command_address (command_sdram[27:5]),
    .command_beats   (command_sdram[4:0]),
    .write_valid     (write_valid_sdram),
    .write_ready     (write_ready_sdram),
    .write_data      (write_sdram[63:0]),
    .write_mask      (write_sdram[71:64]),
    .return_valid    (return_valid_sdram),
    .return_data     (return_data_sdram),
    .reset_request   (sdram_reset_request),
    .quiet           (sdram_quiet),
    .initialized     (initialized),
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

endmodule
