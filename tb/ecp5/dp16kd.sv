// Behavioural model of the ECP5 DP16KD block RAM for the gate-level run.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  timeunit 1fs;
  timeprecision 1fs;

  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter CEAMUX = "CEA";
  parameter CEBMUX = "CEB";
  parameter OCEAMUX = "OCEA";
  parameter OCEBMUX = "OCEB";
  parameter WEAMUX = "WEA";
  parameter WEBMUX = "WEB";
  parameter RSTAMUX = "RSTA";
  parameter RSTBMUX = "RSTB";
  parameter INIT_DATA = "STATIC";

  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0;
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0;
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0;
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0;
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0;
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0;
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0;
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0;
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0;
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0;
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0;
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0;
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0;
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0;
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0;
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0;

  // ARRAY
  // 1,024 rows of 18 bits, bit 18r + c. The x1, x2 and x4 modes skip bits 8
  // and 17 of each row. The order of the two rows of a x36 word is assumed,
  // and matters only when the two ports use different widths.
  logic bits [18432];

  // Icarus takes no unpacked array parameter, so the 64 vectors are picked by
  // a case.
  function automatic logic [319:0] initval(int index);
    case (index)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = '0;
    endcase
  endfunction

  // Each INITVAL holds 16 rows of 20 bits, of which the low 18 are used.
  initial begin
    logic [319:0] vector;
    for (int row = 0; row < 1024; row++) begin
      vector = initval(row / 16);
      for (int c = 0; c < 18; c++)
        bits[18 * row + c] = vector[20 * (row % 16) + c];
    end
  end

  function automatic int unsigned bit_index(int width, logic [13:0] address, int k);
    int unsigned data_bit, row;
    case (width)
      36: return 18 * (2 * address[13:5] + k / 18) + k % 18;
      18: return 18 * address[13:4] + k;
      9: return 18 * address[13:4] + 9 * address[3] + k;
      default: begin
        data_bit = width == 4 ? 32'(address[13:2]) * 4 + k : width == 2 ? 32'(address[13:1]) * 2 + k : 32'(address) + k;
        row = data_bit / 16;
        return 18 * row + (data_bit % 16 < 8 ? data_bit % 16 : data_bit % 16 + 1);
      end
    endcase
  endfunction

  // A x18 or x36 write port takes its byte enables on the low address bits.
  function automatic logic byte_enabled(int width, logic [13:0] address, int k);
    if (width == 36) return address[k / 9];
    if (width == 18) return address[k / 9];
    return 1'b1;
  endfunction

  // CSDECODE is written "0bXYZ", the last three characters
  function automatic logic [2:0] decode(logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  localparam logic [2:0] SELECT_A = decode(CSDECODE_A);
  localparam logic [2:0] SELECT_B = decode(CSDECODE_B);

  // PORTS
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire enable_a = (CEAMUX == "INV" ? ~CEA : CEA) && {CSA2, CSA1, CSA0} == SELECT_A;
  wire enable_b = (CEBMUX == "INV" ? ~CEB : CEB) && {CSB2, CSB1, CSB0} == SELECT_B;
  wire output_enable_a = OCEAMUX == "INV" ? ~OCEA : OCEA;
  wire output_enable_b = OCEBMUX == "INV" ? ~OCEB : OCEB;
  wire write_a = WEAMUX == "INV" ? ~WEA : WEA;
  wire write_b = WEBMUX == "INV" ? ~WEB : WEB;
  wire reset_a = RSTAMUX == "INV" ? ~RSTA : RSTA;
  wire reset_b = RSTBMUX == "INV" ? ~RSTB : RSTB;

  // In the x36 mode port A writes {DIB, DIA} and port B reads onto {DOB, DOA}.
  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  logic [35:0] latch_a = '0, latch_b = '0;
  logic [35:0] register_a = '0, register_b = '0;

  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      for (int k = 0; k < DATA_WIDTH_A; k++)
        if (byte_enabled(DATA_WIDTH_A, address_a, k))
          bits[bit_index(DATA_WIDTH_A, address_a, k)] <= WIDE ? (k < 18 ? data_a[k] : data_b[k - 18]) : data_a[k];
      if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
        latch_a <= 36'(data_a);
    end

    if (enable_a && (!write_a || WRITEMODE_A == "READBEFOREWRITE") && !WIDE)
      for (int k = 0; k < DATA_WIDTH_A; k++)
        latch_a[k] <= bits[bit_index(DATA_WIDTH_A, address_a, k)];

    if (reset_a && REGMODE_A != "OUTREG")
      latch_a <= '0;

    if (reset_a)
      register_a <= '0;
    else if (output_enable_a)
      register_a <= latch_a;
  end

  always @(posedge clock_b) begin
    if (enable_b && write_b && !WIDE) begin
      for (int k = 0; k < DATA_WIDTH_B; k++)
        if (byte_enabled(DATA_WIDTH_B, address_b, k))
          bits[bit_index(DATA_WIDTH_B, address_b, k)] <= data_b[k];
      if (WRITEMODE_B == "WRITETHROUGH")
        latch_b <= 36'(data_b);
    end

    if (enable_b && (!write_b || WRITEMODE_B == "READBEFOREWRITE" || WIDE))
      for (int k = 0; k < DATA_WIDTH_B; k++)
        latch_b[k] <= bits[bit_index(DATA_WIDTH_B, address_b, k)];

    if (reset_b && REGMODE_B != "OUTREG")
      latch_b <= '0;

    if (reset_b)
      register_b <= '0;
    else if (output_enable_b)
      register_b <= latch_b;
  end

  // OUTPUTS
  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] port_a = WIDE ? out_b[17:0] : out_a[17:0];
  wire [17:0] port_b = WIDE ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = port_b;

  function automatic bit width_supported(int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_supported(DATA_WIDTH_A) || !width_supported(DATA_WIDTH_B))
      $fatal(1, "DP16KD %m: data width %0d/%0d not supported", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // The reset is modelled as synchronous in both modes. The netlist's
  // inferred blocks are ASYNC with RST tied low, so a pulse there stops the
  // run rather than pass unmodelled.
  always @(posedge reset_a or posedge reset_b)
    if (RESETMODE != "SYNC")
      $fatal(1, "DP16KD %m: RST pulse in RESETMODE %s, not modelled", RESETMODE);
endmodule
