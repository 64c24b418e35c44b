module host_usb_port (
  input  logic       clk,
  input  logic       clk_capture,
  input  logic       rst_n,

  // fifo chip pins
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic [7:0] usb_data_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // received bytes with escapes removed
  output logic       receive_valid,
  output logic [7:0] receive_data,
  input  logic       receive_ready,
  output logic       session_start,

  // bytes to send; an escaped entry leaves as 0xA5 followed by its byte
  input  logic       transmit_valid,
  input  logic       transmit_escape,
  input  logic [7:0] transmit_data,
  output logic       transmit_ready
);

  localparam logic [7:0] ESCAPE = 8'hA5;
  localparam int RECEIVE_DEPTH = 8;
  localparam int TRANSMIT_DEPTH = 8;
  localparam int BURST_LIMIT = 63;

  // i/o cell registers
  // Inputs are sampled on the rising edge of clk_capture, which falls between
  // two edges of clk. The chip may change its outputs right at its clock
  // edge, and the clock reaches these flops nanoseconds after the pin, so a
  // sample on clk could already hold the next value. Silicon drives
  // clk_capture with clk inverted. The D sample has no syn_useioff, because
  // its i/o cell has one clock and that one belongs to the output and release
  // registers on clk.
  logic [7:0]                   data_in_pin;
  (* syn_useioff *) logic       rxf_n_pin;
  (* syn_useioff *) logic       txe_n_pin;
  (* syn_useioff *) logic [7:0] data_out_q;
  (* syn_useioff *) logic [7:0] data_release_q;
  (* syn_useioff *) logic       rd_n_q;
  (* syn_useioff *) logic       wr_n_q;
  (* syn_useioff *) logic       oe_n_q;
  (* syn_useioff *) logic       siwu_n_q;

  assign usb_data_out = data_out_q;
  assign usb_data_oe  = ~data_release_q;
  assign usb_rd_n     = rd_n_q;
  assign usb_wr_n     = wr_n_q;
  assign usb_oe_n     = oe_n_q;
  assign usb_siwu_n   = siwu_n_q;

  // The i/o cell flops drive only their pins, so the strobes are kept again
  // in fabric copies. The read copy one edge older is the RD# level the chip
  // saw at the edge whose RXF# sample is now in the input register.
  logic read_strobe, write_strobe;
  logic read_strobe_seen;

  // input samples moved to clk
  logic [7:0] data_in_q;
  logic       rxf_n_q, txe_n_q;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_READ_ENABLE,
    MODE_READ,
    MODE_WRITE
  } mode_t;

  mode_t      mode;
  logic [5:0] burst_count;
  logic       last_was_write;

  // receive: escape removal
  logic       byte_arrived;
  logic       escape_seen;
  logic       receive_push;
  logic [7:0] receive_push_data;

  assign byte_arrived = read_strobe_seen & ~rxf_n_q;

  always_comb begin
    receive_push      = 1'b0;
    receive_push_data = data_in_q;
    session_start     = 1'b0;
    if (byte_arrived) begin
      if (escape_seen) begin
        receive_push      = data_in_q == 8'h00;
        receive_push_data = ESCAPE;
        session_start     = data_in_q == 8'h01;
      end else begin
        receive_push = data_in_q != ESCAPE;
      end
    end
  end

  // A second escape drops the first and opens a new pair, so a pair left
  // open by a host that stopped cannot hide the next session start.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)            escape_seen <= 1'b0;
    else if (byte_arrived) escape_seen <= data_in_q == ESCAPE;

  // receive queue, emptied by a session start
  logic [7:0] receive_entries [RECEIVE_DEPTH];
  logic [2:0] receive_head, receive_tail;
  logic [3:0] receive_count, receive_count_next;
  logic       receive_pop;
  logic       receive_room;

  assign receive_valid = receive_count != 4'd0;
  assign receive_data  = receive_entries[receive_head];
  assign receive_pop   = receive_valid & receive_ready;

  always_comb begin
    if (session_start)
      receive_count_next = 4'd0;
    else
      receive_count_next = receive_count + {3'd0, receive_push} - {3'd0, receive_pop};
  end

  // Room is judged from the registered count for timing. Besides the byte
  // being stored now, the bytes of the next two edges are already committed.
  assign receive_room = receive_count <= 4'(RECEIVE_DEPTH - 3);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      receive_head  <= '0;
      receive_tail  <= '0;
      receive_count <= '0;
    end else begin
      receive_count <= receive_count_next;
      if (session_start) begin
        receive_head <= receive_tail;
      end else begin
        if (receive_push) receive_tail <= receive_tail + 3'd1;
        if (receive_pop)  receive_head <= receive_head + 3'd1;
      end
    end

  always_ff @(posedge clk)
    if (receive_push) receive_entries[receive_tail] <= receive_push_data;

  // transmit ring
  // The TXE# sample on clk_capture tells whether the chip takes the byte on
  // the pins at the next edge of clk, so the byte after it is chosen knowing
  // the outcome. The copy on clk comes one byte late, and a byte after a
  // refused one would be taken first whenever TXE# rises for a single clock.
  // Only the last select below waits for the sample on clk_capture.
  logic [8:0] transmit_entries [TRANSMIT_DEPTH];
  logic [3:0] transmit_tail;
  logic [3:0] head_index, next_index;
  logic       head_half, next_half;
  (* keep *) logic [3:0] after_index;
  (* keep *) logic       after_half;
  logic [8:0] head_entry, after_entry;
  logic [7:0] head_byte, after_byte;
  logic       head_available, after_available;
  logic       taken;
  logic       transmit_push;

  // first pin byte the chip has not taken, and the one after it
  assign head_entry = transmit_entries[head_index[2:0]];

  always_comb begin
    if (head_entry[8] & ~head_half) begin
      after_index = head_index;
      after_half  = 1'b1;
    end else begin
      after_index = head_index + 4'd1;
      after_half  = 1'b0;
    end
  end

  assign after_entry     = transmit_entries[after_index[2:0]];
  assign head_byte       = (head_entry[8] & ~head_half) ? ESCAPE : head_entry[7:0];
  assign after_byte      = (after_entry[8] & ~after_half) ? ESCAPE : after_entry[7:0];
  assign head_available  = head_index != transmit_tail;
  assign after_available = after_index != transmit_tail;

  // the byte on the pins is the head byte whenever WR# is low
  assign taken          = write_strobe & ~txe_n_pin;
  assign next_index     = taken ? after_index : head_index;
  assign next_half      = taken ? after_half : head_half;
  assign transmit_ready = (transmit_tail - head_index) != 4'(TRANSMIT_DEPTH);
  assign transmit_push  = transmit_valid & transmit_ready & ~session_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      transmit_tail <= '0;
      head_index    <= '0;
      head_half     <= 1'b0;
    end else begin
      head_index <= next_index;
      head_half  <= next_half;

      // A session start keeps an escape pair whole. It comes from a byte read
      // while WR# is high, so no byte is taken at this edge.
      if (session_start)
        transmit_tail <= head_index + {3'd0, head_half};
      else if (transmit_push)
        transmit_tail <= transmit_tail + 4'd1;
    end

  always_ff @(posedge clk)
    if (transmit_push) transmit_entries[transmit_tail[2:0]] <= {transmit_escape, transmit_data};

  // direction control
  // The control is worked out twice, for the head byte staying on the pins
  // and for the byte after it, and the TXE# sample picks one. The keep holds
  // the two results apart, so the sample meets one select in the time from
  // its edge of clk_capture to the next edge of clk.
  typedef struct packed {
    mode_t      mode;
    logic [5:0] burst_count;
    logic       last_was_write;
    logic       rd_n;
    logic       wr_n;
    logic       oe_n;
    logic       drive;
    logic [7:0] data_out;
  } control_t;

  logic     receive_wanted;
  control_t control;

  assign receive_wanted = ~rxf_n_q & receive_room;

  for (genvar choice = 0; choice < 2; choice++) begin : g_control
    logic       send_available;
    logic [7:0] send_byte;
    logic       present, leave_read, leave_write;
    (* keep *) control_t result;

    assign send_available = choice ? after_available : head_available;
    assign send_byte      = choice ? after_byte : head_byte;

    always_comb begin
      result.mode        = mode;
      result.rd_n        = 1'b1;
      result.wr_n        = 1'b1;
      result.oe_n        = 1'b1;
      result.drive       = 1'b0;
      result.data_out    = 8'h00;
      present            = 1'b0;
      leave_read         = 1'b0;
      leave_write        = 1'b0;

      unique case (mode)
        // The last byte of a read lands two clocks after RD#, when the port
        // may already be idle. A session start then must not meet a new offer.
        MODE_IDLE: begin
          if (send_available & ~txe_n_q & ~session_start & ~(receive_wanted & last_was_write)) begin
            present         = 1'b1;
            result.wr_n     = 1'b0;
            result.drive    = 1'b1;
            result.data_out = send_byte;
            result.mode     = MODE_WRITE;
          end else if (receive_wanted) begin
            result.oe_n = 1'b0;
            result.mode = MODE_READ_ENABLE;
          end
        end

        // OE# goes low one cycle ahead of RD#
        MODE_READ_ENABLE: begin
          result.oe_n = 1'b0;
          result.rd_n = ~receive_room;
          result.mode = MODE_READ;
        end

        MODE_READ: begin
          if (rxf_n_q | ~receive_room)
            leave_read = rxf_n_q | send_available;
          else
            leave_read = send_available & (burst_count == 6'(BURST_LIMIT));
          if (leave_read) begin
            result.mode = MODE_IDLE;
          end else begin
            result.oe_n = 1'b0;
            result.rd_n = ~receive_room;
          end
        end

        // a refused byte is offered again on the next edge
        MODE_WRITE: begin
          leave_write = receive_wanted & (~send_available | txe_n_q | (burst_count == 6'(BURST_LIMIT)));
          if (send_available & ~leave_write) begin
            present         = 1'b1;
            result.wr_n     = 1'b0;
            result.drive    = 1'b1;
            result.data_out = send_byte;
          end else begin
            result.mode = MODE_IDLE;
          end
        end

        default: result.mode = MODE_IDLE;
      endcase

      // burst length and the last direction
      result.burst_count    = burst_count;
      result.last_was_write = last_was_write;
      if (result.mode != mode)
        result.burst_count = '0;
      else if ((present | byte_arrived) & (burst_count != 6'(BURST_LIMIT)))
        result.burst_count = burst_count + 6'd1;
      if (mode == MODE_WRITE && result.mode == MODE_IDLE)
        result.last_was_write = 1'b1;
      else if (mode == MODE_READ && result.mode == MODE_IDLE)
        result.last_was_write = 1'b0;
    end
  end

  assign control = taken ? g_control[1].result : g_control[0].result;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode           <= MODE_IDLE;
      burst_count    <= '0;
      last_was_write <= 1'b0;
    end else begin
      mode           <= control.mode;
      burst_count    <= control.burst_count;
      last_was_write <= control.last_was_write;
    end

  // One flop per pin holds the release of D, which is the polarity of the
  // i/o cell's tristate input, so that each can sit in its own i/o cell. The
  // keep stops synthesis from merging the eight into one.
  for (genvar i = 0; i < 8; i++) begin : g_release
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) data_release_q[i] <= 1'b1;
      else        data_release_q[i] <= ~control.drive;
  end

  // The pin samples have no reset. A sample is rewritten at every edge of
  // clk_capture and read only at the next edge of clk, and every flop that
  // reads it is in reset until the edge of clk that releases the domain, so
  // no sample from before the release is used. A reset of the samples would
  // have to be released in the time from an edge of clk to the next edge of
  // clk_capture, across the whole usb reset net.
  always_ff @(posedge clk_capture) begin
    data_in_pin <= usb_data_in;
    rxf_n_pin   <= usb_rxf_n;
    txe_n_pin   <= usb_txe_n;
  end

  // pins and their fabric copies
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_in_q         <= '0;
      rxf_n_q           <= 1'b1;
      txe_n_q           <= 1'b1;
      data_out_q        <= '0;
      rd_n_q            <= 1'b1;
      wr_n_q            <= 1'b1;
      oe_n_q            <= 1'b1;
      siwu_n_q          <= 1'b1;
      read_strobe       <= 1'b0;
      write_strobe      <= 1'b0;
      read_strobe_seen  <= 1'b0;
    end else begin
      data_in_q         <= data_in_pin;
      rxf_n_q           <= rxf_n_pin;
      txe_n_q           <= txe_n_pin;
      data_out_q        <= control.data_out;
      rd_n_q            <= control.rd_n;
      wr_n_q            <= control.wr_n;
      oe_n_q            <= control.oe_n;
      siwu_n_q          <= 1'b1;
      read_strobe       <= ~control.rd_n;
      write_strobe      <= ~control.wr_n;
      read_strobe_seen  <= read_strobe;
    end

endmodule
