`timescale 1ns / 1ps

module sdram_model #(
  parameter realtime T_AC = 5.4ns,
  parameter realtime T_OH = 2.7ns,
  parameter realtime T_LZ = 1.0ns,
  parameter realtime T_HZ = 5.4ns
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
  input  logic [31:0] dq_from_controller,
  input  logic [31:0] dq_oe,
  output logic [31:0] dq_value,
  output logic        dq_valid,
  output int          drivers,

  // the controller was reset: banks must be idle and initialization repeats
  input  logic        reinit
);

  localparam longint T_RCD = 2;
  localparam longint T_RP  = 2;
  localparam longint T_RAS = 5;
  localparam longint T_RC  = 7;
  localparam longint T_RRD = 2;
  localparam longint T_WR  = 2;
  localparam longint T_MRD = 2;
  localparam longint REFRESH_LIMIT = 780;
  localparam longint POWER_UP = 10000;
  localparam longint CAS_LATENCY = 3;
  localparam logic [12:0] MODE_EXPECTED = 13'h030;
  localparam longint NEVER = -1000000;

  int errors = 0;
  longint cycle = 0;

  // statistics
  longint reads = 0;
  longint writes = 0;
  longint activates = 0;
  longint refreshes = 0;
  longint longest_refresh_gap = 0;
  int initializations = 0;

  bit [31:0] memory [bit [25:0]];

  bit        open [4];
  bit [12:0] open_row [4];
  longint    activated [4];
  longint    precharged [4];
  longint    written [4];
  longint    last_activate = NEVER;
  longint    last_refresh = NEVER;
  longint    last_mode = NEVER;
  logic [3:0] dqm_history [longint];

  // initialization: 0 power-up wait, 1 refreshes after precharge all, 2 ready
  int init_stage = 0;
  longint idle_cycles = 0;
  int init_refreshes = 0;

  realtime period = 10ns;
  realtime last_edge = 0;

  // the first errors in full, later ones once per kind
  bit error_seen [string];

  task automatic fail(string message);
    string kind = message.substr(0, message.len() > 24 ? 23 : message.len() - 1);
    errors++;
    for (int i = 0; i < kind.len(); i++) if (kind[i] >= "0" && kind[i] <= "9") kind[i] = "#";
    if (errors <= 20 || !error_seen.exists(kind))
      $display("sdram model error at %0t, cycle %0d: %s", $time, cycle, message);
    error_seen[kind] = 1;
  endtask

  function automatic bit [31:0] background(bit [25:0] index);
    return {index[25:0], 6'b0} ^ 32'h5A3C_96E1 ^ {index[12:0], index[25:13], 6'h15};
  endfunction

  function automatic bit [31:0] read_word(bit [1:0] bank, bit [12:0] row, bit [8:0] column);
    bit [25:0] index = {2'b00, row, bank, column};
    if (memory.exists(index)) return memory[index];
    return background(index);
  endfunction

  function automatic bit banks_idle();
    for (int b = 0; b < 4; b++) if (open[b]) return 0;
    return 1;
  endfunction

  initial
    for (int b = 0; b < 4; b++) begin
      open[b] = 0;
      activated[b] = NEVER;
      precharged[b] = NEVER;
      written[b] = NEVER;
    end

  always @(posedge reinit) begin
    if (!banks_idle()) fail("controller reset with a row open");
    init_stage = 0;
    idle_cycles = 0;
    init_refreshes = 0;
  end

  // read data valid tAC after the edge, held tOH past the next one
  int drive_count = 0;
  assign drivers = drive_count;

  task automatic drive_read(bit [31:0] data, bit masked, realtime edge_time);
    realtime start = edge_time + (CAS_LATENCY - 1) * period;
    #(start + T_LZ - $realtime);
    if (!masked) begin
      if (drive_count == 0) dq_valid = 1'b0;
      drive_count++;
    end
    #(T_AC - T_LZ);
    if (!masked) begin
      dq_value = data;
      dq_valid = 1'b1;
    end
    #(period + T_OH - T_AC);
    if (!masked) dq_valid = 1'b0;
    #(T_HZ - T_OH);
    if (!masked) drive_count--;
  endtask

  initial begin
    dq_value = '0;
    dq_valid = 1'b0;
  end

  // command decode on the sdram clock
  always @(posedge clk) begin
    automatic bit [3:0] command = {cs_n, ras_n, cas_n, we_n};
    automatic bit is_nop = cs_n || command == 4'b0111;
    if (last_edge != 0) period = $realtime - last_edge;
    last_edge = $realtime;
    cycle++;
    dqm_history[cycle] = dqm;
    if (dqm_history.exists(cycle - 8)) dqm_history.delete(cycle - 8);

    // cke may be low only before the power-up wait
    if (cke !== 1'b1 && (init_stage != 0 || idle_cycles != 0)) fail("cke not high");
    if (!is_nop && cycle - last_refresh < T_RC) fail("command within tRC of a refresh");
    if (!is_nop && cycle - last_mode < T_MRD) fail("command within tMRD of a mode register load");

    if (init_stage == 2 && cycle - last_refresh > REFRESH_LIMIT && cycle - last_refresh - 1 <= REFRESH_LIMIT)
      fail($sformatf("no refresh for %0d cycles", cycle - last_refresh));

    if (init_stage == 0) begin
      if (is_nop) idle_cycles += cke === 1'b1 ? 1 : 0;
      else if (command == 4'b0010 && a[10] && idle_cycles >= POWER_UP) init_stage = 1;
      else fail($sformatf("command %b after %0d idle cycles of the power-up wait", command, idle_cycles));
    end

    if (!is_nop && init_stage != 0) begin
      case (command)
        // activate
        4'b0011: begin
          if (init_stage != 2) fail("activate before initialization");
          if (open[ba]) fail($sformatf("activate of open bank %0d", ba));
          if (cycle - precharged[ba] < T_RP) fail("tRP");
          if (cycle - activated[ba] < T_RC) fail("tRC");
          if (cycle - last_activate < T_RRD) fail("tRRD");
          open[ba] = 1;
          open_row[ba] = a;
          activated[ba] = cycle;
          last_activate = cycle;
          activates++;
        end

        // read
        4'b0101: begin
          if (init_stage != 2) fail("read before initialization");
          if (!open[ba]) fail($sformatf("read of closed bank %0d", ba));
          if (cycle - activated[ba] < T_RCD) fail("tRCD before read");
          if (a[10]) fail("read with auto precharge");
          reads++;
          fork
            begin
              automatic bit [31:0] data = read_word(ba, open_row[ba], a[8:0]);
              automatic longint issued = cycle;
              automatic realtime edge_time = $realtime;
              // dqm masks read data two cycles after it is sampled
              @(posedge clk);
              @(posedge clk);
              drive_read(data, dqm_history[issued + 1] != 4'b0000, edge_time);
            end
          join_none
        end

        // write
        4'b0100: begin
          automatic bit [25:0] index = {2'b00, open_row[ba], ba, a[8:0]};
          automatic bit [31:0] word;
          if (init_stage != 2) fail("write before initialization");
          if (!open[ba]) fail($sformatf("write to closed bank %0d", ba));
          if (cycle - activated[ba] < T_RCD) fail("tRCD before write");
          if (a[10]) fail("write with auto precharge");
          if (dq_oe !== 32'hFFFF_FFFF) fail("write without the data driven");
          if (drive_count != 0) fail("write while the sdram drives read data");
          word = read_word(ba, open_row[ba], a[8:0]);
          for (int i = 0; i < 4; i++)
            if (!dqm[i]) word[8*i +: 8] = dq_from_controller[8*i +: 8];
          memory[index] = word;
          written[ba] = cycle;
          writes++;
        end

        // precharge
        4'b0010:
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (open[b]) begin
                if (cycle - activated[b] < T_RAS) fail($sformatf("tRAS in bank %0d", b));
                if (cycle - written[b] < T_WR) fail($sformatf("tWR in bank %0d", b));
              end
              open[b] = 0;
              precharged[b] = cycle;
            end

        // refresh
        4'b0001: begin
          if (!banks_idle()) fail("refresh with a row open");
          for (int b = 0; b < 4; b++) if (cycle - precharged[b] < T_RP) fail("tRP before refresh");
          if (init_stage == 2 && cycle - last_refresh > longest_refresh_gap)
            longest_refresh_gap = cycle - last_refresh;
          if (init_stage == 1) init_refreshes++;
          last_refresh = cycle;
          refreshes++;
        end

        // mode register
        4'b0000: begin
          if (init_stage != 1) fail("mode register load outside initialization");
          if (init_refreshes < 8) fail($sformatf("mode register load after %0d refreshes", init_refreshes));
          if (!banks_idle()) fail("mode register load with a row open");
          for (int b = 0; b < 4; b++) if (cycle - precharged[b] < T_RP) fail("tRP before mode register load");
          if (ba != 2'b00 || a != MODE_EXPECTED) fail($sformatf("mode register %b_%h", ba, a));
          last_mode = cycle;
          init_stage = 2;
          initializations++;
        end

        default: fail($sformatf("unsupported command %b", command));
      endcase
    end
  end

  // the controller must never drive while a read burst holds the bus
  always @(dq_oe or drive_count)
    if (drive_count != 0 && dq_oe != 0) fail("dq driven by both sides");

  final
    if (errors != 0) $display("sdram model: %0d errors", errors);

endmodule
