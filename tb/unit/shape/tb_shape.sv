`timescale 1ns/1ps

module tb_shape;

`include "refmodel_dpi.svh"

  localparam int TAPS = 28;
  localparam int SAMPLE_MAX = 262143;
  localparam int COEFF_MIN = -131072;
  localparam int COEFF_MAX = 131071;

  // design under test
  logic clk_sys = 1'b0;
  logic rst_sys = 1'b1;
  logic [17:0] sample = '0;
  logic [7:0] sample_tag = '0;
  logic [17:0] baseline = '0;
  logic signed [31:0] threshold = 32'sh7fffffff;
  logic signed [17:0] coefficient [TAPS];
  logic coefficient_load = 1'b0;
  logic signed [39:0] sum;
  logic decision;
  logic [7:0] decision_tag;
  logic output_valid;

  template_filter dut (
    .clk_sys(clk_sys),
    .rst_sys(rst_sys),
    .sample(sample),
    .sample_tag(sample_tag),
    .baseline(baseline),
    .threshold(threshold),
    .coefficient(coefficient),
    .coefficient_load(coefficient_load),
    .sum(sum),
    .decision(decision),
    .decision_tag(decision_tag),
    .output_valid(output_valid),
    .hit(),
    .hit_tag()
  );

  always #5 clk_sys = ~clk_sys;

  int latency;
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  string scenario;
  int unsigned seed;
  int unsigned random_state;
  longint trace_first = -1;
  longint trace_last = -1;

  // per scenario tallies
  int compared, compared_valid, masked, decisions_high, decisions_low, loads, double_loads, resets;
  int bad_valid, bad_sum, bad_decision, bad_tag;
  string first_miss;
  longint last_change;
  logic [17:0] previous_baseline;
  logic signed [31:0] previous_threshold;
  logic previous_load;
  logic previous_reset;

  // random numbers, reproducible across simulators
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int per_thousand);
    return pick(0, 999) < per_thousand;
  endfunction

  function automatic int any_coefficient();
    case (pick(0, 9))
      0: return COEFF_MIN;
      1: return COEFF_MAX;
      2: return pick(-4, 4);
      default: return pick(COEFF_MIN, COEFF_MAX);
    endcase
  endfunction

  function automatic int any_sample();
    case (pick(0, 9))
      0: return 0;
      1: return SAMPLE_MAX;
      default: return pick(0, SAMPLE_MAX);
    endcase
  endfunction

  function automatic void report(string check, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s / %s %s", scenario, check, detail);
    end else begin
      failed++;
      $display("FAIL %s / %s %s", scenario, check, detail);
    end
  endfunction

  function automatic void miss(string what);
    if (first_miss == "")
      first_miss = $sformatf("seed 0x%08x cycle %0d: %s", seed, cycle, what);
    if (bad_valid + bad_sum + bad_decision + bad_tag <= 5)
      $display("  mismatch in %s, seed 0x%08x cycle %0d: %s", scenario, seed, cycle, what);
  endfunction

  // one clk_sys cycle: the inputs are set, the model takes them, the outputs are compared before the edge
  task automatic step();
    int bank [TAPS];
    int model_valid, model_decision, model_tag, load, model_baseline;
    longint model_sum;
    bit settling;

    foreach (bank[k]) bank[k] = int'(coefficient[k]);
    load = int'(coefficient_load);
    model_baseline = int'(baseline);
`ifdef BAD_LOAD
    // deliberately wrong model, the load reaches it a cycle late
    load = int'(previous_load);
`endif
`ifdef BAD_CLAMP
    model_baseline = int'(baseline) + 1;
`endif
    if (baseline != previous_baseline || threshold != previous_threshold)
      last_change = cycle;
    previous_baseline = baseline;
    previous_threshold = threshold;
    previous_load = coefficient_load;
    previous_reset = rst_sys;
    if (rst_sys) resets++;
    if (coefficient_load && !rst_sys) loads++;

    model_valid = rm_shape_cycle(0, int'(rst_sys), int'(sample), int'(sample_tag), model_baseline, int'(threshold),
                                 bank, load, model_sum, model_decision, model_tag);

    // baseline and threshold are taken somewhere between the first tap and the output
    settling = cycle - last_change <= longint'(latency + TAPS - 2);

    @(negedge clk_sys);
    if (cycle >= trace_first && cycle <= trace_last)
      $display("trace %0d rst %b load %b sample %0d c0 %0d c27 %0d | valid %b/%0d sum %0d/%0d tag %0d/%0d", cycle,
               rst_sys, coefficient_load, sample, coefficient[0], coefficient[27], output_valid, model_valid, sum,
               model_sum, decision_tag, model_tag);
    if (model_valid >= 0) begin
      compared++;
      if (output_valid !== 1'(model_valid)) begin
        bad_valid++;
        miss($sformatf("output_valid %b, model %0d", output_valid, model_valid));
      end
      if (model_valid == 1 && output_valid === 1'b1) begin
        compared_valid++;
        if (decision_tag !== 8'(model_tag)) begin
          bad_tag++;
          miss($sformatf("decision_tag %0d, model %0d", decision_tag, model_tag));
        end
        if (settling) begin
          masked++;
        end else begin
          if (sum !== 40'(model_sum)) begin
            bad_sum++;
            miss($sformatf("sum %0d, model %0d", sum, model_sum));
          end
          if (decision !== 1'(model_decision)) begin
            bad_decision++;
            miss($sformatf("decision %b, model %0d (sum %0d, threshold %0d)", decision, model_decision,
                           model_sum, threshold));
          end
          if (model_decision == 1) decisions_high++;
          else decisions_low++;
        end
      end else if (decision !== 1'b0) begin
        bad_decision++;
        miss("decision high while output_valid is low");
      end
    end
    @(posedge clk_sys);
    #1;
    cycle++;
    sample_tag = 8'(cycle);
  endtask

  task automatic begin_scenario(string name, int offset);
    scenario = name;
    random_state = (seed ^ (32'(offset) * 32'h9e37_79b9)) | 32'd1;
    compared = 0;
    compared_valid = 0;
    masked = 0;
    decisions_high = 0;
    decisions_low = 0;
    loads = 0;
    double_loads = 0;
    resets = 0;
    bad_valid = 0;
    bad_sum = 0;
    bad_decision = 0;
    bad_tag = 0;
    first_miss = "";
  endtask

  // every scenario also has to reach both decisions, or its threshold edges went untested
  task automatic end_scenario(bit need_both = 1'b1);
    string where;
    where = first_miss == "" ? "" : {", first miss at ", first_miss};
    report("output_valid", bad_valid == 0, $sformatf("(%0d cycles, %0d wrong%s)", compared, bad_valid,
                                                     bad_valid > 0 ? where : ""));
    report("sum", bad_sum == 0, $sformatf("(%0d valid outputs, %0d settling, %0d wrong%s)", compared_valid, masked,
                                          bad_sum, bad_sum > 0 ? where : ""));
    report("decision", bad_decision == 0, $sformatf("(%0d high, %0d low, %0d wrong%s)", decisions_high,
                                                    decisions_low, bad_decision, bad_decision > 0 ? where : ""));
    report("decision_tag", bad_tag == 0, $sformatf("(%0d wrong%s)", bad_tag, bad_tag > 0 ? where : ""));
    report("coverage", compared_valid > 0 && (!need_both || (decisions_high > 0 && decisions_low > 0)),
           $sformatf("(%0d valid outputs, %0d loads, %0d consecutive, %0d reset cycles)", compared_valid, loads,
                     double_loads, resets));
  endtask

  task automatic hold_reset(int cycles);
    rst_sys = 1'b1;
    repeat (cycles) step();
    rst_sys = 1'b0;
  endtask

  task automatic load_bank();
    coefficient_load = 1'b1;
    step();
    coefficient_load = 1'b0;
  endtask

  // single taps: every tap alone, impulses at both ends of the sample range
  task automatic impulses();
    begin_scenario("impulses", 1);
    threshold = 0;
    baseline = 18'(pick(1000, 200000));
    sample = baseline;
    hold_reset(2);
    for (int k = 0; k < TAPS; k++) begin
      foreach (coefficient[i]) coefficient[i] = '0;
      coefficient[k] = 18'(k % 3 == 0 ? COEFF_MIN : k % 3 == 1 ? COEFF_MAX : any_coefficient());
      load_bank();
      repeat (70) begin
        sample = chance(80) ? 18'(chance(500) ? 0 : SAMPLE_MAX) : chance(50) ? 18'(any_sample()) : baseline;
        step();
      end
    end
    end_scenario();
  endtask

  // long runs at the ends of the range against extreme baselines and banks
  task automatic extremes();
    longint steady, total;
    int x, value;
    begin_scenario("extremes", 2);
    threshold = 32'sh7fffffff;
    hold_reset(1);
    repeat (60) begin
      case (pick(0, 4))
        0: baseline = 0;
        1: baseline = 18'(SAMPLE_MAX);
        2: baseline = 18'd131072;
        default: baseline = 18'(pick(0, SAMPLE_MAX));
      endcase
      case (pick(0, 4))
        0: foreach (coefficient[k]) coefficient[k] = 18'(COEFF_MIN);
        1: foreach (coefficient[k]) coefficient[k] = 18'(COEFF_MAX);
        2: foreach (coefficient[k]) coefficient[k] = 18'(k % 2 == 0 ? COEFF_MIN : COEFF_MAX);
        default: foreach (coefficient[k]) coefficient[k] = 18'(any_coefficient());
      endcase
      value = chance(400) ? 0 : chance(670) ? SAMPLE_MAX : any_sample();
      sample = 18'(value);

      // the steady sum decides the threshold, so it sits on the edge
      x = value - int'(baseline);
      x = x > COEFF_MAX ? COEFF_MAX : x < COEFF_MIN ? COEFF_MIN : x;
      total = 0;
      foreach (coefficient[k]) total += longint'(coefficient[k]);
      steady = total * x;
      threshold = 32'((steady >>> 8) + pick(-1, 0));
      if (chance(100)) threshold = chance(500) ? 32'sh7fffffff : 32'sh80000000;
      load_bank();
      repeat (pick(40, 300)) step();
    end
    end_scenario();
  endtask

  // two taps place the sum on 256 T - 1, 256 T, 256 T + 1 and 256 T + 2 for a held threshold
  task automatic threshold_edges();
    int first, quotient, second, remainder, offset;
    longint target;
    begin_scenario("threshold_edges", 3);
    baseline = 18'd131072;
    sample = baseline;
    hold_reset(1);
    repeat (40) begin
      foreach (coefficient[k]) coefficient[k] = '0;
      coefficient[0] = 18'(chance(300) ? (chance(500) ? COEFF_MIN : COEFF_MAX) : pick(COEFF_MIN, COEFF_MAX));
      if (coefficient[0] == 0) coefficient[0] = 1;
      coefficient[1] = 1;
      threshold = 32'(longint'(pick(-100000, 100000)) * longint'(coefficient[0]) / 256);
      load_bank();
      repeat (TAPS + latency) step();
      repeat (200) begin
        offset = pick(-1, 2);
        target = longint'(threshold) * 256 + offset;
        quotient = int'(target / longint'(coefficient[0]));
        remainder = int'(target - longint'(quotient) * longint'(coefficient[0]));
        first = quotient;
        second = remainder;
        if (first < COEFF_MIN || first > COEFF_MAX || second < COEFF_MIN || second > COEFF_MAX) begin
          first = 0;
          second = 0;
        end
        sample = 18'(first + 131072);
        step();
        sample = 18'(second + 131072);
        step();
      end
    end
    end_scenario();
  endtask

  // random samples and banks, loads at random cycles, in bursts and with the bank moving right after
  task automatic random_loads(int cycles);
    longint last_sum;
    begin_scenario("random_loads", 4);
    baseline = 18'(pick(0, SAMPLE_MAX));
    threshold = 0;
    foreach (coefficient[k]) coefficient[k] = 18'(any_coefficient());
    hold_reset(1);
    last_sum = 0;
    for (int i = 0; i < cycles; i++) begin
      sample = chance(30) ? 18'(chance(500) ? 0 : SAMPLE_MAX) : 18'(any_sample());
      if (chance(300))
        coefficient[pick(0, TAPS - 1)] = 18'(any_coefficient());
      if (chance(20))
        foreach (coefficient[k]) coefficient[k] = 18'(any_coefficient());
      coefficient_load = chance(60) || (coefficient_load && chance(400));
      if (coefficient_load && previous_load) double_loads++;

      // baseline and threshold move seldom, and their settling outputs are skipped
      if (chance(2)) baseline = 18'(pick(0, SAMPLE_MAX));
      if (chance(4)) threshold = 32'(pick(-1000000000, 1000000000));
      step();
    end
    coefficient_load = 1'b0;
    end_scenario();
  endtask

  // resets in mid-stream, with loads inside a reset and in the first cycle after it
  task automatic resets_mid_stream(int cycles);
    begin_scenario("resets", 5);
    baseline = 18'(pick(0, SAMPLE_MAX));
    threshold = -32'sd1000;
    foreach (coefficient[k]) coefficient[k] = 18'(any_coefficient());
    hold_reset(1);
    for (int i = 0; i < cycles; i++) begin
      sample = 18'(any_sample());
      if (chance(100))
        foreach (coefficient[k]) coefficient[k] = 18'(any_coefficient());
      coefficient_load = chance(30);
      rst_sys = chance(8) || (rst_sys && chance(500));
      if (rst_sys && chance(300)) coefficient_load = 1'b1;
      if (!rst_sys && previous_reset && chance(500)) coefficient_load = 1'b1;
      if (chance(3)) threshold = chance(500) ? 0 : 32'(pick(-1000000000, 1000000000));
      step();
    end
    rst_sys = 1'b0;
    coefficient_load = 1'b0;
    repeat (TAPS + latency + 5) step();
    end_scenario();
  endtask

  // x = 1 on every tap, so each output shows which bank it used; each bank moves in the cycle after its load
  task automatic bank_after_load();
    begin_scenario("bank_after_load", 7);
    baseline = 0;
    sample = 1;
    threshold = 0;
    foreach (coefficient[k]) coefficient[k] = 1;
    hold_reset(1);
    load_bank();
    repeat (TAPS + latency) step();
    for (int i = 2; i < 60; i += 3) begin
      foreach (coefficient[k]) coefficient[k] = 18'(i);
      coefficient_load = 1'b1;
      step();
      foreach (coefficient[k]) coefficient[k] = 18'(i + 1);
      coefficient_load = i % 2 == 0;
      if (coefficient_load) double_loads++;
      step();
      foreach (coefficient[k]) coefficient[k] = 18'(i + 2);
      coefficient_load = 1'b0;
      repeat (pick(1, 40)) step();
    end
    repeat (TAPS + latency) step();
    end_scenario(1'b0);
  endtask

  // a load in every cycle while the bank changes every cycle
  task automatic load_every_cycle();
    begin_scenario("load_every_cycle", 6);
    baseline = 0;
    threshold = 0;
    hold_reset(1);
    for (int i = 0; i < 400; i++) begin
      sample = 18'(any_sample());
      foreach (coefficient[k]) coefficient[k] = 18'(any_coefficient());
      coefficient_load = i % 100 < 60;
      if (coefficient_load && previous_load) double_loads++;
      step();
    end
    coefficient_load = 1'b0;
    repeat (TAPS + latency) step();
    end_scenario();
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h5eed_0001;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    latency = dut.L_FILTER;
    rm_shape_init(0, latency);
    foreach (coefficient[k]) coefficient[k] = '0;
    previous_baseline = baseline;
    previous_threshold = threshold;
    previous_load = 1'b0;
    previous_reset = 1'b1;
    last_change = -1000;
    $display("tb_shape seed 0x%08x, L_FILTER %0d", seed, latency);
    @(posedge clk_sys);
    #1;
    impulses();
    extremes();
    threshold_edges();
    random_loads(cycles);
    resets_mid_stream(cycles);
    load_every_cycle();
    bank_after_load();
    $display("tb_shape finished: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
