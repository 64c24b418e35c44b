`timescale 1ns / 1ps

module host_interface_tb;
  import npu_pkg::*;

  localparam int TOKEN_SESSION = 256;
  localparam int TOKEN_TIMEOUT = -1;

  // clocks; the usb clock stops low
  logic clk_core = 1'b0;
  logic clk_register = 1'b0;
  logic clk_usb = 1'b0;
  bit   usb_running = 1'b1;

  always #10 clk_core = ~clk_core;
  initial begin
    #3;
    forever #20 clk_register = ~clk_register;
  end
  always begin
    #8.333;
    if (usb_running || clk_usb) clk_usb = ~clk_usb;
  end

  // pins sampled on the falling edge, as in silicon
  logic clk_usb_capture;
  assign clk_usb_capture = ~clk_usb;

  // resets fall after time zero so that asynchronous resets see an edge
  logic rst_core_n = 1'b1;
  logic rst_register_n = 1'b1;
  logic rst_usb_n = 1'b1;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_register_n = 1'b0;
    rst_usb_n = 1'b0;
  end

  // device under test and its surroundings
  logic [7:0]      usb_data_in, usb_data_out, usb_data_oe;
  logic            usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic            register_valid, register_ready, register_write;
  logic [15:0]     register_address;
  logic [31:0]     register_write_data, register_read_data;
  logic            register_response_valid;
  logic [15:0]     host_access_count;
  logic            request_valid, request_ready;
  bridge_request_t request;
  logic            write_valid, write_ready;
  logic [63:0]     write_data, read_data;
  logic [7:0]      write_mask;
  logic            read_valid, read_last, done_valid, done_error;
  logic            link_clear = 1'b0;

  logic            rst_entry_n, reset_released;

  host_interface dut (.*);

  usb_fifo_chip chip (
    .clk              (clk_usb),
    .data_to_device   (usb_data_in),
    .data_from_device (usb_data_out),
    .data_oe          (usb_data_oe),
    .rxf_n            (usb_rxf_n),
    .txe_n            (usb_txe_n),
    .rd_n             (usb_rd_n),
    .wr_n             (usb_wr_n),
    .oe_n             (usb_oe_n),
    .siwu_n           (usb_siwu_n)
  );

  register_slave slave (
    .clk            (clk_register),
    .rst_n          (rst_register_n),
    .valid          (register_valid),
    .ready          (register_ready),
    .write          (register_write),
    .address        (register_address),
    .write_data     (register_write_data),
    .response_valid (register_response_valid),
    .read_data      (register_read_data),
    .access_count   (host_access_count)
  );

  bridge_channel_model bridge (
    .clk (clk_core), .rst_n (rst_core_n),
    .request_valid, .request_ready, .request,
    .write_valid, .write_ready, .write_data, .write_mask,
    .read_valid, .read_data, .read_last, .done_valid, .done_error
  );

  int failures;
  int completed;
  bit host_escape;
  logic [7:0] payload [$];
  logic [7:0] reference [int];

  task automatic fail(string message);
    failures++;
    $display("%t FAIL: %s", $realtime, message);
    $display("  engine %0d, bytes left %0d, beats to issue %0d, bursts out %0d, credits %0d, failed %0d",
             dut.engine.state, dut.engine.transfer_left, dut.engine.issue_left, dut.engine.outstanding,
             dut.engine.credits, dut.engine.memory_failed);
    $display("  port mode %0d, received %0d, ring head %0d.%0d tail %0d, channel %0d, register master %0d",
             dut.port.mode, dut.port.receive_count, dut.port.head_index, dut.port.head_half,
             dut.port.transmit_tail, dut.memory_channel.state, dut.register_master.state);
  endtask

  // read data must never meet a full buffer while the usb side is up
  always @(posedge clk_core)
    if (dut.result_push_valid && !dut.result_push_ready && dut.usb_ready_core && !dut.memory_channel.abandon)
      fail("read data dropped by a full buffer toward usb");

  // events that the checks above depend on, counted so a run shows it met them
  int refused_bytes, direction_switches, orphans_dropped, drains_waited;
  bit directed_pauses;
  int beats_while_stopped, beats_dropped, register_answers_dropped;

  always @(posedge clk_usb) begin
    if (dut.port.write_strobe && dut.port.txe_n_pin && !directed_pauses) refused_bytes++;
    if (dut.port.taken ? dut.port.g_control[1].leave_write : dut.port.g_control[0].leave_write) direction_switches++;
    if (dut.response_pop_valid && dut.engine.orphans != 0) orphans_dropped++;
    if (dut.engine.session_start && dut.engine.outstanding_next != 0) drains_waited++;
  end

  always @(posedge clk_core) begin
    if (!usb_running && (write_valid && write_ready || read_valid)) beats_while_stopped++;
    if (read_valid && dut.memory_channel.abandon) beats_dropped++;
  end

  always @(posedge clk_register)
    if (dut.register_master.state == 3 && dut.register_master.answer_lost) register_answers_dropped++;

  // bytes to the host per clock, over the whole window and over the edges
  // with TXE# low, between the first and the last byte taken
  bit     rate_window;
  longint rate_bytes, rate_first, rate_last, rate_open, rate_open_first, rate_open_last;

  always @(posedge clk_usb)
    if (rate_window) begin
      if (!usb_txe_n) rate_open++;
      if (!usb_wr_n && !usb_txe_n) begin
        rate_bytes++;
        if (rate_first < 0) begin
          rate_first      = chip.edge_count;
          rate_open_first = rate_open;
        end
        rate_last      = chip.edge_count;
        rate_open_last = rate_open;
      end
    end

  // host side of the byte stream

  task automatic send_raw(logic [7:0] value);
    chip.to_device.push_back(value);
  endtask

  task automatic send_data(logic [7:0] value);
    if (value == 8'hA5) begin
      send_raw(8'hA5);
      send_raw(8'h00);
    end else begin
      send_raw(value);
    end
  endtask

  task automatic receive_token(output int token, input int timeout_us = 400);
    realtime start;
    logic [7:0] value;
    start = $realtime;
    forever begin
      if (chip.received.size() != 0) begin
        value = chip.received.pop_front();
        // The device cuts its answers at whole encoded bytes only, so any
        // pair but these two is its fault. A second 0xA5 starts a new pair.
        if (host_escape) begin
          host_escape = value == 8'hA5;
          if (value == 8'h00) begin
            token = 8'hA5;
            return;
          end
          if (value == 8'h01) begin
            token = TOKEN_SESSION;
            return;
          end
          fail($sformatf("escape pair 0xa5 0x%02h from the device", value));
        end else if (value == 8'hA5) begin
          host_escape = 1'b1;
        end else begin
          token = int'(value);
          return;
        end
      end else begin
        if ($realtime - start > timeout_us * 1000.0) begin
          token = TOKEN_TIMEOUT;
          return;
        end
        @(posedge clk_core);
      end
    end
  endtask

  task automatic expect_token(int expected, string what);
    int token;
    receive_token(token);
    if (token != expected) fail($sformatf("%s: received %0d, expected %0d", what, token, expected));
  endtask

  task automatic session_start();
    int token;
    send_raw(8'hA5);
    send_raw(8'h01);
    do receive_token(token); while (token != TOKEN_SESSION && token != TOKEN_TIMEOUT);
    if (token == TOKEN_TIMEOUT) fail("no answer to a session start");
  endtask

  // commands

  task automatic send_register_write(logic [15:0] address, logic [31:0] value);
    send_raw(8'h01);
    send_data(address[7:0]);
    send_data(address[15:8]);
    for (int i = 0; i < 4; i++) send_data(value[8*i +: 8]);
  endtask

  task automatic send_register_read(logic [15:0] address);
    send_raw(8'h02);
    send_data(address[7:0]);
    send_data(address[15:8]);
  endtask

  task automatic expect_register_write();
    expect_token(8'h81, "register write answer");
    completed++;
  endtask

  task automatic expect_register_read(output logic [31:0] value);
    int token;
    expect_token(8'h82, "register read answer");
    value = '0;
    for (int i = 0; i < 4; i++) begin
      receive_token(token);
      if (token < 0 || token > 255) fail("register read data missing");
      value[8*i +: 8] = 8'(token);
    end
    completed++;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    send_register_write(address, value);
    expect_register_write();
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    send_register_read(address);
    expect_register_read(value);
    if (value != expected)
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // the count read back is that of the commands before the read itself
  task automatic status_check(string what);
    logic [31:0] value;
    send_register_read(16'h000C);
    expect_register_read(value);
    if (int'(value[31:16]) != completed - 1)
      fail($sformatf("%s: access count %0d, expected %0d", what, value[31:16], completed - 1));
  endtask

  function automatic void make_payload(int beats, int escape_percent);
    payload.delete();
    for (int i = 0; i < 8 * beats; i++)
      payload.push_back($urandom_range(99) < escape_percent ? 8'hA5 : 8'($urandom));
  endfunction

  task automatic send_memory_header(logic [7:0] opcode, int address, int beats);
    send_raw(opcode);
    for (int i = 0; i < 4; i++) send_data(8'(address >> (8 * i)));
    send_data(8'(beats - 1));
    send_data(8'((beats - 1) >> 8));
  endtask

  task automatic send_payload(int first, int last);
    for (int i = first; i < last; i++) send_data(payload[i]);
  endtask

  function automatic void apply_reference(int address, int beats);
    int base;
    base = address & ~7;
    for (int i = 0; i < 8 * beats; i++) reference[(base + i) & 32'h03FF_FFFF] = payload[i];
  endfunction

  function automatic logic [7:0] reference_byte(int address);
    if (reference.exists(address)) return reference[address];
    return 8'h00;
  endfunction

  function automatic logic [63:0] reference_beat(int beat_address);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) value[8*i +: 8] = reference_byte(8 * beat_address + i);
    return value;
  endfunction

  function automatic logic [63:0] memory_beat(int beat_address);
    if (bridge.memory.exists(beat_address)) return bridge.memory[beat_address];
    return 64'h0;
  endfunction

  task automatic check_memory(int address, int beats, string what);
    int base, mismatches;
    base = (address & 32'h03FF_FFFF) >> 3;
    mismatches = 0;
    for (int i = 0; i < beats; i++)
      if (memory_beat((base + i) & 32'h7F_FFFF) != reference_beat((base + i) & 32'h7F_FFFF)) begin
        if (mismatches < 4)
          fail($sformatf("%s: beat 0x%06h holds 0x%016h, expected 0x%016h", what, base + i,
                         memory_beat(base + i), reference_beat(base + i)));
        mismatches++;
      end
    if (mismatches >= 4) fail($sformatf("%s: %0d beats differ", what, mismatches));
  endtask

  task automatic memory_write(int address, int beats, int expected_status = 0);
    send_memory_header(8'h03, address, beats);
    send_payload(0, 8 * beats);
    expect_token(8'h83, "memory write answer");
    expect_token(expected_status, "memory write status");
    completed++;
    if (expected_status == 0) apply_reference(address, beats);
  endtask

  task automatic expect_memory_read(int address, int beats, int expected_status, bit check_data);
    int token, base, mismatches;
    expect_token(8'h84, "memory read answer");
    base = address & ~7;
    mismatches = 0;
    for (int i = 0; i < 8 * beats; i++) begin
      receive_token(token);
      if (token < 0 || token > 255) begin
        fail($sformatf("memory read data byte %0d missing (%0d)", i, token));
        return;
      end
      if (check_data && 8'(token) != reference_byte((base + i) & 32'h03FF_FFFF)) begin
        if (mismatches < 4)
          fail($sformatf("memory read byte 0x%07h is 0x%02h, expected 0x%02h", base + i, token,
                         reference_byte((base + i) & 32'h03FF_FFFF)));
        mismatches++;
      end
    end
    expect_token(expected_status, "memory read status");
    completed++;
  endtask

  task automatic memory_read(int address, int beats);
    send_memory_header(8'h04, address, beats);
    expect_memory_read(address, beats, 0, 1'b1);
  endtask

  task automatic wait_usb(int cycles);
    repeat (cycles) @(posedge clk_usb);
  endtask

  // bursts of a command, as the channel must cut them
  function automatic int burst_count(int address, int beats);
    int beat_address, left, count, size;
    beat_address = address >> 3;
    left = beats;
    count = 0;
    while (left > 0) begin
      size = 32 - (beat_address % 32);
      if (size > left) size = left;
      beat_address += size;
      left -= size;
      count++;
    end
    return count;
  endfunction

  // After an abandoned write, each burst is either whole or absent and the
  // written bursts come first. The reference takes what was written.
  task automatic check_abandoned_write(int address, int beats, string what, output int bursts_written);
    int beat_address, left, size, offset, fresh;
    bit gap;
    beat_address = (address & 32'h03FF_FFFF) >> 3;
    left = beats;
    offset = 0;
    gap = 1'b0;
    bursts_written = 0;
    while (left > 0) begin
      size = 32 - (beat_address % 32);
      if (size > left) size = left;
      fresh = 0;
      for (int i = 0; i < size; i++) begin
        logic [63:0] expected;
        for (int b = 0; b < 8; b++) expected[8*b +: 8] = payload[8 * (offset + i) + b];
        if (memory_beat(beat_address + i) == expected) fresh++;
        else if (memory_beat(beat_address + i) != reference_beat(beat_address + i))
          fail($sformatf("%s: beat 0x%06h holds neither old nor new data", what, beat_address + i));
      end
      if (fresh != 0 && fresh != size)
        fail($sformatf("%s: burst at beat 0x%06h written in part (%0d of %0d)", what, beat_address, fresh, size));
      if (fresh != 0 && gap) fail($sformatf("%s: burst at beat 0x%06h written after a skipped one", what, beat_address));
      if (fresh == 0) gap = 1'b1;
      else begin
        bursts_written++;
        for (int i = 0; i < 8 * size; i++) reference[8 * beat_address + i] = payload[8 * offset + i];
      end
      beat_address += size;
      offset += size;
      left -= size;
    end
  endtask

  // new data differs from the old in every byte and from one command to the next
  function automatic void make_changed_payload(int address, int beats);
    payload.delete();
    for (int i = 0; i < 8 * beats; i++)
      payload.push_back(reference_byte(((address & ~7) + i) & 32'h03FF_FFFF) ^ 8'(1 + $urandom_range(254)));
  endfunction

  // idle must hold for ten register cycles, so that no request is still
  // crossing toward the register block
  task automatic expect_idle_after(int timeout_ns, string what);
    int waited, quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 20) begin
      if (dut.register_master.state == 0 && !register_valid && !slave.busy && !dut.request_pop_valid &&
          dut.memory_channel.state == 0 && !bridge.active && bridge.queue.size() == 0 && !request_valid)
        quiet++;
      else
        quiet = 0;
      #20;
      waited += 20;
      if (waited > timeout_ns) begin
        fail($sformatf("%s: register or core side still busy after %0d ns", what, timeout_ns));
        return;
      end
    end
  endtask

  // cable pulled: the clock stops, the chip loses its buffers, and the reset
  // controller's watchdog resets the usb domain after 16 register cycles
  task automatic disconnect();
    usb_running = 1'b0;
    #(16 * 40 + 100);
    rst_usb_n = 1'b0;
    chip.purge();
    host_escape = 1'b0;
  endtask

  task automatic reconnect();
    usb_running = 1'b1;
    repeat (3) @(posedge clk_usb);
    rst_usb_n <= 1'b1;
    repeat (2) @(posedge clk_usb);
  endtask

  // tests

  task automatic test_registers();
    logic [31:0] value;
    register_check(16'h0000, 32'h4154_4E31);
    write_register(16'h0004, 32'hA5A5_00A5);
    register_check(16'h0004, 32'hA5A5_00A5);
    for (int i = 0; i < 40; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = 16'h0040 + 16'(4 * $urandom_range(15));
      if (i % 5 == 0) address = 16'hA5A4 + 16'(4 * (i % 3));
      data = $urandom;
      if (i % 3 == 0) data[15:8] = 8'hA5;
      write_register(address, data);
      register_check(address, data);
    end
    // unknown command bytes are dropped
    send_raw(8'h00);
    send_raw(8'h7F);
    send_raw(8'h81);
    send_raw(8'hFF);
    register_check(16'h0004, 32'hA5A5_00A5);
    status_check("after register tests");
  endtask

  task automatic test_memory();
    int lengths [] = '{1, 2, 3, 7, 31, 32, 33, 63, 64, 65, 100, 255, 256, 257, 300, 511, 512};
    int address;
    foreach (lengths[i]) begin
      address = 32'h0010_0000 + 8 * $urandom_range(4095);
      if (i % 4 == 1) address += 3;
      make_payload(lengths[i], 30);
      memory_write(address, lengths[i]);
      check_memory(address, lengths[i], $sformatf("memory write of %0d beats", lengths[i]));
      memory_read(address, lengths[i]);
    end
    // top of the address space wraps
    address = 32'h03FF_FFF0;
    make_payload(2, 50);
    memory_write(address, 2);
    memory_read(address, 2);
    status_check("after memory tests");
  endtask

  task automatic test_pipeline();
    logic [31:0] value;
    int address;
    address = 32'h0020_0040;
    make_payload(40, 20);
    send_register_write(16'h0008, 32'h0000_0001);
    send_memory_header(8'h03, address, 40);
    send_payload(0, 320);
    send_register_read(16'h0004);
    send_memory_header(8'h04, address, 40);
    send_register_read(16'h0000);
    expect_register_write();
    expect_token(8'h83, "pipelined memory write answer");
    expect_token(0, "pipelined memory write status");
    completed++;
    apply_reference(address, 40);
    expect_register_read(value);
    if (value != 32'hA5A5_00A5) fail("pipelined register read");
    expect_memory_read(address, 40, 0, 1'b1);
    expect_register_read(value);
    if (value != 32'h4154_4E31) fail("pipelined ID read");
    status_check("after pipelined commands");
  endtask

  task automatic test_pause();
    int address;
    address = 32'h0030_0100;
    make_payload(512, 25);
    send_memory_header(8'h03, address, 512);
    send_payload(0, 1803);
    #3ms;
    send_payload(1803, 4096);
    expect_token(8'h83, "memory write answer after a pause");
    expect_token(0, "memory write status after a pause");
    completed++;
    apply_reference(address, 512);
    check_memory(address, 512, "memory write with a pause");
    memory_read(address, 512);
    // a pause inside a register command and inside an escape pair
    send_raw(8'h01);
    send_data(8'h04);
    #1ms;
    send_data(8'h00);
    send_raw(8'hA5);
    #1ms;
    send_raw(8'h00);
    send_data(8'h11);
    send_data(8'h22);
    send_data(8'h33);
    expect_register_write();
    register_check(16'h0004, 32'h3322_11A5);
    status_check("after pauses");
  endtask

  task automatic test_session_mid_command();
    int address, written, accepted;
    logic [31:0] value;

    // partial register write
    accepted = slave.accepted;
    send_raw(8'h01);
    send_data(8'h04);
    send_data(8'h00);
    send_data(8'h99);
    session_start();
    if (slave.accepted != accepted) fail("partial register write reached the register bus");
    register_check(16'h0004, 32'h3322_11A5);

    // partial memory writes, cut at several points
    for (int cut = 0; cut < 6; cut++) begin
      int beats, sent;
      beats = 200;
      address = 32'h0040_0000 + 4096 * cut + 8 * $urandom_range(40);
      make_changed_payload(address, beats);
      sent = (cut == 0) ? 0 : 8 * (cut * 33 + $urandom_range(20)) + $urandom_range(7);
      send_memory_header(8'h03, address, beats);
      send_payload(0, sent);
      wait_usb(50 + $urandom_range(200));
      session_start();
      expect_idle_after(20000, "session start in a memory write");
      check_abandoned_write(address, beats, $sformatf("memory write cut after %0d bytes", sent), written);
      check_memory(address, beats, "memory after a cut write");
    end

    // partial header of a memory read
    send_raw(8'h04);
    send_data(8'h00);
    send_data(8'h01);
    session_start();
    register_check(16'h0004, 32'h3322_11A5);
    status_check("after session starts in commands");
  endtask

  // wait for the session answer after bytes that may precede it
  task automatic await_session(string what);
    int token;
    do receive_token(token); while (token != TOKEN_SESSION && token != TOKEN_TIMEOUT);
    if (token == TOKEN_TIMEOUT) fail($sformatf("%s: no answer to the session start", what));
  endtask

  // A host that stops after the first 0xA5 of an escaped byte leaves the
  // escape open. The next host's session start must still be seen.
  task automatic test_split_escape();
    int address, written;
    string what;

    // cut inside an sdram write payload
    for (int cut = 0; cut < 5; cut++) begin
      int beats, sent;
      beats = 64;
      address = 32'h0044_0000 + 4096 * cut;
      make_changed_payload(address, beats);
      sent = 97 * cut;
      payload[sent] = 8'hA5;
      what = $sformatf("split escape pair at payload byte %0d", sent);
      send_memory_header(8'h03, address, beats);
      send_payload(0, sent);
      send_raw(8'hA5);
      wait_usb(40 * cut);
      send_raw(8'hA5);
      send_raw(8'h01);
      await_session(what);
      expect_idle_after(20000, what);
      check_abandoned_write(address, beats, what, written);
      check_memory(address, beats, what);
    end

    // cut inside a register write and inside a memory read header
    send_raw(8'h01);
    send_data(8'h70);
    send_data(8'h00);
    send_raw(8'hA5);
    send_raw(8'hA5);
    send_raw(8'h01);
    await_session("split escape pair in a register write");
    send_raw(8'h04);
    send_data(8'h08);
    send_raw(8'hA5);
    wait_usb(100);
    send_raw(8'hA5);
    send_raw(8'h01);
    await_session("split escape pair in a memory read header");

    // a lone escape between commands
    send_raw(8'hA5);
    send_raw(8'hA5);
    send_raw(8'h01);
    await_session("split escape pair between commands");

    // a restarted pair stands for its byte, any other pair is dropped
    send_raw(8'h01);
    send_data(8'h70);
    send_data(8'h00);
    send_raw(8'hA5);
    send_raw(8'hA5);
    send_raw(8'h00);
    send_raw(8'hA5);
    send_raw(8'h3C);
    send_data(8'h11);
    send_raw(8'hA5);
    send_raw(8'hA5);
    send_raw(8'hA5);
    send_raw(8'h00);
    send_data(8'h33);
    expect_register_write();
    register_check(16'h0070, 32'h33A5_11A5);
    register_check(16'h0004, 32'h3322_11A5);
    status_check("after split escape pairs");
  endtask

  task automatic test_session_mid_response();
    int address, token, accepted, discarded;
    address = 32'h0050_0000;
    make_payload(512, 30);
    memory_write(address, 512);

    // host reading
    for (int variant = 0; variant < 3; variant++) begin
      send_memory_header(8'h04, address, 512);
      expect_token(8'h84, "memory read answer");
      for (int i = 0; i < 100 + 700 * variant; i++) begin
        receive_token(token);
        if (token == TOKEN_TIMEOUT) begin
          fail("memory read answer stopped");
          break;
        end
      end
      // the rest of the answer is dropped, so little comes before the session answer
      discarded = 0;
      if (variant == 2) begin
        // host stops reading, so the chip fills and TXE# stays high
        chip.host_reading = 1'b0;
        #20us;
        send_raw(8'hA5);
        send_raw(8'h01);
        #5us;
        chip.host_reading = 1'b1;
        do begin
          receive_token(token);
          discarded++;
        end while (token != TOKEN_SESSION && token != TOKEN_TIMEOUT);
        if (token == TOKEN_TIMEOUT) fail("no answer to a session start with the host not reading");
      end else begin
        send_raw(8'hA5);
        send_raw(8'h01);
        do begin
          receive_token(token);
          discarded++;
        end while (token != TOKEN_SESSION && token != TOKEN_TIMEOUT);
        if (token == TOKEN_TIMEOUT) fail("no answer to a session start in a memory read");
      end
      if (discarded > 300)
        fail($sformatf("%0d bytes of a cut answer still sent before the session answer", discarded));
      expect_idle_after(20000, "session start in a memory read");
      register_check(16'h0004, 32'h3322_11A5);
      status_check($sformatf("session start in answer variant %0d", variant));
      if (chip.received.size() != 0) fail("bytes after the answer to a register read");
    end

    // a register read answer cut by a session start; the access may or may
    // not have reached the register block, and counts only if it did
    accepted = slave.accepted;
    send_register_read(16'h0000);
    send_raw(8'hA5);
    send_raw(8'h01);
    do receive_token(token); while (token != TOKEN_SESSION && token != TOKEN_TIMEOUT);
    if (token == TOKEN_TIMEOUT) fail("no answer to a session start after a register read");
    expect_idle_after(20000, "session start after a register read");
    completed += slave.accepted - accepted;
    register_check(16'h0004, 32'h3322_11A5);

    // a session start at every phase of an answer half made of escape pairs;
    // what comes before the session answer must continue the cut answer in order
    address = 32'h0058_0000;
    make_payload(64, 50);
    memory_write(address, 64);
    for (int phase = 0; phase < 24; phase++) begin
      int position;
      send_memory_header(8'h04, address, 64);
      expect_token(8'h84, "memory read answer");
      for (position = 0; position < 40; position++) begin
        receive_token(token);
        if (token != int'(reference_byte(address + position)))
          fail($sformatf("memory read byte %0d is %0d before a session start", position, token));
      end
      wait_usb(phase);
      chip.txe_single = chip.edge_count + 2 + phase % 5;
      chip.rxf_pause_after_escape = phase >= 12;
      send_raw(8'hA5);
      send_raw(8'h01);
      forever begin
        receive_token(token);
        if (token == TOKEN_SESSION) break;
        if (token == TOKEN_TIMEOUT) begin
          fail($sformatf("session start at phase %0d: no answer", phase));
          break;
        end
        if (position < 8 * 64 && token == int'(reference_byte(address + position))) begin
          position++;
        end else begin
          fail($sformatf("session start at phase %0d: byte %0d of the cut answer is %0d, expected %0d",
                         phase, position, token, reference_byte(address + position)));
          break;
        end
      end
      chip.rxf_pause_after_escape = 1'b0;
      expect_idle_after(20000, "session start at a phase of an answer");
    end
    register_check(16'h0004, 32'h3322_11A5);
    status_check("after session starts in answers");
  endtask

  task automatic test_session_in_flight();
    logic [31:0] value;
    int accepted;

    // the register block holds the access while the session restarts
    for (int variant = 0; variant < 3; variant++) begin
      accepted = slave.accepted;
      slave.extra_latency = 300;
      if (variant == 1) send_register_write(16'h0060, 32'h0000_0060);
      else              send_register_read(16'h0000);
      while (slave.accepted == accepted) @(posedge clk_register);
      if (variant == 2) begin
        session_start();
        session_start();
      end else begin
        session_start();
      end
      if (slave.answered != accepted) fail("session answer did not come before the held access ended");
      slave.extra_latency = 0;
      completed++;
      register_check(16'h0004, 32'h3322_11A5);
    end
    register_check(16'h0060, 32'h0000_0060);

    // requests still queued before the register block takes them
    accepted = slave.accepted;
    slave.ready_percent = 0;
    send_register_write(16'h0064, 32'h0000_0064);
    send_register_read(16'h0000);
    send_raw(8'hA5);
    send_raw(8'h01);
    #2us;
    slave.ready_percent = 60;
    begin
      int token;
      do receive_token(token); while (token != TOKEN_SESSION && token != TOKEN_TIMEOUT);
      if (token == TOKEN_TIMEOUT) fail("no answer to a session start with queued requests");
    end
    expect_idle_after(20000, "queued requests");
    completed += slave.accepted - accepted;
    register_check(16'h0064, 32'h0000_0064);
    status_check("after session starts with accesses in flight");
  endtask

  task automatic test_memory_errors();
    int address;
    address = 32'h0060_00C0;
    make_payload(100, 10);
    apply_reference(address, 100);
    bridge.fail_burst = 2;
    send_memory_header(8'h03, address, 100);
    send_payload(0, 800);
    expect_token(8'h83, "failed memory write answer");
    expect_token(1, "failed memory write status");
    completed++;
    bridge.fail_burst = 1;
    send_memory_header(8'h04, address, 100);
    expect_memory_read(address, 100, 1, 1'b0);
    memory_read(address, 100);
    status_check("after burst errors");
  endtask

  // A long read-back with the host draining every byte, first with TXE#
  // low throughout, then with random pauses from one edge up. Every edge
  // with TXE# low between the first and the last byte must carry a byte.
  task automatic test_write_rate();
    int address, saved_txe_percent, saved_rxf_percent, saved_drain;
    real per_clock, per_open_clock;
    saved_txe_percent = chip.txe_pause_percent;
    saved_rxf_percent = chip.rxf_pause_percent;
    saved_drain = chip.drain_percent;
    address = 32'h00A0_0000;
    make_payload(512, 10);
    memory_write(address, 512);
    chip.rxf_pause_percent = 0;
    chip.drain_percent = 100;
    for (int variant = 0; variant < 2; variant++) begin
      chip.txe_pause_percent = variant == 0 ? 0 : 20;
      rate_bytes = 0;
      rate_first = -1;
      rate_open = 0;
      rate_window = 1'b1;
      memory_read(address, 512);
      rate_window = 1'b0;
      per_clock = real'(rate_bytes) / real'(rate_last - rate_first + 1);
      per_open_clock = real'(rate_bytes) / real'(rate_open_last - rate_open_first + 1);
      $display("write rate %s: %0d bytes in %0d clocks, %0d with TXE# low, %.3f per clock, %.3f per clock with TXE# low",
               variant == 0 ? "without pauses" : "with pauses", rate_bytes, rate_last - rate_first + 1,
               rate_open_last - rate_open_first + 1, per_clock, per_open_clock);
      if (per_open_clock < 0.99)
        fail($sformatf("write rate %.3f per clock with TXE# low, expected 0.99 or more", per_open_clock));
    end
    chip.txe_pause_percent = saved_txe_percent;
    chip.rxf_pause_percent = saved_rxf_percent;
    chip.drain_percent = saved_drain;
    status_check("after the write rate");
  endtask

  // TXE# and RXF# pauses of one edge at every phase of the byte stream: at
  // each offset from the start of a command, then every period-th edge
  task automatic test_short_pauses();
    int address, saved_txe_percent, saved_rxf_percent, saved_minimum;
    saved_txe_percent = chip.txe_pause_percent;
    saved_rxf_percent = chip.rxf_pause_percent;
    chip.txe_pause_percent = 0;
    chip.rxf_pause_percent = 0;
    saved_minimum = chip.txe_pause_minimum;
    chip.txe_pause_minimum = 1;
    directed_pauses = 1'b1;
    address = 32'h0090_0000;
    write_register(16'h0004, 32'hA5A5_00A5);
    make_payload(4, 30);
    memory_write(address, 4);

    for (int offset = 0; offset < 120; offset++) begin
      chip.txe_single = chip.edge_count + offset;
      register_check(16'h0004, 32'hA5A5_00A5);
      chip.txe_single = chip.edge_count + offset;
      memory_read(address, 4);
      chip.rxf_single = chip.edge_count + offset;
      write_register(16'h0004, 32'hA5A5_00A5);
      chip.rxf_single = chip.edge_count + offset;
      make_changed_payload(address, 4);
      memory_write(address, 4);
    end
    chip.txe_single = -1;
    chip.rxf_single = -1;

    for (int period = 2; period <= 7; period++)
      for (int phase = 0; phase < period; phase++) begin
        chip.txe_period = period;
        chip.txe_phase  = phase;
        chip.rxf_period = 0;
        make_changed_payload(address, 20);
        memory_write(address, 20);
        memory_read(address, 20);
        register_check(16'h0004, 32'hA5A5_00A5);
        chip.txe_period = 0;
        chip.rxf_period = period;
        chip.rxf_phase  = phase;
        make_changed_payload(address, 20);
        memory_write(address, 20);
        memory_read(address, 20);
        write_register(16'h0004, 32'hA5A5_00A5);
        chip.txe_period = period;
        chip.txe_phase  = (phase + 1) % period;
        make_changed_payload(address, 20);
        memory_write(address, 20);
        memory_read(address, 20);
      end
    chip.txe_period = 0;
    chip.rxf_period = 0;

    // a period-2 pause whose phase flips once in an answer, after which
    // retries two clocks apart would all land on the paused phase
    make_changed_payload(address, 64);
    memory_write(address, 64);
    chip.txe_period = 2;
    chip.txe_phase  = 0;
    fork
      begin
        wait_usb(300);
        chip.txe_phase = 1;
      end
    join_none
    memory_read(address, 64);
    chip.txe_period = 0;

    // random pauses from one edge up, with a full chip buffer now and then
    chip.txe_pause_percent = 20;
    chip.rxf_pause_percent = 20;
    chip.drain_percent = 30;
    make_payload(512, 30);
    memory_write(address, 512);
    memory_read(address, 512);
    chip.drain_percent = 80;
    chip.txe_pause_percent = saved_txe_percent;
    chip.rxf_pause_percent = saved_rxf_percent;
    chip.txe_pause_minimum = saved_minimum;
    directed_pauses = 1'b0;
    write_register(16'h0004, 32'h3322_11A5);
    status_check("after one-edge pauses");
    $display("one-edge pauses: %0d bytes refused, %0d reads missed", chip.short_txe_refusals,
             chip.short_rxf_misses);
  endtask

  // bytes as they cross the pins, 0xA5 sent as a pair
  function automatic void encode(ref logic [7:0] stream [$], input logic [7:0] value);
    stream.push_back(value);
    if (value == 8'hA5) stream.push_back(8'h00);
  endfunction

  // escape pairs at fixed places, two of them back to back, so that every
  // payload of a sweep has the same length on the pins
  function automatic void make_sweep_payload(int beats);
    make_payload(beats, 0);
    foreach (payload[i])
      if (payload[i] == 8'hA5) payload[i] = 8'h5A;
    payload[0] = 8'hA5;
    payload[11] = 8'hA5;
    payload[12] = 8'hA5;
    payload[8 * beats - 1] = 8'hA5;
  endfunction

  // TXE# raised for one edge at each byte of a read answer in turn, and
  // RXF# at each byte of a write command, with no other pause. The answer
  // must cross the pins exactly as encoded, and the write must land whole.
  // A session start first puts host and device in step, and a sweep stops
  // at its first failure, which would otherwise repeat.
  task automatic test_raise_at_every_byte();
    int address, beats, raises, answer_bytes, failures_before;
    int saved_txe_percent, saved_rxf_percent, saved_drain, saved_minimum;
    logic [7:0] stream [$];
    string what;
    saved_txe_percent = chip.txe_pause_percent;
    saved_rxf_percent = chip.rxf_pause_percent;
    saved_drain = chip.drain_percent;
    saved_minimum = chip.txe_pause_minimum;
    chip.txe_pause_percent = 0;
    chip.rxf_pause_percent = 0;
    chip.drain_percent = 100;
    chip.txe_pause_minimum = 1;
    directed_pauses = 1'b1;
    address = 32'h00B0_0040;
    beats = 9;
    session_start();

    // answer to the host, taken from the pins and not through the decoder
    make_sweep_payload(beats);
    memory_write(address, beats);
    stream.delete();
    stream.push_back(8'h84);
    for (int i = 0; i < 8 * beats; i++) encode(stream, payload[i]);
    stream.push_back(8'h00);
    answer_bytes = stream.size();
    failures_before = failures;
    for (int k = 0; k < stream.size() && failures == failures_before; k++) begin
      what = $sformatf("TXE# raised at byte %0d of the answer", k);
      raises = chip.txe_raises;
      chip.host_record.delete();
      chip.txe_stream = 0;
      chip.txe_raise_at = k;
      chip.recording = 1'b1;
      send_memory_header(8'h04, address, beats);
      for (int t = 0; t < 2000 && chip.host_record.size() < stream.size(); t++) wait_usb(1);
      wait_usb(20);
      chip.recording = 1'b0;
      chip.txe_raise_at = -1;
      chip.received.delete();
      completed++;
      if (chip.txe_raises == raises)
        fail($sformatf("%s: met no strobe", what));
      else if (chip.txe_raise_byte != stream[k])
        fail($sformatf("%s: met byte 0x%02h, expected 0x%02h", what, chip.txe_raise_byte, stream[k]));
      if (chip.host_record.size() != stream.size())
        fail($sformatf("%s: %0d bytes crossed the pins, expected %0d", what, chip.host_record.size(),
                       stream.size()));
      for (int i = 0; i < chip.host_record.size() && i < stream.size(); i++)
        if (chip.host_record[i] != stream[i]) begin
          fail($sformatf("%s: byte %0d crossed as 0x%02h, expected 0x%02h", what, i, chip.host_record[i],
                         stream[i]));
          break;
        end
    end

    // command to the device
    failures_before = failures;
    for (int k = 0; k == 0 || (k < stream.size() && failures == failures_before); k++) begin
      make_sweep_payload(beats);
      stream.delete();
      stream.push_back(8'h03);
      for (int i = 0; i < 4; i++) encode(stream, 8'(address >> (8 * i)));
      encode(stream, 8'(beats - 1));
      encode(stream, 8'((beats - 1) >> 8));
      for (int i = 0; i < 8 * beats; i++) encode(stream, payload[i]);
      what = $sformatf("RXF# raised at byte %0d of the command", k);
      raises = chip.rxf_raises;
      chip.rxf_stream = 0;
      chip.rxf_raise_at = k;
      foreach (stream[i]) send_raw(stream[i]);
      expect_token(8'h83, $sformatf("%s: answer", what));
      expect_token(0, $sformatf("%s: status", what));
      completed++;
      chip.rxf_raise_at = -1;
      if (chip.rxf_raises == raises)
        fail($sformatf("%s: met no strobe", what));
      apply_reference(address, beats);
      check_memory(address, beats, what);
    end

    $display("flags raised at every byte: TXE# met %0d of %0d answer bytes, RXF# %0d of %0d command bytes",
             chip.txe_raises, answer_bytes, chip.rxf_raises, stream.size());
    chip.txe_pause_percent = saved_txe_percent;
    chip.rxf_pause_percent = saved_rxf_percent;
    chip.drain_percent = saved_drain;
    chip.txe_pause_minimum = saved_minimum;
    directed_pauses = 1'b0;
    status_check("after flags raised at every byte");
  endtask

  // the cable is pulled at every step of one access
  task automatic test_disconnect(int kind, int last_offset, int step);
    int address, beats, accepted, written, count, token, prior;
    logic [31:0] value;
    beats = 40;
    for (int offset = 0; offset <= last_offset; offset += step) begin
      address = 32'h0070_0000 + 8192 * kind + 8 * $urandom_range(60);
      accepted = slave.accepted;
      prior = completed;
      unique case (kind)
        0: send_register_write(16'h0068, 32'(offset));
        1: send_register_read(16'h0000);
        2: begin
          make_changed_payload(address, beats);
          send_memory_header(8'h03, address, beats);
          send_payload(0, 8 * beats);
        end
        default: send_memory_header(8'h04, address, beats);
      endcase
      // every fourth register access is held past the usb reset
      if (kind < 2 && offset % 4 == 3) slave.extra_latency = 60;
      wait_usb(offset);
      disconnect();
      #2us;
      expect_idle_after(20000, $sformatf("disconnect %0d at %0d", kind, offset));
      slave.extra_latency = 0;
      accepted = slave.accepted - accepted;
      #1us;
      reconnect();
      session_start();
      send_register_read(16'h000C);
      expect_register_read(value);
      count = int'(value[31:16]);
      if (kind < 2) begin
        if (count != prior + accepted)
          fail($sformatf("disconnect %0d at %0d: count %0d, expected %0d", kind, offset, count,
                         prior + accepted));
        if (kind == 0 && accepted != 0) begin
          send_register_read(16'h0068);
          expect_register_read(value);
          if (value != 32'(offset)) fail("register write before a disconnect has the wrong data");
          count++;
        end
      end else begin
        if (count != prior && count != prior + 1)
          fail($sformatf("disconnect %0d at %0d: count %0d, expected %0d or one more", kind, offset,
                         count, prior));
        if (kind == 2) begin
          check_abandoned_write(address, beats, $sformatf("write cut by a disconnect at %0d", offset), written);
          if (count == prior + 1 && written != burst_count(address, beats))
            fail("memory write counted as complete but not all bursts written");
        end
      end
      completed = count + 1;
    end
    register_check(16'h0004, 32'h3322_11A5);
    make_payload(40, 30);
    memory_write(32'h0070_8000, 40);
    memory_read(32'h0070_8000, 40);
    status_check($sformatf("after disconnect sweep %0d", kind));
  endtask

  // The cable is pulled while a write burst waits behind engine traffic and
  // the beats of the next burst wait in the crossing, which the usb reset
  // empties. The burst already requested must still be written whole.
  task automatic test_disconnect_behind_traffic();
    int address, beats, written, count, prior, accepted;
    logic [31:0] value;
    string what;
    for (int variant = 0; variant < 4; variant++) begin
      beats = 64;
      address = 32'h0074_0000 + 4096 * variant;
      prior = completed;
      what = $sformatf("cable pulled behind engine traffic, variant %0d", variant);
      make_changed_payload(address, beats);
      accepted = bridge.bursts_accepted;
      bridge.request_percent = variant == 3 ? 100 : 0;
      send_memory_header(8'h03, address, beats);
      send_payload(0, 8 * (variant == 1 ? 40 : beats));

      // variant 2 is the request just offered, variant 3 a granted burst
      // whose beats the bridge does not take
      for (int t = 0; t < 20000; t++) begin
        if (variant == 3 ? bridge.bursts_accepted != accepted :
            request_valid && !request_ready && (variant == 2 || dut.command_pop_valid))
          break;
        @(posedge clk_core);
      end
      if (variant == 0) #5us;
      if (variant == 3) begin
        bridge.request_percent = 0;
        bridge.write_percent = 0;
      end
      disconnect();
      if (variant < 3 ? !(request_valid && bridge.bursts_accepted == accepted) : dut.memory_channel.state != 2)
        fail($sformatf("%s: the burst was not waiting at the usb reset", what));
      #2us;
      bridge.request_percent = 50;
      bridge.write_percent = 70;
      expect_idle_after(20000, what);
      reconnect();
      session_start();
      send_register_read(16'h000C);
      expect_register_read(value);
      count = int'(value[31:16]);
      if (count != prior) fail($sformatf("%s: count %0d, expected %0d", what, count, prior));
      check_abandoned_write(address, beats, what, written);
      if (written != 1)
        fail($sformatf("%s: %0d bursts written, expected the one requested before the pull", what, written));
      completed = count + 1;
    end
    make_payload(40, 30);
    memory_write(32'h0074_8000, 40);
    memory_read(32'h0074_8000, 40);
    status_check("after disconnects behind engine traffic");
  endtask

  // A read cut by a core soft reset still sends all its data bytes, those
  // of the beats that reached the usb side and then zeros, and status 1.
  // The stored bytes are never zero, so the first lost beat shows.
  task automatic expect_cut_read(int address, int beats, string what);
    int token, first_lost, wrong;
    expect_token(8'h84, $sformatf("%s: answer", what));
    first_lost = -1;
    wrong = 0;
    for (int i = 0; i < 8 * beats; i++) begin
      receive_token(token);
      if (token < 0 || token > 255) begin
        fail($sformatf("%s: data byte %0d missing (%0d)", what, i, token));
        return;
      end
      if (first_lost < 0 && 8'(token) != reference_byte((address + i) & 32'h03FF_FFFF)) begin
        first_lost = i;
        if (i % 8 != 0) fail($sformatf("%s: beat %0d cut after %0d of its bytes", what, i / 8, i % 8));
      end
      if (first_lost >= 0 && token != 0) begin
        if (wrong < 4) fail($sformatf("%s: byte %0d after the lost beats is 0x%02h, expected zero", what, i, token));
        wrong++;
      end
    end
    if (first_lost < 0) fail($sformatf("%s: no beat lost to the reset", what));
    expect_token(1, $sformatf("%s: status", what));
    completed++;
  endtask

  // a core soft reset in the middle of host memory commands
  task automatic test_core_reset();
    int address, start;
    address = 32'h0080_0000;
    make_payload(200, 20);
    start = bridge.bursts_accepted;
    send_memory_header(8'h03, address, 200);
    send_payload(0, 1600);
    while (bridge.bursts_accepted < start + 2) @(posedge clk_core);
    rst_core_n = 1'b0;
    #1us;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    expect_token(8'h83, "memory write answer across a core reset");
    expect_token(1, "memory write status across a core reset");
    completed++;
    bridge.memory.delete();
    reference.delete();

    payload.delete();
    for (int i = 0; i < 1600; i++) payload.push_back(8'(1 + $urandom_range(254)));
    payload[5] = 8'hA5;
    memory_write(address, 200);
    for (int cut = 0; cut < 8; cut++) begin
      start = bridge.bursts_accepted;
      send_memory_header(8'h04, address, 200);
      while (bridge.bursts_accepted < start + 1 + cut % 3) @(posedge clk_core);
      repeat (5 * cut) @(posedge clk_core);
      rst_core_n = 1'b0;
      #1us;
      @(posedge clk_core);
      rst_core_n <= 1'b1;
      expect_cut_read(address, 200, $sformatf("memory read across a core reset, cut %0d", cut));
    end

    // a reset over before the header ends leaves the command whole
    send_raw(8'h04);
    send_data(address[7:0]);
    send_data(address[15:8]);
    #2us;
    rst_core_n = 1'b0;
    #1us;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    #2us;
    send_data(address[23:16]);
    send_data(address[31:24]);
    send_data(8'(199));
    send_data(8'h00);
    expect_memory_read(address, 200, 0, 1'b1);
    bridge.memory.delete();
    reference.delete();

    make_payload(70, 30);
    memory_write(address + 8, 70);
    memory_read(address + 8, 70);
    status_check("after core resets");
  endtask

  initial begin
    int seed_errors;
    #200;
    rst_register_n = 1'b1;
    rst_core_n = 1'b1;
    #100;
    @(posedge clk_usb);
    rst_usb_n <= 1'b1;
    #200;

    session_start();
    completed = 0;
    $display("%t registers", $realtime);
    test_registers();
    $display("%t flags raised at every byte", $realtime);
    test_raise_at_every_byte();
    $display("%t memory", $realtime);
    test_memory();
    $display("%t pipeline", $realtime);
    test_pipeline();
    $display("%t pause", $realtime);
    test_pause();
    $display("%t session start in commands", $realtime);
    test_session_mid_command();
    $display("%t split escape pairs", $realtime);
    test_split_escape();
    $display("%t session start in answers", $realtime);
    test_session_mid_response();
    $display("%t session start with accesses in flight", $realtime);
    test_session_in_flight();
    $display("%t burst errors", $realtime);
    test_memory_errors();
    $display("%t write rate", $realtime);
    test_write_rate();
    $display("%t one-edge pauses", $realtime);
    test_short_pauses();
    $display("%t disconnects", $realtime);
    test_disconnect(0, 80, 1);
    test_disconnect(1, 80, 1);
    test_disconnect(2, 500, 5);
    test_disconnect(3, 500, 5);
    test_disconnect_behind_traffic();
    $display("%t core resets", $realtime);
    test_core_reset();

    if (int'(host_access_count) != completed) fail("final access count");
    seed_errors = chip.errors + slave.errors + bridge.errors;
    $display("chip errors %0d, register slave errors %0d, bridge errors %0d, checks failed %0d",
             chip.errors, slave.errors, bridge.errors, failures);
    $display("bytes to device %0d, bytes to host %0d, bursts %0d, register accesses %0d, commands %0d",
             chip.bytes_in, chip.bytes_out, bridge.bursts_done, slave.accepted, completed);
    $display("refused bytes %0d, write-to-read switches %0d, stale answers dropped %0d, drains %0d",
             refused_bytes, direction_switches, orphans_dropped, drains_waited);
    $display("beats with the usb clock stopped %0d, read beats dropped %0d, register answers dropped %0d",
             beats_while_stopped, beats_dropped, register_answers_dropped);
    if (refused_bytes == 0 || direction_switches == 0 || orphans_dropped == 0 || drains_waited == 0 ||
        beats_while_stopped == 0 || beats_dropped == 0 || register_answers_dropped == 0 ||
        chip.short_txe_refusals == 0 || chip.short_rxf_misses == 0)
      fail("a hazard the checks rely on never occurred");
    if (failures + seed_errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200ms;
    fail("simulation time limit");
    $display("FAIL");
    $finish;
  end

endmodule
