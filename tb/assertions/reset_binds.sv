bind async_fifo fifo_reset_checker reset_checker (
  .write_clk, .write_rst_n, .write_ready, .read_clk, .read_rst_n, .read_valid
);

bind memory_system bridge_reset_checker reset_checker (
  .clk_core, .rst_core_n, .rst_sdram_n, .sdram_initialized (initialized),
  .request_valid, .request_ready, .write_valid, .write_ready, .read_valid, .done_valid,
  .command_fifo_ready, .write_fifo_ready, .return_fifo_valid
);

bind host_interface host_core_reset_checker core_reset_checker (
  .clk_core, .rst_core_n, .command_valid (command_pop_valid), .result_ready (result_push_ready),
  .usb_ready_core, .request_valid, .write_valid
);

bind reset_control core_release_checker release_checker (
  .clk_core, .rst_core_n, .core_released, .core_in_reset
);

bind control_block register_bus_checker reset_checker (
  .clk_register, .rst_register_n, .register_valid, .register_ready, .register_response_valid
);

bind host_interface usb_pin_checker reset_checker (
  .clk_usb, .clk_register, .rst_usb_n, .usb_rd_n, .usb_wr_n, .usb_data_oe
);

bind sdram_controller sdram_pin_checker reset_checker (
  .clk_sdram (clk), .rst_sdram_n (rst_n), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
  .sdram_we_n, .sdram_dq_oe
);

bind boundary_link boundary_link_checker #(.WIDTH (WIDTH), .DEPTH_LOG2 (DEPTH_LOG2)) link_checker (
  .clk, .rst_n, .receiver_clear, .credits, .count, .enter_valid, .out_valid, .out_ready, .out_data
);

// the fifo port behind each link to the bridge
`define LINK_RESET_CHECKER(LINK) \
  bind npu_subsystem link_reset_checker LINK``_reset_checker ( \
    .clk_core, .rst_core_n, .rst_sdram_n, .receiver_clear (LINK.receiver_clear), .in_ready (LINK.in_ready), \
    .leave_valid (LINK.leave_valid), .enter_valid (LINK.enter_valid), .count (LINK.count), \
    .credits (LINK.credits), .credit_leave (LINK.credit_leave), .credit_enter (LINK.credit_enter), \
    .out_valid (LINK.out_valid), .out_ready (LINK.out_ready) \
  );

`LINK_RESET_CHECKER(input_request_link)
`LINK_RESET_CHECKER(weight_request_link)
`LINK_RESET_CHECKER(output_request_link)
`LINK_RESET_CHECKER(host_request_link)
`LINK_RESET_CHECKER(output_write_link)
`LINK_RESET_CHECKER(host_write_link)
