module memory_system
  import npu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_sdram,
  input  logic                    rst_sdram_n,

  // channels 0 input, 1 weight, 2 output, 3 host
  input  logic [3:0]              request_valid,
  output logic [3:0]              request_ready,
  input  bridge_request_t [3:0]   request,
  input  logic [3:0]              write_valid,
  output logic [3:0]              write_ready,
  input  logic [3:0][63:0]        write_data,
  input  logic [3:0][7:0]         write_mask,
  output logic [3:0]              read_valid,
  output logic [63:0]             read_data,
  output logic                    read_last,
  output logic [3:0]              done_valid,
  output logic                    done_error,

  // limiter, bytes per core cycle in 4.4 fixed point, zero disables
  input  logic [7:0]              limiter_rate,
  output logic                    stall_limiter,
  output logic                    grant_valid,
  output logic [1:0]              grant_channel,

  // core soft reset handshake, core domain
  input  logic                    drain_request,
  output logic                    drained,

  // sdram soft reset handshake, sdram domain
  input  logic                    sdram_reset_request,
  output logic                    sdram_quiet,
  output logic                    sdram_ready,

  // sdram pins, registered in the controller
  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [1:0]              sdram_ba,
  output logic [12:0]             sdram_a,
  output logic [3:0]              sdram_dqm,
  output logic [31:0]             sdram_dq_out,
  output logic [31:0]             sdram_dq_oe,
  input  logic [31:0]             sdram_dq_in
);
endmodule
