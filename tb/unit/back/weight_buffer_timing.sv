module weight_buffer_timing
  import npu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        layer_abort,
  input  logic [LANE_COUNT-1:0]                       lane_enable,
  input  logic [LANE_COUNT-1:0]                       write_enable,
  input  logic [8:0]                                  write_address,
  input  logic [WEIGHT_WORD_BITS-1:0]                 write_data,
  input  logic [LANE_COUNT-1:0]                       read_enable,
  input  logic [LANE_COUNT-1:0][8:0]                  read_address,
  input  logic [LANE_COUNT-1:0]                       parameter_write_enable,
  input  logic [6:0]                                  parameter_write_address,
  input  logic [53:0]                                 parameter_write_data,
  input  logic [LANE_COUNT-1:0]                       parameter_read_enable,
  input  logic [LANE_COUNT-1:0][6:0]                  parameter_read_address,
  input  logic                                        parameter_take,
  output logic [LANE_COUNT-1:0][WEIGHT_WORD_BITS-1:0] weight_word,
  output logic [LANE_COUNT-1:0][53:0]                 parameters
);

  // The buffer's RAM outputs leave it unregistered, so alone it times only
  // half a path. Here its inputs come from flops, as from the lane control
  // and the weight DMA, and its words go to each lane's weight word register,
  // loaded under the lane's row enables as in the lane.
  logic                                        abort_left, take_left;
  logic [LANE_COUNT-1:0]                       enable_left, write_enable_left, read_enable_left;
  logic [LANE_COUNT-1:0]                       parameter_write_enable_left, parameter_read_enable_left;
  logic [8:0]                                  write_address_left;
  logic [WEIGHT_WORD_BITS-1:0]                 write_data_left;
  logic [LANE_COUNT-1:0][8:0]                  read_address_left;
  logic [6:0]                                  parameter_write_address_left;
  logic [53:0]                                 parameter_write_data_left;
  logic [LANE_COUNT-1:0][6:0]                  parameter_read_address_left;
  logic [LANE_COUNT-1:0][WEIGHT_WORD_BITS-1:0] read_data;
  logic [LANE_COUNT-1:0][53:0]                 parameter_read_data;

  // leaving registers
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_left                   <= 1'b0;
      take_left                    <= 1'b0;
      enable_left                  <= '0;
      write_enable_left            <= '0;
      read_enable_left             <= '0;
      parameter_write_enable_left  <= '0;
      parameter_read_enable_left   <= '0;
    end else begin
      abort_left                   <= layer_abort;
      take_left                    <= parameter_take;
      enable_left                  <= lane_enable;
      write_enable_left            <= write_enable;
      read_enable_left             <= read_enable;
      parameter_write_enable_left  <= parameter_write_enable;
      parameter_read_enable_left   <= parameter_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address_left           <= write_address;
    write_data_left              <= write_data;
    read_address_left            <= read_address;
    parameter_write_address_left <= parameter_write_address;
    parameter_write_data_left    <= parameter_write_data;
    parameter_read_address_left  <= parameter_read_address;
  end

  weight_buffer buffer (
    .clk, .rst_n ({LANE_COUNT{rst_n}}),
    .layer_abort             (abort_left),
    .write_enable            (write_enable_left),
    .write_address           (write_address_left),
    .write_data              (write_data_left),
    .read_enable             (read_enable_left),
    .read_address            (read_address_left),
    .read_data,
    .parameter_write_enable  (parameter_write_enable_left),
    .parameter_write_address (parameter_write_address_left),
    .parameter_write_data    (parameter_write_data_left),
    .parameter_read_enable   (parameter_read_enable_left),
    .parameter_read_address  (parameter_read_address_left),
    .parameter_read_data
  );

  // weight word registers of each lane, one enable per element row
  for (genvar l = 0; l < LANE_COUNT; l++) begin : lane
    logic [5:0] row_enable;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) row_enable <= '0;
      else if (abort_left) row_enable <= '0;
      else row_enable <= {6{enable_left[l]}};
    end

    for (genvar i = 0; i < 6; i++) begin : row
      always_ff @(posedge clk) begin
        if (row_enable[i]) weight_word[l][6*18*i +: 6*18] <= read_data[l][6*18*i +: 6*18];
      end
    end

    // parameters as the lane control holds them
    always_ff @(posedge clk) begin
      if (take_left) parameters[l] <= parameter_read_data[l];
    end
  end

endmodule
