module shape_trigger
  import digitizer_pkg::*;
#(
  parameter int T_IN = 3,
  parameter int T_OUT = 3
) (
  input  logic                          clk_sys,
  input  logic                          rst_sys,
  input  logic [PMTS-1:0][MERGED_W-1:0] merged,
  input  logic [7:0]                    sample_tag,
  input  logic [PMTS-1:0][MERGED_W-1:0] baseline,
  input  logic [PMTS-1:0][31:0]         threshold,
  input  logic                          config_update,
  input  logic                          coefficient_valid,
  input  logic [PMTS-1:0][MERGED_W-1:0] coefficient_entry,
  input  logic                          coefficient_last,
  output logic                          load_done,
  output logic [PMTS-1:0]               shape_hit,
  output logic [7:0]                    hit_tag
);

  localparam int TAPS = 28;
  localparam int L_FILTER = 6;
  localparam int T_LOAD = 3;
  localparam int T_PAD = SHAPE_RESERVE - (TAPS - 1) - L_MERGE - T_IN - L_FILTER - 1 - T_OUT;
  localparam int T_BACK = T_OUT + T_PAD;

  // restart offsets from the cycle of config_update: the baseline meets sample n_a on the filter's
  // input, the threshold meets y(n_a) one cycle before it is on sum
  localparam int BASELINE_LOAD = L_MERGE + T_IN - 1;
  localparam int THRESHOLD_LOAD = L_MERGE + (TAPS - 1) + T_IN + L_FILTER - 2;

  // bank shift enables, at most 54 flops each
  localparam int GROUP_TAPS = 3;
  localparam int GROUPS = (TAPS + GROUP_TAPS - 1) / GROUP_TAPS;

  if (T_IN < 2 || T_OUT < 1 || T_PAD < 0) begin : budget
    $error("shape_trigger: %0d input and %0d output stages do not fit the shape path", T_IN, T_OUT);
  end

  // reset copy
  // Registers that are cleared while their input is already cleared take a registered copy of
  // rst_sys, which keeps the reset net near 64 loads. Registers that see a port in the first
  // cycle after reset keep rst_sys itself.
  logic reset_line;

  (* keep *)
  always_ff @(posedge clk_sys)
    reset_line <= rst_sys;

  // configuration restart line
  logic [THRESHOLD_LOAD-1:1] restart;

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      restart[1] <= 1'b0;
    else
      restart[1] <= config_update;

    if (reset_line)
      restart[THRESHOLD_LOAD-1:2] <= '0;
    else
      restart[THRESHOLD_LOAD-1:2] <= restart[THRESHOLD_LOAD-2:1];
  end

  // threshold queue
  // The threshold is used 38 cycles after its copy arrives, and copies can arrive closer together
  // than that, so each copy's thresholds wait in a queue instead of being read from the port late.
  // Four entries cover copies down to 10 cycles apart, well inside a handshake round trip.
  localparam int QUEUE = 4;

  logic [PMTS*32-1:0] threshold_queue [QUEUE];
  logic [PMTS*32-1:0] threshold_head;
  logic [$clog2(QUEUE)-1:0] queue_write, queue_read;

  always_ff @(posedge clk_sys)
    if (restart[1])
      threshold_queue[queue_write] <= threshold;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (restart[1])
        queue_write <= queue_write + 1'b1;
      if (restart[THRESHOLD_LOAD-1])
        queue_read <= queue_read + 1'b1;
    end

  assign threshold_head = threshold_queue[queue_read];

  // one tag line is enough, because the three filters run in step
  logic [T_IN-1:0][7:0] tag_line;
  logic [7:0] filter_hit_tag;
  logic [PMTS-1:0] filter_hit;

  always_ff @(posedge clk_sys) begin
    tag_line[0] <= sample_tag;
    for (int k = 1; k < T_IN; k++)
      tag_line[k] <= tag_line[k-1];
  end

  for (genvar p = 0; p < PMTS; p++) begin : pmt
    logic [T_IN-1:0][MERGED_W-1:0] sample_line;

    // kept, because the trigger and muon units register the same merge outputs
    (* keep *)
    always_ff @(posedge clk_sys) begin
      sample_line[0] <= merged[p];
      for (int k = 1; k < T_IN; k++)
        sample_line[k] <= sample_line[k-1];
    end

    // settings beside the filter, back at their register reset values after rst_sys
    logic reset_band, baseline_strobe, next_strobe, threshold_strobe;
    logic [31:0] threshold_next;
    logic [MERGED_W-1:0] baseline_local;
    logic signed [31:0] threshold_local;

    (* keep *)
    always_ff @(posedge clk_sys) begin
      reset_band <= rst_sys;
      baseline_strobe <= restart[BASELINE_LOAD-1];
      next_strobe <= restart[THRESHOLD_LOAD-2];
      threshold_strobe <= restart[THRESHOLD_LOAD-1];
    end

    always_ff @(posedge clk_sys)
      if (next_strobe)
        threshold_next <= threshold_head[32*p +: 32];

    always_ff @(posedge clk_sys)
      if (reset_band) begin
        baseline_local <= '0;
        threshold_local <= 32'h7FFFFFFF;
      end else begin
        if (baseline_strobe)
          baseline_local <= baseline[p];
        if (threshold_strobe)
          threshold_local <= threshold_next;
      end

    // coefficient transport, the entry on the port in cycle q is in the bank from cycle q + 4
    logic [T_LOAD-2:0][MERGED_W-1:0] entry_line;
    logic [MERGED_W-1:0] entry_band;
    logic [T_LOAD-2:0] valid_line, last_line;
    logic [GROUPS-1:0] shift;
    logic final_entry;
    logic coefficient_load;
    logic reset_load;

    (* keep *)
    always_ff @(posedge clk_sys) begin
      entry_line[0] <= coefficient_entry[p];
      for (int k = 1; k < T_LOAD - 1; k++)
        entry_line[k] <= entry_line[k-1];
      entry_band <= entry_line[T_LOAD-2];
      reset_load <= rst_sys;
    end

    (* keep *)
    always_ff @(posedge clk_sys) begin
      if (rst_sys) begin
        valid_line[0] <= 1'b0;
        last_line[0] <= 1'b0;
      end else begin
        valid_line[0] <= coefficient_valid;
        last_line[0] <= coefficient_valid && coefficient_last;
      end

      if (reset_load) begin
        valid_line[T_LOAD-2:1] <= '0;
        last_line[T_LOAD-2:1] <= '0;
        final_entry <= 1'b0;
        coefficient_load <= 1'b0;
      end else begin
        valid_line[T_LOAD-2:1] <= valid_line[T_LOAD-3:0];
        last_line[T_LOAD-2:1] <= last_line[T_LOAD-3:0];
        final_entry <= last_line[T_LOAD-2];
        coefficient_load <= final_entry;
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : shift_copy
      (* keep *)
      always_ff @(posedge clk_sys)
        if (reset_load)
          shift[g] <= 1'b0;
        else
          shift[g] <= valid_line[T_LOAD-2];
    end

    // bank, the stream's entry k ends at position k
    logic signed [MERGED_W-1:0] bank [TAPS];

    for (genvar k = 0; k < TAPS; k++) begin : bank_tap
      if (k == TAPS - 1) begin : entry_tap
        always_ff @(posedge clk_sys)
          if (shift[k / GROUP_TAPS])
            bank[k] <= entry_band;
      end else begin : shifted_tap
        always_ff @(posedge clk_sys)
          if (shift[k / GROUP_TAPS])
            bank[k] <= bank[k + 1];
      end
    end

    // filter
    logic signed [39:0] sum;
    logic decision;
    logic [7:0] decision_tag;
    logic [7:0] hit_tag_local;
    logic output_valid;

    template_filter #(.L_FILTER(L_FILTER)) u_filter (
      .clk_sys,
      .rst_sys,
      .sample(sample_line[T_IN-1]),
      .sample_tag(p == 0 ? tag_line[T_IN-1] : 8'd0),
      .baseline(baseline_local),
      .threshold(threshold_local),
      .coefficient(bank),
      .coefficient_load,
      .sum,
      .decision,
      .decision_tag,
      .hit(filter_hit[p]),
      .hit_tag(hit_tag_local),
      .output_valid
    );

    if (p == 0) begin : tag_source
      assign filter_hit_tag = hit_tag_local;
    end
  end

  // load done, a flop of its own beside the stream's clk_sys end
  // A load in a cycle with rst_sys high is ignored by the filters, so it is
  // not reported either.
  logic load_final;
  logic load_registered;

  (* keep *)
  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      load_final <= 1'b0;
      load_registered <= 1'b0;
    end else begin
      load_final <= pmt[0].last_line[T_LOAD-2];
      load_registered <= load_final;
    end

  assign load_done = load_registered && !rst_sys;

  // output transport and padding
  logic [T_BACK-1:0][PMTS-1:0] hit_line;
  logic [T_BACK-1:0][7:0] hit_tag_line;

  always_ff @(posedge clk_sys)
    if (rst_sys)
      hit_line <= '0;
    else
      hit_line <= {hit_line[T_BACK-2:0], filter_hit};

  always_ff @(posedge clk_sys)
    hit_tag_line <= {hit_tag_line[T_BACK-2:0], filter_hit_tag};

  assign shape_hit = hit_line[T_BACK-1];
  assign hit_tag = hit_tag_line[T_BACK-1];

endmodule
