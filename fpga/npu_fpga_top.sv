module npu_fpga_top (
  input  logic        oscillator_clk,
  input  logic        board_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // clocks
  logic clk_sdram, clk_core, clk_register_source, clk_sdram_forward, pll_locked;

  // 25 MHz in, 600 MHz VCO, CLKOP fed back. CLKOP, CLKOS and CLKOS2 have the
  // same coarse phase, so the rising edges of those three clocks line up.
  // CLKOS3 drives only the forwarded SDRAM clock. It lags CLKOP by one VCO
  // period and five eighths (2.708 ns), so that read data is valid across
  // the rising edge that captures it, as the SDRAM timing budget derives.
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  (* FREQUENCY_PIN_CLKOS2 = "25" *)
  (* FREQUENCY_PIN_CLKOS3 = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (12),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (24),
    .CLKOS2_CPHASE    (2),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (6),
    .CLKOS3_CPHASE    (3),
    .CLKOS3_FPHASE    (5)
  ) pll (
    .CLKI         (oscillator_clk),
    .CLKFB        (clk_sdram),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sdram),
    .CLKOS        (clk_core),
    .CLKOS2       (clk_register_source),
    .CLKOS3       (clk_sdram_forward),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // usb clocks
  // A second PLL locks to the FIFO chip's CLKOUT. CLKOP returns to CLKFB
  // through its own buffer on the primary clock network, so the PLL takes out
  // the network delay that its other outputs also see. CLKOS, the usb clock,
  // lags CLKOP by one and a quarter VCO periods (2.083 ns) and launches every
  // output, the latest phase that leaves the chip's setup its margin. CLKOS2,
  // the capture clock, lags CLKOP by seven and one eighth VCO periods
  // (11.875 ns) and samples RXF#, TXE# and D, early in their window by as
  // much as the routed path of D allows. Board interface timing derives both.
  logic clk_usb, clk_usb_capture, usb_feedback_source, clk_usb_feedback, usb_pll_locked;

  // The lower right PLL is the one whose reference input has a dedicated
  // path from H25. nextpnr would otherwise take the upper right one as the
  // nearer and reach it through the fabric.
  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "60" *)
  (* FREQUENCY_PIN_CLKOP = "60" *)
  (* FREQUENCY_PIN_CLKOS = "60" *)
  (* FREQUENCY_PIN_CLKOS2 = "60" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (10),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (10),
    .CLKOS_CPHASE     (5),
    .CLKOS_FPHASE     (2),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (11),
    .CLKOS2_FPHASE    (1),
    .CLKOS3_ENABLE    ("DISABLED")
  ) usb_pll (
    .CLKI         (usb_clkout),
    .CLKFB        (clk_usb_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (usb_feedback_source),
    .CLKOS        (clk_usb),
    .CLKOS2       (clk_usb_capture),
    .CLKOS3       (),
    .LOCK         (usb_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // nextpnr keeps a feedback input off the clock network that it builds, so
  // the buffer is instantiated here
  DCCA usb_feedback_buffer (
    .CLKI (usb_feedback_source),
    .CE   (1'b1),
    .CLKO (clk_usb_feedback)
  );

  // power-on reset
  // The release is taken through a 25 MHz flop and then a core flop, so it
  // ends in a core cycle that is followed by a register clock edge. The two
  // stage synchronizer in reset_control keeps that parity for the divider,
  // and the silicon divider then starts in step with the PLL's 25 MHz clock.
  logic power_good_n, release_register, rst_por_n;

  assign power_good_n = board_reset_n & pll_locked;

  always_ff @(posedge clk_register_source or negedge power_good_n)
    if (!power_good_n)
      release_register <= 1'b0;
    else
      release_register <= 1'b1;

  always_ff @(posedge clk_core or negedge power_good_n)
    if (!power_good_n)
      rst_por_n <= 1'b0;
    else
      rst_por_n <= release_register;

  // sdram clock, from the late PLL output, inverted in the output DDR cell
  ODDRX1F sdram_clock_out (
    .SCLK (clk_sdram_forward),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );

  // sdram data
  // Read data is captured on the rising edge and enters the controller on the
  // next one. The capture flop has no reset because an I/O cell has one
  // set/reset input for all of its flops, so the controller's data and
  // release flops on these pins must have none either.
  logic [31:0] sdram_dq_out, sdram_dq_oe;
  (* syn_useioff *) logic [31:0] sdram_dq_in;

  always_ff @(posedge clk_sdram)
    sdram_dq_in <= sdram_dq;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_buffer
    assign sdram_dq[bit_index] = sdram_dq_oe[bit_index] ? sdram_dq_out[bit_index] : 1'bz;
  end

  // usb data
  logic [7:0] usb_data_out, usb_data_oe;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : usb_data_buffer
    assign usb_data[bit_index] = usb_data_oe[bit_index] ? usb_data_out[bit_index] : 1'bz;
  end

  npu_subsystem subsystem (
    .clk_core,
    .clk_sdram,
    .clk_register_source,
    .clk_usb,
    .clk_usb_capture,
    .rst_por_n,
    .usb_clock_ready (usb_pll_locked),
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .usb_data_in (usb_data),
    .usb_data_out, .usb_data_oe,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

endmodule
