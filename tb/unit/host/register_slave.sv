// register block stand-in with random ready and answer latency
module register_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        response_valid,
  output logic [31:0] read_data,
  input  logic [15:0] access_count
);

  localparam logic [31:0] ID = 32'h4154_4E31;

  logic [31:0] words [int];

  int ready_percent = 60;
  int max_latency   = 4;
  int extra_latency = 0;
  int errors;
  int accepted, answered;
  logic [48:0] log [$];

  logic        ready_draw, busy, immediate;
  int          countdown;
  logic        held_valid, held_write;
  logic [15:0] held_address;
  logic [31:0] held_data, answer;

  initial begin
    ready_draw = 1'b0;
    busy       = 1'b0;
    immediate  = 1'b0;
    held_valid = 1'b0;
    countdown  = 0;
  end

  function automatic logic [31:0] lookup(logic [15:0] offset);
    if (offset == 16'h0000) return ID;
    if (offset == 16'h000C) return {access_count, 16'h0000};
    if (words.exists(int'(offset))) return words[int'(offset)];
    return 32'h0;
  endfunction

  assign ready = ready_draw & ~busy;

  // an answer may come in the accepting cycle or after a latency
  always_comb begin
    response_valid = 1'b0;
    read_data      = 32'hDEAD_BEEF;
    if (valid && ready && immediate) begin
      response_valid = 1'b1;
      read_data      = write ? 32'h5A5A_5A5A : lookup(address);
    end else if (busy && countdown == 0) begin
      response_valid = 1'b1;
      read_data      = answer;
    end
  end

  task automatic protocol_error(string message);
    errors++;
    $display("%t register slave: %s", $realtime, message);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      ready_draw <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(valid && held_write == write && held_address == address && held_data == write_data))
        protocol_error("request changed or withdrawn before it was accepted");
      held_valid   <= valid && !ready;
      held_write   <= write;
      held_address <= address;
      held_data    <= write_data;

      if (busy) begin
        if (countdown == 0) begin
          busy <= 1'b0;
          answered++;
        end else begin
          countdown <= countdown - 1;
        end
      end

      if (valid && ready) begin
        accepted++;
        log.push_back({write, address, write_data});
        if (write && address != 16'h0000 && address != 16'h000C)
          words[int'(address)] = write_data;
        if (immediate) begin
          answered++;
        end else begin
          busy      <= 1'b1;
          countdown <= $urandom_range(max_latency) + extra_latency;
          answer    <= write ? 32'hA5A5_A5A5 : lookup(address);
        end
      end

      ready_draw <= $urandom_range(99) < ready_percent;
      immediate  <= $urandom_range(3) == 0 && extra_latency == 0;
    end
  end

endmodule
