localparam int LINK_COUNT = 6;

int          link_rate [LINK_COUNT];
int          link_window_left [LINK_COUNT];
longint      link_hold_left [LINK_COUNT];
bit          link_hold_to_clear [LINK_COUNT];
int          link_hold_events [LINK_COUNT];
bit          link_forced [LINK_COUNT];
bit          link_stop [LINK_COUNT];
int unsigned link_random [LINK_COUNT];
int          link_windows [LINK_COUNT];
longint      link_hidden_cycles [LINK_COUNT];
int          link_window_lengths [LINK_COUNT][1:8];
bit          link_hidden_once [LINK_COUNT];

// words in each buffer, and at its last clear or core reset
int          link_words [LINK_COUNT];
int          link_most_words [LINK_COUNT];
bit          link_clearing [LINK_COUNT];
bit          link_resetting [LINK_COUNT];
int          link_clears [LINK_COUNT];
int          link_resets [LINK_COUNT];
int          link_event_words [LINK_COUNT];
longint      link_event_cycle [LINK_COUNT];
string       link_event_kind [LINK_COUNT];

function automatic int link_index(input string name);
  if (name == "input_request_link")  return 0;
  if (name == "weight_request_link") return 1;
  if (name == "output_request_link") return 2;
  if (name == "host_request_link")   return 3;
  if (name == "output_write_link")   return 4;
  if (name == "host_write_link")     return 5;
  return -1;
endfunction

function automatic string link_name(input int index);
  case (index)
    0: return "input_request_link";
    1: return "weight_request_link";
    2: return "output_request_link";
    3: return "host_request_link";
    4: return "output_write_link";
    default: return "host_write_link";
  endcase
endfunction

initial
  for (int i = 0; i < LINK_COUNT; i++) begin
    link_random[i] = 32'h6a09_e667 ^ (32'(i + 1) * 32'h9e37_79b9);
    link_event_cycle[i] = -1;
    link_event_kind[i] = "";
  end

function automatic int unsigned link_draw(input int index, input int unsigned bound);
  int unsigned state;
  state = link_random[index];
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  link_random[index] = state;
  return state % bound;
endfunction

