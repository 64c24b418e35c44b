module host_usb_port (
  input  logic       clk,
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
  (* syn_useioff *) logic [7:0] data_in_q;
  (* syn_useioff *) logic       rxf_n_q;
  (* syn_useioff *) logic       txe_n_q;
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
  // in fabric copies. The copy one edge older is the pin level the chip saw
  // at the edge whose RXF# and TXE# samples are now in the input registers.
  logic read_strobe, write_strobe;
  logic read_strobe_seen, write_strobe_seen;

  logic       rd_n_next, wr_n_next, oe_n_next, drive_next;
  logic [7:0] data_out_next;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_READ_ENABLE,
    MODE_READ,
    MODE_WRITE
  } mode_t;

  mode_t      mode, mode_next;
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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)            escape_seen <= 1'b0;
    else if (byte_arrived) escape_seen <= ~escape_seen & (data_in_q == ESCAPE);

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
  // A byte goes to the pins only while no earlier byte is still waiting for
  // its TXE# sample. The result of an edge is known two clocks after the
  // byte was chosen, so a byte after a refused one could otherwise be taken
  // first whenever TXE# rises for a single clock.
  logic [8:0] transmit_entries [TRANSMIT_DEPTH];
  logic [3:0] transmit_tail;
  logic [3:0] head_index, next_index;
  logic       head_half, next_half;
  logic       head_escape;
  logic [8:0] next_entry;
  logic [7:0] send_byte;
  logic       send_available;
  logic       present, confirm, refuse, retry_wait;
  logic       transmit_push;

  assign confirm = write_strobe_seen & ~txe_n_q;
  assign refuse  = write_strobe_seen & txe_n_q;

  // first byte the chip has not taken, this edge included
  assign head_escape = transmit_entries[head_index[2:0]][8];

  always_comb begin
    next_index = head_index;
    next_half  = head_half;
    if (confirm) begin
      if (head_escape & ~head_half) begin
        next_half = 1'b1;
      end else begin
        next_half  = 1'b0;
        next_index = head_index + 4'd1;
      end
    end
  end

  assign next_entry     = transmit_entries[next_index[2:0]];
  assign send_byte      = (next_entry[8] & ~next_half) ? ESCAPE : next_entry[7:0];
  assign send_available = next_index != transmit_tail;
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

      // A session start keeps an escape pair whole. No byte is on its way
      // then, because a read begins only after the last write was sampled.
      if (session_start)
        transmit_tail <= next_index + {3'd0, next_half};
      else if (transmit_push)
        transmit_tail <= transmit_tail + 4'd1;
    end

  // Every second refused byte is offered again one clock later, so a
  // periodic TXE# pause cannot meet every retry.
  logic retry_late;

  assign retry_wait = refuse & retry_late;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      retry_late <= 1'b0;
    else if (refuse) retry_late <= ~retry_late;

  always_ff @(posedge clk)
    if (transmit_push) transmit_entries[transmit_tail[2:0]] <= {transmit_escape, transmit_data};

  // direction control
  logic receive_wanted;
  logic leave_read, leave_write;

  assign receive_wanted = ~rxf_n_q & receive_room;

  always_comb begin
    mode_next     = mode;
    rd_n_next     = 1'b1;
    wr_n_next     = 1'b1;
    oe_n_next     = 1'b1;
    drive_next    = 1'b0;
    data_out_next = 8'h00;
    present       = 1'b0;
    leave_read    = 1'b0;
    leave_write   = 1'b0;

    unique case (mode)
      MODE_IDLE: begin
        if (send_available & ~txe_n_q & ~write_strobe & ~(receive_wanted & last_was_write)) begin
          present       = 1'b1;
          wr_n_next     = 1'b0;
          drive_next    = 1'b1;
          data_out_next = send_byte;
          mode_next     = MODE_WRITE;
        end else if (receive_wanted) begin
          oe_n_next = 1'b0;
          mode_next = MODE_READ_ENABLE;
        end
      end

      // OE# goes low one cycle ahead of RD#
      MODE_READ_ENABLE: begin
        oe_n_next = 1'b0;
        rd_n_next = ~receive_room;
        mode_next = MODE_READ;
      end

      MODE_READ: begin
        if (rxf_n_q | ~receive_room)
          leave_read = rxf_n_q | send_available;
        else
          leave_read = send_available & (burst_count == 6'(BURST_LIMIT));
        if (leave_read) begin
          mode_next = MODE_IDLE;
        end else begin
          oe_n_next = 1'b0;
          rd_n_next = ~receive_room;
        end
      end

      MODE_WRITE: begin
        leave_write = receive_wanted & (~send_available | txe_n_q | (burst_count == 6'(BURST_LIMIT)));
        if (send_available & ~write_strobe & ~retry_wait & ~leave_write) begin
          present       = 1'b1;
          wr_n_next     = 1'b0;
          drive_next    = 1'b1;
          data_out_next = send_byte;
        end else if (leave_write | ~send_available) begin
          mode_next = MODE_IDLE;
        end else begin
          drive_next = 1'b1;
        end
      end

      default: mode_next = MODE_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode           <= MODE_IDLE;
      burst_count    <= '0;
      last_was_write <= 1'b0;
    end else begin
      mode <= mode_next;
      if (mode_next != mode)
        burst_count <= '0;
      else if ((present | byte_arrived) & (burst_count != 6'(BURST_LIMIT)))
        burst_count <= burst_count + 6'd1;
      if (mode == MODE_WRITE && mode_next == MODE_IDLE)
        last_was_write <= 1'b1;
      else if (mode == MODE_READ && mode_next == MODE_IDLE)
        last_was_write <= 1'b0;
    end

  // One flop per pin holds the release of D, which is the polarity of the
  // i/o cell's tristate input, so that each can sit in its own i/o cell. The
  // keep stops synthesis from merging the eight into one.
  for (genvar i = 0; i < 8; i++) begin : g_release
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) data_release_q[i] <= 1'b1;
      else        data_release_q[i] <= ~drive_next;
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
      write_strobe_seen <= 1'b0;
    end else begin
      data_in_q         <= usb_data_in;
      rxf_n_q           <= usb_rxf_n;
      txe_n_q           <= usb_txe_n;
      data_out_q        <= data_out_next;
      rd_n_q            <= rd_n_next;
      wr_n_q            <= wr_n_next;
      oe_n_q            <= oe_n_next;
      siwu_n_q          <= 1'b1;
      read_strobe       <= ~rd_n_next;
      write_strobe      <= ~wr_n_next;
      read_strobe_seen  <= read_strobe;
      write_strobe_seen <= write_strobe;
    end

endmodule
