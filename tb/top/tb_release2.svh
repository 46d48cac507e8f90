  // release 2: shape trigger tests, the coefficient store mirror and the
  // model's coefficient loads

  localparam logic [15:0] SHAPE_COEFF_BASE = 16'h2000;
  localparam logic [15:0] SHAPE_LOAD_WORD = 16'h20C1;
  localparam logic [15:0] SHAPE_STATUS_WORD = 16'h20C3;
  localparam logic [15:0] SHAPE_COUNT_WORD = SYS_BASE + 16'h0017;
  localparam logic [15:0] CONFIG_STATUS_WORD = SYS_BASE + 16'h000F;
  localparam int TEMPLATE_TAPS = 28;
  localparam int SUM_DELAY = L_CAP + 40;
  localparam int HIT_DELAY = L_CAP + 41;
  localparam int LOAD_AFTER_LAST = 4;

  // the low-gain channels are trimmed so that a pulse of 10,000 above the
  // baseline of 50 merges to exactly 10,050 (low code 157, d = 628)
  localparam int LOW_GAIN_TRIM = 32775;

  // +plant_word25 and +plant_mirror give a check a wrong expectation, so
  // that it is seen to fail
  bit plant_word25 = 0;
  bit plant_mirror = 0;
  initial begin
    plant_word25 = $test$plusargs("plant_word25");
    plant_mirror = $test$plusargs("plant_mirror");
  end

  // coefficient store mirror, from the words the pins show taken
  logic [15:0] mirror_word [3][TEMPLATE_TAPS][2];
  bit mirror_valid [3][TEMPLATE_TAPS][2];

  function automatic bit coefficient_address(logic [15:0] address);
    return address[15:8] == 8'h20 && address[7:6] != 2'd3 && address[5:1] < 5'(TEMPLATE_TAPS);
  endfunction

  function automatic int mirror_coefficient(int p, int k);
    int value = 0;
    if (mirror_valid[p][k][0]) value |= int'(mirror_word[p][k][0]);
    if (mirror_valid[p][k][1]) value |= int'(mirror_word[p][k][1][1:0]) << 16;
    if (plant_mirror && p == 1 && k == 5) value ^= 1;
    return value;
  endfunction

  function automatic void mirror_clear();
    foreach (mirror_valid[p, k, half]) mirror_valid[p][k][half] = 0;
  endfunction

  // bus accesses at the pins, edge e being the edge after cycle e - 1
  typedef enum int {ACCESS_NONE, ACCESS_READ, ACCESS_WRITE} access_kind_t;
  longint bus_edge = 0;
  access_kind_t access_kind = ACCESS_NONE;
  logic [15:0] access_start;
  int access_index = 0;
  bit bus_in_reset = 0;
  longint bus_release_edge = -1;
  longint read_phase_edge = -1;
  longint write_phase_edge = -1;
  longint write_taken_edge = -1;
  logic flight_previous = 1'b0;
  longint flight_from [$];
  longint flight_to [$];
  longint sys_reset_bus_edge = -1;

  always @(posedge bus_clk) bus_edge++;
  always @(posedge probe_rst_sys) sys_reset_bus_edge = bus_edge;

  function automatic void word_taken(logic [15:0] address, logic [15:0] data);
    if (coefficient_address(address)) begin
      mirror_word[address[7:6]][address[5:1]][address[0]] = address[0] ? data & 16'h0003 : data;
      mirror_valid[address[7:6]][address[5:1]][address[0]] = 1;
    end
  endfunction

  // pins sampled in the middle of the cycle before the edge that takes them
  always @(negedge bus_clk) begin
    longint next_edge = bus_edge + 1;
    if (probe_rst_bus === 1'b1) begin
      access_kind = ACCESS_NONE;
      mirror_clear();
      bus_in_reset = 1;
    end else begin
      if (bus_in_reset) bus_release_edge = bus_edge;
      bus_in_reset = 0;
      if (bus_cs_n !== 1'b0)
        access_kind = ACCESS_NONE;
      else if (bus_ale === 1'b1) begin
        access_kind = bus_rnw === 1'b1 ? ACCESS_READ : ACCESS_WRITE;
        access_start = bus_ad;
        access_index = 0;
        if (access_kind == ACCESS_READ)
          read_phase_edge = next_edge;
        else
          write_phase_edge = next_edge;
      end else if (access_kind == ACCESS_WRITE && bus_wait_n === 1'b1) begin
        word_taken(access_start == EVENT_DATA_PORT ? access_start : access_start + 16'(access_index), bus_ad);
        write_taken_edge = next_edge;
        access_index++;
      end
    end
    if (probe_in_flight === 1'b1 && flight_previous !== 1'b1) flight_from.push_back(bus_edge);
    if (probe_in_flight !== 1'b1 && flight_previous === 1'b1) flight_to.push_back(bus_edge - 1);
    flight_previous = probe_in_flight;
  end

  // stream port, loads, filter outputs
  typedef struct {
    int pmt;
    longint reference;
  } filter_hit_t;

  // long enough to check a window after a chip's training
  localparam int SUM_RING = 1 << 17;
  logic signed [39:0] sum_ring [3][SUM_RING];
  filter_hit_t filter_hits [$];
  int stream_codes [$];
  bit stream_lasts [$];
  longint stream_cycles [$];
  int shape_loads = 0;
  longint load_cycles [$];
  longint load_bus_edges [$];
  int loaded_set [3][TEMPLATE_TAPS];

  always @(negedge probe_clk_sys) if (sys_cycle >= 0) begin
    for (int p = 0; p < 3; p++) begin
      sum_ring[p][sys_cycle % SUM_RING] = probe_sum[p];
      if (probe_filter_hit[p] === 1'b1) filter_hits.push_back('{p, sys_cycle - HIT_DELAY});
    end
    if (probe_stream_valid === 1'b1) begin
      if (stream_lasts.size() > 0 && stream_lasts[stream_lasts.size() - 1] &&
          stream_cycles[stream_cycles.size() - 1] == sys_cycle - 1) begin
        error($sformatf("stream port: an entry in cycle %0d follows the last entry of the cycle before", sys_cycle));
      end
      for (int p = 0; p < 3; p++) stream_codes.push_back(int'(probe_stream_entry[18 * p +: 18]));
      stream_lasts.push_back(probe_stream_last === 1'b1);
      stream_cycles.push_back(sys_cycle);
    end
    if (probe_load_done === 1'b1) coefficient_load_seen(sys_cycle);
  end

  // the 28 entries up to the last one must be the store as the mirror has
  // it, and the model gets the mirror as its staged set
  task automatic coefficient_load_seen(longint cycle);
    int count = stream_lasts.size();
    int first = count - TEMPLATE_TAPS;
    int wrong = 0;
    shape_loads++;
    load_cycles.push_back(cycle);
    load_bus_edges.push_back(bus_edge);
    if (count < TEMPLATE_TAPS || !stream_lasts[count - 1]) begin
      error($sformatf("coefficient load in cycle %0d after %0d stream entries, the last %s the last flag", cycle,
                      count, count > 0 && stream_lasts[count - 1] ? "with" : "without"));
    end else begin
      if (stream_cycles[count - 1] + LOAD_AFTER_LAST != cycle) begin
        error($sformatf("coefficient load in cycle %0d, last entry on the stream port in cycle %0d", cycle,
                        stream_cycles[count - 1]));
      end
      for (int k = 0; k < TEMPLATE_TAPS; k++) begin
        if (stream_lasts[first + k] != (k == TEMPLATE_TAPS - 1)) wrong++;
        for (int p = 0; p < 3; p++)
          if (stream_codes[3 * (first + k) + p] != mirror_coefficient(p, k)) begin
            wrong++;
            if (wrong <= 4)
              note($sformatf("load in cycle %0d: entry %0d of PMT%0d is 0x%05h, the store holds 0x%05h", cycle, k,
                             p + 1, stream_codes[3 * (first + k) + p], mirror_coefficient(p, k)));
          end
      end
      if (wrong > 0) begin
        error($sformatf("coefficient load in cycle %0d: %0d stream entries differ from the store", cycle, wrong));
      end
    end
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < TEMPLATE_TAPS; k++) loaded_set[p][k] = mirror_coefficient(p, k);
    if (model_on) begin
      for (int i = 0; i < 3 * TEMPLATE_TAPS; i++) shape_set_words.push_back(loaded_set[i / TEMPLATE_TAPS][i % TEMPLATE_TAPS]);
      feed_simple(FEED_SHAPE_LOAD, cycle);
    end
    stream_codes.delete();
    stream_lasts.delete();
    stream_cycles.delete();
  endtask

  // the model takes the release before any input, and the set that clk_sys
  // holds when a test brings the board up after the first load
  always @(posedge model_on) begin
    void'(rm_config("RELEASE", 2));
    if (load_cycles.size() > 0 && load_cycles[load_cycles.size() - 1] > rst_sys_fall) begin
      for (int i = 0; i < 3 * TEMPLATE_TAPS; i++) shape_set_words.push_back(loaded_set[i / TEMPLATE_TAPS][i % TEMPLATE_TAPS]);
      feed_simple(FEED_SHAPE_LOAD, sys_cycle);
      note($sformatf("the model starts with the set loaded in cycle %0d", load_cycles[load_cycles.size() - 1]));
    end
  end

  // the counters against the model after a clk_sys reset, which restarts
  // them while the events before it stay written
  task automatic check_counters_model();
    logic [31:0] accepted;
    logic [15:0] holdoff;
    longint model_accepted, model_lost, model_holdoff;
    wait_model();
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000D, holdoff);
    rm_counters(sys_cycle - LAG, model_accepted, model_lost, model_holdoff);
    if (accepted != 32'(model_accepted) || holdoff != 16'(model_holdoff))
      error($sformatf("counters accepted %0d holdoff %0d, model %0d %0d", accepted, holdoff, model_accepted,
                      model_holdoff));
    check_shape_count();
  endtask

  // SHAPE_COUNT against the model, with the other counters
  task automatic check_shape_count();
    logic [31:0] count;
    longint model_count;
    read_wide(SHAPE_COUNT_WORD, count);
    rm_shape_count(sys_cycle - LAG, model_count);
    if (count != 32'(model_count)) error($sformatf("SHAPE_COUNT %0d, model %0d", count, model_count));
    note($sformatf("SHAPE_COUNT %0d", count));
  endtask

  // filter output of reference n, on sum in c_ref + 40
  function automatic longint shape_y(int p, longint n);
    return longint'(sum_ring[p][(n + SUM_DELAY) % SUM_RING]);
  endfunction

  task automatic expect_y(int p, longint n, longint want, string what);
    longint got = shape_y(p, n);
    int offset = 99;
    if (got == want) return;
    for (int d = -4; d <= 4; d++)
      if (offset == 99 && shape_y(p, n + d) == want) offset = d;
    if (offset != 99)
      error($sformatf("%s: y%0d(%0d) is %0d, not %0d, which is on sum %0d cycles %s", what, p + 1, n, got, want,
                      offset < 0 ? -offset : offset, offset < 0 ? "earlier" : "later"));
    else
      error($sformatf("%s: y%0d(%0d) is %0d, not %0d", what, p + 1, n, got, want));
  endtask

  // the triangle of a boxcar pulse under a boxcar template, 0 outside it
  task automatic expect_triangle(logic [2:0] pmts, longint start, longint peak_step, string what);
    for (int p = 0; p < 3; p++)
      if (pmts[p])
        for (int j = -32; j <= 32; j++)
          expect_y(p, start + j, j < -27 || j > 27 ? 0 : peak_step * (28 - (j < 0 ? -j : j)), what);
  endtask

  function automatic int hits_in(int p, longint from, longint to);
    int count = 0;
    foreach (filter_hits[i])
      if (filter_hits[i].pmt == p && filter_hits[i].reference >= from && filter_hits[i].reference <= to) count++;
    return count;
  endfunction

  // the only hit of each photomultiplier near the pulse is at its first sample
  task automatic expect_only_hit(logic [2:0] pmts, longint start, string what);
    for (int p = 0; p < 3; p++)
      if (pmts[p] && (hits_in(p, start, start) != 1 || hits_in(p, start - 60, start + 60) != 1))
        error($sformatf("%s: PMT%0d has %0d hits at %0d and %0d within 60 samples of it", what, p + 1,
                        hits_in(p, start, start), start, hits_in(p, start - 60, start + 60)));
  endtask

  task automatic expect_no_hit(longint from, longint to, string what);
    for (int p = 0; p < 3; p++)
      if (hits_in(p, from, to) != 0)
        error($sformatf("%s: PMT%0d has %0d hits between references %0d and %0d", what, p + 1, hits_in(p, from, to),
                        from, to));
  endtask

  task automatic expect_no_rise(longint from, longint to, string what);
    foreach (trig_rises[i])
      if (trig_rises[i] >= from && trig_rises[i] <= to)
        error($sformatf("%s: trig_out rose in cycle %0d", what, trig_rises[i]));
  endtask

  // trig_out high in c_ref + 64 .. + 67 alone
  task automatic expect_pin_window(longint start, string what);
    longint c_ref = start + L_CAP;
    for (longint c = c_ref + L_TRIG - 1; c <= c_ref + L_TRIG + TRIG_PULSE; c++)
      if (trig_ring[c % RING] != (c >= c_ref + L_TRIG && c < c_ref + L_TRIG + TRIG_PULSE))
        error($sformatf("%s: trig_out is %0d in cycle c_ref + %0d", what, trig_ring[c % RING], c - c_ref));
  endtask

  // stimulus

  // a boxcar on the merged samples: the pulse source adds a tail after a
  // flat top, so a second flat top of the opposite sign where the boxcar
  // ends cancels that tail sample for sample
  task automatic boxcar(int p, longint start, int amplitude, int length);
    pmt[p].add_pulse(start, amplitude, length + 1);
    pmt[p].add_pulse(start + length, -amplitude, 1);
  endtask

  task automatic boxcars(logic [2:0] pmts, longint start, int amplitude, int length = TEMPLATE_TAPS);
    for (int p = 0; p < 3; p++) if (pmts[p]) boxcar(p, start, amplitude, length);
  endtask

  // the model's merged samples must be the ones the example states
  task automatic expect_merged(logic [2:0] pmts, longint start, int first, int length, int level, int second = -1);
    for (int p = 0; p < 3; p++)
      if (pmts[p])
        for (longint n = start - 2; n < start + length + 2; n++) begin
          int want = n < start || n >= start + length ? 50 : n == start ? first :
                     n == start + 1 && second >= 0 ? second : level;
          if (rm_merged(n, p) != want)
            error($sformatf("stimulus: merged sample %0d of PMT%0d is %0d in the model, the example has %0d", n, p + 1,
                            rm_merged(n, p), want));
        end
  endtask

  // the settings of the worked examples: unity gain, zero pedestals, every
  // photomultiplier at 50, SHAPE_BASELINE 50, SHAPE_COINC 2, SHAPE_STRETCH 4,
  // TRIG_MASK 0x20, RUN 1
  task automatic shape_bring_up(int length = 64, int pretrig = 16);
    for (int p = 0; p < 3; p++) begin
      pmt[p].base_high = 50;
      pmt[p].base_low = 1;
    end
    bring_up(length, pretrig);
    if (rm_merge(4095, 157, 0, 0, 32768, LOW_GAIN_TRIM, 3900) != 10050)
      error("stimulus: the low-gain trim does not give 10,050 for a pulse of 10,000");
    for (int ch = 0; ch < 6; ch++) configure($sformatf("PEDESTAL%0d", ch), 0);
    for (int p = 0; p < 3; p++) begin
      configure($sformatf("GAIN%0d", 2 * p + 1), LOW_GAIN_TRIM);
      configure($sformatf("SHAPE_BASELINE%0d", p), 50);
    end
    configure("SHAPE_COINC", 2);
    configure("SHAPE_STRETCH", 4);
    configure("TRIG_MASK", 1 << TYPE_SHAPE);
  endtask

  task automatic shape_threshold(longint value);
    for (int p = 0; p < 3; p++) configure($sformatf("SHAPE_THRESHOLD%0d", p), value);
  endtask

  int coefficient_set [3][TEMPLATE_TAPS];

  task automatic template_flat(int value);
    foreach (coefficient_set[p, k]) coefficient_set[p][k] = value;
  endtask

  task automatic template_bipolar(int value);
    foreach (coefficient_set[p, k]) coefficient_set[p][k] = k <= 13 ? value : -value;
  endtask

  // LO and HI word of every coefficient, one burst a photomultiplier
  task automatic write_coefficients();
    for (int p = 0; p < 3; p++) begin
      logic [15:0] words [$];
      for (int k = 0; k < TEMPLATE_TAPS; k++) begin
        words.push_back(16'(coefficient_set[p][k]));
        words.push_back(16'((coefficient_set[p][k] >> 16) & 3));
      end
      bfm.write_burst(SHAPE_COEFF_BASE + 16'(64 * p), words);
    end
  endtask

  task automatic wait_load(int loads_before, string what);
    real begun = $realtime;
    while (shape_loads == loads_before && $realtime - begun < 5000.0) @(posedge probe_clk_sys);
    if (shape_loads == loads_before) error($sformatf("%s: no coefficient load within 5 us", what));
  endtask

  task automatic shape_load(string what);
    int loads_before = shape_loads;
    bfm.write(SHAPE_LOAD_WORD, 16'h0001);
    wait_load(loads_before, what);
    bfm.idle(8);
  endtask

  // planned triggers: the model's against the examples, and every event's
  // header against both
  typedef struct {
    longint start;
    int mask;
    bit merged;
    int word25;
    int dead;
  } planned_t;
  planned_t planned [$];

  task automatic plan(longint start, int mask, bit merged, int word25, int dead = 0);
    planned.push_back('{start, mask, merged, word25, dead});
  endtask

  task automatic check_plan(int first_event = 0);
    longint reference, event_number;
    int mask, merged, slot;
    bit ok;
    int model_count;
    wait_model();
    model_count = rm_trigger_count();
    if (model_count != planned.size())
      error($sformatf("the model has %0d triggers, the examples give %0d", model_count, planned.size()));
    foreach (planned[i]) begin
      if (i >= model_count) break;
      void'(rm_trigger_get(i, reference, mask, merged, slot, event_number));
      if (reference != planned[i].start + L_CAP || mask != planned[i].mask || merged != int'(planned[i].merged))
        error($sformatf("model trigger %0d: c_ref %0d, type mask 0x%02h, merged %0d; the example gives c_ref %0d, 0x%02h, %0d",
                        i, reference, mask, merged, planned[i].start + L_CAP, planned[i].mask, planned[i].merged));
    end
    wait_events(planned.size(), 2000, ok);
    for (int i = first_event; i < planned.size(); i++) expect_header(i, planned[i]);
  endtask

  task automatic expect_header(longint k, planned_t want);
    bit ok;
    int word25 = plant_word25 ? want.word25 ^ 1 : want.word25;
    read_event(k, ok);
    if (last_event.size() < HEADER_WORDS) begin
      error($sformatf("event %0d could not be read", k));
      return;
    end
    if (last_event[3] != 16'(want.mask) || last_event[4][13] != want.merged || last_event[25] != 16'(word25) ||
        last_event[4][2:0] != 3'(want.dead))
      error($sformatf("event %0d: type mask 0x%02h, word 4 bit 13 %0d, dead %b, word 25 0x%04h; the example gives 0x%02h, %0d, %b, 0x%04h",
                      k, last_event[3], last_event[4][13], last_event[4][2:0], last_event[25], want.mask, want.merged,
                      3'(want.dead), word25));
  endtask

  task automatic read_counts(output longint triggers, output longint holdoff, output longint shapes);
    logic [31:0] wide;
    logic [15:0] value;
    read_wide(SYS_BASE + 16'h000A, wide);
    triggers = wide;
    read_register(SYS_BASE + 16'h000D, value);
    holdoff = value;
    read_wide(SHAPE_COUNT_WORD, wide);
    shapes = wide;
  endtask

  task automatic expect_counts(longint triggers, longint holdoff, longint shapes, longint want_triggers,
                               longint want_holdoff, longint want_shapes, string what);
    longint now_triggers, now_holdoff, now_shapes;
    read_counts(now_triggers, now_holdoff, now_shapes);
    if (now_triggers - triggers != want_triggers || now_holdoff - holdoff != want_holdoff ||
        now_shapes - shapes != want_shapes)
      error($sformatf("%s: TRIGGER_COUNT +%0d, HOLDOFF_COUNT +%0d, SHAPE_COUNT +%0d; the example gives +%0d, +%0d, +%0d",
                      what, now_triggers - triggers, now_holdoff - holdoff, now_shapes - shapes, want_triggers,
                      want_holdoff, want_shapes));
  endtask

  // tests

  // template-shaped pulses over 100:1, and a shorter pulse of the same peak
  task automatic test_r2_shape_amplitude();
    logic [15:0] value;
    longint first, start, short_start;
    int amplitudes [3] = '{100, 1000, 10000};
    shape_bring_up();
    read_register(REG_VERSION, value);
    if (value != 16'h0201) error($sformatf("VERSION reads 0x%04h in release 2", value));
    template_flat(1000);
    write_coefficients();
    shape_threshold(2188);
    apply();
    shape_load("boxcar template");
    wait_cycles(400);

    first = ahead(400);
    foreach (amplitudes[i]) begin
      boxcars(3'b111, first + 400 * i, amplitudes[i]);
      plan(first + 400 * i, 6'h20, 0, 7);
    end
    wait_until(first + 1200 + 200);
    foreach (amplitudes[i]) begin
      string what = $sformatf("boxcar pulse of %0d", amplitudes[i]);
      expect_rise(first + 400 * i, what);
      expect_pin_window(first + 400 * i, what);
      expect_triangle(3'b111, first + 400 * i, 1000 * amplitudes[i], what);
      expect_only_hit(3'b111, first + 400 * i, what);
    end
    expect_y(0, first, 2800000, "peak of 100");
    expect_y(0, first + 400, 28000000, "peak of 1,000");
    expect_y(0, first + 800, 280000000, "peak of 10,000");
    expect_y(0, first - 27, 100000, "first correlation of 100");

    // 28 and 4 samples of 1,000 under 256 T = 16,000,000
    shape_threshold(62500);
    apply();
    wait_cycles(600);
    start = ahead(400);
    short_start = start + 400;
    boxcars(3'b111, start, 1000);
    boxcars(3'b111, short_start, 1000, 4);
    plan(start, 6'h20, 0, 7);
    wait_until(short_start + 400);
    expect_rise(start, "28 samples of 1,000");
    expect_y(1, start, 28000000, "28 samples of 1,000");
    expect_only_hit(3'b111, start, "28 samples of 1,000");
    expect_no_rise(short_start + L_CAP, short_start + L_CAP + L_TRIG + 100, "4 samples of 1,000");
    expect_no_hit(short_start - 60, short_start + 60, "4 samples of 1,000");
    for (int p = 0; p < 3; p++)
      for (longint n = short_start - 30; n <= short_start + 4; n++) begin
        longint want = n < short_start - 27 ? 0 : n < short_start - 24 ? 1000000 * (n - short_start + 28) :
                       n <= short_start ? 4000000 : 1000000 * (short_start + 4 - n);
        expect_y(p, n, want, "4 samples of 1,000");
      end

    wait_model();
    expect_merged(3'b111, first, 150, TEMPLATE_TAPS, 150);
    expect_merged(3'b111, first + 400, 1050, TEMPLATE_TAPS, 1050);
    expect_merged(3'b111, first + 800, 10050, TEMPLATE_TAPS, 10050);
    expect_merged(3'b111, short_start, 1050, 4, 1050);
    check_plan();
    check_counters();
  endtask

  // shape and T1 on one pulse, in one cycle and 2 cycles apart
  task automatic test_r2_shape_t1();
    longint start, triggers, holdoff, shapes;
    shape_bring_up();
    template_flat(1000);
    write_coefficients();
    shape_threshold(2188);
    configure("T1_THRESHOLD", 1000);
    configure("T1_STRETCH", 4);
    configure("T1_COINC", 3);
    configure("TRIG_MASK", 6'h21);
    apply();
    shape_load("boxcar template");
    wait_cycles(400);

    read_counts(triggers, holdoff, shapes);
    start = ahead(400);
    boxcars(3'b111, start, 1400);
    plan(start, 6'h21, 0, 7);
    wait_until(start + 400);
    expect_rise(start, "shape and T1 in one cycle");
    expect_pin_window(start, "shape and T1 in one cycle");
    expect_triangle(3'b111, start, 1400000, "shape and T1 in one cycle");
    expect_y(0, start, 39200000, "shape and T1 in one cycle");
    expect_only_hit(3'b111, start, "shape and T1 in one cycle");
    expect_counts(triggers, holdoff, shapes, 1, 0, 1, "shape and T1 in one cycle");

    // template 250, 500, 1000..., pulse 350, 700, 1400...
    for (int p = 0; p < 3; p++) begin
      coefficient_set[p][0] = 250;
      coefficient_set[p][1] = 500;
    end
    write_coefficients();
    shape_load("ramped template");
    wait_cycles(400);
    read_counts(triggers, holdoff, shapes);
    start = ahead(400);
    boxcars(3'b111, start, 350, TEMPLATE_TAPS);
    boxcars(3'b111, start + 1, 350, TEMPLATE_TAPS - 1);
    boxcars(3'b111, start + 2, 700, TEMPLATE_TAPS - 2);
    plan(start, 6'h21, 1, 7);
    wait_until(start + 400);
    expect_rise(start, "T1 two samples after the shape hit");
    expect_pin_window(start, "T1 two samples after the shape hit");
    for (int p = 0; p < 3; p++) begin
      expect_y(p, start, 36837500, "ramped pulse");
      expect_y(p, start - 1, 35875000, "ramped pulse");
      expect_y(p, start + 1, 35875000, "ramped pulse");
    end
    expect_only_hit(3'b111, start, "ramped pulse");
    expect_counts(triggers, holdoff, shapes, 1, 1, 1, "T1 two samples after the shape hit");

    wait_model();
    expect_merged(3'b111, start, 400, TEMPLATE_TAPS, 1450, 750);
    check_plan();
    check_counters();
  endtask

  // dead flag changes, as samples: the first dead and the first live again
  typedef struct {
    int chip;
    longint sample;
    bit dead;
  } dead_change_t;
  dead_change_t dead_changes [$];
  logic [2:0] dead_seen = 3'b111;

  always @(negedge probe_clk_sys) if (sys_cycle >= 0) begin
    for (int k = 0; k < 3; k++)
      if (probe_cap_dead[k] !== dead_seen[k]) dead_changes.push_back('{k, sys_cycle - L_CAP, probe_cap_dead[k] === 1'b1});
    dead_seen = probe_cap_dead;
  end

  // chip retraining under the bipolar template; the dead window is checked
  // while it is still in the ring, the training takes longer than the ring
  function automatic longint change_after(int chip, bit dead, longint from);
    foreach (dead_changes[i])
      if (dead_changes[i].chip == chip && dead_changes[i].dead == dead && dead_changes[i].sample + L_CAP >= from)
        return dead_changes[i].sample;
    return -1;
  endfunction

  task automatic retrain(int bits, string what);
    logic [2:0] chips = 3'(bits >> CMD_TRAIN_A);
    longint dead_from [3];
    longint live_from [3];
    longint issued;
    bit ok;
    command(bits);
    issued = sys_cycle;
    while ((probe_cap_dead & chips) !== chips && sys_cycle < issued + 4000) wait_cycles(10);
    wait_cycles(100);
    for (int k = 0; k < 3; k++) begin
      dead_from[k] = change_after(k, 1, issued);
      if (!chips[k]) begin
        if (dead_from[k] >= 0) error($sformatf("%s: chip %0d went dead without its TRAIN bit", what, k));
        continue;
      end
      if (dead_from[k] < 0) begin
        error($sformatf("%s: chip %0d did not go dead for its training", what, k));
        continue;
      end
      for (longint n = dead_from[k] - 27; n <= dead_from[k] - 1; n++) begin
        longint distance = dead_from[k] - n;
        expect_y(k, n, 100000 * (distance < 28 - distance ? distance : 28 - distance), what);
      end
      expect_y(k, dead_from[k] - 14, 1400000, what);

      // the filter hits there, and only the live rule of the merge keeps it out
      if (hits_in(k, dead_from[k] - 40, dead_from[k]) != 1 || hits_in(k, dead_from[k] - 14, dead_from[k] - 14) != 1)
        error($sformatf("%s: PMT%0d has %0d filter hits before it went dead, one at %0d expected", what, k + 1,
                        hits_in(k, dead_from[k] - 40, dead_from[k]), dead_from[k] - 14));
    end

    bfm.idle(100);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, what, ok);
    wait_cycles(600);
    for (int k = 0; k < 3; k++) begin
      if (!chips[k] || dead_from[k] < 0) continue;
      live_from[k] = change_after(k, 0, dead_from[k] + L_CAP);
      note($sformatf("%s: chip %0d dead from sample %0d to %0d", what, k, dead_from[k], live_from[k] - 1));
      if (live_from[k] < 0) begin
        error($sformatf("%s: chip %0d did not return", what, k));
        continue;
      end
      for (longint n = live_from[k] - 27; n <= live_from[k]; n++)
        if (shape_y(k, n) > 0) error($sformatf("%s: y%0d(%0d) is %0d as chip %0d returns", what, k + 1, n,
                                               shape_y(k, n), k));
    end
    expect_no_rise(issued, sys_cycle, what);
  endtask

  task automatic test_r2_shape_retrain();
    longint start;
    shape_bring_up();
    template_bipolar(2000);
    write_coefficients();
    shape_threshold(1000);
    apply();
    shape_load("bipolar template");
    wait_cycles(600);

    retrain(1 << CMD_TRAIN_A, "chip A retrained");
    retrain((1 << CMD_TRAIN_A) | (1 << CMD_TRAIN_B) | (1 << CMD_TRAIN_C), "three chips retrained");

    // +coinc_one retrains chip A again with SHAPE_COINC 1, where a counted
    // dead window alone would fire
    if ($test$plusargs("coinc_one")) begin
      configure("SHAPE_COINC", 1);
      apply();
      wait_cycles(600);
      retrain(1 << CMD_TRAIN_A, "chip A retrained with SHAPE_COINC 1");
    end

    // the template does fire on a pulse of its first half
    start = ahead(400);
    boxcars(3'b111, start, 100, 14);
    plan(start, 6'h20, 0, 7);
    wait_until(start + 400);
    expect_rise(start, "14 samples of 100 under the bipolar template");
    expect_y(0, start, 2800000, "14 samples of 100 under the bipolar template");
    check_plan();
    check_counters();
  endtask

  // a dead photomultiplier leaves the shape coincidence
  task automatic test_r2_shape_dead();
    longint start;
    bit ok;
    shape_bring_up();
    template_flat(1000);
    write_coefficients();
    shape_threshold(2188);
    configure("SHAPE_COINC", 3);
    apply();
    shape_load("boxcar template");
    wait_cycles(400);

    start = ahead(400);
    boxcars(3'b111, start, 1000);
    plan(start, 6'h20, 0, 7);
    wait_until(start + 400);
    expect_rise(start, "threefold shape coincidence");

    chip_clock(1, 0);
    wait_cycles(600);
    if (probe_cap_dead !== 3'b010) error($sformatf("dead mask %b with chip B stopped", probe_cap_dead));

    // required min(3, 2) = 2, PMT2 is dropped
    start = ahead(300);
    boxcars(3'b101, start, 1000);
    plan(start, 6'h20, 0, 5, 3'b010);
    wait_until(start + 400);
    expect_rise(start, "PMT1 and PMT3 with PMT2 dead");
    start = ahead(300);
    boxcars(3'b001, start, 1000);
    boxcars(3'b010, start + 300, 1000);
    wait_until(start + 700);
    expect_no_rise(start, start + 700, "PMT1 alone, then PMT2 dead alone");
    expect_no_hit(start + 250, start + 350, "PMT2 dead");

    chip_clock(1, 1);
    wait_cycles(300);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chip B back", ok);
    wait_cycles(600);
    start = ahead(300);
    boxcars(3'b111, start, 1000);
    plan(start, 6'h20, 0, 7);
    wait_until(start + 400);
    expect_rise(start, "threefold shape coincidence after the relock");
    check_plan();
    check_counters();
  endtask

  // a coefficient write in the cycle after SHAPE_LOAD, then a bus reset
  task automatic load_then_write(logic [15:0] address, logic [15:0] data, output longint load_edge,
                                 output longint taken_edge, output int waits);
    int limit = 0;
    waits = 0;
    bfm.sync();
    bfm.bus_cs_n = 1'b0;
    bfm.bus_ale = 1'b1;
    bfm.bus_rnw = 1'b0;
    bfm.ad_drive = SHAPE_LOAD_WORD;
    bfm.ad_enable = 1;
    bfm.step();
    bfm.bus_ale = 1'b0;
    bfm.ad_drive = 16'h0001;
    do begin
      bfm.step();
      limit++;
    end while (bfm.sampled_wait !== 1'b1 && limit < 80);
    load_edge = bus_edge;

    // the next address phase on the edge after the load word
    bfm.bus_ale = 1'b1;
    bfm.ad_drive = address;
    bfm.step();
    bfm.bus_ale = 1'b0;
    bfm.ad_drive = data;
    do begin
      bfm.step();
      if (bfm.sampled_wait !== 1'b1) waits++;
    end while (bfm.sampled_wait !== 1'b1 && waits < 80);
    taken_edge = bus_edge;
    bfm.bus_cs_n = 1'b1;
    bfm.ad_enable = 0;
    bfm.step();
  endtask

  task automatic test_r2_coefficient_wait();
    logic [15:0] value;
    longint start, load_edge, taken_edge, flight_start, flight_end;
    int waits, loads_before;
    localparam logic [15:0] COEFF_1_5 = SHAPE_COEFF_BASE + 16'h0040 + 16'h000A;
    shape_bring_up();
    template_flat(1000);
    coefficient_set[1][5] = 0;
    write_coefficients();
    shape_threshold(11500);
    configure("SHAPE_COINC", 1);
    apply();
    wait_cycles(400);

    loads_before = shape_loads;
    load_then_write(COEFF_1_5, 16'h1234, load_edge, taken_edge, waits);
    wait_load(loads_before, "SHAPE_LOAD before the write");
    flight_start = -1;
    flight_end = -1;
    foreach (flight_from[i])
      if (flight_from[i] >= load_edge - 2 && flight_from[i] <= load_edge + 4 && i < flight_to.size()) begin
        flight_start = flight_from[i];
        flight_end = flight_to[i];
      end
    note($sformatf("SHAPE_LOAD taken at edge %0d, stream in flight in cycles %0d to %0d, the write waited %0d edges and was taken at edge %0d",
                   load_edge, flight_start, flight_end, waits, taken_edge));
    if (flight_start != load_edge)
      error($sformatf("stream in flight from cycle %0d, the SHAPE_LOAD word was taken at edge %0d", flight_start,
                      load_edge));
    if (waits == 0 || taken_edge - waits != load_edge + 2)
      error($sformatf("the write after SHAPE_LOAD waited %0d edges up to edge %0d, from edge %0d expected", waits,
                      taken_edge, load_edge + 2));
    if (taken_edge != flight_end + 3 || taken_edge > load_edge + 40)
      error($sformatf("the write was taken at edge %0d, f + 3 = %0d, at most d + 40 = %0d", taken_edge,
                      flight_end + 3, load_edge + 40));
    if (loaded_set[1][5] != 0) error($sformatf("the loaded set holds 0x%05h as SHAPE_COEFF[1][5]", loaded_set[1][5]));
    read_register(COEFF_1_5, value);
    if (value != 16'h1234) error($sformatf("SHAPE_COEFF[1][5] LO reads 0x%04h after the write", value));
    read_register(SHAPE_STATUS_WORD, value);
    if (value != 16'h0000) error($sformatf("SHAPE_STATUS reads 0x%04h after the load", value));

    // the loaded set misses coefficient 5
    start = ahead(400);
    boxcars(3'b010, start, 100);
    wait_until(start + 400);
    expect_no_rise(start, start + 400, "set without coefficient 5");
    expect_y(1, start, 2700000, "set without coefficient 5");
    expect_y(1, start - 6, 2200000, "set without coefficient 5");
    expect_no_hit(start - 60, start + 60, "set without coefficient 5");

    shape_load("second SHAPE_LOAD");
    wait_cycles(400);
    start = ahead(400);
    boxcars(3'b010, start, 100);
    plan(start, 6'h20, 0, 2);
    wait_until(start + 400);
    expect_rise(start, "set with 0x1234");
    expect_y(1, start, 3166000, "set with 0x1234");
    expect_only_hit(3'b010, start, "set with 0x1234");
    check_plan();

    // bus reset, and a read on the first edge after its release
    bfm.reset(20);
    wait_release(0, 400);
    read_register(COEFF_1_5, value);
    if (read_phase_edge != bus_release_edge + 1)
      error($sformatf("the read's address phase is at edge %0d, the bus reset was released at edge %0d",
                      read_phase_edge, bus_release_edge));
    if (value != 16'h0000) error($sformatf("SHAPE_COEFF[1][5] LO reads 0x%04h after the bus reset", value));
    read_register(COEFF_1_5 + 16'h0001, value);
    if (value != 16'h0000) error($sformatf("SHAPE_COEFF[1][5] HI reads 0x%04h after the bus reset", value));

    start = ahead(400);
    boxcars(3'b010, start, 100);
    plan(start, 6'h20, 0, 2);
    wait_until(start + 400);
    expect_rise(start, "after the bus reset");
    expect_y(1, start, 3166000, "after the bus reset");

    shape_load("SHAPE_LOAD of the cleared store");
    wait_cycles(400);
    start = ahead(400);
    boxcars(3'b010, start, 100);
    wait_until(start + 400);
    expect_no_rise(start, start + 400, "cleared set");
    for (int p = 0; p < 3; p++) expect_y(p, start, 0, "cleared set");
    check_plan(1);
    check_counters();
  endtask

  // pulses every period samples while running, of template shape or shorter
  bit pulses_running = 0;
  longint pulse_next = 0;
  longint pulse_starts [$];
  int pulse_period_min = 500;
  int pulse_period_max = 900;
  bit pulse_random = 1;

  task automatic start_pulses(longint first);
    pulse_next = first;
    pulses_running = 1;
    fork
      while (pulses_running) begin
        if (pulse_random)
          boxcars(3'($urandom_range(7, 1)), pulse_next, $urandom_range(3000, 400),
                  $urandom_range(3) == 0 ? $urandom_range(27, 4) : TEMPLATE_TAPS);
        else
          boxcars(3'b111, pulse_next, 1000);
        pulse_starts.push_back(pulse_next);
        pulse_next += $urandom_range(pulse_period_max, pulse_period_min);
        wait_until(pulse_next - 200);
      end
    join_none
  endtask

  // coefficient sets rewritten and loaded while pulses arrive
  task automatic test_r2_coefficient_traffic();
    int templates [4] = '{1000, 600, 1400, -800};
    shape_bring_up();
    template_flat(1000);
    write_coefficients();
    shape_threshold(62500);
    configure("SHAPE_COINC", 1);
    configure("T1_THRESHOLD", 2500);
    configure("T1_COINC", 1);
    configure("TRIG_MASK", 6'h21);
    apply();
    shape_load("first set");
    wait_cycles(400);

    // a pulse of template shape on all three is placed so that the set
    // changes near its window, since the load follows the SHAPE_LOAD write
    // by about 120 cycles and applies from reference l - 49
    start_pulses(ahead(300));
    for (int i = 0; i < 6; i++) begin
      int value = templates[i % 4];
      foreach (coefficient_set[p, k]) coefficient_set[p][k] = value + 37 * k - 11 * p;
      write_coefficients();
      wait_cycles($urandom_range(600));
      boxcars(3'b111, ahead(30 + $urandom_range(60)), 1500);
      shape_load($sformatf("set %0d in traffic", i));
      note($sformatf("set %0d loaded in cycle %0d, first reference %0d", i, load_cycles[load_cycles.size() - 1],
                     load_cycles[load_cycles.size() - 1] - 49));
      wait_cycles($urandom_range(900, 100));
    end
    pulses_running = 0;
    wait_cycles(1200);
    note($sformatf("%0d coefficient loads, %0d triggers in the model", shape_loads, rm_trigger_count()));
    readout_all(rm_event_count());
    check_counters();
  endtask

  // clk_sys reset alone with shape triggers running
  typedef struct {
    longint phase;
    logic [15:0] address;
    logic [15:0] value;
    longint data_edge;
  } status_read_t;

  task automatic test_r2_reset_sys();
    logic [15:0] value;
    status_read_t reads [$];
    longint first, reset_edge, replay_end, replay_load, replay_load_edge, trained;
    int loads_before, flights_before, copies_without_load, after_reset, dropped_softs;
    bit pending_clear, ready, ok;
    shape_bring_up();
    template_flat(1000);
    write_coefficients();
    shape_threshold(2188);
    configure("TRIG_MASK", (1 << TYPE_SHAPE) | (1 << TYPE_SOFT));

    // the auxiliary domain is reset with clk_sys, and a short STABLE_TIME
    // brings the auxiliary channels back before the soft trigger after the
    // load, so that its auxiliary reference is a sample after the reset
    configure("STABLE_TIME", 64);
    apply();
    shape_load("boxcar template");
    wait_cycles(600);
    follow_sys_reset = 1;

    // pulses of 1,000 every 2,000 samples, the reset between the second and third
    pulse_random = 0;
    pulse_period_min = 2000;
    pulse_period_max = 2000;
    first = ahead(400);
    start_pulses(first);
    wait_until(first + 2000 + 700);
    loads_before = shape_loads;
    flights_before = flight_from.size();
    clear_access_error();
    command(1 << CMD_RESET_SYS);

    // status reads back to back until the replay is confirmed and SYS_READY
    // is back; the chips retrain after the reset, so soft triggers show the
    // trigger gate: those written out of reset before the replay's first
    // entry reaches clk_sys are not told to the model and must be dropped
    pending_clear = 0;
    ready = 0;
    dropped_softs = 0;
    for (int i = 0; i < 150 && !(pending_clear && ready); i++) begin
      logic [15:0] address;
      if (probe_rst_sys !== 1'b1 && rst_sys_fall > rst_sys_rise && flight_from.size() == flights_before &&
          soft_pending == 0) begin
        command(1 << CMD_SOFT_TRIGGER);

        // a write that waited for the replay in flight was taken after its
        // load, so its soft trigger fires and the pin gives the model its
        // cycle; one taken without wait reaches clk_sys at least 25 bus
        // cycles before the load
        if (write_taken_edge > write_phase_edge + 1) begin
          soft_from = sys_cycle - 8;
          soft_to = sys_cycle + 40;
          soft_pending = 1;
        end else
          dropped_softs++;
        continue;
      end
      case (i % 3)
        0: address = SHAPE_STATUS_WORD;
        1: address = REG_STATUS;
        default: address = probe_rst_sys === 1'b1 ? REG_STATUS : CONFIG_STATUS_WORD;
      endcase
      read_register(address, value);
      reads.push_back('{read_phase_edge, address, value, bus_edge - 1});
      if (address == SHAPE_STATUS_WORD && value == 16'h0000 && shape_loads > loads_before) pending_clear = 1;
      if (address == REG_STATUS && value[1] && shape_loads > loads_before) ready = 1;
    end
    reset_edge = sys_reset_bus_edge;
    if (shape_loads == loads_before) begin
      error("no replayed coefficient load after the clk_sys reset");
      pulses_running = 0;
      return;
    end
    replay_load = load_cycles[loads_before];
    replay_load_edge = load_bus_edges[loads_before];
    replay_end = -1;
    foreach (flight_from[i])
      if (flight_from[i] > reset_edge && flight_from[i] < replay_load_edge && i < flight_to.size())
        replay_end = flight_to[i];
    note($sformatf("clk_sys reset from bus edge %0d, replay loaded in cycle %0d (bus edge %0d), flight ended in %0d",
                   reset_edge, replay_load, replay_load_edge, replay_end));
    if (replay_end < 0) error("no replay stream in flight between the clk_sys reset and its load");
    if (rst_sys_fall > replay_load) error($sformatf("replayed load in cycle %0d before clk_sys left reset in %0d",
                                                    replay_load, rst_sys_fall));

    // LOAD_PENDING from the fourth edge after the reset until f + 1, then 0;
    // SYS_READY and the configuration valid only after the replayed load
    copies_without_load = 0;
    foreach (reads[i]) begin
      if (reads[i].address == SHAPE_STATUS_WORD) begin
        if (reads[i].phase >= reset_edge + 4 && reads[i].phase <= replay_end + 1 && reads[i].value != 16'h0001)
          error($sformatf("SHAPE_STATUS read at edge %0d is 0x%04h, LOAD_PENDING expected (reset at %0d, f %0d)",
                          reads[i].phase, reads[i].value, reset_edge, replay_end));
        if (reads[i].phase >= replay_end + 2 && reads[i].value != 16'h0000)
          error($sformatf("SHAPE_STATUS read at edge %0d is 0x%04h after the replay was confirmed in %0d",
                          reads[i].phase, reads[i].value, replay_end));
      end
      if (reads[i].address == REG_STATUS && reads[i].value[1] && reads[i].phase >= reset_edge + 4 &&
          reads[i].data_edge <= replay_load_edge)
        error($sformatf("SYS_READY read at edge %0d before the replayed load in bus cycle %0d", reads[i].data_edge,
                        replay_load_edge));
      if (reads[i].address == CONFIG_STATUS_WORD && reads[i].value != ACCESS_ERROR_WORD) begin
        if (reads[i].value[0] && reads[i].data_edge <= replay_load_edge)
          error($sformatf("CONFIG_STATUS 0x%04h at edge %0d before the replayed load in bus cycle %0d",
                          reads[i].value, reads[i].data_edge, replay_load_edge));
        if (reads[i].value[15:8] != 0 && !reads[i].value[0] && reads[i].phase < replay_load_edge) copies_without_load++;
      end
    end
    begin
      int pending_reads = 0, clear_reads = 0;
      foreach (reads[i])
        if (reads[i].address == SHAPE_STATUS_WORD && reads[i].phase >= reset_edge + 4) begin
          if (reads[i].phase <= replay_end + 1) pending_reads++;
          if (reads[i].phase >= replay_end + 2) clear_reads++;
        end
      note($sformatf("%0d SHAPE_STATUS reads from the fourth edge after the reset to f + 1, %0d from f + 2",
                     pending_reads, clear_reads));
      if (pending_reads == 0 || clear_reads == 0) error("LOAD_PENDING was not read on both sides of f + 2");
    end
    if (!pending_clear || !ready) error("LOAD_PENDING did not clear or SYS_READY did not return after the replay");
    if (copies_without_load == 0)
      note("no CONFIG_STATUS read fell between the copy and the replayed load");
    else
      note($sformatf("%0d CONFIG_STATUS reads show the copy without the load and the configuration not valid",
                     copies_without_load));
    clear_access_error();

    // a soft trigger after both the copy and the replayed load fires
    note($sformatf("%0d soft triggers written between the clk_sys release and the replay", dropped_softs));
    if (dropped_softs == 0) error("no soft trigger fell between the clk_sys release and the replay");
    while (probe_aux_dead === 1'b1 || soft_pending) wait_cycles(10);
    soft_trigger();
    wait_cycles(600);
    if (soft_references.size() == 0 || soft_references[soft_references.size() - 1] <= replay_load)
      error("no soft trigger after the replayed load");

    // three more pulses once the chips are trained again
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    trained = sys_cycle;
    after_reset = pulse_starts.size();
    while (pulse_starts.size() < after_reset + 3) wait_cycles(500);
    pulses_running = 0;
    wait_until(pulse_starts[pulse_starts.size() - 1] + 500);
    wait_model();
    if (rm_sys_ready(sys_cycle - LAG) != 1) error("the model's SYS_READY is low after the replay");

    // every pulse before the reset and after the retraining triggers with
    // its peak, and none between the reset and the replayed load
    foreach (pulse_starts[i]) begin
      string what = $sformatf("pulse %0d of 1,000", i);
      longint c_ref = pulse_starts[i] + L_CAP;
      bit fired = 0;
      foreach (trig_rises[t]) if (trig_rises[t] == c_ref + L_TRIG) fired = 1;
      if (c_ref + L_TRIG + TRIG_PULSE < rst_sys_rise || pulse_starts[i] > trained) begin
        expect_rise(pulse_starts[i], what);
        expect_y(0, pulse_starts[i], 28000000, what);
        expect_only_hit(3'b111, pulse_starts[i], what);
      end else if (c_ref <= replay_load && fired)
        error($sformatf("%s: triggered with c_ref %0d, the replayed load is in cycle %0d", what, c_ref, replay_load));
      else
        note($sformatf("%s: c_ref %0d, %s", what, c_ref, fired ? "triggered" : "no trigger"));
    end
    for (int i = 0; i < rm_trigger_count(); i++) begin
      longint reference, event_number;
      int mask, merged, slot;
      void'(rm_trigger_get(i, reference, mask, merged, slot, event_number));
      note($sformatf("model trigger %0d: c_ref %0d type 0x%02h", i, reference, mask));
    end
    relaxed_numbering = 1;
    readout_all(rm_event_count());
    check_counters_model();

    // every counter above 0, then RESET_SYS with nothing in flight
    counters_across_sys_reset("RESET_SYS", 4'b1111, 4'b1101);
    report_checks();
  endtask

  // the set that a clk_sys reset replays
  task automatic load_replayed_template();
    template_flat(1000);
    write_coefficients();
    shape_load("set replayed after the clk_sys reset");
  endtask

  task automatic test_r2_aux_after_sys_reset();
    aux_reset_template = 1;
    test_aux_after_sys_reset();
  endtask

  // latency of every type unchanged, then the shape type at L_TRIG
  task automatic test_r2_latency();
    longint start;
    int events;
    test_r9_latency();
    events = rm_event_count();
    template_flat(1000);
    write_coefficients();
    shape_threshold(2188);
    configure("TRIG_MASK", 1 << TYPE_SHAPE);
    apply();
    shape_load("boxcar template");
    wait_cycles(600);
    start = ahead(300);
    boxcars(3'b111, start, 1000);
    wait_until(start + 600);
    expect_rise(start, "shape");
    expect_pin_window(start, "shape");
    expect_y(0, start, 28000000, "shape");
    check_model_events(events + 1);
    begin
      bit ok;
      wait_events(events + 1, 2000, ok);
      read_events(events, events);
    end
    if (last_event.size() > 25 && (last_event[3] != 16'h0020 || last_event[25] != 16'h0007))
      error($sformatf("shape event: type mask 0x%02h, word 25 0x%04h", last_event[3], last_event[25]));
    check_counters();
  endtask

  `TB_TEST("r2_shape_amplitude", test_r2_shape_amplitude)
  `TB_TEST("r2_shape_t1", test_r2_shape_t1)
  `TB_TEST("r2_shape_retrain", test_r2_shape_retrain)
  `TB_TEST("r2_shape_dead", test_r2_shape_dead)
  `TB_TEST("r2_coefficient_wait", test_r2_coefficient_wait)
  `TB_TEST("r2_coefficient_traffic", test_r2_coefficient_traffic)
  `TB_TEST("r2_reset_sys", test_r2_reset_sys)
  `TB_TEST("r2_latency", test_r2_latency)
  `TB_TEST("r2_aux_after_sys_reset", test_r2_aux_after_sys_reset)
