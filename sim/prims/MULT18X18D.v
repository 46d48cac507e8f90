`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  initial begin
    if (MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: MULT_BYPASS is not modelled");
    if (SOURCEB_MODE != "B_SHIFT")
      $fatal(1, "MULT18X18D %m: only SOURCEB_MODE B_SHIFT is modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "MULT18X18D %m: unsupported RESETMODE");
  end

  // each register's clock, enable and reset are picked here by constant selection, so that the
  // simulator sees a register clocked by the net on CLKn itself rather than by a bit of a vector,
  // which would make every instance a clock of its own

`define MULT18X18D_CLOCK(NAME) (NAME == "CLK1" ? CLK1 : NAME == "CLK2" ? CLK2 : NAME == "CLK3" ? CLK3 : CLK0)
`define MULT18X18D_ENABLE(NAME) (NAME == "CE1" ? CE1 : NAME == "CE2" ? CE2 : NAME == "CE3" ? CE3 : CE0)
`define MULT18X18D_RESET(NAME) (NAME == "RST1" ? RST1 : NAME == "RST2" ? RST2 : NAME == "RST3" ? RST3 : RST0)

  // operands, SOURCEA and SOURCEB pick the shift inputs
  wire [17:0] a = SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0} : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0} : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // the sign controls travel with their operands
  wire [18:0] a_q, b_q;
  wire [17:0] c_q;

  MULT18X18D_stage #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE), .RESET(REG_INPUTA_RST),
                     .RESETMODE(RESETMODE)) input_a (
    .clock(`MULT18X18D_CLOCK(REG_INPUTA_CLK)), .enable(`MULT18X18D_ENABLE(REG_INPUTA_CE)), .reset(`MULT18X18D_RESET(REG_INPUTA_RST)), .d({SIGNEDA, a}), .q(a_q));
  MULT18X18D_stage #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE), .RESET(REG_INPUTB_RST),
                     .RESETMODE(RESETMODE)) input_b (
    .clock(`MULT18X18D_CLOCK(REG_INPUTB_CLK)), .enable(`MULT18X18D_ENABLE(REG_INPUTB_CE)), .reset(`MULT18X18D_RESET(REG_INPUTB_RST)), .d({SIGNEDB, b}), .q(b_q));
  MULT18X18D_stage #(.WIDTH(18), .CLOCK(REG_INPUTC_CLK), .ENABLE(REG_INPUTC_CE), .RESET(REG_INPUTC_RST),
                     .RESETMODE(RESETMODE)) input_c (
    .clock(`MULT18X18D_CLOCK(REG_INPUTC_CLK)), .enable(`MULT18X18D_ENABLE(REG_INPUTC_CE)), .reset(`MULT18X18D_RESET(REG_INPUTC_RST)), .d(c), .q(c_q));

  // an operand is signed when its SIGNED pin is high, the product is signed when either is
  wire signed [18:0] a_value = {a_q[18] & a_q[17], a_q[17:0]};
  wire signed [18:0] b_value = {b_q[18] & b_q[17], b_q[17:0]};
  wire signed [37:0] product = a_value * b_value;
  wire [36:0] pipeline_q, output_q;

  MULT18X18D_stage #(.WIDTH(37), .CLOCK(REG_PIPELINE_CLK), .ENABLE(REG_PIPELINE_CE), .RESET(REG_PIPELINE_RST),
                     .RESETMODE(RESETMODE)) pipeline (
    .clock(`MULT18X18D_CLOCK(REG_PIPELINE_CLK)), .enable(`MULT18X18D_ENABLE(REG_PIPELINE_CE)), .reset(`MULT18X18D_RESET(REG_PIPELINE_RST)), .d({a_q[18] | b_q[18], product[35:0]}), .q(pipeline_q));
  MULT18X18D_stage #(.WIDTH(37), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE), .RESET(REG_OUTPUT_RST),
                     .RESETMODE(RESETMODE)) result (
    .clock(`MULT18X18D_CLOCK(REG_OUTPUT_CLK)), .enable(`MULT18X18D_ENABLE(REG_OUTPUT_CE)), .reset(`MULT18X18D_RESET(REG_OUTPUT_RST)), .d(pipeline_q), .q(output_q));

  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_q[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_q[17:0];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_q[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_q[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_q;
  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_q;

`undef MULT18X18D_CLOCK
`undef MULT18X18D_ENABLE
`undef MULT18X18D_RESET

endmodule

// one optional register on the clock, enable and reset that its parent picked
module MULT18X18D_stage #(
  parameter WIDTH = 18,
  parameter CLOCK = "NONE",
  parameter ENABLE = "CE0",
  parameter RESET = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input  clock,
  input  enable,
  input  reset,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam bit REGISTERED = CLOCK == "CLK0" || CLOCK == "CLK1" || CLOCK == "CLK2" || CLOCK == "CLK3";

  generate
    if (!REGISTERED) begin : bypass
      assign q = d;
    end else begin : register
      reg [WIDTH-1:0] state = {WIDTH{1'b0}};
      if (RESETMODE == "ASYNC") begin : asynchronous
        always @(posedge clock or posedge reset)
          if (reset)
            state <= {WIDTH{1'b0}};
          else if (enable)
            state <= d;
      end else begin : synchronous
        always @(posedge clock)
          if (reset)
            state <= {WIDTH{1'b0}};
          else if (enable)
            state <= d;
      end

      assign q = state;
    end
  endgenerate

endmodule
