  // per-chip round trip with chip A's DCO over its device route

  // capture output of every cycle
  logic [71:0] capture_ring [RING];

  always @(negedge probe_clk_sys) if (sys_cycle >= 0) capture_ring[sys_cycle % RING] = probe_cap_sample;

  // the offset d for which chip k's capture output holds sample c - L_CAP - d
  // in every cycle c from..to, 99 when there is none within 3
  function automatic int capture_offset(int k, longint from, longint to);
    int order [7] = '{0, -1, 1, -2, 2, -3, 3};
    foreach (order[i]) begin
      bit same = 1;
      for (longint c = from; c <= to && same; c++)
        for (int ch = 2 * k; ch < 2 * k + 2; ch++)
          if (capture_ring[c % RING][12 * ch +: 12] !== 12'(raw_ring[(c - L_CAP - order[i]) % RING][ch])) same = 0;
      if (same) return order[i];
    end
    return 99;
  endfunction

  // sample n of every chip on cap_sample in cycle n + L_CAP, live throughout
  task automatic check_capture_alignment(string what, longint first_sample, longint last_sample);
    longint from = first_sample + L_CAP;
    longint to = last_sample + L_CAP;
    string names = "ABC";
    for (int k = 0; k < 3; k++) begin
      int offset;
      bit dead = 0;
      for (longint c = from; c <= to; c++) if (dead_ring[c % RING][k] !== 1'b0) dead = 1;
      if (dead) begin
        error($sformatf("%s: chip %s dead between cycles %0d and %0d", what, names.substr(k, k), from, to));
        continue;
      end
      offset = capture_offset(k, from, to);
      if (offset == 0)
        note($sformatf("%s: chip %s gives sample n in cycle n + %0d, samples %0d to %0d", what, names.substr(k, k),
                       L_CAP, first_sample, last_sample));
      else if (offset == 99)
        error($sformatf("%s: chip %s capture output matches no sample within 3 cycles of n + %0d (samples %0d to %0d)",
                        what, names.substr(k, k), L_CAP, first_sample, last_sample));
      else begin
        string side = offset < 0 ? "early" : "late";
        string unit = offset == 1 || offset == -1 ? "cycle" : "cycles";
        error($sformatf("%s: chip %s gives sample n in cycle n + %0d, %0d %s %s (samples %0d to %0d)", what,
                        names.substr(k, k), L_CAP + offset, offset < 0 ? -offset : offset, unit, side, first_sample,
                        last_sample));
      end
    end
  endtask

  // the model's trigger at the pulse must carry every type of the stimulus
  task automatic expect_model_types(longint start, int mask, string what);
    longint references [$];
    int masks [$];
    bit found = 0;
    wait_model();
    model_triggers(start + L_CAP, references, masks);
    foreach (references[i])
      if (references[i] == start + L_CAP) begin
        found = 1;
        if ((masks[i] & mask) != mask)
          error($sformatf("%s: model trigger in cycle %0d has type mask 0x%02h, the stimulus gives 0x%02h", what,
                          references[i], masks[i], mask));
      end
    if (!found) error($sformatf("%s: no model trigger in cycle %0d", what, start + L_CAP));
  endtask

  // release 2 adds the shape type and uses template-shaped pulses
`ifdef RELEASE2
  localparam int ROUND_TRIP_TYPES = (1 << TYPE_T1) | (1 << TYPE_TOT) | (1 << TYPE_MULT) | (1 << TYPE_SHAPE);
  localparam logic [15:0] ROUND_TRIP_VERSION = 16'h0201;
`else
  localparam int ROUND_TRIP_TYPES = (1 << TYPE_T1) | (1 << TYPE_TOT) | (1 << TYPE_MULT);
  localparam logic [15:0] ROUND_TRIP_VERSION = 16'h0101;
`endif

  task automatic round_trip_pulse(logic [2:0] pmts, longint start);
`ifdef RELEASE2
    boxcars(pmts, start, 1400);
`else
    coincidence(start, 2000, pmts);
`endif
  endtask

  task automatic round_trip_coincidence(int required);
`ifdef RELEASE2
    configure("T1_THRESHOLD", 1000);
    configure("TOT_THRESHOLD", 1000);
    configure("MULT_THRESHOLD", 1000);
    configure("SHAPE_COINC", required);
`endif
    configure("T1_COINC", required);
    configure("TOT_COINC", required);
    configure("TOT_OCCUPANCY", 1);
    configure("MULT_COINC", required);
    configure("TRIG_MASK", ROUND_TRIP_TYPES);
    apply();
    wait_cycles(600);
  endtask

  // one pulse, its samples on every chip in the same cycle and the pin
  task automatic round_trip_event(logic [2:0] pmts, string what);
    longint start = ahead(400);
    round_trip_pulse(pmts, start);
    wait_until(start + 400);
    check_capture_alignment(what, start - 100, start + 200);
    expect_rise(start, what);
    expect_model_types(start, ROUND_TRIP_TYPES, what);
  endtask

  task automatic test_round_trip_chips();
    logic [15:0] value;
    logic [15:0] status_before [3];
    logic [15:0] count_before [3];
    longint start;
    bit ok;

    // equal board round trips of 9.6 cycles to the balls, ROUND_TRIP for
    // chips B and C
    for (int k = 0; k < 3; k++) begin
      chip_round_trip(k, 9.6 + chip_lag(k));
      pmt[k].noise = 2;
    end
    round_trip_register = 77;
    note($sformatf("DCO A route %.2f ns, round trips in the capture's terms A %.3f, B %.3f, C %.3f cycles, ROUND_TRIP %0d",
                   dco_route, chip_cycles(0), chip_cycles(1), chip_cycles(2), round_trip_register));
`ifdef RELEASE2
    shape_bring_up();
    template_flat(1000);
    write_coefficients();
    shape_threshold(2188);
    apply();
    shape_load("boxcar template");
`else
    bring_up(128, 32);
`endif

    check_tolerance("first training");
    read_register(REG_VERSION, value);
    if (value != ROUND_TRIP_VERSION)
      error($sformatf("VERSION reads 0x%04h, 0x%04h expected", value, ROUND_TRIP_VERSION));
    read_register(ROUND_TRIP_CHIP_ADDRESS, value);
    if (!$test$plusargs("round_trip_chip=") && value != ROUND_TRIP_CHIP_RESET)
      error($sformatf("ROUND_TRIP_CHIP reads 0x%04h after the bus reset, 0x%04h expected", value,
                      ROUND_TRIP_CHIP_RESET));
    note_chips("first training");
    for (int k = 0; k < 3; k++) begin
      string taps = "";
      for (int lane = 12 * k; lane < 12 * k + 12; lane++) begin
        read_register(SYS_BASE + 16'h0020 + lane, value);
        taps = {taps, $sformatf(" %0d/%0d", value[6:0], value[9:8])};
      end
      note($sformatf("chip %0d lane tap/slip:%s", k, taps));
    end

    // threefold coincidence of every type
    round_trip_coincidence(3);
    round_trip_event(3'b111, "pulse on three photomultipliers");

    // chip A retrained alone among pulses every 1,500 samples
    for (int k = 0; k < 3; k++) begin
      read_register(SYS_BASE + 16'h0010 + k, status_before[k]);
      read_register(SYS_BASE + 16'h0013 + k, count_before[k]);
    end
    start = ahead(300);
    for (int i = 0; i < 10; i++) round_trip_pulse(3'b111, start + 1500 * i);
    wait_until(start + 700);
    command(1 << CMD_TRAIN_A);
    bfm.idle(100);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chip A retrained", ok);
    wait_until(start + 1500 * 10 + 400);
    for (int k = 0; k < 3; k++) begin
      read_register(SYS_BASE + 16'h0013 + k, value);
      if (value != count_before[k] + (k == 0 ? 1 : 0))
        error($sformatf("RETRAIN_COUNT %0d went from %0d to %0d with TRAIN_A alone", k, count_before[k], value));
    end
    read_register(SYS_BASE + 16'h0010, value);
    note($sformatf("chip A CHIP_STATUS 0x%04h before the retrain, 0x%04h after it", status_before[0], value));
    note_chips("after chip A's retrain");
    round_trip_event(3'b111, "pulse on three photomultipliers after chip A's retrain");

    // a trigger referenced on chip A alone
    round_trip_coincidence(1);
    round_trip_event(3'b001, "pulse on PMT1 alone");

    readout_all(rm_event_count());
    check_counters();
`ifdef RELEASE2
    check_shape_count();
`endif

    // register read-back, put back before any copy
    bfm.write(ROUND_TRIP_CHIP_ADDRESS, 16'h7866);
    read_register(ROUND_TRIP_CHIP_ADDRESS, value);
    if (value != 16'h7866) error($sformatf("ROUND_TRIP_CHIP reads 0x%04h after 0x7866 was written", value));
    bfm.write(ROUND_TRIP_CHIP_ADDRESS, 16'hFFFF);
    read_register(ROUND_TRIP_CHIP_ADDRESS, value);
    if (value != 16'h7FFF) error($sformatf("ROUND_TRIP_CHIP reads 0x%04h after 0xFFFF was written", value));
    write_round_trip_chip(round_trip_correction[0], round_trip_correction[1], round_trip_correction[2]);
  endtask
