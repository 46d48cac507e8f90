module template_filter #(
  parameter int L_FILTER = 6
) (
  input  logic                clk_sys,
  input  logic                rst_sys,
  input  logic [17:0]         sample,
  input  logic [7:0]          sample_tag,
  input  logic [17:0]         baseline,
  input  logic signed [31:0]  threshold,
  input  logic signed [17:0]  coefficient [28],
  input  logic                coefficient_load,
  output logic signed [39:0]  sum,
  output logic                decision,
  output logic [7:0]          decision_tag,
  output logic                hit,
  output logic [7:0]          hit_tag,
  output logic                output_valid
);

  localparam int TAPS = 28;
  localparam int ROW_TAPS = 14;

  // multiplier input and output registers, three row levels, final sum
  localparam int LATENCY = 1 + 1 + 3 + 1;
  localparam int TAG_DELAY = TAPS - 1 + LATENCY;
  localparam int FILL = TAPS - 3 + LATENCY;

  if (L_FILTER != LATENCY) begin : fixed_latency
    $error("template_filter: L_FILTER is fixed at %0d by the pipeline", LATENCY);
  end

  // baseline and clamp
  logic [18:0] difference;
  logic [17:0] x;
  logic [17:0] delay [TAPS - 1];

  assign difference = {1'b0, sample} - {1'b0, baseline};
  assign x = difference[18] != difference[17] ? {difference[18], {17{~difference[18]}}} : difference[17:0];

  // delay[j] holds x of j + 1 samples earlier, the last tap takes x itself
  always_ff @(posedge clk_sys) begin
    delay[0] <= x;
    for (int j = 1; j < TAPS - 1; j++)
      delay[j] <= delay[j - 1];
  end

  // coefficient load and reset, one cycle late to meet the products
  logic load_late, reset_late;

  always_ff @(posedge clk_sys) begin
    load_late <= coefficient_load && !rst_sys;
    reset_late <= rst_sys;
  end

  // products
  logic [35:0] product [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : tap
    logic [17:0] operand;

    assign operand = k == TAPS - 1 ? x : delay[TAPS - 2 - k];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] a_out, b_out, c_out, a_shift, b_shift;
    logic signed_product;
    /* verilator lint_on UNUSEDSIGNAL */

    // the cascade inputs, the C operand and the spare clocks stay open because a constant on them does not route
    // the pipeline register is bypassed because input to output register is about 3 ns of the 6.25 ns period
    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
      .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE1"), .REG_INPUTB_RST("RST1"),
      .REG_INPUTC_CLK("NONE"),
      .REG_PIPELINE_CLK("NONE"),
      .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
      .GSR("DISABLED"), .RESETMODE("SYNC")
    ) multiplier (
      .A17(operand[17]), .A16(operand[16]), .A15(operand[15]), .A14(operand[14]), .A13(operand[13]), .A12(operand[12]),
      .A11(operand[11]), .A10(operand[10]), .A9(operand[9]), .A8(operand[8]), .A7(operand[7]), .A6(operand[6]),
      .A5(operand[5]), .A4(operand[4]), .A3(operand[3]), .A2(operand[2]), .A1(operand[1]), .A0(operand[0]),
      .B17(coefficient[k][17]), .B16(coefficient[k][16]), .B15(coefficient[k][15]), .B14(coefficient[k][14]), .B13(coefficient[k][13]), .B12(coefficient[k][12]),
      .B11(coefficient[k][11]), .B10(coefficient[k][10]), .B9(coefficient[k][9]), .B8(coefficient[k][8]), .B7(coefficient[k][7]), .B6(coefficient[k][6]),
      .B5(coefficient[k][5]), .B4(coefficient[k][4]), .B3(coefficient[k][3]), .B2(coefficient[k][2]), .B1(coefficient[k][1]), .B0(coefficient[k][0]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk_sys), .CE1(load_late), .CE0(1'b1), .RST1(reset_late), .RST0(1'b0),
      .SROA17(a_shift[17]), .SROA16(a_shift[16]), .SROA15(a_shift[15]), .SROA14(a_shift[14]),
      .SROA13(a_shift[13]), .SROA12(a_shift[12]), .SROA11(a_shift[11]), .SROA10(a_shift[10]),
      .SROA9(a_shift[9]), .SROA8(a_shift[8]), .SROA7(a_shift[7]), .SROA6(a_shift[6]),
      .SROA5(a_shift[5]), .SROA4(a_shift[4]), .SROA3(a_shift[3]), .SROA2(a_shift[2]),
      .SROA1(a_shift[1]), .SROA0(a_shift[0]),
      .SROB17(b_shift[17]), .SROB16(b_shift[16]), .SROB15(b_shift[15]), .SROB14(b_shift[14]),
      .SROB13(b_shift[13]), .SROB12(b_shift[12]), .SROB11(b_shift[11]), .SROB10(b_shift[10]),
      .SROB9(b_shift[9]), .SROB8(b_shift[8]), .SROB7(b_shift[7]), .SROB6(b_shift[6]),
      .SROB5(b_shift[5]), .SROB4(b_shift[4]), .SROB3(b_shift[3]), .SROB2(b_shift[2]),
      .SROB1(b_shift[1]), .SROB0(b_shift[0]),
      .ROA17(a_out[17]), .ROA16(a_out[16]), .ROA15(a_out[15]), .ROA14(a_out[14]),
      .ROA13(a_out[13]), .ROA12(a_out[12]), .ROA11(a_out[11]), .ROA10(a_out[10]),
      .ROA9(a_out[9]), .ROA8(a_out[8]), .ROA7(a_out[7]), .ROA6(a_out[6]),
      .ROA5(a_out[5]), .ROA4(a_out[4]), .ROA3(a_out[3]), .ROA2(a_out[2]),
      .ROA1(a_out[1]), .ROA0(a_out[0]),
      .ROB17(b_out[17]), .ROB16(b_out[16]), .ROB15(b_out[15]), .ROB14(b_out[14]),
      .ROB13(b_out[13]), .ROB12(b_out[12]), .ROB11(b_out[11]), .ROB10(b_out[10]),
      .ROB9(b_out[9]), .ROB8(b_out[8]), .ROB7(b_out[7]), .ROB6(b_out[6]),
      .ROB5(b_out[5]), .ROB4(b_out[4]), .ROB3(b_out[3]), .ROB2(b_out[2]),
      .ROB1(b_out[1]), .ROB0(b_out[0]),
      .ROC17(c_out[17]), .ROC16(c_out[16]), .ROC15(c_out[15]), .ROC14(c_out[14]),
      .ROC13(c_out[13]), .ROC12(c_out[12]), .ROC11(c_out[11]), .ROC10(c_out[10]),
      .ROC9(c_out[9]), .ROC8(c_out[8]), .ROC7(c_out[7]), .ROC6(c_out[6]),
      .ROC5(c_out[5]), .ROC4(c_out[4]), .ROC3(c_out[3]), .ROC2(c_out[2]),
      .ROC1(c_out[1]), .ROC0(c_out[0]),
      .P35(product[k][35]), .P34(product[k][34]), .P33(product[k][33]), .P32(product[k][32]),
      .P31(product[k][31]), .P30(product[k][30]), .P29(product[k][29]), .P28(product[k][28]),
      .P27(product[k][27]), .P26(product[k][26]), .P25(product[k][25]), .P24(product[k][24]),
      .P23(product[k][23]), .P22(product[k][22]), .P21(product[k][21]), .P20(product[k][20]),
      .P19(product[k][19]), .P18(product[k][18]), .P17(product[k][17]), .P16(product[k][16]),
      .P15(product[k][15]), .P14(product[k][14]), .P13(product[k][13]), .P12(product[k][12]),
      .P11(product[k][11]), .P10(product[k][10]), .P9(product[k][9]), .P8(product[k][8]),
      .P7(product[k][7]), .P6(product[k][6]), .P5(product[k][5]), .P4(product[k][4]),
      .P3(product[k][3]), .P2(product[k][2]), .P1(product[k][1]), .P0(product[k][0]),
      .SIGNEDP(signed_product)
    );

    /* verilator lint_on PINMISSING */
  end

  // row sums in three levels
  // no level adds more than three operands, so each maps to at most one rank of 3:2 compressors and one carry chain
  logic signed [38:0] row_sum [2];

  for (genvar r = 0; r < 2; r++) begin : row
    logic signed [36:0] pair [7];
    logic signed [37:0] group [3];

    always_ff @(posedge clk_sys) begin
      for (int i = 0; i < 7; i++)
        pair[i] <= 37'(signed'(product[ROW_TAPS * r + 2 * i])) + 37'(signed'(product[ROW_TAPS * r + 2 * i + 1]));
      group[0] <= 38'(pair[0]) + 38'(pair[1]) + 38'(pair[2]);
      group[1] <= 38'(pair[3]) + 38'(pair[4]);
      group[2] <= 38'(pair[5]) + 38'(pair[6]);
      row_sum[r] <= 39'(group[0]) + 39'(group[1]) + 39'(group[2]);
    end
  end

  // fill count, output_valid rises with the first output whose taps all follow the reset
  logic [$clog2(FILL + 1) - 1:0] fill;
  logic filled;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      fill <= '0;
      filled <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (fill != FILL[$bits(fill) - 1:0])
        fill <= fill + 1'b1;
      filled <= fill == FILL[$bits(fill) - 1:0];
      output_valid <= filled;
    end

  // sum and decision
  // the decision is the sign of 256 T - y, a three-operand sum that needs no compare and no inverter after it
  logic signed [40:0] threshold_term;

  assign threshold_term = 41'(signed'({threshold, 8'd0}));

  always_ff @(posedge clk_sys) begin
    sum <= 40'(row_sum[0]) + 40'(row_sum[1]);
    if (rst_sys || !filled)
      decision <= 1'b0;
    else
      decision <= threshold_term - 41'(row_sum[0]) - 41'(row_sum[1]) < 41'sd0;
  end

  // marks the last level's first output of a new working set
  logic [LATENCY - 2:0] set_change;
  logic set_change_last;

  always_ff @(posedge clk_sys) begin
    set_change <= {set_change[LATENCY - 3:0], load_late};
    set_change_last <= set_change[LATENCY - 2];
  end

  // peak compare
  // the sum register still holds y(n - 1), so the rise is the sign of a three-operand sum like the decision
  logic rise_now, rise;
  logic valid_before;

  assign rise_now = 41'(sum) - 41'(row_sum[0]) - 41'(row_sum[1]) < 41'sd0;

  always_ff @(posedge clk_sys) begin
    rise <= rise_now;
    if (rst_sys) begin
      valid_before <= 1'b0;
      hit <= 1'b0;
    end else begin
      valid_before <= output_valid;
      hit <= decision && rise && !rise_now && valid_before && !set_change[LATENCY - 2] && !set_change_last;
    end
  end

  // tags
  logic [7:0] tag_line [TAG_DELAY];

  always_ff @(posedge clk_sys) begin
    tag_line[0] <= sample_tag;
    for (int j = 1; j < TAG_DELAY; j++)
      tag_line[j] <= tag_line[j - 1];
  end

  assign decision_tag = tag_line[TAG_DELAY - 1];

  always_ff @(posedge clk_sys)
    hit_tag <= decision_tag;

endmodule
