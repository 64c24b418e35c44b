`timescale 1ns / 1ps

module tap_checker
  import npu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    layer_start,
  input  logic                                    layer_f23,
  input  logic                                    u_valid,
  input  logic [9:0]                              u_channel,
  input  logic [TILE_WORD_BITS-1:0]               u_even,
  input  logic [TILE_WORD_BITS-1:0]               u_odd,
  input  logic                                    v_valid,
  input  logic [7:0]                              v_group,
  input  logic [1:0]                              v_lane,
  input  logic [9:0]                              v_channel,
  input  logic [WEIGHT_WORD_BITS-1:0]             v_value,
  input  logic [LANE_COUNT-1:0]                   y_valid,
  input  logic [LANE_COUNT-1:0][36*SUM_BITS-1:0]  y_value,
  input  logic [LANE_COUNT-1:0]                   s_valid,
  input  logic [LANE_COUNT-1:0][16*SUM_BITS-1:0]  s_value,
  input  logic [LANE_COUNT-1:0]                   q_valid,
  input  logic [LANE_COUNT-1:0][16*32-1:0]        q_value,
  input  logic [LANE_COUNT-1:0]                   o_valid,
  input  logic [LANE_COUNT-1:0][16*8-1:0]         o_value
);

  localparam int STREAMS = 15;
  localparam int WIDEST  = 36 * SUM_BITS;

  // streams: 0 u even, 1 u odd, 2 v, then y, s, q, o per lane
  localparam int U_EVEN = 0;
  localparam int U_ODD  = 1;
  localparam int V      = 2;
  localparam int Y      = 3;
  localparam int S      = 6;
  localparam int Q      = 9;
  localparam int O      = 12;

  int               entry_stream [$];
  int               entry_field [$];
  logic [WIDEST-1:0] entry_value [$];
  int               cursor [STREAMS];
  int               remaining [STREAMS];

  bit    armed;
  string prefix;
  int    mismatches;
  int    missing;
  int    extra;
  int    baseline;
  int    events [STREAMS];

  // The mode of a layer comes from the script, as MODE stood when the start
  // was written, so a device that copies the wrong mode fails the layer
  // instead of steering its own comparison.
  bit    script_f23;
  bit    layer_mode_f23;
  int    mode_errors;

  initial begin
    armed = 0;
    mismatches = 0;
    missing = 0;
    extra = 0;
    script_f23 = 0;
    layer_mode_f23 = 0;
    mode_errors = 0;
  end

  function automatic string mode_name(input logic f23);
    string name;
    name = "an unknown mode";
    if (f23 === 1'b1)
      name = "F(2,3)";
    else if (f23 === 1'b0)
      name = "F(4,3)";
    return name;
  endfunction

  always @(posedge clk)
    if (layer_start === 1'b1) begin
      layer_mode_f23 = script_f23;
      if (layer_f23 !== script_f23) begin
        mode_errors++;
        $display("%t tap ERROR: the layer started in %s, the script started it in %s", $realtime,
                 mode_name(layer_f23), mode_name(script_f23));
      end
    end

  function automatic string stream_name(input int stream);
    case (stream)
      U_EVEN:  return "u even";
      U_ODD:   return "u odd";
      V:       return "v";
      default: return $sformatf("%s lane %0d", stream < S ? "y" : stream < Q ? "s" : stream < O ? "q" : "o",
                                (stream - Y) % 3);
    endcase
  endfunction

  // an F(2,3) output line holds element 4h + 2y + x of the lane's two 2x2 blocks
  function automatic int element_count(input int stream);
    if (stream < S)
      return 36;
    return layer_mode_f23 ? 8 : 16;
  endfunction

  function automatic string position(input int stream, input int index);
    if (stream >= S && layer_mode_f23)
      return $sformatf("half %0d (%0d,%0d)", index / 4, (index % 4) / 2, index % 2);
    if (stream < S)
      return $sformatf("(%0d,%0d)", index / 6, index % 6);
    return $sformatf("(%0d,%0d)", index / 4, index % 4);
  endfunction

  function automatic int element_bits(input int stream);
    if (stream <= U_ODD) return 16;
    if (stream == V) return 18;
    if (stream < Q) return SUM_BITS;
    if (stream < O) return 32;
    return 8;
  endfunction

  function automatic string label(input int entry);
    int stream;
    int f [6];
    stream = entry_stream[entry];
    for (int i = 0; i < 6; i++)
      f[i] = entry_field[6 * entry + i];
    if (stream <= U_ODD)
      return $sformatf("pass %0d block %0d tile row %0d column %0d channel %0d", f[0], f[1], f[2], f[3], f[4]);
    if (stream == V)
      return $sformatf("group %0d channel %0d lane %0d", f[0], f[1], f[2]);
    return $sformatf("pass %0d block %0d tile row %0d column %0d group %0d lane %0d",
                     f[0], f[1], f[2], f[3], f[4], f[5]);
  endfunction

  function automatic longint element(input logic [WIDEST-1:0] value, input int index, input int bits);
    logic [63:0] raw;
    raw = 64'(value >> (index * bits));
    raw = raw & ((64'd1 << bits) - 1);
    if (raw[bits-1])
      raw = raw | ~((64'd1 << bits) - 1);
    return longint'(raw);
  endfunction

  // read one tap file; fields is 3 for v, 5 for u and 6 otherwise
  task automatic load_file(input string path, input int kind, output bit ok);
    int fd;
    int got;
    int f [6];
    string line;
    logic [WIDEST-1:0] value;
    int line_number;
    int stream;

    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tap ERROR: cannot open %s", path);
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      if (line.len() <= 1)
        continue;
      value = '0;
      for (int i = 0; i < 6; i++)
        f[i] = 0;
      if (kind == U_EVEN)
        got = $sscanf(line, "%d %d %d %d %d %h", f[0], f[1], f[2], f[3], f[4], value) - 5;
      else if (kind == V)
        got = $sscanf(line, "%d %d %d %h", f[0], f[1], f[2], value) - 3;
      else
        got = $sscanf(line, "%d %d %d %d %d %d %h", f[0], f[1], f[2], f[3], f[4], f[5], value) - 6;
      if (got != 1) begin
        $display("tap ERROR: %s line %0d cannot be parsed", path, line_number);
        $fclose(fd);
        return;
      end
      if (kind == U_EVEN)
        stream = f[4] % 2 == 0 ? U_EVEN : U_ODD;
      else if (kind == V)
        stream = V;
      else if (f[5] < 0 || f[5] >= LANE_COUNT) begin
        $display("tap ERROR: %s line %0d has lane %0d", path, line_number, f[5]);
        $fclose(fd);
        return;
      end else
        stream = kind + f[5];
      entry_stream.push_back(stream);
      for (int i = 0; i < 6; i++)
        entry_field.push_back(f[i]);
      entry_value.push_back(value);
      remaining[stream]++;
    end
    $fclose(fd);
    ok = 1;
  endtask

  task automatic arm(input string file_prefix, output bit ok);
    bit file_ok;
    entry_stream.delete();
    entry_field.delete();
    entry_value.delete();
    for (int s = 0; s < STREAMS; s++) begin
      cursor[s] = -1;
      remaining[s] = 0;
      events[s] = 0;
    end
    prefix = file_prefix;
    baseline = mismatches + missing + extra;
    ok = 1;
    load_file({file_prefix, "_u.txt"}, U_EVEN, file_ok);
    ok &= file_ok;
    load_file({file_prefix, "_v.txt"}, V, file_ok);
    ok &= file_ok;
    load_file({file_prefix, "_y.txt"}, Y, file_ok);
    ok &= file_ok;
    load_file({file_prefix, "_s.txt"}, S, file_ok);
    ok &= file_ok;
    load_file({file_prefix, "_q.txt"}, Q, file_ok);
    ok &= file_ok;
    load_file({file_prefix, "_o.txt"}, O, file_ok);
    ok &= file_ok;
    for (int s = 0; s < STREAMS; s++)
      cursor[s] = next_entry(s, -1);
    armed = ok;
  endtask

  function automatic int next_entry(input int stream, input int from);
    for (int i = from + 1; i < entry_stream.size(); i++)
      if (entry_stream[i] == stream)
        return i;
    return -1;
  endfunction

  // compare one event with the next expected line of its stream
  function automatic void compare(input int stream, input logic [WIDEST-1:0] value, input string label_error);
    int entry;
    int bits;
    int differing;
    longint got, expected;
    string mode_note;

    events[stream]++;
    entry = cursor[stream];
    if (entry < 0) begin
      extra++;
      $display("%t tap %s ERROR: extra event %0d, the file has %0d", $realtime, stream_name(stream),
               events[stream], events[stream] - 1);
      return;
    end
    cursor[stream] = next_entry(stream, entry);
    remaining[stream]--;

    bits = element_bits(stream);
    differing = 0;
    for (int i = 0; i < element_count(stream); i++)
      if (element(value, i, bits) != element(entry_value[entry], i, bits))
        differing++;
    if (differing == 0 && label_error.len() == 0)
      return;

    mismatches++;
    mode_note = "";
    if (stream >= S && layer_mode_f23)
      mode_note = " (F(2,3))";
    $display("%t tap %s MISMATCH at %s: %0d of %0d elements differ%s%s", $realtime, stream_name(stream),
             label(entry), differing, element_count(stream), label_error, mode_note);
    for (int i = 0; i < element_count(stream); i++) begin
      got = element(value, i, bits);
      expected = element(entry_value[entry], i, bits);
      if (got != expected)
        $display("    %s got %0d expected %0d", position(stream, i), got, expected);
    end
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      if (u_valid === 1'b1) begin
        string label_error;
        int entry;
        label_error = "";
        entry = cursor[U_EVEN];
        if (entry >= 0 && int'(u_channel) != entry_field[6 * entry + 4])
          label_error = $sformatf(", tap channel %0d", u_channel);
        compare(U_EVEN, WIDEST'(u_even), label_error);
        compare(U_ODD, WIDEST'(u_odd), "");
      end
      if (v_valid === 1'b1) begin
        string label_error;
        int entry;
        label_error = "";
        entry = cursor[V];
        if (entry >= 0 && (int'(v_group) != entry_field[6 * entry] || int'(v_channel) != entry_field[6 * entry + 1]
                           || int'(v_lane) != entry_field[6 * entry + 2]))
          label_error = $sformatf(", tap group %0d channel %0d lane %0d", v_group, v_channel, v_lane);
        compare(V, WIDEST'(v_value), label_error);
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (y_valid[lane] === 1'b1)
          compare(Y + lane, WIDEST'(y_value[lane]), "");
        if (s_valid[lane] === 1'b1)
          compare(S + lane, WIDEST'(s_value[lane]), "");
        if (q_valid[lane] === 1'b1)
          compare(Q + lane, WIDEST'(q_value[lane]), "");
        if (o_valid[lane] === 1'b1)
          compare(O + lane, WIDEST'(o_value[lane]), "");
      end
    end
  end

  // end of the layer: every stream must be used up
  task automatic finish(output int failures);
    if (armed) begin
      for (int s = 0; s < STREAMS; s++)
        if (remaining[s] > 0) begin
          missing += remaining[s];
          $display("%t tap %s ERROR: %0d events missing, first at %s", $realtime, stream_name(s),
                   remaining[s], label(cursor[s]));
        end
      for (int s = 0; s < STREAMS; s++)
        if (events[s] > 0)
          $display("tap %s: %0d events", stream_name(s), events[s]);
    end
    failures = armed ? mismatches + missing + extra - baseline : 0;
    armed = 0;
  endtask

endmodule
