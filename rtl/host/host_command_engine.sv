module host_command_engine #(
  parameter int RESULT_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // byte streams
  input  logic        receive_valid,
  input  logic [7:0]  receive_data,
  output logic        receive_ready,
  input  logic        session_start,
  output logic        transmit_valid,
  output logic        transmit_escape,
  output logic [7:0]  transmit_data,
  input  logic        transmit_ready,

  // register requests and responses
  output logic        request_valid,
  output logic [49:0] request_entry,
  input  logic        request_ready,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  output logic        response_ready,

  // memory commands and write data, results and read data
  output logic        command_valid,
  output logic [64:0] command_entry,
  input  logic        command_ready,
  input  logic        result_valid,
  input  logic [64:0] result_entry,
  output logic        result_ready,
  input  logic        core_ready
);

  localparam logic [7:0] ESCAPE = 8'hA5;

  localparam logic [2:0] OPCODE_REGISTER_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_REGISTER_READ  = 3'd2;
  localparam logic [2:0] OPCODE_MEMORY_WRITE   = 3'd3;
  localparam logic [2:0] OPCODE_MEMORY_READ    = 3'd4;

  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH) + 1;
  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(RESULT_DEPTH);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_REGISTER_REQUEST,
    STATE_REGISTER_WAIT,
    STATE_WRITE_DATA,
    STATE_WRITE_WAIT,
    STATE_READ_DATA,
    STATE_COUNT,
    STATE_RESPOND,
    STATE_SESSION_DRAIN,
    STATE_SESSION_ANSWER
  } state_t;

  state_t state;

  // command and header
  logic [2:0]  opcode;
  logic [2:0]  header_left;
  logic [47:0] header;

  // response bytes, lowest first
  logic [39:0] response_bytes;
  logic [2:0]  response_left;
  logic        stream_after_response;

  // register accesses in flight, and those whose answer is dropped
  logic        register_pending;
  logic [2:0]  orphans;

  // memory command
  logic                   memory_write;
  logic [25:3]            beat_address;
  logic [9:0]             issue_left;
  logic [12:0]            transfer_left;
  logic [63:0]            beat;
  logic [2:0]             byte_index;
  logic [3:0]             serial_left;
  logic                   beat_full;
  logic [5:0]             burst_fill;
  logic [5:0]             outstanding;
  logic [CREDIT_BITS-1:0] credits;
  logic                   memory_error;
  logic                   memory_failed;

  logic [5:0] burst_beats;
  logic [5:0] to_boundary;
  logic       burst_known;

  logic header_byte, header_done;
  logic data_byte;
  logic beat_push, burst_push, read_burst_push, abort_push;
  logic abort_needed;
  logic result_pop, result_counts, result_is_completion;
  logic serial_push, zero_push;
  logic response_push, answer_push;
  logic request_fire, marker_fire;
  logic register_answered;
  logic write_finished, read_finished;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [5:0] outstanding_next;
  logic register_pending_next;

  assign abort_needed = burst_fill != 6'd0;

  // Bursts stop at 32 beats and at 256-byte boundaries. The size is
  // registered for timing, so a burst waits a cycle after the one before.
  assign to_boundary = 6'd32 - {1'b0, beat_address[7:3]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_beats <= '0;
      burst_known <= 1'b0;
    end else begin
      burst_beats <= (issue_left < {4'd0, to_boundary}) ? issue_left[5:0] : to_boundary;
      burst_known <= ~(header_done | burst_push | read_burst_push);
    end

  // receive
  always_comb begin
    receive_ready = 1'b0;
    unique case (state)
      STATE_IDLE, STATE_HEADER: receive_ready = 1'b1;
      STATE_WRITE_DATA:
        receive_ready = (transfer_left != 13'd0) &
                        (memory_failed | (~beat_full & burst_known & ~((burst_fill == burst_beats) & (issue_left != 10'd0))));
      default: receive_ready = 1'b0;
    endcase
  end

  assign header_byte = receive_valid & receive_ready & (state == STATE_HEADER);
  assign header_done = header_byte & (header_left == 3'd1);
  assign data_byte   = receive_valid & receive_ready & (state == STATE_WRITE_DATA);

  // commands toward the core: write beats precede the command of their burst
  always_comb begin
    beat_push       = 1'b0;
    burst_push      = 1'b0;
    read_burst_push = 1'b0;
    abort_push      = 1'b0;
    command_valid   = 1'b0;
    command_entry   = {1'b0, beat};
    if (core_ready & ~memory_failed) begin
      unique case (state)
        STATE_WRITE_DATA: begin
          if (beat_full) begin
            command_valid = 1'b1;
            beat_push     = command_ready;
          end else if (burst_known & (issue_left != 10'd0) & (burst_fill == burst_beats) & (credits != '0)) begin
            command_valid = 1'b1;
            command_entry = {1'b1, 31'd0, 1'b1, 1'b0, 5'(burst_beats - 6'd1), beat_address, 3'd0};
            burst_push    = command_ready;
          end
        end
        STATE_READ_DATA: begin
          if (burst_known & (issue_left != 10'd0) & (credits > CREDIT_BITS'(burst_beats))) begin
            command_valid   = 1'b1;
            command_entry   = {1'b1, 31'd0, 1'b0, 1'b0, 5'(burst_beats - 6'd1), beat_address, 3'd0};
            read_burst_push = command_ready;
          end
        end
        STATE_SESSION_DRAIN: begin
          if (abort_needed) begin
            command_valid = 1'b1;
            command_entry = {1'b1, 31'd0, 1'b0, 1'b1, 5'd0, 26'd0};
            abort_push    = command_ready;
          end
        end
        default: ;
      endcase
    end
  end

  // results from the core: read beats and one completion per burst
  assign result_is_completion = result_entry[64];
  assign result_ready = ~(result_valid & (state == STATE_READ_DATA) & ~result_is_completion &
                          ~((serial_left == 4'd0) | ((serial_left == 4'd1) & serial_push)));
  assign result_pop    = result_valid & result_ready;
  assign result_counts = result_pop & core_ready & ~memory_failed & (outstanding != 6'd0);

  // register path
  assign response_ready    = 1'b1;
  assign register_answered = response_valid & (orphans == 3'd0) & register_pending;

  always_comb begin
    request_valid = 1'b0;
    request_entry = {1'b0, opcode == OPCODE_REGISTER_WRITE, header[15:0], header[47:16]};
    if (state == STATE_REGISTER_REQUEST) begin
      request_valid = 1'b1;
      if (opcode == OPCODE_REGISTER_READ)
        request_entry = {1'b0, 1'b0, header[47:32], 32'd0};
    end else if (state == STATE_COUNT) begin
      request_valid = 1'b1;
      request_entry = {1'b1, 49'd0};
    end
  end

  assign request_fire = request_valid & request_ready & (state == STATE_REGISTER_REQUEST);
  assign marker_fire  = request_valid & request_ready & (state == STATE_COUNT);

  // transmit
  always_comb begin
    transmit_valid  = 1'b0;
    transmit_escape = 1'b0;
    transmit_data   = response_bytes[7:0];
    serial_push     = 1'b0;
    zero_push       = 1'b0;
    response_push   = 1'b0;
    answer_push     = 1'b0;
    unique case (state)
      STATE_RESPOND: begin
        transmit_valid = 1'b1;
        transmit_data  = response_bytes[7:0];
        response_push  = transmit_ready;
      end
      STATE_READ_DATA: begin
        if (serial_left != 4'd0) begin
          transmit_valid = 1'b1;
          transmit_data  = beat[7:0];
          serial_push    = transmit_ready;
        end else if (memory_failed & (transfer_left != 13'd0)) begin
          transmit_valid = 1'b1;
          transmit_data  = 8'h00;
          zero_push      = transmit_ready;
        end
      end
      STATE_SESSION_ANSWER: begin
        transmit_valid  = 1'b1;
        transmit_escape = 1'b1;
        transmit_data   = 8'h01;
        answer_push     = transmit_ready;
      end
      default: ;
    endcase
    if (~transmit_escape & (transmit_data == ESCAPE)) begin
      transmit_escape = 1'b1;
      transmit_data   = 8'h00;
    end
  end

  assign write_finished = (transfer_left == 13'd0) &
                          (memory_failed | (~beat_full & (burst_fill == 6'd0) & (issue_left == 10'd0)));
  assign read_finished  = (transfer_left == 13'd0) & (serial_left == 4'd0) &
                          (memory_failed | (outstanding == 6'd0));

  // flow accounting
  always_comb begin
    credits_next     = credits;
    outstanding_next = outstanding;
    if (~core_ready) begin
      credits_next     = CREDITS_FULL;
      outstanding_next = '0;
    end else begin
      if (result_counts) begin
        credits_next = credits_next + CREDIT_BITS'(1);
        if (result_is_completion)
          outstanding_next = outstanding_next - 6'd1;
      end
      if (burst_push) begin
        credits_next     = credits_next - CREDIT_BITS'(1);
        outstanding_next = outstanding_next + 6'd1;
      end
      if (read_burst_push) begin
        credits_next     = credits_next - CREDIT_BITS'(burst_beats) - CREDIT_BITS'(1);
        outstanding_next = outstanding_next + 6'd1;
      end
    end
  end

  assign register_pending_next = (register_pending | request_fire) & ~register_answered;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state                 <= STATE_IDLE;
      opcode                <= '0;
      header_left           <= '0;
      header                <= '0;
      response_bytes        <= '0;
      response_left         <= '0;
      stream_after_response <= 1'b0;
      register_pending      <= 1'b0;
      orphans               <= '0;
      memory_write          <= 1'b0;
      beat_address          <= '0;
      issue_left            <= '0;
      transfer_left         <= '0;
      beat                  <= '0;
      byte_index            <= '0;
      serial_left           <= '0;
      beat_full             <= 1'b0;
      burst_fill            <= '0;
      outstanding           <= '0;
      credits               <= CREDITS_FULL;
      memory_error          <= 1'b0;
      memory_failed         <= 1'b0;
    end else begin
      credits          <= credits_next;
      outstanding      <= outstanding_next;
      register_pending <= register_pending_next;

      if (response_valid & (orphans != 3'd0))
        orphans <= orphans - 3'd1;

      if (result_counts & result_is_completion)
        memory_error <= memory_error | result_entry[0];

      if (~core_ready)
        burst_fill <= '0;
      if (~core_ready & (state == STATE_WRITE_DATA || state == STATE_WRITE_WAIT ||
                         state == STATE_READ_DATA))
        memory_failed <= 1'b1;

      if (header_byte) begin
        header      <= {receive_data, header[47:8]};
        header_left <= header_left - 3'd1;
      end

      if (response_push) begin
        response_bytes <= {8'd0, response_bytes[39:8]};
        response_left  <= response_left - 3'd1;
      end

      // write beats
      if (data_byte) begin
        transfer_left <= transfer_left - 13'd1;
        if (~memory_failed) begin
          beat       <= {receive_data, beat[63:8]};
          byte_index <= byte_index + 3'd1;
          if (byte_index == 3'd7)
            beat_full <= 1'b1;
        end
      end
      if (beat_push) begin
        beat_full  <= 1'b0;
        burst_fill <= burst_fill + 6'd1;
      end
      if (burst_push | read_burst_push) begin
        beat_address <= beat_address + 23'(burst_beats);
        issue_left   <= issue_left - 10'(burst_beats);
        burst_fill   <= '0;
      end
      if (abort_push)
        burst_fill <= '0;

      // read beats
      if (result_pop & ~result_is_completion & (state == STATE_READ_DATA) & ~memory_failed) begin
        beat        <= result_entry[63:0];
        serial_left <= 4'd8;
      end else if (serial_push) begin
        beat        <= {8'd0, beat[63:8]};
        serial_left <= serial_left - 4'd1;
      end
      if (serial_push | zero_push)
        transfer_left <= transfer_left - 13'd1;

      unique case (state)
        STATE_IDLE:
          if (receive_valid) begin
            opcode <= receive_data[2:0];
            unique case (receive_data)
              8'h01: begin header_left <= 3'd6; state <= STATE_HEADER; end
              8'h02: begin header_left <= 3'd2; state <= STATE_HEADER; end
              8'h03, 8'h04: begin header_left <= 3'd6; state <= STATE_HEADER; end
              default: ;
            endcase
          end

        STATE_HEADER:
          if (header_done) begin
            if (opcode == OPCODE_MEMORY_WRITE || opcode == OPCODE_MEMORY_READ) begin
              memory_write  <= opcode == OPCODE_MEMORY_WRITE;
              beat_address  <= header[33:11];
              issue_left    <= {1'b0, receive_data[0], header[47:40]} + 10'd1;
              transfer_left <= {receive_data[0], header[47:40], 3'd0} + 13'd8;
              byte_index    <= '0;
              beat_full     <= 1'b0;
              burst_fill    <= '0;
              serial_left   <= '0;
              memory_error  <= 1'b0;
              memory_failed <= ~core_ready;
              if (opcode == OPCODE_MEMORY_WRITE) begin
                state <= STATE_WRITE_DATA;
              end else begin
                response_bytes        <= 40'h84;
                response_left         <= 3'd1;
                stream_after_response <= 1'b1;
                state                 <= STATE_RESPOND;
              end
            end else begin
              state <= STATE_REGISTER_REQUEST;
            end
          end

        STATE_REGISTER_REQUEST:
          if (request_fire)
            state <= STATE_REGISTER_WAIT;

        STATE_REGISTER_WAIT:
          if (register_answered) begin
            if (opcode == OPCODE_REGISTER_READ) begin
              response_bytes <= {response_data, 8'h82};
              response_left  <= 3'd5;
            end else begin
              response_bytes <= 40'h81;
              response_left  <= 3'd1;
            end
            stream_after_response <= 1'b0;
            state                 <= STATE_RESPOND;
          end

        STATE_WRITE_DATA:
          if (write_finished)
            state <= STATE_WRITE_WAIT;

        STATE_WRITE_WAIT:
          if (memory_failed | (outstanding == 6'd0))
            state <= STATE_COUNT;

        STATE_READ_DATA:
          if (read_finished)
            state <= STATE_COUNT;

        STATE_COUNT:
          if (marker_fire) begin
            if (memory_write) begin
              response_bytes <= {24'd0, 7'd0, memory_error | memory_failed, 8'h83};
              response_left  <= 3'd2;
            end else begin
              response_bytes <= {32'd0, 7'd0, memory_error | memory_failed};
              response_left  <= 3'd1;
            end
            stream_after_response <= 1'b0;
            state                 <= STATE_RESPOND;
          end

        STATE_RESPOND:
          if (response_push & (response_left == 3'd1)) begin
            if (stream_after_response)
              state <= STATE_READ_DATA;
            else
              state <= STATE_IDLE;
          end

        STATE_SESSION_DRAIN:
          if (~abort_needed & (~core_ready | (outstanding == 6'd0)))
            state <= STATE_SESSION_ANSWER;

        STATE_SESSION_ANSWER:
          if (answer_push)
            state <= STATE_IDLE;

        default: state <= STATE_IDLE;
      endcase

      // A session start abandons the command in hand. Bursts already sent
      // to the core are waited for before the answer, and a register access
      // already queued keeps its place but loses its answer.
      if (session_start) begin
        state         <= STATE_SESSION_DRAIN;
        orphans       <= orphans - {2'd0, response_valid & (orphans != 3'd0)}
                         + {2'd0, register_pending_next};
        register_pending <= 1'b0;
        issue_left    <= '0;
        transfer_left <= '0;
        serial_left   <= '0;
        beat_full     <= 1'b0;
        response_left <= '0;
      end
    end

endmodule
