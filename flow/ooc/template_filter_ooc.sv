// boundary registers stand in for the last input and first output transport stages
module template_filter_ooc (
  input  logic                clk_sys,
  input  logic                rst_sys,
  input  logic [17:0]         sample,
  input  logic [7:0]          sample_tag,
  input  logic [17:0]         baseline,
  input  logic signed [31:0]  threshold,
  input  logic [27:0][17:0]   coefficient,
  input  logic                coefficient_load,
  output logic signed [39:0]  sum,
  output logic                decision,
  output logic [7:0]          decision_tag,
  output logic                output_valid
);

  logic rst_in, load_in;
  logic [17:0] sample_in, baseline_in;
  logic [7:0] tag_in;
  logic signed [31:0] threshold_in;
  logic signed [17:0] coefficient_in [28];
  logic signed [39:0] sum_out;
  logic decision_out, valid_out;
  logic [7:0] tag_out;

  always_ff @(posedge clk_sys) begin
    rst_in <= rst_sys;
    load_in <= coefficient_load;
    sample_in <= sample;
    tag_in <= sample_tag;
    baseline_in <= baseline;
    threshold_in <= threshold;
    for (int k = 0; k < 28; k++)
      coefficient_in[k] <= coefficient[k];
  end

  template_filter filter (
    .clk_sys,
    .rst_sys(rst_in),
    .sample(sample_in),
    .sample_tag(tag_in),
    .baseline(baseline_in),
    .threshold(threshold_in),
    .coefficient(coefficient_in),
    .coefficient_load(load_in),
    .sum(sum_out),
    .decision(decision_out),
    .decision_tag(tag_out),
    .output_valid(valid_out)
  );

  always_ff @(posedge clk_sys) begin
    sum <= sum_out;
    decision <= decision_out;
    decision_tag <= tag_out;
    output_valid <= valid_out;
  end

endmodule
