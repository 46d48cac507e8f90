module calib_channel #(
  parameter int SHIFT = 17
) (
  input  logic                clk_sys,
  input  logic [11:0]         raw,
  input  logic [13:0]         pedestal,
  input  logic [15:0]         gain,
  output logic signed [21:0]  value
);

  logic signed [15:0] difference;
  logic [17:0] operand_a;
  logic [17:0] operand_b;
  logic [32:0] product_word;
  logic signed [32:0] product;

  // pedestal removal, taken with the gain into the multiplier's input registers
  assign difference = $signed({2'b00, raw, 2'b00}) - $signed({2'b00, pedestal});
  assign operand_a = 18'(difference);
  assign operand_b = {2'b00, gain};

  // input and output registers of the cell give the two cycles of the product, because
  // yosys does not move fabric registers into the cell
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED"),
    .RESETMODE("SYNC")
  ) multiplier (
    .CLK0(clk_sys), .CLK1(), .CLK2(), .CLK3(),
    .CE0(1'b1), .CE1(), .CE2(), .CE3(),
    .RST0(1'b0), .RST1(), .RST2(), .RST3(),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .A17(operand_a[17]), .A16(operand_a[16]), .A15(operand_a[15]), .A14(operand_a[14]), .A13(operand_a[13]), .A12(operand_a[12]),
    .A11(operand_a[11]), .A10(operand_a[10]), .A9(operand_a[9]), .A8(operand_a[8]), .A7(operand_a[7]), .A6(operand_a[6]),
    .A5(operand_a[5]), .A4(operand_a[4]), .A3(operand_a[3]), .A2(operand_a[2]), .A1(operand_a[1]), .A0(operand_a[0]),
    .B17(operand_b[17]), .B16(operand_b[16]), .B15(operand_b[15]), .B14(operand_b[14]), .B13(operand_b[13]), .B12(operand_b[12]),
    .B11(operand_b[11]), .B10(operand_b[10]), .B9(operand_b[9]), .B8(operand_b[8]), .B7(operand_b[7]), .B6(operand_b[6]),
    .B5(operand_b[5]), .B4(operand_b[4]), .B3(operand_b[3]), .B2(operand_b[2]), .B1(operand_b[1]), .B0(operand_b[0]),
    .P35(), .P34(), .P33(), .P32(product_word[32]), .P31(product_word[31]), .P30(product_word[30]),
    .P29(product_word[29]), .P28(product_word[28]), .P27(product_word[27]), .P26(product_word[26]), .P25(product_word[25]), .P24(product_word[24]),
    .P23(product_word[23]), .P22(product_word[22]), .P21(product_word[21]), .P20(product_word[20]), .P19(product_word[19]), .P18(product_word[18]),
    .P17(product_word[17]), .P16(product_word[16]), .P15(product_word[15]), .P14(product_word[14]), .P13(product_word[13]), .P12(product_word[12]),
    .P11(product_word[11]), .P10(product_word[10]), .P9(product_word[9]), .P8(product_word[8]), .P7(product_word[7]), .P6(product_word[6]),
    .P5(product_word[5]), .P4(product_word[4]), .P3(product_word[3]), .P2(product_word[2]), .P1(product_word[1]), .P0(product_word[0]),
    .C17(), .C16(), .C15(), .C14(), .C13(), .C12(),
    .C11(), .C10(), .C9(), .C8(), .C7(), .C6(),
    .C5(), .C4(), .C3(), .C2(), .C1(), .C0(),
    .SRIA17(), .SRIA16(), .SRIA15(), .SRIA14(), .SRIA13(), .SRIA12(),
    .SRIA11(), .SRIA10(), .SRIA9(), .SRIA8(), .SRIA7(), .SRIA6(),
    .SRIA5(), .SRIA4(), .SRIA3(), .SRIA2(), .SRIA1(), .SRIA0(),
    .SRIB17(), .SRIB16(), .SRIB15(), .SRIB14(), .SRIB13(), .SRIB12(),
    .SRIB11(), .SRIB10(), .SRIB9(), .SRIB8(), .SRIB7(), .SRIB6(),
    .SRIB5(), .SRIB4(), .SRIB3(), .SRIB2(), .SRIB1(), .SRIB0(),
    .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(), .SROA11(), .SROA10(), .SROA9(),
    .SROA8(), .SROA7(), .SROA6(), .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(), .SROA0(),
    .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(), .SROB11(), .SROB10(), .SROB9(),
    .SROB8(), .SROB7(), .SROB6(), .SROB5(), .SROB4(), .SROB3(), .SROB2(), .SROB1(), .SROB0(),
    .ROA17(), .ROA16(), .ROA15(), .ROA14(), .ROA13(), .ROA12(), .ROA11(), .ROA10(), .ROA9(),
    .ROA8(), .ROA7(), .ROA6(), .ROA5(), .ROA4(), .ROA3(), .ROA2(), .ROA1(), .ROA0(),
    .ROB17(), .ROB16(), .ROB15(), .ROB14(), .ROB13(), .ROB12(), .ROB11(), .ROB10(), .ROB9(),
    .ROB8(), .ROB7(), .ROB6(), .ROB5(), .ROB4(), .ROB3(), .ROB2(), .ROB1(), .ROB0(),
    .ROC17(), .ROC16(), .ROC15(), .ROC14(), .ROC13(), .ROC12(), .ROC11(), .ROC10(), .ROC9(),
    .ROC8(), .ROC7(), .ROC6(), .ROC5(), .ROC4(), .ROC3(), .ROC2(), .ROC1(), .ROC0(),
    .SIGNEDP()
  );

  assign product = $signed(product_word);

  // adding the bit below the shift equals adding half an lsb before it
  always_ff @(posedge clk_sys)
    value <= 22'(product >>> SHIFT) + 22'(product[SHIFT-1]);

endmodule
