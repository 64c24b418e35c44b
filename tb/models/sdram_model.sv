`timescale 1ns / 1ps

module sdram_model #(
  parameter real OUTPUT_ACCESS   = 5.4,
  parameter real OUTPUT_HOLD     = 2.5,
  parameter real OUTPUT_LOW_Z    = 1.0,
  parameter real OUTPUT_HIGH_Z   = 5.4,
  // assumed clock-to-pad delay of the fpga drivers, used by the contention check
  parameter real HOST_DRIVE_DELAY = 2.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic [31:0] host_drive
);

  // timing in clock cycles
  localparam int T_RCD     = 2;
  localparam int T_RP      = 2;
  localparam int T_RAS     = 5;
  localparam int T_RC      = 7;
  localparam int T_RRD     = 2;
  localparam int T_WR      = 2;
  localparam int T_MRD     = 2;
  localparam int T_REFI    = 780;
  localparam int T_POWERUP = 10000;
  localparam int INIT_REFRESHES = 8;
  localparam int NEVER = -1000000;

  typedef enum int {POWERUP, INIT_REFRESH, READY} init_state_t;

  int          errors;
  int          error_prints;
  longint      cycle;
  init_state_t state;
  int          nop_run;
  int          init_refreshes;
  int          reinits;
  bit          refresh_overdue;
  bit          backdoor_enabled;
  int          reads, writes, activates, refreshes;

  bit          bank_active [4];
  int          bank_row [4];
  longint      activate_cycle [4];
  longint      precharge_cycle [4];
  longint      write_cycle [4];
  longint      last_refresh;
  longint      interval_start;
  longint      last_mode;
  string       last_text;
  string       last_error;

  // storage
`ifdef VERILATOR
  logic [31:0] memory [bit [23:0]];
`else
  // four-state run: direct-mapped window with tags, a collision is reported
  logic [31:0] memory [0:(1<<18)-1];
  logic [5:0]  memory_tag [0:(1<<18)-1];
  bit          memory_used [0:(1<<18)-1];
`endif

  function automatic logic [31:0] unwritten(input logic [23:0] index);
`ifdef VERILATOR
    return {index[7:0] ^ 8'h5A, index[15:8], index[23:16], 8'hC3};
`else
    return 32'bx;
`endif
  endfunction

  function automatic logic [31:0] load(input logic [23:0] index);
`ifdef VERILATOR
    if (memory.exists(index))
      return memory[index];
    return unwritten(index);
`else
    if (memory_used[index[17:0]] && memory_tag[index[17:0]] == index[23:18])
      return memory[index[17:0]];
    return unwritten(index);
`endif
  endfunction

  task automatic store(input logic [23:0] index, input logic [31:0] value, input logic [3:0] mask);
    logic [31:0] word;
    word = load(index);
    for (int i = 0; i < 4; i++)
      if (!mask[i])
        word[8*i +: 8] = value[8*i +: 8];
`ifdef VERILATOR
    memory[index] = word;
`else
    if (memory_used[index[17:0]] && memory_tag[index[17:0]] != index[23:18])
      violation($sformatf("storage window collision at bank %0d row %0d column %0d",
                          index[23:22], index[21:9], index[8:0]));
    memory[index[17:0]] = word;
    memory_tag[index[17:0]] = index[23:18];
    memory_used[index[17:0]] = 1'b1;
