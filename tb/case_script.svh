localparam realtime CORE_PERIOD = 20.0;
localparam logic [15:0] STATUS_OFFSET  = 16'h000C;
localparam logic [15:0] CONTROL_OFFSET = 16'h0008;
localparam logic [15:0] LIMITER_OFFSET = 16'h0010;
localparam logic [15:0] MODE_OFFSET    = 16'h0060;

int    script_errors = 0;
int    tap_failures = 0;
string case_folder;
string script_path;
int    script_line;
int    chunk_beats = 512;
int    host_status = 0;
bit    use_backdoor = 0;

// MODE bit 18 as the device's shadow holds it; a board reset clears it
bit    mode_f23 = 0;

function automatic void script_fail(input string text);
  script_errors++;
  $display("%t script ERROR %s line %0d: %s", $realtime, script_path, script_line, text);
endfunction

function automatic bit is_space(input byte c);
  return c == " " || c == "\t" || c == "\n" || c == 8'd13;
endfunction

// words of the current line, text after # dropped
string script_words [0:7];
int    script_word_count;

task automatic split_words(input string line);
  int start;
  int i;
  script_word_count = 0;
  for (int k = 0; k < 8; k++)
    script_words[k] = "";
  i = 0;
  while (i < line.len() && line[i] != "#") begin
    if (is_space(line[i])) begin
      i++;
      continue;
    end
    start = i;
    while (i < line.len() && !is_space(line[i]) && line[i] != "#")
      i++;
    if (script_word_count < 8)
      script_words[script_word_count] = line.substr(start, i - 1);
    script_word_count++;
  end
endtask

task automatic parse_number(input string word, output longint value, output bit ok);
  int digit;
  byte c;
  bit hex;
  int first;
  value = 0;
  ok = word.len() > 0;
  hex = word.len() > 2 && word[0] == "0" && (word[1] == "x" || word[1] == "X");
  first = hex ? 2 : 0;
  for (int i = first; i < word.len(); i++) begin
    c = word[i];
    digit = 0;
    if (c >= "0" && c <= "9")
      digit = c - "0";
    else if (hex && c >= "a" && c <= "f")
      digit = c - "a" + 10;
    else if (hex && c >= "A" && c <= "F")
      digit = c - "A" + 10;
    else if (c != "_")
      ok = 0;
    if (c != "_")
      value = hex ? value * 16 + digit : value * 10 + digit;
  end
endtask

function automatic string case_file(input string name);
  if (name.len() > 0 && name[0] == "/")
    return name;
  return {case_folder, "/", name};
endfunction

// register access with failure reporting
task automatic host_write(input logic [15:0] offset, input logic [31:0] value);
  bit ok;
  if (offset == MODE_OFFSET)
    mode_f23 = value[18];
  if (offset == CONTROL_OFFSET && value[0])
    taps.script_f23 = mode_f23;
  usb.register_write(offset, value, ok);
  if (!ok && !usb.link_lost)
    script_fail($sformatf("register write 0x%h failed", offset));
endtask

task automatic host_read(input logic [15:0] offset, output logic [31:0] value, output bit ok);
  usb.register_read(offset, value, ok);
  if (!ok && !usb.link_lost)
    script_fail($sformatf("register read 0x%h failed", offset));
endtask

// one sdram write of usb.block, split into commands of at most chunk_beats
task automatic host_block_write(input logic [31:0] address, input int beats);
  int status;
  bit ok;
  usb.sdram_write(address, beats, host_status, status, ok);
  if (!ok && !usb.link_lost)
    script_fail($sformatf("sdram write 0x%h of %0d beats failed", address, beats));
endtask

