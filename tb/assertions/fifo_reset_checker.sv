module fifo_reset_checker (
  input logic write_clk,
  input logic write_rst_n,
  input logic write_ready,
  input logic read_clk,
  input logic read_rst_n,
  input logic read_valid
);

  // In reset at once from the side's own raw reset and from the second edge
  // of its clock at which the other side's raw reset was sampled low, until two
  // edges after both are released.
  logic [1:0] write_released, read_released;

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) write_released <= '0;
    else              write_released <= {write_released[0], read_rst_n};

  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) read_released <= '0;
    else             read_released <= {read_released[0], write_rst_n};

  // flops are random until the first edge that sees a reset, so checks start after it
  bit write_armed = 1'b0, read_armed = 1'b0;

  always @(posedge write_clk)
    if (!write_rst_n) write_armed <= 1'b1;

  always @(posedge read_clk)
    if (!read_rst_n) read_armed <= 1'b1;

  always @(posedge write_clk)
    if (write_armed && !write_released[1] && write_ready)
      $error("reset assertion fifo_write_ready_in_reset: %m write side ready while the FIFO is in reset");

  always @(posedge read_clk)
    if (read_armed && !read_released[1] && read_valid)
      $error("reset assertion fifo_read_valid_in_reset: %m read side valid while the FIFO is in reset");

endmodule
