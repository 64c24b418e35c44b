module control_registers
  import npu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register bus slave
  input  logic        register_valid,
  output logic        register_ready,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_response_valid,
  output logic [31:0] register_read_data,
  input  logic [15:0] host_access_count,

  // register-domain state
  output descriptor_t shadow,
  output logic [7:0]  limiter,
  output logic        command_start,
  output logic        command_abort,
  output logic        command_clear_counters,
  output logic        command_clear_trace,
  output logic        core_reset_request,
  output logic        sdram_reset_request,
  input  logic        core_in_reset,
  input  logic        sdram_in_reset,
  input  logic        sdram_ready,

  // core read, request out and data back through phase-qualified flops
  output logic        core_request,
  output logic [15:0] core_address,
  input  logic [31:0] core_read_data,
  input  logic        core_checking
);

  // access pipeline, the response on the third edge after acceptance
  logic [1:0]  stage;
  logic        accept, write;
  logic [15:0] address;
  logic [31:0] scratch;

  // The synchronized reset itself gates ready, so the bus is refused during
  // reset and takes an access in the first register cycle after it.
  assign register_ready = rst_n && stage == 2'd0 && !core_checking;
  assign accept         = register_valid && register_ready;

  logic sdram_ready_sync;

  control_bit_synchronizer sdram_ready_synchronizer (
    .clk, .rst_n, .in (sdram_ready), .out (sdram_ready_sync)
  );

  // local read value
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (address)
      REG_ID:          local_data = DEVICE_ID;
      REG_SCRATCH:     local_data = scratch;
      REG_STATUS:      local_data = {host_access_count, 10'd0, sdram_ready_sync,
                                     sdram_in_reset, core_in_reset, 3'd0};
      REG_LIMITER:     local_data = {24'd0, limiter};
      REG_IN_BASE:     local_data = 32'(shadow.in_base);
      REG_IN_PITCH:    local_data = 32'(shadow.in_pitch);
      REG_OUT_BASE:    local_data = 32'(shadow.out_base);
      REG_OUT_PITCH:   local_data = 32'(shadow.out_pitch);
      REG_WEIGHT_BASE: local_data = 32'(shadow.weight_base);
      REG_PARAM_BASE:  local_data = 32'(shadow.param_base);
      REG_SIZE:        local_data = {4'd0, shadow.height, 4'd0, shadow.width};
      REG_CHANNELS:    local_data = {6'd0, shadow.out_channels, 6'd0, shadow.in_channels};
      REG_MODE:        local_data = {13'd0, shadow.f23, shadow.weights_resident,
                                     shadow.input_resident, 1'b0, shadow.groups_per_pass, 4'd0,
                                     shadow.pad};
      REG_BLOCK:       local_data = {20'd0, shadow.block_width};
      default:         local_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage                   <= '0;
      write                   <= 1'b0;
      address                 <= '0;
      register_response_valid <= 1'b0;
      register_read_data      <= '0;
      core_request            <= 1'b0;
      core_address            <= '0;
    end else begin
      register_response_valid <= 1'b0;
      core_request            <= 1'b0;

      case (stage)
        2'd0:
          if (accept) begin
            write        <= register_write;
            address      <= register_address;
            core_request <= !register_write;
            core_address <= register_address;
            stage        <= 2'd1;
          end
        2'd3: begin
          register_response_valid <= 1'b1;
          register_read_data      <= write ? 32'd0
                                   : local_data | (core_in_reset ? 32'd0 : core_read_data);
          stage                   <= 2'd0;
        end
        default:
          stage <= stage + 2'd1;
      endcase
    end

  // writes
  logic write_now;
  assign write_now = accept && register_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch                <= '0;
      limiter                <= LIMITER_RESET;
      shadow                 <= '0;
      command_start          <= 1'b0;
      command_abort          <= 1'b0;
      command_clear_counters <= 1'b0;
      command_clear_trace    <= 1'b0;
      core_reset_request     <= 1'b0;
      sdram_reset_request    <= 1'b0;
    end else begin
      command_start          <= 1'b0;
      command_abort          <= 1'b0;
      command_clear_counters <= 1'b0;
      command_clear_trace    <= 1'b0;

      // soft reset requests stay up until the reset controller reports the reset
      if (core_in_reset)
        core_reset_request <= 1'b0;
      if (sdram_in_reset)
        sdram_reset_request <= 1'b0;

      if (write_now)
        case (register_address)
          REG_SCRATCH:     scratch            <= register_write_data;
          REG_LIMITER:     limiter            <= register_write_data[7:0];
          REG_IN_BASE:     shadow.in_base     <= register_write_data[ADDRESS_BITS-1:0];
          REG_IN_PITCH:    shadow.in_pitch    <= register_write_data[ADDRESS_BITS-1:0];
          REG_OUT_BASE:    shadow.out_base    <= register_write_data[ADDRESS_BITS-1:0];
          REG_OUT_PITCH:   shadow.out_pitch   <= register_write_data[ADDRESS_BITS-1:0];
          REG_WEIGHT_BASE: shadow.weight_base <= register_write_data[ADDRESS_BITS-1:0];
          REG_PARAM_BASE:  shadow.param_base  <= register_write_data[ADDRESS_BITS-1:0];
          REG_SIZE: begin
            shadow.width  <= register_write_data[11:0];
            shadow.height <= register_write_data[27:16];
          end
          REG_CHANNELS: begin
            shadow.in_channels  <= register_write_data[9:0];
            shadow.out_channels <= register_write_data[25:16];
          end
          REG_MODE: begin
            shadow.pad              <= register_write_data[3:0];
            shadow.groups_per_pass  <= register_write_data[14:8];
            shadow.input_resident   <= register_write_data[16];
            shadow.weights_resident <= register_write_data[17];
            shadow.f23              <= register_write_data[18];
          end
          REG_BLOCK:       shadow.block_width <= register_write_data[11:0];
          REG_CONTROL: begin
            command_start          <= register_write_data[CONTROL_START];
            command_abort          <= register_write_data[CONTROL_ABORT];
            command_clear_counters <= register_write_data[CONTROL_CLEAR_COUNTERS];
            command_clear_trace    <= register_write_data[CONTROL_CLEAR_TRACE];
            if (register_write_data[CONTROL_CORE_RESET])
              core_reset_request <= 1'b1;
            if (register_write_data[CONTROL_SDRAM_RESET])
              sdram_reset_request <= 1'b1;
          end
          default: ;
        endcase
    end

endmodule
