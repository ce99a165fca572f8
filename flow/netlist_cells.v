`timescale 1ps/1ps

// the ECP5 simulation library of Yosys has no MULT18X18D, so this model
// covers the two ways the design uses it and stops the simulation on any other
module MULT18X18D (
  input
    A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17, B16, B15,
    B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16, C15, C14, C13, C12,
    C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3,
    CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16, SRIA15, SRIA14,
    SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1,
    SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
    SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output
    SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
    SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12,
    SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17,
    ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
    ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7,
    ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11,
    ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31,
    P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  // the combinational multiplier, or operands and product registered on
  // CLK0 with CE0 and a synchronous RST0 (the use of mult_reg)
  localparam REGISTERED = REG_INPUTA_CLK == "CLK0";

  initial begin
    if (REGISTERED ? (REG_INPUTB_CLK != "CLK0" || REG_OUTPUT_CLK != "CLK0" || REG_INPUTA_CE != "CE0" ||
                      REG_INPUTB_CE != "CE0" || REG_OUTPUT_CE != "CE0" || RESETMODE != "SYNC")
                   : (REG_INPUTB_CLK != "NONE" || REG_OUTPUT_CLK != "NONE"))
      $fatal(1, "MULT18X18D %m: only the combinational and the fully registered multiplier are modelled");
    if (REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: C input, pipeline register and bypass are not modelled");
  end

  always @(SOURCEA or SOURCEB)
    if (SOURCEA || SOURCEB) $fatal(1, "MULT18X18D %m: shift inputs are not modelled");

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  reg  [17:0] a_q, b_q;
  reg  [35:0] p_q;
  wire [17:0] a = REGISTERED ? a_q : a_in;
  wire [17:0] b = REGISTERED ? b_q : b_in;
  wire signed [18:0] a_ext = {SIGNEDA & a[17], a};
  wire signed [18:0] b_ext = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_ext * b_ext;

  always @(posedge CLK0)
    if (RST0) begin
      a_q <= 18'd0;
      b_q <= 18'd0;
      p_q <= 36'd0;
    end else if (CE0) begin
      a_q <= a_in;
      b_q <= b_in;
      p_q <= product[35:0];
    end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = REGISTERED ? p_q : product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'd0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'd0;
endmodule

// the DP16KD of the ECP5 library of Yosys declares parameters and ports but no
// behaviour, so this model covers the ways synth_ecp5 uses the block: widths of
// 1, 2, 4, 9 or 18 on each port, or 36 with port A writing and port B reading, no
// output register and chip selects tied to their decode value
module DP16KD (
  input
    DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
    DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
    ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0, DIB17, DIB16, DIB15, DIB14,
    DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13,
    ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB,
    CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output
    DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
    DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
    DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // 1,024 rows of 18 bits, as in the INITVAL layout (16 rows of 20 bits a word)
  reg [17:0] rows [0:1023];

  task automatic load(input [7:0] index, input [319:0] value);
    for (int i = 0; i < 16; i++) rows[index * 16 + i] = value[i * 20 +: 18];
  endtask

  initial begin
    load(8'h00, INITVAL_00);
    load(8'h01, INITVAL_01);
    load(8'h02, INITVAL_02);
    load(8'h03, INITVAL_03);
    load(8'h04, INITVAL_04);
    load(8'h05, INITVAL_05);
    load(8'h06, INITVAL_06);
    load(8'h07, INITVAL_07);
    load(8'h08, INITVAL_08);
    load(8'h09, INITVAL_09);
    load(8'h0A, INITVAL_0A);
    load(8'h0B, INITVAL_0B);
    load(8'h0C, INITVAL_0C);
    load(8'h0D, INITVAL_0D);
    load(8'h0E, INITVAL_0E);
    load(8'h0F, INITVAL_0F);
    load(8'h10, INITVAL_10);
    load(8'h11, INITVAL_11);
    load(8'h12, INITVAL_12);
    load(8'h13, INITVAL_13);
    load(8'h14, INITVAL_14);
    load(8'h15, INITVAL_15);
    load(8'h16, INITVAL_16);
    load(8'h17, INITVAL_17);
    load(8'h18, INITVAL_18);
    load(8'h19, INITVAL_19);
    load(8'h1A, INITVAL_1A);
    load(8'h1B, INITVAL_1B);
    load(8'h1C, INITVAL_1C);
    load(8'h1D, INITVAL_1D);
    load(8'h1E, INITVAL_1E);
    load(8'h1F, INITVAL_1F);
    load(8'h20, INITVAL_20);
    load(8'h21, INITVAL_21);
    load(8'h22, INITVAL_22);
    load(8'h23, INITVAL_23);
    load(8'h24, INITVAL_24);
    load(8'h25, INITVAL_25);
    load(8'h26, INITVAL_26);
    load(8'h27, INITVAL_27);
    load(8'h28, INITVAL_28);
    load(8'h29, INITVAL_29);
    load(8'h2A, INITVAL_2A);
    load(8'h2B, INITVAL_2B);
    load(8'h2C, INITVAL_2C);
    load(8'h2D, INITVAL_2D);
    load(8'h2E, INITVAL_2E);
    load(8'h2F, INITVAL_2F);
    load(8'h30, INITVAL_30);
    load(8'h31, INITVAL_31);
    load(8'h32, INITVAL_32);
    load(8'h33, INITVAL_33);
    load(8'h34, INITVAL_34);
    load(8'h35, INITVAL_35);
    load(8'h36, INITVAL_36);
    load(8'h37, INITVAL_37);
    load(8'h38, INITVAL_38);
    load(8'h39, INITVAL_39);
    load(8'h3A, INITVAL_3A);
    load(8'h3B, INITVAL_3B);
    load(8'h3C, INITVAL_3C);
    load(8'h3D, INITVAL_3D);
    load(8'h3E, INITVAL_3E);
    load(8'h3F, INITVAL_3F);
  end

  function automatic bit narrow_or_18(input integer width);
    narrow_or_18 = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  initial begin
    if (!(DATA_WIDTH_A == 36 ? narrow_or_18(DATA_WIDTH_B) || DATA_WIDTH_B == 36
                             : narrow_or_18(DATA_WIDTH_A) && narrow_or_18(DATA_WIDTH_B)))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decodes other than 0b000 are not modelled");
  end

  always @(CSA2 or CSA1 or CSA0 or CSB2 or CSB1 or CSB0)
    if ({CSA2, CSA1, CSA0, CSB2, CSB1, CSB0} !== 6'b000000)
      $fatal(1, "DP16KD %m: chip selects must stay low");

  wire        clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire        async_a = (RESETMODE == "ASYNC") && RSTA;
  wire        async_b = (RESETMODE == "ASYNC") && RSTB;
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;
  reg [17:0] wide_low = 18'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    (DATA_WIDTH_B == 36) ? wide_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // A row holds two 9-bit halves. A word narrower than 9 bits sits in one half,
  // packed from its bit 0, and bit 8 of each half stays unused. Address bits 13:4
  // pick the row, and the bits below pick the word (3 at 9 bits, 3:2 at 4 bits,
  // 3:1 at 2 bits, 3:0 at 1 bit).
  function automatic integer offset_of(input integer width, input [13:0] address);
    integer per_half, word;
    per_half = (width >= 9) ? 1 : 8 / width;
    word = (width == 9) ? address[3] : (width == 4) ? address[3:2] : (width == 2) ? address[3:1] : address[3:0];
    offset_of = (word / per_half) * 9 + (word % per_half) * width;
  endfunction

  function automatic [17:0] read_word(input integer width, input [13:0] address, input [17:0] row);
    read_word = (width == 18) ? row : (row >> offset_of(width, address)) & ((18'd1 << width) - 18'd1);
  endfunction

  // at 18 bits address bits 1:0 enable the 9-bit bytes of a write
  function automatic [17:0] write_word(input integer width, input [13:0] address, input [17:0] row,
                                       input [17:0] value);
    reg [17:0] mask;
    if (width == 18)
      mask = {{9{address[1]}}, {9{address[0]}}};
    else
      mask = ((18'd1 << width) - 18'd1) << offset_of(width, address);
    write_word = (row & ~mask) | ((width == 18 ? value : value << offset_of(width, address)) & mask);
  endfunction

  wire [17:0] row_a = rows[address_a[13:4]];
  wire [17:0] row_b = rows[address_b[13:4]];
  wire [17:0] merged_a = write_word(DATA_WIDTH_A, address_a, row_a, data_a);
  wire [17:0] merged_b = write_word(DATA_WIDTH_B, address_b, row_b, data_b);

  // port A, or the write side at 36 bits
  always @(posedge clock_a or posedge async_a) begin
    if (async_a) begin
      out_a <= 18'd0;
    end else if (DATA_WIDTH_A == 36) begin
      if (CEA && WEA) begin
        rows[{address_a[13:5], 1'b0}] <= write_word(18, {12'd0, address_a[1:0]}, rows[{address_a[13:5], 1'b0}], data_a);
        rows[{address_a[13:5], 1'b1}] <= write_word(18, {12'd0, address_a[3:2]}, rows[{address_a[13:5], 1'b1}], data_b);
      end
    end else if (RESETMODE == "SYNC" && RSTA) begin
      out_a <= 18'd0;
    end else if (CEA) begin
      if (WEA) begin
        rows[address_a[13:4]] <= merged_a;
        if (WRITEMODE_A == "READBEFOREWRITE") out_a <= read_word(DATA_WIDTH_A, address_a, row_a);
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= read_word(DATA_WIDTH_A, address_a, merged_a);
      end else begin
        out_a <= read_word(DATA_WIDTH_A, address_a, row_a);
      end
    end
  end

  // port B, or the read side of both halves at 36 bits
  always @(posedge clock_b or posedge async_b) begin
    if (async_b || (RESETMODE == "SYNC" && RSTB)) begin
      out_b <= 18'd0;
      wide_low <= 18'd0;
    end else if (CEB) begin
      if (DATA_WIDTH_B == 36) begin
        wide_low <= rows[{address_b[13:5], 1'b0}];
        out_b <= rows[{address_b[13:5], 1'b1}];
      end else if (WEB) begin
        rows[address_b[13:4]] <= merged_b;
        if (WRITEMODE_B == "READBEFOREWRITE") out_b <= read_word(DATA_WIDTH_B, address_b, row_b);
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= read_word(DATA_WIDTH_B, address_b, merged_b);
      end else begin
        out_b <= read_word(DATA_WIDTH_B, address_b, row_b);
      end
    end
  end
endmodule
