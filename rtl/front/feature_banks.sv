module feature_banks
  import npu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // fetch reads, registered here
  input  logic [BANK_COUNT-1:0]        read_a_enable,
  input  logic [BANK_COUNT-1:0][10:0]  read_a_address,
  input  logic [BANK_COUNT-1:0]        read_b_enable,
  input  logic [BANK_COUNT-1:0][10:0]  read_b_address,

  // input DMA writes, registered here; they take port B over the fetch
  input  logic [BANK_COUNT-1:0]        write_enable,
  input  logic [BANK_COUNT-1:0][10:0]  write_address,
  input  logic [BANK_COUNT-1:0][15:0]  write_data,

  output logic [BANK_COUNT-1:0][15:0]  a_data,
  output logic [BANK_COUNT-1:0][15:0]  b_data
);

  logic [BANK_COUNT-1:0]       a_enable, b_enable, b_write;
  logic [BANK_COUNT-1:0][10:0] a_address, b_address;
  logic [BANK_COUNT-1:0][15:0] b_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable     <= '0;
      b_enable     <= '0;
      b_write      <= '0;
      a_address    <= '0;
      b_address    <= '0;
      b_write_data <= '0;
    end else begin
      a_enable  <= read_a_enable;
      a_address <= read_a_address;
      b_enable  <= read_b_enable | write_enable;
      b_write   <= write_enable;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        b_address[bank] <= write_enable[bank] ? write_address[bank] : read_b_address[bank];
      end
      b_write_data <= write_data;
    end
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    sram_dual_port #(.WIDTH(16), .DEPTH_LOG2(11)) ram (
      .clk,
      .a_enable     (a_enable[bank]),
      .a_write      (1'b0),
      .a_address    (a_address[bank]),
      .a_write_data (16'h0000),
      .a_read_data  (a_data[bank]),
      .b_enable     (b_enable[bank]),
      .b_write      (b_write[bank]),
      .b_address    (b_address[bank]),
      .b_write_data (b_write_data[bank]),
      .b_read_data  (b_data[bank])
    );
  end

endmodule
