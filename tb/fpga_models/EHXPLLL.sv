`timescale 1ns / 1ps

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Edges are placed on a grid of sixteenths of a VCO period, anchored on the
  // last divided reference edge, so the feedback output rises with CLKI and
  // the other outputs keep their coarse and fine phase offsets to it.
  localparam int STEPS = 16;
  localparam int START_EDGES = 4;

  // Lock comes once the divided reference has been steady for 1.28 us and
  // at least 32 periods, far sooner than in a real PLL, so that a cable pull
  // and its relock fit in a short case.
  localparam int  LOCK_EDGES = 32;
  localparam real LOCK_TIME = 1280.0;

  localparam int FEEDBACK =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam int FEEDBACK_DIV =
    FEEDBACK == 1 ? CLKOS_DIV : FEEDBACK == 2 ? CLKOS2_DIV : FEEDBACK == 3 ? CLKOS3_DIV : CLKOP_DIV;
  localparam int VCO_PER_REFERENCE = CLKFB_DIV * FEEDBACK_DIV;

  function automatic int divider(int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic longint phase_steps(int index);
    case (index)
      0:       return CLKOP_CPHASE * STEPS + CLKOP_FPHASE * STEPS / 8;
      1:       return CLKOS_CPHASE * STEPS + CLKOS_FPHASE * STEPS / 8;
      2:       return CLKOS2_CPHASE * STEPS + CLKOS2_FPHASE * STEPS / 8;
      default: return CLKOS3_CPHASE * STEPS + CLKOS3_FPHASE * STEPS / 8;
    endcase
  endfunction

  function automatic logic enabled(int index);
    case (index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  logic [3:0] clocks;
  assign CLKOP    = clocks[0];
  assign CLKOS    = clocks[1];
  assign CLKOS2   = clocks[2];
  assign CLKOS3   = clocks[3];
  assign REFCLK   = CLKI;
  assign CLKINTFB = clocks[FEEDBACK];
  assign INTLOCK  = LOCK;

  logic in_reset;
  assign in_reset = PLLRST_ENA == "ENABLED" && RST === 1'b1;

  // divided reference, period check and lock
  realtime anchor, reference_period;
  int      divide_count, stable_edges;
  logic    running;

  initial begin
    anchor = 0.0;
    reference_period = 0.0;
    divide_count = 0;
    stable_edges = 0;
    running = 1'b0;
    LOCK = 1'b0;
    if (VCO_PER_REFERENCE < 1)
      $fatal(1, "%m: feedback divider product must be positive");
  end

  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      divide_count = 0;
      stable_edges = 0;
      running = 1'b0;
      LOCK = 1'b0;
      anchor = 0.0;
    end else if (divide_count == 0) begin
      realtime period;
      period = $realtime - anchor;
      if (anchor > 0.0 && reference_period > 0.0 &&
          period > 0.999 * reference_period && period < 1.001 * reference_period)
        stable_edges = stable_edges + 1;
      else begin
        stable_edges = 0;
        running = 1'b0;
        LOCK = 1'b0;
      end
      if (anchor > 0.0)
        reference_period = period;
      anchor = $realtime;
      if (stable_edges >= START_EDGES)
        running = 1'b1;
      if (stable_edges == START_EDGES)
        check_ranges();
      if (stable_edges >= LOCK_EDGES && stable_edges >= $ceil(LOCK_TIME / reference_period - 0.001))
        LOCK = 1'b1;
    end
    if (!in_reset)
      divide_count = (divide_count + 1) % CLKI_DIV;
  end

  // data sheet ranges, in MHz
  task automatic check_ranges();
    real pfd, vco;
    pfd = 1000.0 / reference_period;
    vco = pfd * VCO_PER_REFERENCE;
    if (pfd < 3.125 || pfd > 400.0)
      $fatal(1, "%m: phase detector at %0.3f MHz, outside 3.125 to 400 MHz", pfd);
    if (vco < 400.0 || vco > 800.0)
      $fatal(1, "%m: VCO at %0.3f MHz, outside 400 to 800 MHz", vco);
    for (int index = 0; index < 4; index++)
      if (enabled(index) && vco / divider(index) > 400.0)
        $fatal(1, "%m: output %0d at %0.3f MHz, above 400 MHz", index, vco / divider(index));
  endtask

  // a reference that stops for two periods drops the lock
  /* verilator lint_off ZERODLY */
  initial forever begin
    #((reference_period > 0.0 ? reference_period : 40.0));
    if (running && $realtime - anchor > 2.0 * reference_period) begin
      running = 1'b0;
      LOCK = 1'b0;
      stable_edges = 0;
    end
  end
  /* verilator lint_on ZERODLY */

  // output edges
  function automatic logic level(int index, longint step);
    longint span, position;
    span = longint'(divider(index)) * STEPS;
    position = (step - (phase_steps(index) - phase_steps(FEEDBACK))) % span;
    if (position < 0)
      position += span;
    return enabled(index) && position < span / 2;
  endfunction

  function automatic longint next_change(int index, longint step);
    longint span, half, position;
    span = longint'(divider(index)) * STEPS;
    half = span / 2;
    position = (step - (phase_steps(index) - phase_steps(FEEDBACK))) % span;
    if (position < 0)
      position += span;
    return step + (position < half ? half - position : span - position);
  endfunction

  // Without a steady reference the VCO sits at the bottom of its range and
  // the outputs keep running from it, unlocked. When the reference goes,
  // the outputs carry on from their phase at that moment. When it has been
  // steady for a few periods, they jump to its phase and frequency.
  localparam real IDLE_VCO = 400.0;

  initial begin
    realtime step_time, target;
    longint  step, next_step, candidate;

    clocks = '0;
    next_step = -1;
    forever begin
      if (running) begin
        step_time = reference_period / (real'(VCO_PER_REFERENCE) * STEPS);
        step = longint'(($realtime - anchor) / step_time + 0.5);
      end else begin
        step_time = 1000.0 / (IDLE_VCO * STEPS);
        step = next_step;
      end
      for (int index = 0; index < 4; index++)
        clocks[index] = level(index, step);

      next_step = step + longint'(VCO_PER_REFERENCE) * STEPS;
      for (int index = 0; index < 4; index++)
        if (enabled(index)) begin
          candidate = next_change(index, step);
          if (candidate < next_step)
            next_step = candidate;
        end
      if (running)
        target = anchor + real'(next_step) * step_time;
      else
        target = $realtime + real'(next_step - step) * step_time;
      /* verilator lint_off ZERODLY */
      #(target - $realtime);
      /* verilator lint_on ZERODLY */
    end
  end

  logic unused;
  assign unused = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                    PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
