module link_reset_checker #(
  parameter int TREE_DEPTH = 2
) (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       rst_sdram_n,
  input logic       receiver_clear,
  input logic       in_ready,
  input logic       leave_valid,
  input logic       enter_valid,
  input logic [3:0] count,
  input logic [3:0] credits,
  input logic       credit_leave,
  input logic       credit_enter,
  input logic       out_valid,
  input logic       out_ready
);

  // The core port of the fifos behind the link is in reset at once from the
  // raw core reset and from the second core edge that samples the sdram reset
  // low, until two core edges after both are released, as the fifo itself
  // derives it. The raw core reset there is the bridge's branch of the core
  // reset tree, TREE_DEPTH core edges behind the synchronizer output seen
  // here. in_reset[k] is the port status k + 1 cycles back.
  logic [TREE_DEPTH-1:0] tree;
  logic                  port_rst_n;
  logic [1:0]            released;
  logic [3:0]            in_reset;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) tree <= '0;
    else             tree <= {tree[TREE_DEPTH-2:0], 1'b1};

  assign port_rst_n = tree[TREE_DEPTH-1];

  always @(posedge clk_core or negedge port_rst_n)
    if (!port_rst_n) released <= '0;
    else             released <= {released[0], rst_sdram_n};

  always @(posedge clk_core)
    in_reset <= {in_reset[2:0], !released[1]};

  // Flops are random until the first edge that sees a reset, so checks start
  // once the history above holds only values taken after it.
  int  reset_edges = 0;
  bit  armed;

  always @(posedge clk_core)
    if (!port_rst_n && reset_edges < 4) reset_edges <= reset_edges + 1;

  assign armed = reset_edges >= 4;

  // the receiving end is cleared in every cycle of the port reset
  always @(posedge clk_core)
    if (armed && !released[1] && !receiver_clear)
      $error("reset assertion link_clear_in_port_reset: %m receiver_clear low while the fifo port behind the link is in reset");

  // from the second cycle of the port reset the buffer holds no word and hands none on
  always @(posedge clk_core)
    if (armed && !released[1] && in_reset[0] && (count != '0 || (out_valid && out_ready)))
      $error("reset assertion link_word_in_port_reset: %m %0d words in the buffer, head taken %b, while the fifo port is in reset",
             count, out_valid && out_ready);

  // once the sender's clear has arrived, two cycles into the port reset, the link takes no word
  always @(posedge clk_core)
    if (armed && !released[1] && in_reset[0] && in_reset[1] && in_ready)
      $error("reset assertion link_ready_in_port_reset: %m in_ready high while the fifo port is in reset");

  // two cycles after the port reset, when both clears have ended, nothing from before it is left
  always @(posedge clk_core)
    if (armed && rst_core_n && released[1] && in_reset[2] && !in_reset[1] && !in_reset[0]
        && (leave_valid || enter_valid || count != '0 || credit_leave || credit_enter || credits != 4'd8))
      $error("reset assertion link_word_after_port_reset: %m leaving %b, entering %b, %0d words, credit pulses %b %b, %0d credits after the port reset",
             leave_valid, enter_valid, count, credit_leave, credit_enter, credits);

endmodule
