`timescale 1ns / 1ps

module tap_replay
  import npu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    layer_start,
  output logic                                    layer_finished,
  output logic                                    u_valid,
  output logic [9:0]                              u_channel,
  output logic [TILE_WORD_BITS-1:0]               u_even,
  output logic [TILE_WORD_BITS-1:0]               u_odd,
  output logic                                    v_valid,
  output logic [7:0]                              v_group,
  output logic [1:0]                              v_lane,
  output logic [9:0]                              v_channel,
  output logic [WEIGHT_WORD_BITS-1:0]             v_value,
  output logic [LANE_COUNT-1:0]                   y_valid,
  output logic [LANE_COUNT-1:0][36*SUM_BITS-1:0]  y_value,
  output logic [LANE_COUNT-1:0]                   s_valid,
  output logic [LANE_COUNT-1:0][16*SUM_BITS-1:0]  s_value,
  output logic [LANE_COUNT-1:0]                   q_valid,
  output logic [LANE_COUNT-1:0][16*32-1:0]        q_value,
  output logic [LANE_COUNT-1:0]                   o_valid,
  output logic [LANE_COUNT-1:0][16*8-1:0]         o_value
);

  // +replay=PREFIX[,PREFIX...] gives the tap files of each layer in turn
  string prefixes [$];
  string prefix;
  string fault;
  int    layer;

  initial begin
    string list;
    int    first;
    list = "";
    prefix = "";
    fault = "";
    layer = -1;
    void'($value$plusargs("replay=%s", list));
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > first)
          prefixes.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    void'($value$plusargs("tap_fault=%s", fault));
    layer_finished = 0;
    u_valid = 0;
    v_valid = 0;
    y_valid = 0;
    s_valid = 0;
    q_valid = 0;
    o_valid = 0;
    u_channel = 0;
    u_even = 0;
    u_odd = 0;
    v_group = 0;
    v_lane = 0;
    v_channel = 0;
    v_value = 0;
    y_value = 0;
    s_value = 0;
    q_value = 0;
    o_value = 0;
  end

  // an element of a tap word, changed by one for a planted fault
  function automatic logic [36*SUM_BITS-1:0] bump(input logic [36*SUM_BITS-1:0] value, input int index,
                                                 input int bits);
    logic [36*SUM_BITS-1:0] mask, one;
    mask = ((36*SUM_BITS)'(1) << bits) - 1;
    one = (36*SUM_BITS)'(1) << (index * bits);
    return (value & ~(mask << (index * bits))) | ((value + one) & (mask << (index * bits)));
  endfunction

  task automatic replay_file(input string kind);
    int fd;
    string line;
    string word;
    int f [6];
    logic [36*SUM_BITS-1:0] value, odd;
    int count;
    int lane;
    int bits;
    fd = $fopen({prefix, "_", kind, ".txt"}, "r");
    if (fd == 0) begin
      $display("replay: cannot open %s_%s.txt", prefix, kind);
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0 || line.len() <= 1)
        continue;
      if (kind == "u") begin
        void'($sscanf(line, "%d %d %d %d %d %h", f[0], f[1], f[2], f[3], f[4], value));
        line = "";
        void'($fgets(line, fd));
        void'($sscanf(line, "%d %d %d %d %d %h", f[0], f[1], f[2], f[3], f[5], odd));
        @(negedge clk);
        u_channel = 10'(f[4]);
        u_even = value[TILE_WORD_BITS-1:0];
        u_odd = odd[TILE_WORD_BITS-1:0];
        if (layer == 0 && fault == "label" && count == 0)
          u_channel = u_channel + 2;
        u_valid = 1;
        @(negedge clk);
        u_valid = 0;
      end else if (kind == "v") begin
        void'($sscanf(line, "%d %d %d %h", f[0], f[1], f[2], value));
        @(negedge clk);
        v_group = 8'(f[0]);
        v_channel = 10'(f[1]);
        v_lane = 2'(f[2]);
        v_value = value[WEIGHT_WORD_BITS-1:0];
        v_valid = 1;
        @(negedge clk);
        v_valid = 0;
      end else begin
        void'($sscanf(line, "%d %d %d %d %d %d %s", f[0], f[1], f[2], f[3], f[4], f[5], word));
        void'($sscanf(word, "%h", value));
        lane = f[5];
        bits = kind == "s" ? SUM_BITS : kind == "q" ? 32 : 8;

        // An F(2,3) line holds 8 elements. The other 8 of the tap word carry
        // no result in that mode, so they are filled with noise here.
        if (kind != "y" && 4 * word.len() <= 8 * bits)
          for (int b = 8 * bits; b < 16 * bits; b++)
            value[b] = ((b * 7 + count * 13 + lane) % 5) < 2;

        if (layer == 0 && fault == "value" && kind == "y" && count == 2)
          value[3*SUM_BITS +: SUM_BITS] = value[3*SUM_BITS +: SUM_BITS] + 1;
        if (layer == 0 && fault == "s_upper" && kind == "s" && count == 1)
          value = bump(value, 12, bits);
        if (layer == 1 && fault == "f23_s_first" && kind == "s" && count == 0)
          value = bump(value, 0, bits);
        if (layer == 1 && fault == "f23_q_half" && kind == "q" && count == 1)
          value = bump(value, 4, bits);
        if (layer == 1 && fault == "f23_o_last" && kind == "o" && count == 2)
          value = bump(value, 7, bits);
        if (layer == 0 && fault == "drop" && kind == "q" && count == 1) begin
          count++;
          continue;
        end
        @(negedge clk);
        case (kind)
          "y": begin y_value[lane] = value; y_valid[lane] = 1; end
          "s": begin s_value[lane] = value[16*SUM_BITS-1:0]; s_valid[lane] = 1; end
          "q": begin q_value[lane] = value[16*32-1:0]; q_valid[lane] = 1; end
          default: begin o_value[lane] = value[16*8-1:0]; o_valid[lane] = 1; end
        endcase
        @(negedge clk);
        y_valid = 0;
        s_valid = 0;
        q_valid = 0;
        o_valid = 0;
        if (layer == 0 && fault == "extra" && kind == "o" && count == 0) begin
          o_valid[lane] = 1;
          @(negedge clk);
          o_valid = 0;
        end
      end
      count++;
    end
    $fclose(fd);
  endtask

  always @(posedge layer_start) begin
    layer_finished = 0;
    layer++;
    prefix = layer < prefixes.size() ? prefixes[layer] : "";
    if (prefix.len() > 0) begin
      replay_file("v");
      replay_file("u");
      replay_file("y");
      replay_file("s");
      replay_file("q");
      replay_file("o");
    end
    repeat (4) @(negedge clk);
    layer_finished = 1;
  end

endmodule
