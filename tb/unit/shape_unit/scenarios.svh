  // y that the specification's arithmetic gives, compared with the model's filter output
  typedef struct {
    longint cycle;
    int pmt;
    longint sum;
  } expected_sum_t;

  expected_sum_t expected_sums [$];

  task automatic sum_check();
    longint sum;
    int valid;
    for (int i = expected_sums.size() - 1; i >= 0; i--)
      if (expected_sums[i].cycle == sys_cycle - 1) begin
        void'(rm_shape_trigger_sum(expected_sums[i].pmt, sum, valid));
        check("model y = worked example", valid == 1 && sum == expected_sums[i].sum,
              $sformatf("cycle %0d PMT%0d: model y %0d valid %0d, expected %0d", expected_sums[i].cycle,
                        expected_sums[i].pmt + 1, sum, valid, expected_sums[i].sum));
        expected_sums.delete(i);
      end
  endtask

  always @(posedge clk_sys) begin
    #0.1;
    sum_check();
  end

  // waiting
  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  task automatic wait_bus(int cycles);
    repeat (cycles) @(posedge clk_bus);
  endtask

  task automatic wait_operations();
    while (operations.size() > 0 || operation_active) @(posedge clk_bus);
  endtask

  // the stimulus of the first-cycle cases one cycle late, to see their own checks fail
`ifdef BAD_STIMULUS
  localparam int STIMULUS_SLIP = 1;
`else
  localparam int STIMULUS_SLIP = 0;
`endif

  // bus operations
  task automatic bus_write(int address, int data, int gap = 0, bit burst = 1'b0);
    operation_t operation;
    operation = '{write: 1'b1, address: address, data: data, check: 1'b0, expect_data: 0, gap: gap, burst: burst};
    operations.push_back(operation);
  endtask

  task automatic bus_read(int address, int expect_data, int gap = 0);
    operation_t operation;
    operation = '{write: 1'b0, address: address, data: 0, check: expect_data >= 0, expect_data: expect_data, gap: gap,
                  burst: 1'b0};
    operations.push_back(operation);
  endtask

  task automatic write_coefficient(int pmt, int tap, int value, int gap = 0);
    bus_write(coefficient_address(pmt, tap, 1'b0), value & 'hFFFF, gap);
    bus_write(coefficient_address(pmt, tap, 1'b1), (value >> 16) & 3);
  endtask

  typedef int coefficient_set_t [3][TAPS];

  task automatic write_set(coefficient_set_t set);
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < TAPS; k++) write_coefficient(p, k, set[p][k]);
  endtask

  function automatic coefficient_set_t uniform_set(int value);
    coefficient_set_t set;
    foreach (set[p, k]) set[p][k] = value;
    return set;
  endfunction

  // second half of the window only, so a 28-sample pulse gives a plateau that starts 14 samples early
  function automatic coefficient_set_t half_set(int value);
    coefficient_set_t set;
    foreach (set[p, k]) set[p][k] = k >= TAPS / 2 ? value : 0;
    return set;
  endfunction

  // SHAPE_LOAD and the wait until its stream has left flight and its load has come
  task automatic shape_load(int gap = 0);
    bus_write(LOAD_ADDRESS, pick(0, 65535), gap);
  endtask

  task automatic load_and_wait();
    int loads_before;
    loads_before = load_dones;
    shape_load();
    wait_operations();
    wait_bus(2);
    while (flight_history[0]) @(posedge clk_bus);
    wait_sys(8);
    check("one load a stream", load_dones == loads_before + 1,
          $sformatf("bus cycle %0d: %0d loads after SHAPE_LOAD at %0d", bus_cycle, load_dones - loads_before,
                    last_load_cycle));
  endtask

  // configuration copy into clk_sys
  task automatic configure(int baseline_value, longint threshold_value);
    for (int p = 0; p < 3; p++) begin
      config_baseline[p] = baseline_value;
      config_threshold[p] = threshold_value;
    end
    config_request = 1'b1;
    wait_sys(2);
  endtask

  // pulses, scheduled on samples that have not gone out yet
  longint next_pulse_sample = 0;

  function automatic longint sample_now();
    return sys_cycle + 1 - SAMPLE_LEAD;
  endfunction

  function automatic longint hit_cycle(longint reference);
    return reference + SAMPLE_LEAD + HIT_DELAY;
  endfunction

  task automatic expect_hit(longint reference, int pmt);
    expected_hit_t hit;
    hit = '{cycle: hit_cycle(reference), pmt: pmt, tag: int'(reference & 255)};
    expected_hits.push_back(hit);
  endtask

  task automatic expect_sum(longint reference, int pmt, longint sum);
    expected_sum_t entry;
    entry = '{cycle: reference + SAMPLE_LEAD + 36, pmt: pmt, sum: sum};
`ifdef BAD_SUM
    entry.sum++;
