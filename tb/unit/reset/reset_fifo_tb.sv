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

  // Each side is in reset at once from its own reset and from the second of its
  // edges that samples the other side's reset low. The read side entering
  // reset empties the FIFO. Entries that the write side still takes after
  // that are lost when the write side enters reset too.
  logic [1:0] write_side_up, read_side_up;
  bit         write_side_late = 1'b0;

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) write_side_up <= '0;
    else              write_side_up <= {write_side_up[0], read_rst_n};

  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) read_side_up <= '0;
    else             read_side_up <= {read_side_up[0], write_rst_n};

  always @(negedge read_side_up[1]) begin
    expected.delete();
    write_side_late = write_side_up[1];
  end

  always @(negedge write_side_up[1]) begin
    if (write_side_late) expected.delete();
    write_side_late = 1'b0;
  end

  // The logic of each side samples read_valid, read_data and write_ready, so
  // they change only at that side's clock edges or under its own reset.
  realtime write_edge_time = -1.0, read_edge_time = -1.0;

  always @(posedge write_clk) write_edge_time = $realtime;
  always @(posedge read_clk) read_edge_time = $realtime;

  always @(write_ready)
    if (write_rst_n && $realtime != write_edge_time)
      fail($sformatf("write_ready changed to %b between write clock edges", write_ready));

  always @(read_valid)
    if (read_rst_n && $realtime != read_edge_time)
      fail($sformatf("read_valid changed to %b between read clock edges", read_valid));

  always @(read_data)
    if (read_rst_n && read_valid && $realtime != read_edge_time)
      fail("read_data of a valid entry changed between read clock edges");

  task automatic assert_reset(input bit write_side, input bit read_side);
    if (write_side) write_reset = 1'b1;
    if (read_side) read_reset = 1'b1;
  endtask

  // A metastable first stage can resolve to the old value, so a side can
  // enter reset one edge later than the synchronizer's two. The first stage
  // is held at one over the first edge after the other side's reset, and so
  // are the first stages of the models here and in the reset checker.
  task automatic late_resolution(input bit write_side);
    if (write_side) begin
      force dut.write_reset.first = 1'b1;
      force write_side_up = 2'b11;
      force dut.reset_checker.write_released = 2'b11;
      @(posedge write_clk);
      #0.1;
      release dut.write_reset.first;
      release write_side_up;
      release dut.reset_checker.write_released;
    end else begin
      force dut.read_reset.first = 1'b1;
      force read_side_up = 2'b11;
      force dut.reset_checker.read_released = 2'b11;
      @(posedge read_clk);
      #0.1;
      release dut.read_reset.first;
      release read_side_up;
      release dut.reset_checker.read_released;
    end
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
    if (pop_edge < 0 || popped_value !== value || pop_edge > read_release_edge + 7)
      fail($sformatf("%s: first entry after reset not delivered within seven read cycles", what));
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

      // Reset in mid-traffic, at a time unrelated to either clock. In every
      // other one-sided round the side that sees the other's reset resolves
      // its first synchronizer stage late, while the reader keeps reading.
      random_traffic = 1'b1;
      #(200 + draw(800) + 0.37 * draw(10));
      if (write_side != read_side && round % 2 == 0) begin
        random_traffic = 1'b0;
        hold_valid = 1'b1;
        hold_ready = 1'b1;
      end
      assert_reset(write_side, read_side);
      if (write_side != read_side && round % 2 == 0)
        fork
          late_resolution(read_side);
        join_none
      #(70 + draw(120));
      random_traffic = 1'b1;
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
      // long enough to read a full FIFO of 67 entries
      #1600;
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
