module reset_control (
  input  logic clk_core,
  input  logic clk_register,
  input  logic clk_sdram,
  input  logic clk_usb,
  input  logic rst_por_n,

  // soft reset requests, register domain, held until seen
  input  logic core_reset_request,
  input  logic sdram_reset_request,

  // core soft reset handshake with the bridge, core domain
  output logic drain_request,
  input  logic drained,

  // sdram soft reset handshake with the controller, sdram domain
  output logic sdram_quiesce,
  input  logic sdram_quiet,

  output logic rst_divider_n,
  output logic rst_core_n,
  output logic rst_register_n,
  output logic rst_sdram_n,
  output logic rst_usb_n,
  output logic core_in_reset,
  output logic sdram_in_reset
);
endmodule
