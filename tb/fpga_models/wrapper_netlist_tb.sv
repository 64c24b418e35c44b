`timescale 1ns / 1ps

module wrapper_netlist_top (
  input  logic        clk,
  input  logic        clk_other,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [10:0] write_address,
  input  logic [10:0] read_address,
  input  logic [10:0] a_address,
  input  logic [10:0] b_address,
  input  logic [35:0] write_data,
  output logic [35:0] two_read_data,
  output logic [35:0] small_read_data,
  output logic [35:0] large_read_data,
  output logic [15:0] a_read_data,
  output logic [15:0] b_read_data
);

  sram_two_port #(.WIDTH (36), .DEPTH_LOG2 (9)) two (
    .clk, .write_enable, .write_address (write_address[8:0]), .write_data,
    .read_enable, .read_address (read_address[8:0]), .read_data (two_read_data)
  );

  sram_dual_port #(.WIDTH (16), .DEPTH_LOG2 (11)) dual (
    .clk,
    .a_enable, .a_write, .a_address, .a_write_data (write_data[15:0]), .a_read_data,
    .b_enable, .b_write, .b_address, .b_write_data (write_data[31:16]), .b_read_data
  );

  sram_dual_clock #(.WIDTH (36), .DEPTH_LOG2 (4)) small_ram (
    .write_clk (clk_other), .write_enable, .write_address (write_address[3:0]), .write_data,
    .read_clk (clk), .read_enable, .read_address (read_address[3:0]), .read_data (small_read_data)
  );

  sram_dual_clock #(.WIDTH (36), .DEPTH_LOG2 (9)) large_ram (
    .write_clk (clk_other), .write_enable, .write_address (write_address[8:0]), .write_data,
    .read_clk (clk), .read_enable, .read_address (read_address[8:0]), .read_data (large_read_data)
  );

endmodule

module wrapper_netlist_tb;

  logic clk = 1'b0, clk_other = 1'b0;
  always #10 clk = ~clk;
  always #7 clk_other = ~clk_other;

  logic        write_enable, read_enable, a_enable, a_write, b_enable, b_write;
  logic [10:0] write_address, read_address, a_address, b_address;
  logic [35:0] write_data, two_read_data, small_read_data, large_read_data;
  logic [15:0] a_read_data, b_read_data;

  // the synthesized copy of the harness is renamed to run beside this file
`ifdef NETLIST
  wrapper_netlist_gates dut (.*);
`else
  wrapper_netlist_top dut (.*);
`endif

  // addresses stay in a small window so reads meet earlier writes
  integer seed = 7;
  initial begin
    {write_enable, read_enable, a_enable, a_write, b_enable, b_write} = '0;
    {write_address, read_address, a_address, b_address} = '0;
    write_data = '0;
    repeat (3000) begin
      @(negedge clk);
      {write_enable, read_enable, a_enable, a_write, b_enable, b_write} = $random(seed);
      write_address = $random(seed) & 11'h1f;
      read_address  = $random(seed) & 11'h1f;
      a_address     = $random(seed) & 11'h1f;
      b_address     = $random(seed) & 11'h1f;
      write_data    = {$random(seed), $random(seed)};
      if (write_address[3:0] == read_address[3:0])
        read_address = read_address ^ 11'h1;
      if (a_address == b_address)
        b_address = b_address ^ 11'h1;
      #1 $display("%h %h %h %h %h", two_read_data, large_read_data, small_read_data,
                  a_read_data, b_read_data);
    end
    $finish;
  end

endmodule
