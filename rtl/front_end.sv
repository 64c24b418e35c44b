module front_end
  import npu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // core reset tree, the entering registers' branch and the release flag
  output logic                    rst_entry_n,
  output logic                    reset_released,

  // layer control
  input  logic                    layer_start,
  input  logic                    layer_abort,
  input  layer_config_t           config_in,
  output logic                    front_idle,
  output logic                    memory_error,

  // bridge channel 0, read only
  output logic                    request_valid,
  input  logic                    request_ready,
  output bridge_request_t         request,
  input  logic                    read_valid,
  input  logic [63:0]             read_data,
  input  logic                    read_last,
  input  logic                    done_valid,
  input  logic                    done_error,
  input  logic                    link_clear,

  // tile buffer read port, data three cycles after enable
  input  logic                    tile_read_enable,
  input  logic                    tile_read_half,
  input  logic [9:0]              tile_read_channel,
  output logic [TILE_WORD_BITS-1:0] tile_read_data,
  output logic                    tile_written,
  input  logic                    tile_consumed,

  // counter events
  output logic [1:0]              transform_busy,
  output logic                    stall_bank,
  output logic                    stall_row,

  // taps
  output logic                    tap_u_valid,
  output logic [9:0]              tap_u_channel,
  output logic [TILE_WORD_BITS-1:0] tap_u_even,
  output logic [TILE_WORD_BITS-1:0] tap_u_odd
);

  // core reset branch: input DMA, fetch, banks, and the rest with the transforms
  logic rst_dma_n, rst_fetch_n, rst_banks_n, rst_local_n;
  logic front_released, buffer_released;

  core_reset_branch #(.SPLIT(4)) reset_branch (
    .clk, .rst_n,
    .rst_split_n ({rst_local_n, rst_banks_n, rst_fetch_n, rst_dma_n}),
    .released    (front_released)
  );

  assign rst_entry_n    = rst_local_n;
  assign reset_released = front_released && buffer_released;

  logic                        dma_idle_next, fetch_idle_next;
  logic [31:0]                 rows_loaded_next, rows_released;
  logic [BANK_COUNT-1:0]       write_enable, read_a_enable, read_b_enable;
  logic [BANK_COUNT-1:0][10:0] write_address, read_a_address, read_b_address;
  logic [BANK_COUNT-1:0][15:0] write_data, a_data, b_data;

  // bursts end on the beat count, so the last flag is not needed
  logic unused_read_last;
  assign unused_read_last = read_last;

  // bridge returns, registered where they enter
  logic        entered_read_valid, entered_done_valid, entered_done_error;
  logic [63:0] entered_read_data;

  always_ff @(posedge clk or negedge rst_dma_n)
    if (!rst_dma_n) begin
      entered_read_valid <= 1'b0;
      entered_done_valid <= 1'b0;
      entered_done_error <= 1'b0;
    end else begin
      entered_read_valid <= read_valid;
      entered_done_valid <= done_valid;
      entered_done_error <= done_error;
    end

  always_ff @(posedge clk) entered_read_data <= read_data;

  input_dma dma (
    .clk, .rst_n (rst_dma_n), .layer_start, .layer_abort, .config_in,
    .dma_idle_next, .memory_error,
    .request_valid, .request_ready, .request,
    .read_valid (entered_read_valid), .read_data (entered_read_data),
    .done_valid (entered_done_valid), .done_error (entered_done_error), .link_clear,
    .rows_released, .rows_loaded_next,
    .write_enable, .write_address, .write_data
  );

  feature_banks banks (
    .clk, .rst_n (rst_banks_n),
    .read_a_enable, .read_a_address, .read_b_enable, .read_b_address,
    .write_enable, .write_address, .write_data,
    .a_data, .b_data
  );

  logic         window_valid, window_odd_real, window_half, window_last;
  logic [287:0] window_even, window_odd;
  logic [7:0]   window_pair;

  // lanes' consumed pulse as it enters
  logic consumed;
  always_ff @(posedge clk or negedge rst_fetch_n) begin
    if (!rst_fetch_n) consumed <= 1'b0;
    else consumed <= tile_consumed & ~layer_abort;
  end

  tile_fetch fetch (
    .clk, .rst_n (rst_fetch_n), .layer_start, .layer_abort, .config_in, .fetch_idle_next,
    .rows_loaded_next, .rows_released,
    .write_claim (write_enable),
    .read_a_enable, .read_a_address, .read_b_enable, .read_b_address, .a_data, .b_data,
    .tile_consumed (consumed),
    .window_valid, .window_even, .window_odd, .window_odd_real,
    .window_pair, .window_half, .window_last,
    .stall_bank, .stall_row
  );

  // two transforms, even and odd channel of the pair
  logic                      even_valid, odd_valid;
  logic [TILE_WORD_BITS-1:0] even_tile, odd_tile;

  input_transform even_transform (
    .clk, .rst_n (rst_local_n), .in_valid (window_valid), .tile_in (window_even),
    .out_valid (even_valid), .tile_out (even_tile)
  );

  input_transform odd_transform (
    .clk, .rst_n (rst_local_n), .in_valid (window_valid), .tile_in (window_odd),
    .out_valid (odd_valid), .tile_out (odd_tile)
  );

  // pair tags alongside the transforms
  logic [1:0]       tag_valid;
  logic [1:0][7:0]  tag_pair;
  logic [1:0]       tag_half, tag_last;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      tag_valid <= '0;
      tag_pair  <= '0;
      tag_half  <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= layer_abort ? 2'b00 : {tag_valid[0], window_valid};
      tag_pair  <= {tag_pair[0], window_pair};
      tag_half  <= {tag_half[0], window_half};
      tag_last  <= {tag_last[0], window_last};
    end
  end

  logic unused_odd_valid;
  assign unused_odd_valid = odd_valid ^ even_valid;

  logic [TILE_WORD_BITS-1:0] stored_even, stored_odd;

  tile_buffer buffer (
    .clk, .rst_n, .released (buffer_released), .flush (layer_abort), .f23 (config_in.desc.f23),
    .write_valid (tag_valid[1]), .write_half (tag_half[1]), .write_pair (tag_pair[1]),
    .write_last (tag_last[1]), .write_even (even_tile), .write_odd (odd_tile),
    .stored_even, .stored_odd, .tile_written,
    .read_enable (tile_read_enable), .read_half (tile_read_half),
    .read_channel (tile_read_channel), .read_data (tile_read_data)
  );

  assign tap_u_valid   = tag_valid[1];
  assign tap_u_channel = {1'b0, tag_pair[1], 1'b0};
  assign tap_u_even    = stored_even;
  assign tap_u_odd     = stored_odd;

  // The idle flag and the transform events leave from flops. The flag is
  // loaded with the idle state of the next cycle, so it is high in exactly the
  // cycles in which the front end is empty. The events trail their cycle by one.
  logic tags_idle_next;
  assign tags_idle_next = layer_abort || (!tag_valid[0] && !window_valid);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      front_idle     <= 1'b1;
      transform_busy <= '0;
    end else begin
      front_idle     <= dma_idle_next && fetch_idle_next && tags_idle_next;
      transform_busy <= {window_valid & window_odd_real, window_valid};
    end
  end

endmodule