// buffer words at the end of each cycle, and the words found by a clear or a core reset
task automatic link_observe(input int index, input logic [3:0] count, input logic receiver_clear,
                            input logic core_reset_n);
  if (core_reset_n === 1'b1) begin
    if (receiver_clear === 1'b1 && !link_clearing[index]) begin
      link_clears[index]++;
      link_event_words[index] = int'(count);
      link_event_cycle[index] = core_cycle;
      link_event_kind[index] = "clear";
    end
    link_clearing[index] = receiver_clear === 1'b1;
    link_resetting[index] = 1'b0;
    link_words[index] = int'(count);
    if (int'(count) > link_most_words[index])
      link_most_words[index] = int'(count);
  end else if (!link_resetting[index]) begin
    link_resetting[index] = 1'b1;
    link_resets[index]++;
    link_event_words[index] = link_words[index];
    link_event_cycle[index] = core_cycle;
    link_event_kind[index] = "core reset";
  end
endtask

// 1 to force out_valid low from now, 2 to release it, 0 to leave it
function automatic int link_step(input int index, input bit holds_words);
  int length;
  if (link_stop[index] || (link_hold_to_clear[index]
                            && link_clears[index] + link_resets[index] != link_hold_events[index])) begin
    link_stop[index] = 1'b0;
    link_hold_to_clear[index] = 1'b0;
    link_hold_left[index] = 0;
    link_window_left[index] = 0;
    if (link_forced[index]) begin
      link_forced[index] = 1'b0;
      return 2;
    end
    return 0;
  end
  if (link_hold_to_clear[index]) begin
    link_hidden_cycles[index]++;
    if (!link_forced[index]) begin
      link_forced[index] = 1'b1;
      return 1;
    end
    return 0;
  end
  if (link_hold_left[index] > 0) begin
    link_hold_left[index]--;
    link_hidden_cycles[index]++;
    if (link_hold_left[index] == 0) begin
      link_forced[index] = 1'b0;
      return 2;
    end
    if (!link_forced[index]) begin
      link_forced[index] = 1'b1;
      return 1;
    end
    return 0;
  end
  if (link_window_left[index] > 0) begin
    link_window_left[index]--;
    if (link_window_left[index] == 0) begin
      link_forced[index] = 1'b0;
      return 2;
    end
    return 0;
  end

  // a window starts only while the link holds a word, never right after one ends
  if (link_rate[index] != 0 && holds_words && link_draw(index, link_rate[index]) == 0) begin
    length = 1 + int'(link_draw(index, 8));
    link_window_left[index] = length;
    link_windows[index]++;
    link_window_lengths[index][length]++;
    link_hidden_cycles[index] += length;
    link_forced[index] = 1'b1;
    return 1;
  end
  return 0;
endfunction

// The trace gives each stall by the bridge channel and kind of the link,
// from the cycle after the edge at which it is forced or released.
function automatic void link_trace(input int index, input bit hidden);
  if (trace_file != 0)
    $fdisplay(trace_file, "%0d hide %s %0d %0d", core_cycle + 1, index < 4 ? "request" : "write",
              index < 4 ? index : index - 2, hidden);
endfunction

// A stall forces the link's out_valid low, which also holds the pop inside
// the link, so the words wait in its buffer. Each link is observed at the
// edge and forced or released 1 ns after it, so the bridge sees one value
// for the whole cycle.
`define LINK_STALL(INDEX, NAME) \
  always @(posedge `SUBSYSTEM.clk_core) begin \
    link_observe(INDEX, `SUBSYSTEM.NAME.count, `SUBSYSTEM.NAME.receiver_clear, `SUBSYSTEM.rst_core_n); \
    #1.0; \
    case (link_step(INDEX, `SUBSYSTEM.NAME.count != 0)) \
      1: begin \
        force `SUBSYSTEM.NAME.out_valid = 1'b0; \
        link_trace(INDEX, 1'b1); \
      end \
      2: begin \
        release `SUBSYSTEM.NAME.out_valid; \
        link_trace(INDEX, 1'b0); \
      end \
      default: ; \
    endcase \
  end

`LINK_STALL(0, input_request_link)
`LINK_STALL(1, weight_request_link)
`LINK_STALL(2, output_request_link)
`LINK_STALL(3, host_request_link)
`LINK_STALL(4, output_write_link)
`LINK_STALL(5, host_write_link)

// script lines
task automatic link_hide(input string name, input int rate);
  int index;
  index = link_index(name);
  if (index < 0) begin
    script_fail($sformatf("no boundary link %s", name));
    return;
  end
  link_rate[index] = rate;
  if (rate == 0)
    link_stop[index] = 1'b1;
  else
    link_hidden_once[index] = 1'b1;
endtask

// a hold of zero cycles lasts until the link is next cleared or reset
task automatic link_hold(input string name, input longint cycles);
  int index;
  index = link_index(name);
  if (index < 0) begin
    script_fail($sformatf("no boundary link %s", name));
    return;
  end
  link_window_left[index] = 0;
  link_hold_left[index] = cycles > 0 ? cycles + 1 : 0;
  link_hold_to_clear[index] = cycles == 0;
  link_hold_events[index] = link_clears[index] + link_resets[index];
endtask

task automatic link_wait(input string name, input int words, input longint cycles);
  int index;
  realtime limit;
  index = link_index(name);
  if (index < 0) begin
    script_fail($sformatf("no boundary link %s", name));
    return;
  end
  limit = $realtime + real'(cycles) * CORE_PERIOD;
  while (link_words[index] < words && $realtime <= limit)
    #(CORE_PERIOD);
  if (link_words[index] < words)
    script_fail($sformatf("%s holds %0d words after %0d core cycles, %0d expected", name, link_words[index], cycles,
                          words));
  else
    $display("%t link %s holds %0d words", $realtime, name, link_words[index]);
endtask

task automatic link_held(input string name, input int words);
  int index;
  index = link_index(name);
  if (index < 0) begin
    script_fail($sformatf("no boundary link %s", name));
    return;
  end
  if (link_event_cycle[index] < 0)
    script_fail($sformatf("%s was never cleared or reset", name));
  else if (link_event_words[index] < words)
    script_fail($sformatf("%s held %0d words at its %s in cycle %0d, %0d expected", name, link_event_words[index],
                          link_event_kind[index], link_event_cycle[index], words));
  else
    $display("%t link %s held %0d words at its %s in cycle %0d", $realtime, name, link_event_words[index],
             link_event_kind[index], link_event_cycle[index]);
endtask

// a link hidden by the script must have been hidden while it held words
function automatic int link_report();
  int failures;
  failures = 0;
  for (int i = 0; i < LINK_COUNT; i++) begin
    if (link_hidden_once[i] || link_hidden_cycles[i] > 0 || link_clears[i] > 1 || link_resets[i] > 1)
      $display("link %s: %0d windows of 1 to 8 cycles (%0d %0d %0d %0d %0d %0d %0d %0d), %0d cycles hidden, most words %0d, %0d clears, %0d core resets",
               link_name(i), link_windows[i], link_window_lengths[i][1], link_window_lengths[i][2],
               link_window_lengths[i][3], link_window_lengths[i][4], link_window_lengths[i][5],
               link_window_lengths[i][6], link_window_lengths[i][7], link_window_lengths[i][8],
               link_hidden_cycles[i], link_most_words[i], link_clears[i], link_resets[i]);
    if (link_hidden_once[i] && link_windows[i] == 0) begin
      $display("tb ERROR: %s was to be stalled but never held a word", link_name(i));
      failures++;
    end
  end
  return failures;
endfunction
