module weight_buffer
  import npu_pkg::*;
(
  input  logic                                    clk,

  // weight words
  input  logic [LANE_COUNT-1:0]                   write_enable,
  input  logic [8:0]                              write_address,
  input  logic [WEIGHT_WORD_BITS-1:0]             write_data,
  input  logic                                    read_enable,
  input  logic [8:0]                              read_address,
  output logic [LANE_COUNT-1:0][WEIGHT_WORD_BITS-1:0] read_data,

  // requantization parameters
  input  logic [LANE_COUNT-1:0]                   parameter_write_enable,
  input  logic [6:0]                              parameter_write_address,
  input  logic [53:0]                             parameter_write_data,
  input  logic                                    parameter_read_enable,
  input  logic [6:0]                              parameter_read_address,
  output logic [LANE_COUNT-1:0][53:0]             parameter_read_data
);

  for (genvar l = 0; l < LANE_COUNT; l++) begin : lane
    for (genvar m = 0; m < WEIGHT_WORD_BITS / 36; m++) begin : bank
      sram_two_port #(.WIDTH(36), .DEPTH_LOG2(9)) ram (
        .clk,
        .write_enable  (write_enable[l]),
        .write_address (write_address),
        .write_data    (write_data[36*m +: 36]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[l][36*m +: 36])
      );
    end

    sram_two_port #(.WIDTH(54), .DEPTH_LOG2(7)) parameters (
      .clk,
      .write_enable  (parameter_write_enable[l]),
      .write_address (parameter_write_address),
      .write_data    (parameter_write_data),
      .read_enable   (parameter_read_enable),
      .read_address  (parameter_read_address),
      .read_data     (parameter_read_data[l])
    );
  end

endmodule
