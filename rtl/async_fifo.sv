module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_in_reset,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  // gray pointers one lap apart differ in their top two bits
  localparam logic [POINTER_BITS-1:0] FULL_DIFFERENCE = POINTER_BITS'(3) << (POINTER_BITS - 2);

  // register storage up to four entries, block ram above
  localparam bit USE_REGISTERS = DEPTH_LOG2 <= 2;

  // Each side is reset at once by its own domain's reset and by the other
  // side's reset through a two-stage synchronizer in its own clock, so the
  // other domain's reset reaches this side, and every flop that samples it,
  // only at a clock edge of this side. A side leaves reset two of its edges
  // after both resets are released.
  logic write_local_n;
  logic read_local_n;

  control_bit_synchronizer write_reset (
    .clk (write_clk), .rst_n (write_rst_n), .in (read_rst_n), .out (write_local_n)
  );

  control_bit_synchronizer read_reset (
    .clk (read_clk), .rst_n (read_rst_n), .in (write_rst_n), .out (read_local_n)
  );

  // pointers
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_meta;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic full;
  logic push;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_meta;
  logic [POINTER_BITS-1:0] write_gray_middle;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic empty;
  logic advance;

  // write side
  // A read pointer zeroed by a read side reset can only hold this side or let
  // it push into a FIFO that its own reset empties a cycle later, so two
  // stages are enough here.
  assign full = (write_gray ^ read_gray_synced) == FULL_DIFFERENCE;
  assign write_ready = write_local_n & ~full;
  assign write_in_reset = ~write_local_n;
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge write_clk or negedge write_local_n)
    if (!write_local_n) begin
      write_binary     <= '0;
      write_gray       <= '0;
      read_gray_meta   <= '0;
      read_gray_synced <= '0;
    end else begin
      read_gray_meta   <= read_gray;
      read_gray_synced <= read_gray_meta;
      if (push) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end

  // read side
  // The write pointer crosses through three stages, one more than the reset.
  // A write side reset zeroes the pointer at once, and with a metastable first
  // stage the read side can take three of its edges to enter reset, so the
  // zeroed pointer, which would hand out stale entries, must not be compared
  // before the third edge.
  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge read_clk or negedge read_local_n)
    if (!read_local_n) begin
      read_binary       <= '0;
      read_gray         <= '0;
      write_gray_meta   <= '0;
      write_gray_middle <= '0;
      write_gray_synced <= '0;
    end else begin
      write_gray_meta   <= write_gray;
      write_gray_middle <= write_gray_meta;
      write_gray_synced <= write_gray_middle;
      if (advance) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end

  if (USE_REGISTERS) begin : g_registers
    logic [WIDTH-1:0] entries [2**DEPTH_LOG2];

    always_ff @(posedge write_clk)
      if (push) entries[write_binary[DEPTH_LOG2-1:0]] <= write_data;

    // an entry is read only after its pointer has crossed, so it is stable
    assign read_data  = entries[read_binary[DEPTH_LOG2-1:0]];
    assign read_valid = read_local_n & ~empty;
    assign advance    = read_valid & read_ready;
  end else begin : g_block_ram
    logic [WIDTH-1:0] ram_data;
    logic [WIDTH-1:0] head_data;
    logic [WIDTH-1:0] spare_data;
    logic             ram_valid;
    logic             head_valid;
    logic             spare_valid;
    logic             fetch;
    logic             move;
    logic             pop;

    // The ram output feeds a two-word register buffer. A fetch is decided on
    // registered state alone, so the pop never reaches the ram enable, and the
    // buffer still lets one word out per cycle. Words held past the ram are
    // already free on the write side.
    assign pop        = head_valid & read_ready;
    assign move       = ram_valid & (~spare_valid | pop);
    assign fetch      = ~empty & (~ram_valid | ~spare_valid);
    assign advance    = fetch;
    assign read_valid = head_valid;
    assign read_data  = head_data;

    always_ff @(posedge read_clk or negedge read_local_n)
      if (!read_local_n) begin
        ram_valid   <= 1'b0;
        head_valid  <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        ram_valid <= fetch | (ram_valid & ~move);
        if (pop) begin
          if (!spare_valid && !move) head_valid <= 1'b0;
          if (spare_valid && !move) spare_valid <= 1'b0;
        end else if (move) begin
          if (head_valid) spare_valid <= 1'b1;
          else head_valid <= 1'b1;
        end
      end

    always_ff @(posedge read_clk)
      if (pop) begin
        if (spare_valid) head_data <= spare_data;
        else if (move) head_data <= ram_data;
        if (spare_valid && move) spare_data <= ram_data;
      end else if (move) begin
        if (head_valid) spare_data <= ram_data;
        else head_data <= ram_data;
      end

    sram_dual_clock #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) ram (
      .write_clk     (write_clk),
      .write_enable  (push),
      .write_address (write_binary[DEPTH_LOG2-1:0]),
      .write_data    (write_data),
      .read_clk      (read_clk),
      .read_enable   (fetch),
      .read_address  (read_binary[DEPTH_LOG2-1:0]),
      .read_data     (ram_data)
    );
  end

endmodule
