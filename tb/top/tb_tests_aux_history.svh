`ifdef RATE_PROBES
  // slot releases for the model

  // The model can not know how long a copy takes, because the read DMA shares
  // the SDRAM, so the rate builds give it the cycle in which each free toggle
  // reaches clk_sys. +slot_releases=0 leaves it on its nominal copy time.
  bit slot_releases = 1;
  bit releases_given = 0;
  longint release_cycle [4] = '{default: -1};
  int release_count [4] = '{default: 0};
  logic [3:0] free_seen_last = 'x;

  initial void'($value$plusargs("slot_releases=%d", slot_releases));

  // A toggle seen in cycle t makes the slot manager record from cycle t + 1 on.
  // Its samples left cap_sample and the aux fifo 3 cycles earlier (two store
  // stages and the manager's input register), so the model's release is t - 2.
  localparam int RELEASE_LEAD = 2;

  always @(negedge probe_clk_sys) begin
    if (!model_on)
      releases_given = 0;
    else if (slot_releases && !releases_given) begin
      rm_give_releases();
      releases_given = 1;
    end
    if (!$isunknown(free_seen_last) && !$isunknown(dut.u_store.free_seen))
      for (int s = 0; s < 4; s++)
        if (dut.u_store.free_seen[s] != free_seen_last[s]) begin
          release_cycle[s] = sys_cycle;
          release_count[s]++;
          if (releases_given) rm_slot_release(sys_cycle - RELEASE_LEAD, s);
        end
    free_seen_last = dut.u_store.free_seen;
  end

  // a slot claimed about 20 cycles after its refill, as event 235 of the
  // full-length run was, has less auxiliary history than PRETRIG_LEN
  task automatic test_rate_run_aux_history();
    longint start;
    longint released;
    int count;
    bit ok;
    bring_up(2048, 640);
    wait_cycles(3000);

    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    count = release_count[0];
    for (int i = 0; i < 400 && release_count[0] == count; i++) wait_cycles(120);
    if (release_count[0] == count) begin
      error("slot 0 was not released within 400 us");
      return;
    end

    // 640 aux samples take 768 cycles, the claim comes 63 cycles after the
    // reference and the pulse crosses threshold about 17 cycles after its start
    released = release_cycle[0];
    start = released + 768 + 20 - 63 - 17;
    note($sformatf("slot 0 released in cycle %0d, second pulse at sample %0d", released, start));
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);

    wait_events(2, 1000, ok);
    check_model_events(2);
    if (rm_event_count() == 2)
      note($sformatf("model event 1 has %0d auxiliary samples before its reference", rm_event_word(1, 24)));
    readout_all(2);
    check_counters();
  endtask

  // The second pulse of each run comes one cycle later than in the run before,
  // so its accept sweeps the refill of slot 0 cycle by cycle. With the other
  // slots free it takes slot 0 once that is FREE and slot 1 before, and the
  // slot and header word 24 of the design are compared with the model's.
  localparam logic [11:0] ALL_FREE = {4{3'd2}};

  task automatic claim_sweep(int length, int pretrig, int first_offset, int runs);
    longint start;
    longint released;
    longint reference;
    longint lead;
    longint model_event;
    int mask, merged, slot;
    int count;
    int design_slot, design_filled, model_filled;
    int disagree = 0;
    bit ok;
    bring_up(length, pretrig);
    wait_cycles(3000);

    for (int run = 0; run < runs; run++) begin
      for (int i = 0; i < 5000 && dut.u_store.slot_state !== ALL_FREE; i++) wait_cycles(20);
      if (dut.u_store.slot_state !== ALL_FREE) begin
        error($sformatf("run %0d: slots not all free, state 0x%03h", run, dut.u_store.slot_state));
        return;
      end

      // first pulse into slot 0, then wait for its release
      count = release_count[0];
      start = ahead(300);
      coincidence(start, 2000, 3'b011);
      for (int i = 0; i < 100000 && release_count[0] == count; i++) wait_cycles(1);
      if (release_count[0] == count) begin
        error($sformatf("run %0d: slot 0 was not released", run));
        return;
      end
      released = release_cycle[0] - RELEASE_LEAD;

      // the accept follows the pulse start by the lead of the first pulse
      if (rm_trigger_get(rm_trigger_count() - 1, reference, mask, merged, slot, model_event) != 0 ||
          slot != 0) begin
        error($sformatf("run %0d: the model has not claimed slot 0 for the first pulse", run));
        return;
      end
      lead = reference + L_TRIG - 1 - start;

      // second pulse
      start = released + first_offset + run - lead;
      if (start < sys_cycle + 8) begin
        error($sformatf("run %0d: second pulse at %0d is not ahead of cycle %0d", run, start, sys_cycle));
        return;
      end
      coincidence(start, 2000, 3'b011);
      wait_until(start + lead + LAG + 40);
      if (rm_trigger_get(rm_trigger_count() - 1, reference, mask, merged, slot, model_event) != 0 ||
          model_event < 0) begin
        error($sformatf("run %0d: no model event for the second pulse", run));
        return;
      end

      // the design's claim from its header
      // the first event read after bring-up carries the link reset flag
      wait_events(2 * run + 2, 2000, ok);
      if (run == 0) read_event(0, ok);
      read_event(2 * run + 1, ok);
      design_slot = last_event.size() > 24 ? int'(last_event[15]) : -1;
      design_filled = last_event.size() > 24 ? int'(last_event[24]) : -1;
      model_filled = rm_event_word(model_event, 24);
      note($sformatf("claim sweep: accept - release %0d, design slot %0d word 24 %0d, model slot %0d word 24 %0d",
                     reference + L_TRIG - 1 - released, design_slot, design_filled, slot, model_filled));
      if (design_slot != slot) begin
        disagree++;
        error($sformatf("run %0d: accept %0d cycles after the release of slot 0 claims slot %0d, model slot %0d",
                        run, reference + L_TRIG - 1 - released, design_slot, slot));
      end
    end
    note($sformatf("claim sweep: %0d runs, %0d slot choices differ from the model", runs, disagree));
    check_counters();
  endtask

  // aux limit: 640 aux samples take about 768 cycles, more than PRETRIG_LEN + 67
  task automatic test_rate_run_claim_sweep_aux();
    claim_sweep(2048, 640, 764, 14);
  endtask

  // photomultiplier limit: 96 aux samples take about 116 cycles, less than PRETRIG_LEN + 67
  task automatic test_rate_run_claim_sweep_pmt();
    claim_sweep(128, 96, 157, 12);
  endtask

  `TB_TEST("rate_run_aux_history", test_rate_run_aux_history)
  `TB_TEST("rate_run_claim_sweep_aux", test_rate_run_claim_sweep_aux)
  `TB_TEST("rate_run_claim_sweep_pmt", test_rate_run_claim_sweep_pmt)
`endif
