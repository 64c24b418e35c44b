`timescale 1ns / 1ps

module reset_fifo_tb;
  parameter int DEPTH_LOG2 = 2;
  localparam int WIDTH = 16;

  // usb-like write clock against a core-like read clock
  logic write_clk = 1'b0, read_clk = 1'b0;
  always #8.333 write_clk = ~write_clk;
  always #10.07 read_clk = ~read_clk;

  // domain resets as the design makes them, asserted at once and released through two flops
  logic write_reset = 1'b1, read_reset = 1'b1;
  logic write_rst_n, read_rst_n;

  control_reset_synchronizer write_reset_sync (.clk (write_clk), .rst_n (!write_reset), .rst_sync_n (write_rst_n));
  control_reset_synchronizer read_reset_sync (.clk (read_clk), .rst_n (!read_reset), .rst_sync_n (read_rst_n));

  logic             write_valid = 1'b0, write_ready, write_in_reset;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid, read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH (WIDTH), .DEPTH_LOG2 (DEPTH_LOG2)) dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $realtime, text);
  endtask

  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned draw(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  // writer and reader, random or held by the test
  bit               random_traffic = 1'b0;
  bit               hold_valid = 1'b0, hold_ready = 1'b0;
  logic [WIDTH-1:0] sequence_number = '0;
  longint           write_edges = 0, read_edges = 0;
  longint           push_edge = -1, pop_edge = -1;
  logic [WIDTH-1:0] pushed_value, popped_value;
  int               pushes = 0, pops = 0;
  logic [WIDTH-1:0] expected [$];

  always @(posedge write_clk) begin
    write_edges++;
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      pushed_value = write_data;
      push_edge = write_edges;
      pushes++;
      sequence_number++;
    end
    #1;
    write_valid = random_traffic ? draw(4) != 0 : hold_valid;
    write_data  = sequence_number;
  end

  always @(posedge read_clk) begin
    read_edges++;
    if (read_valid && read_ready) begin
      pops++;
      popped_value = read_data;
      pop_edge = read_edges;
      if (expected.size() == 0)
        fail($sformatf("entry 0x%h read with nothing written since the last reset", read_data));
      else if (read_data !== expected[0])
        fail($sformatf("read 0x%h, expected 0x%h", read_data, expected[0]));
      if (expected.size() != 0)
        void'(expected.pop_front());
    end
    #1;
    read_ready = random_traffic ? draw(3) != 0 : hold_ready;
  end

  // A reset on either side empties the FIFO, so nothing written before it may come out.
  task automatic assert_reset(input bit write_side, input bit read_side);
    if (write_side) write_reset = 1'b1;
    if (read_side) read_reset = 1'b1;
    expected.delete();
  endtask

  // An entry offered in the exact first write cycle after the FIFO leaves reset
  // must be taken at the end of that cycle and delivered to a read side that
  // has been ready since its own first cycle.
  task automatic first_cycle_access(input string what);
    longint release_edge;
    longint read_release_edge;
    logic [WIDTH-1:0] value;
    hold_valid = 1'b0;
    hold_ready = 1'b1;
    wait (write_rst_n && read_rst_n);
    @(posedge write_clk);
    @(posedge write_clk);
    #0.5;
    release_edge = write_edges;
    hold_valid = 1'b1;
    value = sequence_number;
    @(posedge write_clk);
    #0.5;
    hold_valid = 1'b0;
    if (push_edge != release_edge + 1 || pushed_value !== value)
      fail($sformatf("%s: entry offered in the first write cycle after reset not taken (last push at edge %0d, first cycle ends at edge %0d)",
                     what, push_edge, release_edge + 1));
    read_release_edge = read_edges;
    repeat (8) @(posedge read_clk);
    #2;
    if (pop_edge < 0 || popped_value !== value || pop_edge > read_release_edge + 6)
      fail($sformatf("%s: first entry after reset not delivered within six read cycles", what));
    else
      $display("%t %s: first-cycle entry taken at write edge %0d, delivered %0d read cycles later",
               $realtime, what, push_edge, pop_edge - read_release_edge);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;

    // power-on, the two sides released at different times
    #(50 + draw(40));
    read_reset = 1'b0;
    #(draw(60));
    write_reset = 1'b0;
    first_cycle_access("power-on");

    for (int round = 0; round < 12; round++) begin
      bit write_side, read_side;
      string what;
      write_side = round % 3 != 1;
      read_side  = round % 3 != 0;
      what = write_side && read_side ? "both sides" : write_side ? "write side alone" : "read side alone";

      // reset in mid-traffic, at a time unrelated to either clock
      random_traffic = 1'b1;
      #(200 + draw(800) + 0.37 * draw(10));
      assert_reset(write_side, read_side);
      random_traffic = 1'b1;
      #(30 + draw(120));
      if (write_side) write_reset = 1'b0;
      #(draw(40));
      if (read_side) read_reset = 1'b0;
      random_traffic = 1'b0;
      first_cycle_access($sformatf("%s, round %0d", what, round));

      // drain what is left, then check nothing was invented
      random_traffic = 1'b1;
      #(400 + draw(400));
      random_traffic = 1'b0;
      hold_valid = 1'b0;
      hold_ready = 1'b1;
      #400;
      if (expected.size() != 0)
        fail($sformatf("%s: %0d entries written after the reset never came out", what, expected.size()));
    end

    $display("reset_fifo depth %0d: %0d pushed, %0d popped, %0d errors", DEPTH_LOG2, pushes, pops, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // a hang fails the run
  initial begin
    #1000000;
    $display("%t ERROR simulated time limit of 1000 us reached", $realtime);
    $display("FAIL");
    $finish;
  end

endmodule