`endif
    expected_sums.push_back(entry);
  endtask

  function automatic longint add_pulse(int mask, int amplitudes [$], longint start = -1);
    longint s0;
    s0 = start >= 0 ? start : sample_now() + 40;
    if (s0 < next_pulse_sample) s0 = next_pulse_sample;
    for (int p = 0; p < 3; p++)
      if (mask[p])
        foreach (amplitudes[i]) future[p][int'((s0 + i) % FUTURE)] += amplitudes[i];
    return s0;
  endfunction

  function automatic longint flat_pulse(int mask, int amplitude, int length, longint start = -1);
    int amplitudes [$];
    repeat (length) amplitudes.push_back(amplitude);
    return add_pulse(mask, amplitudes, start);
  endfunction

  // power-up: both resets, then the replay of the empty store loads clk_sys
  task automatic startup();
    bus_reset_request = 3;
    sys_reset_request = 10;
    wait_bus(6);
    while (coefficients_ready !== 1'b1) @(posedge clk_sys);
    wait_bus(4);
    check("power-up replay", replays_started == 1 && load_dones == 1,
          $sformatf("%0d replays and %0d loads after power-up", replays_started, load_dones));
  endtask

  task automatic settle_hits();
    longint last;
    last = sys_cycle;
    foreach (expected_hits[i])
      if (expected_hits[i].cycle > last) last = expected_hits[i].cycle;
    while (sys_cycle < last + 20) @(posedge clk_sys);
  endtask

  // worked example: template-shaped pulses over 100:1 each hit once at their first sample
  task automatic amplitude_range();
    int amplitudes [3] = '{100, 1000, 10000};
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 2188);
    wait_sys(60);
    hits_exact = 1'b1;
    for (int round = 0; round < 3; round++)
      foreach (amplitudes[i]) begin
        longint s0;
        int mask;
        mask = round == 0 ? 3'b111 : 3'(1 << pick(0, 2));
        s0 = flat_pulse(mask, amplitudes[i], TAPS);
        for (int p = 0; p < 3; p++)
          if (mask[p]) begin
            expect_hit(s0, p);
            expect_sum(s0, p, 28 * 1000 * longint'(amplitudes[i]));
            expect_sum(s0 - 27, p, 1000 * longint'(amplitudes[i]));
          end
        wait_sys(pick(200, 320));
      end
    settle_hits();
    check("coverage", hits_seen[0] >= 3 && hits_seen[1] >= 3 && hits_seen[2] >= 3,
          $sformatf("hits %0d/%0d/%0d", hits_seen[0], hits_seen[1], hits_seen[2]));
  endtask

  // worked example: another shape with the same peak stays under a threshold between the two correlations
  task automatic other_shape();
    coefficient_set_t ramp;
    int ramp_pulse [$];
    longint s0;
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 62500);
    wait_sys(60);
    hits_exact = 1'b1;

    s0 = flat_pulse(3'b111, 1000, TAPS);
    for (int p = 0; p < 3; p++) begin
      expect_hit(s0, p);
      expect_sum(s0, p, 28000000);
    end
    wait_sys(250);
    s0 = flat_pulse(3'b111, 1000, 4);
    for (int p = 0; p < 3; p++) begin
      expect_sum(s0, p, 4000000);
      expect_sum(s0 - 24, p, 4000000);
    end
    wait_sys(250);

    // below 15,625 the plateau's first sample is a hit
    configure(REST, 15000);
    wait_sys(60);
    s0 = flat_pulse(3'b111, 1000, 4);
    for (int p = 0; p < 3; p++) expect_hit(s0 - 24, p);
    wait_sys(250);

    // ramped template against a ramped pulse, the hit stays on the first sample
    foreach (ramp[p, k]) ramp[p][k] = k == 0 ? 250 : k == 1 ? 500 : 1000;
    write_set(ramp);
    load_and_wait();
    configure(REST, 2188);
    wait_sys(60);
    ramp_pulse = '{350, 700};
    repeat (26) ramp_pulse.push_back(1400);
    s0 = add_pulse(3'b111, ramp_pulse);
    for (int p = 0; p < 3; p++) begin
      expect_hit(s0, p);
      expect_sum(s0, p, 36837500);
      expect_sum(s0 - 1, p, 35875000);
      expect_sum(s0 + 1, p, 35875000);
    end
    settle_hits();
    check("coverage", hits_seen[0] == 3 && hits_seen[1] == 3 && hits_seen[2] == 3,
          $sformatf("hits %0d/%0d/%0d", hits_seen[0], hits_seen[1], hits_seen[2]));
  endtask

  // every hit, for the scenarios that look at them afterwards
  typedef struct {
    longint cycle;
    int pmt;
  } logged_hit_t;

  logged_hit_t hit_log [$];

  always @(posedge clk_sys)
    for (int p = 0; p < 3; p++)
      if (shape_hit[p] === 1'b1) begin
        logged_hit_t hit;
        hit = '{cycle: sys_cycle, pmt: p};
        hit_log.push_back(hit);
      end

  // coefficients rewritten and loaded while pulses run, set A hitting at s0 and set B at s0 - 14
  typedef struct {
    longint s0;
    int mask;
  } pulse_t;

  task automatic reload_mid_traffic();
    pulse_t pulses [$];
    longint load_cycles [$];
    int load_sets [$];
    int clean, straddling, loads_before;
    bit writer_done;
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 2188);
    wait_sys(100);
    load_cycles.push_back(0);
    load_sets.push_back(0);
    writer_done = 1'b0;
    stall_per_thousand = 150;
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          wait_bus(pick(20, 200));
          loads_before = load_dones;
          write_set(i % 2 == 0 ? half_set(pick(500, 2000)) : uniform_set(pick(500, 2000)));
          shape_load();
          wait_operations();
          wait_bus(2);
          while (flight_history[0]) @(posedge clk_bus);
          wait_sys(6);
          check("one load a stream", load_dones == loads_before + 1, $sformatf("load %0d", i));
          load_cycles.push_back(last_load_done);
          load_sets.push_back(i % 2 == 0 ? 1 : 0);
        end
        writer_done = 1'b1;
      end
      begin
        while (!writer_done) begin
          pulse_t pulse;
          pulse.mask = pick(1, 7);
          pulse.s0 = flat_pulse(pulse.mask, pick(100, 10000), TAPS);
          next_pulse_sample = pulse.s0 + pick(60, 90);
          pulses.push_back(pulse);
          while (sample_now() + 40 < next_pulse_sample) @(posedge clk_sys);
        end
      end
    join
    stall_per_thousand = 0;
    while (sys_cycle < hit_cycle(pulses[pulses.size() - 1].s0) + 20) @(posedge clk_sys);

    // a set applies from reference l - 49, a pulse is clean when every reference near it used one set
    clean = 0;
    straddling = 0;
    foreach (pulses[i]) begin
      int set_low, set_high;
      set_low = -1;
      set_high = -1;
      foreach (load_cycles[j]) begin
        if (pulses[i].s0 - 17 >= load_cycles[j] - 49) set_low = load_sets[j];
        if (pulses[i].s0 + 2 >= load_cycles[j] - 49) set_high = load_sets[j];
      end
      if (set_low == set_high && set_low >= 0) begin
        clean++;
        for (int p = 0; p < 3; p++)
          if (pulses[i].mask[p]) begin
            bit found;
            found = 1'b0;
            foreach (hit_log[h])
              if (hit_log[h].pmt == p && hit_log[h].cycle == hit_cycle(set_low == 0 ? pulses[i].s0 : pulses[i].s0 - 14))
                found = 1'b1;
            check("one set per output", found,
                  $sformatf("pulse at sample %0d PMT%0d under set %0d: no hit where that set puts it",
                            pulses[i].s0, p + 1, set_low));
          end
      end else begin
        straddling++;
      end
    end

    // every hit sits where one of the two sets puts a pulse's hit, never in between
    foreach (hit_log[h]) begin
      bit explained;
      explained = 1'b0;
      foreach (pulses[i])
        if (pulses[i].mask[hit_log[h].pmt] &&
            (hit_log[h].cycle == hit_cycle(pulses[i].s0) || hit_log[h].cycle == hit_cycle(pulses[i].s0 - 14)))
          explained = 1'b1;
      check("one set per output", explained,
            $sformatf("hit at cycle %0d PMT%0d matches no pulse under either set", hit_log[h].cycle,
                      hit_log[h].pmt + 1));
    end
    check("coverage", clean > 40 && straddling > 0 && load_cycles.size() == 15,
          $sformatf("%0d clean pulses, %0d across a load, %0d loads", clean, straddling, load_cycles.size()));
  endtask

  // worked example: a coefficient write right after SHAPE_LOAD waits and lands in the store
  coefficient_set_t missing_tap;
  longint write_taken;

  task automatic write_after_load_setup();
    startup();
    missing_tap = uniform_set(1000);
    missing_tap[1][5] = 0;
    write_set(missing_tap);
    load_and_wait();
    configure(REST, 11500);
    wait_sys(60);
    hits_exact = 1'b1;
  endtask

  task automatic load_then_write(bit burst);
    longint load_at;
    int loads_before;
    loads_before = load_dones;
    shape_load();
    bus_write(coefficient_address(1, 5, 1'b0), 'h1234, burst ? STIMULUS_SLIP : 1, burst);
    wait_operations();
    write_taken = last_taken_cycle;
    load_at = last_load_cycle;
    if (!burst) begin
      check("write waits for the stream", write_taken > last_flight_end && last_flight_end > load_at,
            $sformatf("SHAPE_LOAD at %0d, flight ended %0d, write taken %0d", load_at, last_flight_end, write_taken));
      check("write taken by s + 40", write_taken - load_at <= 40,
            $sformatf("SHAPE_LOAD at %0d, write taken %0d", load_at, write_taken));
    end else begin
      check("burst write taken at s + 1", write_taken == load_at + 1,
            $sformatf("SHAPE_LOAD at %0d, write taken %0d", load_at, write_taken));
    end
    wait_bus(2);
    while (flight_history[0]) @(posedge clk_bus);
    wait_sys(8);
    check("one load a stream", load_dones == loads_before + 1, $sformatf("%0d loads", load_dones - loads_before));
  endtask

  task automatic write_after_load();
    longint s0;
    write_after_load_setup();
    load_then_write(1'b0);
    check("set loaded without the waiting word", recent_entries.size() == TAPS && recent_entries[5][1] == 18'd0,
          $sformatf("entry 5 of PMT2 %0d", recent_entries.size() == TAPS ? int'(recent_entries[5][1]) : -1));
    s0 = flat_pulse(3'b010, 100, TAPS);
    expect_sum(s0, 1, 2700000);
    wait_sys(200);
    bus_read(coefficient_address(1, 5, 1'b0), 'h1234);
    wait_operations();
    load_and_wait();
    s0 = flat_pulse(3'b010, 100, TAPS);
    expect_hit(s0, 1);
    expect_sum(s0, 1, 3166000);
    settle_hits();
    check("coverage", hits_seen[1] == 1 && hits_seen[0] == 0 && hits_seen[2] == 0,
          $sformatf("hits %0d/%0d/%0d", hits_seen[0], hits_seen[1], hits_seen[2]));
  endtask

  // a word taken in the cycle after SHAPE_LOAD, before the stream reads, is part of the set
  task automatic write_in_load_burst();
    longint s0;
    write_after_load_setup();
    load_then_write(1'b1);
    check("burst word in the set being loaded", recent_entries.size() == TAPS && recent_entries[5][1] == 18'h1234,
          $sformatf("entry 5 of PMT2 %0d", recent_entries.size() == TAPS ? int'(recent_entries[5][1]) : -1));
    s0 = flat_pulse(3'b010, 100, TAPS);
    expect_hit(s0, 1);
    expect_sum(s0, 1, 3166000);
    settle_hits();
    check("coverage", hits_seen[1] == 1, $sformatf("hits %0d/%0d/%0d", hits_seen[0], hits_seen[1], hits_seen[2]));
  endtask

  // worked example: a bus reset, then a coefficient read in the first cycle after it
  task automatic bus_reset_read();
    longint s0;
    int replays, entries;
    write_after_load_setup();
    load_then_write(1'b0);
    load_and_wait();

    // a high half in the RAM that the reset leaves behind its cleared flag
    write_coefficient(0, 3, 'h3_0000 | 1000);
    wait_operations();
    replays = replays_started;
    entries = entries_seen;
    bus_reset_request = 3;
    bus_read(coefficient_address(1, 5, 1'b0), 0, STIMULUS_SLIP);
    bus_read(coefficient_address(1, 5, 1'b1), 0);
    wait_operations();
    check("read in the first cycle after reset", first_cycle_reads == 1,
          $sformatf("%0d reads in the first cycle after the reset", first_cycle_reads));
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < TAPS; k++) begin
        bus_read(coefficient_address(p, k, 1'b0), 0);
        bus_read(coefficient_address(p, k, 1'b1), 0);
      end
    wait_operations();

    // clk_sys keeps its set and no replay starts
    s0 = flat_pulse(3'b010, 100, TAPS);
    expect_hit(s0, 1);
    expect_sum(s0, 1, 3166000);
    settle_hits();
    wait_bus(40);
    check("no replay after bus reset", replays_started == replays && entries_seen == entries,
          $sformatf("%0d replays, %0d entries after the bus reset", replays_started - replays, entries_seen - entries));

    // the low half alone streams with a zero high half
    bus_write(coefficient_address(0, 3, 1'b0), 7);
    wait_operations();
    load_and_wait();
    check("invalid word streams as 0", recent_entries.size() == TAPS && recent_entries[3][0] == 18'd7 &&
          recent_entries[5][1] == 18'd0,
          $sformatf("entry 3 of PMT1 %0d", recent_entries.size() == TAPS ? int'(recent_entries[3][0]) : -1));
    s0 = flat_pulse(3'b010, 100, TAPS);
    settle_hits();
    wait_sys(100);
    check("coverage", hits_seen[1] == 1, $sformatf("hits %0d/%0d/%0d", hits_seen[0], hits_seen[1], hits_seen[2]));
  endtask

  // worked example: clk_sys reset alone in mid-traffic, the replay of the stream and its load
  task automatic pending_until_replay(int replays_before);
    while (rst_sys !== 1'b1) @(posedge clk_bus);
    wait_bus(4);
    forever begin
      #0.1;
      if (replays_started > replays_before && !flight_history[0] && rst_sys !== 1'b1) break;
      check("LOAD_PENDING until the replay", load_pending === 1'b1 || rst_bus === 1'b1,
            $sformatf("bus cycle %0d: load_pending %b", bus_cycle, load_pending));
      @(posedge clk_bus);
    end
  endtask

  task automatic pulses_with_hits(int count, int pmt3_first_tap = 1000);
    for (int i = 0; i < count; i++) begin
      longint s0;
      s0 = flat_pulse(3'b111, 1000, TAPS);
      for (int p = 0; p < 3; p++) begin
        expect_hit(s0, p);
        expect_sum(s0, p, p == 2 ? 1000 * (longint'(pmt3_first_tap) + 27000) : 28000000);
      end
      wait_sys(300);
    end
  endtask

  task automatic pulses_without_hits(int count);
    repeat (count) begin
      void'(flat_pulse(3'b111, 1000, TAPS));
      wait_sys(300);
    end
  endtask

  task automatic sys_reset_replay();
    longint s0;
    int loads_before, replays_before;
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 2188);
    wait_sys(60);
    hits_exact = 1'b1;
    pulses_with_hits(3);

    // reset while a pulse is inside the filter window, a word written meanwhile, the copy in the first cycle after
    s0 = flat_pulse(3'b111, 1000, TAPS);
    while (sample_now() < s0 + 20) @(posedge clk_sys);
    loads_before = load_dones;
    replays_before = replays_started;
    config_baseline = '{REST, REST, REST};
    config_threshold = '{2188, 2188, 2188};
    config_at_release = 1'b1;
    sys_reset_request = 20;
    write_coefficient(2, 0, 1001);
    pending_until_replay(replays_before);
    wait_sys(8);
    check("replay after clk_sys reset", replays_started == replays_before + 1 && load_dones == loads_before + 1,
          $sformatf("%0d replays, %0d loads", replays_started - replays_before, load_dones - loads_before));
    check("replay carries words written in reset", recent_entries.size() == TAPS && recent_entries[0][2] == 18'd1001,
          $sformatf("entry 0 of PMT3 %0d", recent_entries.size() == TAPS ? int'(recent_entries[0][2]) : -1));
    wait_sys(60);
    pulses_with_hits(3, 1001);

    // the other order, the replayed load first and the copy after it
    loads_before = load_dones;
    replays_before = replays_started;
    sys_reset_request = 12;
    pending_until_replay(replays_before);
    wait_sys(8);
    check("replay after clk_sys reset", replays_started == replays_before + 1 && load_dones == loads_before + 1,
          $sformatf("%0d replays, %0d loads", replays_started - replays_before, load_dones - loads_before));
    pulses_without_hits(2);
    configure(REST, 2188);
    wait_sys(60);
    pulses_with_hits(2, 1001);

    // clk_sys reset while a stream is in flight drops it, the replay loads the store
    for (int offset = 1; offset < 24; offset += 5) begin
      int streams_before;
      streams_before = streams_started;
      loads_before = load_dones;
      replays_before = replays_started;
      write_coefficient(2, 0, 1000 + offset);
      shape_load();
      while (streams_started == streams_before) @(posedge clk_bus);
      wait_bus(offset);
      sys_reset_request = pick(3, 30);
      pending_until_replay(replays_before);
      wait_sys(8);
      check("stream dropped by clk_sys reset", load_dones == loads_before + 1 &&
            replays_started == replays_before + 1,
            $sformatf("offset %0d: %0d loads, %0d replays", offset, load_dones - loads_before,
                      replays_started - replays_before));
      configure(REST, 2188);
      wait_sys(60);
      pulses_with_hits(1, 1000 + offset);
    end

    // SHAPE_LOAD while clk_sys is in reset is taken, its stream dropped, the replay loads
    loads_before = load_dones;
    replays_before = replays_started;
    write_coefficient(2, 0, 1002);
    wait_operations();
    sys_reset_request = 120;
    while (rst_sys !== 1'b1) @(posedge clk_sys);
    while (ready_history[0]) @(posedge clk_bus);
    wait_bus(2);
    shape_load();
    wait_operations();
    check("SHAPE_LOAD taken in clk_sys reset", rst_sys === 1'b1, "the word waited for the end of the reset");
    wait_bus(4);
    check("stream dropped in its first entry cycle", last_flight_end == last_load_cycle + 2,
          $sformatf("SHAPE_LOAD at %0d, stream ended at %0d", last_load_cycle, last_flight_end));
    pending_until_replay(replays_before);
    wait_sys(8);
    check("stream dropped by clk_sys reset", load_dones == loads_before + 1,
          $sformatf("SHAPE_LOAD in reset: %0d loads, %0d replays", load_dones - loads_before,
                    replays_started - replays_before));
    configure(REST, 2188);
    wait_sys(60);
    pulses_with_hits(1, 1002);
    settle_hits();
  endtask

  // clk_sys reset from the cycle after the last entry to the cycle after its load
  task automatic sys_reset_at_load();
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 2188);
    wait_sys(60);
    hits_exact = 1'b1;
    for (int offset = 1; offset <= 5; offset++) begin
      int loads_before, replays_before;
      loads_before = load_dones;
      replays_before = replays_started;
      write_coefficient(2, 0, 1010 + offset);
      reset_after_last = offset;
      shape_load();
      pending_until_replay(replays_before);
      wait_sys(8);
      check("load in a reset cycle ignored", load_dones == loads_before + (offset == 5 ? 2 : 1),
            $sformatf("reset %0d cycles after the last entry: %0d loads, %0d replays", offset,
                      load_dones - loads_before, replays_started - replays_before));
      configure(REST, 2188);
      wait_sys(60);
      pulses_with_hits(1, 1010 + offset);
    end
    settle_hits();
  endtask

  // clk_bus reset alone with a stream in flight
  task automatic bus_reset_in_flight();
    int offsets [$] = '{1, 4, 10, 20, 26, 28, 29, 30, 31, 32, 33, 34, 35, 36};
    int working, loaded_cut, dropped_cut;
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 2188);
    wait_sys(60);
    hits_exact = 1'b1;
    working = 0;
    loaded_cut = 0;
    dropped_cut = 0;
    foreach (offsets[i]) begin
      int streams_before, loads_before, replays_before, next;
      longint s0;
      next = 1 - working;
      write_set(next == 1 ? half_set(1000) : uniform_set(1000));
      wait_operations();
      streams_before = streams_started;
      loads_before = load_dones;
      replays_before = replays_started;
      shape_load();
      while (streams_started == streams_before) @(posedge clk_bus);
      while (bus_cycle < stream_start + offsets[i]) @(posedge clk_bus);
      bus_reset_request = pick(1, 4);
      wait_bus(8);
      wait_sys(120);
      check("no replay after bus reset", replays_started == replays_before,
            $sformatf("offset %0d: %0d replays", offsets[i], replays_started - replays_before));
      check("cut stream loads at most once", load_dones <= loads_before + 1,
            $sformatf("offset %0d: %0d loads", offsets[i], load_dones - loads_before));
      if (load_dones > loads_before) begin
        working = next;
        loaded_cut++;
      end else begin
        dropped_cut++;
      end
      s0 = flat_pulse(3'b111, 1000, TAPS);
      for (int p = 0; p < 3; p++) expect_hit(working == 1 ? s0 - 14 : s0, p);
      wait_sys(300);
    end

    // a SHAPE_LOAD after the reset loads 0 for every word not written since
    bus_reset_request = 2;
    wait_bus(4);
    for (int p = 0; p < 3; p++) write_coefficient(p, 27, 1000);
    load_and_wait();
    for (int p = 0; p < 3; p++) begin
      longint s0;
      s0 = flat_pulse(3'b001 << p, 1000, TAPS);
      expect_hit(s0 - 27, p);
      wait_sys(200);
    end
    settle_hits();
    check("coverage", loaded_cut > 0 && dropped_cut > 0,
          $sformatf("%0d cut streams loaded, %0d dropped", loaded_cut, dropped_cut));
  endtask

  // loads back to back, each one waits for the stream before it
  task automatic back_to_back_loads();
    startup();
    configure(REST, 2188);
    stall_per_thousand = 100;
    for (int round = 0; round < 6; round++) begin
      int loads_before, streams_before;
      bit half;
      longint s0;
      half = round % 2 == 0;
      loads_before = load_dones;
      streams_before = streams_started;
      write_set(uniform_set(pick(-2000, 2000)));
      shape_load();
      write_set(half ? half_set(1000) : uniform_set(1000));
      shape_load(1);
      shape_load(1);
      wait_operations();
      wait_bus(2);
      while (flight_history[0]) @(posedge clk_bus);
      wait_sys(8);
      check("one stream and one load a SHAPE_LOAD", load_dones == loads_before + 3 &&
            streams_started == streams_before + 3,
            $sformatf("round %0d: %0d streams, %0d loads", round, streams_started - streams_before,
                      load_dones - loads_before));
      hits_exact = 1'b1;
      wait_sys(60);
      s0 = flat_pulse(3'b111, 1000, TAPS);
      for (int p = 0; p < 3; p++) expect_hit(half ? s0 - 14 : s0, p);
      settle_hits();
      wait_sys(150);
      hits_exact = 1'b0;
    end
    stall_per_thousand = 0;
  endtask

  // a copy in cycle c_a: the threshold from output n_a = c_a - L_CAP, the baseline from sample n_a
  task automatic copy_at(longint reference, int baseline_value, longint threshold_value);
    for (int p = 0; p < 3; p++) begin
      config_baseline[p] = baseline_value;
      config_threshold[p] = threshold_value;
    end
    config_cycle = reference + L_CAP;
    config_request = 1'b1;
    while (config_request) @(posedge clk_sys);
  endtask

  task automatic config_restart();
    longint s0;
    startup();
    write_set(uniform_set(1000));
    load_and_wait();
    configure(REST, 100000);
    wait_sys(60);
    hits_exact = 1'b1;

    // y(s0) = 28,000,000 against 256 T = 25,600,000 before and 28,160,000 after the copy
    for (int late = 0; late < 2; late++) begin
      s0 = flat_pulse(3'b111, 1000, TAPS);
      if (late) for (int p = 0; p < 3; p++) expect_hit(s0, p);
      copy_at(s0 + late, REST, 110000);
      wait_sys(200);
      configure(REST, 100000);
      wait_sys(200);
    end

    // a baseline 100 higher from sample s0 + 27 lowers y(s0) to 27,900,000, under 256 T = 27,950,000
    configure(REST, 109180);
    wait_sys(200);
    for (int late = 0; late < 2; late++) begin
      s0 = flat_pulse(3'b111, 1000, TAPS);
      for (int p = 0; p < 3; p++) begin
        if (late) expect_hit(s0, p);
        expect_sum(s0, p, late ? 28000000 : 27900000);
      end
      copy_at(s0 + 27 + late, REST + 100, 109180);
      wait_sys(200);
      configure(REST, 109180);
      wait_sys(200);
    end
    settle_hits();
    check("coverage", hits_seen[0] == 2 && hits_seen[1] == 2 && hits_seen[2] == 2,
          $sformatf("hits %0d/%0d/%0d", hits_seen[0], hits_seen[1], hits_seen[2]));
  endtask

  // random coefficients, samples, loads, stalls and resets
  function automatic int any_coefficient();
    case (pick(0, 9))
      0: return -131072;
      1: return 131071;
      2: return pick(-4, 4);
      3, 4: return pick(-131072, 131071);
      default: return pick(-3000, 3000);
    endcase
  endfunction

  task automatic random_traffic(longint cycles);
    longint end_cycle;
    bit done;
    startup();
    configure(pick(0, 200), pick(0, 200000));
    stall_per_thousand = 200;
    noise_level = 20;
    end_cycle = sys_cycle + cycles;
    done = 1'b0;
    fork
      begin
        while (sys_cycle < end_cycle) begin
          int choice, value, pmt, tap;
          choice = pick(0, 999);
          pmt = pick(0, 2);
          tap = pick(0, TAPS - 1);
          value = any_coefficient();
          if (choice < 600)
            bus_write(coefficient_address(pmt, tap, chance(300)), chance(100) ? pick(0, 65535) : value & 'hFFFF,
                      pick(0, 4), chance(100));
          else if (choice < 700)
            write_coefficient(pmt, tap, value, pick(0, 3));
          else if (choice < 760)
            shape_load(pick(0, 3));
          else if (choice < 960)
            bus_read(coefficient_address(pmt, tap, chance(500)), -1, pick(0, 3));
          else if (choice < 990)
            bus_write(pick(0, 65535), pick(0, 65535), pick(0, 3));
          else if (choice < 997)
            wait_bus(pick(10, 200));
          else
            bus_reset_request = pick(1, 5);
          while (operations.size() > 4) @(posedge clk_bus);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          int amplitudes [$];
          int choice;
          choice = pick(0, 999);
          if (choice < 700) begin
            int amplitude;
            amplitude = pick(50, 30000);
            repeat (pick(1, 40)) amplitudes.push_back(chance(900) ? amplitude : pick(0, 30000));
            next_pulse_sample = add_pulse(3'(pick(1, 7)), amplitudes) + pick(0, 80);
          end else if (choice < 990) begin
            configure(pick(0, 400), chance(900) ? pick(0, 400000) : pick(-2147483647, 2147483647));
          end else begin
            sys_reset_request = pick(1, 40);
          end
          wait_sys(pick(5, 120));
        end
      end
    join
    stall_per_thousand = 0;
    wait_operations();
    wait_sys(200);
    check("coverage", hits_seen[0] + hits_seen[1] + hits_seen[2] > 20 && load_dones > 5 && replays_started > 1,
          $sformatf("hits %0d/%0d/%0d, %0d loads, %0d streams, %0d replays, %0d bus and %0d clk_sys cycles",
                    hits_seen[0], hits_seen[1], hits_seen[2], load_dones, streams_started, replays_started, bus_cycle,
                    sys_cycle));
  endtask

  task automatic run_test(string name);
    longint cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 60000;
    case (name)
      "amplitude_range": amplitude_range();
      "other_shape": other_shape();
      "reload_mid_traffic": reload_mid_traffic();
      "write_after_load": write_after_load();
      "write_in_load_burst": write_in_load_burst();
      "bus_reset_read": bus_reset_read();
      "sys_reset_replay": sys_reset_replay();
      "sys_reset_at_load": sys_reset_at_load();
      "bus_reset_in_flight": bus_reset_in_flight();
      "back_to_back_loads": back_to_back_loads();
      "config_restart": config_restart();
      "random": random_traffic(cycles);
      default: check("known test", 1'b0, name);
    endcase
  endtask

  task automatic finish_test();
    int bad;
    bad = 0;
    foreach (check_count[name])
      if (check_wrong[name] == 0) begin
        $display("PASS %s / %s (%0d checked)", test_name, name, check_count[name]);
      end else begin
        bad++;
        $display("FAIL %s / %s (%0d of %0d wrong, first at %s)", test_name, name, check_wrong[name],
                 check_count[name], check_first[name]);
      end
    $display("tb_shape_unit finished %s: %0d checks, %0d failed, %0d bus and %0d clk_sys cycles", test_name,
             check_count.size(), bad, bus_cycle, sys_cycle);
    $finish;
  endtask
