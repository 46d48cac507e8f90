  // bring-up and shared steps

  int trace_len = 128;
  int pretrig_len = 32;
  longint first_pps = -1;
  int pps_period = 12000;
  int pps_window = 100;
  bit bring_up_keep_skew = 0;
  int round_trip_register = 76;
  longint events_by_start [$];
  logic [15:0] event_headers [$][$];

  // ROUND_TRIP_CHIP, signed eighths per chip, at its reset value after
  // every bus reset; the address is the register map's
  localparam logic [15:0] ROUND_TRIP_CHIP_ADDRESS = 16'h003E;
  localparam logic [15:0] ROUND_TRIP_CHIP_RESET = 16'h001E;
  localparam int ROUND_TRIP_CORRECTION_RESET [3] = '{-2, 0, 0};
  int round_trip_correction [3] = ROUND_TRIP_CORRECTION_RESET;

  // chip k trains with RT_k, held at 0 and 255
  function automatic int chip_round_trip_register(int k);
    int total = round_trip_register + round_trip_correction[k];
    return total < 0 ? 0 : total > 255 ? 255 : total;
  endfunction

  task automatic write_round_trip_chip(int a, int b, int c);
    round_trip_correction = '{a, b, c};
    bfm.write(ROUND_TRIP_CHIP_ADDRESS, {1'b0, 5'(c), 5'(b), 5'(a)});
  endtask

  // training takes the lanes one cycle early when the capture clock lags
  // them by 4.0 to 8.0 ns and on their own cycle up to 2.5 ns (capture
  // section); other lags have no rule, so the run stops on them
  function automatic bit dco_route_ruled(real route);
    return (route >= 0.0 && route <= 2.5) || (route >= 4.0 && route <= 8.0);
  endfunction

  // lag of chip k's capture clock in the capture's terms, in cycles
  function automatic real chip_lag(int k);
    real route = k == 0 ? dco_route : 0.0;
    if (!dco_route_ruled(route)) error($sformatf("chip %0d capture clock %.2f ns late, outside the rule", k, route));
    return (route >= 4.0 ? route - SYS_PERIOD : route) / SYS_PERIOD;
  endfunction

  // round trip of chip k in the capture's terms, R + L - T for a long lag;
  // the chip model holds the board part up to the ball
  task automatic chip_round_trip(int k, real cycles);
    case (k)
      0: chip_a.round_trip = (cycles - chip_lag(0)) * SYS_PERIOD;
      1: chip_b.round_trip = (cycles - chip_lag(1)) * SYS_PERIOD;
      default: chip_c.round_trip = (cycles - chip_lag(2)) * SYS_PERIOD;
    endcase
  endtask

  task automatic chip_drift(int k, real ns_per_us);
    case (k)
      0: chip_a.drift_per_us = ns_per_us;
      1: chip_b.drift_per_us = ns_per_us;
      default: chip_c.drift_per_us = ns_per_us;
    endcase
  endtask

  function automatic real chip_cycles(int k);
    case (k)
      0: return chip_a.round_trip / SYS_PERIOD + chip_lag(0);
      1: return chip_b.round_trip / SYS_PERIOD + chip_lag(1);
      default: return chip_c.round_trip / SYS_PERIOD + chip_lag(2);
    endcase
  endfunction

  task automatic chip_clock(int k, bit run);
    case (k)
      0: if (run) chip_a.restart_clock(); else chip_a.stop_clock();
      1: if (run) chip_b.restart_clock(); else chip_b.stop_clock();
      default: if (run) chip_c.restart_clock(); else chip_c.stop_clock();
    endcase
  endtask

  // skews drawn in +-limit, or inside [low, high] for one chip
  task automatic skew_lanes(int k, real low, real high);
    for (int j = 0; j < 12; j++) begin
      real value = low + (high - low) * $urandom_range(1000) / 1000.0;
      case (k)
        0: chip_a.set_skew(j, value);
        1: chip_b.set_skew(j, value);
        default: chip_c.set_skew(j, value);
      endcase
    end
  endtask

  // one call site for the whole table keeps the generated code small
  task automatic default_config();
    string names [$];
    longint values [$];
    names = '{"STABLE_TIME", "ROUND_TRIP", "PPS_PERIOD", "PPS_WINDOW", "AUX_PPS_PERIOD", "AUX_PPS_WINDOW", "TRACE_LEN",
              "PRETRIG_LEN", "T1_THRESHOLD", "T1_STRETCH", "T1_COINC", "TOT_THRESHOLD", "TOT_WINDOW",
              "TOT_OCCUPANCY", "TOT_COINC", "MULT_THRESHOLD", "MULT_COINC", "AUX_THRESHOLD", "AUX_ENABLE",
              "TRIG_MASK", "CONTROL"};
    values = '{1500, round_trip_register, pps_period, pps_window, pps_period * 5 / 6, 100, trace_len,
               pretrig_len, 800, 4, 2, 300, 40,
               24, 2, 1500, 2, 1200, 0,
               (1 << TYPE_T1) | (1 << TYPE_SOFT), 7};
    for (int p = 0; p < 3; p++) begin
      names.push_back($sformatf("PEDESTAL%0d", 2 * p));
      values.push_back(4 * pmt[p].base_high);
      names.push_back($sformatf("PEDESTAL%0d", 2 * p + 1));
      values.push_back(4 * pmt[p].base_low);
    end
    foreach (names[i]) configure(names[i], values[i]);
  endtask

  task automatic bring_up_body(int length = 128, int pretrig = 32);
    bit ok;
    logic [15:0] value;
    logic [15:0] correction;
    trace_len = length;
    pretrig_len = pretrig;
    rm_reset();
    model_on = 1;
    if (!bring_up_keep_skew)
      for (int k = 0; k < 3; k++) skew_lanes(k, -1.0, 1.0);

    // first access in the first bus cycle after the bus reset ends
    bfm.reset(20);
    wait_release(0, 400);
    round_trip_correction = ROUND_TRIP_CORRECTION_RESET;
    bfm.read(REG_ID, value);
    if (value != 16'hFEB0) error($sformatf("ID reads 0x%04h in the first cycle after the bus reset", value));

    default_config();
    if ($value$plusargs("round_trip_chip=%h", correction))
      write_round_trip_chip(int'($signed(correction[4:0])), int'($signed(correction[9:5])),
                            int'($signed(correction[14:10])));
    apply();
    bfm.write(REG_IRQ_ENABLE, 16'h007F);

    poll_body(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips trained", ok);
    poll_body(REG_STATUS, 16'h0004, 16'h0004, 3000, "sdram ready", ok);
    link_reset_seen();
    arm_second(1000);

    // the first edge follows the arm, so bring-up does not wait for a period
    pps.period = pps_period;
    pps.start(arm_cycle + 200);
    poll_body(SYS_BASE + 16'h0009, 16'h0001, 16'h0001, 400, "pps locked", ok);

    // the edge that loads SECOND_SET is the origin of the nominal stamps
    while (first_pps < 0) begin
      foreach (pps.sampled_edges[i])
        if (first_pps < 0 && pps.sampled_edges[i] > arm_cycle) first_pps = pps.sampled_edges[i];
      if (first_pps < 0) wait_cycles(100);
    end
    note($sformatf("bring-up done in cycle %0d", sys_cycle));
  endtask

  // a step pulse crosses every threshold on its first sample, so its
  // reference sample is known without the model
  task automatic pulse(int p, longint start, int amplitude, int width = 6);
    pmt[p].add_pulse(start, amplitude, width);
  endtask

  task automatic coincidence(longint start, int amplitude, logic [2:0] pmts, int width = 6);
    for (int p = 0; p < 3; p++) if (pmts[p]) pulse(p, start, amplitude, width);
  endtask

  // pulses far enough ahead of the current sample
  function automatic longint ahead(longint cycles);
    return sys_cycle + cycles;
  endfunction

  task automatic readout_all_body(longint expected);
    bit ok;
    wait_model();
    wait_events(expected, 2000, ok);
    read_events(0, expected - 1);
  endtask

  task automatic check_model_events(longint expected);
    wait_model();
    if (rm_event_count() != expected)
      error($sformatf("model has %0d events, test planned %0d", rm_event_count(), expected));
  endtask

  // tests

  task automatic test_smoke();
    logic [15:0] value;
    longint starts [3];
    for (int p = 0; p < 3; p++) pmt[p].noise = 2;
    bring_up(128, 32);

    read_register(REG_VERSION, value);
    if (value != 16'h0101) error($sformatf("VERSION reads 0x%04h", value));
    bfm.write(REG_SCRATCH, 16'h5AC3);
    read_register(REG_SCRATCH, value);
    if (value != 16'h5AC3) error($sformatf("SCRATCH reads 0x%04h", value));

    starts[0] = ahead(600);
    starts[1] = starts[0] + 3000;
    starts[2] = starts[1] + 3000;
    coincidence(starts[0], 2000, 3'b011);
    coincidence(starts[1], 30000, 3'b110);
    coincidence(starts[2], 3500, 3'b101, 40);
    wait_until(starts[2] + 600);
    foreach (starts[i]) expect_rise(starts[i], $sformatf("smoke pulse %0d", i));
    check_model_events(3);
    readout_all(3);
    check_counters();
  endtask

  task automatic test_r1_overlap();
    longint start;
    bit ok;
    bring_up(256, 64);

    // four overlapping events, then one that finds no slot
    start = ahead(800);
    coincidence(start, 2500, 3'b011);
    coincidence(start + 120, 2500, 3'b110);
    coincidence(start + 120 + 90, 2500, 3'b101);
    coincidence(start + 120 + 90 + 40, 2500, 3'b011);
    coincidence(start + 400, 2500, 3'b111);
    wait_until(start + 1000);
    expect_rise(start, "first");
    expect_rise(start + 120, "1 us later");
    expect_rise(start + 210, "inside post-trigger");
    wait_events(4, 1500, ok);

    // a later event carries the lost count
    start = ahead(600);
    coincidence(start, 2500, 3'b011);
    wait_until(start + 600);
    check_model_events(5);
    readout_all(5);
    check_counters();
  endtask

  // every training must see each chip's round trip in the capture's terms
  // within the specification's tolerance of its RT_k, 3/8 cycle less the
  // sampler uncertainty (taken as 0.05)
  localparam real ROUND_TRIP_TOLERANCE = 0.375 - 0.05;

  task automatic check_tolerance(string when);
    for (int k = 0; k < 3; k++)
      if (chip_cycles(k) - chip_round_trip_register(k) / 8.0 >= ROUND_TRIP_TOLERANCE ||
          chip_round_trip_register(k) / 8.0 - chip_cycles(k) >= ROUND_TRIP_TOLERANCE)
        error($sformatf("%s: chip %0d round trip %.3f cycles is outside the tolerance of RT %0d", when, k,
                        chip_cycles(k), chip_round_trip_register(k)));
  endtask

  task automatic note_chips(string when);
    logic [15:0] value;
    for (int k = 0; k < 3; k++) begin
      read_register(SYS_BASE + 16'h0010 + k, value);
      if (value == ACCESS_ERROR_WORD) begin
        note($sformatf("%s: CHIP_STATUS of chip %0d read 0x%04h, read again", when, k, value));
        read_register(SYS_BASE + 16'h0010 + k, value);
      end
      note($sformatf("%s: chip %0d round trip %.3f, RT %0d, CHIP_STATUS 0x%04h (phase %0d, read offset %0d, fill %0d)",
                     when, k, chip_cycles(k), chip_round_trip_register(k), value, value[6:5], value[10:8],
                     value[14:11]));
    end
  endtask

  task automatic test_r3_boundary();
    longint start, want, seen;
    bit ok;
    // chip A against its RT of 78 and chips B and C against 80, all
    // across the boundary at 10 cycles
    chip_round_trip(0, 10.03);
    chip_round_trip(1, 9.97);
    chip_round_trip(2, 10.00);
    round_trip_register = 80;
    check_tolerance("first training");
    bring_up(128, 32);
    note_chips("first training");
    configure("T1_COINC", 3);
    apply();
    wait_cycles(400);

    start = ahead(500);
    coincidence(start, 2200, 3'b111);
    wait_until(start + 400);
    expect_rise(start, "three chips across the boundary");

    // A drifts down and B up across their boundaries, both staying in the tolerance
    chip_drift(0, -0.0048 * SYS_PERIOD);
    chip_drift(1, 0.0048 * SYS_PERIOD);
    for (int i = 0; i < 2; i++) begin
      start = ahead(1200);
      coincidence(start, 2200, 3'b111);
      wait_until(start + 3000);
      expect_rise(start, $sformatf("drift %0d (A %.3f, B %.3f cycles)", i, chip_cycles(0), chip_cycles(1)));
    end
    chip_drift(0, 0.0);
    chip_drift(1, 0.0);
    if (chip_cycles(0) > 9.75 || chip_cycles(1) < 10.25)
      error($sformatf("round trips A %.3f and B %.3f did not cross the boundary far enough", chip_cycles(0),
                      chip_cycles(1)));

    // retrain all chips on the far side
    check_tolerance("retraining");
    command((1 << CMD_TRAIN_A) | (1 << CMD_TRAIN_B) | (1 << CMD_TRAIN_C));
    bfm.idle(100);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    note_chips("retraining");
    wait_cycles(2000);
    start = ahead(500);
    coincidence(start, 2200, 3'b111);
    wait_until(start + 400);
    expect_rise(start, "after retraining");
    check_model_events(4);
    readout_all(4);

    // a round trip outside the tolerance must move L_CAP; the model has no
    // capture, so its checks stop here
    model_on = 0;
    configure("T1_COINC", 1);
    apply();
    chip_round_trip(2, 9.4);
    wait_cycles(300);
    command(1 << CMD_TRAIN_C);
    bfm.idle(100);
    poll(REG_STATUS, 16'h0240, 16'h0040, 3000, "chip C retrained outside the tolerance", ok);
    note_chips("outside the tolerance");
    wait_cycles(600);
    start = ahead(300);
    pulse(2, start, 2200);
    wait_until(start + 400);
    want = start + L_CAP + L_TRIG;
    seen = -1;
    foreach (trig_rises[i])
      if (trig_rises[i] > want - 20 && trig_rises[i] < want + 20) seen = trig_rises[i];
    if (seen < 0)
      error("outside the tolerance: no trig_out rise from chip C");
    else if (seen == want)
      error("outside the tolerance: chip C kept L_CAP, so the tolerance check cannot fail");
    else
      note($sformatf("outside the tolerance: chip C at %.2f cycles against ROUND_TRIP %0d, trig_out rose in cycle %0d, n + L_CAP + L_TRIG + (%0d), as expected",
                     chip_cycles(2), round_trip_register, seen, seen - want));
  endtask

  // chip B loses its clock and relocks while A and C keep triggering
  task automatic test_r4_relock();
    longint start, stopped;
    logic [15:0] status;
    bit ok;
    bring_up(128, 32);
    configure("T1_COINC", 3);
    apply();
    wait_cycles(400);

    start = ahead(400);
    coincidence(start, 2200, 3'b111);
    wait_until(start + 400);

    chip_clock(1, 0);
    stopped = sys_cycle;
    wait_cycles(600);
    if (probe_cap_dead[1] !== 1'b1 || dead_change[1] > stopped + 512 || dead_change[1] < stopped)
      error($sformatf("chip B dead in cycle %0d, clock stopped in cycle %0d", dead_change[1], stopped));
    read_register(REG_STATUS, status);
    if (status[8] !== 1'b1) error($sformatf("STATUS 0x%04h does not show chip B dead", status));

    // three-fold coincidence with one dead photomultiplier
    start = ahead(300);
    coincidence(start, 2200, 3'b101);
    wait_until(start + 400);
    expect_rise(start, "3-fold with PMT2 dead");

    chip_clock(1, 1);
    start = ahead(300);
    coincidence(start, 2200, 3'b101);
    wait_until(start + 300);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chip B back", ok);
    wait_cycles(600);
    start = ahead(300);
    coincidence(start, 2200, 3'b111);
    wait_until(start + 400);
    expect_rise(start, "3-fold after relock");
    check_model_events(4);
    readout_all(4);
  endtask

  // drifting auxiliary clock: stamps and pin latency
  task automatic test_r5_aux_drift();
    longint references [$];
    int masks [$];
    longint start;
    real spread_low = 1.0e9, spread_high = -1.0e9;
    int aux_triggers = 0;
    aux.ppm = 70.0;
    aux.wander_ppm = 40.0;
    aux.wander_period_us = 150.0;
    bring_up(128, 32);
    configure("AUX_ENABLE", 1);
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
    apply();
    wait_cycles(2000);

    for (int i = 0; i < 8; i++) begin
      start = aux_pin + 300 + $urandom_range(200);
      aux.source0.add_pulse(start, 1500, 3);
      wait_cycles(2600 + $urandom_range(1500));
    end
    wait_model();

    model_triggers(0, references, masks);
    foreach (references[i]) begin
      if (!masks[i][TYPE_AUX]) continue;
      foreach (aux_exit_cycle[r]) begin
        if (aux_exit_cycle[r] == references[i]) begin
          real latency;
          foreach (trig_rises[t])
            if (trig_rises[t] == references[i] + L_TRIG) begin
              latency = trig_rise_times[t] - aux_exit_pin_time[r];
              if (latency < spread_low) spread_low = latency;
              if (latency > spread_high) spread_high = latency;
              aux_triggers++;
            end
          break;
        end
      end
    end
    note($sformatf("aux triggers %0d, pin latency from the aux sample %.2f to %.2f ns", aux_triggers,
                   spread_low, spread_high));
    if (aux_triggers < 8) error($sformatf("only %0d aux triggers", aux_triggers));
    if (spread_high - spread_low > SYS_PERIOD + 0.05)
      error($sformatf("aux pin latency spread %.2f ns is more than one clk_sys cycle", spread_high - spread_low));
    if (rm_aux_count_mismatches() != 0)
      error($sformatf("%0d aux counts differ from the model", rm_aux_count_mismatches()));
    readout_all(aux_triggers);
  endtask

  // pps faults against the model and against the nominal schedule
  task automatic pps_events(int seconds, ref longint starts [$]);
    for (int s = 0; s < seconds; s++) begin
      longint start = ahead(pps_period / 2 + $urandom_range(2000));
      coincidence(start, 2000, 3'b011);
      starts.push_back(start);
      wait_until(pps.next_edge + 200);
    end
  endtask

  task automatic check_pps_counters_body();
    logic [15:0] rejected, missing, reacquired;
    longint latch, model_rejected, model_missing, model_reacquired;
    wait_model();
    read_register(SYS_BASE + 16'h0006, rejected);
    read_register(SYS_BASE + 16'h0007, missing);
    read_register(SYS_BASE + 16'h0008, reacquired);
    rm_pps_status(sys_cycle - LAG, latch, model_rejected, model_missing, model_reacquired);
    if (rejected != 16'(model_rejected) || missing != 16'(model_missing) || reacquired != 16'(model_reacquired))
      error($sformatf("pps rejected %0d missing %0d reacquired %0d, model %0d %0d %0d", rejected, missing,
                      reacquired, model_rejected, model_missing, model_reacquired));
    else
      note($sformatf("pps rejected %0d missing %0d reacquired %0d", rejected, missing, reacquired));
  endtask

  // stamps from the nominal edges, independent of the model
  task automatic check_nominal_stamps(longint origin, int count);
    for (int k = 0; k < count; k++) begin
      longint offset, second, stamp;
      if (k >= events_by_start.size()) break;
      offset = events_by_start[k] + L_CAP - (origin + 2);
      second = 1000 + offset / pps_period;
      stamp = offset % pps_period;
      if (event_headers[k][5] != 16'(second) || event_headers[k][7] != 16'(stamp))
        error($sformatf("event %0d stamped second %0d count %0d, nominal second %0d count %0d", k,
                        event_headers[k][5], {event_headers[k][8][10:0], event_headers[k][7]}, second, stamp));
    end
  endtask

  task automatic readout_keep(longint expected);
    bit ok;
    wait_model();
    wait_events(expected, 2000, ok);
    event_headers.delete();
    for (longint k = 0; k < expected; k++) begin
      read_event(k, ok);
      event_headers.push_back(last_event);
    end
  endtask

  task automatic test_r6_pps();
    longint starts [$];
    pps_period = 6000;
    bring_up(64, 16);
    pps_events(1, starts);
    pps.glitch(0.4);
    pps_events(1, starts);
    pps.plan(PPS_EARLY, 3 * pps_window);
    pps_events(2, starts);
    pps.plan(PPS_LATE, 2 * pps_window);
    pps_events(2, starts);
    events_by_start = starts;
    readout_keep(starts.size());
    check_nominal_stamps(first_pps, starts.size());
    check_pps_counters();

    // receiver restart: a permanent phase jump is reacquired on the third edge
    pps.jump(3000);
    starts.delete();
    pps_events(5, starts);
    check_pps_counters();
    readout_all(6 + 5);
  endtask

  task automatic test_pps_missing();
    longint starts [$];
    pps_period = 6000;
    bring_up(64, 16);
    pps_events(1, starts);
    pps.plan(PPS_MISSING);
    pps_events(2, starts);
    pps.plan(PPS_MISSING);
    pps.plan(PPS_MISSING);
    pps_events(4, starts);
    events_by_start = starts;
    readout_keep(starts.size());
    check_nominal_stamps(first_pps, starts.size());
    check_pps_counters();
  endtask

  // PPS counters cycle by cycle: each rejected edge and missing pulse takes
  // effect in a cycle known from the edges sent, each event's c_ref is
  // placed against it, and words 22 and 23 and word 4 bits 8 and 9 follow
  // from those cycles and the clears alone (timestamp section)
  longint pps_effects [2][$];
  longint pps_clears [$];
  longint pps_references [$];
  longint counter_clears_seen [$];
  longint clear_latency = -1;

  always @(negedge probe_clk_sys)
    if (probe_counter_clear === 1'b1) counter_clears_seen.push_back(sys_cycle);

  // a clear in cycle k makes a counter show the effects from k + 1 on;
  // kind 0 rejected, 1 missing
  function automatic int pps_counter_at(int kind, longint cycle);
    longint cleared = -1;
    int total = 0;
    foreach (pps_clears[i]) if (pps_clears[i] < cycle && pps_clears[i] > cleared) cleared = pps_clears[i];
    for (int i = 0; i < pps_effects[kind].size(); i++)
      if (pps_effects[kind][i] > cleared && pps_effects[kind][i] <= cycle) total++;
    return total;
  endfunction

  function automatic bit pps_effect_between(int kind, longint after, longint upto);
    for (int i = 0; i < pps_effects[kind].size(); i++)
      if (pps_effects[kind][i] > after && pps_effects[kind][i] <= upto) return 1;
    return 0;
  endfunction

  // the clk_sys cycle at the start of a bus cycle
  task automatic bus_cycle_start(output longint start);
    bfm.sync();
    start = sys_cycle;
  endtask

  // CLEAR_COUNTERS written from the bus cycle that began in cycle start, so
  // that the timestamp unit takes it in cycle target; the first clear
  // measures the latency and takes no target
  task automatic clear_counters_at(longint start, longint target);
    int count = counter_clears_seen.size();
    longint seen;
    if (clear_latency >= 0) begin
      if (target < start + clear_latency || (target - start - clear_latency) % 3 != 0) begin
        error($sformatf("clear in cycle %0d cannot be written from the bus cycle of cycle %0d", target, start));
        return;
      end
      bfm.idle(int'((target - start - clear_latency) / 3));
    end
    command(1 << CMD_CLEAR_COUNTERS);
    for (int i = 0; i < 300 && counter_clears_seen.size() == count; i++) @(negedge probe_clk_sys);
    if (counter_clears_seen.size() == count) begin
      error("CLEAR_COUNTERS did not reach the timestamp unit");
      return;
    end
    seen = counter_clears_seen[count];
    if (clear_latency < 0) begin
      clear_latency = seen - start;
      note($sformatf("CLEAR_COUNTERS reaches the timestamp unit %0d cycles after the start of its bus write",
                     clear_latency));
    end else if (seen != target)
      error($sformatf("CLEAR_COUNTERS reached the timestamp unit in cycle %0d, planned %0d", seen, target));
    pps_clears.push_back(seen);
    feed_simple(FEED_CLEAR, seen);
  endtask

  // a pulse on two photomultipliers with its reference in cycle reference
  task automatic pps_event_at(longint reference);
    coincidence(reference - L_CAP, 2000, 3'b011);
    pps_references.push_back(reference);
  endtask

  // a glitch launched in cycle g is sampled at e = g + 1, its pps_rise and
  // decision are in g + 2 and it takes effect in g + 3
  task automatic pps_glitch_decided(longint decision);
    pps.glitch_at = decision - 2;
    pps_effects[0].push_back(decision + 1);
  endtask

  task automatic pps_check_live(string what);
    logic [15:0] rejected, missing;
    read_register(SYS_BASE + 16'h0006, rejected);
    read_register(SYS_BASE + 16'h0007, missing);
    if (rejected != 16'(pps_counter_at(0, sys_cycle)) || missing != 16'(pps_counter_at(1, sys_cycle)))
      error($sformatf("%s: PPS_REJECTED %0d PPS_MISSING %0d, expected %0d %0d", what, rejected, missing,
                      pps_counter_at(0, sys_cycle), pps_counter_at(1, sys_cycle)));
  endtask

  task automatic test_pps_header_counters();
    int offsets [3] = '{0, -1, 1};
    longint start, target, accepted, effect;
    logic [15:0] header [$];
    int want_rejected, want_missing, want_flags;
    // the model's word errors come first, so the checks below stay in view
    error_limit = 60;
    pps_period = 1000;
    pps_window = 10;
    bring_up(64, 16);
    bus_cycle_start(start);
    clear_counters_at(start, 0);

    // a glitch in the middle of a second, c_ref in its effect cycle, the
    // cycle before and the cycle after
    foreach (offsets[i]) begin
      wait_until(pps.next_edge + 100);
      pps_glitch_decided(pps.next_edge - pps_period / 2);
      pps_event_at(pps_effects[0][$] + offsets[i]);
    end

    // a missing pulse decided at count P + W, e + 2 + P + W after the
    // accepted accepted e
    foreach (offsets[i]) begin
      wait_until(pps.next_edge + 100);
      accepted = pps.sampled_edges[$];
      pps.plan(PPS_MISSING);
      effect = accepted + 3 + pps_period + pps_window;
      pps_effects[1].push_back(effect);
      pps_event_at(effect + offsets[i]);
      wait_until(effect + 100);
    end

    // CLEAR_COUNTERS in cycle k with a rejection decided in k - 1 and in k,
    // and an event with c_ref k + 1
    for (int decided = -1; decided <= 0; decided++) begin
      wait_until(pps.next_edge + 100);
      bus_cycle_start(start);
      target = start + clear_latency + 3 * ((pps.next_edge - pps_period / 2 - start - clear_latency) / 3);
      pps_glitch_decided(target + decided);
      pps_event_at(target + 1);
      clear_counters_at(start, target);
      wait_until(target + 60);
      pps_check_live($sformatf("clear in cycle k, rejection decided in k %0d", decided));
    end

    // the same with a missing pulse, in a second whose decision falls on a
    // cycle that a bus write can reach
    for (int decided = -1; decided <= 0; decided++) begin
      do begin
        wait_until(pps.next_edge + 100);
        accepted = pps.sampled_edges[$];
        bus_cycle_start(start);
        target = accepted + 2 + pps_period + pps_window - decided;
      end while ((target - start - clear_latency) % 3 != 0);
      pps.plan(PPS_MISSING);
      pps_effects[1].push_back(target + decided + 1);
      pps_event_at(target + 1);
      clear_counters_at(start, target);
      wait_until(target + 60);
      pps_check_live($sformatf("clear in cycle k, missing pulse decided in k %0d", decided));
    end
    wait_until(pps.next_edge + 100);

    // every event against the model and against the cycles above
    foreach (pps_references[i]) expect_rise(pps_references[i] - L_CAP, $sformatf("event %0d", i));
    readout_keep(pps_references.size());
    foreach (pps_references[i]) begin
      longint previous = i == 0 ? 0 : pps_references[i - 1];
      if (i >= event_headers.size() || event_headers[i].size() < HEADER_WORDS) continue;
      header = event_headers[i];
      want_rejected = pps_counter_at(0, pps_references[i]);
      want_missing = pps_counter_at(1, pps_references[i]);
      want_flags = (int'(pps_effect_between(0, previous, pps_references[i])) << 1) |
                   int'(pps_effect_between(1, previous, pps_references[i]));
      if (header[22] != 16'(want_rejected) || header[23] != 16'(want_missing) || header[4][9:8] != 2'(want_flags))
        error($sformatf("event %0d with c_ref %0d: words 22 and 23 are %0d %0d and word 4 bits 9:8 %0d%0d, expected %0d %0d and %0d%0d",
                        i, pps_references[i], header[22], header[23], header[4][9], header[4][8], want_rejected,
                        want_missing, want_flags >> 1, want_flags & 1));
    end
    pps_check_live("at the end");
    check_pps_counters();
  endtask

  // auxiliary clock stopped and restarted in mid-traffic
  task automatic test_r7_aux_stop();
    logic [15:0] value, status;
    longint start, waited;
    bit ok;
    bring_up(128, 32);
    configure("AUX_ENABLE", 3);
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
    apply();
    wait_cycles(2000);

    start = aux_pin + 200;
    aux.source1.add_pulse(start, 1500, 3);
    wait_cycles(400);
    aux.source0.add_pulse(aux_pin + 40, 1500, 3);
    wait_cycles(60);
    aux.stop_clock();
    wait_cycles(1500);

    // an aux register read while clk_aux is stopped
    waited = bfm.cycle;
    bfm.read(AUX_BASE + 16'h0000, value);
    if (value != ACCESS_ERROR_WORD) error($sformatf("AUX_COUNT read 0x%04h with clk_aux stopped", value));
    read_register(REG_STATUS, status);
    if (!status[11]) error("ACCESS_ERROR not set after the timed-out read");
    if (!status[10]) error("AUX_DEAD not set with clk_aux stopped");
    bfm.write(REG_IRQ_STATUS, 16'h0010);

    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);

    aux.restart_clock();
    wait_release(3, 600);
    bfm.read(AUX_BASE + 16'h0002, value);
    note($sformatf("AUX_PPS_STATE 0x%04h in the first bus cycle after the clk_aux reset", value));
    poll(REG_STATUS, 16'h0400, 16'h0000, 500, "aux alive", ok);
    wait_cycles(2 * pps_period + 500);
    aux.source0.add_pulse(aux_pin + 300, 1500, 3);
    wait_cycles(1200);
    check_model_events(4);
    readout_all(4);
    if (aux_word_errors > 0) error($sformatf("%0d aux FIFO words did not follow the pins", aux_word_errors));
  endtask

  // clk_sdram reset alone with a handover pending, and accesses around it
  task automatic test_r8_sdram_reset();
    logic [15:0] value;
    logic [15:0] words [$];
    logic [15:0] dropped, lost;
    logic [31:0] accepted;
    longint start, written_before, written_after, model_accepted, model_lost, model_holdoff;
    bit ok, timed_out;
    bring_up(256, 64);
    follow_sdram_reset = 1;

    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 2000, 2000, 3'b011);
    wait_until(start + 2400);
    readout_all(2);

    // reset while the third event is being copied
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 260);
    events_written(written_before);
    sdram.reset_hint();
    command(1 << CMD_RESET_SDRAM);
    bfm.read_port(1, 1, 0, 0, words, timed_out);
    if (!timed_out && words[0] != STREAM_SDRAM_RESET)
      error($sformatf("event data port gave 0x%04h during the clk_sdram reset", words[0]));
    wait_release(2, 100);
    bfm.read(SDRAM_BASE + 16'h0003, value);
    note($sformatf("SDRAM_STATUS 0x%04h in the first bus cycle after the clk_sdram reset", value));

    // the SDRAM is initialized again, and the readout link was down, so the
    // next event carries the link reset flag
    poll(REG_STATUS, 16'h0004, 16'h0004, 3000, "sdram ready again", ok);
    link_reset_seen();

    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 2500, 2000, 3'b011);
    wait_until(start + 2900);
    wait_model();
    wait_events(2, 2000, ok);
    read_register(SDRAM_BASE + 16'h0004, dropped);
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    events_written(written_after);
    rm_counters(sys_cycle - LAG, model_accepted, model_lost, model_holdoff);
    note($sformatf("before reset %0d written, dropped %0d, after %0d, %0d accepted, %0d lost, model %0d lost",
                   written_before, dropped, written_after, accepted, lost, model_lost));
    relaxed_numbering = 1;
    read_event(0, ok);
    if (last_event.size() > 11 && last_event[11] < dropped)
      error($sformatf("event 0 after the clk_sdram reset counts %0d lost, DROPPED_BY_RESET %0d", last_event[11],
                      dropped));
    read_events(1, written_after - 1);
    if (longint'(accepted) != written_before + dropped + written_after + lost)
      error($sformatf("%0d triggers accepted, %0d written before the reset, %0d dropped, %0d written after, %0d lost",
                      accepted, written_before, dropped, written_after, lost));
    if (rm_event_count() + model_lost != written_before + dropped + written_after + lost)
      error($sformatf("model claimed %0d events and lost %0d, design wrote %0d before the reset, dropped %0d, wrote %0d after it and lost %0d",
                      rm_event_count(), model_lost, written_before, dropped, written_after, lost));
  endtask

  // clk_sys reset alone: the configuration in use is checked by triggers
  task automatic test_r8_sys_reset();
    logic [15:0] value;
    longint start;
    bit ok;
    bring_up(128, 32);
    configure("T1_THRESHOLD", 2600);
    configure("T1_COINC", 1);
    apply();
    wait_cycles(400);
    start = ahead(300);
    pulse(0, start, 2000);
    pulse(1, start + 1500, 3000);
    wait_until(start + 2000);
    expect_rise(start + 1500, "above the programmed threshold");

    // a read during one reset, and an access in the first bus cycle after
    // a second one, because the read outlasts the 16-cycle reset
    follow_sys_reset = 1;
    command(1 << CMD_RESET_SYS);
    bfm.read(SYS_BASE + 16'h000F, value);
    if (value != ACCESS_ERROR_WORD) error($sformatf("CONFIG_STATUS read 0x%04h during the clk_sys reset", value));
    poll(REG_STATUS, 16'h0002, 16'h0002, 500, "sys ready", ok);
    command(1 << CMD_RESET_SYS);
    wait_release(1, 100);
    bfm.read(SYS_BASE + 16'h000F, value);
    note($sformatf("CONFIG_STATUS 0x%04h in the first bus cycle after the clk_sys reset", value));
    poll(REG_STATUS, 16'h0002, 16'h0002, 500, "sys ready", ok);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    wait_cycles(2 * pps_period);

    start = ahead(300);
    pulse(0, start, 2000);
    pulse(2, start + 1500, 3000);
    wait_until(start + 2000);
    foreach (trig_rises[i])
      if (trig_rises[i] > start && trig_rises[i] < start + 1400)
        error("a pulse below the programmed threshold triggered after the clk_sys reset");
    expect_rise(start + 1500, "programmed threshold after the clk_sys reset");
    relaxed_numbering = 1;
    readout_all(2);
  endtask

  // latency of every trigger type
  task automatic test_r9_latency();
    longint start;
    longint references [$];
    int masks [$];
    bring_up(64, 16);
    configure("T1_COINC", 1);
    configure("TOT_COINC", 1);
    configure("MULT_COINC", 2);
    configure("AUX_ENABLE", 1);
    configure("TRIG_MASK", 6'h1F);
    apply();
    wait_cycles(600);

    start = ahead(300);
    pulse(0, start, 1000, 2);
    wait_until(start + 600);
    expect_rise(start, "T1");

    start = ahead(300);
    pulse(1, start, 500, 60);
    wait_until(start + 600);
    expect_rise(start + 24 - 1, "TOT");

    start = ahead(300);
    coincidence(start, 1800, 3'b011, 2);
    wait_until(start + 600);
    expect_rise(start, "T1 and MULT in one cycle");

    start = ahead(300);
    pulse(2, start, 1000, 2);
    pulse(0, start + 2, 1800, 2);
    pulse(1, start + 2, 1800, 2);
    wait_until(start + 600);
    expect_rise(start, "holdoff merge");

    soft_trigger();
    wait_cycles(600);
    if (soft_references.size() == 1)
      note($sformatf("soft trigger reference %0d cycles after the command write", soft_references[0] - soft_from - 8));

    aux.source0.add_pulse(aux_pin + 200, 1500, 3);
    wait_cycles(800);
    wait_model();
    model_triggers(0, references, masks);
    foreach (masks[i]) note($sformatf("trigger in cycle %0d types 0x%02h", references[i], masks[i]));
    readout_all(rm_event_count());
    check_counters();
  endtask

  // a freed slot reused within 17 us gets new pre-trigger samples
  task automatic test_slot_reuse();
    longint start;
    longint copy;
    bit seen;
    bring_up(128, 96);

    // the copy time of the design sets the model's slot release
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 40, 2000, 3'b011);
    wait_irq_bit(0, 500, seen);
    wait_irq_bit(0, 500, seen);
    if (irq_event_cycles.size() >= 2) begin
      copy = irq_event_cycles[1] - irq_event_cycles[0];
      note($sformatf("write DMA copy about %0d cycles", copy));
      rm_set_copy_time(copy);
    end
    wait_cycles(3000);

    // four slots busy, then reuse of the first one
    start = ahead(300);
    for (int i = 0; i < 4; i++) coincidence(start + 30 * i, 2000, 3'b011);
    irq_event_cycles.delete();
    wait_irq_bit(0, 500, seen);
    wait_cycles(PRETRIG_RESERVE);
    start = ahead(40);
    coincidence(start, 2000, 3'b110);
    wait_until(start + 300);
    wait_cycles(3000);
    readout_all(rm_event_count());
    check_counters();
  endtask
  localparam int PRETRIG_RESERVE = 96 + 64 + 60;

  // training with one or no eye edge in the delay range
  task automatic test_one_edge();
    logic [15:0] value;
    longint start;
    skew_lanes(0, -0.95, -0.35);
    skew_lanes(1, 0.35, 0.95);
    chip_a.jitter = 0.3;
    chip_b.jitter = 0.3;
    chip_c.jitter = 0.3;
    bring_up_keep_skew = 1;
    bring_up(64, 16);
    for (int lane = 0; lane < 36; lane += 5) begin
      read_register(SYS_BASE + 16'h0020 + lane, value);
      note($sformatf("lane %0d tap %0d slip %0d", lane, value[6:0], value[9:8]));
    end
    start = ahead(300);
    coincidence(start, 2000, 3'b111);
    coincidence(start + 1000, 30000, 3'b111);
    wait_until(start + 1500);
    readout_all(2);
  endtask

  // full 2,048-sample events of a photomultiplier and an aux trigger, each
  // read within the 1 ms that 1,000 events a second leave it
  task automatic test_aux_full_trace();
    longint start;
    real begun, took;
    bit ok;
    bring_up(2048, 640);
    configure("AUX_ENABLE", 1);
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
    apply();
    wait_cycles(3000);
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_cycles(3000);
    aux.source0.add_pulse(aux_pin + 300, 1500, 3);
    wait_cycles(3500);
    check_model_events(2);
    wait_events(2, 2000, ok);
    for (int k = 0; k < 2; k++) begin
      begun = $realtime;
      read_event(k, ok);
      took = ($realtime - begun) / 1000.0;
      note($sformatf("event %0d: %0d words read in %.1f us", k, last_event.size() + 1, took));
      if (took > 1000.0) error($sformatf("event %0d: readout took %.1f us, more than 1 ms", k, took));
    end
    if (events_compared != 2) error($sformatf("%0d of 2 full events compared", events_compared));
    check_counters();
  endtask

  // readout with long stalls and register reads between bursts
  task automatic test_bus_stalls();
    longint start;
    logic [15:0] block [$];
    logic [15:0] words [$];
    bit timed_out;
    bring_up(128, 32);

    for (int i = 0; i < 8; i++) block.push_back(16'(4 * pmt[i % 3].base_high + i));
    bfm.write_burst(REG_PEDESTAL, block);
    bfm.read_stream(REG_PEDESTAL, 8, 72, words, timed_out);
    foreach (block[i]) if (words[i] != block[i]) error($sformatf("PEDESTAL%0d burst read 0x%04h", i, words[i]));
    for (int p = 0; p < 3; p++) begin
      configure($sformatf("PEDESTAL%0d", 2 * p), 4 * pmt[p].base_high);
      configure($sformatf("PEDESTAL%0d", 2 * p + 1), 4 * pmt[p].base_low);
    end
    apply();
    wait_cycles(400);

    start = ahead(300);
    for (int i = 0; i < 2; i++) coincidence(start + 2500 * i, 2000 + 500 * i, 3'b011);
    wait_until(start + 5500);
    stall_min = 50;
    stall_max = 900;
    burst_min = 64;
    burst_max = 300;
    interleave_reads = 1;
    readout_all(2);
  endtask

  // error responses
  task automatic test_bus_errors();
    logic [15:0] value;
    bit ok;
    longint start;
    bring_up(64, 16);
    read_register(16'h0E00, value);
    if (value != 16'h0000) error($sformatf("undefined address reads 0x%04h", value));
    read_event(0, ok);
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);
    readout_all(1);
    read_event(5, ok);
  endtask

  task automatic test_full_length();
    longint start;
    bring_up(2048, 640);
    configure("AUX_ENABLE", 1);
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
    apply();
    wait_cycles(2000);
    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 300, 30000, 3'b111);
    aux.source1.add_pulse(aux_pin + 1500, 1500, 3);
    wait_cycles(6000);
    readout_all(rm_event_count());
    check_counters();
  endtask

  `include "tb_loopback.svh"
  `include "tb_tests_reset.svh"
  `include "tb_tests_cover.svh"
  `include "tb_tests_rate.svh"
  `include "tb_tests_round_trip.svh"
  `include "tb_tests_readout.svh"

  // each test is a process of its own
  bit test_started = 0;
  bit test_done = 0;
  bit test_names [string];

`define TB_TEST(NAME, BODY) \
  initial test_names[NAME] = 1; \
  initial begin \
    wait (test_started); \
    if (test_name == NAME) begin \
      BODY(); \
      test_done = 1; \
    end \
  end

`ifdef LOOPBACK
  `TB_TEST("loopback", test_loopback)
  `TB_TEST("loopback_timeout", test_loopback_timeout)
`else
  `TB_TEST("smoke", test_smoke)
  `TB_TEST("r1_overlap", test_r1_overlap)
  `TB_TEST("r3_boundary", test_r3_boundary)
  `TB_TEST("r4_relock", test_r4_relock)
  `TB_TEST("r5_aux_drift", test_r5_aux_drift)
  `TB_TEST("r6_pps", test_r6_pps)
  `TB_TEST("pps_missing", test_pps_missing)
  `TB_TEST("pps_header_counters", test_pps_header_counters)
  `TB_TEST("r7_aux_stop", test_r7_aux_stop)
  `TB_TEST("r8_sdram_reset", test_r8_sdram_reset)
  `TB_TEST("r8_sys_reset", test_r8_sys_reset)
  `TB_TEST("r9_latency", test_r9_latency)
  `TB_TEST("slot_reuse", test_slot_reuse)
  `TB_TEST("one_edge", test_one_edge)
  `TB_TEST("aux_full_trace", test_aux_full_trace)
  `TB_TEST("bus_stalls", test_bus_stalls)
  `TB_TEST("bus_errors", test_bus_errors)
  `TB_TEST("full_length", test_full_length)
  `TB_TEST("rate_run", test_rate_run)
  `TB_TEST("reset_bus", test_reset_bus)
  `TB_TEST("reset_sys_command", test_reset_sys_command)
  `TB_TEST("reset_sys_pll", test_reset_sys_pll)
  `TB_TEST("aux_after_sys_reset", test_aux_after_sys_reset)
  `TB_TEST("aux_stop_sys_reset", test_aux_stop_sys_reset)
  `TB_TEST("reset_sdram_command", test_reset_sdram_command)
  `TB_TEST("reset_aux_clock", test_reset_aux_clock)
  `TB_TEST("reset_adc_a", test_reset_adc_a)
  `TB_TEST("reset_adc_b", test_reset_adc_b)
  `TB_TEST("reset_adc_c", test_reset_adc_c)
  `TB_TEST("flash_bridge", test_flash_bridge)
  `TB_TEST("cover_registers", test_cover_registers)
  `TB_TEST("cover_calibration", test_cover_calibration)
  `TB_TEST("cover_muon", test_cover_muon)
  `TB_TEST("cover_muon_overflow", test_cover_muon_overflow)
  `TB_TEST("cover_errors", test_cover_errors)
  `TB_TEST("cover_ring", test_cover_ring)
  `TB_TEST("cover_aux_overflow", test_cover_aux_overflow)
  `TB_TEST("readout_status", test_readout_status)
  `TB_TEST("apply_pending_read", test_apply_pending_read)
  `TB_TEST("image_register", test_image_register)
  `TB_TEST("owed_word_stop", test_owed_word_stop)
  `TB_TEST("request_chained", test_request_chained)
  `TB_TEST("lost_count_clear", test_lost_count_clear)
`ifndef RELEASE2
  `TB_TEST("round_trip_chips", test_round_trip_chips)
`endif
`endif
