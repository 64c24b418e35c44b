module reset_control (
  input  logic clk_core,
  input  logic clk_register,
  input  logic clk_sdram,
  input  logic clk_usb,
  input  logic rst_por_n,
  input  logic usb_clock_ready,

  // soft reset requests, register domain, held until seen
  input  logic core_reset_request,
  input  logic sdram_reset_request,

  // core soft reset handshake with the bridge, core domain
  output logic drain_request,
  input  logic drained,

  // high once every branch of the core reset tree has released, core domain
  input  logic core_released,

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

  // register cycles a soft reset is held, and cycles allowed for the sdram release
  localparam logic [2:0] HOLD_CYCLES    = 3'd4;
  localparam logic [2:0] RELEASE_CYCLES = 3'd2;
  localparam logic [4:0] USB_TIMEOUT    = 5'd16;

  logic core_hold, sdram_hold, usb_stopped;
  logic usb_released_n;
  logic [3:0] usb_hold_count;

  // reset synchronizers, asserted asynchronously
  control_reset_synchronizer divider_reset (
    .clk (clk_core), .rst_n (rst_por_n), .rst_sync_n (rst_divider_n)
  );

  control_reset_synchronizer register_reset (
    .clk (clk_register), .rst_n (rst_por_n), .rst_sync_n (rst_register_n)
  );

  control_reset_synchronizer core_reset (
    .clk (clk_core), .rst_n (rst_por_n && !core_hold), .rst_sync_n (rst_core_n)
  );

  control_reset_synchronizer sdram_reset (
    .clk (clk_sdram), .rst_n (rst_por_n && !sdram_hold), .rst_sync_n (rst_sdram_n)
  );

  control_reset_synchronizer usb_reset (
    .clk (clk_usb), .rst_n (rst_por_n && !usb_stopped && usb_clock_ready), .rst_sync_n (usb_released_n)
  );

  // The usb reset is held for 16 usb cycles after its synchronizer releases.
  // The register and core sides of the host FIFOs see it through their own
  // synchronizers, and a watchdog pulse of one register cycle would otherwise
  // end before the slower register side has entered reset.
  always_ff @(posedge clk_usb or negedge usb_released_n)
    if (!usb_released_n) begin
      usb_hold_count <= '0;
      rst_usb_n      <= 1'b0;
    end else if (!rst_usb_n) begin
      usb_hold_count <= usb_hold_count + 4'd1;
      rst_usb_n      <= &usb_hold_count;
    end

  // core soft reset, sequenced in the register domain
  typedef enum logic [1:0] {
    SOFT_IDLE,
    SOFT_QUIESCE,
    SOFT_HOLD,
    SOFT_RELEASE
  } soft_state_t;

  soft_state_t core_state;
  logic [2:0]  core_count;
  logic        core_drain, drained_sync;

  control_bit_synchronizer drain_to_core (
    .clk (clk_core), .rst_n (rst_core_n), .in (core_drain), .out (drain_request)
  );

  control_bit_synchronizer drained_to_register (
    .clk (clk_register), .rst_n (rst_register_n), .in (drained), .out (drained_sync)
  );

  // The flag falls with the synchronizer output, asynchronously, and its
  // register copy is low within two register cycles, inside the hold. So the
  // copy that ends SOFT_RELEASE is always that of the release that follows.
  logic tree_released, released_sync;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) tree_released <= 1'b0;
    else             tree_released <= core_released;

  control_bit_synchronizer released_to_register (
    .clk (clk_register), .rst_n (rst_register_n), .in (tree_released), .out (released_sync)
  );

  // power-on starts in SOFT_RELEASE, so STATUS shows the core in reset until the tree releases
  always_ff @(posedge clk_register or negedge rst_register_n)
    if (!rst_register_n) begin
      core_state    <= SOFT_RELEASE;
      core_count    <= '0;
      core_drain    <= 1'b0;
      core_hold     <= 1'b0;
      core_in_reset <= 1'b1;
    end else
      case (core_state)
        SOFT_IDLE:
          if (core_reset_request) begin
            core_state    <= SOFT_QUIESCE;
            core_drain    <= 1'b1;
            core_in_reset <= 1'b1;
          end
        SOFT_QUIESCE:
          if (drained_sync) begin
            core_state <= SOFT_HOLD;
            core_drain <= 1'b0;
            core_hold  <= 1'b1;
            core_count <= HOLD_CYCLES;
          end
        SOFT_HOLD: begin
          core_count <= core_count - 3'd1;
          if (core_count == 3'd1) begin
            core_state <= SOFT_RELEASE;
            core_hold  <= 1'b0;
          end
        end
        SOFT_RELEASE:
          if (released_sync) begin
            core_state    <= SOFT_IDLE;
            core_in_reset <= 1'b0;
          end
      endcase

  // sdram soft reset
  soft_state_t sdram_state;
  logic [2:0]  sdram_count;
  logic        sdram_request_quiesce, quiet_sync;

  control_bit_synchronizer quiesce_to_sdram (
    .clk (clk_sdram), .rst_n (rst_sdram_n), .in (sdram_request_quiesce), .out (sdram_quiesce)
  );

  control_bit_synchronizer quiet_to_register (
    .clk (clk_register), .rst_n (rst_register_n), .in (sdram_quiet), .out (quiet_sync)
  );

  always_ff @(posedge clk_register or negedge rst_register_n)
    if (!rst_register_n) begin
      sdram_state           <= SOFT_IDLE;
      sdram_count           <= '0;
      sdram_request_quiesce <= 1'b0;
      sdram_hold            <= 1'b0;
      sdram_in_reset        <= 1'b0;
    end else
      case (sdram_state)
        SOFT_IDLE:
          if (sdram_reset_request) begin
            sdram_state           <= SOFT_QUIESCE;
            sdram_request_quiesce <= 1'b1;
            sdram_in_reset        <= 1'b1;
          end
        SOFT_QUIESCE:
          if (quiet_sync) begin
            sdram_state           <= SOFT_HOLD;
            sdram_request_quiesce <= 1'b0;
            sdram_hold            <= 1'b1;
            sdram_count           <= HOLD_CYCLES;
          end
        SOFT_HOLD: begin
          sdram_count <= sdram_count - 3'd1;
          if (sdram_count == 3'd1) begin
            sdram_state <= SOFT_RELEASE;
            sdram_hold  <= 1'b0;
            sdram_count <= RELEASE_CYCLES;
          end
        end
        SOFT_RELEASE: begin
          sdram_count <= sdram_count - 3'd1;
          if (sdram_count == 3'd1) begin
            sdram_state    <= SOFT_IDLE;
            sdram_in_reset <= 1'b0;
          end
        end
      endcase

  // usb clock watchdog
  // The toggle moves every fourth usb cycle, slower than the register clock
  // samples, so no change is lost to aliasing between 60 and 25 MHz.
  logic       usb_alive_n, usb_toggle;
  logic [1:0] usb_prescale;

  control_reset_synchronizer usb_power_on (
    .clk (clk_usb), .rst_n (rst_por_n), .rst_sync_n (usb_alive_n)
  );

  always_ff @(posedge clk_usb or negedge usb_alive_n)
    if (!usb_alive_n) begin
      usb_prescale <= '0;
      usb_toggle   <= 1'b0;
    end else begin
      usb_prescale <= usb_prescale + 2'd1;
      if (usb_prescale == 2'd3)
        usb_toggle <= ~usb_toggle;
    end

  logic       toggle_sync, toggle_last;
  logic [4:0] quiet_cycles;

  control_bit_synchronizer toggle_to_register (
    .clk (clk_register), .rst_n (rst_register_n), .in (usb_toggle), .out (toggle_sync)
  );

  always_ff @(posedge clk_register or negedge rst_register_n)
    if (!rst_register_n) begin
      toggle_last  <= 1'b0;
      quiet_cycles <= '0;
      usb_stopped  <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        quiet_cycles <= '0;
        usb_stopped  <= 1'b0;
      end else if (quiet_cycles != USB_TIMEOUT) begin
        quiet_cycles <= quiet_cycles + 5'd1;
        usb_stopped  <= quiet_cycles == USB_TIMEOUT - 5'd1;
      end
    end

endmodule
