module boundary_link_checker #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  receiver_clear,
  input logic [DEPTH_LOG2:0]   credits,
  input logic [DEPTH_LOG2:0]   count,
  input logic                  enter_valid,
  input logic                  out_valid,
  input logic                  out_ready,
  input logic [WIDTH-1:0]      out_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // flops are random until the first edge that sees a reset, so checks start after it
  bit armed = 1'b0;

  always @(posedge clk)
    if (!rst_n) armed <= 1'b1;

  always @(posedge clk)
    if (armed && rst_n && credits > (DEPTH_LOG2 + 1)'(DEPTH))
      $error("link assertion link_credits_above_depth: %m %0d credits, the buffer has %0d entries", credits, DEPTH);

  // a word is sent only against a free entry, so none enters a full buffer
  always @(posedge clk)
    if (armed && rst_n && !receiver_clear && enter_valid && count >= (DEPTH_LOG2 + 1)'(DEPTH))
      $error("link assertion link_word_at_full_buffer: %m a word enters with %0d words in the buffer", count);

  // A head held back keeps its word until it is taken or cleared. A forced
  // out_valid hides the head and holds the pop, so the word must still be in
  // the buffer and show unchanged once the head is visible again.
  logic             held;
  logic [WIDTH-1:0] held_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) held <= 1'b0;
    else begin
      held <= !receiver_clear && (out_valid ? !out_ready : held);
      if (out_valid) held_data <= out_data;
    end

  always @(posedge clk)
    if (armed && rst_n && held && (count == '0 || (out_valid && out_data !== held_data)))
      $error("link assertion link_head_unstable: %m the head held back changed (%0d words, out_valid %b, data %h, held %h)",
             count, out_valid, out_data, held_data);

endmodule
