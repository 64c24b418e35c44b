module tile_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  input  logic [9:0] tiles_x,
  input  logic [9:0] tiles_y,
  input  logic [9:0] block_tiles,
  output logic [9:0] tile_x,
  output logic [9:0] tile_y,
  output logic       last_column,
  output logic       last_row,
  output logic       last_block
);

  logic [9:0]  block_start, block_end, block_step;
  logic [10:0] next_end;

  // a block width of zero means one block
  assign block_step = (block_tiles == '0 || block_tiles > tiles_x) ? tiles_x : block_tiles;
  assign next_end   = 11'(block_end) + 11'(block_step);

  assign last_column = (tile_x + 10'd1 == block_end);
  assign last_row    = (tile_y + 10'd1 == tiles_y);
  assign last_block  = (block_end == tiles_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_x      <= '0;
      tile_y      <= '0;
      block_start <= '0;
      block_end   <= '0;
    end else if (restart || (advance && last_column && last_row && last_block)) begin
      tile_x      <= '0;
      tile_y      <= '0;
      block_start <= '0;
      block_end   <= block_step;
    end else if (advance) begin
      if (!last_column) begin
        tile_x <= tile_x + 10'd1;
      end else if (!last_row) begin
        tile_x <= block_start;
        tile_y <= tile_y + 10'd1;
      end else begin
        tile_x      <= block_end;
        tile_y      <= '0;
        block_start <= block_end;
        block_end   <= (next_end >= 11'(tiles_x)) ? tiles_x : next_end[9:0];
      end
    end
  end

endmodule
