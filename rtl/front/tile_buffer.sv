module tile_buffer
  import npu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  // transform side, one channel pair per write
  input  logic                      write_valid,
  input  logic                      write_half,
  input  logic [7:0]                write_pair,
  input  logic                      write_last,
  input  logic [TILE_WORD_BITS-1:0] write_even,
  input  logic [TILE_WORD_BITS-1:0] write_odd,
  output logic                      tile_written,

  // lane side
  input  logic                      read_enable,
  input  logic                      read_half,
  input  logic [9:0]                read_channel,
  output logic [TILE_WORD_BITS-1:0] read_data
);

  localparam int SLICES = TILE_WORD_BITS / 36;

  logic [8:0] write_address, read_address;
  logic       unused_channel;
  assign unused_channel = read_channel[9];
  logic [1:0] read_select;
  logic       read_pending, read_odd;
  logic [SLICES-1:0][35:0] even_data, odd_data;

  assign write_address  = {write_half, write_pair};
  assign read_address   = {read_half, read_channel[8:1]};
  assign read_select[0] = read_enable & ~read_channel[0];
  assign read_select[1] = read_enable &  read_channel[0];

  // even and odd sub-buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sram_two_port #(.WIDTH(36), .DEPTH_LOG2(9)) even_ram (
      .clk,
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_even[36*slice +: 36]),
      .read_enable   (read_select[0]),
      .read_address  (read_address),
      .read_data     (even_data[slice])
    );
    sram_two_port #(.WIDTH(36), .DEPTH_LOG2(9)) odd_ram (
      .clk,
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_odd[36*slice +: 36]),
      .read_enable   (read_select[1]),
      .read_address  (read_address),
      .read_data     (odd_data[slice])
    );
  end

  // output register, data two cycles after the enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_odd     <= 1'b0;
      read_data    <= '0;
      tile_written <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_odd     <= read_channel[0];
      if (read_pending) read_data <= read_odd ? odd_data : even_data;
      tile_written <= write_valid & write_last & ~flush;
    end
  end

endmodule
