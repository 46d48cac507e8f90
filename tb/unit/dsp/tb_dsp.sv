module tb_dsp
  import digitizer_pkg::*;
#(
  parameter int STAGES = 0,
  parameter int RELEASE = 1
);

  localparam int N_MAX = 24000;
  localparam int NO_CYCLE = -1000000;
  localparam int SHAPE_WINDOW = 28;

  // stimulus, one entry per clk_sys cycle
  typedef struct {
    logic [5:0][11:0] sample;
    logic [2:0] dead;
    logic aux_valid;
    logic [1:0][11:0] aux;
    logic aux_dead;
    logic soft_pulse;
    logic [2:0] shape;
    logic [1:0] shape_coinc;
    logic [6:0] shape_stretch;
    logic load;
    logic reset;
    logic update;
    logic valid;
    logic out_enable;
    logic clear;
  } stimulus_t;

  stimulus_t stim [N_MAX];
  sys_config_t stim_cfg [N_MAX];
  int len;

  // SHAPE_COINC and SHAPE_STRETCH that the next copy carries
  int shape_coinc_copy;
  int shape_stretch_copy;

  // golden values
  int gold_merged [N_MAX][3];
  int gold_aux [N_MAX][2];
  int gold_mult [N_MAX];
  logic [5:0] gold_candidate [N_MAX];
  logic [2:0] gold_candidate_shape [N_MAX];
  logic [2:0] gold_shape_live [N_MAX];
  logic [2:0] gold_shape_hit [N_MAX];
  bit gold_loaded [N_MAX];
  int epoch [N_MAX];
  int held_by_load;
  bit clear_of_reset;

  // expected outputs
  logic exp_accept [N_MAX];
  logic [5:0] exp_type [N_MAX];
  logic exp_holdoff [N_MAX];
  logic [2:0] exp_shape [N_MAX];
  int exp_reference [N_MAX];
  logic exp_out [N_MAX];
  longint exp_trigger_count [N_MAX];
  longint exp_holdoff_count [N_MAX];
  longint exp_shape_count [N_MAX];
  int accepted [$];
  logic [5:0] accepted_type [$];
  logic [2:0] accepted_shape [$];
  int merged_references [$];

  // recorded outputs
  logic dut_out_trace [N_MAX];
  logic dut_accept_trace [N_MAX];
  logic [5:0] dut_type_trace [N_MAX];
  logic [2:0][17:0] dut_merged_trace [N_MAX];
  logic dut_holdoff_trace [N_MAX];
  logic [2:0] dut_shape_trace [N_MAX];
  int dut_trigger_count_trace [N_MAX];
  int dut_holdoff_count_trace [N_MAX];
  int dut_shape_count_trace [N_MAX];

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
  logic [1:0] shape_coinc;
  logic [6:0] shape_stretch;
  logic shape_load_done;

  logic [2:0][17:0] merged;
  logic [2:0] pmt_dead;
  logic [5:0][11:0] raw_sample;
  logic aux_cal_valid, aux_cal_dead;
  logic [1:0][11:0] aux_cal, aux_raw;

  logic trig_accept, trig_holdoff, trig_ref_aux, trig_out;
  logic [5:0] trig_type;
  logic [2:0] trig_shape;
  logic [2:0][17:0] trig_merged;
  logic [1:0] trig_mult;
  logic [3:0] trig_dead;
  logic [11:0] trig_trace_len;
  logic [10:0] trig_pretrig_len;
  logic [31:0] trigger_count, shape_count;
  logic [15:0] holdoff_count;

  always #5 clk_sys = ~clk_sys;

  calib_merge merge (
    .clk_sys, .rst_sys, .cfg,
    .cap_sample, .cap_dead, .aux_valid, .aux_sample, .aux_dead,
    .merged, .pmt_dead, .raw_sample, .aux_cal_valid, .aux_cal, .aux_cal_dead, .aux_raw
  );

  // input and pin stages of the trigger unit, which must not move any output cycle
  trigger_unit #(.INPUT_STAGES(STAGES), .PIN_STAGES(STAGES), .RELEASE(RELEASE)) triggers (
    .clk_sys, .rst_sys, .cfg, .cfg_valid, .cfg_update,
    .merged, .pmt_dead, .aux_cal_valid, .aux_cal, .aux_cal_dead,
    .soft_trigger, .shape_candidate, .shape_coinc, .shape_stretch, .shape_load_done,
    .trig_out_enable, .counters_clear,
    .trig_accept, .trig_type, .trig_shape, .trig_holdoff, .trig_merged, .trig_mult, .trig_dead,
    .trig_ref_aux, .trig_trace_len, .trig_pretrig_len, .trig_out, .trigger_count, .shape_count,
    .holdoff_count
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
    shape_coinc_copy = 1;
    shape_stretch_copy = 4;
    for (int t = 0; t < N_MAX; t++) begin
      stim[t].sample = '0;
      stim[t].dead = '0;
      stim[t].aux_valid = 1'b0;
      stim[t].aux = '0;
      stim[t].aux_dead = 1'b0;
      stim[t].soft_pulse = 1'b0;
      stim[t].shape = '0;
      stim[t].shape_coinc = 2'd1;
      stim[t].shape_stretch = 7'd4;
      stim[t].load = 1'b0;
      stim[t].reset = 1'b0;
      stim[t].update = 1'b0;
      stim[t].valid = 1'b0;
      stim[t].out_enable = 1'b1;
      stim[t].clear = 1'b0;
      stim_cfg[t] = reset_config();
    end
    // release 2 gives no candidate before a coefficient load
    stim[1].load = 1'b1;
  endtask

  // a copy arriving in cycle u stays on cfg until the next one
  task automatic apply_config(int u, sys_config_t c);
    stim[u].update = 1'b1;
    for (int t = u; t < N_MAX; t++) begin
      stim_cfg[t] = c;
      stim[t].shape_coinc = 2'(shape_coinc_copy);
      stim[t].shape_stretch = 7'(shape_stretch_copy);
      stim[t].valid = 1'b1;
    end
  endtask

  // a clk_sys reset in cycles r .. r + cycles - 1, with triggers off until the
  // next copy, so it is placed after the copies
  task automatic reset_sys(int r, int cycles);
    for (int t = r; t < r + cycles; t++)
      stim[t].reset = 1'b1;
    for (int t = r; t < N_MAX && !(t >= r + cycles && stim[t].update); t++)
      stim[t].valid = 1'b0;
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
    bit loaded;
    longint triggers, holdoffs, shape_triggers;
    int merges [N_MAX];

    last_update = NO_CYCLE;
    loaded = RELEASE == 1;
    for (int t = 0; t < len; t++) begin
      if (stim[t].update)
        last_update = t;
      epoch[t] = last_update;
      for (int p = 0; p < 3; p++)
        gold_merged[t][p] = golden_merged(t, p);
      for (int a = 0; a < 2; a++)
        gold_aux[t][a] = golden_aux(t, a);

      // a load counts from the cycle after it until the next clk_sys reset
      if (stim[t].reset && RELEASE == 2)
        loaded = 0;
      gold_loaded[t] = loaded;
      if (stim[t].load && !stim[t].reset)
        loaded = 1;

      // shape-live needs the dead flags of t .. t + 27 all low
      for (int p = 0; p < 3; p++) begin
        gold_shape_live[t][p] = 1'b1;
        for (int s = t; s < t + SHAPE_WINDOW && s < N_MAX; s++)
          if (stim[s].dead[p])
            gold_shape_live[t][p] = 1'b0;
        gold_shape_hit[t][p] = gold_shape_live[t][p] && t + SHAPE_RESERVE < len && stim[t + SHAPE_RESERVE].shape[p];
      end
    end

    last_aux = NO_CYCLE;
    held_by_load = 0;
    for (int c = 0; c < len; c++) begin
      sys_config_t k;
      int u, stretch, window, occupancy;
      logic [2:0] live, on, over, mult_hit, shape_on;
      logic [5:0] starts;
      bit enabled_any;

      k = stim_cfg[c];
      u = epoch[c];
      live = ~stim[c].dead;
      for (int p = 0; p < 3; p++)
        mult_hit[p] = live[p] && gold_merged[c][p] > int'(k.mult_threshold);
      gold_mult[c] = popcount3(mult_hit);
      gold_candidate[c] = '0;
      gold_candidate_shape[c] = '0;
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

      // shape hits stretched as T1's, counted over shape-live photomultipliers
      stretch = clamp(int'(stim[c].shape_stretch), 1, 64);
      for (int p = 0; p < 3; p++) begin
        on[p] = 0;
        for (int s = (c - stretch + 1 > u ? c - stretch + 1 : u); s <= c; s++)
          if (gold_shape_hit[s][p])
            on[p] = 1;
      end
      shape_on = on & gold_shape_live[c];
      cond_shape[c] = coincident(on, gold_shape_live[c], int'(stim[c].shape_coinc));

      // auxiliary, evaluated on aux samples only
      if (stim[c].aux_valid) begin
        cond_aux[c] = !stim[c].aux_dead &&
                      ((k.aux_enable[0] && gold_aux[c][0] > int'(k.aux_threshold)) ||
                       (k.aux_enable[1] && gold_aux[c][1] > int'(k.aux_threshold)));
      end

      starts = '0;
      if (k.trig_mask[TYPE_T1] && cond_t1[c] && !(c - 1 >= u && cond_t1[c-1]))
        starts[TYPE_T1] = 1'b1;
      if (k.trig_mask[TYPE_TOT] && cond_tot[c] && !(c - 1 >= u && cond_tot[c-1]))
        starts[TYPE_TOT] = 1'b1;
      if (k.trig_mask[TYPE_MULT] && cond_mult[c] && !(c - 1 >= u && cond_mult[c-1]))
        starts[TYPE_MULT] = 1'b1;
      if (k.trig_mask[TYPE_SHAPE] && cond_shape[c] && !(c - 1 >= u && cond_shape[c-1]))
        starts[TYPE_SHAPE] = 1'b1;
      if (k.trig_mask[TYPE_AUX] && stim[c].aux_valid && cond_aux[c] &&
          !(last_aux >= u && cond_aux[last_aux]))
        starts[TYPE_AUX] = 1'b1;
      if (k.trig_mask[TYPE_SOFT] && stim[c].soft_pulse)
        starts[TYPE_SOFT] = 1'b1;

      enabled_any = stim[c].valid && k.run && !stim[c].reset;
      if (enabled_any && gold_loaded[c]) begin
        gold_candidate[c] = starts;
        if (starts[TYPE_SHAPE])
          gold_candidate_shape[c] = shape_on;
      end else if (enabled_any && starts != '0)
        held_by_load++;
      if (stim[c].aux_valid)
        last_aux = c;
    end

    // holdoff merge
    for (int t = 0; t < len; t++) begin
      exp_accept[t] = 0;
      exp_type[t] = '0;
      exp_holdoff[t] = 0;
      exp_shape[t] = '0;
      exp_reference[t] = NO_CYCLE;
      exp_out[t] = 0;
    end
    accepted.delete();
    accepted_type.delete();
    accepted_shape.delete();
    merged_references.delete();
    last_accept = NO_CYCLE;
    open_reference = NO_CYCLE;
    for (int c = 0; c < len; c++) begin
      if (gold_candidate[c] == '0)
        continue;
      if (c - last_accept <= TRIG_HOLDOFF) begin
        if (open_reference + L_TRIG - 1 < len) begin
          exp_type[open_reference + L_TRIG - 1] |= gold_candidate[c];
          exp_shape[open_reference + L_TRIG - 1] |= gold_candidate_shape[c];
          exp_holdoff[open_reference + L_TRIG - 1] = 1;
        end
        accepted_type[$] |= gold_candidate[c];
        accepted_shape[$] |= gold_candidate_shape[c];
        merged_references.push_back(c);
      end else begin
        last_accept = c;
        open_reference = c;
        accepted.push_back(c);
        accepted_type.push_back(gold_candidate[c]);
        accepted_shape.push_back(gold_candidate_shape[c]);
        if (c + L_TRIG - 1 < len) begin
          exp_accept[c + L_TRIG - 1] = 1;
          exp_type[c + L_TRIG - 1] = gold_candidate[c];
          exp_shape[c + L_TRIG - 1] = gold_candidate_shape[c];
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
        merges[accepted[i] + L_TRIG] += (1 << 16) + (accepted_type[i][TYPE_SHAPE] ? 1 << 8 : 0);
    foreach (merged_references[i])
      if (merged_references[i] + L_TRIG < len)
        merges[merged_references[i] + L_TRIG] += 1;
    triggers = 0;
    holdoffs = 0;
    shape_triggers = 0;
    for (int t = 0; t < len; t++) begin
      if (t >= 1 && stim[t-1].clear) begin
        triggers = 0;
        holdoffs = 0;
        shape_triggers = 0;
      end
      triggers += merges[t] >> 16;
      shape_triggers += (merges[t] >> 8) & 255;
      holdoffs += merges[t] & 255;
      if (holdoffs > 65535)
        holdoffs = 65535;
      exp_trigger_count[t] = triggers % (longint'(1) << 32);
      exp_shape_count[t] = shape_triggers % (longint'(1) << 32);
      exp_holdoff_count[t] = holdoffs;
    end

    // the counters have no stated reset value and a reset discards the
    // pipeline, so the stimulus keeps triggers and counts clear of every reset
    clear_of_reset = 1;
    for (int t = 0; t < len; t++)
      if (stim[t].reset) begin
        if (exp_trigger_count[t] != 0 || exp_holdoff_count[t] != 0 || exp_shape_count[t] != 0)
          clear_of_reset = 0;
        foreach (accepted[i])
          if (accepted[i] <= t && accepted[i] + L_TRIG + TRIG_PULSE >= t)
            clear_of_reset = 0;
        if (stim[t].load)
          clear_of_reset = 0;
      end
  endtask

  // run the stimulus through the design from reset and compare every cycle
  int merge_errors, trigger_errors, shape_errors;

  task automatic drive(int t);
    rst_sys = stim[t].reset;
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
    shape_coinc = stim[t].shape_coinc;
    shape_stretch = stim[t].shape_stretch;
    shape_load_done = stim[t].load;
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

  function automatic void shape_mismatch(int t, string what, longint got, longint expected);
    if (shape_errors < 5)
      $display("  cycle %0d: %s = %0d, expected %0d", t, what, got, expected);
    shape_errors++;
  endfunction

  // the merge outputs of a reset cycle and of the pipeline behind it are not specified
  function automatic bit merge_in_reset(int t);
    for (int r = t - L_MERGE; r <= t; r++)
      if (r >= 0 && stim[r].reset)
        return 1;
    return 0;
  endfunction

  function automatic void check_cycle(int t);
    dut_out_trace[t] = trig_out;
    dut_accept_trace[t] = trig_accept;
    dut_type_trace[t] = trig_type;
    dut_merged_trace[t] = merged;
    dut_holdoff_trace[t] = trig_holdoff && trig_accept;
    dut_shape_trace[t] = trig_shape;
    dut_trigger_count_trace[t] = int'(trigger_count);
    dut_holdoff_count_trace[t] = int'(holdoff_count);
    dut_shape_count_trace[t] = int'(shape_count);

    if (t >= L_MERGE && !merge_in_reset(t)) begin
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
      if (trig_shape !== exp_shape[t])
        shape_mismatch(t, $sformatf("trig_shape (reference %0d)", c), trig_shape, exp_shape[t]);
    end
    if (trig_out !== exp_out[t])
      trigger_mismatch(t, "trig_out", trig_out, exp_out[t]);
    if (longint'(trigger_count) != exp_trigger_count[t])
      trigger_mismatch(t, "trigger_count", trigger_count, exp_trigger_count[t]);
    if (longint'(holdoff_count) != exp_holdoff_count[t])
      trigger_mismatch(t, "holdoff_count", holdoff_count, exp_holdoff_count[t]);
    if (longint'(shape_count) != exp_shape_count[t])
      shape_mismatch(t, "shape_count", shape_count, exp_shape_count[t]);
  endfunction

  task automatic run_scenario(string name);
    scenario = name;
    compute_golden();
    merge_errors = 0;
    trigger_errors = 0;
    shape_errors = 0;

    drive(0);
    rst_sys = 1'b1;
    cfg_update = 1'b0;
    cfg_valid = 1'b0;
    soft_trigger = 1'b0;
    shape_load_done = 1'b0;
    repeat (4) @(posedge clk_sys);
    for (int t = 0; t < len; t++) begin
      #1;
      drive(t);
      #2;
      check_cycle(t);
      @(posedge clk_sys);
    end
    report("merge and calibration outputs", merge_errors == 0, $sformatf("(%0d cycles, %0d mismatches)", len, merge_errors));
    report("trigger outputs", trigger_errors == 0, $sformatf("(%0d triggers, %0d mismatches)", accepted.size(), trigger_errors));
    report("trig_shape and shape_count", shape_errors == 0,
           $sformatf("(%0d triggers with type bit 5, %0d mismatches)", shape_trigger_total(), shape_errors));
    for (int t = 0; t < len; t++)
      if (stim[t].reset) begin
        report("stimulus keeps triggers, counts and loads clear of each clk_sys reset", clear_of_reset);
        break;
      end
  endtask

  function automatic int shape_trigger_total();
    int total;
    total = 0;
    foreach (accepted_type[i])
      total += int'(accepted_type[i][TYPE_SHAPE]);
    return total;
  endfunction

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

  // hit of reference n, on the shape input 48 cycles later
  task automatic put_shape_hit(int n, int p);
    stim[n + SHAPE_RESERVE].shape[p] = 1'b1;
  endtask

  function automatic sys_config_t shape_config(int mask);
    sys_config_t c;
    c = reset_config();
    c.run = 1'b1;
    c.trig_mask = 6'(mask);
    return c;
  endfunction

  function automatic logic [2:0] shape_bits(int c);
    return dut_shape_trace[c + L_TRIG - 1];
  endfunction

  function automatic bit shape_accepted(int c, logic [2:0] bits);
    return accepted_with(c, TYPE_SHAPE) && shape_bits(c) == bits;
  endfunction

  task automatic shape_stretch_coincidence();
    int stretches [5] = '{0, 1, 4, 64, 100};
    int block;
    int first [20], touching [20], apart [20];
    clear_stimulus(20 * 700 + 200);
    block = 0;
    foreach (stretches[i])
      for (int coinc = 0; coinc < 4; coinc++) begin
        int base, held_for, need;
        base = 100 + block * 700;
        held_for = clamp(stretches[i], 1, 64);
        need = coinc < 1 ? 1 : coinc;
        shape_coinc_copy = coinc;
        shape_stretch_copy = stretches[i];
        apply_config(base, shape_config(6'h20));

        // the last photomultiplier still inside the first one's stretch
        first[block] = base + 50;
        put_shape_hit(first[block], 0);
        for (int p = 1; p < need; p++)
          put_shape_hit(first[block] + held_for - 1, p);

        // the second hit where the first one's stretch has ended
        touching[block] = base + 250;
        put_shape_hit(touching[block], 0);
        for (int p = 1; p < (need < 2 ? 2 : need); p++)
          put_shape_hit(touching[block] + held_for, p);

        // one sample later still
        apart[block] = base + 450;
        put_shape_hit(apart[block], 0);
        put_shape_hit(apart[block] + held_for + 1, 1);
        block++;
      end
    run_scenario("shape stretch and coincidence");

    block = 0;
    foreach (stretches[i])
      for (int coinc = 0; coinc < 4; coinc++) begin
        int held_for, need;
        bit held_inside, at_edge, beyond;
        held_for = clamp(stretches[i], 1, 64);
        need = coinc < 1 ? 1 : coinc;
        if (need >= 2) begin
          held_inside = shape_accepted(first[block] + held_for - 1, 3'((1 << need) - 1)) &&
                   (held_for == 1 || quiet_between(first[block], first[block] + held_for - 2));
          at_edge = quiet_between(touching[block], touching[block] + held_for + 8);
          beyond = quiet_between(apart[block], apart[block] + held_for + 8);
        end else begin
          held_inside = shape_accepted(first[block], 3'b001);
          at_edge = shape_accepted(touching[block], 3'b001) &&
                    !dut_holdoff_trace[touching[block] + L_TRIG - 1] &&
                    quiet_between(touching[block] + 1, touching[block] + held_for + 8);
          if (held_for + 1 <= TRIG_HOLDOFF)
            beyond = shape_accepted(apart[block], 3'b011) && dut_holdoff_trace[apart[block] + L_TRIG - 1];
          else
            beyond = shape_accepted(apart[block], 3'b001) && shape_accepted(apart[block] + held_for + 1, 3'b010);
        end
        report($sformatf("SHAPE_STRETCH %0d, SHAPE_COINC %0d: a hit holds for exactly %0d samples",
                         stretches[i], coinc, held_for), held_inside && at_edge && beyond,
               $sformatf("(inside %0d, at the end %0d, after it %0d)", held_inside, at_edge, beyond));
        block++;
      end
  endtask

  task automatic shape_live_window();
    int offsets [6] = '{-1, 0, 1, 14, 27, 28};
    clear_stimulus(3400);
    shape_coinc_copy = 1;
    shape_stretch_copy = 4;
    apply_config(50, shape_config(6'h20));
    // one dead cycle of PMT2 at n + k against its hit at n
    foreach (offsets[i]) begin
      put_shape_hit(200 + i * 150, 1);
      stim[200 + i * 150 + offsets[i]].dead[1] = 1'b1;
    end

    // dead cycles inside the window lower the required count
    shape_coinc_copy = 3;
    apply_config(1100, shape_config(6'h20));
    for (int p = 0; p < 3; p++)
      put_shape_hit(1200, p);
    stim[1220].dead[2] = 1'b1;
    put_shape_hit(1350, 0);
    stim[1355].dead[1] = 1'b1;
    stim[1377].dead[2] = 1'b1;
    for (int p = 0; p < 3; p++)
      put_shape_hit(1500, p);
    stim[1503].dead[0] = 1'b1;
    stim[1510].dead[1] = 1'b1;
    stim[1527].dead[2] = 1'b1;
    put_shape_hit(1650, 0);
    put_shape_hit(1650, 1);

    // a stretched hit counts only while its photomultiplier stays shape-live
    shape_coinc_copy = 2;
    shape_stretch_copy = 10;
    apply_config(1900, shape_config(6'h20));
    put_shape_hit(2000, 0);
    put_shape_hit(2005, 1);
    stim[2032].dead[0] = 1'b1;
    put_shape_hit(2200, 0);
    put_shape_hit(2205, 1);
    stim[2233].dead[0] = 1'b1;

    // PMT3 dead for long, threefold becomes twofold
    shape_coinc_copy = 3;
    shape_stretch_copy = 4;
    apply_config(2400, shape_config(6'h20));
    for (int t = 2500; t < 3000; t++)
      stim[t].dead[2] = 1'b1;
    for (int p = 0; p < 3; p++)
      put_shape_hit(2700, p);
    put_shape_hit(2850, 0);
    run_scenario("shape-live window");

    foreach (offsets[i]) begin
      int n;
      bit counts;
      string dead_at;
      n = 200 + i * 150;
      counts = offsets[i] < 0 || offsets[i] >= SHAPE_WINDOW;
      if (offsets[i] < 0)
        dead_at = $sformatf("n%0d", offsets[i]);
      else
        dead_at = $sformatf("n+%0d", offsets[i]);
      if (counts)
        report({"hit at n with PMT2 dead at ", dead_at, ": fires"}, shape_accepted(n, 3'b010));
      else
        report({"hit at n with PMT2 dead at ", dead_at, ": no trigger"}, quiet_between(n, n + 10));
    end
    report("threefold, PMT3 dead at n+20: PMT1 and PMT2 fire with trig_shape 011", shape_accepted(1200, 3'b011));
    report("threefold, PMT2 and PMT3 dead in the window: PMT1 alone fires", shape_accepted(1350, 3'b001));
    report("every photomultiplier dead in the window: no trigger", quiet_between(1500, 1520));
    report("threefold with two hits and every window live: no trigger", quiet_between(1650, 1670));
    report("twofold, stretched PMT1 dead at s+32: no trigger at s+5", quiet_between(2000, 2020));
    report("twofold, stretched PMT1 dead at s+33: fires at s+5", shape_accepted(2205, 3'b011) && quiet_between(2200, 2204));
    report("PMT3 dead for long: threefold fires on PMT1 and PMT2, its hit masked", shape_accepted(2700, 3'b011));
    report("PMT3 dead for long: PMT1 alone is silent", quiet_between(2850, 2870));
  endtask

  task automatic shape_restart();
    clear_stimulus(2000);
    shape_coinc_copy = 2;
    shape_stretch_copy = 10;
    apply_config(50, shape_config(6'h20));
    // hit before a restart never combines with one after it
    put_shape_hit(200, 0);
    apply_config(203, shape_config(6'h20));
    put_shape_hit(205, 1);
    put_shape_hit(400, 0);
    put_shape_hit(405, 1);

    // copy between a reference and its hit on the shape input
    shape_coinc_copy = 1;
    apply_config(550, shape_config(6'h20));
    put_shape_hit(600, 2);
    apply_config(620, shape_config(6'h00));
    put_shape_hit(640, 0);

    // copies 20 cycles apart change coincidence and stretch
    shape_coinc_copy = 3;
    shape_stretch_copy = 4;
    apply_config(1000, shape_config(6'h20));
    put_shape_hit(1010, 0);
    shape_coinc_copy = 1;
    shape_stretch_copy = 64;
    apply_config(1020, shape_config(6'h20));
    put_shape_hit(1025, 1);
    put_shape_hit(1080, 2);
    shape_coinc_copy = 2;
    shape_stretch_copy = 2;
    apply_config(1100, shape_config(6'h20));
    put_shape_hit(1112, 0);
    put_shape_hit(1113, 1);
    put_shape_hit(1150, 0);
    put_shape_hit(1152, 1);
    shape_stretch_copy = 1;
    apply_config(1200, shape_config(6'h20));
    put_shape_hit(1205, 0);
    put_shape_hit(1210, 1);
    shape_stretch_copy = 64;
    apply_config(1225, shape_config(6'h20));

    // a condition true across the copy fires again at the restart
    shape_coinc_copy = 1;
    shape_stretch_copy = 10;
    apply_config(1300, shape_config(6'h20));
    put_shape_hit(1395, 0);
    apply_config(1400, shape_config(6'h20));
    put_shape_hit(1400, 1);
    put_shape_hit(1498, 0);
    apply_config(1500, shape_config(6'h20));

    // a hit in the copy's cycle counts, one a cycle earlier does not
    shape_coinc_copy = 2;
    apply_config(1600, shape_config(6'h20));
    put_shape_hit(1699, 0);
    apply_config(1700, shape_config(6'h20));
    put_shape_hit(1703, 1);
    put_shape_hit(1800, 0);
    apply_config(1800, shape_config(6'h20));
    put_shape_hit(1803, 1);
    run_scenario("shape restart on a copy");

    report("hit before the copy and hit after it: no trigger", quiet_between(200, 220));
    report("same hits without a copy: fires", shape_accepted(405, 3'b011));
    report("copy after the reference, before the hit arrives: the reference fires", shape_accepted(600, 3'b100));
    report("reference after a copy that clears TRIG_MASK bit 5: no trigger", quiet_between(620, 700));
    report("hit between copies 20 cycles apart does not count after the second",
           quiet_between(1000, 1024) && shape_accepted(1025, 3'b010));
    report("SHAPE_STRETCH 64 from the copy holds PMT2 over the PMT3 hit 55 later", quiet_between(1026, 1099));
    report("SHAPE_STRETCH 2 from the copy: one sample apart fires, two apart do not",
           shape_accepted(1113, 3'b011) && quiet_between(1114, 1170));
    report("SHAPE_STRETCH 64 of a copy 20 cycles later leaves the references before it at 1", quiet_between(1200, 1260));
    report("condition true across the copy fires again at the restart",
           shape_accepted(1395, 3'b001) && shape_accepted(1400, 3'b010));
    report("stretched hit before a copy gives nothing after it", shape_accepted(1498, 3'b001) && quiet_between(1499, 1530));
    report("hit one cycle before the copy does not combine", quiet_between(1699, 1720));
    report("hit in the copy's cycle combines", shape_accepted(1803, 3'b011) && quiet_between(1800, 1802));
  endtask

  task automatic shape_merge_header();
    sys_config_t c;
    clear_stimulus(1700);
    for (int t = 0; t < len; t++)
      for (int p = 0; p < 3; p++)
        put_level(t, p, 50);

    // boxcar pulse, shape and T1 on its first sample
    c = shape_config(6'h21);
    c.t1_threshold = 18'd1000;
    c.t1_stretch = 7'd4;
    c.t1_coinc = 2'd3;
    shape_coinc_copy = 2;
    shape_stretch_copy = 4;
    apply_config(50, c);
    for (int p = 0; p < 3; p++) begin
      for (int t = 200; t < 228; t++)
        put_level(t, p, 1450);
      put_shape_hit(200, p);
    end

    // rising edge, T1 two samples after the shape reference
    for (int p = 0; p < 3; p++) begin
      put_level(500, p, 400);
      put_level(501, p, 750);
      for (int t = 502; t < 528; t++)
        put_level(t, p, 1450);
      put_shape_hit(500, p);
    end

    // shape candidates merged into other triggers
    shape_coinc_copy = 1;
    shape_stretch_copy = 1;
    apply_config(800, shape_config(6'h30));
    stim[900].soft_pulse = 1'b1;
    put_shape_hit(903, 1);
    stim[1000].soft_pulse = 1'b1;
    put_shape_hit(1004, 2);
    put_shape_hit(1100, 0);
    put_shape_hit(1102, 2);
    stim[1300].soft_pulse = 1'b1;

    // count in the cycle of CLEAR_COUNTERS is kept
    put_shape_hit(1400, 0);
    stim[1400 + L_TRIG - 1].clear = 1'b1;
    run_scenario("shape merge and header");

    report("boxcar pulse: one trigger, mask 0x21, trig_shape 111, no holdoff",
           dut_accept_trace[263] && dut_type_trace[263] == 6'h21 && dut_shape_trace[263] == 3'b111 &&
           !dut_holdoff_trace[263] && quiet_between(201, 240) && pulse_length(264) == 4 && !dut_out_trace[263]);
    report("rising pulse: T1 at +2 merged, mask 0x21, trig_shape 111, holdoff",
           dut_accept_trace[563] && dut_type_trace[563] == 6'h21 && dut_shape_trace[563] == 3'b111 &&
           dut_holdoff_trace[563] && quiet_between(501, 540));
    report("shape 3 after soft: merged, mask 0x30, trig_shape 010",
           dut_accept_trace[963] && dut_type_trace[963] == 6'h30 && dut_shape_trace[963] == 3'b010 &&
           dut_holdoff_trace[963]);
    report("shape 4 after soft: two triggers, trig_shape 000 then 100",
           dut_accept_trace[1063] && dut_type_trace[1063] == 6'h10 && dut_shape_trace[1063] == 3'b000 &&
           dut_accept_trace[1067] && dut_type_trace[1067] == 6'h20 && dut_shape_trace[1067] == 3'b100);
    report("two shape candidates in one trigger: trig_shape 101",
           dut_accept_trace[1163] && dut_shape_trace[1163] == 3'b101 && dut_holdoff_trace[1163]);
    report("soft alone: trig_shape 000", dut_accept_trace[1363] && dut_shape_trace[1363] == 3'b000);
    report("SHAPE_COUNT counts triggers with type bit 5",
           dut_shape_count_trace[1399] == 5 && dut_trigger_count_trace[1399] == 7 && dut_shape_count_trace[1163] == 4 &&
           dut_shape_count_trace[1164] == 5,
           $sformatf("(SHAPE_COUNT %0d, TRIGGER_COUNT %0d)", dut_shape_count_trace[1399], dut_trigger_count_trace[1399]));
    report("count in the clear cycle kept", dut_shape_count_trace[1464] == 1 && dut_trigger_count_trace[1464] == 1,
           $sformatf("(SHAPE_COUNT %0d, TRIGGER_COUNT %0d)", dut_shape_count_trace[1464], dut_trigger_count_trace[1464]));
  endtask

  // one event of every type with reference cycle c
  task automatic every_type(int c);
    for (int p = 0; p < 3; p++) begin
      put_level(c, p, 3000);
      put_shape_hit(c, p);
    end
    stim[c - 1].aux_valid = 1'b1;
    stim[c].aux_valid = 1'b1;
    stim[c].aux[0] = 12'd3000;
    stim[c].soft_pulse = 1'b1;
  endtask

  function automatic sys_config_t load_config(int mask);
    sys_config_t c;
    c = shape_config(mask);
    c.t1_threshold = 18'd2000;
    c.t1_stretch = 7'd1;
    c.t1_coinc = 2'd1;
    c.tot_threshold = 18'd2000;
    c.tot_window = 10'd4;
    c.tot_occupancy = 10'd1;
    c.tot_coinc = 2'd1;
    c.mult_threshold = 18'd2000;
    c.mult_coinc = 2'd3;
    c.aux_threshold = 12'd2000;
    c.aux_enable = 2'b01;
    return c;
  endfunction

  task automatic coefficient_load_rule();
    string names [6] = '{"T1", "TOT", "MULT", "AUX", "SOFT", "SHAPE"};
    bit waits;
    int last;
    waits = RELEASE == 2;
    clear_stimulus(9200);
    stim[1].load = 1'b0;
    shape_coinc_copy = 3;
    shape_stretch_copy = 1;

    // loads before, between and after candidates
    every_type(150);
    apply_config(200, load_config(6'h3F));
    every_type(300);
    stim[400].load = 1'b1;
    every_type(400);
    every_type(500);
    stim[560].load = 1'b1;
    stim[600].load = 1'b1;
    stim[610].load = 1'b1;
    every_type(600);
    every_type(700);
    stim[763].load = 1'b1;
    stim[764].load = 1'b1;
    every_type(800);
    stim[900].clear = 1'b1;

    // each type alone after a reset, at the load cycle and one later
    for (int block = 0; block < 12; block++) begin
      int base, load;
      base = 1100 + block * 600;
      load = base + 100;
      apply_config(base, load_config(1 << (block / 2)));
      every_type(base + 50);
      stim[load].load = 1'b1;
      every_type(load + block % 2);
      every_type(base + 300);
      stim[base + 450].clear = 1'b1;
    end

    // load before the copy, and loads in the first and second cycle after a reset
    last = 1100 + 12 * 600;
    stim[last + 50].load = 1'b1;
    every_type(last + 80);
    apply_config(last + 100, load_config(6'h3F));
    every_type(last + 100);
    stim[last + 250].clear = 1'b1;
    stim[last + 304].load = 1'b1;
    apply_config(last + 400, load_config(6'h3F));
    every_type(last + 400);
    stim[last + 550].clear = 1'b1;
    stim[last + 605].load = 1'b1;
    apply_config(last + 700, load_config(6'h3F));
    every_type(last + 700);

    reset_sys(1000, 4);
    for (int block = 0; block < 12; block++)
      reset_sys(1100 + block * 600 + 500, 4);
    reset_sys(last + 300, 4);
    reset_sys(last + 600, 4);
    run_scenario($sformatf("coefficient load rule, release %0d", RELEASE));

    report("no trigger before the first copy", quiet_between(100, 199));
    if (waits) begin
      report("copy without a load: no trigger", quiet_between(250, 399));
      report("reference in the load cycle: no trigger", quiet_between(400, 499));
    end else begin
      report("copy without a load: every type fires", dut_accept_trace[363] && dut_type_trace[363] == 6'h3F);
      report("reference in the load cycle: every type fires", dut_accept_trace[463] && dut_type_trace[463] == 6'h3F);
    end
    report("every type fires after the load, and loads between candidates change nothing",
           dut_type_trace[563] == 6'h3F && dut_type_trace[663] == 6'h3F && dut_type_trace[763] == 6'h3F &&
           dut_type_trace[863] == 6'h3F && dut_shape_trace[663] == 3'b111);
    for (int block = 0; block < 12; block++) begin
      int base, load, type_bit;
      bit before_load, at_load, after;
      string outcome;
      base = 1100 + block * 600;
      load = base + 100;
      type_bit = block / 2;
      if (waits) begin
        before_load = quiet_between(base, load - 1);
        at_load = block % 2 == 0 ? quiet_between(load, load + 10) :
                  accepted_with(load + 1, type_bit) && dut_type_trace[load + L_TRIG] == 6'(1 << type_bit);
      end else begin
        before_load = accepted_with(base + 50, type_bit);
        at_load = accepted_with(load + block % 2, type_bit);
      end
      after = accepted_with(base + 300, type_bit) && dut_type_trace[base + 300 + L_TRIG - 1] == 6'(1 << type_bit);
      if (!waits)
        outcome = "fires, load ignored";
      else if (block % 2 == 0)
        outcome = "no trigger";
      else
        outcome = "fires";
      report($sformatf("%s after a clk_sys reset, reference at the load cycle + %0d: %s",
                       names[type_bit], block % 2, outcome),
             before_load && at_load && after,
             $sformatf("(before the load %0d, at the load %0d, later %0d)", before_load, at_load, after));
    end
    report("load before the copy: every type fires from the copy",
           quiet_between(last + 60, last + 99) && dut_type_trace[last + 100 + L_TRIG - 1] == 6'h3F);
    report("load in the first cycle after a reset: every type fires",
           dut_accept_trace[last + 400 + L_TRIG - 1] && dut_type_trace[last + 400 + L_TRIG - 1] == 6'h3F);
    report("load in the second cycle after a reset: every type fires",
           dut_accept_trace[last + 700 + L_TRIG - 1] && dut_type_trace[last + 700 + L_TRIG - 1] == 6'h3F);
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
    int stretches [5] = '{0, 1, 4, 64, 100};
    sys_config_t c;
    int level [3], dead_left [3];
    logic [2:0] dead;
    logic aux_dead_level, enable_level;
    int last_copy;
    random_state = 32'(seed);
    clear_stimulus(N_MAX);
    stim[1].load = 1'b0;
    stim[pick(60, 3000)].load = 1'b1;
    c = reset_config();
    dead = '0;
    aux_dead_level = 0;
    enable_level = 1;
    for (int p = 0; p < 3; p++) begin
      level[p] = 0;
      dead_left[p] = 0;
    end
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
        shape_coinc_copy = pick(0, 3);
        shape_stretch_copy = chance(500) ? stretches[pick(0, 4)] : pick(0, 127);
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
        // short dead spells fall inside shape windows
        if (dead_left[p] == 0 && chance(3))
          dead_left[p] = pick(1, 3);
      end
      stim[t].dead = dead;
      for (int p = 0; p < 3; p++)
        if (dead_left[p] > 0) begin
          stim[t].dead[p] = 1'b1;
          dead_left[p]--;
        end
      if (chance(3))
        aux_dead_level = ~aux_dead_level;
      stim[t].aux_valid = pick(0, 5) != 0;
      stim[t].aux = {12'(pick(0, 4095)), 12'(pick(0, 4095))};
      stim[t].aux_dead = aux_dead_level;
      stim[t].soft_pulse = chance(4);
      stim[t].shape = chance(10) ? 3'(next_random()) : 3'b000;
      stim[t].load |= chance(1);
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
    begin
      int masked_hits, merged_shape, odd_stretch, loads;
      masked_hits = 0;
      merged_shape = 0;
      odd_stretch = 0;
      loads = 0;
      for (int t = 0; t < len; t++) begin
        for (int p = 0; p < 3; p++)
          if (t + SHAPE_RESERVE < len && stim[t + SHAPE_RESERVE].shape[p] && !stim[t].dead[p] && !gold_shape_live[t][p])
            masked_hits++;
        if (gold_candidate[t][TYPE_SHAPE] && (stim[t].shape_stretch == 0 || stim[t].shape_stretch > 64))
          odd_stretch++;
        loads += int'(stim[t].load);
      end
      foreach (accepted[i])
        if (accepted_shape[i] != gold_candidate_shape[accepted[i]])
          merged_shape++;
      report("shape soak coverage",
             masked_hits > 0 && merged_shape > 0 && odd_stretch > 0 && loads > 1 && (RELEASE == 1 || held_by_load > 0),
             $sformatf({"(%0d hits masked inside the window, %0d triggers with merged shape bits, ",
                        "%0d shape candidates under a clamped stretch, %0d loads, %0d candidates held for the first load)"},
                       masked_hits, merged_shape, odd_stretch, loads, held_by_load));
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
    shape_stretch_coincidence();
    shape_live_window();
    shape_restart();
    shape_merge_header();
    coefficient_load_rule();
    random_soak(1);
    random_soak(2);
    random_soak(3);
    $display("tb_dsp finished: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
