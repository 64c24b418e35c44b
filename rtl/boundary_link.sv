module boundary_link #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // sending unit
  input  logic             sender_clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // receiving unit
  input  logic             receiver_clear,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // sender, one credit per free buffer entry
  logic [DEPTH_LOG2:0] credits;
  logic                send;
  logic                leave_valid;
  logic [WIDTH-1:0]    leave_data;
  logic                credit_enter;
  logic                credit_leave;

  assign in_ready = credits != '0 && !sender_clear;
  assign send     = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      credits      <= (DEPTH_LOG2 + 1)'(DEPTH);
      leave_valid  <= 1'b0;
      credit_enter <= 1'b0;
    end else if (sender_clear) begin
      credits      <= (DEPTH_LOG2 + 1)'(DEPTH);
      leave_valid  <= 1'b0;
      credit_enter <= 1'b0;
    end else begin
      credits      <= credits - (DEPTH_LOG2 + 1)'(send) + (DEPTH_LOG2 + 1)'(credit_enter);
      leave_valid  <= send;
      credit_enter <= credit_leave;
    end

  always_ff @(posedge clk)
    if (send) leave_data <= in_data;

  // receiver
  // The head of the buffer is a register of its own, so the receiver's
  // decisions start from flops. A word that finds the head free goes
  // straight into it, which keeps the timing of a buffer without one.
  logic                  enter_valid;
  logic [WIDTH-1:0]      enter_data;
  logic [WIDTH-1:0]      buffer [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEPTH_LOG2:0]   count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  head_valid;
  logic [WIDTH-1:0]      head_data;
  logic                  pop, refill, from_buffer, to_buffer;

  assign out_valid   = head_valid;
  assign out_data    = head_data;
  assign pop         = out_valid && out_ready;
  assign refill      = !head_valid || pop;
  assign from_buffer = refill && stored != '0;
  assign to_buffer   = enter_valid && !(refill && stored == '0);
  assign count       = stored + (DEPTH_LOG2 + 1)'(head_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enter_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
      credit_leave  <= 1'b0;
    end else if (receiver_clear) begin
      enter_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
      credit_leave  <= 1'b0;
    end else begin
      enter_valid <= leave_valid;
      if (to_buffer) write_pointer <= write_pointer + 1'b1;
      if (from_buffer) read_pointer <= read_pointer + 1'b1;
      stored       <= stored + (DEPTH_LOG2 + 1)'(to_buffer) - (DEPTH_LOG2 + 1)'(from_buffer);
      if (refill) head_valid <= from_buffer || enter_valid;
      credit_leave <= pop;
    end

  always_ff @(posedge clk) begin
    enter_data <= leave_data;
    if (to_buffer) buffer[write_pointer] <= enter_data;
    if (refill) head_data <= (stored != '0) ? buffer[read_pointer] : enter_data;
  end

endmodule
