module sdram_controller (
  input  logic        clk,
  input  logic        rst_n,

  // bursts from the bridge, first word fall through
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [25:3] command_address,
  input  logic [4:0]  command_beats,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,

  // read beats and write completions, in command order
  output logic        return_valid,
  output logic [63:0] return_data,

  input  logic        reset_request,
  output logic        quiet,
  output logic        initialized,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // cas latency 3, the rising-edge capture in the i/o cell and its register here
  localparam int READ_LATENCY = 5;

  // Timing in cycles. No command is decided in the cycle after a command, so
  // tRCD, tRRD, tRP and tMRD, two cycles each, need no timer of their own.
  // Neither does tWR, two cycles, as the precharge flags drop for the cycle
  // after a second write word.
  localparam int T_RAS = 5;
  localparam int T_RC  = 7;

  // A WRITE follows a READ by READ_LATENCY + 1 cycles. The bus turnaround needs
  // five, and the sixth is margin on its assumed figures.
  localparam int READ_TO_WRITE = READ_LATENCY + 1;

  // refresh within 780 cycles, leaving room to close an open row first
  localparam int REFRESH_INTERVAL = 760;
  localparam int POWER_UP_CYCLES  = 10000;
  localparam int INIT_REFRESHES   = 8;

  // cas latency 3, burst length 1, sequential
  localparam logic [12:0] MODE_REGISTER = 13'h030;

  // {cs_n, ras_n, cas_n, we_n}
  typedef enum logic [3:0] {
    COMMAND_DESELECT  = 4'b1111,
    COMMAND_NOP       = 4'b0111,
    COMMAND_ACTIVE    = 4'b0011,
    COMMAND_READ      = 4'b0101,
    COMMAND_WRITE     = 4'b0100,
    COMMAND_PRECHARGE = 4'b0010,
    COMMAND_REFRESH   = 4'b0001,
    COMMAND_MODE      = 4'b0000
  } command_t;

  typedef enum logic [2:0] {
    STATE_POWER_UP,
    STATE_INIT_PRECHARGE,
    STATE_INIT_REFRESH,
    STATE_INIT_MODE,
    STATE_RUN,
    STATE_QUIET
  } state_t;

  state_t state;
  logic   running;
  logic [13:0] power_up_count;
  logic [3:0]  init_refresh_count;
  logic [9:0]  refresh_count;
  logic        refresh_due;

  // Bank table. Bank 0's row is also kept less one, so that the lookup of the
  // next 2 KB block, which lies in the next row after bank 3, needs no adder.
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [12:0]      bank0_row_before;

  // Timers, each with a registered flag that is high once it has run out. A
  // flag is formed from the count alone, so it misses a load by the command
  // just decided, which is harmless as nothing is decided in the next cycle.
  // The second word of a beat, issued in that cycle, holds its flags low itself.
  logic [3:0][2:0] precharge_wait;
  logic [3:0][2:0] activate_wait;
  logic [3:0]      precharge_ok;
  logic [3:0]      activate_ok;
  logic [2:0]      command_wait;
  logic [2:0]      write_wait;
  logic            command_ok;
  logic            write_ok;

  // burst in progress
  logic        active;
  logic        burst_write;
  logic [25:3] beat_address;
  logic [4:0]  beats_left;

  // next burst, staged so the fifo pop stays off the command decision
  logic        stage_valid;
  logic        stage_write;
  logic [25:3] stage_address;
  logic [4:0]  stage_beats;
  logic        stage_load;

  // Write beats, two held ahead in a ring with their masks summarized. A
  // consumed beat only moves the read pointer.
  logic [1:0][63:0] slot_data;
  logic [1:0][7:0]  slot_mask;
  logic [1:0]       slot_low;
  logic [1:0]       slot_high;
  logic [1:0]       slot_valid;
  logic             slot_read;
  logic             slot_write;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic [7:0]       beat_mask;
  logic             low_needed;
  logic             high_needed;
  logic             beat_refill;
  logic             beat_consume;

  // Row status of the current beat, of the next 2 KB block and of the next
  // burst, the last two looked up a cycle ahead. The next burst's status is
  // stale after a bank table change, which head_fresh tracks. The block status
  // is read only in the cycle after a beat is decided, when no table change
  // can have come between.
  logic current_open;
  logic current_hit;
  logic block_open;
  logic block_hit;
  logic head_open;
  logic head_hit;
  logic head_fresh;

  logic [1:0] bank;
  logic       last_in_block;
  logic       last_beat;
  logic       all_precharge_ok;
  logic       all_activate_ok;

  // Timer flags of the current bank, kept in their own registers so that no
  // bank multiplexer sits in the command decision. After a block crossing they
  // hold the old bank's flags for a cycle, and no command issues in it.
  logic current_precharge_ok;
  logic current_activate_ok;

  assign bank             = beat_address[12:11];
  assign all_precharge_ok = &(~bank_open | precharge_ok);
  assign all_activate_ok  = &activate_ok;

  // Every command or beat decided in a cycle is followed by one cycle in which
  // nothing is decided. That cycle issues the upper word of a two-word beat
  // from registers and moves the burst on to its next beat, so the decision
  // drives only the pin, timer and bank table registers.
  logic follow;
  logic follow_read;
  logic follow_write;
  logic beat_taken;
  logic burst_done;

  // command decision, one flat term per command
  logic go;
  logic engaged;
  logic init_ok;
  logic closing;
  logic masked_beat;
  logic issue_activate;
  logic issue_precharge;
  logic issue_precharge_all;
  logic issue_read;
  logic issue_write;
  logic issue_refresh;
  logic issue_mode;
  logic skip_beat;
  logic next_upper;
  logic take_command;
  logic table_change;
  logic quiet_enter;

  assign engaged     = go && !follow;
  assign init_ok     = command_ok && !follow;
  assign closing     = running && init_ok && (refresh_due || (reset_request && !active));
  assign masked_beat = burst_write && beat_valid && !low_needed && !high_needed;

  assign skip_beat       = engaged && masked_beat && write_ok;
  assign issue_activate  = engaged && !masked_beat && !current_open && current_activate_ok;
  assign issue_precharge = engaged && !masked_beat && current_open && !current_hit && current_precharge_ok;
  assign issue_read      = engaged && !burst_write && current_hit;
  assign issue_write     = engaged && burst_write && beat_valid && !masked_beat && current_hit && write_ok;
  assign issue_precharge_all = (closing && bank_open != 0 && all_precharge_ok)
                               || (state == STATE_INIT_PRECHARGE && init_ok);
  assign issue_refresh   = (closing && bank_open == 0 && refresh_due && all_activate_ok)
                           || (state == STATE_INIT_REFRESH && init_ok);
  assign issue_mode      = state == STATE_INIT_MODE && init_ok;

  // the lower word goes first, and a write skips a word whose bytes are all masked
  assign next_upper = follow || (burst_write && !low_needed);

  assign burst_done   = beat_taken && last_beat;
  // A burst starts in the idle cycle after its predecessor's last beat at the
  // earliest, so the start never waits on the command decision. No command is
  // decided in the cycle of a start.
  assign take_command = running && !refresh_due && !reset_request && stage_valid && head_fresh
                        && (!active || burst_done);
  assign table_change = issue_activate || issue_precharge || issue_precharge_all;

  assign stage_load    = !stage_valid && command_valid;
  assign command_ready = stage_load;
  assign beat_refill   = !(slot_valid[0] && slot_valid[1]) && write_valid;
  assign beat_consume  = burst_write && beat_taken;
  assign write_ready   = beat_refill;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      follow       <= 1'b0;
      follow_read  <= 1'b0;
      follow_write <= 1'b0;
      beat_taken   <= 1'b0;
    end else begin
      follow       <= table_change || issue_read || issue_write || skip_beat || issue_refresh || issue_mode;
      follow_read  <= issue_read;
      follow_write <= issue_write && low_needed && high_needed;
      beat_taken   <= issue_read || issue_write || skip_beat;
    end

  // timer loads
  logic [3:0] activate_load;
  logic       command_load;
  logic       write_load;

  always_comb begin
    for (int b = 0; b < 4; b++) activate_load[b] = issue_activate && bank == 2'(b);
    write_load   = issue_read || follow_read;
    command_load = issue_refresh;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      precharge_wait <= '0;
      activate_wait  <= '0;
      precharge_ok   <= '1;
      activate_ok    <= '1;
      command_wait   <= '0;
      write_wait     <= '0;
      command_ok     <= 1'b1;
      write_ok       <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        precharge_wait[b] <= activate_load[b] ? 3'(T_RAS - 1)
                           : precharge_wait[b] - {2'b00, precharge_wait[b] != 0};
        precharge_ok[b]   <= !follow_write && precharge_wait[b] <= 3'd1;
        activate_wait[b]  <= activate_load[b] ? 3'(T_RC - 1)
                           : activate_wait[b] - {2'b00, activate_wait[b] != 0};
        activate_ok[b]    <= activate_wait[b] <= 3'd1;
      end
      command_wait <= command_load ? 3'(T_RC - 1) : command_wait - {2'b00, command_wait != 0};
      command_ok   <= command_wait <= 3'd1;
      write_wait   <= write_load ? 3'(READ_TO_WRITE - 1) : write_wait - {2'b00, write_wait != 0};
      write_ok     <= !follow_read && write_wait <= 3'd1;
    end

  // current bank flags, from the head's bank when a burst starts
  logic [1:0] head_flag_bank;

  assign head_flag_bank = stage_address[12:11];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current_precharge_ok <= 1'b1;
      current_activate_ok  <= 1'b1;
    end else if (take_command) begin
      current_precharge_ok <= !follow_write && precharge_wait[head_flag_bank] <= 3'd1;
      current_activate_ok  <= activate_wait[head_flag_bank] <= 3'd1;
    end else begin
      current_precharge_ok <= !follow_write && precharge_wait[bank] <= 3'd1;
      current_activate_ok  <= activate_wait[bank] <= 3'd1;
    end

  // A burst may go on with no command timer pending, no refresh due and its
  // bank flags current, which is formed one cycle ahead from registers and
  // misses a command just decided, like the timer flags.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) go <= 1'b0;
    else        go <= (take_command || (active && !(beat_taken && (last_beat || last_in_block))))
                      && command_wait <= 3'd1 && refresh_count < 10'(REFRESH_INTERVAL - 1);

  assign quiet_enter = reset_request && !active && bank_open == 0 && all_activate_ok && !refresh_due
                       && init_ok;

  // row status lookups, a cycle ahead, every bank's row compared before the select
  logic [1:0]  head_bank;
  logic [12:0] head_row;
  logic [1:0]  block_bank;
  logic [3:0]  head_match;
  logic [3:0]  block_match;

  assign head_bank  = stage_address[12:11];
  assign head_row   = stage_address[25:13];
  assign block_bank = bank + 2'd1;

  always_comb
    for (int b = 0; b < 4; b++) begin
      head_match[b]  = head_bank == 2'(b) && bank_row[b] == head_row;
      block_match[b] = block_bank == 2'(b)
                       && (b == 0 ? bank0_row_before : bank_row[b]) == beat_address[25:13];
    end

  // sequencing, bank table and burst progress
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state              <= STATE_POWER_UP;
      running            <= 1'b0;
      power_up_count     <= '0;
      init_refresh_count <= '0;
      refresh_count      <= '0;
      refresh_due        <= 1'b0;
      initialized        <= 1'b0;
      quiet              <= 1'b0;
      bank_open          <= '0;
      bank_row           <= '0;
      bank0_row_before   <= '1;
      active             <= 1'b0;
      burst_write        <= 1'b0;
      beat_address       <= '0;
      beats_left         <= '0;
      last_in_block      <= 1'b0;
      last_beat          <= 1'b0;
      current_open       <= 1'b0;
      current_hit        <= 1'b0;
      block_open         <= 1'b0;
      block_hit          <= 1'b0;
      head_open          <= 1'b0;
      head_hit           <= 1'b0;
      head_fresh         <= 1'b0;
      stage_valid        <= 1'b0;
      stage_write        <= 1'b0;
      stage_address      <= '0;
      stage_beats        <= '0;
    end else begin
      // refresh_due stays high for the idle cycle after the refresh
      if (state != STATE_POWER_UP && state != STATE_QUIET && refresh_count != 10'(REFRESH_INTERVAL))
        refresh_count <= refresh_count + 10'd1;
      refresh_due <= refresh_count >= 10'(REFRESH_INTERVAL - 1) && initialized;
      if (issue_refresh) refresh_count <= '0;

      if (issue_activate) begin
        bank_open[bank] <= 1'b1;
        bank_row[bank]  <= beat_address[25:13];
        if (bank == 2'd0) bank0_row_before <= beat_address[25:13] - 13'd1;
      end
      if (issue_precharge) bank_open[bank] <= 1'b0;
      if (issue_precharge_all) bank_open <= '0;

      case (state)
        STATE_POWER_UP:
          if (reset_request) begin
            state <= STATE_QUIET;
            quiet <= 1'b1;
          end else if (power_up_count == 14'(POWER_UP_CYCLES - 1)) begin
            state <= STATE_INIT_PRECHARGE;
          end else begin
            power_up_count <= power_up_count + 14'd1;
          end
        // No burst runs during initialization, so init_ok alone issues each command.
        STATE_INIT_PRECHARGE:
          if (init_ok) state <= STATE_INIT_REFRESH;
        STATE_INIT_REFRESH:
          if (init_ok) begin
            init_refresh_count <= init_refresh_count + 4'd1;
            if (init_refresh_count == 4'(INIT_REFRESHES - 1)) state <= STATE_INIT_MODE;
          end
        STATE_INIT_MODE:
          if (init_ok) begin
            state       <= STATE_RUN;
            running     <= 1'b1;
            initialized <= 1'b1;
          end
        STATE_RUN:
          if (quiet_enter) begin
            state   <= STATE_QUIET;
            running <= 1'b0;
            quiet   <= 1'b1;
          end
        STATE_QUIET:
          if (!reset_request) begin
            if (initialized) begin
              state   <= STATE_RUN;
              running <= 1'b1;
            end else begin
              state <= STATE_POWER_UP;
            end
            power_up_count <= '0;
            quiet          <= 1'b0;
          end
        default: state <= STATE_POWER_UP;
      endcase

      // Burst progress, a cycle after the beat is decided. While idle and at
      // the last beat the registers load the staged burst, so a start only
      // sets the active flag.
      if (!active || burst_done) begin
        burst_write   <= stage_write;
        beat_address  <= stage_address;
        beats_left    <= stage_beats;
        last_in_block <= &stage_address[10:3];
        last_beat     <= stage_beats == 5'd0;
      end else if (beat_taken) begin
        beat_address  <= beat_address + 23'd1;
        beats_left    <= beats_left - 5'd1;
        last_in_block <= beat_address[10:3] == 8'hFE;
        last_beat     <= beats_left == 5'd1;
      end
      if (burst_done) active <= 1'b0;
      if (take_command) begin
        active      <= 1'b1;
        stage_valid <= 1'b0;
      end
      if (stage_load) begin
        stage_valid   <= 1'b1;
        stage_write   <= command_write;
        stage_address <= command_address;
        stage_beats   <= command_beats;
      end

      // row status
      head_open   <= bank_open[head_bank];
      head_hit    <= |(bank_open & head_match);
      head_fresh  <= stage_valid && !take_command && !table_change;
      block_open  <= bank_open[block_bank];
      block_hit   <= |(bank_open & block_match);

      if (take_command) begin
        current_open <= head_open;
        current_hit  <= head_hit;
      end else if (beat_taken && last_in_block) begin
        current_open <= block_open;
        current_hit  <= block_hit;
      end else if (issue_activate) begin
        current_open <= 1'b1;
        current_hit  <= 1'b1;
      end else if (issue_precharge || issue_precharge_all) begin
        current_open <= 1'b0;
        current_hit  <= 1'b0;
      end
    end

  // write beat ring
  logic [1:0] slot_valid_next;

  always_comb begin
    slot_valid_next = slot_valid;
    if (beat_consume) slot_valid_next[slot_read] = 1'b0;
    if (beat_refill) slot_valid_next[slot_write] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_read   <= 1'b0;
      slot_write  <= 1'b0;
      beat_valid  <= 1'b0;
      low_needed  <= 1'b0;
      high_needed <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      if (beat_consume) slot_read <= !slot_read;
      if (beat_refill) slot_write <= !slot_write;

      // head flags for the next cycle, the head being the slot read next
      beat_valid  <= beat_consume ? slot_valid[!slot_read] || beat_refill : beat_valid || beat_refill;
      low_needed  <= beat_consume ? (slot_valid[!slot_read] ? slot_low[!slot_read] : |write_mask[3:0])
                                  : (beat_valid ? low_needed : |write_mask[3:0]);
      high_needed <= beat_consume ? (slot_valid[!slot_read] ? slot_high[!slot_read] : |write_mask[7:4])
                                  : (beat_valid ? high_needed : |write_mask[7:4]);
    end

  always_ff @(posedge clk)
    if (beat_refill) begin
      slot_data[slot_write] <= write_data;
      slot_mask[slot_write] <= write_mask;
      slot_low[slot_write]  <= |write_mask[3:0];
      slot_high[slot_write] <= |write_mask[7:4];
    end

  assign beat_data = slot_data[slot_read];
  assign beat_mask = slot_mask[slot_read];

  // read return and write completion
  logic [READ_LATENCY-1:0] read_pending;
  logic [READ_LATENCY-1:0] read_upper;
  logic [31:0]             low_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pending <= '0;
      read_upper   <= '0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], issue_read || follow_read};
      read_upper   <= {read_upper[READ_LATENCY-2:0], follow_read};
      return_valid <= (read_pending[READ_LATENCY-1] && read_upper[READ_LATENCY-1])
                      || (burst_done && burst_write);
    end

  always_ff @(posedge clk)
    if (read_pending[READ_LATENCY-1]) begin
      if (read_upper[READ_LATENCY-1]) return_data <= {sdram_dq_in, low_word};
      else low_word <= sdram_dq_in;
    end

  // pin values
  command_t    next_command;
  logic [12:0] next_a;
  logic [31:0] next_word;
  logic        write_word;

  assign write_word = issue_write || follow_write;

  always_comb begin
    next_command = COMMAND_NOP;
    if (issue_activate)                         next_command = COMMAND_ACTIVE;
    if (issue_precharge || issue_precharge_all) next_command = COMMAND_PRECHARGE;
    if (issue_read || follow_read)              next_command = COMMAND_READ;
    if (write_word)                             next_command = COMMAND_WRITE;
    if (issue_refresh)                          next_command = COMMAND_REFRESH;
    if (issue_mode)                             next_command = COMMAND_MODE;
    if (state == STATE_QUIET || state == STATE_POWER_UP) next_command = COMMAND_DESELECT;

    // the column address with A10 low serves READ, WRITE and a one-bank PRECHARGE
    next_a = {2'b00, issue_precharge_all, 1'b0, beat_address[10:3], next_upper};
    if (issue_activate) next_a = beat_address[25:13];
    if (issue_mode)     next_a = MODE_REGISTER;
  end

  assign next_word = next_upper ? beat_data[63:32] : beat_data[31:0];

  // Pin registers are placed in the i/o cells. Command, address and mask
  // registers reset synchronously, so a reset never cuts a command short.
  // Every DQ bit has its own output register and its own release register,
  // which holds the inverted enable and has no reset: an i/o cell packs an
  // enable register only in that sense, and the registers of one pin must
  // share a reset with the capture register, which has none. The release
  // registers load 1 on the first clock of reset, since no write issues then.
  (* syn_useioff *) logic        cke_q;
  (* syn_useioff, fsm_encoding = "none" *) logic [3:0] command_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [3:0]  dqm_q;
  (* syn_useioff *) logic [31:0] dq_out_q;
  logic [31:0] dq_release_q;

  /* verilator lint_off SYNCASYNCNET */
  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n) begin
      cke_q     <= 1'b1;
      command_q <= COMMAND_DESELECT;
      ba_q      <= '0;
      a_q       <= '0;
      dqm_q     <= '0;
    end else begin
      cke_q     <= 1'b1;
      command_q <= next_command;
      ba_q      <= issue_mode ? 2'd0 : bank;
      a_q       <= next_a;
      dqm_q     <= write_word ? ~(next_upper ? beat_mask[7:4] : beat_mask[3:0]) : 4'b0000;
    end
  /* verilator lint_on SYNCASYNCNET */

  (* keep *)
  always_ff @(posedge clk)
    dq_out_q <= next_word;

  for (genvar i = 0; i < 32; i++) begin : g_dq_release
    (* syn_useioff *) logic release_q;

    (* keep *)
    always_ff @(posedge clk)
      release_q <= ~write_word;

    assign dq_release_q[i] = release_q;
  end

  assign sdram_cke    = cke_q;
  assign sdram_cs_n   = command_q[3];
  assign sdram_ras_n  = command_q[2];
  assign sdram_cas_n  = command_q[1];
  assign sdram_we_n   = command_q[0];
  assign sdram_ba     = ba_q;
  assign sdram_a      = a_q;
  assign sdram_dqm    = dqm_q;
  assign sdram_dq_out = dq_out_q;
  assign sdram_dq_oe  = ~dq_release_q;

endmodule