`endif
  endtask

  // byte address bits 25:13 row, 12:11 bank, 10:2 column
  function automatic logic [23:0] word_index(input logic [25:0] address);
    return {address[12:11], address[25:13], address[10:2]};
  endfunction

  task automatic backdoor_write(input logic [25:0] address, input logic [7:0] value);
    logic [3:0] mask;
    if (!backdoor_enabled) begin
      violation("backdoor write without +backdoor");
      return;
    end
    mask = 4'hF;
    mask[address[1:0]] = 1'b0;
    store(word_index(address), {4{value}}, mask);
  endtask

  task automatic backdoor_read(input logic [25:0] address, output logic [7:0] value);
    logic [31:0] word;
    if (!backdoor_enabled) begin
      violation("backdoor read without +backdoor");
      value = 8'bx;
      return;
    end
    word = load(word_index(address));
    value = word[8*address[1:0] +: 8];
  endtask

  function automatic string command_name(input logic [2:0] code);
    case (code)
      3'b011:  return "ACTIVE";
      3'b101:  return "READ";
      3'b100:  return "WRITE";
      3'b010:  return "PRECHARGE";
      3'b001:  return "REFRESH";
      3'b000:  return "MODE";
      3'b110:  return "BURST_TERMINATE";
      default: return "NOP";
    endcase
  endfunction

  function automatic void violation(input string text);
    errors++;
    last_error = text;
    if (error_prints < 200) begin
      error_prints++;
      $display("%t sdram ERROR cycle %0d: %s (command %s)", $realtime, cycle, text, last_text);
    end
  endfunction

  function automatic void check_since(input string name, input longint since, input int minimum);
    if (cycle - since < minimum)
      violation($sformatf("%s %0d cycles, minimum %0d", name, cycle - since, minimum));
  endfunction

  initial begin
    errors = 0;
    error_prints = 0;
    cycle = 0;
    state = POWERUP;
    nop_run = 0;
    init_refreshes = 0;
    reinits = 0;
    refresh_overdue = 0;
    backdoor_enabled = $test$plusargs("backdoor");
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      activate_cycle[b] = NEVER;
      precharge_cycle[b] = NEVER;
      write_cycle[b] = NEVER;
    end
    last_refresh = NEVER;
    interval_start = NEVER;
    last_mode = NEVER;
    last_text = "none";
  end

  // read pipeline, indexed by cycle modulo 4
  bit          read_pending [4];
  logic [31:0] read_word [4];
  logic [3:0]  read_mask [4];

  // command decode
  always @(posedge clk) begin : command_stage
    logic [2:0] code;
    bit is_nop;

    cycle++;
    read_pending[cycle[1:0]] = 0;
    read_mask[(cycle - 1) & 3] = dqm;

    if (state != POWERUP && cke !== 1'b1)
      violation("CKE not high after power-up");

    if (cke === 1'b1) begin
      if ((^({cs_n, ras_n, cas_n, we_n}) === 1'bx))
        violation("unknown level on a command pin");
      code = {ras_n, cas_n, we_n};
      is_nop = cs_n === 1'b1 || code === 3'b111;

      if (state == READY && !refresh_overdue && cycle - interval_start > T_REFI)
        refresh_overdue = 1;

      if (is_nop) begin
        nop_run++;
      end else begin
        last_text = $sformatf("%s bank %0d address 0x%h", command_name(code), ba, a);
        if ((^({ba, a}) === 1'bx) && code != 3'b100)
          violation("unknown level on bank or address");
        if (state == READY && code == 3'b010 && a[10] && nop_run >= T_POWERUP) begin
          reinits++;
          $display("%t sdram: initialization restarted after %0d idle cycles", $realtime, nop_run);
          refresh_overdue = 0;
          state = POWERUP;
        end
        if (refresh_overdue) begin
          violation($sformatf("refresh interval %0d cycles, maximum %0d", cycle - interval_start, T_REFI));
          refresh_overdue = 0;
          interval_start = cycle;
        end
        if (state == POWERUP && nop_run < T_POWERUP)
          violation($sformatf("power-up wait %0d cycles with NOP, minimum %0d", nop_run, T_POWERUP));
        nop_run = 0;
        check_since("refresh to command", last_refresh, T_RC);
        check_since("mode register load to command", last_mode, T_MRD);
        command(code);
      end
    end

    fork
      drive_read(read_pending[(cycle - 2) & 3], read_word[(cycle - 2) & 3], read_mask[(cycle - 2) & 3]);
    join_none
  end

  task automatic command(input logic [2:0] code);
    int b;
    b = int'(ba);
    case (code)
      3'b011: begin
        if (state != READY)
          violation("ACTIVE before initialization is complete");
        if (bank_active[b])
          violation("ACTIVE to an active bank");
        check_since("tRP precharge to activate", precharge_cycle[b], T_RP);
        check_since("tRC activate to activate", activate_cycle[b], T_RC);
        for (int o = 0; o < 4; o++)
          if (o != b)
            check_since("tRRD activate to activate", activate_cycle[o], T_RRD);
        bank_active[b] = 1;
        bank_row[b] = int'(a);
        activate_cycle[b] = cycle;
        activates++;
      end

      3'b101, 3'b100: begin
        logic [23:0] index;
        if (state != READY)
          violation("READ or WRITE before initialization is complete");
        if (!bank_active[b])
          violation("READ or WRITE to an idle bank");
        else
          check_since("tRCD activate to read or write", activate_cycle[b], T_RCD);
        index = {ba, bank_row[b][12:0], a[8:0]};
        if (code == 3'b100) begin
          if ((^(dqm) === 1'bx))
            violation("unknown DQM on WRITE");
          for (int i = 0; i < 4; i++)
            if (dqm[i] === 1'b0 && (^(dq[8*i +: 8]) === 1'bx))
              violation($sformatf("unknown write data on byte %0d", i));
          store(index, dq, dqm);
          write_cycle[b] = cycle;
          writes++;
        end else begin
          read_pending[cycle[1:0]] = 1;
          read_word[cycle[1:0]] = load(index);
          reads++;
        end
        if (a[10]) begin
          bank_active[b] = 0;
          precharge_cycle[b] = code == 3'b100 ? cycle + T_WR : cycle + 1;
          if (cycle + 1 - activate_cycle[b] < T_RAS)
            violation($sformatf("tRAS with auto precharge %0d cycles, minimum %0d",
                                cycle + 1 - activate_cycle[b], T_RAS));
        end
      end

      3'b010: begin
        if (state == POWERUP && !a[10])
          violation("initialization must start with PRECHARGE of all banks");
        for (int o = 0; o < 4; o++)
          if ((a[10] || o == b) && bank_active[o]) begin
            check_since("tRAS activate to precharge", activate_cycle[o], T_RAS);
            check_since("tWR write to precharge", write_cycle[o], T_WR);
            bank_active[o] = 0;
            precharge_cycle[o] = cycle;
          end else if (a[10] || o == b) begin
            // precharge of an idle bank is a nop for it, but tWR still holds
            check_since("tWR write to precharge", write_cycle[o], T_WR);
          end
        if (state == POWERUP) begin
          state = INIT_REFRESH;
          init_refreshes = 0;
          for (int o = 0; o < 4; o++)
            precharge_cycle[o] = cycle;
        end
      end

      3'b001: begin
        if (state == POWERUP)
          violation("REFRESH before PRECHARGE of all banks");
        for (int o = 0; o < 4; o++) begin
          if (bank_active[o])
            violation($sformatf("REFRESH with bank %0d active", o));
          check_since("tRP precharge to refresh", precharge_cycle[o], T_RP);
        end
        last_refresh = cycle;
        interval_start = cycle;
        refreshes++;
        if (state == INIT_REFRESH)
          init_refreshes++;
      end

      3'b000: begin
        if (state == POWERUP)
          violation("MODE before PRECHARGE of all banks");
        if (state == INIT_REFRESH && init_refreshes < INIT_REFRESHES)
          violation($sformatf("MODE after %0d refreshes, %0d required", init_refreshes, INIT_REFRESHES));
        for (int o = 0; o < 4; o++) begin
          if (bank_active[o])
            violation($sformatf("MODE with bank %0d active", o));
          check_since("tRP precharge to mode", precharge_cycle[o], T_RP);
        end
        // CL 3, sequential, burst length 1; A9 is free because both write modes give single writes
        if (ba !== 2'b00 || a[12:10] !== 3'b000 || a[8:0] !== 9'b0_0011_0000)
          violation($sformatf("mode register 0x%h, expected CAS latency 3, burst length 1, sequential", a));
        last_mode = cycle;
        state = READY;
      end

      3'b110: violation("BURST TERMINATE with burst length 1");

      default: ;
    endcase
  endtask

  // read data drive, tAC after the second edge to tOH after the third
  logic [3:0]  drive_enable;
  logic [31:0] drive_value;

  initial begin
    drive_enable = '0;
    drive_value = '0;
  end

  for (genvar i = 0; i < 4; i++) begin : pads
    assign dq[8*i +: 8] = drive_enable[i] ? drive_value[8*i +: 8] : 8'bz;
  end

  task automatic drive_read(input bit now_valid, input logic [31:0] now_word, input logic [3:0] now_mask);
    logic [3:0] old_enable;
    old_enable = drive_enable;

    #(OUTPUT_LOW_Z);
    if (now_valid) begin
      if (old_enable == 0)
        drive_value = {32{1'bx}};
      drive_enable = old_enable | ~now_mask;
    end
    #(OUTPUT_HOLD - OUTPUT_LOW_Z);
    if (old_enable != 0)
      drive_value = {32{1'bx}};
    #(OUTPUT_ACCESS - OUTPUT_HOLD);
    if (now_valid) begin
      drive_value = now_word;
      drive_enable = ~now_mask;
    end else begin
      drive_enable = '0;
    end
  endtask

  // bus contention with the fpga drivers
  logic [31:0] host_drive_late;
  logic [31:0] model_drive_bits;
  assign #(HOST_DRIVE_DELAY) host_drive_late = host_drive;
  assign model_drive_bits = {{8{drive_enable[3]}}, {8{drive_enable[2]}}, {8{drive_enable[1]}}, {8{drive_enable[0]}}};

  always @(host_drive_late or model_drive_bits) begin
    if ((host_drive_late & model_drive_bits) != 0)
      violation($sformatf("DQ driven by the memory and the controller, bits 0x%h", host_drive_late & model_drive_bits));
  end

  task automatic final_check();
    $display("sdram: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d initializations after the first",
             activates, reads, writes, refreshes, reinits);
    if (state == READY && cycle - interval_start > T_REFI && nop_run < T_POWERUP)
      violation($sformatf("no refresh for the last %0d cycles", cycle - interval_start));
  endtask

endmodule
