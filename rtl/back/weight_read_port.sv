module weight_read_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       layer_abort,
  input  logic       read_enable,
  input  logic [8:0] read_address,
  input  logic       parameter_read_enable,
  input  logic [6:0] parameter_read_address,
  output logic       read_enable_entered,
  output logic [8:0] read_address_entered,
  output logic       parameter_read_enable_entered,
  output logic [6:0] parameter_read_address_entered
);

  // Cleared with the lane control's read pipeline. The keep holds these
  // registers in the lane's hierarchy against any flop of the same function
  // that synthesis finds elsewhere.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_entered            <= 1'b0;
      read_address_entered           <= '0;
      parameter_read_enable_entered  <= 1'b0;
      parameter_read_address_entered <= '0;
    end else if (layer_abort) begin
      read_enable_entered            <= 1'b0;
      read_address_entered           <= '0;
      parameter_read_enable_entered  <= 1'b0;
      parameter_read_address_entered <= '0;
    end else begin
      read_enable_entered            <= read_enable;
      read_address_entered           <= read_address;
      parameter_read_enable_entered  <= parameter_read_enable;
      parameter_read_address_entered <= parameter_read_address;
    end
  end

endmodule
