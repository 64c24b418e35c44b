module host_register_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        usb_ready,

  // requests from the usb domain, answers back
  input  logic        request_valid,
  input  logic [49:0] request_entry,
  output logic        request_ready,
  output logic        response_valid,
  output logic [31:0] response_data,
  input  logic        response_ready,

  // register bus
  output logic        register_valid,
  input  logic        register_ready,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_response_valid,
  input  logic [31:0] register_read_data,
  output logic [15:0] host_access_count
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic   answer_lost;
  logic   request_pop, request_marker;

  assign request_ready  = state == STATE_IDLE;
  assign request_pop    = request_valid & request_ready;
  assign request_marker = request_entry[49];

  assign register_valid = state == STATE_REQUEST;
  assign response_valid = (state == STATE_RESPOND) & ~answer_lost & usb_ready;

  // An access runs to its end even when the usb domain resets meanwhile,
  // and its answer is then dropped so that no stale entry reaches the new
  // session.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= STATE_IDLE;
      answer_lost         <= 1'b0;
      register_write      <= 1'b0;
      register_address    <= '0;
      register_write_data <= '0;
      response_data       <= '0;
      host_access_count   <= '0;
    end else begin
      if (~usb_ready)
        answer_lost <= 1'b1;

      unique case (state)
        STATE_IDLE:
          if (request_pop) begin
            if (request_marker) begin
              host_access_count <= host_access_count + 16'd1;
            end else begin
              register_write      <= request_entry[48];
              register_address    <= request_entry[47:32];
              register_write_data <= request_entry[31:0];
              answer_lost         <= ~usb_ready;
              state               <= STATE_REQUEST;
            end
          end

        STATE_REQUEST:
          if (register_ready) begin
            if (register_response_valid) begin
              response_data     <= register_read_data;
              host_access_count <= host_access_count + 16'd1;
              state             <= STATE_RESPOND;
            end else begin
              state <= STATE_WAIT;
            end
          end

        STATE_WAIT:
          if (register_response_valid) begin
            response_data     <= register_read_data;
            host_access_count <= host_access_count + 16'd1;
            state             <= STATE_RESPOND;
          end

        STATE_RESPOND:
          if (answer_lost | ~usb_ready | response_ready)
            state <= STATE_IDLE;

        default: state <= STATE_IDLE;
      endcase
    end

endmodule
