module event_counters
  import npu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  running,
  input  logic [LANE_COUNT-1:0] lane_busy,
  input  logic [1:0]            transform_busy,
  input  logic                  tile_finished,
  input  logic [5:0]            stall,
  input  logic [3:0]            select,
  output logic [31:0]           value
);

  localparam int COUNTERS = 13;

  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][31:0] count;

  assign increment = {COUNTERS{running}} & {stall, tile_finished, transform_busy, lane_busy, 1'b1};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else
      for (int n = 0; n < COUNTERS; n++)
        if (clear)
          count[n] <= '0;
        else if (increment[n])
          count[n] <= count[n] + 32'd1;

  assign value = int'(select) < COUNTERS ? count[select] : 32'd0;

endmodule
