module weight_buffer
  import npu_pkg::*;
(
  input  logic                                    clk,
  input  logic [LANE_COUNT-1:0]                   rst_n,
  input  logic                                    layer_abort,

  // weight words
  input  logic [LANE_COUNT-1:0]                   write_enable,
  input  logic [8:0]                              write_address,
  input  logic [WEIGHT_WORD_BITS-1:0]             write_data,
  input  logic [LANE_COUNT-1:0]                   read_enable,
  input  logic [LANE_COUNT-1:0][8:0]              read_address,
  output logic [LANE_COUNT-1:0][WEIGHT_WORD_BITS-1:0] read_data,

  // requantization parameters
  input  logic [LANE_COUNT-1:0]                   parameter_write_enable,
  input  logic [6:0]                              parameter_write_address,
  input  logic [53:0]                             parameter_write_data,
  input  logic [LANE_COUNT-1:0]                   parameter_read_enable,
  input  logic [LANE_COUNT-1:0][6:0]              parameter_read_address,
  output logic [LANE_COUNT-1:0][53:0]             parameter_read_data
);

  for (genvar l = 0; l < LANE_COUNT; l++) begin : lane
    // each lane's read ports enter through registers of their own
    logic       bank_read_enable, store_read_enable;
    logic [8:0] bank_read_address;
    logic [6:0] store_read_address;

    weight_read_port read_port (
      .clk, .rst_n (rst_n[l]), .layer_abort,
      .read_enable                    (read_enable[l]),
      .read_address                   (read_address[l]),
      .parameter_read_enable          (parameter_read_enable[l]),
      .parameter_read_address         (parameter_read_address[l]),
      .read_enable_entered            (bank_read_enable),
      .read_address_entered           (bank_read_address),
      .parameter_read_enable_entered  (store_read_enable),
      .parameter_read_address_entered (store_read_address)
    );

    for (genvar m = 0; m < WEIGHT_WORD_BITS / 36; m++) begin : bank
      sram_two_port #(.WIDTH(36), .DEPTH_LOG2(9)) ram (
        .clk,
        .write_enable  (write_enable[l]),
        .write_address (write_address),
        .write_data    (write_data[36*m +: 36]),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address),
        .read_data     (read_data[l][36*m +: 36])
      );
    end

    sram_two_port #(.WIDTH(54), .DEPTH_LOG2(7)) parameters (
      .clk,
      .write_enable  (parameter_write_enable[l]),
      .write_address (parameter_write_address),
      .write_data    (parameter_write_data),
      .read_enable   (store_read_enable),
      .read_address  (store_read_address),
      .read_data     (parameter_read_data[l])
    );
  end

endmodule
