// FT245 synchronous FIFO chip as seen from its device side
module usb_fifo_chip (
  input  logic       clk,
  output logic [7:0] data_to_device,
  input  logic [7:0] data_from_device,
  input  logic [7:0] data_oe,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  logic [7:0] to_device [$];
  logic [7:0] to_host [$];
  logic [7:0] received [$];

  // behaviour knobs, set by the testbench
  int tx_capacity       = 64;
  int txe_pause_percent = 2;
  int rxf_pause_percent = 2;
  int drain_percent     = 80;
  bit host_reading      = 1'b1;
  int txe_pause_minimum = 1;

  // single-edge pauses on demand: every period-th edge from phase, or one edge
  int     txe_period = 0, txe_phase = 0, rxf_period = 0, rxf_phase = 0;
  longint txe_single = -1, rxf_single = -1;
  longint edge_count = 0;

  // a one-edge RXF# pause after every 0xA5 taken, so the byte after an
  // escape lands after the device has decided to stop reading
  bit rxf_pause_after_escape = 1'b0;
  bit escape_taken;

  // single-edge pauses that met a strobe
  int short_txe_refusals, short_rxf_misses;

  // A flag raised at byte k of a stream goes high just after the edge at
  // which the device strobes for that byte, and only until the next edge,
  // so the byte meets the flag at exactly one edge and must move at a later
  // one. The chip may change its flags up to 9 ns after its edge.
  int         txe_raise_at = -1, rxf_raise_at = -1;
  int         txe_stream, rxf_stream;
  int         txe_raises, rxf_raises;
  logic [7:0] txe_raise_byte;
  logic       txe_level, rxf_level;
  logic       txe_raise, rxf_raise;

  assign txe_n = txe_level | txe_raise;
  assign rxf_n = rxf_level | rxf_raise;

  // bytes that crossed the pins toward the host while recording
  bit         recording;
  logic [7:0] host_record [$];

  int errors;
  int bytes_in, bytes_out;

  int         txe_pause_left, rxf_pause_left, txe_high_edges;
  logic       oe_n_last;
  logic [1:0] txe_history, rxf_history, refused_history, missed_history;
  logic [7:0] head_byte, noise;

  initial begin
    rxf_level = 1'b1;
    txe_level = 1'b1;
    rxf_raise = 1'b0;
    txe_raise = 1'b0;
    oe_n_last = 1'b1;
    head_byte = 8'h00;
    noise     = 8'h00;
    void'($value$plusargs("txe_pause_minimum=%d", txe_pause_minimum));
    txe_history     = 2'b11;
    rxf_history     = 2'b11;
    refused_history = 2'b00;
    missed_history  = 2'b00;
  end

  function automatic bit pulse(longint count, int period, int phase, longint single);
    return count == single || (period > 0 && int'(count % longint'(period)) == phase);
  endfunction

  // D carries the chip byte while OE# is low, otherwise the device byte or noise
  assign data_to_device = !oe_n ? head_byte : (data_oe == 8'hFF ? data_from_device : noise);

  task automatic protocol_error(string message);
    errors++;
    $display("%t chip: %s", $realtime, message);
  endtask

  task automatic purge();
    to_device.delete();
    to_host.delete();
    received.delete();
  endtask

  always @(posedge clk) begin
    edge_count++;

    // pins as they stand at this edge
    if (data_oe != 8'h00 && !oe_n) protocol_error("device drives D while OE# is low");
    if (data_oe != 8'h00 && data_oe != 8'hFF) protocol_error("device drives part of D");
    if (!rd_n && oe_n_last) protocol_error("RD# low without OE# low one cycle before");
    if (!rd_n && !wr_n) protocol_error("RD# and WR# low together");
    if (!wr_n && data_oe != 8'hFF) protocol_error("WR# low while D is not driven");
    if (!siwu_n) protocol_error("SIWU# low");

    escape_taken = 1'b0;
    if (!rd_n && !rxf_n) begin
      if (to_device.size() == 0) protocol_error("chip model read from an empty buffer");
      else begin
        escape_taken = to_device.pop_front() == 8'hA5;
        bytes_in++;
        rxf_stream++;
      end
    end
    if (!wr_n && !txe_n) begin
      to_host.push_back(data_from_device);
      bytes_out++;
      txe_stream++;
      if (recording) host_record.push_back(data_from_device);
    end
    oe_n_last = oe_n;

    // a strobe met a pause of one edge, judged one edge later
    if (refused_history[0] && !txe_n && !txe_history[1]) short_txe_refusals++;
    if (missed_history[0] && !rxf_n && !rxf_history[1]) short_rxf_misses++;
    refused_history = {refused_history[0], !wr_n && txe_n};
    missed_history  = {missed_history[0], !rd_n && rxf_n};
    txe_history     = {txe_history[0], txe_n};
    rxf_history     = {rxf_history[0], rxf_n};

    if (host_reading && to_host.size() != 0 && $urandom_range(99) < drain_percent)
      received.push_back(to_host.pop_front());

    // TXE# stays high for txe_pause_minimum edges once it rises
    if (txe_pause_left > 0) txe_pause_left--;
    else if ($urandom_range(999) < 10 * txe_pause_percent) txe_pause_left = 1 + $urandom_range(8);
    if (txe_n) txe_high_edges++;
    else       txe_high_edges = 0;
    txe_level <= (to_host.size() >= tx_capacity) || txe_pause_left > 0 || (txe_n && txe_high_edges < txe_pause_minimum)
                 || pulse(edge_count + 1, txe_period, txe_phase, txe_single);

    if (rxf_pause_left > 0) rxf_pause_left--;
    else if ($urandom_range(999) < 10 * rxf_pause_percent) rxf_pause_left = 1 + $urandom_range(5);
    rxf_level <= to_device.size() == 0 || rxf_pause_left > 0 || pulse(edge_count + 1, rxf_period, rxf_phase, rxf_single)
                 || (rxf_pause_after_escape && escape_taken);
    head_byte <= to_device.size() != 0 ? to_device[0] : 8'($urandom);
    noise     <= 8'($urandom);
  end

  // the strobes seen here are those the device launched at this edge
  always @(posedge clk) begin
    #1;
    txe_raise = 1'b0;
    rxf_raise = 1'b0;
    if (txe_raise_at >= 0 && txe_stream == txe_raise_at && !wr_n && !txe_level) begin
      txe_raise      = 1'b1;
      txe_raise_at   = -1;
      txe_raise_byte = data_from_device;
      txe_raises++;
    end
    if (rxf_raise_at >= 0 && rxf_stream == rxf_raise_at && !rd_n && !rxf_level) begin
      rxf_raise    = 1'b1;
      rxf_raise_at = -1;
      rxf_raises++;
    end
  end

endmodule
