// speed bridge stand-in for one channel, backed by a sparse memory of beats
module bridge_channel_model
  import npu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_valid,
  output logic            request_ready,
  input  bridge_request_t request,
  input  logic            write_valid,
  output logic            write_ready,
  input  logic [63:0]     write_data,
  input  logic [7:0]      write_mask,
  output logic            read_valid,
  output logic [63:0]     read_data,
  output logic            read_last,
  output logic            done_valid,
  output logic            done_error
);

  logic [63:0] memory [int];

  int request_percent = 50;
  int write_percent   = 70;
  int read_gap_percent = 20;
  int fail_burst      = -1;
  int errors;
  int bursts_accepted, bursts_done;
  bit active;

  typedef struct {
    bit          write;
    int          address;
    int          beats;
    bit          error;
  } burst_t;

  burst_t queue [$];
  burst_t current;
  int     beat_index, stall, done_delay;
  bit     finishing;

  initial begin
    request_ready = 1'b0;
    write_ready   = 1'b0;
    read_valid    = 1'b0;
    read_last     = 1'b0;
    read_data     = '0;
    done_valid    = 1'b0;
    done_error    = 1'b0;
    active        = 1'b0;
  end

  task automatic protocol_error(string message);
    errors++;
    $display("%t bridge: %s", $realtime, message);
  endtask

  function automatic logic [63:0] load(int beat_address);
    if (memory.exists(beat_address)) return memory[beat_address];
    return 64'h0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ready <= 1'b0;
      write_ready   <= 1'b0;
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      done_valid    <= 1'b0;
      active        = 1'b0;
      finishing     = 1'b0;
      queue.delete();
    end else begin
      done_valid <= 1'b0;
      read_valid <= 1'b0;
      read_last  <= 1'b0;

      // requests
      if (request_valid && request_ready) begin
        burst_t burst;
        if (request.address[2:0] != 3'd0) protocol_error("request address not a multiple of 8");
        if (int'(request.address[7:3]) + int'(request.beats) > 31) protocol_error("burst crosses a 256-byte boundary");
        if (int'(request.bytes) != 8 * (int'(request.beats) + 1)) protocol_error("request bytes do not match beats");
        burst.write   = request.write;
        burst.address = int'(request.address[25:3]);
        burst.beats   = int'(request.beats) + 1;
        burst.error   = fail_burst == 0;
        if (fail_burst >= 0) fail_burst--;
        queue.push_back(burst);
        bursts_accepted++;
      end
      request_ready <= $urandom_range(99) < request_percent;

      // write beats
      if (write_valid && write_ready) begin
        if (!active || !current.write || finishing) protocol_error("write beat outside a write burst");
        else begin
          if (write_mask != 8'hFF) protocol_error("write mask not all ones");
          memory[current.address + beat_index] = write_data;
          beat_index++;
          stall = 0;
          if (beat_index == current.beats) begin
            finishing  = 1'b1;
            done_delay = $urandom_range(4);
          end
        end
      end else if (active && current.write && !finishing && !write_valid) begin
        // a burst is requested only with all its beats at hand
        stall++;
        if (stall == 3) protocol_error("write burst stalled: beats were not all buffered");
      end
      write_ready <= $urandom_range(99) < write_percent;

      // read beats arrive without back-pressure
      if (active && !current.write && !finishing) begin
        if ($urandom_range(99) >= read_gap_percent) begin
          read_valid <= 1'b1;
          read_data  <= current.error ? 64'h0 : load(current.address + beat_index);
          beat_index++;
          if (beat_index == current.beats) begin
            read_last  <= 1'b1;
            finishing  = 1'b1;
            done_delay = $urandom_range(1) == 0 ? 0 : 1 + $urandom_range(3);
            if (done_delay == 0) begin
              done_valid <= 1'b1;
              done_error <= current.error;
              active     = 1'b0;
              bursts_done++;
            end
          end
        end
      end else if (active && finishing) begin
        if (done_delay > 0) done_delay--;
        if (done_delay == 0) begin
          done_valid <= 1'b1;
          done_error <= current.error;
          active     = 1'b0;
          bursts_done++;
        end
      end

      if (!active && queue.size() != 0) begin
        current    = queue.pop_front();
        active     = 1'b1;
        finishing  = 1'b0;
        beat_index = 0;
        stall      = 0;
      end
    end
  end

endmodule
