module tile_buffer
  import npu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      released,
  input  logic                      flush,
  input  logic                      f23,

  // transform side, one channel pair per write
  input  logic                      write_valid,
  input  logic                      write_half,
  input  logic [7:0]                write_pair,
  input  logic                      write_last,
  input  logic [TILE_WORD_BITS-1:0] write_even,
  input  logic [TILE_WORD_BITS-1:0] write_odd,
  output logic [TILE_WORD_BITS-1:0] stored_even,
  output logic [TILE_WORD_BITS-1:0] stored_odd,
  output logic                      tile_written,

  // lane side
  input  logic                      read_enable,
  input  logic                      read_half,
  input  logic [9:0]                read_channel,
  output logic [TILE_WORD_BITS-1:0] read_data
);

  localparam int SLICES = TILE_WORD_BITS / 36;

  // core reset branch of the tile buffer region
  logic rst_buffer_n;

  core_reset_branch reset_branch (.clk, .rst_n, .rst_split_n (rst_buffer_n), .released);

  logic [8:0] write_address, read_address;
  logic       unused_channel;
  assign unused_channel = read_channel[9];
  logic [1:0] read_select;
  logic       read_pending, read_odd;
  logic [SLICES-1:0][35:0] even_data, odd_data;

  // read request as it enters from the lanes
  logic       request_enable, request_half;
  logic [8:0] request_channel;

  always_ff @(posedge clk or negedge rst_buffer_n) begin
    if (!rst_buffer_n) begin
      request_enable  <= 1'b0;
      request_half    <= 1'b0;
      request_channel <= '0;
    end else begin
      request_enable  <= read_enable & ~flush;
      request_half    <= read_half;
      request_channel <= read_channel[8:0];
    end
  end

  assign write_address  = {write_half, write_pair};
  assign read_address   = {request_half, request_channel[8:1]};
  assign read_select[0] = request_enable & ~request_channel[0];
  assign read_select[1] = request_enable &  request_channel[0];

  // F(2,3) copies the 16 values of half 0 into the slots of half 1, slot
  // (r, c) being element 6r + c. In that mode the transform leaves these
  // slots zero, and (3, 4), (3, 5), (4, 4) and (4, 5) too, so those four
  // need no select.
  function automatic int copy_source(input int slot);
    case (slot)
      6 * 3 + 0: return 6 * 0 + 0;
      6 * 3 + 1: return 6 * 0 + 1;
      6 * 0 + 3: return 6 * 0 + 2;
      6 * 0 + 4: return 6 * 0 + 5;
      6 * 1 + 3: return 6 * 1 + 0;
      6 * 1 + 4: return 6 * 1 + 1;
      6 * 3 + 2: return 6 * 1 + 2;
      6 * 3 + 3: return 6 * 1 + 5;
      6 * 4 + 0: return 6 * 2 + 0;
      6 * 4 + 1: return 6 * 2 + 1;
      6 * 2 + 3: return 6 * 2 + 2;
      6 * 2 + 4: return 6 * 2 + 5;
      6 * 5 + 3: return 6 * 5 + 0;
      6 * 5 + 4: return 6 * 5 + 1;
      6 * 4 + 2: return 6 * 5 + 2;
      6 * 4 + 3: return 6 * 5 + 5;
      default:   return -1;
    endcase
  endfunction

  for (genvar slot = 0; slot < 36; slot++) begin : g_copy
    localparam int SOURCE = copy_source(slot);
    if (SOURCE < 0) begin : g_kept
      assign stored_even[16*slot +: 16] = write_even[16*slot +: 16];
      assign stored_odd[16*slot +: 16]  = write_odd[16*slot +: 16];
    end else begin : g_copied
      assign stored_even[16*slot +: 16] = f23 ? write_even[16*SOURCE +: 16] : write_even[16*slot +: 16];
      assign stored_odd[16*slot +: 16]  = f23 ? write_odd[16*SOURCE +: 16] : write_odd[16*slot +: 16];
    end
  end

  // even and odd sub-buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sram_two_port #(.WIDTH(36), .DEPTH_LOG2(9)) even_ram (
      .clk,
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (stored_even[36*slice +: 36]),
      .read_enable   (read_select[0]),
      .read_address  (read_address),
      .read_data     (even_data[slice])
    );
    sram_two_port #(.WIDTH(36), .DEPTH_LOG2(9)) odd_ram (
      .clk,
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (stored_odd[36*slice +: 36]),
      .read_enable   (read_select[1]),
      .read_address  (read_address),
      .read_data     (odd_data[slice])
    );
  end

  // read data and tile_written leave the unit from these flops
  always_ff @(posedge clk or negedge rst_buffer_n) begin
    if (!rst_buffer_n) begin
      read_pending <= 1'b0;
      read_odd     <= 1'b0;
      tile_written <= 1'b0;
    end else begin
      read_pending <= request_enable;
      read_odd     <= request_channel[0];
      tile_written <= write_valid & write_last & ~flush;
    end
  end

  // The lanes load the word only once a read has written it, so it needs no reset.
  always_ff @(posedge clk)
    if (read_pending) read_data <= read_odd ? odd_data : even_data;

endmodule
