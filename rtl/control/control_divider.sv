module control_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] dividend,
  input  logic [11:0] divisor,
  output logic        done,
  output logic [12:0] quotient
);

  logic [12:0] remainder;
  logic [12:0] numerator;
  logic [3:0]  step;
  logic        active;
  logic [13:0] trial;

  assign trial = {remainder, numerator[12]} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remainder <= '0;
      numerator <= '0;
      quotient  <= '0;
      step      <= '0;
      active    <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= '0;
        numerator <= dividend;
        quotient  <= '0;
        step      <= 4'd12;
        active    <= 1'b1;
      end else if (active) begin
        numerator <= numerator << 1;
        if (!trial[13]) begin
          remainder <= trial[12:0];
          quotient  <= {quotient[11:0], 1'b1};
        end else begin
          remainder <= {remainder[11:0], numerator[12]};
          quotient  <= {quotient[11:0], 1'b0};
        end
        step <= step - 4'd1;
        if (step == 4'd0) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end

endmodule
