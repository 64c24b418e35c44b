`timescale 1ns / 1ps

// Command sequences the controller cannot produce, to see the model's own
// checks fire. Each run plays one sequence, named by +sequence=.
module sdram_model_tb;

  logic        clk = 1'b0;
  logic        cke = 1'b1;
  logic [3:0]  command = 4'b0111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic [31:0] dq_oe = '0;
  logic [31:0] dq_value;
  logic        dq_valid;
  int          drivers;
  logic        reinit = 1'b0;

  always #(5ns) clk = ~clk;

  sdram_model chip (
    .clk, .cke, .cs_n (command[3]), .ras_n (command[2]), .cas_n (command[1]), .we_n (command[0]),
    .ba, .a, .dqm, .dq_from_controller (dq_out), .dq_oe, .dq_value, .dq_valid, .drivers, .reinit
  );

  localparam logic [3:0] NOP = 4'b0111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100,
                         PRECHARGE = 4'b0010, REFRESH = 4'b0001, MODE = 4'b0000;

  // commands change on the falling edge, the model samples on the rising one
  task automatic issue(logic [3:0] code, logic [1:0] bank = 2'd0, logic [12:0] address = '0,
                       bit drive = 0);
    @(negedge clk);
    command = code;
    ba = bank;
    a = address;
    dq_oe = drive ? '1 : '0;
    @(negedge clk);
    command = NOP;
    dq_oe = '0;
  endtask

  // the same, on the edge right after the previous command
  task automatic follow(logic [3:0] code, logic [1:0] bank = 2'd0, logic [12:0] address = '0);
    command = code;
    ba = bank;
    a = address;
    @(negedge clk);
    command = NOP;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic initialize(bit with_mode = 1);
    idle(10000);
    issue(PRECHARGE, 0, 13'h400);
    idle(2);
    repeat (8) begin
      issue(REFRESH);
      idle(6);
    end
    if (with_mode) begin
      issue(MODE, 0, 13'h030);
      idle(2);
    end
  endtask

  string sequence_name = "legal";

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    case (sequence_name)
      "legal": begin
        initialize();
        issue(ACTIVE, 1, 13'd5);
        idle(1);
        issue(WRITE, 1, 13'd4, 1);
        issue(READ, 1, 13'd4);
        idle(5);
        issue(PRECHARGE, 1);
        idle(2);
      end
      "trrd": begin
        initialize();
        issue(ACTIVE, 0, 13'd1);
        follow(ACTIVE, 1, 13'd1);
        idle(4);
      end
      "read_drive": begin
        initialize();
        issue(ACTIVE, 2, 13'd7);
        idle(1);
        issue(READ, 2, 13'd0);
        idle(1);
        issue(WRITE, 2, 13'd1, 1);
        idle(4);
      end
      "mode_open": begin
        initialize(0);
        issue(ACTIVE, 3, 13'd2);
        idle(6);
        issue(MODE, 0, 13'h030);
        idle(2);
      end
      "mode_trp": begin
        initialize(0);
        issue(PRECHARGE, 0, 13'h400);
        follow(MODE, 0, 13'h030);
        idle(2);
      end
      "reset_open": begin
        initialize();
        issue(ACTIVE, 0, 13'd3);
        idle(2);
        reinit = 1'b1;
        idle(2);
      end
      "tmrd": begin
        initialize(0);
        issue(MODE, 0, 13'h030);
        follow(ACTIVE, 0, 13'd1);
        idle(2);
      end
      default: $fatal(1, "unknown sequence %s", sequence_name);
    endcase
    $display("sequence %s: %0d model errors", sequence_name, chip.errors);
    $finish;
  end

endmodule
