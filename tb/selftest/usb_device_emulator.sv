`timescale 1ns / 1ps

module usb_device_emulator (
  input  logic       clk,
  inout  wire  [7:0] d,
  input  logic       rxf_n,
  input  logic       txe_n,
  output logic       rd_n,
  output logic       wr_n,
  output logic       oe_n,
  output logic       siwu_n,
  output logic [7:0] data_oe,
  output logic       layer_start,
  output logic       layer_f23,
  input  logic       layer_finished
);

  string fault;
  logic [7:0] data_out;

  assign d = data_oe[0] ? data_out : 8'bz;

  initial begin
    fault = "";
    void'($value$plusargs("device_fault=%s", fault));
    rd_n = 1'b1;
    wr_n = 1'b1;
    oe_n = 1'b1;
    siwu_n = 1'b1;
    data_oe = '0;
    data_out = '0;
    layer_start = 1'b0;
    layer_f23 = 1'b0;
  end

  logic [7:0] received [$];
  logic [7:0] outgoing [$];

  typedef enum int {IDLE, READ, WRITE} mode_t;
  mode_t mode = IDLE;
  int    read_run = 0;

  // pins
  always @(posedge clk) begin
    logic rxf_sample, txe_sample;
    logic [7:0] data_sample;
    rxf_sample = rxf_n;
    txe_sample = txe_n;
    data_sample = d;

    if (rd_n == 1'b0 && rxf_sample == 1'b0)
      received.push_back(data_sample);
    if (wr_n == 1'b0 && txe_sample == 1'b0)
      void'(outgoing.pop_front());

    case (mode)
      IDLE: begin
        if (outgoing.size() > 0) begin
          mode <= WRITE;
          data_oe <= 8'hFF;
          data_out <= outgoing[0];
          wr_n <= 1'b0;
        end else if (rxf_sample == 1'b0) begin
          mode <= READ;
          oe_n <= 1'b0;
          read_run <= 0;
          if (fault == "oe")
            rd_n <= 1'b0;
        end
      end
      READ: begin
        read_run <= read_run + 1;
        if (rxf_sample == 1'b1 || read_run > 40 || (outgoing.size() > 0 && read_run > 4)) begin
          mode <= IDLE;
          oe_n <= 1'b1;
          rd_n <= 1'b1;
        end else begin
          rd_n <= 1'b0;
          if (fault == "contention" && read_run == 3)
            data_oe <= 8'h01;
          else
            data_oe <= 8'h00;
        end
      end
      WRITE: begin
        if (outgoing.size() == 0) begin
          mode <= IDLE;
          data_oe <= 8'h00;
          wr_n <= 1'b1;
        end else
          data_out <= outgoing[0];
      end
      default: mode <= IDLE;
    endcase
  end

  // registers and memory
  logic [31:0] scratch = 0;
  logic [31:0] limiter = 32'h50;
  logic [31:0] mode_register = 0;
  logic [15:0] completed = 0;
  bit          busy = 0;
  bit          done = 0;
  bit          sdram_ready = 0;
  logic [7:0]  error_code = 0;
  logic [7:0]  memory [bit [31:0]];

  initial begin
    #5000.0 sdram_ready = 1;
  end

  function automatic logic [31:0] register_value(input logic [15:0] address);
    case (address)
      16'h0000: return 32'h4154_4E31;
      16'h0004: return scratch;
      16'h000C: return {completed, error_code, 2'b0, sdram_ready, 2'b0, error_code != 0, done, busy};
      16'h0010: return limiter;
      16'h0060: return mode_register;
      default:  return address >= 16'h0100 && address < 16'h0140 ? 32'(1000 + (address - 16'h0100) / 4) : 0;
    endcase
  endfunction

  function automatic void send(input logic [7:0] value);
    outgoing.push_back(value);
    if (value == 8'hA5 && fault != "escape")
      outgoing.push_back(8'h00);
  endfunction

  always @(posedge layer_finished) begin
    busy = 0;
    done = fault != "done";
    error_code = fault == "status" ? 8'h03 : 8'h00;
  end

  // protocol
  initial begin : parser
    logic [7:0] command [$];
    logic [7:0] value;
    bit escape;
    escape = 0;
    forever begin
      wait (received.size() > 0);
      value = received.pop_front();
      if (escape) begin
        escape = 0;
        if (value == 8'h01) begin
          command.delete();
          outgoing.delete();
          outgoing.push_back(8'hA5);
          outgoing.push_back(8'h01);
          continue;
        end else if (value != 8'h00)
          continue;
        value = 8'hA5;
      end else if (value == 8'hA5) begin
        escape = 1;
        continue;
      end
      command.push_back(value);
      execute(command);
    end
  end

  task automatic execute(inout logic [7:0] command [$]);
    logic [31:0] address;
    logic [31:0] data;
    int beats;
    case (command[0])
      8'h01: if (command.size() == 7) begin
        address = {16'h0, command[2], command[1]};
        data = {command[6], command[5], command[4], command[3]};
        if (address == 16'h0004) scratch = data;
        if (address == 16'h0010) limiter = data;
        if (address == 16'h0060) mode_register = data & 32'h0007_7F0F;
        if (address == 16'h0008 && data[0]) begin
          layer_f23 = fault == "mode" ? !mode_register[18] : mode_register[18];
          busy = 1;
          done = 0;
          error_code = 0;
          layer_start = 1'b1;
          #100.0 layer_start = 1'b0;
        end
        #300.0;
        send(fault == "response" ? 8'h80 : 8'h81);
        completed++;
        command.delete();
      end
      8'h02: if (command.size() == 3) begin
        address = {16'h0, command[2], command[1]};
        data = register_value(address[15:0]);
        #300.0;
        send(8'h82);
        for (int i = 0; i < 4; i++)
          send(data[8*i +: 8]);
        completed++;
        command.delete();
      end
      8'h03: if (command.size() >= 7) begin
        beats = int'({command[6], command[5]}) + 1;
        if (command.size() == 7 + 8 * beats) begin
          address = {command[4], command[3], command[2], command[1]};
          for (int i = 0; i < 8 * beats; i++)
            memory[address + i] = command[7 + i];
          #200.0;
          send(8'h83);
          send(8'h00);
          completed++;
          command.delete();
        end
      end
      8'h04: if (command.size() == 7) begin
        beats = int'({command[6], command[5]}) + 1;
        address = {command[4], command[3], command[2], command[1]};
        #200.0;
        send(8'h84);
        for (int i = 0; i < 8 * beats; i++) begin
          data[7:0] = memory.exists(address + i) ? memory[address + i] : 8'h00;
          if (fault == "data" && i == 13)
            data[7:0] ^= 8'h10;
          send(data[7:0]);
        end
        send(8'h00);
        completed++;
        command.delete();
      end
      default: command.delete();
    endcase
  endtask

endmodule
