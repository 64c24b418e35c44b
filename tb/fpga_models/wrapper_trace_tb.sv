`timescale 1ns / 1ps

module wrapper_trace_tb;

  logic clk_core = 1'b0, clk_source = 1'b0, clk_other = 1'b0;
  logic rst_n = 1'b1;

  // sources in phase, as the PLL gives them
  initial forever begin
    #10 clk_core = 1'b1; clk_source = ~clk_source;
    #10 clk_core = 1'b0;
  end
  initial forever #7.3 clk_other = ~clk_other;

  int unsigned cycle;
  int unsigned seed = 1;
  int          trace;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // divider
  logic clk_divided, phase;

  clock_divider divider (
    .clk (clk_core), .clk_source, .rst_n,
    .clk_divided, .phase
  );

  // core value bound for the register domain, changed only after a phase cycle
  logic [7:0] core_count, core_bound, register_copy, core_seen;
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      core_count <= '0;
      core_bound <= '0;
      core_seen  <= '0;
    end else begin
      core_count <= core_count + 8'd1;
      if (phase) begin
        core_bound <= core_count;
        core_seen  <= register_copy;
      end
    end

  logic [7:0] register_count;
  always_ff @(posedge clk_divided or negedge rst_n)
    if (!rst_n) begin
      register_copy  <= '0;
      register_count <= '0;
    end else begin
      register_copy  <= core_bound + register_count;
      register_count <= register_count + 8'd1;
    end

  // one-cycle pulses launched in either core cycle of a register period
  logic pulse_even, pulse_odd, pulse_even_seen, pulse_odd_seen, pulses_back;
  assign pulse_even = (cycle % 8) == 2;
  assign pulse_odd  = (cycle % 8) == 5;
  logic pulse_even_core, pulse_odd_core;
  always_ff @(posedge clk_core) begin
    pulse_even_core <= pulse_even;
    pulse_odd_core  <= pulse_odd;
  end
  always_ff @(posedge clk_divided or negedge rst_n)
    if (!rst_n) begin
      pulse_even_seen <= 1'b0;
      pulse_odd_seen  <= 1'b0;
    end else begin
      pulse_even_seen <= pulse_even_core;
      pulse_odd_seen  <= pulse_odd_core;
    end
  always_ff @(posedge clk_core)
    if (phase)
      pulses_back <= pulse_even_seen | pulse_odd_seen;

  // clock gate
  logic gate_enable, gated_clk, gated_enable;
  logic [7:0] gated_count;
  assign gate_enable = next_random_bit(cycle);

  function automatic logic next_random_bit(int unsigned at);
    return ((at * 2654435761) >> 7) % 3 != 0;
  endfunction

  clock_gate gate (
    .clk (clk_core), .enable (gate_enable), .gated_clk, .gated_enable
  );

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      gated_count <= '0;
    else if (gated_enable)
      gated_count <= gated_count + 8'd1;

  // two-port RAM
  logic        two_write, two_read;
  logic [8:0]  two_write_address, two_read_address;
  logic [35:0] two_write_data, two_read_data;

  sram_two_port #(.WIDTH (36), .DEPTH_LOG2 (9)) two (
    .clk (clk_core),
    .write_enable (two_write), .write_address (two_write_address), .write_data (two_write_data),
    .read_enable (two_read), .read_address (two_read_address), .read_data (two_read_data)
  );

  // dual-port RAM
  logic        a_enable, a_write, b_enable, b_write;
  logic [10:0] a_address, b_address;
  logic [15:0] a_write_data, b_write_data, a_read_data, b_read_data;

  sram_dual_port #(.WIDTH (16), .DEPTH_LOG2 (11)) dual (
    .clk (clk_core),
    .a_enable, .a_write, .a_address, .a_write_data, .a_read_data,
    .b_enable, .b_write, .b_address, .b_write_data, .b_read_data
  );

  // dual-clock RAM, written from another clock
  logic        other_write;
  logic [3:0]  other_write_address, other_read_address;
  logic [35:0] other_write_data, other_read_data;
  logic        other_read;

  sram_dual_clock #(.WIDTH (36), .DEPTH_LOG2 (4)) crossing (
    .write_clk (clk_other), .write_enable (other_write), .write_address (other_write_address),
    .write_data (other_write_data),
    .read_clk (clk_core), .read_enable (other_read), .read_address (other_read_address),
    .read_data (other_read_data)
  );

  // the write side only touches the lower half while the core reads the upper half
  logic [7:0] other_count = '0;
  always_ff @(posedge clk_other) begin
    other_count         <= other_count + 8'd1;
    other_write         <= other_count[0];
    other_write_address <= {cycle >= 100, other_count[3:1]};
    other_write_data    <= {28'h0, other_count};
  end

  // stimulus
  always_ff @(posedge clk_core) begin
    logic [31:0] r;
    r = next_random();
    cycle <= cycle + 1;

    two_write         <= r[0];
    two_read          <= r[1];
    two_write_address <= {5'h0, r[7:4]};
    two_read_address  <= {5'h0, r[11:8]};
    two_write_data    <= {4'h0, next_random()};
    if (r[7:4] == r[11:8])
      two_read_address <= {5'h0, r[11:8] + 4'd1};
    if (collide_now()) begin
      two_write         <= 1'b1;
      two_read          <= 1'b1;
      two_read_address  <= {5'h0, r[7:4]};
    end

    a_enable     <= r[12];
    a_write      <= r[13];
    a_address    <= {7'h0, r[19:16]};
    a_write_data <= r[31:16];
    b_enable     <= r[14];
    b_write      <= r[15];
    b_address    <= {7'h0, r[23:20]};
    b_write_data <= r[15:0];
    if (r[19:16] == r[23:20])
      b_address <= {7'h0, r[23:20] + 4'd1};

    other_read         <= r[24];
    other_read_address <= {cycle < 100, r[27:25]};
  end

  // a collision, planted on request
  function automatic logic collide_now();
`ifdef PLANT_COLLISION
    return cycle == 150;
`else
    return 1'b0;
`endif
  endfunction

  initial begin
    trace = $fopen(`TRACE_FILE, "w");
    cycle = 0;
    #3 rst_n = 1'b0;
    // release in a core cycle that ends on a register edge
    repeat (5) @(negedge clk_core);
    while (clk_source) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (400) begin
      @(negedge clk_core);
      if (cycle > 10)
        $fdisplay(trace, "%0d %b %h %h %b %h %h %h %h %h", cycle, phase, core_seen, core_bound,
                  pulses_back, gated_count, two_read_data, a_read_data, b_read_data,
                  other_read_data);
    end
    $fclose(trace);
    $finish;
  end

endmodule
