module host_memory_channel
  import npu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            usb_ready,

  // commands and write beats from the usb domain, results back
  input  logic            command_valid,
  input  logic [64:0]     command_entry,
  output logic            command_ready,
  output logic            result_valid,
  output logic [64:0]     result_entry,
  input  logic            result_ready,

  // bridge channel
  output logic            request_valid,
  input  logic            request_ready,
  output bridge_request_t request,
  output logic            write_valid,
  input  logic            write_ready,
  output logic [63:0]     write_data,
  output logic [7:0]      write_mask,
  input  logic            read_valid,
  input  logic [63:0]     read_data,
  input  logic            done_valid,
  input  logic            done_error,
  input  logic            link_clear
);

  typedef enum logic [2:0] {
    STATE_COLLECT,
    STATE_REQUEST,
    STATE_SEND,
    STATE_RECEIVE,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic       abandon;
  logic [5:0] fill;
  logic [5:0] read_pointer;
  logic [5:0] beats;
  logic       beat_ready;
  logic       done_seen;
  logic       error_seen;

  // A link clear drops the request and beats still in the links. The channel
  // drops the rest of a write's beats at once, offers no request until the
  // bridge's flush is over, and then ends a burst that has not completed with
  // an error. A read so ended delivers its missing beats as zeros.
  logic       cleared, written_off, zero_fill;

  assign written_off = cleared && !link_clear && !done_error;

  logic [5:0] command_beats;
  logic command_pop, command_is_burst, command_abort;
  logic buffer_write, buffer_read, beat_sent;

  // burst buffer
  assign command_ready    = (state == STATE_COLLECT) & ~abandon;
  assign command_pop      = command_valid & command_ready;
  assign command_is_burst = command_entry[64] & ~command_entry[31];
  assign command_abort    = command_entry[64] & command_entry[31];
  assign buffer_write     = command_pop & ~command_entry[64];
  assign command_beats    = {1'b0, command_entry[30:26]} + 6'd1;

  assign beat_sent   = write_valid & write_ready;
  assign buffer_read = (state == STATE_SEND) & (read_pointer != beats) & (~beat_ready | beat_sent) & ~link_clear;

  sram_two_port #(.WIDTH(64), .DEPTH_LOG2(5)) buffer (
    .clk           (clk),
    .write_enable  (buffer_write),
    .write_address (fill[4:0]),
    .write_data    (command_entry[63:0]),
    .read_enable   (buffer_read),
    .read_address  (read_pointer[4:0]),
    .read_data     (write_data)
  );

  assign write_valid = beat_ready;
  assign write_mask  = 8'hFF;

  // results; read beats of an abandoned command have nowhere to go
  always_comb begin
    result_valid = 1'b0;
    result_entry = {1'b0, read_data};
    if (state == STATE_RECEIVE) begin
      result_valid = (read_valid | zero_fill) & ~abandon;
      if (zero_fill) result_entry = '0;
    end else if (state == STATE_FINISH) begin
      result_valid = ~abandon;
      result_entry = {1'b1, 63'd0, error_seen};
    end
  end

  assign request_valid = (state == STATE_REQUEST) & ~cleared;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= STATE_COLLECT;
      abandon      <= 1'b0;
      fill         <= '0;
      read_pointer <= '0;
      beats        <= '0;
      beat_ready   <= 1'b0;
      done_seen    <= 1'b0;
      error_seen   <= 1'b0;
      request      <= '0;
      cleared      <= 1'b0;
      zero_fill    <= 1'b0;
    end else begin
      if (link_clear)
        cleared <= 1'b1;
      else if (written_off)
        cleared <= 1'b0;

      if (~usb_ready)
        abandon <= 1'b1;

      if (buffer_read)
        read_pointer <= read_pointer + 6'd1;
      if (buffer_read)
        beat_ready <= 1'b1;
      else if (beat_sent)
        beat_ready <= 1'b0;

      if ((state == STATE_SEND || state == STATE_RECEIVE) && done_valid) begin
        done_seen  <= 1'b1;
        error_seen <= done_error;
      end

      // link clear
      if (state == STATE_SEND && link_clear) begin
        read_pointer <= beats;
        beat_ready   <= 1'b0;
      end
      if (written_off && !done_seen) begin
        if (state == STATE_SEND) begin
          done_seen  <= 1'b1;
          error_seen <= 1'b1;
        end
        if (state == STATE_RECEIVE)
          zero_fill <= 1'b1;
      end
      if (state == STATE_RECEIVE && (read_valid || zero_fill))
        read_pointer <= read_pointer + 6'd1;
      if (zero_fill && read_pointer + 6'd1 == beats) begin
        zero_fill  <= 1'b0;
        done_seen  <= 1'b1;
        error_seen <= 1'b1;
      end

      unique case (state)
        STATE_COLLECT: begin
          if (abandon) begin
            fill <= '0;
            if (usb_ready)
              abandon <= 1'b0;
          end else if (buffer_write) begin
            fill <= fill + 6'd1;
          end else if (command_pop & command_abort) begin
            fill <= '0;
          end else if (command_pop & command_is_burst) begin
            request.write   <= command_entry[32];
            request.address <= command_entry[25:0];
            request.beats   <= command_entry[30:26];
            request.bytes   <= {command_beats, 3'd0};
            beats           <= command_beats;
            state           <= STATE_REQUEST;
          end
        end

        STATE_REQUEST:
          if (request_valid & request_ready) begin
            read_pointer <= '0;
            done_seen    <= 1'b0;
            error_seen   <= 1'b0;
            if (request.write)
              state <= STATE_SEND;
            else
              state <= STATE_RECEIVE;
          end

        STATE_SEND:
          if ((read_pointer == beats) & ~beat_ready & (done_seen | done_valid))
            state <= STATE_FINISH;

        STATE_RECEIVE:
          if (done_seen | done_valid)
            state <= STATE_FINISH;

        STATE_FINISH:
          if (abandon | result_ready) begin
            fill  <= '0;
            state <= STATE_COLLECT;
          end

        default: state <= STATE_COLLECT;
      endcase
    end

endmodule
