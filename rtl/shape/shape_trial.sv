module shape_trial
  import digitizer_pkg::*;
#(
  parameter int T_IN = 3,
  parameter int T_OUT = 3
) (
  input  logic                          clk_sys,
  input  logic                          rst_sys,
  input  logic [PMTS-1:0][MERGED_W-1:0] merged,
  input  logic                          coefficient_shift,
  input  logic                          coefficient_load,
  input  logic [MERGED_W-1:0]           baseline,
  input  logic signed [31:0]            threshold,
  output logic [PMTS-1:0]               shape_candidate
);

  // the filter refuses to elaborate with a latency other than its own
  localparam int TAPS = 28;
  localparam int L_FILTER = 6;
  localparam int DECISION_DUE = SHAPE_RESERVE - (TAPS - 1) - L_MERGE;
  localparam int T_PAD = DECISION_DUE - T_IN - L_FILTER - T_OUT;

  if (T_IN < 2 || T_OUT < 1 || T_PAD < 0) begin : budget
    $error("shape_trial: %0d transport and %0d filter cycles exceed the %0d-cycle share", T_IN + T_OUT, L_FILTER,
           DECISION_DUE);
  end

  for (genvar p = 0; p < PMTS; p++) begin : pmt
    logic [MERGED_W-1:0] sample_ring, sample;
    logic [MERGED_W-1:0] baseline_local;
    logic signed [31:0] threshold_local;
    logic decision, decision_late;

    pipe_delay #(.WIDTH(MERGED_W), .DEPTH(T_IN - 1)) transport_in (
      .clk_sys, .rst_sys, .d(merged[p]), .q(sample_ring)
    );

    // the last input stage and the settings land in the filter's own band, so the
    // clamp that feeds the last tap starts beside it
    always_ff @(posedge clk_sys)
      if (rst_sys)
        sample <= '0;
      else
        sample <= sample_ring;

    always_ff @(posedge clk_sys) begin
      baseline_local <= baseline;
      threshold_local <= threshold;
    end

    // The trial has no register path to the bank, so each shift takes the photomultiplier's own
    // sample. The coefficients then depend on live data and synthesis keeps every multiplier.
    logic signed [MERGED_W-1:0] bank [TAPS];

    always_ff @(posedge clk_sys)
      if (coefficient_shift) begin
        bank[0] <= sample;
        for (int k = 1; k < TAPS; k++)
          bank[k] <= bank[k-1];
      end

    logic signed [39:0] sum;
    logic [7:0] decision_tag;
    logic output_valid;

    template_filter #(.L_FILTER(L_FILTER)) u_filter (
      .clk_sys,
      .rst_sys,
      .sample,
      .sample_tag(8'd0),
      .baseline(baseline_local),
      .threshold(threshold_local),
      .coefficient(bank),
      .coefficient_load,
      .sum,
      .decision,
      .decision_tag,
      .output_valid
    );

    pipe_delay #(.WIDTH(1), .DEPTH(T_OUT)) transport_out (
      .clk_sys, .rst_sys, .d(decision), .q(decision_late)
    );

    if (T_PAD > 0) begin : pad
      pipe_delay #(.WIDTH(1), .DEPTH(T_PAD)) stages (
        .clk_sys, .rst_sys, .d(decision_late), .q(shape_candidate[p])
      );
    end else begin : no_pad
      assign shape_candidate[p] = decision_late;
    end
  end

endmodule