task automatic memory_write_word(input logic [31:0] address, input logic [63:0] word, inout int beats,
                                 inout logic [31:0] block_address);
  if (use_backdoor) begin
    for (int i = 0; i < 8; i++)
      sdram.backdoor_write(26'(address + i), word[8*i +: 8]);
    return;
  end
  if (beats == 0)
    block_address = address;
  for (int i = 0; i < 8; i++)
    usb.block[8 * beats + i] = word[8*i +: 8];
  beats++;
  if (beats == chunk_beats) begin
    host_block_write(block_address, beats);
    beats = 0;
  end
endtask

task automatic line_memory(input string file, input longint address);
  int fd;
  string text;
  logic [63:0] word;
  int beats;
  logic [31:0] block_address;
  longint offset;
  int words;
  fd = $fopen(case_file(file), "r");
  if (fd == 0) begin
    script_fail($sformatf("cannot open %s", case_file(file)));
    return;
  end
  beats = 0;
  offset = 0;
  while (!$feof(fd)) begin
    text = "";
    if ($fgets(text, fd) == 0)
      break;
    if (text.len() <= 1)
      continue;
    if ($sscanf(text, "%h", word) != 1) begin
      script_fail($sformatf("%s: bad image line", file));
      break;
    end
    memory_write_word(32'(address + offset), word, beats, block_address);
    offset += 8;
  end
  $fclose(fd);
  if (beats > 0)
    host_block_write(block_address, beats);
  words = int'(offset / 8);
  $display("%t memory %s: %0d words at 0x%h", $realtime, file, words, 32'(address));
endtask

task automatic line_fill(input longint address, input longint bytes, input logic [7:0] value);
  int beats;
  logic [31:0] block_address;
  if (address % 8 != 0 || bytes % 8 != 0) begin
    script_fail("fill address and length must be multiples of 8");
    return;
  end
  beats = 0;
  for (longint offset = 0; offset < bytes; offset += 8)
    memory_write_word(32'(address + offset), {8{value}}, beats, block_address);
  if (beats > 0)
    host_block_write(block_address, beats);
endtask

// read back count words from address into usb.block, at most chunk_beats
task automatic host_block_read(input logic [31:0] address, input int beats, output bit ok);
  int status;
  if (use_backdoor) begin
    for (int i = 0; i < 8 * beats; i++)
      sdram.backdoor_read(26'(address + i), usb.block[i]);
    ok = 1;
    return;
  end
  usb.sdram_read(address, beats, host_status, status, ok);
  if (!ok && !usb.link_lost)
    script_fail($sformatf("sdram read 0x%h of %0d beats failed", address, beats));
endtask

// expected image of a check line; module scope because the four-state
// simulator cannot size a queue declared in an automatic task
logic [63:0] expected [$];

task automatic line_check(input string file, input longint address, input longint pitch, input longint pixel_bytes);
  int fd;
  string text;
  logic [63:0] word;
  int words;
  int beats;
  int mismatches;
  bit ok;
  longint offset;
  longint y, x, channel;
  longint side;
  side = taps.layer_mode_f23 ? 2 : 4;
  if (pitch <= 0 || pixel_bytes <= 0) begin
    script_fail("check needs a positive pitch and pixel size");
    return;
  end
  fd = $fopen(case_file(file), "r");
  if (fd == 0) begin
    script_fail($sformatf("cannot open %s", case_file(file)));
    return;
  end
  expected.delete();
  while (!$feof(fd)) begin
    text = "";
    if ($fgets(text, fd) == 0)
      break;
    if (text.len() <= 1)
      continue;
    if ($sscanf(text, "%h", word) != 1) begin
      script_fail($sformatf("%s: bad image line", file));
      break;
    end
    expected.push_back(word);
  end
  $fclose(fd);
  words = expected.size();

  mismatches = 0;
  for (int first = 0; first < words; first += chunk_beats) begin
    beats = words - first < chunk_beats ? words - first : chunk_beats;
    host_block_read(32'(address + 8 * first), beats, ok);
    if (!ok)
      return;
    for (int i = 0; i < 8 * beats; i++) begin
      logic [7:0] want;
      word = expected[first + i / 8];
      want = word[8 * (i % 8) +: 8];
      if (usb.block[i] !== want) begin
        mismatches++;
        offset = 8 * longint'(first) + i;
        y = offset / pitch;
        x = (offset % pitch) / pixel_bytes;
        channel = (offset % pitch) % pixel_bytes;
        if (mismatches <= 1000)
          $display("%t check %s MISMATCH at 0x%h: tile (%0d, %0d) pixel (%0d, %0d) channel %0d: got 0x%h expected 0x%h",
                   $realtime, file, 32'(address + offset), y / side, x / side, y, x, channel, usb.block[i], want);
      end
    end
  end
  if (mismatches > 0)
    script_fail($sformatf("check %s: %0d bytes differ", file, mismatches));
  else
    $display("%t check %s: %0d bytes match", $realtime, file, 8 * words);
endtask

task automatic line_wait(input longint cycles);
  logic [31:0] status;
  bit ok;
  realtime limit;
  int failures;
  limit = $realtime + real'(cycles) * CORE_PERIOD;
  forever begin
    host_read(STATUS_OFFSET, status, ok);
    if (ok && status[1]) begin
      $display("%t wait: done, status 0x%h", $realtime, status);
      break;
    end
    if ($realtime > limit) begin
      script_fail($sformatf("done not set within %0d core cycles, status 0x%h", cycles, status));
      break;
    end
    if (!ok && !usb.link_lost)
      break;
  end
  taps.finish(failures);
  tap_failures += failures;
endtask

task automatic poll_ready(input longint cycles);
  logic [31:0] status;
  bit ok;
  realtime limit;
  limit = $realtime + real'(cycles) * CORE_PERIOD;
  forever begin
    host_read(STATUS_OFFSET, status, ok);
    if (ok && status[5])
      break;
    if ($realtime > limit) begin
      script_fail($sformatf("SDRAM ready not set within %0d core cycles, status 0x%h", cycles, status));
      break;
    end
    if (!ok)
      break;
  end
endtask

task automatic line_until(input logic [15:0] offset, input logic [31:0] expected, input logic [31:0] mask,
                          input longint cycles);
  logic [31:0] value;
  bit ok;
  realtime limit;
  limit = $realtime + real'(cycles) * CORE_PERIOD;
  forever begin
    host_read(offset, value, ok);
    if (ok && (value & mask) == (expected & mask))
      break;
    if ($realtime > limit) begin
      script_fail($sformatf("register 0x%h still 0x%h after %0d core cycles, expected 0x%h under mask 0x%h",
                            offset, value, cycles, expected, mask));
      break;
    end
    if (!ok)
      break;
  end
endtask

// STATUS polled until busy clears, which must leave done set; busy and done
// together fail the line
task automatic line_settle(input longint cycles);
  logic [31:0] status;
  bit ok;
  realtime limit;
  int reads;
  int both;
  limit = $realtime + real'(cycles) * CORE_PERIOD;
  reads = 0;
  both = 0;
  forever begin
    host_read(STATUS_OFFSET, status, ok);
    if (!ok)
      break;
    reads++;
    if (status[0] && status[1]) begin
      both++;
      if (both == 1)
        script_fail($sformatf("settle: read %0d shows busy and done together, status 0x%h", reads, status));
    end
    if (!status[0]) begin
      $display("%t settle: busy clear after %0d reads, %0d of them with busy and done, status 0x%h", $realtime, reads,
               both, status);
      if (!status[1])
        script_fail($sformatf("settle: busy clear without done, status 0x%h", status));
      break;
    end
    if ($realtime > limit) begin
      script_fail($sformatf("settle: busy still set after %0d core cycles, status 0x%h", cycles, status));
      break;
    end
  end
endtask

task automatic line_read(input logic [15:0] offset, input logic [31:0] expected, input logic [31:0] mask,
                         input string what);
  logic [31:0] value;
  bit ok;
  host_read(offset, value, ok);
  if (ok && (value & mask) != (expected & mask))
    script_fail($sformatf("%s: read 0x%h, expected 0x%h under mask 0x%h", what, value, expected, mask));
endtask

// Board reset: the device forgets the session, so the link counts as lost
// and the command in progress is abandoned as after a cable pull.
task automatic pull_board_reset(input longint cycles);
`ifdef CASE_BOARD_RESET
  $display("%t board reset for %0d core cycles", $realtime, cycles);
  `CASE_BOARD_RESET = 1'b0;
  mode_f23 = 0;
  usb.link_lost = 1;
  usb.to_device.delete();
  usb.from_device.delete();
  #(real'(cycles) * CORE_PERIOD);
  `CASE_BOARD_RESET = 1'b1;
`else
  script_fail("board_reset needs a board reset pin");
`endif
endtask

task automatic line_board_reset(input longint cycles, input longint after_bytes);
  longint target;
  if (after_bytes <= 0) begin
    pull_board_reset(cycles);
    return;
  end
  target = usb.bytes_moved + after_bytes;
  fork
    begin
      while (usb.bytes_moved < target)
        #(CORE_PERIOD);
      pull_board_reset(cycles);
    end
  join_none
endtask

// bytes sent as they are, no answer awaited
task automatic send_command_bytes(input logic [7:0] opcode, input logic [31:0] address, input logic [15:0] count);
  usb.put(opcode);
  for (int i = 0; i < 4; i++)
    usb.put_data(address[8*i +: 8]);
  for (int i = 0; i < 2; i++)
    usb.put_data(count[8*i +: 8]);
endtask

// A soft reset written on CONTROL with an SDRAM command queued right behind
// it, so that the command runs into the reset. A read given zero_beats
// must return that many beats of zeros and then beats of the fill byte.
task automatic line_cut(input string reset, input string kind, input longint address, input longint beats,
                        input int expected_status, input int zero_beats = -1, input logic [7:0] fill = 8'h00);
  logic [31:0] control;
  logic [7:0]  data;
  logic [7:0]  want;
  bit          ok;
  int          status;
  int          mismatches;
  control = reset == "core" ? 32'h100 : 32'h200;
  usb.put(8'h01);
  usb.put_data(CONTROL_OFFSET[7:0]);
  usb.put_data(CONTROL_OFFSET[15:8]);
  for (int i = 0; i < 4; i++)
    usb.put_data(control[8*i +: 8]);
  send_command_bytes(kind == "write" ? 8'h03 : 8'h04, 32'(address), 16'(beats - 1));
  if (kind == "write")
    for (int i = 0; i < 8 * beats; i++)
      usb.put_data(8'(i * 37 + 11));
  usb.expect_byte("cut: CONTROL write", 8'h81, ok);
  if (ok)
    usb.expect_byte($sformatf("cut: SDRAM %s", kind), kind == "write" ? 8'h83 : 8'h84, ok);
  mismatches = 0;
  for (int i = 0; i < 8 * beats && ok && kind == "read"; i++) begin
    usb.get_data(data, ok);
    want = i / 8 < zero_beats ? 8'h00 : fill;
    if (ok && zero_beats >= 0 && data !== want) begin
      mismatches++;
      if (mismatches <= 20)
        $display("%t cut: byte %0d of beat %0d is 0x%h, expected 0x%h", $realtime, i % 8, i / 8, data, want);
    end
  end
  if (ok)
    usb.get_data(data, ok);
  if (!ok) begin
    script_fail($sformatf("cut: SDRAM %s after a %s soft reset not answered", kind, reset));
    return;
  end
  status = int'(data);
  $display("%t cut: SDRAM %s behind a %s soft reset ended with status %0d", $realtime, kind, reset, status);
  if (expected_status >= 0 && status != expected_status)
    script_fail($sformatf("cut: status %0d, expected %0d", status, expected_status));
  if (mismatches > 0)
    script_fail($sformatf("cut: %0d bytes differ from %0d zero beats and then 0x%h", mismatches, zero_beats, fill));
  else if (zero_beats >= 0)
    $display("%t cut: %0d zero beats and then %0d beats of 0x%h as expected", $realtime, zero_beats,
             beats - zero_beats, fill);
endtask

task automatic run_line();
  longint n [0:7];
  bit ok [0:7];
  string words [0:7];
  string kind;
  int count;
  count = script_word_count;
  for (int i = 0; i < 8; i++)
    words[i] = script_words[i];
  kind = words[0];
  // Icarus 13 drops the outputs of a task called with array elements
  for (int i = 1; i < 8; i++) begin
    longint value;
    bit good;
    parse_number(words[i], value, good);
    n[i] = value;
    ok[i] = good;
  end

  // an if chain, because Icarus 13 mis-selects a case on a string
    if (kind == "memory") begin
      if (count != 3 || !ok[2]) script_fail("usage: memory FILE ADDRESS");
      else line_memory(words[1], n[2]);
    end
    else if (kind == "fill") begin
      if (count != 4 || !ok[1] || !ok[2] || !ok[3]) script_fail("usage: fill ADDRESS BYTES VALUE");
      else line_fill(n[1], n[2], n[3][7:0]);
    end
    else if (kind == "register") begin
      if (count != 3 || !ok[1] || !ok[2]) script_fail("usage: register OFFSET VALUE");
      else host_write(n[1][15:0], n[2][31:0]);
    end
    else if (kind == "limiter") begin
      if (count != 2 || !ok[1]) script_fail("usage: limiter VALUE");
      else host_write(LIMITER_OFFSET, n[1][31:0]);
    end
    else if (kind == "taps") begin
      bit armed;
      if (count != 2) script_fail("usage: taps PREFIX");
      else begin
        taps.arm(case_file(words[1]), armed);
        if (!armed)
          script_fail($sformatf("tap files %s_*.txt cannot be read", words[1]));
      end
    end
    else if (kind == "start") begin
      if (count != 1) script_fail("usage: start");
      else host_write(CONTROL_OFFSET, 32'h1);
    end
    else if (kind == "wait") begin
      if (count != 2 || !ok[1]) script_fail("usage: wait CYCLES");
      else line_wait(n[1]);
    end
    else if (kind == "status") begin
      if (count != 2 || !ok[1]) script_fail("usage: status CODE");
      else line_read(STATUS_OFFSET, {16'h0, n[1][7:0], 5'b0, n[1] != 0, 2'b0}, 32'h0000_FF04,
                     $sformatf("status %0d", n[1]));
    end
    else if (kind == "counter") begin
      if (count != 3 || !ok[1] || !ok[2]) script_fail("usage: counter INDEX VALUE");
      else line_read(16'h0100 + 16'(4 * n[1]), n[2][31:0], 32'hFFFF_FFFF, $sformatf("counter %0d", n[1]));
    end
    else if (kind == "check") begin
      if (count != 5 || !ok[2] || !ok[3] || !ok[4]) script_fail("usage: check FILE ADDRESS PITCH PIXEL_BYTES");
      else line_check(words[1], n[2], n[3], n[4]);
    end

    // stress and status lines of the testbench
    else if (kind == "session") begin
      bit started;
      if (count != 1) script_fail("usage: session");
      else begin
        usb.session_start(started);
        if (!started)
          script_fail("session start failed");
      end
    end
    else if (kind == "read") begin
      if ((count != 3 && count != 4) || !ok[1] || !ok[2] || (count == 4 && !ok[3]))
        script_fail("usage: read OFFSET VALUE [MASK]");
      else line_read(n[1][15:0], n[2][31:0], count == 4 ? n[3][31:0] : 32'hFFFF_FFFF,
                     $sformatf("read 0x%h", n[1][15:0]));
    end
    else if (kind == "record") begin
      if (count != 3 || !ok[1]) script_fail("usage: record OFFSET NAME");
      else begin
        logic [31:0] value;
        bit read_ok;
        host_read(n[1][15:0], value, read_ok);
        if (read_ok) $display("record %s %0d", words[2], value);
      end
    end
    else if (kind == "counters") begin
      if (count != 1) script_fail("usage: counters");
      else begin
        logic [31:0] value;
        bit read_ok;
        longint cycle;
        string text;
`ifdef CASE_CORE_CYCLE
        cycle = `CASE_CORE_CYCLE;
`else
        cycle = 0;
`endif
        text = $sformatf("counters %0d", cycle);
        for (int index = 0; index < 13; index++) begin
          host_read(16'h0100 + 16'(4 * index), value, read_ok);
          if (!read_ok) break;
          text = {text, $sformatf(" %0d", value)};
        end
        if (read_ok) $display("%s", text);
        else script_fail("counters: a counter read failed");
      end
    end
    else if (kind == "rate") begin
      if (count != 2 || !ok[1] || n[1] > 2) script_fail("usage: rate CHANNEL (0 to 2)");
      else begin
        longint cycle;
`ifdef CASE_CORE_CYCLE
        cycle = `CASE_CORE_CYCLE;
`else
        cycle = 0;
`endif
        $display("rate %0d %0d", cycle, n[1]);
      end
    end
    else if (kind == "until") begin
      if (count != 5 || !ok[1] || !ok[2] || !ok[3] || !ok[4])
        script_fail("usage: until OFFSET VALUE MASK CYCLES");
      else line_until(n[1][15:0], n[2][31:0], n[3][31:0], n[4]);
    end
    else if (kind == "settle") begin
      if (count != 2 || !ok[1]) script_fail("usage: settle CYCLES");
      else line_settle(n[1]);
    end
    else if (kind == "ready") begin
      if (count != 2 || !ok[1]) script_fail("usage: ready CYCLES");
      else poll_ready(n[1]);
    end
    else if (kind == "abort") begin
      if (count != 1) script_fail("usage: abort");
      else host_write(CONTROL_OFFSET, 32'h2);
    end
    else if (kind == "core_reset") begin
      if (count != 1) script_fail("usage: core_reset");
      else host_write(CONTROL_OFFSET, 32'h100);
    end
    else if (kind == "sdram_reset") begin
      if (count != 1) script_fail("usage: sdram_reset");
      else host_write(CONTROL_OFFSET, 32'h200);
    end
    else if (kind == "idle") begin
      if (count != 2 || !ok[1]) script_fail("usage: idle CYCLES");
      else #(real'(n[1]) * CORE_PERIOD);
    end
    else if (kind == "pause") begin
      if (count != 2 || !ok[1]) script_fail("usage: pause CYCLES");
      else usb.long_pause(int'(n[1]));
    end
    else if (kind == "unplug") begin
      if ((count != 2 && count != 3) || !ok[1] || (count == 3 && !ok[2]))
        script_fail("usage: unplug CYCLES [BYTES]");
      else usb.unplug(n[1], count == 3 ? n[2] : 0);
    end
    else if (kind == "pauses") begin
      if (count != 2 || !ok[1]) script_fail("usage: pauses RATE");
      else usb.pause_rate = int'(n[1]);
    end
    else if (kind == "chunk") begin
      if (count != 2 || !ok[1] || n[1] < 1 || n[1] > 512) script_fail("usage: chunk BEATS (1 to 512)");
      else chunk_beats = int'(n[1]);
    end
    else if (kind == "host_status") begin
      if (count != 2) script_fail("usage: host_status 0|1|any");
      else if (words[1] == "any") host_status = -1;
      else if (ok[1] && n[1] <= 1) host_status = int'(n[1]);
      else script_fail("usage: host_status 0|1|any");
    end
    else if (kind == "board_reset") begin
      if ((count != 2 && count != 3) || !ok[1] || (count == 3 && !ok[2]))
        script_fail("usage: board_reset CYCLES [BYTES]");
      else line_board_reset(n[1], count == 3 ? n[2] : 0);
    end
    else if (kind == "cut") begin
      if ((count != 6 && count != 8) || (words[1] != "core" && words[1] != "sdram")
          || (words[2] != "write" && words[2] != "read")
          || !ok[3] || !ok[4] || n[4] < 1 || n[4] > 512 || (words[5] != "any" && !(ok[5] && n[5] <= 1))
          || (count == 8 && (words[2] != "read" || !ok[6] || !ok[7] || n[6] > n[4] || n[7] > 255)))
        script_fail("usage: cut core|sdram write|read ADDRESS BEATS 0|1|any [ZEROS FILL]");
      else if (count == 8)
        line_cut(words[1], words[2], n[3], n[4], words[5] == "any" ? -1 : int'(n[5]), int'(n[6]), n[7][7:0]);
      else line_cut(words[1], words[2], n[3], n[4], words[5] == "any" ? -1 : int'(n[5]));
    end
    else if (kind == "send") begin
      bit good = count >= 2;
      for (int i = 1; i < count && i < 8; i++)
        good &= ok[i] && n[i] <= 255;
      if (!good) script_fail("usage: send BYTE...");
      else for (int i = 1; i < count; i++) usb.put(n[i][7:0]);
    end
    else if (kind == "partial_write") begin
      if (count != 4 || !ok[1] || !ok[2] || !ok[3] || n[2] < 1 || n[2] > 512 || n[3] >= 8 * n[2])
        script_fail("usage: partial_write ADDRESS BEATS BYTES (fewer than 8 x BEATS)");
      else begin
        send_command_bytes(8'h03, 32'(n[1]), 16'(n[2] - 1));
        for (int i = 0; i < n[3]; i++)
          usb.put_data(8'(i));
      end
    end
    else if (kind == "hide" || kind == "hold" || kind == "link_wait" || kind == "link_held") begin
`ifdef CASE_LINKS
      if (kind == "hide" && (count != 3 || !ok[2])) script_fail("usage: hide LINK RATE");
      else if (kind == "hold" && (count != 3 || !(ok[2] || words[2] == "clear"))) script_fail("usage: hold LINK CYCLES|clear");
      else if (kind == "link_wait" && (count != 4 || !ok[2] || !ok[3])) script_fail("usage: link_wait LINK WORDS CYCLES");
      else if (kind == "link_held" && (count != 3 || !ok[2])) script_fail("usage: link_held LINK WORDS");
      else if (kind == "hide") link_hide(words[1], int'(n[2]));
      else if (kind == "hold") link_hold(words[1], words[2] == "clear" ? 0 : (n[2] > 0 ? n[2] : 1));
      else if (kind == "link_wait") link_wait(words[1], int'(n[2]), n[3]);
      else link_held(words[1], int'(n[2]));
`else
      script_fail($sformatf("%s needs the boundary links of the design", kind));
`endif
    end
    else script_fail($sformatf("unknown line kind '%s'", kind));
endtask

task automatic run_script(input string path);
  int fd;
  string line;
  script_path = path;
  script_line = 0;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    script_fail("cannot open the case script");
    return;
  end
  while (!$feof(fd)) begin
    line = "";
    if ($fgets(line, fd) == 0)
      break;
    script_line++;
    split_words(line);
    if (script_word_count == 0)
      continue;
    if (script_word_count > 8) begin
      script_fail("too many words");
      continue;
    end
    while (line.len() > 0 && is_space(line[line.len() - 1]))
      line = line.substr(0, line.len() - 2);
    $display("%t line %0d: %s", $realtime, script_line, line);
    run_line();
  end
  $fclose(fd);
  script_line = 0;
endtask

// run a case folder and return the number of failures
task automatic run_case(input string folder, input longint ready_cycles, output int failures);
  bit started;
  int tap_end;
  case_folder = folder;
  script_path = {folder, "/case.txt"};
  use_backdoor = $test$plusargs("backdoor");
  usb.session_start(started);
  if (!started)
    script_fail("first session start failed");
  else if (ready_cycles > 0)
    poll_ready(ready_cycles);
  if (started)
    run_script({folder, "/case.txt"});
  taps.finish(tap_end);
  tap_failures += tap_end;
  sdram.final_check();
  failures = script_errors + tap_failures + taps.mode_errors + usb.errors + sdram.errors;
  $display("case %s: %0d script, %0d tap, %0d usb, %0d sdram errors", folder, script_errors,
           tap_failures + taps.mode_errors, usb.errors, sdram.errors);
endtask
