`timescale 1ns / 1ps

module async_fifo_tb;
  parameter int DEPTH_LOG2 = 4;
  localparam int WIDTH = 16;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n = 1'b0;
  logic write_valid = 1'b0;
  logic write_ready;
  logic write_in_reset;
  logic [WIDTH-1:0] write_data;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // clocks with ratios changed per phase
  int write_half = 5;
  int read_half = 7;
  always #(write_half * 1ns) write_clk = ~write_clk;
  always #(read_half * 1ns) read_clk = ~read_clk;

  int write_pressure = 50;
  int read_pressure = 50;
  int unsigned random_state = 32'h9e3779b9;
  int unsigned seed = 1;

  function automatic int unsigned draw(int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_value = '0;
  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int most_queued = 0;

  assign write_data = next_value;

  // the first errors in full, later ones once per kind
  string error_seen [$];

  task automatic fail(string message);
    string kind = message.substr(0, message.len() > 12 ? 11 : message.len() - 1);
    bit seen = 0;
    errors++;
    for (int i = 0; i < kind.len(); i++) if (kind[i] >= "0" && kind[i] <= "9") kind[i] = "#";
    foreach (error_seen[i]) if (error_seen[i] == kind) seen = 1;
    if (errors < 10 || !seen) $display("error at %0t: %s", $time, message);
    if (!seen) error_seen.push_back(kind);
  endtask

  // Each side is in reset at once from its own reset and from the second of its
  // edges that samples the other side's reset low. The read side entering
  // reset empties the fifo. Entries that the write side still takes after
  // that are lost when the write side enters reset too.
  logic [1:0] write_side_up, read_side_up;

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) write_side_up <= '0;
    else              write_side_up <= {write_side_up[0], read_rst_n};

  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) read_side_up <= '0;
    else             read_side_up <= {read_side_up[0], write_rst_n};

  bit write_side_late = 1'b0;

  always @(negedge read_side_up[1]) begin
    expected.delete();
    write_side_late = write_side_up[1];
  end

  always @(negedge write_side_up[1]) begin
    if (write_side_late) expected.delete();
    write_side_late = 1'b0;
  end

  // write side driver and checks
  always @(posedge write_clk) begin
    if (!write_side_up[1] && write_ready) fail("write_ready during reset");
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      pushed++;
      if (expected.size() > most_queued) most_queued = expected.size();
      next_value <= next_value + 1'b1;
    end
    write_valid <= (draw(100)) < write_pressure;
  end

  // read side driver and checks
  always @(posedge read_clk) begin
    if (!read_side_up[1] && read_valid) fail("read_valid during reset");
    if (read_valid && read_ready) begin
      if (expected.size() == 0) fail("read from an empty fifo");
      else begin
        if (read_data !== expected[0])
          fail($sformatf("read %h, expected %h", read_data, expected[0]));
        void'(expected.pop_front());
      end
      popped++;
    end
    read_ready <= (draw(100)) < read_pressure;
  end

  task automatic run_phase(int cycles);
    repeat (cycles) @(posedge write_clk);
  endtask

  task automatic pick_clocks();
    write_half = 2 + draw(14);
    read_half = 2 + draw(14);
    write_pressure = 10 + draw(91);
    read_pressure = 10 + draw(91);
  endtask

  int capacity;
  initial begin
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9e3779b9 ^ (seed * 32'h2545_F491);
    capacity = DEPTH_LOG2 <= 2 ? 2 ** DEPTH_LOG2 : 2 ** DEPTH_LOG2 + 3;
    #100ns;
    write_rst_n = 1'b1;
    #37ns;
    read_rst_n = 1'b1;

    for (int phase = 0; phase < 40; phase++) begin
      pick_clocks();
      run_phase(300);

      // One-sided reset, asserted off any clock edge. It is held for at least
      // three periods of the other side's clock, as the fifo needs.
      if (phase % 3 == 1) begin
        #((draw(13)) * 1ns + 0.3ns);
        if (phase % 2 == 0) write_rst_n = 1'b0;
        else read_rst_n = 1'b0;
        #((draw(200)) * 1ns + 6 * (phase % 2 == 0 ? read_half : write_half) * 1ns + 1ns);
        @(posedge (phase % 2 == 0 ? write_clk : read_clk));
        write_rst_n = 1'b1;
        read_rst_n = 1'b1;
      end
    end

    // fill without reading to see the full capacity
    read_pressure = 0;
    write_pressure = 100;
    run_phase(200);
    if (expected.size() != capacity)
      fail($sformatf("held %0d words when full, capacity %0d", expected.size(), capacity));

    // drain and check nothing is left behind
    write_pressure = 0;
    read_pressure = 100;
    run_phase(400);
    if (expected.size() != 0) fail($sformatf("%0d words never came out", expected.size()));

    $display("async_fifo depth_log2 %0d: %0d pushed, %0d popped, %0d most queued, %0d errors",
             DEPTH_LOG2, pushed, popped, most_queued, errors);
    if (pushed < 1000 || popped < 1000) fail("too little traffic");
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
