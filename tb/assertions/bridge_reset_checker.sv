module bridge_reset_checker #(
  parameter int TREE_DEPTH = 2
) (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       rst_sdram_n,
  input logic       sdram_initialized,
  input logic [3:0] request_valid,
  input logic [3:0] request_ready,
  input logic [3:0] write_valid,
  input logic [3:0] write_ready,
  input logic [3:0] read_valid,
  input logic [3:0] done_valid,
  input logic       command_fifo_ready,
  input logic       write_fifo_ready,
  input logic       return_fifo_valid
);

  logic [3:0] requests, beats;

  assign requests = request_valid & request_ready;
  assign beats    = write_valid & write_ready;

  // The port sees the synchronizer output. The bridge leaves reset with its
  // branch of the core reset tree, TREE_DEPTH core edges after it, and the
  // core ports of its FIFOs two core edges after that.
  logic [TREE_DEPTH+1:0] released;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) released <= '0;
    else             released <= {released[TREE_DEPTH:0], 1'b1};

  logic core_in_reset, fifo_in_reset;

  assign core_in_reset = !released[TREE_DEPTH-1];
  assign fifo_in_reset = !released[TREE_DEPTH+1];

  // flops are random until the first edge that sees a reset, so checks start after it
  bit armed = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n) armed <= 1'b1;

  always @(posedge clk_core)
    if (armed && core_in_reset && |{requests, beats, read_valid, done_valid})
      $error("reset assertion bridge_transfer_in_core_reset: %m requests %b, write beats %b, read beats %b, completions %b while the core is in reset",
             requests, beats, read_valid, done_valid);

  // no fifo port of the core side is ready before the bridge's branch has released
  always @(posedge clk_core)
    if (armed && fifo_in_reset && (command_fifo_ready || write_fifo_ready || return_fifo_valid))
      $error("reset assertion bridge_fifo_port_before_release: %m command %b, write %b, return %b ready %0d core edges after the core reset synchronizer released",
             command_fifo_ready, write_fifo_ready, return_fifo_valid, $countones(released));

  // A burst waits for SDRAM ready, so none is accepted before the controller
  // is initialized. The bridge sees the sdram side through two core flops, so
  // a request may still be accepted in the two cycles after it goes down.
  logic [1:0] sdram_up;

  always @(posedge clk_core)
    sdram_up <= {sdram_up[0], rst_sdram_n && sdram_initialized};

  always @(posedge clk_core)
    if (armed && !core_in_reset && !sdram_up[1] && |requests)
      $error("reset assertion bridge_request_while_sdram_down: %m requests %b accepted while the sdram domain is in reset or initializing",
             requests);

endmodule
