module host_core_reset_checker #(
  parameter int TREE_DEPTH = 2
) (
  input logic clk_core,
  input logic rst_core_n,
  input logic command_valid,
  input logic result_ready,
  input logic usb_ready_core,
  input logic request_valid,
  input logic write_valid
);

  // The port sees the synchronizer output. The core side leaves reset with
  // its branch of the core reset tree, TREE_DEPTH core edges after it, and
  // its FIFO ports and the usb state seen by the core two core edges after that.
  logic [TREE_DEPTH+1:0] released;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) released <= '0;
    else             released <= {released[TREE_DEPTH:0], 1'b1};

  // flops are random until the first edge that sees a reset, so checks start after it
  bit armed = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n) armed <= 1'b1;

  always @(posedge clk_core)
    if (armed && (!released[TREE_DEPTH-1] && (request_valid || write_valid)
                  || !released[TREE_DEPTH+1] && (command_valid || result_ready || usb_ready_core)))
      $error("reset assertion host_port_before_release: %m request %b, write %b, command fifo %b, result fifo %b, usb ready %b %0d core edges after the core reset synchronizer released",
             request_valid, write_valid, command_valid, result_ready, usb_ready_core, $countones(released));

endmodule
