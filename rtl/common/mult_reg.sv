// signed multiply with the operands and the product registered inside the
// DSP block, so that neither the route into the block nor the one out of it
// shares a cycle with the multiplier: p is a * b of two enabled cycles before
module mult_reg #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                               clk,
  input  logic                               enable,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  p
);

  if (A_WIDTH > 18 || B_WIDTH > 18) begin : g_width_check
    $error("mult_reg: operands above 18 bits");
  end

`ifdef SYNTHESIS
  logic [17:0] a_full;
  logic [17:0] b_full;
  logic [35:0] p_full;

  assign a_full = 18'(a);
  assign b_full = 18'(b);

  // the cascade inputs SRIA and SRIB stay open, since they have no route from the fabric and
  // a tie to 0 makes routing fail
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
    .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE0"), .REG_INPUTB_RST("RST0"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
    .GSR("DISABLED"), .RESETMODE("SYNC"), .SOURCEB_MODE("B_SHIFT")
  ) u_mult (
    .A17(a_full[17]), .A16(a_full[16]), .A15(a_full[15]), .A14(a_full[14]), .A13(a_full[13]),
    .A12(a_full[12]), .A11(a_full[11]), .A10(a_full[10]), .A9(a_full[9]), .A8(a_full[8]),
    .A7(a_full[7]), .A6(a_full[6]), .A5(a_full[5]), .A4(a_full[4]), .A3(a_full[3]),
    .A2(a_full[2]), .A1(a_full[1]), .A0(a_full[0]),
    .B17(b_full[17]), .B16(b_full[16]), .B15(b_full[15]), .B14(b_full[14]), .B13(b_full[13]),
    .B12(b_full[12]), .B11(b_full[11]), .B10(b_full[10]), .B9(b_full[9]), .B8(b_full[8]),
    .B7(b_full[7]), .B6(b_full[6]), .B5(b_full[5]), .B4(b_full[4]), .B3(b_full[3]),
    .B2(b_full[2]), .B1(b_full[1]), .B0(b_full[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0),
    .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0),
    .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(enable), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P35(p_full[35]), .P34(p_full[34]), .P33(p_full[33]), .P32(p_full[32]), .P31(p_full[31]),
    .P30(p_full[30]), .P29(p_full[29]), .P28(p_full[28]), .P27(p_full[27]), .P26(p_full[26]),
    .P25(p_full[25]), .P24(p_full[24]), .P23(p_full[23]), .P22(p_full[22]), .P21(p_full[21]),
    .P20(p_full[20]), .P19(p_full[19]), .P18(p_full[18]), .P17(p_full[17]), .P16(p_full[16]),
    .P15(p_full[15]), .P14(p_full[14]), .P13(p_full[13]), .P12(p_full[12]), .P11(p_full[11]),
    .P10(p_full[10]), .P9(p_full[9]), .P8(p_full[8]), .P7(p_full[7]), .P6(p_full[6]),
    .P5(p_full[5]), .P4(p_full[4]), .P3(p_full[3]), .P2(p_full[2]), .P1(p_full[1]), .P0(p_full[0]),
    .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(), .SROA11(), .SROA10(),
    .SROA9(), .SROA8(), .SROA7(), .SROA6(), .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(),
    .SROA0(), .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(), .SROB11(),
    .SROB10(), .SROB9(), .SROB8(), .SROB7(), .SROB6(), .SROB5(), .SROB4(), .SROB3(), .SROB2(),
    .SROB1(), .SROB0(), .ROA17(), .ROA16(), .ROA15(), .ROA14(), .ROA13(), .ROA12(), .ROA11(),
    .ROA10(), .ROA9(), .ROA8(), .ROA7(), .ROA6(), .ROA5(), .ROA4(), .ROA3(), .ROA2(), .ROA1(),
    .ROA0(), .ROB17(), .ROB16(), .ROB15(), .ROB14(), .ROB13(), .ROB12(), .ROB11(), .ROB10(),
    .ROB9(), .ROB8(), .ROB7(), .ROB6(), .ROB5(), .ROB4(), .ROB3(), .ROB2(), .ROB1(), .ROB0(),
    .ROC17(), .ROC16(), .ROC15(), .ROC14(), .ROC13(), .ROC12(), .ROC11(), .ROC10(), .ROC9(),
    .ROC8(), .ROC7(), .ROC6(), .ROC5(), .ROC4(), .ROC3(), .ROC2(), .ROC1(), .ROC0(),
    .SIGNEDP());

  assign p = p_full[A_WIDTH+B_WIDTH-1:0];
`else
  logic signed [A_WIDTH-1:0] a_q;
  logic signed [B_WIDTH-1:0] b_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      a_q <= a;
      b_q <= b;
      p <= a_q * b_q;
    end
  end
`endif

endmodule
