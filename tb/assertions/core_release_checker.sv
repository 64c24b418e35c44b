module core_release_checker (
  input logic clk_core,
  input logic rst_core_n,
  input logic core_released,
  input logic core_in_reset
);

  // The status flop is random until the register domain has seen its reset,
  // which sets it, and a stopped register clock can delay that past the core reset.
  bit armed = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n && core_in_reset === 1'b1) armed <= 1'b1;

  // STATUS shows the core out of reset only once every branch of the tree has released
  always @(posedge clk_core)
    if (armed && core_in_reset === 1'b0 && core_released !== 1'b1)
      $error("reset assertion core_in_reset_before_release: %m STATUS shows the core out of reset while a branch of the core reset tree is in reset");

endmodule
