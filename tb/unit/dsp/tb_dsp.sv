module tb_dsp
  import digitizer_pkg::*;
#(
  parameter int STAGES = 0
);

  localparam int N_MAX = 24000;
  localparam int NO_CYCLE = -1000000;

  // stimulus, one entry per clk_sys cycle
  typedef struct {
    logic [5:0][11:0] sample;
    logic [2:0] dead;
    logic aux_valid;
    logic [1:0][11:0] aux;
    logic aux_dead;
    logic soft_pulse;
    logic [2:0] shape;
    logic update;
    logic valid;
    logic out_enable;
    logic clear;
  } stimulus_t;

  stimulus_t stim [N_MAX];
  sys_config_t stim_cfg [N_MAX];
  int len;
  logic [1:0] shape_coinc;

  // golden values
  int gold_merged [N_MAX][3];
  int gold_aux [N_MAX][2];
  int gold_mult [N_MAX];
  logic [5:0] gold_candidate [N_MAX];
  int epoch [N_MAX];

  // expected outputs
  logic exp_accept [N_MAX];
  logic [5:0] exp_type [N_MAX];
  logic exp_holdoff [N_MAX];
  int exp_reference [N_MAX];
  logic exp_out [N_MAX];
  longint exp_trigger_count [N_MAX];
  longint exp_holdoff_count [N_MAX];
  int accepted [$];
  int merged_references [$];

  // recorded outputs
  logic dut_out_trace [N_MAX];
  logic dut_accept_trace [N_MAX];
  logic [5:0] dut_type_trace [N_MAX];
  logic [2:0][17:0] dut_merged_trace [N_MAX];
  logic dut_holdoff_trace [N_MAX];
  int dut_trigger_count_trace [N_MAX];
  int dut_holdoff_count_trace [N_MAX];

  int passed = 0;
  int failed = 0;
  string scenario;

  // design under test
  logic clk_sys = 1'b0;
  logic rst_sys = 1'b1;
  sys_config_t cfg;
  logic cfg_valid, cfg_update;
  logic [5:0][11:0] cap_sample;
  logic [2:0] cap_dead;
  logic aux_valid, aux_dead;
  logic [1:0][11:0] aux_sample;
  logic soft_trigger, trig_out_enable, counters_clear;
  logic [2:0] shape_candidate;

  logic [2:0][17:0] merged;
  logic [2:0] pmt_dead;
  logic [5:0][11:0] raw_sample;
  logic aux_cal_valid, aux_cal_dead;
  logic [1:0][11:0] aux_cal, aux_raw;

  logic trig_accept, trig_holdoff, trig_ref_aux, trig_out;
  logic [5:0] trig_type;
  logic [2:0][17:0] trig_merged;
  logic [1:0] trig_mult;
  logic [3:0] trig_dead;
  logic [11:0] trig_trace_len;
  logic [10:0] trig_pretrig_len;
  logic [31:0] trigger_count;
  logic [15:0] holdoff_count;

  always #5 clk_sys = ~clk_sys;

  calib_merge merge (
    .clk_sys, .rst_sys, .cfg,
    .cap_sample, .cap_dead, .aux_valid, .aux_sample, .aux_dead,
    .merged, .pmt_dead, .raw_sample, .aux_cal_valid, .aux_cal, .aux_cal_dead, .aux_raw
  );

  // input and pin stages of the trigger unit, which must not move any output cycle
  trigger_unit #(.INPUT_STAGES(STAGES), .PIN_STAGES(STAGES)) triggers (
    .clk_sys, .rst_sys, .cfg, .cfg_valid, .cfg_update,
    .merged, .pmt_dead, .aux_cal_valid, .aux_cal, .aux_cal_dead,
    .soft_trigger, .shape_candidate, .shape_coinc, .trig_out_enable, .counters_clear,
    .trig_accept, .trig_type, .trig_holdoff, .trig_merged, .trig_mult, .trig_dead,
    .trig_ref_aux, .trig_trace_len, .trig_pretrig_len, .trig_out, .trigger_count, .holdoff_count
  );

  // random numbers, reproducible across simulators
  int unsigned random_state = 32'h1234_5678;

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

  // result bookkeeping
  function automatic void report(string check, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s / %s %s", scenario, check, detail);
    end else begin
      failed++;
      $display("FAIL %s / %s %s", scenario, check, detail);
    end
  endfunction

  // configuration with the register reset values
  function automatic sys_config_t reset_config();
    sys_config_t c;
    c = '0;
    for (int ch = 0; ch < 8; ch++) begin
      c.pedestal[ch] = 14'd0;
      c.gain[ch] = 16'h8000;
    end
    for (int p = 0; p < 3; p++)
      c.switch_code[p] = 12'd3900;
    c.t1_threshold = 18'd1000;
    c.t1_stretch = 7'd4;
    c.t1_coinc = 2'd3;
    c.tot_threshold = 18'd200;
    c.tot_window = 10'd120;
    c.tot_occupancy = 10'd13;
    c.tot_coinc = 2'd2;
    c.mult_threshold = 18'd1000;
    c.mult_coinc = 2'd2;
    c.aux_threshold = 12'd4095;
    c.aux_enable = 2'd0;
    c.trig_mask = 6'd0;
    c.run = 1'b0;
    c.trace_len = 12'd2048;
    c.pretrig_len = 11'd640;
    c.pps_period = 27'd120_000_000;
    c.pps_window = 16'd12000;
    c.round_trip = 8'd76;
    c.stable_time = 24'h100000;
    c.auto_retrain = 1'b1;
    return c;
  endfunction

  function automatic sys_config_t random_calibration(sys_config_t c);
    for (int ch = 0; ch < 8; ch++) begin
      c.pedestal[ch] = chance(300) ? 14'(pick(0, 16383)) : 14'(pick(0, 2000));
      c.gain[ch] = chance(300) ? 16'(pick(0, 65535)) : 16'(pick(16'h6000, 16'hA000));
    end
    for (int p = 0; p < 3; p++)
      c.switch_code[p] = chance(500) ? 12'd3900 : 12'(pick(0, 4095));
    return c;
  endfunction

  // stimulus helpers
  task automatic clear_stimulus(int length);
    len = length;
    shape_coinc = 2'd1;
    for (int t = 0; t < N_MAX; t++) begin
      stim[t].sample = '0;
      stim[t].dead = '0;
      stim[t].aux_valid = 1'b0;
      stim[t].aux = '0;
      stim[t].aux_dead = 1'b0;
      stim[t].soft_pulse = 1'b0;
      stim[t].shape = '0;
      stim[t].update = 1'b0;
      stim[t].valid = 1'b0;
      stim[t].out_enable = 1'b1;
      stim[t].clear = 1'b0;
      stim_cfg[t] = reset_config();
    end
  endtask

  // a copy arriving in cycle u stays on cfg until the next one
  task automatic apply_config(int u, sys_config_t c);
    stim[u].update = 1'b1;
    for (int t = u; t < N_MAX; t++) begin
      stim_cfg[t] = c;
      stim[t].valid = 1'b1;
    end
  endtask

  // raw codes giving merged value m with unit gain, zero pedestal and switch 3900
  task automatic put_level(int t, int p, int m);
    if (m <= 3900) begin
      stim[t].sample[2*p] = 12'(m);
      stim[t].sample[2*p+1] = 12'(m / 64);
    end else begin
      stim[t].sample[2*p] = 12'd4095;
      stim[t].sample[2*p+1] = 12'(m / 64);
    end
  endtask

  // golden calibration and merge
  function automatic longint calibrate(int raw, int pedestal, int gain, int shift);
    longint difference, product;
    difference = longint'(4 * raw - pedestal);
    product = difference * longint'(gain);
    return (product + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int golden_merged(int t, int p);
    sys_config_t c;
    longint high, low, m;
    c = stim_cfg[t];
    if (stim[t].dead[p])
      return 0;
    high = calibrate(int'(stim[t].sample[2*p]), int'(c.pedestal[2*p]), int'(c.gain[2*p]), 17);
    low = calibrate(int'(stim[t].sample[2*p+1]), int'(c.pedestal[2*p+1]), int'(c.gain[2*p+1]), 11);
    m = (stim[t].sample[2*p] <= c.switch_code[p]) ? high : low;
    if (m < 0)
      m = 0;
    if (m > 262143)
      m = 262143;
    return int'(m);
  endfunction

  function automatic int golden_aux(int t, int a);
    sys_config_t c;
    longint value;
    c = stim_cfg[t];
    if (stim[t].aux_dead)
      return 0;
    value = calibrate(int'(stim[t].aux[a]), int'(c.pedestal[6+a]), int'(c.gain[6+a]), 17);
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    return int'(value);
  endfunction

  // golden triggers
  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int popcount3(logic [2:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]);
  endfunction

  function automatic bit coincident(logic [2:0] on, logic [2:0] live, int programmed);
    int present, required;
    present = popcount3(live);
    required = programmed < 1 ? 1 : programmed;
    if (required > present)
      required = present;
    return present >= 1 && popcount3(on & live) >= required;
  endfunction

  task automatic compute_golden();
    bit cond_t1 [N_MAX];
    bit cond_tot [N_MAX];
    bit cond_mult [N_MAX];
    bit cond_shape [N_MAX];
    bit cond_aux [N_MAX];
    int last_update, last_accept, open_reference;
    int last_aux;
    longint triggers, holdoffs;
    int merges [N_MAX];

    last_update = NO_CYCLE;
    for (int t = 0; t < len; t++) begin
      if (stim[t].update)
        last_update = t;
      epoch[t] = last_update;
      for (int p = 0; p < 3; p++)
        gold_merged[t][p] = golden_merged(t, p);
      for (int a = 0; a < 2; a++)
        gold_aux[t][a] = golden_aux(t, a);
    end

    last_aux = NO_CYCLE;
    for (int c = 0; c < len; c++) begin
      sys_config_t k;
      int u, stretch, window, occupancy;
      logic [2:0] live, on, over, mult_hit, shape_hit;
      bit enabled_any;

      k = stim_cfg[c];
      u = epoch[c];
      live = ~stim[c].dead;
      for (int p = 0; p < 3; p++)
        mult_hit[p] = live[p] && gold_merged[c][p] > int'(k.mult_threshold);
      gold_mult[c] = popcount3(mult_hit);
      gold_candidate[c] = '0;
      cond_t1[c] = 0;
      cond_tot[c] = 0;
      cond_mult[c] = 0;
      cond_shape[c] = 0;
      cond_aux[c] = 0;
      merges[c] = 0;
      if (u == NO_CYCLE)
        continue;

      // threshold with stretch
      stretch = clamp(int'(k.t1_stretch), 1, 64);
      for (int p = 0; p < 3; p++) begin
        on[p] = 0;
        for (int s = (c - stretch + 1 > u ? c - stretch + 1 : u); s <= c; s++)
          if (!stim[s].dead[p] && gold_merged[s][p] > int'(k.t1_threshold))
            on[p] = 1;
      end
      cond_t1[c] = coincident(on, live, int'(k.t1_coinc));

      // time over threshold
      window = clamp(int'(k.tot_window), 1, 512);
      occupancy = clamp(int'(k.tot_occupancy), 1, 512);
      for (int p = 0; p < 3; p++) begin
        int count;
        count = 0;
        for (int s = (c - window + 1 > u ? c - window + 1 : u); s <= c; s++)
          if (gold_merged[s][p] > int'(k.tot_threshold))
            count++;
        over[p] = live[p] && count >= occupancy;
      end
      cond_tot[c] = coincident(over, live, int'(k.tot_coinc));

      // multiplicity
      cond_mult[c] = coincident(mult_hit, live, int'(k.mult_coinc));

      // shape decisions arrive SHAPE_RESERVE cycles after the reference
      shape_hit = (c + SHAPE_RESERVE < len) ? stim[c + SHAPE_RESERVE].shape : 3'b000;
      cond_shape[c] = coincident(shape_hit, live, int'(shape_coinc));

      // auxiliary, evaluated on aux samples only
      if (stim[c].aux_valid) begin
        cond_aux[c] = !stim[c].aux_dead &&
                      ((k.aux_enable[0] && gold_aux[c][0] > int'(k.aux_threshold)) ||
                       (k.aux_enable[1] && gold_aux[c][1] > int'(k.aux_threshold)));
      end

      enabled_any = stim[c].valid && k.run;
      if (enabled_any) begin
        if (k.trig_mask[TYPE_T1] && cond_t1[c] && !(c - 1 >= u && cond_t1[c-1]))
          gold_candidate[c][TYPE_T1] = 1'b1;
        if (k.trig_mask[TYPE_TOT] && cond_tot[c] && !(c - 1 >= u && cond_tot[c-1]))
          gold_candidate[c][TYPE_TOT] = 1'b1;
        if (k.trig_mask[TYPE_MULT] && cond_mult[c] && !(c - 1 >= u && cond_mult[c-1]))
          gold_candidate[c][TYPE_MULT] = 1'b1;
        if (k.trig_mask[TYPE_SHAPE] && cond_shape[c] && !(c - 1 >= u && cond_shape[c-1]))
          gold_candidate[c][TYPE_SHAPE] = 1'b1;
        if (k.trig_mask[TYPE_AUX] && stim[c].aux_valid && cond_aux[c] &&
            !(last_aux >= u && cond_aux[last_aux]))
          gold_candidate[c][TYPE_AUX] = 1'b1;
        if (k.trig_mask[TYPE_SOFT] && stim[c].soft_pulse)
          gold_candidate[c][TYPE_SOFT] = 1'b1;
      end
      if (stim[c].aux_valid)
        last_aux = c;
    end

    // holdoff merge
    for (int t = 0; t < len; t++) begin
      exp_accept[t] = 0;
      exp_type[t] = '0;
      exp_holdoff[t] = 0;
      exp_reference[t] = NO_CYCLE;
      exp_out[t] = 0;
    end
    accepted.delete();
    merged_references.delete();
    last_accept = NO_CYCLE;
    open_reference = NO_CYCLE;
    for (int c = 0; c < len; c++) begin
      if (gold_candidate[c] == '0)
        continue;
      if (c - last_accept <= TRIG_HOLDOFF) begin
        if (open_reference + L_TRIG - 1 < len) begin
          exp_type[open_reference + L_TRIG - 1] |= gold_candidate[c];
          exp_holdoff[open_reference + L_TRIG - 1] = 1;
        end
        merged_references.push_back(c);
      end else begin
        last_accept = c;
        open_reference = c;
        accepted.push_back(c);
        if (c + L_TRIG - 1 < len) begin
          exp_accept[c + L_TRIG - 1] = 1;
          exp_type[c + L_TRIG - 1] = gold_candidate[c];
          exp_reference[c + L_TRIG - 1] = c;
        end
      end
    end

    // pin pulse and counters
    foreach (accepted[i])
      for (int t = accepted[i] + L_TRIG; t < accepted[i] + L_TRIG + TRIG_PULSE && t < len; t++)
        if (t >= 1 && stim[t-1].out_enable)
          exp_out[t] = 1;
    // counts are visible L_TRIG after each reference, merged ones included
    for (int t = 0; t < len; t++)
      merges[t] = 0;
    foreach (accepted[i])
      if (accepted[i] + L_TRIG < len)
        merges[accepted[i] + L_TRIG] += 1 << 8;
    foreach (merged_references[i])
      if (merged_references[i] + L_TRIG < len)
        merges[merged_references[i] + L_TRIG] += 1;
    triggers = 0;
    holdoffs = 0;
    for (int t = 0; t < len; t++) begin
      if (t >= 1 && stim[t-1].clear) begin
        triggers = 0;
        holdoffs = 0;
      end
      triggers += merges[t] >> 8;
      holdoffs += merges[t] & 255;
      if (holdoffs > 65535)
        holdoffs = 65535;
      exp_trigger_count[t] = triggers;
      exp_holdoff_count[t] = holdoffs;
    end
  endtask

  // run the stimulus through the design from reset and compare every cycle
  int merge_errors, trigger_errors;

  task automatic drive(int t);
    cfg = stim_cfg[t];
    cfg_valid = stim[t].valid;
    cfg_update = stim[t].update;
    cap_sample = stim[t].sample;
    cap_dead = stim[t].dead;
    aux_valid = stim[t].aux_valid;
    aux_sample = stim[t].aux;
    aux_dead = stim[t].aux_dead;
    soft_trigger = stim[t].soft_pulse;
    shape_candidate = stim[t].shape;
    trig_out_enable = stim[t].out_enable;
    counters_clear = stim[t].clear;
  endtask

  function automatic void merge_mismatch(int t, string what, longint got, longint expected);
    if (merge_errors < 5)
      $display("  cycle %0d: %s = %0d, expected %0d", t, what, got, expected);
    merge_errors++;
  endfunction

  function automatic void trigger_mismatch(int t, string what, longint got, longint expected);
    if (trigger_errors < 5)
      $display("  cycle %0d: %s = %0d, expected %0d", t, what, got, expected);
    trigger_errors++;
  endfunction

  function automatic void check_cycle(int t);
    dut_out_trace[t] = trig_out;
    dut_accept_trace[t] = trig_accept;
    dut_type_trace[t] = trig_type;
    dut_merged_trace[t] = merged;
    dut_holdoff_trace[t] = trig_holdoff && trig_accept;
    dut_trigger_count_trace[t] = int'(trigger_count);
    dut_holdoff_count_trace[t] = int'(holdoff_count);

    if (t >= L_MERGE) begin
      int s;
      s = t - L_MERGE;
      for (int p = 0; p < 3; p++)
        if (int'(merged[p]) != gold_merged[s][p])
          merge_mismatch(t, $sformatf("merged[%0d]", p), merged[p], gold_merged[s][p]);
      if (pmt_dead != stim[s].dead)
        merge_mismatch(t, "pmt_dead", pmt_dead, stim[s].dead);
      if (raw_sample != stim[s].sample)
        merge_mismatch(t, "raw_sample", 0, 1);
      if (aux_cal_valid != stim[s].aux_valid)
        merge_mismatch(t, "aux_cal_valid", aux_cal_valid, stim[s].aux_valid);
      if (aux_cal_dead != stim[s].aux_dead)
        merge_mismatch(t, "aux_cal_dead", aux_cal_dead, stim[s].aux_dead);
      if (stim[s].aux_valid) begin
        for (int a = 0; a < 2; a++)
          if (int'(aux_cal[a]) != gold_aux[s][a])
            merge_mismatch(t, $sformatf("aux_cal[%0d]", a), aux_cal[a], gold_aux[s][a]);
        if (aux_raw != stim[s].aux)
          merge_mismatch(t, "aux_raw", 0, 1);
      end
    end

    if (trig_accept !== exp_accept[t])
      trigger_mismatch(t, "trig_accept", trig_accept, exp_accept[t]);
    if (exp_accept[t]) begin
      int c;
      c = exp_reference[t];
      if (trig_type !== exp_type[t])
        trigger_mismatch(t, "trig_type", trig_type, exp_type[t]);
      if (trig_holdoff !== exp_holdoff[t])
        trigger_mismatch(t, "trig_holdoff", trig_holdoff, exp_holdoff[t]);
      for (int p = 0; p < 3; p++)
        if (int'(trig_merged[p]) != gold_merged[c][p])
          trigger_mismatch(t, $sformatf("trig_merged[%0d]", p), trig_merged[p], gold_merged[c][p]);
      if (int'(trig_mult) != gold_mult[c])
        trigger_mismatch(t, "trig_mult", trig_mult, gold_mult[c]);
      if (trig_dead !== {stim[c].aux_dead, stim[c].dead})
        trigger_mismatch(t, "trig_dead", trig_dead, {stim[c].aux_dead, stim[c].dead});
      if (trig_ref_aux !== stim[c].aux_valid)
        trigger_mismatch(t, "trig_ref_aux", trig_ref_aux, stim[c].aux_valid);
      if (trig_trace_len !== stim_cfg[c].trace_len || trig_pretrig_len !== stim_cfg[c].pretrig_len)
        trigger_mismatch(t, "trig_trace_len/pretrig_len", trig_trace_len, stim_cfg[c].trace_len);
    end
    if (trig_out !== exp_out[t])
      trigger_mismatch(t, "trig_out", trig_out, exp_out[t]);
    if (longint'(trigger_count) != exp_trigger_count[t])
      trigger_mismatch(t, "trigger_count", trigger_count, exp_trigger_count[t]);
    if (longint'(holdoff_count) != exp_holdoff_count[t])
      trigger_mismatch(t, "holdoff_count", holdoff_count, exp_holdoff_count[t]);
  endfunction

  task automatic run_scenario(string name);
    scenario = name;
    compute_golden();
    merge_errors = 0;
    trigger_errors = 0;

    rst_sys = 1'b1;
    drive(0);
    cfg_update = 1'b0;
    cfg_valid = 1'b0;
    soft_trigger = 1'b0;
    repeat (4) @(posedge clk_sys);
    for (int t = 0; t < len; t++) begin
      #1;
      rst_sys = 1'b0;
      drive(t);
      #2;
      check_cycle(t);
      @(posedge clk_sys);
    end
    report("merge and calibration outputs", merge_errors == 0, $sformatf("(%0d cycles, %0d mismatches)", len, merge_errors));
    report("trigger outputs", trigger_errors == 0, $sformatf("(%0d triggers, %0d mismatches)", accepted.size(), trigger_errors));
  endtask

  // latency of one type, measured on the pin against the contract's reference cycle
  task automatic check_latency(string name, int type_bit, int designed [$]);
    int found, bad;
    string detail;
    found = 0;
    bad = 0;
    detail = "";
    foreach (designed[i]) begin
      int c, rise;
      c = designed[i];
      if (!gold_candidate[c][type_bit]) begin
        bad++;
        detail = {detail, $sformatf(" golden has no %s candidate at %0d;", name, c)};
        continue;
      end
      rise = NO_CYCLE;
      for (int t = c + 1; t < len && t <= c + 2 * L_TRIG; t++)
        if (dut_out_trace[t] && !dut_out_trace[t-1]) begin
          rise = t;
          break;
        end
      if (rise == NO_CYCLE) begin
        bad++;
        detail = {detail, $sformatf(" no pulse after reference %0d;", c)};
      end else begin
        found++;
        if (rise - c != L_TRIG || !dut_accept_trace[rise-1] || !dut_type_trace[rise-1][type_bit]) begin
          bad++;
          detail = {detail, $sformatf(" reference %0d: trig_out at +%0d;", c, rise - c)};
        end else
          detail = {detail, $sformatf(" +%0d", rise - c)};
      end
    end
    report($sformatf("latency %s = L_TRIG", name), found > 0 && bad == 0, detail);
  endtask

  // a trigger of the given type must (or must not) be accepted for reference c
  function automatic bit accepted_with(int c, int type_bit);
    int t;
    t = c + L_TRIG - 1;
    return t < len && dut_accept_trace[t] && dut_type_trace[t][type_bit];
  endfunction

  function automatic bit quiet_between(int first, int last);
    for (int t = first + L_TRIG - 1; t <= last + L_TRIG - 1 && t < len; t++)
      if (dut_accept_trace[t])
        return 0;
    return 1;
  endfunction

  // scenarios
  // worked examples of the merge specification against the golden functions,
  // which the scenarios above compare with the design cycle by cycle
  function automatic longint merge_value(int raw_high, int raw_low, int switch_code, int gain_low);
    longint m;
    m = raw_high <= switch_code ? calibrate(raw_high, 0, 16'h8000, 17) : calibrate(raw_low, 0, gain_low, 11);
    return m < 0 ? 0 : (m > 262143 ? 262143 : m);
  endfunction

  task automatic merge_examples();
    int wrong;
    wrong = 0;
    scenario = "merge specification examples";
    wrong += calibrate(1000, 0, 16'h8000, 17) != 1000;
    wrong += calibrate(1000, 402, 16'h8000, 17) != 900;
    wrong += calibrate(1000, 405, 16'h8000, 17) != 899;
    wrong += calibrate(0, 2, 16'h8000, 17) != 0;
    wrong += calibrate(0, 6, 16'h8000, 17) != -1;
    wrong += calibrate(0, 60, 16'h8000, 17) != -15;
    wrong += calibrate(100, 0, 16'h8000, 11) != 6400;
    wrong += calibrate(1, 3, 1024, 11) != 1;
    wrong += calibrate(4095, 0, 0, 17) != 0;
    wrong += calibrate(4095, 0, 65535, 17) != 8190;
    wrong += calibrate(0, 16383, 65535, 17) != -8191;
    wrong += calibrate(2000, 2, 16'h8000, 17) != 2000;
    wrong += merge_value(3900, 61, 3900, 16'h8000) != 3900;
    wrong += merge_value(3901, 61, 3900, 16'h8000) != 3904;
    wrong += merge_value(3901, 61, 3901, 16'h8000) != 3901;
    wrong += merge_value(1, 5, 0, 16'h8000) != 320;
    wrong += merge_value(4095, 4095, 3900, 16'h8000) != 262080;
    wrong += merge_value(4095, 4095, 3900, 32775) != 262136;
    wrong += merge_value(4095, 4095, 3900, 32776) != 262143;
    wrong += merge_value(4095, 4095, 3900, 65535) != 262143;
    report("golden arithmetic reproduces the 20 worked cases", wrong == 0, $sformatf("(%0d differ)", wrong));
  endtask

  task automatic merge_random();
    sys_config_t c;
    logic [2:0] dead;
    logic aux_dead_level;
    clear_stimulus(4000);
    c = random_calibration(reset_config());
    apply_config(0, c);
    c = random_calibration(reset_config());
    apply_config(2000, c);
    dead = '0;
    aux_dead_level = 0;
    for (int t = 0; t < len; t++) begin
      for (int ch = 0; ch < 6; ch++)
        stim[t].sample[ch] = 12'(next_random());
      for (int p = 0; p < 3; p++)
        if (chance(5))
          dead[p] = ~dead[p];
      if (chance(5))
        aux_dead_level = ~aux_dead_level;
      stim[t].dead = dead;
      stim[t].aux_valid = pick(0, 5) != 0;
      stim[t].aux = {12'(next_random()), 12'(next_random())};
      stim[t].aux_dead = aux_dead_level;
    end
    run_scenario("merge random");
  endtask

  task automatic merge_switch_over();
    sys_config_t c;
    int at_switch, above_switch;
    clear_stimulus(4800);
    at_switch = 0;
    above_switch = 0;
    for (int block = 0; block < 8; block++) begin
      c = random_calibration(reset_config());
      for (int p = 0; p < 3; p++)
        c.switch_code[p] = (block == 0) ? 12'd3900 : (block == 1) ? 12'd0 : (block == 2) ? 12'd4094 : 12'(pick(1, 4094));
      apply_config(block * 600, c);
      for (int t = block * 600; t < block * 600 + 600; t++)
        for (int p = 0; p < 3; p++) begin
          int code;
          code = int'(c.switch_code[p]) + pick(-2, 2);
          code = clamp(code, 0, 4095);
          stim[t].sample[2*p] = 12'(code);
          stim[t].sample[2*p+1] = 12'(pick(0, 4095));
          if (code == int'(c.switch_code[p]))
            at_switch++;
          if (code == int'(c.switch_code[p]) + 1)
            above_switch++;
        end
    end
    run_scenario("merge switch-over");
    report("boundary codes exercised", at_switch > 500 && above_switch > 500,
           $sformatf("(%0d at SWITCH, %0d at SWITCH+1)", at_switch, above_switch));
  endtask

  task automatic merge_rounding();
    sys_config_t c;
    int gains [7] = '{16'h8000, 16'h8020, 16'h7FFF, 16'hFFFF, 16'h0001, 16'h4001, 16'h8400};
    int pedestals [5] = '{2, 6, 418, 1, 3};
    int ties_high, ties_low, ties_aux;
    clear_stimulus(7000);
    ties_high = 0;
    ties_low = 0;
    ties_aux = 0;
    for (int block = 0; block < 35; block++) begin
      c = reset_config();
      for (int ch = 0; ch < 8; ch++) begin
        c.gain[ch] = 16'(gains[(block + ch) % 7]);
        c.pedestal[ch] = 14'(pedestals[(block / 7 + ch) % 5]);
      end
      for (int p = 0; p < 3; p++)
        c.switch_code[p] = (block % 2 == 0) ? 12'd4095 : 12'd0;
      apply_config(block * 200, c);
      for (int t = block * 200; t < block * 200 + 200; t++) begin
        for (int ch = 0; ch < 6; ch++)
          stim[t].sample[ch] = 12'(pick(0, 4095));
        if (block % 2 == 1)
          for (int p = 0; p < 3; p++)
            stim[t].sample[2*p] = 12'(pick(1, 4095));
        stim[t].aux_valid = 1'b1;
        stim[t].aux = {12'(pick(0, 4095)), 12'(pick(0, 4095))};
        for (int ch = 0; ch < 8; ch++) begin
          longint product;
          int raw, shift;
          raw = ch < 6 ? int'(stim[t].sample[ch]) : int'(stim[t].aux[ch-6]);
          shift = (ch < 6 && ch % 2 == 1) ? 11 : 17;
          product = longint'(4 * raw - int'(c.pedestal[ch])) * longint'(c.gain[ch]);
          if (product > 0 && (product & ((longint'(1) << shift) - 1)) == (longint'(1) << (shift - 1))) begin
            if (ch >= 6)
              ties_aux++;
            else if (shift == 11 && block % 2 == 1)
              ties_low++;
            else if (shift == 17 && block % 2 == 0)
              ties_high++;
          end
        end
      end
    end
    run_scenario("merge rounding");
    report("half-lsb ties exercised", ties_high > 100 && ties_low > 100 && ties_aux > 100,
           $sformatf("(%0d high gain, %0d low gain, %0d aux)", ties_high, ties_low, ties_aux));
  endtask

  // low-gain raw code, pedestal and gain whose calibrated value is exactly target
  function automatic bit find_low_gain(longint target, output int raw, output int pedestal, output int gain);
    for (int g = 16'h8000; g < 16'h8100; g++)
      for (int ped = 0; ped < 16; ped++)
        for (int r = 4080; r < 4096; r++)
          if (calibrate(r, ped, g, 11) == target) begin
            raw = r;
            pedestal = ped;
            gain = g;
            return 1;
          end
    return 0;
  endfunction

  task automatic merge_range();
    sys_config_t c;
    int negative, saturated;
    int raw_limit [3], pedestal_limit [3], gain_limit [3];
    bit found_limit;
    clear_stimulus(3000);
    negative = 0;
    saturated = 0;

    // pedestal above 4 * raw
    c = reset_config();
    for (int ch = 0; ch < 8; ch++)
      c.pedestal[ch] = 14'(pick(8000, 16383));
    apply_config(0, c);
    for (int t = 0; t < 1000; t++) begin
      for (int ch = 0; ch < 6; ch++)
        stim[t].sample[ch] = 12'(pick(0, 2100));
      stim[t].aux_valid = 1'b1;
      stim[t].aux = {12'(pick(0, 2100)), 12'(pick(0, 2100))};
      for (int p = 0; p < 3; p++)
        if (4 * int'(stim[t].sample[2*p]) < int'(c.pedestal[2*p]))
          negative++;
    end

    // low gain past 18 bits, aux past 12 bits
    c = reset_config();
    for (int p = 0; p < 3; p++) begin
      c.gain[2*p+1] = 16'hFFFF;
      c.switch_code[p] = 12'd100;
    end
    c.gain[6] = 16'hFFFF;
    c.gain[7] = 16'hFFFF;
    apply_config(1000, c);
    for (int t = 1000; t < 2000; t++) begin
      for (int p = 0; p < 3; p++) begin
        stim[t].sample[2*p] = 12'(pick(90, 4095));
        stim[t].sample[2*p+1] = 12'(pick(1900, 4095));
        if (stim[t].sample[2*p] > 100 && calibrate(int'(stim[t].sample[2*p+1]), 0, 16'hFFFF, 11) > 262143)
          saturated++;
      end
      stim[t].aux_valid = 1'b1;
      stim[t].aux = {12'(pick(1900, 4095)), 12'(pick(1900, 4095))};
    end

    // exactly 262142, 262143 and 262144 before saturation
    found_limit = 1;
    c = reset_config();
    for (int p = 0; p < 3; p++) begin
      found_limit &= find_low_gain(262142 + p, raw_limit[p], pedestal_limit[p], gain_limit[p]);
      c.gain[2*p+1] = 16'(gain_limit[p]);
      c.pedestal[2*p+1] = 14'(pedestal_limit[p]);
      c.switch_code[p] = 12'd0;
    end
    apply_config(2000, c);
    for (int t = 2000; t < 3000; t++)
      for (int p = 0; p < 3; p++) begin
        stim[t].sample[2*p] = 12'd4095;
        stim[t].sample[2*p+1] = 12'(t % 2 == 0 ? raw_limit[p] : pick(4000, 4095));
      end
    run_scenario("merge negative and saturation");
    report("range cases exercised", negative > 500 && saturated > 500 && found_limit,
           $sformatf("(%0d negative, %0d above 262143, limit codes %0d/%0d/%0d with gains 0x%04h/0x%04h/0x%04h)",
                     negative, saturated, raw_limit[0], raw_limit[1], raw_limit[2],
                     gain_limit[0], gain_limit[1], gain_limit[2]));
  endtask

  task automatic merge_dead();
    clear_stimulus(2400);
    apply_config(0, random_calibration(reset_config()));
    for (int t = 0; t < len; t++) begin
      for (int ch = 0; ch < 6; ch++)
        stim[t].sample[ch] = 12'(pick(3000, 4095));
      stim[t].dead[t / 300 % 3] = (t / 300) % 2 == 1;
      stim[t].dead[2] = stim[t].dead[2] | (t >= 2000);
      stim[t].aux_valid = t % 6 != 0;
      stim[t].aux = {12'(pick(3000, 4095)), 12'(pick(3000, 4095))};
      stim[t].aux_dead = (t / 500) % 2 == 1;
    end
    run_scenario("merge dead pmt");
  endtask

  task automatic merge_latency();
    int rise;
    clear_stimulus(64);
    apply_config(0, reset_config());
    put_level(20, 1, 777);
    run_scenario("merge latency");
    rise = NO_CYCLE;
    for (int t = 0; t < len; t++)
      if (dut_merged_trace[t][1] != 0) begin
        rise = t;
        break;
      end
    report("L_MERGE measured", rise - 20 == L_MERGE && dut_merged_trace[rise][1] == 777,
           $sformatf("(sample on cap_sample in cycle 20, merged in cycle %0d)", rise));
  endtask

  function automatic sys_config_t latency_config();
    sys_config_t c;
    c = reset_config();
    c.run = 1'b1;
    c.trig_mask = 6'b111111;
    c.t1_threshold = 18'd3000;
    c.t1_coinc = 2'd1;
    c.t1_stretch = 7'd4;
    c.mult_threshold = 18'd2000;
    c.mult_coinc = 2'd3;
    c.tot_threshold = 18'd1500;
    c.tot_window = 10'd16;
    c.tot_occupancy = 10'd8;
    c.tot_coinc = 2'd1;
    c.aux_threshold = 12'd2000;
    c.aux_enable = 2'b01;
    return c;
  endfunction

  task automatic trigger_latency();
    int refs_t1 [$], refs_tot [$], refs_mult [$], refs_aux [$], refs_soft [$], refs_shape [$];
    clear_stimulus(3600);
    apply_config(0, latency_config());
    for (int t = 0; t < len; t++) begin
      for (int p = 0; p < 3; p++)
        put_level(t, p, pick(0, 300));
      stim[t].aux_valid = t % 6 != 5;
      stim[t].aux = {12'(pick(0, 500)), 12'(pick(0, 500))};
    end
    for (int round = 0; round < 3; round++) begin
      int base;
      base = 200 + round * 1100;
      put_level(base, round, 3500);
      refs_t1.push_back(base);
      for (int p = 0; p < 3; p++)
        put_level(base + 150, p, 2500);
      refs_mult.push_back(base + 150);
      for (int s = 0; s < 10; s++)
        put_level(base + 300 + s, round, 1600);
      refs_tot.push_back(base + 300 + 7);
      for (int t = base + 450; t < base + 452; t++) begin
        stim[t].aux_valid = 1'b1;
        stim[t].aux[0] = 12'd2500;
      end
      refs_aux.push_back(base + 450);
      stim[base + 600].soft_pulse = 1'b1;
      refs_soft.push_back(base + 600);
      stim[base + 750 + SHAPE_RESERVE].shape[round] = 1'b1;
      refs_shape.push_back(base + 750);
    end
    run_scenario($sformatf("trigger latency, %0d input and %0d pin stages", STAGES, STAGES));
    check_latency("T1", TYPE_T1, refs_t1);
    check_latency("TOT", TYPE_TOT, refs_tot);
    check_latency("MULT", TYPE_MULT, refs_mult);
    check_latency("AUX", TYPE_AUX, refs_aux);
    check_latency("SOFT", TYPE_SOFT, refs_soft);
    check_latency("SHAPE", TYPE_SHAPE, refs_shape);
  endtask

  task automatic dead_coincidence();
    sys_config_t c;
    bit ok;
    clear_stimulus(3000);
    c = reset_config();
    c.run = 1'b1;
    c.trig_mask = 6'b000111;
    c.t1_coinc = 2'd3;
    c.t1_threshold = 18'd1000;
    c.mult_coinc = 2'd3;
    c.mult_threshold = 18'd3000;
    c.tot_coinc = 2'd3;
    c.tot_threshold = 18'd2000;
    c.tot_window = 10'd32;
    c.tot_occupancy = 10'd6;
    apply_config(0, c);
    for (int t = 0; t < len; t++) begin
      for (int p = 0; p < 3; p++)
        put_level(t, p, pick(0, 200));
      stim[t].dead[2] = t < 1500;
      stim[t].dead[1] = t >= 1000 && t < 1500;
      stim[t].dead = (t >= 2000 && t < 2500) ? 3'b111 : stim[t].dead;
    end
    // two live pmts, programmed three-fold
    put_level(200, 0, 1500);
    put_level(201, 1, 1500);
    put_level(400, 0, 1500);
    for (int s = 0; s < 8; s++) begin
      put_level(600 + s, 0, 2500);
      put_level(600 + s, 1, 2500);
    end
    put_level(800, 0, 3500);
    put_level(800, 1, 3500);
    // one live pmt
    put_level(1200, 0, 1500);
    // all dead, large raw codes read as zero
    for (int t = 2100; t < 2110; t++)
      for (int p = 0; p < 3; p++)
        put_level(t, p, 3800);
    run_scenario("coincidence with dead pmt");
    report("3-fold, PMT3 dead, PMT1 and PMT2 hit: fires", accepted_with(201, TYPE_T1));
    report("3-fold, PMT3 dead, PMT1 alone: silent", quiet_between(390, 420));
    report("TOT 3-fold with PMT3 dead fires", accepted_with(605, TYPE_TOT));
    report("MULT 3-fold with PMT3 dead fires", accepted_with(800, TYPE_MULT));
    report("two dead, single hit fires", accepted_with(1200, TYPE_T1));
    ok = quiet_between(2000, 2500);
    report("all dead: silent", ok);
  endtask

  task automatic holdoff_merge();
    sys_config_t c;
    clear_stimulus(1400);
    c = reset_config();
    c.run = 1'b1;
    c.trig_mask = 6'b010101;
    c.t1_coinc = 2'd1;
    c.mult_coinc = 2'd1;
    c.t1_threshold = 18'd1000;
    c.mult_threshold = 18'd1000;
    apply_config(0, c);

    // T1 and MULT in one cycle, SOFT two cycles later
    put_level(100, 0, 1200);
    stim[102].soft_pulse = 1'b1;

    stim[300].soft_pulse = 1'b1;
    stim[303].soft_pulse = 1'b1;
    stim[500].soft_pulse = 1'b1;
    stim[504].soft_pulse = 1'b1;
    for (int t = 700; t < 704; t++)
      stim[t].soft_pulse = 1'b1;
    stim[900].soft_pulse = 1'b1;
    stim[902].soft_pulse = 1'b1;
    stim[904].soft_pulse = 1'b1;
    stim[1000].clear = 1'b1;
    stim[1100].soft_pulse = 1'b1;
    stim[1101].soft_pulse = 1'b1;
    run_scenario("holdoff merge");
    report("T1+MULT same cycle with SOFT at +2: one trigger, type 010101, holdoff",
           dut_accept_trace[163] && dut_type_trace[163] == 6'b010101 && dut_holdoff_trace[163] &&
           quiet_between(101, 160));
    report("SOFT at +3 merged", dut_accept_trace[363] && dut_holdoff_trace[363] && quiet_between(301, 306));
    report("SOFT at +4 is a new trigger", dut_accept_trace[563] && !dut_holdoff_trace[563] && dut_accept_trace[567]);
    report("four consecutive SOFT: one trigger", dut_accept_trace[763] && quiet_between(701, 710));
    report("chain 0, +2, +4: two triggers", dut_accept_trace[963] && dut_accept_trace[967] && quiet_between(905, 960));
    report("counters before clear", dut_trigger_count_trace[999] == 7 && dut_holdoff_count_trace[999] == 6,
           $sformatf("(TRIGGER_COUNT %0d, HOLDOFF_COUNT %0d)", dut_trigger_count_trace[999], dut_holdoff_count_trace[999]));
    report("counters after clear", dut_trigger_count_trace[len-1] == 1 && dut_holdoff_count_trace[len-1] == 1,
           $sformatf("(TRIGGER_COUNT %0d, HOLDOFF_COUNT %0d)", dut_trigger_count_trace[len-1], dut_holdoff_count_trace[len-1]));
  endtask

  // worked examples of the trigger specification, sample n on cap_sample in cycle n + L_CAP
  function automatic sys_config_t example_config(int mask);
    sys_config_t c;
    c = reset_config();
    c.run = 1'b1;
    c.trig_mask = 6'(mask);
    c.t1_threshold = 18'd100;
    c.t1_stretch = 7'd4;
    c.t1_coinc = 2'd3;
    c.tot_threshold = 18'd100;
    c.tot_window = 10'd4;
    c.tot_occupancy = 10'd3;
    c.tot_coinc = 2'd1;
    c.mult_threshold = 18'd100;
    c.mult_coinc = 2'd2;
    return c;
  endfunction

  task automatic specification_examples();
    sys_config_t c;
    clear_stimulus(7000);
    for (int t = 0; t < len; t++)
      for (int p = 0; p < 3; p++)
        put_level(t, p, 50);

    // threshold
    apply_config(0, example_config(6'b000001));
    put_level(100 + L_CAP, 0, 200);
    put_level(102 + L_CAP, 1, 200);
    put_level(103 + L_CAP, 2, 200);
    put_level(200 + L_CAP, 0, 200);
    put_level(204 + L_CAP, 1, 200);
    put_level(204 + L_CAP, 2, 200);
    for (int n = 450; n < 700; n++)
      stim[n + L_CAP].dead[2] = 1'b1;
    for (int n = 580; n < 700; n++)
      stim[n + L_CAP].dead[1] = 1'b1;
    put_level(500 + L_CAP, 0, 200);
    put_level(501 + L_CAP, 1, 200);
    put_level(600 + L_CAP, 2, 4000);
    put_level(600 + L_CAP, 0, 200);

    // time over threshold
    apply_config(784 + L_CAP, example_config(6'b000010));
    foreach (example_tot[i])
      put_level(example_tot[i] + L_CAP, 0, 200);
    c = example_config(6'b000010);
    c.tot_window = 10'd512;
    apply_config(1900 + L_CAP, c);
    put_level(2000 + L_CAP, 0, 200);
    put_level(2300 + L_CAP, 0, 200);
    put_level(2511 + L_CAP, 0, 200);

    // multiplicity
    apply_config(3000 + L_CAP, example_config(6'b000100));
    put_level(3100 + L_CAP, 0, 200);
    put_level(3100 + L_CAP, 1, 200);

    // merge of types
    c = example_config(6'b010101);
    c.t1_coinc = 2'd1;
    apply_config(3900 + L_CAP, c);
    stim[4000 + L_CAP].soft_pulse = 1'b1;
    put_level(4003 + L_CAP, 0, 200);
    put_level(4003 + L_CAP, 1, 200);
    stim[5000 + L_CAP].soft_pulse = 1'b1;
    put_level(5004 + L_CAP, 0, 200);
    put_level(5004 + L_CAP, 1, 200);

    // restart on a copy
    c = example_config(6'b000001);
    c.t1_stretch = 7'd10;
    c.t1_coinc = 2'd2;
    apply_config(5900 + L_CAP, c);
    put_level(6100 + L_CAP, 0, 200);
    put_level(6106 + L_CAP, 1, 200);
    apply_config(6121, c);

    run_scenario("specification examples");
    report("T1 fires at 103 (c_ref 119)", accepted_with(119, TYPE_T1) && quiet_between(100, 118) && quiet_between(120, 160));
    report("T1 hits at 200 and 204: no trigger", quiet_between(200 + L_CAP, 210 + L_CAP));
    report("T1 with PMT3 dead fires at 501", accepted_with(501 + L_CAP, TYPE_T1));
    report("T1 with PMT2 and PMT3 dead fires alone at 600", accepted_with(600 + L_CAP, TYPE_T1));
    report("TOT fires at 1203", accepted_with(1203 + L_CAP, TYPE_TOT) && quiet_between(1200 + L_CAP, 1202 + L_CAP));
    report("TOT at 1300, 1302, 1304: no trigger", quiet_between(1300 + L_CAP, 1310 + L_CAP));
    report("TOT window 512 fires at 2511", accepted_with(2511 + L_CAP, TYPE_TOT) && quiet_between(2000 + L_CAP, 2510 + L_CAP));
    report("MULT fires at 3100 with word 14 = 2", accepted_with(3100 + L_CAP, TYPE_MULT) && gold_mult[3100 + L_CAP] == 2);
    report("soft and T1+MULT 3 later: one trigger, mask 0x15, holdoff",
           dut_accept_trace[4000 + L_CAP + L_TRIG - 1] && dut_type_trace[4000 + L_CAP + L_TRIG - 1] == 6'h15 &&
           dut_holdoff_trace[4000 + L_CAP + L_TRIG - 1] && quiet_between(4001 + L_CAP, 4010 + L_CAP));
    report("soft and T1+MULT 4 later: two triggers, 8 cycles of trig_out",
           accepted_with(5000 + L_CAP, TYPE_SOFT) && accepted_with(5004 + L_CAP, TYPE_T1) &&
           pulse_length(5000 + L_CAP + L_TRIG) == 8);
    report("copy arriving in 6121 clears the hit at 6100", quiet_between(6100 + L_CAP, 6130 + L_CAP));
  endtask

  int example_tot [6] = '{1200, 1202, 1203, 1300, 1302, 1304};

  function automatic int pulse_length(int first);
    int t;
    t = first;
    while (t < len && dut_out_trace[t])
      t++;
    return t - first;
  endfunction

  task automatic config_gating();
    sys_config_t c;
    clear_stimulus(4000);
    for (int t = 0; t < len; t++)
      for (int p = 0; p < 3; p++)
        put_level(t, p, pick(0, 100));
    // before the first copy
    stim[100].soft_pulse = 1'b1;
    for (int p = 0; p < 3; p++)
      put_level(150, p, 3000);

    c = reset_config();
    c.run = 1'b1;
    c.trig_mask = 6'b010111;
    c.t1_coinc = 2'd1;
    c.t1_threshold = 18'd2500;
    c.mult_coinc = 2'd3;
    c.mult_threshold = 18'd3000;
    c.tot_coinc = 2'd1;
    c.tot_threshold = 18'd1000;
    c.tot_window = 10'd100;
    c.tot_occupancy = 10'd20;
    apply_config(400, c);
    stim[500].soft_pulse = 1'b1;
    put_level(600, 0, 2600);

    // run off
    c.run = 1'b0;
    apply_config(800, c);
    stim[900].soft_pulse = 1'b1;
    put_level(950, 0, 2600);

    // TOT history cleared by a copy
    c.run = 1'b1;
    apply_config(1200, c);
    for (int t = 1385; t < 1400; t++)
      put_level(t, 1, 1100);
    apply_config(1400, c);
    for (int t = 1400; t < 1420; t++)
      put_level(t, 1, 1100);

    // T1 level held across a copy
    for (int t = 1900; t < 2300; t++)
      put_level(t, 2, 2700);
    apply_config(2100, c);

    // stretch cleared by a copy
    c.t1_stretch = 7'd64;
    c.t1_coinc = 2'd2;
    apply_config(2600, c);
    put_level(2700, 0, 2600);
    apply_config(2703, c);
    put_level(2705, 1, 2600);
    put_level(2900, 0, 2600);
    put_level(2905, 1, 2600);
    run_scenario("configuration gating");
    report("no trigger before the first copy", quiet_between(0, 399));
    report("soft and T1 after the copy", accepted_with(500, TYPE_SOFT) && accepted_with(600, TYPE_T1));
    report("run off: silent", quiet_between(800, 1199));
    report("TOT count restarts at the copy", quiet_between(1385, 1418) && accepted_with(1419, TYPE_TOT));
    report("level held across a copy fires again at the copy", accepted_with(2100, TYPE_T1));
    report("stretch restarts at the copy", quiet_between(2600, 2899) && accepted_with(2905, TYPE_T1));
  endtask

  function automatic sys_config_t random_trigger_config(sys_config_t c);
    int windows [6] = '{1, 2, 3, 511, 512, 0};
    c.run = chance(900);
    c.trig_mask = 6'(next_random());
    c.t1_threshold = 18'(pick(500, 3000));
    c.t1_stretch = chance(100) ? 7'(pick(0, 127)) : 7'(pick(1, 64));
    c.t1_coinc = 2'(pick(0, 3));
    c.tot_threshold = 18'(pick(200, 2500));
    c.tot_window = chance(400) ? 10'(windows[pick(0, 5)]) : 10'(pick(1, 1023));
    c.tot_occupancy = 10'(pick(0, int'(c.tot_window) + 2));
    c.tot_coinc = 2'(pick(0, 3));
    c.mult_threshold = 18'(pick(500, 3500));
    c.mult_coinc = 2'(pick(0, 3));
    c.trace_len = 12'(pick(1, 128) * 16);
    c.pretrig_len = 11'(pick(0, int'(c.trace_len) - 1));
    c.aux_threshold = 12'(pick(1000, 4095));
    c.aux_enable = 2'(pick(0, 3));
    return c;
  endfunction

  task automatic random_soak(int seed);
    sys_config_t c;
    int level [3];
    logic [2:0] dead;
    logic aux_dead_level, enable_level;
    int last_copy;
    random_state = 32'(seed);
    clear_stimulus(N_MAX);
    shape_coinc = 2'(pick(0, 3));
    c = reset_config();
    dead = '0;
    aux_dead_level = 0;
    enable_level = 1;
    for (int p = 0; p < 3; p++)
      level[p] = 0;
    last_copy = NO_CYCLE;
    for (int t = 0; t < len; t++) begin
      if (t == 50 || (t > last_copy + 64 && chance(1))) begin
        last_copy = t;
        if (chance(300))
          c = random_calibration(c);
        else if (chance(500)) begin
          for (int ch = 0; ch < 8; ch++) begin
            c.pedestal[ch] = 14'd0;
            c.gain[ch] = 16'h8000;
          end
          for (int p = 0; p < 3; p++)
            c.switch_code[p] = 12'd3900;
        end
        apply_config(t, random_trigger_config(c));
      end
      for (int p = 0; p < 3; p++) begin
        if (chance(20))
          level[p] = pick(0, 3900);
        else if (chance(30))
          level[p] = pick(0, 300);
        put_level(t, p, clamp(level[p] + pick(-100, 100), 0, 4095));
        if (chance(2))
          dead[p] = ~dead[p];
      end
      stim[t].dead = dead;
      if (chance(3))
        aux_dead_level = ~aux_dead_level;
      stim[t].aux_valid = pick(0, 5) != 0;
      stim[t].aux = {12'(pick(0, 4095)), 12'(pick(0, 4095))};
      stim[t].aux_dead = aux_dead_level;
      stim[t].soft_pulse = chance(4);
      stim[t].shape = chance(10) ? 3'(next_random()) : 3'b000;
      if (chance(2))
        enable_level = ~enable_level;
      stim[t].out_enable = enable_level;
      stim[t].clear = chance(1);
    end
    run_scenario($sformatf("random soak seed %0d", seed));
    begin
      int per_type [6];
      int merged_triggers, short_windows;
      string detail;
      bit covered;
      merged_triggers = 0;
      short_windows = 0;
      for (int b = 0; b < 6; b++)
        per_type[b] = 0;
      for (int t = 0; t < len; t++) begin
        for (int b = 0; b < 6; b++)
          if (gold_candidate[t][b])
            per_type[b]++;
        if (exp_accept[t] && exp_holdoff[t])
          merged_triggers++;
        if (stim[t].update && clamp(int'(stim_cfg[t].tot_window), 1, 512) <= 2)
          short_windows++;
      end
      covered = merged_triggers > 0;
      detail = "(candidates";
      for (int b = 0; b < 6; b++) begin
        detail = {detail, $sformatf(" %0d", per_type[b])};
        covered &= per_type[b] > 0;
      end
      report("soak coverage", covered,
             {detail, $sformatf(" for T1 TOT MULT AUX SOFT SHAPE, %0d with holdoff, %0d copies with window <= 2)",
                                merged_triggers, short_windows)});
    end
  endtask

  initial begin
    merge_examples();
    merge_random();
    merge_switch_over();
    merge_rounding();
    merge_range();
    merge_dead();
    merge_latency();
    trigger_latency();
    dead_coincidence();
    holdoff_merge();
    config_gating();
    specification_examples();
    random_soak(1);
    random_soak(2);
    random_soak(3);
    $display("tb_dsp finished: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
