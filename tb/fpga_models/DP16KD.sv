`timescale 1ns / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  logic DIA0,
  input  logic DIA1,
  input  logic DIA2,
  input  logic DIA3,
  input  logic DIA4,
  input  logic DIA5,
  input  logic DIA6,
  input  logic DIA7,
  input  logic DIA8,
  input  logic DIA9,
  input  logic DIA10,
  input  logic DIA11,
  input  logic DIA12,
  input  logic DIA13,
  input  logic DIA14,
  input  logic DIA15,
  input  logic DIA16,
  input  logic DIA17,
  input  logic ADA0,
  input  logic ADA1,
  input  logic ADA2,
  input  logic ADA3,
  input  logic ADA4,
  input  logic ADA5,
  input  logic ADA6,
  input  logic ADA7,
  input  logic ADA8,
  input  logic ADA9,
  input  logic ADA10,
  input  logic ADA11,
  input  logic ADA12,
  input  logic ADA13,
  input  logic CEA,
  input  logic OCEA,
  input  logic CLKA,
  input  logic WEA,
  input  logic CSA0,
  input  logic CSA1,
  input  logic CSA2,
  input  logic RSTA,
  output logic DOA0,
  output logic DOA1,
  output logic DOA2,
  output logic DOA3,
  output logic DOA4,
  output logic DOA5,
  output logic DOA6,
  output logic DOA7,
  output logic DOA8,
  output logic DOA9,
  output logic DOA10,
  output logic DOA11,
  output logic DOA12,
  output logic DOA13,
  output logic DOA14,
  output logic DOA15,
  output logic DOA16,
  output logic DOA17,
  input  logic DIB0,
  input  logic DIB1,
  input  logic DIB2,
  input  logic DIB3,
  input  logic DIB4,
  input  logic DIB5,
  input  logic DIB6,
  input  logic DIB7,
  input  logic DIB8,
  input  logic DIB9,
  input  logic DIB10,
  input  logic DIB11,
  input  logic DIB12,
  input  logic DIB13,
  input  logic DIB14,
  input  logic DIB15,
  input  logic DIB16,
  input  logic DIB17,
  input  logic ADB0,
  input  logic ADB1,
  input  logic ADB2,
  input  logic ADB3,
  input  logic ADB4,
  input  logic ADB5,
  input  logic ADB6,
  input  logic ADB7,
  input  logic ADB8,
  input  logic ADB9,
  input  logic ADB10,
  input  logic ADB11,
  input  logic ADB12,
  input  logic ADB13,
  input  logic CEB,
  input  logic OCEB,
  input  logic CLKB,
  input  logic WEB,
  input  logic CSB0,
  input  logic CSB1,
  input  logic CSB2,
  input  logic RSTB,
  output logic DOB0,
  output logic DOB1,
  output logic DOB2,
  output logic DOB3,
  output logic DOB4,
  output logic DOB5,
  output logic DOB6,
  output logic DOB7,
  output logic DOB8,
  output logic DOB9,
  output logic DOB10,
  output logic DOB11,
  output logic DOB12,
  output logic DOB13,
  output logic DOB14,
  output logic DOB15,
  output logic DOB16,
  output logic DOB17
);

  // Storage is 1024 rows of 18 bits. A 36-bit word takes two rows, a 9-bit
  // word half a row, and 4, 2 and 1 bit words sit inside the 9-bit halves.
  logic [17:0] memory [1024];
  logic [17:0] data_in [2];
  logic [13:0] address [2];
  logic [17:0] data_out [2];

  assign data_in[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out[0];
  assign data_in[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out[1];
  function automatic logic [319:0] init_block(int index);
    case (index)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial begin
    logic [319:0] block;
    for (int row = 0; row < 1024; row++) begin
      block = init_block(row / 16);
      memory[row] = block[(row % 16) * 20 +: 18];
    end
  end

  // bit offset of a narrow word inside its row
  function automatic int offset(int width, logic [13:0] at);
    case (width)
      9:       return 9 * at[3];
      4:       return 9 * at[3] + 4 * at[2];
      2:       return 9 * at[3] + 2 * at[2:1];
      1:       return 9 * at[3] + at[2:0];
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] narrow_mask(int width);
    case (width)
      9:       return 18'h001ff;
      4:       return 18'h0000f;
      2:       return 18'h00003;
      1:       return 18'h00001;
      default: return 18'h3ffff;
    endcase
  endfunction

  function automatic logic [17:0] read_row(int width, logic [13:0] at);
    logic [17:0] row;
    row = memory[at[13:4]];
    if (width >= 18)
      return row;
    return (row >> offset(width, at)) & narrow_mask(width);
  endfunction

  task automatic write_row(int width, logic [13:0] at, logic [17:0] data);
    logic [17:0] row, mask;
    row = memory[at[13:4]];
    if (width == 18) begin
      mask = {{9{at[1]}}, {9{at[0]}}};
      memory[at[13:4]] = (row & ~mask) | (data & mask);
    end else begin
      mask = narrow_mask(width) << offset(width, at);
      memory[at[13:4]] = (row & ~mask) | ((data << offset(width, at)) & mask);
    end
  endtask

  function automatic logic selected(string decode, logic [2:0] select);
    return select == {decode[4] == "1", decode[3] == "1", decode[2] == "1"};
  endfunction

  logic clock_a, clock_b, async_reset_a, async_reset_b;
  assign clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  assign async_reset_a = RESETMODE == "ASYNC" && RSTA === 1'b1;
  assign async_reset_b = RESETMODE == "ASYNC" && RSTB === 1'b1;

  // port A, the 36-bit write port in pseudo dual port mode
  logic [17:0] latch_a, register_a;

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a) begin
      latch_a    <= '0;
      register_a <= '0;
    end else begin
      if (OCEA)
        register_a <= latch_a;
      if (CEA && selected(CSDECODE_A, {CSA2, CSA1, CSA0})) begin
        if (RESETMODE == "SYNC" && RSTA) begin
          latch_a    <= '0;
          register_a <= '0;
        end else if (DATA_WIDTH_A == 36) begin
          logic [13:0] low, high;
          low  = {address[0][13:5], 1'b0, 2'b00, address[0][1:0]};
          high = {address[0][13:5], 1'b1, 2'b00, address[0][3:2]};
          write_row(18, low, data_in[0]);
          write_row(18, high, data_in[1]);
        end else begin
          logic [17:0] old;
          old = read_row(DATA_WIDTH_A, address[0]);
          if (WEA) begin
            write_row(DATA_WIDTH_A, address[0], data_in[0]);
            if (WRITEMODE_A == "WRITETHROUGH")
              latch_a <= read_row(DATA_WIDTH_A, address[0]);
            else if (WRITEMODE_A == "READBEFOREWRITE")
              latch_a <= old;
          end else begin
            latch_a <= old;
          end
        end
      end
    end

  // port B, the 36-bit read port in pseudo dual port mode
  logic [17:0] latch_b, register_b, latch_wide, register_wide;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) begin
      latch_b       <= '0;
      register_b    <= '0;
      latch_wide    <= '0;
      register_wide <= '0;
    end else begin
      if (OCEB) begin
        register_b    <= latch_b;
        register_wide <= latch_wide;
      end
      if (CEB && selected(CSDECODE_B, {CSB2, CSB1, CSB0})) begin
        if (RESETMODE == "SYNC" && RSTB) begin
          latch_b       <= '0;
          register_b    <= '0;
          latch_wide    <= '0;
          register_wide <= '0;
        end else if (DATA_WIDTH_B == 36) begin
          latch_wide <= memory[{address[1][13:5], 1'b0}];
          latch_b    <= memory[{address[1][13:5], 1'b1}];
        end else begin
          logic [17:0] old;
          old = read_row(DATA_WIDTH_B, address[1]);
          if (WEB) begin
            write_row(DATA_WIDTH_B, address[1], data_in[1]);
            if (WRITEMODE_B == "WRITETHROUGH")
              latch_b <= read_row(DATA_WIDTH_B, address[1]);
            else if (WRITEMODE_B == "READBEFOREWRITE")
              latch_b <= old;
          end else begin
            latch_b <= old;
          end
        end
      end
    end

  // outputs
  logic [17:0] port_a_out, port_b_out, wide_out;
  assign port_a_out = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign port_b_out = REGMODE_B == "OUTREG" ? register_b : latch_b;
  assign wide_out   = REGMODE_B == "OUTREG" ? register_wide : latch_wide;
  assign data_out[0] = DATA_WIDTH_B == 36 ? wide_out : port_a_out;
  assign data_out[1] = port_b_out;

  function automatic logic legal_width(int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      $fatal(1, "%m: unsupported data width %0d or %0d", DATA_WIDTH_A, DATA_WIDTH_B);

endmodule
