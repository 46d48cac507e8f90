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
  int streamed_set [3][TEMPLATE_TAPS];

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
      for (int k = 0; k < TEMPLATE_TAPS; k++)
        for (int p = 0; p < 3; p++) streamed_set[p][k] = stream_codes[3 * (first + k) + p];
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

  // coefficient store during a stream

  // +plant_check=NAME (read in tb_tests_reset.svh) gives the named check of
  // the stream tests a wrong expectation, so that it is seen to fail

  function automatic bit planted(string name);
    return plant_check == name;
  endfunction

  // bus_wait_n that edge e shows at the pins, and the store's full,
  // registered in_flight and the clk_sys reset in cycle c
  localparam int BUS_RING = 16384;
  logic pin_wait [BUS_RING];
  logic full_ring [BUS_RING];
  logic store_flight_ring [BUS_RING];
  logic sys_reset_ring [BUS_RING];

  always @(negedge bus_clk) begin
    pin_wait[int'((bus_edge + 1) % BUS_RING)] = bus_wait_n;
    full_ring[int'(bus_edge % BUS_RING)] = probe_store_full;
    store_flight_ring[int'(bus_edge % BUS_RING)] = probe_store_flight;
    sys_reset_ring[int'(bus_edge % BUS_RING)] = probe_rst_sys;
  end

  // one access driven at the pins with its address phase on edge phase;
  // hold leaves the bus selected after the last word, so that the next
  // address phase can follow on the next edge
  task automatic pin_access(logic [15:0] address, bit read, longint phase, logic [15:0] data [$], int count,
                            bit hold, output logic [15:0] words [$], output longint edges [$], output longint at);
    int waited;
    words.delete();
    edges.delete();
    bfm.align();
    bfm.bus_cs_n = 1'b1;
    bfm.bus_ale = 1'b0;
    bfm.ad_enable = 0;
    if (phase <= bus_edge) begin
      error($sformatf("access to 0x%04h planned for edge %0d, the bus is at edge %0d", address, phase, bus_edge));
      phase = bus_edge + 1;
    end
    while (bus_edge < phase - 1) bfm.step();
    bfm.bus_cs_n = 1'b0;
    bfm.bus_ale = 1'b1;
    bfm.bus_rnw = read;
    bfm.ad_drive = address;
    bfm.ad_enable = 1;
    bfm.step();
    at = bus_edge;
    bfm.bus_ale = 1'b0;
    if (read) begin
      bfm.ad_enable = 0;
      bfm.step();
    end
    for (int i = 0; i < count; i++) begin
      if (!read) bfm.ad_drive = data[i];
      waited = 0;
      do begin
        bfm.step();
        waited++;
      end while (bfm.sampled_wait !== 1'b1 && waited < 80);
      words.push_back(bfm.sampled_ad);
      edges.push_back(bfm.sampled_wait === 1'b1 ? bus_edge : -1);
      if (bfm.sampled_wait !== 1'b1) break;
    end
    if (hold) return;
    bfm.bus_cs_n = 1'b1;
    bfm.ad_enable = 0;
    bfm.step();
    bfm.step();
  endtask

  function automatic bit flight_in(longint cycle);
    foreach (flight_from[i])
      if (cycle >= flight_from[i] && (i >= flight_to.size() || cycle <= flight_to[i])) return 1;
    return 0;
  endfunction

  // index of the first stream that starts after cycle from
  function automatic int stream_after(longint from);
    foreach (flight_from[i]) if (flight_from[i] > from) return i;
    return -1;
  endfunction

  function automatic int loads_between(longint from, longint to);
    int count = 0;
    foreach (load_bus_edges[i]) if (load_bus_edges[i] >= from && load_bus_edges[i] <= to) count++;
    return count;
  endfunction

  // the register words of the shape page that the stream tests read
  function automatic logic [15:0] register_word(logic [15:0] address);
    int p = int'(address[7:6]);
    string threshold_name = $sformatf("SHAPE_THRESHOLD%0d", p);
    string baseline_name = $sformatf("SHAPE_BASELINE%0d", p);
    longint threshold = config_value.exists(threshold_name) ? config_value[threshold_name] : 64'h7FFFFFFF;
    longint baseline = config_value.exists(baseline_name) ? config_value[baseline_name] : 0;
    if (coefficient_address(address))
      return mirror_valid[p][address[5:1]][address[0]] ? mirror_word[p][address[5:1]][address[0]] : 16'h0000;
    if (address[15:8] != 8'h20 || p == 3) return 16'h0000;
    case (address[5:0])
      6'h38: return threshold[15:0];
      6'h39: return threshold[31:16];
      6'h3A: return baseline[15:0];
      6'h3B: return {14'd0, baseline[17:16]};
      default: return 16'h0000;
    endcase
  endfunction

  // a read at the pins against the rule of the shape trigger registers: a
  // coefficient word due at edge e is given at e unless the stream was in
  // flight in cycle e - 2, and then bus_wait_n is low at e and the word is
  // due at e + 1; other words are given when due. SHAPE_STATUS values are
  // left to the caller.
  task automatic check_read(string what, logic [15:0] address, longint phase, logic [15:0] words [$],
                            longint edges [$], int count);
    longint due = phase + 2;
    for (int i = 0; i < count; i++) begin
      logic [15:0] word_address = address + 16'(i);
      logic [15:0] want;
      longint given = due;
      while (coefficient_address(word_address) && flight_in(given - 2)) given++;
      if (planted("read_edge") && i == 0) given++;
      for (longint e = due; e < given; e++)
        if (pin_wait[int'(e % BUS_RING)] !== 1'b0) begin
          error($sformatf("%s: word %0d (0x%04h) of the read at edge %0d: bus_wait_n high at %0d, low expected to %0d",
                          what, i, word_address, phase, e, given - 1));
          break;
        end
      if (i >= edges.size() || edges[i] != given) begin
        error($sformatf("%s: word %0d (0x%04h) of the read at edge %0d given at edge %0d, the rule gives edge %0d", what,
                        i, word_address, phase, i < edges.size() ? edges[i] : -1, given));
        if (i >= edges.size() || edges[i] < 0) return;
      end
      if (word_address != SHAPE_STATUS_WORD) begin
        want = register_word(word_address);
        if (planted("read_word")) want ^= 16'h0001;
        if (words[i] !== want)
          error($sformatf("%s: word %0d of the read at edge %0d is 0x%04h at edge %0d, 0x%04h holds 0x%04h", what, i, phase,
                          words[i], edges[i], word_address, want));
      end
      due = edges[i] + 1;
    end
  endtask

  // a stream from s to f ends in one load, unless full is high in a cycle
  // from s + 2 on, which is then f, and no load follows; f is at most s + 37
  // while clk_sys stays out of reset
  task automatic check_stream(string what, longint s, longint f);
    int loads = loads_between(s, f);
    longint drop = -1;
    longint bound = s + 37;
    for (longint c = s; c <= f; c++) if (sys_reset_ring[int'(c % BUS_RING)] !== 1'b0) bound = s + 41;
    if (planted("flight_bound")) bound = s + 20;
    for (longint c = s + 2; c <= f && drop < 0; c++) if (full_ring[int'(c % BUS_RING)] === 1'b1) drop = c;
    if (planted("drop_edge") && drop >= 0) drop++;
    if (f > bound) error($sformatf("%s: stream in flight from %0d to %0d, beyond s + %0d", what, s, f, bound - s));
    if (drop >= 0 && (f != drop || loads != 0))
      error($sformatf("%s: full in cycle %0d of the stream from %0d, which ended in %0d with %0d loads", what, drop, s, f,
                      loads));
    if (drop < 0 && loads != (planted("stream_load") ? 2 : 1))
      error($sformatf("%s: the stream from %0d to %0d, full low from s + 2, ended with %0d loads", what, s, f, loads));
  endtask

  // every LO word different, HI words 0 and 1 in turn
  task automatic template_distinct();
    foreach (coefficient_set[p, k])
      coefficient_set[p][k] = 65536 * ((k + p) % 2) + 1000 + 37 * (TEMPLATE_TAPS * p + k);
  endtask

  function automatic longint signed18(int value);
    return (value & 'h20000) != 0 ? longint'(value) - 'h40000 : longint'(value);
  endfunction

  // y(s0 + j) of a 28-sample pulse of amplitude a under the loaded set
  function automatic longint pulse_y(int p, int j, int amplitude);
    longint sum = 0;
    for (int k = 0; k < TEMPLATE_TAPS; k++)
      if (k + j >= 0 && k + j < TEMPLATE_TAPS) sum += signed18(loaded_set[p][k]);
    return sum * amplitude;
  endfunction

  // a template-shaped pulse on PMT2 and PMT3, PMT1 at its baseline
  task automatic loaded_set_pulse(string what);
    longint start = ahead(400);
    boxcars(3'b110, start, 100);
    plan(start, 6'h20, 0, 6);
    wait_until(start + 400);
    expect_rise(start, what);
    expect_pin_window(start, what);
    for (int p = 0; p < 3; p++)
      for (int j = -30; j <= 30; j++) begin
        longint want = p == 0 ? 0 : pulse_y(p, j, 100);
        if (planted("peak") && j == 0) want++;
        expect_y(p, start + j, want, what);
      end
    expect_only_hit(3'b110, start, what);
    if (hits_in(0, start - 60, start + 60) != 0) error($sformatf("%s: PMT1 hits without a pulse", what));
  endtask

  // SHAPE_LOAD, then one read at s + d for every d, a coefficient word in one
  // pass and SHAPE_STATUS in the other, then bursts that wait for a stream
  task automatic test_r2_coefficient_read_stream();
    logic [15:0] words [$], data [$], one [$], value;
    longint edges [$];
    longint taken, phase, s, f;
    int index, flights, shortest = 1000;
    bit offset_seen [2][64];
    bit late_seen [2][3];
    one.push_back(16'h0001);
    shape_bring_up();
    template_distinct();
    write_coefficients();
    shape_threshold(100000);
    apply();
    shape_load("distinct set");
    wait_cycles(400);

    foreach (coefficient_set[p, k])
      if (mirror_coefficient(p, k) != (planted("read_word") && p == 0 && k == 0 ? coefficient_set[p][k] ^ 1 :
                                       coefficient_set[p][k]))
        error($sformatf("SHAPE_COEFF[%0d][%0d] taken as 0x%05h, written 0x%05h", p, k, mirror_coefficient(p, k),
                        coefficient_set[p][k]));
    for (int p = 0; p < 3; p++) begin
      pin_access(SHAPE_COEFF_BASE + 16'(64 * p), 1, bus_edge + 2, data, 2 * TEMPLATE_TAPS, 0, words, edges, phase);
      check_read($sformatf("PMT%0d's coefficients without a stream", p + 1), SHAPE_COEFF_BASE + 16'(64 * p), phase,
                 words, edges, 2 * TEMPLATE_TAPS);
    end

    for (int pass = 0; pass < 2; pass++)
      for (int d = 1; d <= 44; d++) begin
        logic [15:0] address = pass == 1 ? SHAPE_STATUS_WORD :
                               SHAPE_COEFF_BASE + 16'(64 * (d % 3) + 2 * ((5 * d + 3) % TEMPLATE_TAPS) + (d / 3) % 2);
        string what;
        pin_access(SHAPE_LOAD_WORD, 0, bus_edge + 2, one, 1, 1, words, edges, phase);
        taken = edges[0];
        pin_access(address, 1, taken + d, data, 1, 0, words, edges, phase);
        bfm.idle(60);
        index = stream_after(taken - 1);
        if (index < 0 || index >= flight_to.size()) begin
          error($sformatf("no stream in flight after the SHAPE_LOAD word taken at edge %0d", taken));
          continue;
        end
        s = flight_from[index];
        f = flight_to[index];
        what = $sformatf("read of 0x%04h at s + %0d (s %0d, f %0d)", address, phase - s, s, f);
        if (s != (planted("stream_start") ? taken + 1 : taken))
          error($sformatf("%s: the SHAPE_LOAD word was taken at edge %0d", what, taken));
        check_stream(what, s, f);
        check_read(what, address, phase, words, edges, 1);

        // between the two accesses bus_wait_n follows the stream of the cycle before
        for (longint e = taken + 2; e <= phase; e++) begin
          logic want = !flight_in(e - 2);
          if (planted("idle_wait") && e == taken + 2) want = !want;
          if (pin_wait[int'(e % BUS_RING)] !== want) begin
            error($sformatf("%s: bus_wait_n %b at edge %0d outside an access, %b expected", what,
                            pin_wait[int'(e % BUS_RING)], e, want));
            break;
          end
        end
        if (pass == 1 && words.size() > 0) begin
          logic [15:0] want = {15'd0, flight_in(phase - 1)};
          if (planted("pending")) want ^= 16'h0001;
          if (words[0] !== want) error($sformatf("%s: SHAPE_STATUS reads 0x%04h, LOAD_PENDING %0d expected", what, words[0],
                                                 want));
        end
        if (phase > s && phase <= f && phase - s < 64) offset_seen[pass][phase - s] = 1;
        if (phase == f + 1) late_seen[pass][1] = 1;
        if (phase == f + 2) late_seen[pass][2] = 1;
        if (f - s < shortest) shortest = int'(f - s);
      end
    if (planted("stream_start")) offset_seen[1][1] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      string kind = pass == 1 ? "SHAPE_STATUS" : "coefficient";
      for (int j = 1; j <= shortest && j < 64; j++)
        if (!offset_seen[pass][j]) error($sformatf("no %s read had its address phase at s + %0d", kind, j));
      if (!late_seen[pass][1] || !late_seen[pass][2])
        error($sformatf("no %s read had its address phase at f + 1 and f + 2", kind));
    end
    note($sformatf("reads at every edge from s + 1 to f + 2, the shortest flight s to s + %0d", shortest));

    // a burst from SHAPE_THRESHOLD[0], whose first eight words do not wait,
    // into the coefficient words of PMT2, which wait for the end of the
    // stream; then a burst with its address phase in mid-stream
    for (int b = 0; b < 2; b++) begin
      logic [15:0] address = b == 0 ? SHAPE_COEFF_BASE + 16'h0038 : SHAPE_COEFF_BASE;
      int count = b == 0 ? 68 : 2 * TEMPLATE_TAPS;
      string what;
      pin_access(SHAPE_LOAD_WORD, 0, bus_edge + 2, one, 1, 1, words, edges, phase);
      taken = edges[0];
      pin_access(address, 1, taken + (b == 0 ? 1 : 20), data, count, 0, words, edges, phase);
      bfm.idle(60);
      index = stream_after(taken - 1);
      if (index < 0 || index >= flight_to.size()) begin
        error($sformatf("no stream in flight after the SHAPE_LOAD word taken at edge %0d", taken));
        continue;
      end
      s = flight_from[index];
      f = flight_to[index];
      what = $sformatf("burst of %0d words from 0x%04h at s + %0d (s %0d, f %0d)", count, address, phase - s, s, f);
      check_stream(what, s, f);
      check_read(what, address, phase, words, edges, count);
      if (b == 0 && (edges.size() < 9 || edges[7] > f || edges[8] <= f || planted("stream_start")))
        error($sformatf("%s: did not cross the stream", what));
      if (b == 0 && edges.size() > 8) note($sformatf("%s: words 0 to 7 at edges %0d to %0d, word 8 at %0d", what, edges[0],
                                                      edges[7], edges[8]));
    end

    loaded_set_pulse("set loaded by the streams");
    check_plan();
    check_counters();

    // bus reset with a loaded set in clk_sys
    flights = flight_from.size();
    bfm.reset(20);
    wait_release(0, 400);
    read_register(SHAPE_STATUS_WORD, value);
    if (read_phase_edge != bus_release_edge + 1)
      error($sformatf("the read's address phase is at edge %0d, the bus reset was released at edge %0d", read_phase_edge,
                      bus_release_edge));
    if (value != (planted("pending_reset") ? 16'h0001 : 16'h0000))
      error($sformatf("SHAPE_STATUS reads 0x%04h on the first edge after a bus reset, clk_sys holding a set", value));
    bfm.idle(200);
    if (flight_from.size() != (planted("pending_reset") ? flights + 1 : flights))
      error($sformatf("%0d streams after the bus reset, clk_sys holding a loaded set", flight_from.size() - flights));
  endtask

  // clk_sys reset by RESET_SYS at the pins, its word taken at edge taken
  task automatic reset_sys_pins(output longint taken);
    logic [15:0] words [$], data [$];
    longint edges [$];
    longint at;
    data.push_back(16'(1 << CMD_RESET_SYS));
    pin_access(REG_COMMAND, 0, bus_edge + 2, data, 1, 0, words, edges, at);
    taken = edges[0];
  endtask

  // RESET_SYS and its replay, which sets the offset from the RESET_SYS word
  // to the replay's cycle s
  int replay_offset = 0;

  task automatic calibrate_replay(output longint taken, output int index);
    int loads = shape_loads;
    reset_sys_pins(taken);
    bfm.idle(200);
    index = stream_after(taken);
    if (index < 0 || index >= flight_to.size()) begin
      error($sformatf("no stream after the RESET_SYS word taken at edge %0d", taken));
      index = -1;
      return;
    end
    check_stream("replay after RESET_SYS", flight_from[index], flight_to[index]);
    if (store_flight_ring[int'(flight_from[index] % BUS_RING)] !== (planted("replay_flag") ? 1'b0 : 1'b1))
      error($sformatf("the stream from %0d after RESET_SYS did not start as a replay", flight_from[index]));
    if (flight_from.size() != index + 1 || shape_loads != loads + 1)
      error($sformatf("%0d streams and %0d loads after RESET_SYS", flight_from.size() - index, shape_loads - loads));
    replay_offset = int'(flight_from[index] - taken);
    note($sformatf("RESET_SYS taken at edge %0d, replay in flight from %0d (s = word + %0d) to %0d", taken,
                   flight_from[index], replay_offset, flight_to[index]));
  endtask

  typedef enum int {AIM_LOAD, AIM_COEFFICIENT, AIM_READ, AIM_BURST} aim_t;
  int replay_serial = 0;

  // RESET_SYS, then one access whose first word (a write) or address phase
  // (a read) is aimed at the replay's cycle s + target; hit tells where it
  // fell, -1000 before the replay
  task automatic replay_episode(aim_t aim, int target, int delta, string what, output int hit);
    logic [15:0] words [$], data [$], carried [$], address;
    longint edges [$];
    longint taken, key, at, presented, s, f, want_taken;
    int index, loads = shape_loads, streams, want_streams, want_loads, tap, carried_value, old_value, new_value;
    bit replay;
    string case_text;
    hit = -1000;

    // a word written before the reset, which the replay must carry
    tap = replay_serial % TEMPLATE_TAPS;
    carried.push_back(16'h8000 + 16'(replay_serial * 'h111));
    pin_access(SHAPE_COEFF_BASE + 16'h0080 + 16'(2 * tap), 0, bus_edge + 2, carried, 1, 0, words, edges, at);
    carried_value = (mirror_coefficient(2, tap) & 'h30000) | int'(carried[0]);
    old_value = mirror_coefficient(1, tap);
    new_value = (old_value & 'h30000) | ('h9000 + replay_serial);
    replay_serial++;

    reset_sys_pins(taken);
    key = taken + replay_offset + target + delta;
    case (aim)
      AIM_LOAD: begin
        address = SHAPE_LOAD_WORD;
        data.push_back(16'h0001);
        pin_access(address, 0, key - 1, data, 1, 0, words, edges, at);
      end
      AIM_COEFFICIENT: begin
        address = SHAPE_COEFF_BASE + 16'h0040 + 16'(2 * tap);
        data.push_back(16'(new_value));
        pin_access(address, 0, key - 1, data, 1, 0, words, edges, at);
      end
      AIM_READ: begin
        address = SHAPE_COEFF_BASE + 16'h0052;
        pin_access(address, 1, key, data, 1, 0, words, edges, at);
      end
      default: begin
        address = SHAPE_COEFF_BASE + 16'h0080;
        pin_access(address, 1, key, data, 48, 0, words, edges, at);
      end
    endcase
    presented = at + 1;
    bfm.idle(200);

    index = stream_after(taken);
    if (index < 0 || index >= flight_to.size() || edges.size() == 0) begin
      error($sformatf("%s: no replay or no answer after the RESET_SYS word taken at edge %0d", what, taken));
      return;
    end
    s = flight_from[index];
    f = flight_to[index];
    streams = flight_from.size() - index;
    for (int i = index; i < flight_from.size(); i++)
      if (i < flight_to.size()) check_stream($sformatf("%s, stream %0d after RESET_SYS", what, i - index), flight_from[i],
                                             flight_to[i]);
    replay = store_flight_ring[int'(s % BUS_RING)] === 1'b1;
    want_streams = 1;
    want_loads = 1;
    case (aim)
      AIM_LOAD, AIM_COEFFICIENT: begin
        if (replay) hit = int'(presented - s);
        want_taken = presented < s + 2 || presented > f + 2 ? presented : f + 3;
        if (aim == AIM_LOAD && replay && presented >= s + 2) begin
          want_streams = 2;
          want_loads = 2;
          if (index + 1 < flight_from.size() && flight_from[index + 1] != edges[0] + (planted("join_taken") ? 1 : 0))
            error($sformatf("%s: the second stream starts in cycle %0d, the waiting SHAPE_LOAD was taken at edge %0d", what,
                            flight_from[index + 1], edges[0]));
        end
        if (aim == AIM_COEFFICIENT && replay == planted("replay_flag"))
          error($sformatf("%s: the stream from %0d after RESET_SYS did not start as a replay", what, s));
        if (planted("join_taken")) want_taken++;
        if (edges[0] != want_taken)
          error($sformatf("%s: the word presented at edge %0d (%s, f %0d) was taken at edge %0d, the rule gives %0d",
                          what, presented, from_s(presented - s), f, edges[0], want_taken));
        if (streamed_set[2][tap] != (planted("join_set") ? carried_value ^ 1 : carried_value))
          error($sformatf("%s: the load carries 0x%05h as SHAPE_COEFF[2][%0d], written before the reset as 0x%05h", what,
                          streamed_set[2][tap], tap, carried_value));
        if (aim == AIM_COEFFICIENT) begin
          int want = presented <= s + 1 ? new_value : old_value;
          if (planted("join_set")) want ^= 1;
          if (streamed_set[1][tap] != want)
            error($sformatf("%s: the replay carries 0x%05h as SHAPE_COEFF[1][%0d], the word 0x%05h was presented at %s",
                            what, streamed_set[1][tap], tap, new_value, from_s(presented - s)));
        end
        case_text = $sformatf("word presented at edge %0d, %s, taken at %0d", presented, from_s(presented - s), edges[0]);
      end
      AIM_READ: begin
        hit = int'(at - s);
        check_read(what, address, at, words, edges, 1);
        case_text = $sformatf("address phase at %s, word at edge %0d", from_s(at - s), edges[0]);
      end
      default: begin
        check_read(what, address, at, words, edges, 48);
        if (edges.size() == 48 && edges[0] <= s + 1 && edges[47] >= f + 3) hit = target;
        else hit = int'(at - s);
        case_text = $sformatf("address phase at %s, first word at edge %0d, last at %0d", from_s(at - s), edges[0],
                              edges.size() > 0 ? edges[edges.size() - 1] : -1);
      end
    endcase
    if (planted("join_loads")) want_loads++;
    if (streams != want_streams || shape_loads - loads != want_loads)
      error($sformatf("%s: %0d streams and %0d loads after RESET_SYS, the rule gives %0d and %0d (%s)", what, streams,
                      shape_loads - loads, want_streams, want_loads, case_text));
    if (!replay) case_text = {case_text, ", the stream started by the SHAPE_LOAD"};
    note($sformatf("%s: in flight from %0d to %0d, %s", what, s, f, case_text));
  endtask

  function automatic string from_s(longint offset);
    return offset < 0 ? $sformatf("s - %0d", -offset) : $sformatf("s + %0d", offset);
  endfunction

  task automatic aim_replay(aim_t aim, int target, string what);
    int deltas [5] = '{0, 1, -1, 2, -2};
    int hit = -1000;
    for (int i = 0; i < 5 && hit != target; i++) replay_episode(aim, target, deltas[i], what, hit);
    if (planted("replay_flag")) hit = target + 100;
    if (hit != target) error($sformatf("%s: no attempt hit the replay's cycle %s", what, from_s(target)));
  endtask

  // SHAPE_LOAD and coefficient words around a replay's first cycles, a read
  // and a burst across a replay, LOAD_PENDING after a bus reset with clk_sys
  // holding no set
  task automatic test_r2_coefficient_replay_join();
    logic [15:0] value;
    longint taken;
    int index, loads;
    bit ok;
    shape_bring_up();
    template_distinct();
    write_coefficients();
    shape_threshold(100000);
    apply();
    shape_load("distinct set");
    wait_cycles(400);
    follow_sys_reset = 1;
    relaxed_numbering = 1;

    calibrate_replay(taken, index);
    aim_replay(AIM_LOAD, 0, "SHAPE_LOAD in the replay's cycle s");
    aim_replay(AIM_LOAD, 1, "SHAPE_LOAD in the replay's cycle s + 1");
    aim_replay(AIM_LOAD, 2, "SHAPE_LOAD in the replay's cycle s + 2");
    aim_replay(AIM_COEFFICIENT, 1, "coefficient word in the replay's cycle s + 1");
    aim_replay(AIM_COEFFICIENT, 2, "coefficient word in the replay's cycle s + 2");
    aim_replay(AIM_READ, 0, "coefficient read at the replay's cycle s");
    aim_replay(AIM_BURST, -12, "burst across a replay");

    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    while (probe_aux_dead === 1'b1) wait_cycles(100);
    wait_cycles(600);
    loaded_set_pulse("set of the last replay");
    check_plan();
    check_counters_model();

    // clk_sys without a set through a bus reset: LOAD_PENDING on the first
    // edge after it, then the replay of the cleared store
    loads = shape_loads;
    reset_sys_pins(taken);
    bfm.reset(20);
    wait_release(0, 400);
    read_register(SHAPE_STATUS_WORD, value);
    if (read_phase_edge != bus_release_edge + 1)
      error($sformatf("the read's address phase is at edge %0d, the bus reset was released at edge %0d", read_phase_edge,
                      bus_release_edge));
    if (value != (planted("pending_reset") ? 16'h0000 : 16'h0001))
      error($sformatf("SHAPE_STATUS reads 0x%04h on the first edge after a bus reset, clk_sys without a set", value));
    bfm.idle(200);
    index = stream_after(taken);
    if (index < 0 || index >= flight_to.size())
      error("no replay after the bus reset");
    else begin
      if (flight_from[index] < bus_release_edge + (planted("pending_reset") ? 20 : 2))
        error($sformatf("replay from cycle %0d, the bus reset was released at edge %0d", flight_from[index],
                        bus_release_edge));
      check_stream("replay after the bus reset", flight_from[index], flight_to[index]);
      note($sformatf("bus reset released at edge %0d, replay in flight from %0d to %0d", bus_release_edge,
                     flight_from[index], flight_to[index]));
    end
    if (shape_loads != loads + (planted("pending_reset") ? 2 : 1))
      error($sformatf("%0d loads after RESET_SYS and the bus reset", shape_loads - loads));
    foreach (streamed_set[p, k])
      if (streamed_set[p][k] != (planted("pending_reset") && p == 0 && k == 0 ? 1 : 0)) begin
        error($sformatf("the replay after the bus reset carries 0x%05h as SHAPE_COEFF[%0d][%0d]", streamed_set[p][k], p, k));
        break;
      end
    read_register(SHAPE_STATUS_WORD, value);
    if (value != (planted("pending_reset") ? 16'h0001 : 16'h0000))
      error($sformatf("SHAPE_STATUS reads 0x%04h after the replay", value));
  endtask

  // streams dropped by full: a SHAPE_LOAD around the end of a clk_sys reset,
  // and RESET_SYS in a replay's second cycle; then triggers of the replayed set
  task automatic test_r2_coefficient_replay_drop();
    logic [15:0] words [$], data [$], one [$], reset_word [$];
    longint edges [$];
    longint taken, calibrated, at, s, f, full_from, full_to;
    int index, loads, streams, dropped = 0, kept = 0, in_reset = 0, hit = -1000;
    bit ok;
    one.push_back(16'h0001);
    reset_word.push_back(16'(1 << CMD_RESET_SYS));
    shape_bring_up();
    template_distinct();
    write_coefficients();
    shape_threshold(100000);
    apply();
    shape_load("distinct set");
    wait_cycles(400);
    follow_sys_reset = 1;
    relaxed_numbering = 1;

    calibrate_replay(calibrated, index);
    if (index < 0) return;
    full_from = -1;
    full_to = -1;
    for (longint c = calibrated; c < flight_from[index]; c++)
      if (full_ring[int'(c % BUS_RING)] === 1'b1) begin
        if (full_from < 0) full_from = c;
        full_to = c;
      end
    if (full_from < 0) begin
      error("full never high between RESET_SYS and its replay");
      return;
    end
    note($sformatf("full high from RESET_SYS + %0d to + %0d", full_from - calibrated, full_to - calibrated));

    // a SHAPE_LOAD whose stream sees full in s + 2 is dropped there, one
    // that sees it only in s or s + 1 loads; the first is taken with clk_sys
    // in reset
    for (int i = 0; i < 6; i++) begin
      int offsets [6] = '{-14, -4, -3, -2, -1, 0};
      int d = offsets[i];
      bit early;
      string what;
      loads = shape_loads;
      reset_sys_pins(taken);
      pin_access(SHAPE_LOAD_WORD, 0, taken + (full_to - calibrated) + d - 1, one, 1, 0, words, edges, at);
      bfm.idle(200);
      index = stream_after(taken);
      if (index < 0 || index >= flight_to.size()) begin
        error($sformatf("no stream after the SHAPE_LOAD taken at edge %0d", edges[0]));
        continue;
      end
      s = flight_from[index];
      f = flight_to[index];
      streams = flight_from.size() - index;
      what = $sformatf("SHAPE_LOAD at full's last cycle %0s%0d (s %0d, f %0d)", d < 0 ? "- " : "+ ", d < 0 ? -d : d, s, f);
      for (int i = index; i < flight_from.size(); i++)
        if (i < flight_to.size()) check_stream($sformatf("%s, stream %0d", what, i - index), flight_from[i], flight_to[i]);
      if (s != edges[0]) begin
        note($sformatf("%s: the stream started in %0d, before the SHAPE_LOAD word at edge %0d", what, s, edges[0]));
        continue;
      end
      early = full_ring[int'(s % BUS_RING)] === 1'b1 || full_ring[int'((s + 1) % BUS_RING)] === 1'b1;
      if (sys_reset_ring[int'(s % BUS_RING)] === 1'b1) begin
        in_reset++;
        if (f != (planted("drop_edge") ? s + 3 : s + 2))
          error($sformatf("%s: SHAPE_LOAD taken with clk_sys in reset, dropped in %s", what, from_s(f - s)));
      end
      if (f == s + 2 && full_ring[int'((s + 2) % BUS_RING)] === 1'b1) begin
        dropped++;
        if (streams != (planted("drop_loads") ? 3 : 2) ||
            store_flight_ring[int'(flight_from[index + 1] % BUS_RING)] !== 1'b1)
          error($sformatf("%s: dropped in s + 2, then %0d streams, the second not a replay or missing", what,
                          streams - 1));
      end else if (early) begin
        kept++;
        if (streams != (planted("drop_loads") ? 2 : 1))
          error($sformatf("%s: full only in s or s + 1, then %0d streams", what, streams));
      end
      if (shape_loads - loads != (planted("drop_loads") ? 2 : 1))
        error($sformatf("%s: %0d loads after RESET_SYS", what, shape_loads - loads));
      note($sformatf("%s: full in s, s + 1, s + 2: %b %b %b, %0d streams, %0d loads", what,
                     full_ring[int'(s % BUS_RING)], full_ring[int'((s + 1) % BUS_RING)],
                     full_ring[int'((s + 2) % BUS_RING)], streams, shape_loads - loads));
    end
    if (planted("drop_cases")) kept = 0;
    if (dropped == 0 || kept == 0 || in_reset == 0)
      error($sformatf("%0d SHAPE_LOADs saw full in s + 2, %0d only in s or s + 1 and %0d were taken in reset", dropped,
                      kept, in_reset));

    // RESET_SYS taken in a replay's cycle s + 1 drops it, and LOAD_PENDING
    // reads 1 until the next replay is confirmed
    for (int i = 0; i < 5 && hit != 1; i++) begin
      int deltas [5] = '{0, 1, -1, 2, -2};
      longint phases [$];
      logic [15:0] values [$];
      longint second, s2, f2;
      int ones = 0, zeros = 0;
      loads = shape_loads;
      reset_sys_pins(taken);
      pin_access(REG_COMMAND, 0, taken + replay_offset + deltas[i], reset_word, 1, 0, words, edges, at);
      second = edges[0];
      for (int r = 0; r < 40; r++) begin
        longint phase;
        pin_access(SHAPE_STATUS_WORD, 1, bus_edge + 2, data, 1, 0, words, edges, phase);
        phases.push_back(phase);
        values.push_back(words[0]);
      end
      bfm.idle(100);
      index = stream_after(taken);
      if (index < 0 || index + 1 >= flight_to.size()) begin
        error($sformatf("fewer than two streams after the RESET_SYS words taken at edges %0d and %0d", taken, second));
        continue;
      end
      s = flight_from[index];
      f = flight_to[index];
      s2 = flight_from[index + 1];
      f2 = flight_to[index + 1];
      hit = store_flight_ring[int'(s % BUS_RING)] === 1'b1 ? int'(second - s) : -1000;
      for (int j = index; j < flight_from.size(); j++)
        if (j < flight_to.size()) check_stream($sformatf("RESET_SYS at s + %0d, stream %0d", hit, j - index), flight_from[j],
                                               flight_to[j]);
      note($sformatf("RESET_SYS words at edges %0d and %0d: streams %0d to %0d and %0d to %0d, %0d loads", taken, second,
                     s, f, s2, f2, shape_loads - loads));
      if (hit != 0 && hit != 1) continue;
      if (second != at + (planted("drop_cases") ? 2 : 1)) error($sformatf("the RESET_SYS word at s + %0d waited", hit));
      if (loads_between(s, f) != (planted("drop_loads") ? 1 : 0) || shape_loads - loads != 1 ||
          store_flight_ring[int'(s2 % BUS_RING)] !== 1'b1) begin
        string next_text = store_flight_ring[int'(s2 % BUS_RING)] === 1'b1 ? "a replay" : "not a replay";
        error($sformatf("RESET_SYS at s + %0d: %0d loads in the stream from %0d to %0d, %0d in all, the next stream %s",
                        hit, loads_between(s, f), s, f, shape_loads - loads, next_text));
      end
      foreach (phases[r]) begin
        logic [15:0] want = phases[r] <= f2 + 1 ? 16'h0001 : 16'h0000;
        if (planted("pending_drop") && phases[r] > f && phases[r] < s2) want = 16'h0000;
        if (phases[r] <= s) continue;
        if (values[r] != want)
          error($sformatf("SHAPE_STATUS read at edge %0d is 0x%04h, 0x%04h expected (dropped stream %0d to %0d, replay %0d to %0d)",
                          phases[r], values[r], want, s, f, s2, f2));
        if (want == 1 && phases[r] > f) ones++;
        if (want == 0) zeros++;
      end
      if (planted("pending_drop")) zeros = 0;
      if (ones == 0 || zeros == 0)
        error($sformatf("SHAPE_STATUS read %0d times between the drop and f + 1 of the replay, %0d times after", ones, zeros));
    end
    if ((hit != 1 && hit != 0) || planted("drop_cases"))
      error("no RESET_SYS word was taken in cycle s or s + 1 of a replay");

    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    while (probe_aux_dead === 1'b1) wait_cycles(100);
    wait_cycles(600);
    loaded_set_pulse("set of the replay after the dropped streams");
    check_plan();
    check_counters_model();
  endtask

  `TB_TEST("r2_shape_amplitude", test_r2_shape_amplitude)
  `TB_TEST("r2_shape_t1", test_r2_shape_t1)
  `TB_TEST("r2_shape_retrain", test_r2_shape_retrain)
  `TB_TEST("r2_shape_dead", test_r2_shape_dead)
  `TB_TEST("r2_coefficient_wait", test_r2_coefficient_wait)
  `TB_TEST("r2_coefficient_traffic", test_r2_coefficient_traffic)
  `TB_TEST("r2_reset_sys", test_r2_reset_sys)
  `TB_TEST("r2_latency", test_r2_latency)
  `TB_TEST("round_trip_chips", test_round_trip_chips)
  `TB_TEST("r2_coefficient_read_stream", test_r2_coefficient_read_stream)
  `TB_TEST("r2_coefficient_replay_join", test_r2_coefficient_replay_join)
  `TB_TEST("r2_coefficient_replay_drop", test_r2_coefficient_replay_drop)
  `TB_TEST("r2_aux_after_sys_reset", test_r2_aux_after_sys_reset)
