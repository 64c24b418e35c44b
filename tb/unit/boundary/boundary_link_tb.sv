`timescale 1ns / 1ps

module boundary_link_tb;
  parameter int WIDTH = 41;

  localparam int DEPTH = 8;

  // cycles from a transfer at the sender to the word at the buffer head,
  // and from a pop to the cycle in which the sender can spend its credit
  localparam int LATENCY = 3;
  localparam int CREDIT_DELAY = 3;

  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  logic             rst_n = 1'b0;
  logic             sender_clear = 1'b0;
  logic             receiver_clear = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  boundary_link #(.WIDTH (WIDTH)) dut (.*);

  longint cycle = 0;

  // errors, counted per check
  string check_names [$];
  int    check_errors [string];
  int    error_count = 0;

  function automatic void fail(input string check, input string text);
    if (!check_errors.exists(check)) begin
      check_errors[check] = 0;
      check_names.push_back(check);
    end
    check_errors[check]++;
    error_count++;
    if (check_errors[check] <= 5)
      $display("ERROR %s: cycle %0d: %s", check, cycle, text);
  endfunction

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned draw(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  // A word carries its serial number in the low 32 bits and a pattern derived
  // from it above, so every bit of the width is compared.
  function automatic logic [WIDTH-1:0] word_of(input int unsigned serial);
    logic [WIDTH-1:0] word;
    int unsigned      pattern;
    pattern = serial * 32'h9e37_79b1 + 32'h7f4a_7c15;
    for (int i = 0; i < WIDTH; i++)
      word[i] = i < 32 ? serial[i] : pattern[(i * 7) % 32] ^ i[0];
    return word;
  endfunction

  // reference of the link by the timing table of the specification
  typedef struct {
    int unsigned serial;
    longint      sent;
  } word_t;

  word_t       expected [$];
  longint      credit_due [$];
  int          credits_model = DEPTH;
  bit          model_on = 1'b0;
  int unsigned next_serial = 0;
  int unsigned first_live = 0;
  bit [3:1]    held_before = '0;
  bit          first_clear_cycle = 1'b0;

  // counts and coverage
  longint sent_words = 0, taken_words = 0, refused_cycles = 0, offered_cycles = 0;
  int     stalls [1:8];
  int     long_stalls = 0;
  int     full_cycles = 0;
  int     clears = 0, resets = 0, credit_checks = 0;
  int     clear_full = 0, clear_leave_word = 0, clear_enter_word = 0;
  int     clear_leave_credit = 0, clear_enter_credit = 0, clear_both_ways = 0;

  // stimulus, chosen by the phases
  typedef enum {SEND_OFF, SEND_ALWAYS, SEND_BURSTS, SEND_HALF} send_mode_t;
  typedef enum {TAKE_OFF, TAKE_ALWAYS, TAKE_STALLS} take_mode_t;

  send_mode_t send_mode = SEND_OFF;
  take_mode_t take_mode = TAKE_OFF;
  int         burst_left = 0;
  int         stall_left = 0;
  int         stall_starting = 0;

  task automatic restart_model();
    expected.delete();
    credit_due.delete();
    credits_model = DEPTH;
    first_live = next_serial;
    held_before = '0;
    model_on = 1'b1;
  endtask

  // checks on the values of the cycle that ends at this edge
  task automatic check_cycle();
    bit               expect_ready, expect_valid;
    int unsigned      serial;
    logic [WIDTH-1:0] word;

    while (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      credits_model++;
      void'(credit_due.pop_front());
    end

    // clears
    if (sender_clear && in_ready)
      fail("clear_ready", "in_ready during sender_clear");
    if (!model_on && rst_n && !first_clear_cycle && out_valid)
      fail("clear_valid", "out_valid after the first cycle of receiver_clear, before any word was sent again");

    // the reference
    if (model_on) begin
      expect_ready = credits_model > 0 && !sender_clear;
      expect_valid = expected.size() != 0 && expected[0].sent + LATENCY <= cycle;
      if (in_ready !== expect_ready)
        fail("ready", $sformatf("in_ready %b, expected %b with %0d credits", in_ready, expect_ready, credits_model));
      if (out_valid !== expect_valid)
        fail("valid", $sformatf("out_valid %b, expected %b with %0d words in the link", out_valid, expect_valid,
                                expected.size()));

      // one transfer a cycle unless the receiver held a word back one round trip before
      if (!held_before[3] && !in_ready)
        fail("throughput", "in_ready low though the receiver held no word back three cycles before");
    end

    // stalls of one to eight cycles that hold back a word while the sender sends
    if (stall_starting != 0) begin
      if (out_valid && in_valid && !out_ready) begin
        if (stall_starting <= 8) stalls[stall_starting]++;
        else long_stalls++;
      end
      stall_starting = 0;
    end

    // transfers
    if (in_valid) begin
      offered_cycles++;
      if (!in_ready) refused_cycles++;
    end
    if (in_valid && in_ready) begin
      if (model_on) begin
        expected.push_back('{serial: next_serial, sent: cycle});
        credits_model--;
      end
      next_serial++;
      sent_words++;
    end

    if (out_valid && out_ready) begin
      word = out_data;
      serial = word[31:0];
      taken_words++;
      if (word !== word_of(serial))
        fail("data", $sformatf("word %h is no word the sender sent", word));
      else if (serial < first_live)
        fail("stale", $sformatf("word %0d, sent before the last clear or reset, came out after it", serial));
      else if (expected.size() == 0)
        fail("order", $sformatf("word %0d taken, none expected", serial));
      else if (serial != expected[0].serial)
        fail("order", $sformatf("word %0d taken, expected word %0d", serial, expected[0].serial));
      if (expected.size() != 0)
        void'(expected.pop_front());
      credit_due.push_back(cycle + CREDIT_DELAY);
    end

    if (dut.count == DEPTH)
      full_cycles++;
    held_before = {held_before[2:1], out_valid && !out_ready};
  endtask

  // inputs for the next cycle
  task automatic drive();
    bit send, take;

    case (send_mode)
      SEND_OFF:    send = 1'b0;
      SEND_ALWAYS: send = 1'b1;
      SEND_HALF:   send = draw(2) == 0;
      default: begin
        if (burst_left == 0)
          burst_left = draw(4) == 0 ? -(1 + int'(draw(4))) : 1 + int'(draw(64));
        send = burst_left > 0;
        burst_left += burst_left > 0 ? -1 : 1;
      end
    endcase

    // a stall starts only after a cycle in which the receiver took, so stalls never merge
    if (take_mode == TAKE_STALLS && stall_left == 0 && out_ready && draw(10) == 0) begin
      stall_left = draw(150) == 0 ? 9 + int'(draw(16)) : 1 + int'(draw(8));
      stall_starting = stall_left;
    end
    take = take_mode == TAKE_ALWAYS || (take_mode == TAKE_STALLS && stall_left == 0);
    if (stall_left > 0)
      stall_left--;

    in_valid  = send;
    in_data   = word_of(send ? next_serial : 32'hffff_ffff);
    out_ready = take;
  endtask

  // inputs change 1 ns after the edge
  task automatic step();
    @(posedge clk);
    check_cycle();
    cycle++;
    #1.0;
    drive();
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic set_modes(input send_mode_t send, input take_mode_t take);
    send_mode = send;
    take_mode = take;
    stall_left = 0;
  endtask

  // the receiver takes everything, and the credits come back a round trip later
  task automatic drain(input string where);
    set_modes(SEND_OFF, TAKE_ALWAYS);
    run(3 * DEPTH + 8);
    if (expected.size() != 0)
      fail("lost", $sformatf("%0d words sent were never taken (%s), the first word %0d", expected.size(), where,
                             expected[0].serial));
    if (credits_model != DEPTH)
      fail("lost", $sformatf("%0d credits after the drain (%s)", credits_model, where));
  endtask

  // One clear as the specification requires: sender_clear is receiver_clear
  // two cycles later, both last four to eight cycles, and the receiver takes
  // nothing while it is cleared. The sender offers words at random throughout.
  task automatic clear_link(input int length);
    clears++;
    if (dut.count == DEPTH) clear_full++;
    if (dut.leave_valid) clear_leave_word++;
    if (dut.enter_valid) clear_enter_word++;
    if (dut.credit_leave) clear_leave_credit++;
    if (dut.credit_enter) clear_enter_credit++;
    if ((dut.leave_valid || dut.enter_valid) && (dut.credit_leave || dut.credit_enter)) clear_both_ways++;

    model_on = 1'b0;
    set_modes(SEND_HALF, TAKE_OFF);
    receiver_clear = 1'b1;
    out_ready      = 1'b0;
    for (int i = 0; i < length + 2; i++) begin
      @(posedge clk);
      first_clear_cycle = i == 0;
      check_cycle();
      first_clear_cycle = 1'b0;
      cycle++;
      #1.0;
      drive();
      receiver_clear = i + 1 < length;
      sender_clear   = i + 1 >= 2 && i + 1 < length + 2;
    end
    restart_model();
  endtask

  // after a clear or a reset the sender holds exactly its 8 credits
  task automatic credits_after(input string what);
    longint sent_start;
    credit_checks++;
    set_modes(SEND_ALWAYS, TAKE_OFF);
    sent_start = sent_words;
    run(4 * DEPTH);
    if (sent_words - sent_start != DEPTH)
      fail("credits", $sformatf("%0d words accepted after %s with the receiver stalled, expected %0d",
                                sent_words - sent_start, what, DEPTH));
    drain(what);
  endtask

  // The reset is asserted and released between clock edges, with words in
  // flight. The units on both sides share it, so nothing is offered while
  // it lasts.
  task automatic reset_link();
    resets++;
    set_modes(SEND_OFF, TAKE_OFF);
    step();
    model_on = 1'b0;
    #(2.0 + real'(draw(14)));
    rst_n = 1'b0;
    run(1 + int'(draw(3)));
    #(2.0 + real'(draw(6)));
    rst_n = 1'b1;
    restart_model();
  endtask

  initial begin
    int     seed;
    longint sent_before, taken_before, refused_before;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h0019_660d ^ 32'(WIDTH) << 20;
    if (WIDTH < 32)
      $fatal(1, "the bench needs a width of at least 32 bits");

    repeat (3) @(posedge clk);
    #2.0 rst_n = 1'b1;
    restart_model();

    // a receiver that never stalls takes one word a cycle
    sent_before = sent_words;
    taken_before = taken_words;
    refused_before = refused_cycles;
    set_modes(SEND_ALWAYS, TAKE_ALWAYS);
    run(1000);
    drain("stream");
    if (refused_cycles != refused_before || sent_words - sent_before != 1000 || taken_words - taken_before != 1000)
      fail("throughput", $sformatf("stream: %0d offers refused, %0d words sent and %0d taken in 1000 cycles of offers",
                                   refused_cycles - refused_before, sent_words - sent_before,
                                   taken_words - taken_before));
    $display("stream: %0d words sent and taken in 1000 cycles of offers, %0d refused", sent_words - sent_before,
             refused_cycles - refused_before);

    // random bursts against random stalls
    for (int round = 0; round < 40; round++) begin
      set_modes(SEND_BURSTS, TAKE_STALLS);
      run(1000);
      drain("random traffic");
    end

    // clears with the buffer full, and with words and credits in flight
    for (int trial = 0; trial < 400; trial++) begin
      set_modes(SEND_BURSTS, TAKE_STALLS);
      run(10 + int'(draw(30)));
      set_modes(SEND_ALWAYS, TAKE_OFF);
      run(int'(draw(16)));
      set_modes(SEND_ALWAYS, TAKE_ALWAYS);
      run(draw(2) == 0 ? 0 : int'(draw(7)));
      clear_link(4 + int'(draw(5)));
      if (draw(2) == 0)
        credits_after("a clear");
    end

    // reset in mid-traffic
    for (int trial = 0; trial < 40; trial++) begin
      set_modes(SEND_BURSTS, TAKE_STALLS);
      run(10 + int'(draw(30)));
      reset_link();
      credits_after("a reset");
    end

    set_modes(SEND_BURSTS, TAKE_STALLS);
    run(2000);
    drain("the end");

    // every stall length in mid-burst, a full buffer, and each state at a clear
    for (int length = 1; length <= 8; length++)
      if (stalls[length] < 20)
        fail("coverage", $sformatf("%0d stalls of %0d cycles in mid-burst, at least 20 needed", stalls[length],
                                   length));
    if (full_cycles < 100)
      fail("coverage", $sformatf("the buffer was full in %0d cycles, at least 100 needed", full_cycles));
    if (clear_full < 10 || clear_leave_word < 10 || clear_enter_word < 10 || clear_leave_credit < 10
        || clear_enter_credit < 10 || clear_both_ways < 10)
      fail("coverage", "fewer than 10 clears in one of the states counted below");

    $display("boundary_link width %0d: %0d words sent, %0d taken, %0d of %0d offers refused, buffer full in %0d cycles",
             WIDTH, sent_words, taken_words, refused_cycles, offered_cycles, full_cycles);
    $display("stalls in mid-burst of 1 to 8 cycles: %0d %0d %0d %0d %0d %0d %0d %0d, longer %0d", stalls[1],
             stalls[2], stalls[3], stalls[4], stalls[5], stalls[6], stalls[7], stalls[8], long_stalls);
    $display("clears %0d: buffer full %0d, word leaving %0d, entering %0d, credit leaving %0d, entering %0d, both ways %0d",
             clears, clear_full, clear_leave_word, clear_enter_word, clear_leave_credit, clear_enter_credit,
             clear_both_ways);
    $display("resets %0d, credit counts after a clear or reset %0d", resets, credit_checks);
    for (int i = 0; i < check_names.size(); i++)
      $display("check %s: %0d errors", check_names[i], check_errors[check_names[i]]);
    if (error_count == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", error_count);
    $finish;
  end

endmodule
