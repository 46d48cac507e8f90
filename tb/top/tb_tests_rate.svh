  // full-length run at the specification's rate

  real rate_hz = 1000.0;
  real rate_ms = 2150.0;
  int rate_aux_percent = 20;
  int rate_report_us = 10000;
  int rate_inside_every = 8;
  int rate_outside_every = 16;

  longint rate_planned = 0;
  longint rate_planned_aux = 0;
  bit rate_schedule_done = 0;
  bit rate_done = 0;
  longint rate_last = 0;
  bit rate_stalled = 0;
  longint rate_read_next = 0;
  longint rate_sequential_ok = 0;
  longint rate_sequential_failed = 0;
  longint rate_inside_requests = 0;
  longint rate_inside_ok = 0;
  longint rate_outside_requests = 0;
  longint rate_outside_ok = 0;
  longint rate_port_words = 0;
  real rate_window_start = 0.0;
  real rate_window_end = 0.0;

  // planned triggers and the cycles in which their candidates can fall
  typedef struct {
    longint index;
    longint at;
    bit aux;
    logic [2:0] pattern;
    int amplitude;
    int width;
    longint low;
    longint high;
  } rate_plan_t;
  rate_plan_t rate_plan [$];

  // bus occupancy, every clk_bus cycle of the window
  bit rate_counting = 0;
  longint rate_bus_cycles = 0;
  longint rate_bus_selected = 0;

  always @(posedge bus_clk)
    if (rate_counting) begin
      rate_bus_cycles++;
      if (bus_cs_n === 1'b0) rate_bus_selected++;
    end

`ifdef FAST_FRONT
  // capture bypass: the chips stay silent and the capture outputs carry
  // the forwarded-edge samples L_CAP cycles later, as trained capture does
  logic [71:0] fast_sample = '0;

  initial begin
    // the SDRAM model carries the read delay that the rate build's DELAYG leaves out
    if (dut.u_sdram.READ_DELAY_TAPS != 60)
      $fatal(1, "rate build: the SDRAM model adds 60 taps of read delay, the design has %0d", dut.u_sdram.READ_DELAY_TAPS);
    chip_a.stop_clock();
    chip_b.stop_clock();
    chip_c.stop_clock();
    force dut.cap_sample = fast_sample;
    force dut.cap_dead = 3'b000;
    force dut.cap_trained = 3'b111;
    force dut.cap_training = 3'b000;
    force dut.cap_train_failed = 3'b000;
  end

  // set in the middle of the cycle, because a value given to the forced
  // net on the clock edge itself reached the logic one cycle late
  always @(negedge probe_clk_sys)
    if (sys_cycle >= L_CAP)
      for (int ch = 0; ch < 6; ch++)
        fast_sample[12*ch +: 12] = 12'(raw_ring[(sys_cycle - L_CAP) % RING][ch]);
`endif

`ifdef RATE_PROBES
  // capture output against the forwarded-edge samples, and what the
  // trace slots see of it
  longint capture_compared = 0;
  longint capture_mismatches = 0;
  longint capture_check_cycles = 200000;
  logic [71:0] store_view;

  // free slots at each accept, and the write DMA's copy times
  longint free_at_accept [5];
  bit accept_last = 0;
  bit copy_last = 0;
  real copy_started = 0.0;
  real copy_longest = 0.0;
  real copy_total = 0.0;
  longint copies_done = 0;
  longint sdram_cycles = 0;
  longint sdram_copy_cycles = 0;
  longint sdram_read_cycles = 0;

  // signals are sampled on their own clocks, because an event control on
  // an internal net moves its driving logic into the active region; the
  // capture view is taken on the edge that the trace slots sample, with a
  // count of its own so that it does not race sys_cycle
  longint check_cycle = -1;

  always @(posedge probe_clk_sys) begin
    logic [71:0] want;
    check_cycle++;
    if (model_on && first_pps >= 0 && capture_compared < capture_check_cycles) begin
      store_view = dut.u_store.cap_sample;
      for (int ch = 0; ch < 6; ch++) want[12*ch +: 12] = 12'(raw_ring[(check_cycle - 1 - L_CAP) % RING][ch]);
      capture_compared++;
      if (store_view !== want || dut.u_store.cap_dead !== 3'b000) begin
        capture_mismatches++;
        if (capture_mismatches <= 5)
          error($sformatf("cycle %0d: trace slots see 0x%018h dead %b, samples %0d after their edge give 0x%018h",
                          check_cycle - 1, store_view, dut.u_store.cap_dead, L_CAP, want));
      end
    end
  end

  always @(negedge probe_clk_sys) begin
    int free;
    if (dut.trig_accept && !accept_last) begin
      free = 0;
      for (int s = 0; s < 4; s++) if (dut.slot_state[3*s +: 3] == 3'd2) free++;
      free_at_accept[free]++;
    end
    accept_last = dut.trig_accept;
  end

  always @(posedge dut.clk_sdram) begin
    real took;
    if (dut.copy_active && !copy_last) copy_started = $realtime;
    if (!dut.copy_active && copy_last && copy_started > 0.0) begin
      took = $realtime - copy_started;
      copies_done++;
      copy_total += took;
      if (took > copy_longest) copy_longest = took;
    end
    copy_last = dut.copy_active;
    if (rate_counting) begin
      sdram_cycles++;
      if (dut.copy_active) sdram_copy_cycles++;
      if (dut.read_active) sdram_read_cycles++;
    end
  end

  // request to the first word and to the first header word at the controller
  real request_time = 0.0;
  int request_reads = 0;
  real first_word_time = -1.0;
  real header_word_time = -1.0;
  real longest_first_word = 0.0;
  real longest_header_word = 0.0;
  longint longest_header_event = -1;

  // each 0xDEAD of the data port, with the copy that was running
  longint port_timeouts = 0;

  always @(posedge bus_clk) begin
    if (dut.u_bus.event_timeout) begin
      port_timeouts++;
      if (port_timeouts <= 10)
        note($sformatf("data port time-out in cycle %0d, reading event %0d word %0d, write DMA %s for %.1f us",
                       sys_cycle, read_request, bfm.reads - request_reads - 1,
                       copy_last ? "copying" : "idle", copy_last ? ($realtime - copy_started) / 1000.0 : 0.0));
    end
    if (dut.event_request) begin
      request_time = $realtime;
      request_reads = bfm.reads;
      first_word_time = -1.0;
      header_word_time = -1.0;
    end
    if (bfm.reads >= request_reads + 1 && first_word_time < 0.0) first_word_time = $realtime - request_time;
    if (bfm.reads >= request_reads + 2 && header_word_time < 0.0) header_word_time = $realtime - request_time;
  end
`endif

  // wait by time first, then by edges, so long gaps cost few wake-ups
  task automatic rate_wait_until(longint cycle);
    longint gap = cycle - sys_cycle;
    if (gap > 20) #((gap - 10) * SYS_PERIOD);
    wait_until(cycle);
  endtask

  // Poisson triggers, photomultiplier coincidences and auxiliary pulses
  task automatic rate_schedule(longint first, longint last);
    real mean = 1.0e9 / rate_hz / SYS_PERIOD;
    longint at = first;
    forever begin
      real u = real'($urandom_range(1000000000, 1)) / 1.0e9;
      at += longint'(-$ln(u) * mean);
      if (at > last) break;
      rate_wait_until(at - 400);
      if ($urandom_range(99) < rate_aux_percent) begin
        longint j = aux_pin + (at - sys_cycle) * 100 / 120;
        rate_plan_t plan;
        if ($urandom_range(1)) aux.source0.add_pulse(j, $urandom_range(3000, 1200), 3);
        else aux.source1.add_pulse(j, $urandom_range(3000, 1200), 3);
        rate_planned_aux++;
        plan.index = rate_planned;
        plan.at = at;
        plan.aux = 1;
        plan.pattern = 3'b000;
        plan.amplitude = aux.source0.pulses.size() > 0 && aux.source0.pulses[$].start == j ?
                         aux.source0.pulses[$].amplitude : aux.source1.pulses[$].amplitude;
        plan.width = 3;
        plan.low = at + 2;
        plan.high = at + 6;
        rate_plan.push_back(plan);
      end else begin
        rate_plan_t plan;
        logic [2:0] pattern;
        case ($urandom_range(3))
          0: pattern = 3'b011;
          1: pattern = 3'b110;
          2: pattern = 3'b101;
          default: pattern = 3'b111;
        endcase
        coincidence(at, $urandom_range(30000, 1800), pattern, $urandom_range(3) == 0 ? 40 : 0);
        plan.index = rate_planned;
        plan.at = at;
        plan.aux = 0;
        plan.pattern = pattern;
        plan.amplitude = pmt[pattern[0] ? 0 : 1].pulses[$].amplitude;
        plan.width = pmt[pattern[0] ? 0 : 1].pulses[$].width;
        plan.low = at + L_CAP;
        plan.high = at + L_CAP + 1;
        rate_plan.push_back(plan);
      end
      rate_planned++;

      // the auxiliary sources keep every pulse, so spent ones go here
      while (aux.source0.pulses.size() > 0 && aux.source0.pulses[0].start < aux_pin - 200)
        void'(aux.source0.pulses.pop_front());
      while (aux.source1.pulses.size() > 0 && aux.source1.pulses[0].start < aux_pin - 200)
        void'(aux.source1.pulses.pop_front());
    end
    rate_schedule_done = 1;
  endtask

  // after a failed stream the port can still hold the rest of it, so the
  // controller reads single words until the port is empty and the read DMA
  // idle, and the next request starts clean
  longint rate_resyncs = 0;
  longint rate_drained_words = 0;

  task automatic rate_resync();
    logic [15:0] words [$];
    logic [15:0] status;
    bit timed_out;
    rate_resyncs++;
    for (int i = 0; i < 20000; i++) begin
      words.delete();
      bfm.read_port(1, 1, 0, 0, words, timed_out);
      if (timed_out) return;
      rate_drained_words++;
      if (words[0] == ACCESS_ERROR_WORD) begin
        read_register(REG_STATUS, status);
        if (!status[12]) return;
      end
    end
    error("data port still not empty after 20,000 words");
  endtask

  // a request that waits too long ends the run with its evidence
  task automatic rate_read(longint k, output bit ok);
    int timeouts = bfm.timeouts;
    int failed = events_failed;
    int errors = error_count;
    read_event(k, ok);
    if (!ok || events_failed != failed || error_count != errors) rate_resync();
    if (last_event.size() > 0) rate_port_words += last_event.size() + 1;
    else rate_port_words++;
    if (bfm.timeouts != timeouts) begin
      rate_stalled = 1;
      error($sformatf("readout stall: event %0d requested, data port timed out in cycle %0d", k, sys_cycle));
    end
`ifdef RATE_PROBES
    if (ok && last_event.size() > 0 && header_word_time > longest_header_word) begin
      longest_header_word = header_word_time;
      longest_header_event = k;
    end
    if (first_word_time > longest_first_word) longest_first_word = first_word_time;
`endif
  endtask

  // every event in order, with older requests inside and outside the latest 1,024
  task automatic rate_reader();
    longint written;
    bit ok;
    forever begin
      events_written(written);
      if (written <= rate_read_next) begin
        if (rate_schedule_done && sys_cycle > rate_last + 5000 && written >= rm_event_count()) break;
        if (rate_schedule_done && sys_cycle > rate_last + 240000) begin
          error($sformatf("%0d events written 2 ms after the last trigger, model %0d", written, rm_event_count()));
          break;
        end
        #(20000);
        continue;
      end
      rate_read(rate_read_next, ok);
      if (rate_stalled) return;
      if (ok && last_event.size() > 0) rate_sequential_ok++;
      else rate_sequential_failed++;
      rate_read_next++;

      if (rate_read_next % rate_inside_every == 0 && written > 4) begin
        longint back = $urandom_range(written > 1000 ? 1000 : written, 2);
        events_written(written);
        rate_inside_requests++;
        rate_read(written - back, ok);
        if (rate_stalled) return;
        if (ok && last_event.size() > 0) rate_inside_ok++;
        else error($sformatf("event %0d, %0d behind the last written, was not returned", written - back, back));
      end
      if (rate_read_next % rate_outside_every == 0 && written > 1200) begin
        longint back = $urandom_range(written, 1100);
        events_written(written);
        rate_outside_requests++;
        rate_read(written - back, ok);
        if (rate_stalled) return;
        if (ok && last_event.size() == 0) rate_outside_ok++;
        else error($sformatf("event %0d, %0d behind the last written, did not give 0x%04h", written - back, back,
                             STREAM_NOT_AVAILABLE));
      end
    end
  endtask

  task automatic rate_progress();
    longint written;
    forever begin
      #(real'(rate_report_us) * 1000.0);
      note($sformatf("rate: %0d triggers planned, model %0d events, read %0d, compared %0d, failed %0d, errors %0d, resynchronized %0d",
                     rate_planned, rm_event_count(), rate_read_next, events_compared, events_failed, error_count,
                     rate_resyncs));
      $fflush;
      if (rate_stalled || rate_done) break;
    end
  endtask

  // Each planned trigger is matched with the model's accepted trigger in its
  // window, the model being equal to the design at the pin in every cycle. A
  // planned trigger without one must have been joined to the trigger of an
  // earlier pulse by the trigger merge: on the same reference cycle, within
  // the 3-cycle holdoff, or later while the earlier pulse still held the
  // photomultiplier condition, which then has no first sample.
  longint rate_own = 0;
  longint rate_joined [3];
  longint rate_merged_kind [3];

  task automatic rate_plan_check(longint first, longint accepted);
    string rule [3] = '{"same reference cycle", "within the holdoff", "condition already true"};
    string kind [3] = '{"auxiliary", "fast photomultiplier", "flat photomultiplier"};
    longint reference, event_number, last_reference;
    int mask, merged, slot;
    int count = rm_trigger_count();
    int t = 0;
    int last_kind = -1;
    rate_plan.sort(plan) with (plan.low);
    while (t < count) begin
      void'(rm_trigger_get(t, reference, mask, merged, slot, event_number));
      if (reference >= first) break;
      t++;
    end
    foreach (rate_plan[i]) begin
      int plan_kind = rate_plan[i].aux ? 0 : rate_plan[i].width == 0 ? 1 : 2;
      if (t < count) void'(rm_trigger_get(t, reference, mask, merged, slot, event_number));
      while (t < count && reference < rate_plan[i].low) begin
        error($sformatf("rate: trigger at reference cycle %0d, type mask 0x%02h, was not planned", reference, mask));
        t++;
        if (t < count) void'(rm_trigger_get(t, reference, mask, merged, slot, event_number));
      end
      if (t < count && reference >= rate_plan[i].low && reference <= rate_plan[i].high) begin
        rate_own++;
        if (merged) rate_merged_kind[plan_kind]++;
        last_reference = reference;
        last_kind = plan_kind;
        t++;
      end else begin
        longint distance = rate_plan[i].low - last_reference;
        int joined = distance <= 0 ? 0 : distance <= 3 ? 1 : 2;
        if (last_kind < 0 || distance > 64 || (joined == 2 && (rate_plan[i].aux || last_kind == 0))) begin
          error($sformatf("rate: planned trigger %0d (%s, cycle %0d) gave no trigger", rate_plan[i].index,
                          kind[plan_kind], rate_plan[i].at));
          continue;
        end
        rate_joined[joined]++;
        note($sformatf("rate: planned trigger %0d (%s, pattern %b, amplitude %0d, cycle %0d) joined the trigger at reference cycle %0d, %0d cycles before its own first candidate cycle: %s",
                       rate_plan[i].index, kind[plan_kind], rate_plan[i].pattern, rate_plan[i].amplitude,
                       rate_plan[i].at, last_reference, distance, rule[joined]));
      end
    end
    for (; t < count; t++) begin
      void'(rm_trigger_get(t, reference, mask, merged, slot, event_number));
      error($sformatf("rate: trigger at reference cycle %0d, type mask 0x%02h, was not planned", reference, mask));
    end
    note($sformatf("rate result: planned %0d = own trigger %0d + joined %0d (%s %0d, %s %0d, %s %0d); accepted %0d",
                   rate_planned, rate_own, rate_joined[0] + rate_joined[1] + rate_joined[2], rule[0], rate_joined[0],
                   rule[1], rate_joined[1], rule[2], rate_joined[2], accepted));
    note($sformatf("rate result: triggers with a merged candidate: %0d of %s, %0d of %s, %0d of %s pulses",
                   rate_merged_kind[1], kind[1], rate_merged_kind[2], kind[2], rate_merged_kind[0], kind[0]));
    if (rate_own != accepted)
      error($sformatf("rate: %0d planned triggers have a trigger of their own, %0d accepted", rate_own, accepted));
  endtask

`ifdef RELEASE2
  // release 2: a template of six equal taps and zeros peaks at the first sample of a flat pulse,
  // where T1 fires too, and a sample after the first of a fast pulse; T1 fires on that first
  // sample when it passes the threshold, and the shape candidate then merges into its trigger
  localparam int RATE_TAP = 100;
  localparam int RATE_TAPS_USED = 6;
  localparam int RATE_SHAPE_THRESHOLD = 2110;

  task automatic rate_shape_setup();
    longint quiet = sys_cycle - 400;
    for (int p = 0; p < 3; p++) begin
      int baseline = rm_merged(quiet, p);
      if (baseline < 0) error($sformatf("rate: the model has no merged sample %0d of PMT%0d", quiet, p + 1));
      configure($sformatf("SHAPE_BASELINE%0d", p), baseline < 0 ? 0 : baseline);
      configure($sformatf("SHAPE_THRESHOLD%0d", p), RATE_SHAPE_THRESHOLD);
    end
    foreach (coefficient_set[p, k]) coefficient_set[p][k] = k < RATE_TAPS_USED ? RATE_TAP : 0;
    write_coefficients();
    shape_load("rate: coefficient load");
  endtask
`endif

  task automatic test_rate_run();
    longint first, last, written;
    logic [31:0] accepted;
    logic [15:0] lost, holdoff;
    longint model_accepted, model_lost, model_holdoff;
    real span_ms, write_mbs, read_mbs;
    bit ok;
    if ($value$plusargs("rate_ms=%f", rate_ms)) ;
    if ($value$plusargs("rate_hz=%f", rate_hz)) ;
    void'($value$plusargs("rate_aux_percent=%d", rate_aux_percent));
    void'($value$plusargs("rate_report_us=%d", rate_report_us));
    error_limit = 300;

`ifdef FAST_FRONT
    note("capture bypassed: chips silent, capture outputs forced from the forwarded-edge samples");
`endif
    bring_up(2048, 640);
    configure("AUX_ENABLE", 3);
`ifdef RELEASE2
    rate_shape_setup();
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1) | (1 << TYPE_SHAPE));
`else
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
`endif
    apply();
    wait_cycles(3000);

    first = ahead(1000);
    last = first + longint'(rate_ms * 1.0e6 / SYS_PERIOD);
    rate_last = last;
    note($sformatf("rate: %.0f triggers a second for %.3f ms, cycles %0d to %0d, %0d%% auxiliary", rate_hz,
                   rate_ms, first, last, rate_aux_percent));
    $fflush;
    rate_window_start = $realtime;
    rate_counting = 1;
    fork
      rate_schedule(first, last);
      rate_progress();
    join_none
    rate_reader();
    rate_counting = 0;
    rate_window_end = $realtime;

    if (!rate_stalled) begin
      wait_model();
      check_counters();
    end

    // figures
    events_written(written);
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    read_register(SYS_BASE + 16'h000D, holdoff);
    rm_counters(sys_cycle - LAG, model_accepted, model_lost, model_holdoff);
    if (!rate_stalled) rate_plan_check(first + L_CAP, accepted);
    span_ms = (rate_window_end - rate_window_start) / 1.0e6;
    write_mbs = real'(written) * (8 * 2048 * 2 + 64) / (span_ms * 1.0e3);
    read_mbs = real'(rate_port_words) * 2.0 / (span_ms * 1.0e3);
    note($sformatf("rate result: window %.3f ms, triggers planned %0d (%0d auxiliary), accepted %0d, holdoff %0d",
                   span_ms, rate_planned, rate_planned_aux, accepted, holdoff));
    note($sformatf("rate result: events written %0d, ring wraps %0d, lost %0d (model %0d), loss ratio %.2e",
                   written, written / 2044, lost, model_lost, accepted > 0 ? real'(lost) / real'(accepted) : 0.0));
    note($sformatf("rate result: sequential reads %0d complete, %0d failed; inside requests %0d of %0d complete; outside requests %0d of %0d refused",
                   rate_sequential_ok, rate_sequential_failed, rate_inside_ok, rate_inside_requests, rate_outside_ok,
                   rate_outside_requests));
    note($sformatf("rate result: events compared %0d, failed %0d, port words %0d", events_compared, events_failed,
                   rate_port_words));
`ifdef RELEASE2
    begin
      logic [31:0] shape_accepted;
      longint model_shape;
      read_wide(SHAPE_COUNT_WORD, shape_accepted);
      rm_shape_count(sys_cycle - LAG, model_shape);
      note($sformatf("rate result: shape triggers %0d (model %0d) of %0d accepted", shape_accepted, model_shape,
                     accepted));
      if (shape_accepted == 0) error("rate: no shape trigger in the run");
    end
`endif
    note($sformatf("rate result: write %.2f MB/s, read %.2f MB/s, bus selected %.1f%% of %0d cycles", write_mbs,
                   read_mbs, 100.0 * rate_bus_selected / (rate_bus_cycles > 0 ? rate_bus_cycles : 1), rate_bus_cycles));
`ifdef RATE_PROBES
    note($sformatf("rate result: capture view %0d cycles compared, %0d differ", capture_compared, capture_mismatches));
    note($sformatf("rate result: free slots at accept 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d", free_at_accept[0],
                   free_at_accept[1], free_at_accept[2], free_at_accept[3], free_at_accept[4]));
    note($sformatf("rate result: copies %0d, mean %.1f us, longest %.1f us; sdram copy %.1f%%, read %.1f%% of cycles",
                   copies_done, copies_done > 0 ? copy_total / copies_done / 1000.0 : 0.0, copy_longest / 1000.0,
                   100.0 * sdram_copy_cycles / (sdram_cycles > 0 ? sdram_cycles : 1),
                   100.0 * sdram_read_cycles / (sdram_cycles > 0 ? sdram_cycles : 1)));
    note($sformatf("rate result: data port time-outs %0d", port_timeouts));
    note($sformatf("rate result: longest request to first word %.2f us, to first header word %.2f us (event %0d)",
                   longest_first_word / 1000.0, longest_header_word / 1000.0, longest_header_event));
    if (capture_compared == 0) error("capture view never compared");
`endif
    note($sformatf("rate result: port resynchronized %0d times, %0d words drained", rate_resyncs, rate_drained_words));
    if (rate_sequential_failed > 0) error($sformatf("%0d events failed when read in order", rate_sequential_failed));
    if (!rate_stalled && rate_read_next != written)
      error($sformatf("%0d events read in order, %0d written", rate_read_next, written));
    rate_done = 1;
    if (written <= 2044) note($sformatf("rate: %0d events do not wrap the ring of 2,044 records", written));
  endtask
