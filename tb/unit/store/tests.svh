  // one trigger, trace and header against the stream
  task automatic test_basic();
    int unsigned id;
    trigger_in(1000);
    wait_written(1);
    read_event(0, id, 1, 0);
    trigger_in(300);
    wait_written(2);
    read_event(1, id, 0, 0);
  endtask

  // two triggers 1 us apart, and a third inside both post-trigger times
  task automatic test_r1_overlap();
    int unsigned id;
    int unsigned start;
    start = cycle + 500;
    trigger_at(start);
    trigger_at(start + 120);
    trigger_at(start + 180);
    wait_written(3);
    for (int n = 0; n < 3; n++) begin
      read_event(n, id, n == 0, 0);
      if (id != 1 + n)
        fail($sformatf("event %0d holds trigger %0d", n, id));
    end
    if (lost_count != 0) fail("trigger lost");
  endtask

  // a freed slot is claimable only after PRETRIG_LEN + L_TRIG samples
  task automatic test_refill();
    int unsigned id;
    int unsigned released;
    sdram_hold = 1;
    for (int i = 0; i < 4; i++)
      trigger_in(400 + 400 * i);
    wait (pending.size() == 0);
    wait_sys(400);
    for (int s = 0; s < 4; s++)
      if (state_of(s) != 3'd4) fail($sformatf("slot %0d not handed over", s));

    // let one copy through, then hold the others
    sdram_hold = 0;
    wait (slot_state[2:0] == 3'd1);
    sdram_hold = 1;
    released = cycle;

    // claim 80 samples after release is too early, claim 230 samples after is not
    trigger_at(released + 80 - 63);
    trigger_at(released + 230 - 63);
    wait (pending.size() == 0);
    wait_sys(10);
    if (lost_count != 1) fail($sformatf("lost count %0d, expected 1", lost_count));
    if (state_of(0) != 3'd3 && state_of(0) != 3'd4) fail("slot 0 not claimed by the late trigger");

    sdram_hold = 0;
    wait_written(5);
    for (int n = 1; n < 4; n++)
      read_event(n, id, 0, 0);
    read_event(4, id, 0, 1);
    if (id != 6) fail($sformatf("event 4 holds trigger %0d", id));
  endtask

  // a trigger that finds every slot busy is counted and reported
  task automatic test_lost();
    int unsigned id;
    sdram_hold = 1;
    for (int i = 0; i < 6; i++)
      trigger_in(400 + 400 * i);
    wait (pending.size() == 0);
    wait_sys(100);
    if (lost_count != 2) fail($sformatf("lost count %0d, expected 2", lost_count));
    sdram_hold = 0;
    wait_written(4);
    wait_idle();
    trigger_in(500);
    wait_written(5);
    for (int n = 1; n < 4; n++)
      read_event(n, id, 0, 0);
    read_event(4, id, 0, 2);
  endtask

  // CLEAR_COUNTERS clears the lost count without a loss pulse, and a loss whose accept
  // falls in the cycle of the clear counts after it, as TRIGGER_COUNT does
  task automatic test_lost_clear();
    int unsigned start;
    int unsigned pulses;
    sdram_hold = 1;
    for (int i = 0; i < 6; i++)
      trigger_in(400 + 400 * i);
    wait (pending.size() == 0);
    wait_sys(100);
    if (lost_count != 2) fail($sformatf("lost count %0d, expected 2", lost_count));
    if (counted_pulses != 2) fail($sformatf("%0d loss pulses, expected 2", counted_pulses));

    pulses = counted_pulses;
    clear_cycle = cycle + 10;
    wait_sys(40);
    if (lost_count != 0) fail($sformatf("lost count %0d after the clear, expected 0", lost_count));
    if (counted_pulses != pulses) fail("the clear made a loss pulse");

    // accept offset from the clear: -1 is cleared, 0 and +1 are kept
    for (int offset = -1; offset <= 1; offset++) begin
      start = cycle + 100;
      trigger_at(start);
      clear_cycle = start + 63 - offset;
      wait_sys(200);
      if (lost_count != (offset >= 0 ? 1 : 0))
        fail($sformatf("lost count %0d with the accept %0d cycles after the clear, expected %0d",
                       lost_count, offset, offset >= 0 ? 1 : 0));
      clear_cycle = cycle + 10;
      wait_sys(40);
      if (lost_count != 0) fail($sformatf("lost count %0d after a clear alone", lost_count));
    end
    if (counted_pulses != pulses + 3) fail($sformatf("%0d loss pulses, expected %0d", counted_pulses, pulses + 3));
    sdram_hold = 0;
    wait_written(4);
  endtask

  // requests that follow one another while the first still crosses: the first stream,
  // then one busy word for each further request, then a single request as usual
  task automatic test_chained_requests();
    int unsigned id;
    logic [15:0] s [$];
    logic [15:0] all [$];
    trigger_in(400);
    trigger_in(800);
    wait_written(2);
    for (int gap = 1; gap <= 4; gap++) begin
      wait (!event_request_busy);
      @(posedge clk_bus);
      words.delete();
      for (int r = 0; r < 3; r++) begin
        event_number <= r == 0 ? 0 : 1;
        event_request <= 1;
        @(posedge clk_bus);
        event_request <= 0;
        repeat (gap - 1) @(posedge clk_bus);
      end
      collect(s);
      repeat (2000) @(posedge clk_bus);
      all = words;
      if (all.size() < 3 || all[all.size()-1] != STREAM_BUSY || all[all.size()-2] != STREAM_BUSY ||
          all[all.size()-3] != TRAILER_COMPLETE) begin
        fail($sformatf("requests %0d edges apart: %0d words ending %h %h %h, two busy words after the trailer expected",
                       gap, all.size(), all.size() > 2 ? all[all.size()-3] : 16'h0,
                       all.size() > 1 ? all[all.size()-2] : 16'h0, all.size() > 0 ? all[all.size()-1] : 16'h0));
        continue;
      end
      s = all[0:all.size()-3];
      check_event(s, 0, id, 1);
      if (read_status != 2'd3) fail($sformatf("read status %0d after the busy words", read_status));
    end
    read_event(1, id, 0, 0);
  endtask

  // clk_sdram reset alone with two handovers pending
  task automatic test_sdram_reset_pending();
    int unsigned id;
    sdram_hold = 1;
    trigger_in(400);
    trigger_in(600);
    wait (pending.size() == 0);
    wait_sys(400);
    if (state_of(0) != 3'd4 || state_of(1) != 3'd4) fail("handover not pending");
    reset_sdram(20);
    sdram_hold = 0;
    wait_sys(200);
    if (dropped_count != 2) fail($sformatf("dropped count %0d, expected 2", dropped_count));
    if (lost_count != 0) fail("dropped events counted as lost triggers");
    for (int s = 0; s < 4; s++)
      if (state_of(s) > 3'd2) fail($sformatf("slot %0d still claimed", s));
    trigger_in(500);
    wait_written(1);
    read_event(0, id, 1, 2);
    if (id != 3) fail($sformatf("event 0 holds trigger %0d", id));
  endtask

  // clk_sdram reset while a free toggle is in flight (model counterexample, one-sided reset)
  task automatic test_free_in_flight();
    int unsigned id;
    logic [15:0] lost_field;
    logic [15:0] s [$];
    trigger_in(400);
    wait (events_written == 1);
    reset_sdram(6);
    wait_sys(300);
    trigger_in(400);
    wait_written(1);
    request(0);
    collect(s);
    check_event(s, 0, id, 1);
    lost_field = s.size() > 12 ? s[12] : 16'hFFFF;
    if (lost_field != 0) fail($sformatf("lost field %0d, the written event counted as lost", lost_field));
    if (dropped_count != 0) fail($sformatf("dropped count %0d, expected 0", dropped_count));
    trigger_in(400);
    wait_written(2);
    read_event(1, id, 0, 0);
  endtask

  // clk_sys reset, then clk_sdram reset before the DMA has seen the first (model counterexample)
  task automatic test_sys_then_sdram_reset();
    int unsigned id;
    sdram_hold = 1;
    trigger_in(300);
    wait (pending.size() == 0);
    wait_sys(300);
    fork
      reset_sys(10);
      begin
        @(posedge clk_sdram);
        reset_sdram(10);
      end
    join
    sdram_hold = 0;
    wait_sys(400);
    trigger_in(400);
    wait_written(1);
    read_event(0, id, 1);
    if (id != 2) fail($sformatf("event 0 holds trigger %0d", id));
  endtask

  // clk_sys reset during a copy: the copy completes, clk_sys holds its slots meanwhile
  task automatic test_sys_reset_copy();
    int unsigned id;
    trigger_in(300);
    wait (copy_active);
    repeat (50) @(posedge clk_sdram);
    reset_sys(10);
    wait_written(1);
    wait_sys(400);
    read_event(0, id, 1, 0);
    trigger_in(400);
    wait_written(2);
    read_event(1, id, 1, 0);
  endtask

  // only the latest LATEST complete events can be requested
  task automatic test_window();
    int unsigned id;
    trace_len = 64;
    pretrig_len = 20;
    for (int i = 0; i < 7; i++) begin
      trigger_in(300);
      wait_written(i + 1);
    end
    expect_status(0, STREAM_NOT_AVAILABLE);
    expect_status(7 - LATEST - 1, STREAM_NOT_AVAILABLE);
    read_event(7 - LATEST, id, 0, 0);
    read_event(6, id, 0, 0);
    expect_status(7, STREAM_NOT_AVAILABLE);
    expect_status(100, STREAM_NOT_AVAILABLE);
    if (read_status != 2'd1) fail("read status");
  endtask

  // the writer overwrites the record being read: abort trailer, data up to it intact
  task automatic test_abort();
    int unsigned id;
    int index;
    trigger_t t;
    logic [15:0] s [$];
    trace_len = 512;
    pretrig_len = 100;
    for (int i = 0; i < 4; i++) begin
      trigger_in(300);
      wait_written(i + 1);
    end
    bus_hold = 1;
    request(4 - LATEST);
    repeat (3000) @(posedge clk_bus);
    if (!read_active) fail("read not stalled by the full readout fifo");
    for (int i = 0; i < RING - LATEST + 1; i++)
      trigger_in(300 + 1200 * i);
    wait_written(4 + RING - LATEST);
    wait (copy_active);
    repeat (200) @(posedge clk_sdram);
    bus_hold = 0;
    collect(s);
    if (s.size() < 2 || s[s.size()-1] != TRAILER_ABORTED)
      fail($sformatf("no abort trailer, %0d words", s.size()));
    else if (s[0] != STREAM_OK)
      fail("status");
    else begin
      index = find_trigger({s[9][10:0], s[8]});
      if (index < 0) fail("aborted stream header");
      else begin
        t = fired[index];
        for (int i = 33; i < s.size() - 1; i++)
          if (s[i] != expected_sample(t, (i - 33) / t.trace_length, (i - 33) % t.trace_length)) begin
            fail($sformatf("aborted stream word %0d: %h", i, s[i]));
            break;
          end
        $display("  aborted after %0d of %0d words", s.size(), 34 + 8 * t.trace_length);
      end
    end
    wait_written(5 + RING - LATEST);
    read_event(4 + RING - LATEST, id, 0, 0);
  endtask

  // requests around the writer's start on the requested record (needs LATEST = RING - 1)
  task automatic test_abort_sweep();
    int unsigned id;
    int unsigned complete_count;
    int unsigned aborted_count;
    int unsigned refused_count;
    logic [15:0] s [$];
    int index;
    trigger_t t;
    trace_len = 64;
    pretrig_len = 20;
    complete_count = 0;
    aborted_count = 0;
    refused_count = 0;
    for (int i = 0; i < RING; i++) begin
      trigger_in(200);
      wait_written(i + 1);
    end
    for (int delay = 0; delay < 900; delay += 15) begin
      int unsigned target;
      trigger_in(100);
      trigger_in(200);
      wait (copy_active == 1);
      repeat (delay) @(posedge clk_sdram);
      target = events_written - LATEST;
      request(target);
      collect(s);
      if (s.size() == 1 && s[0] == STREAM_NOT_AVAILABLE)
        refused_count++;
      else if (s.size() >= 2 && s[s.size()-1] == TRAILER_ABORTED) begin
        aborted_count++;
        if (s.size() > 34) begin
          index = find_trigger({s[9][10:0], s[8]});
          if (index < 0) fail("aborted stream header");
          else begin
            t = fired[index];
            for (int i = 33; i < s.size() - 1; i++)
              if (s[i] != expected_sample(t, (i - 33) / t.trace_length,
                                          (i - 33) % t.trace_length)) begin
                fail($sformatf("delay %0d: aborted stream word %0d", delay, i));
                break;
              end
          end
        end
      end else begin
        complete_count++;
        check_event(s, target, id);
      end
      wait_idle();
    end
    $display("  %0d complete, %0d aborted, %0d refused", complete_count, aborted_count, refused_count);
    if (aborted_count == 0) fail("sweep never hit the abort");
  endtask

  // clk_bus reset in the middle of a stream, then a clean stream
  task automatic test_bus_reset_stream();
    int unsigned id;
    trace_len = 512;
    pretrig_len = 100;
    trigger_in(300);
    trigger_in(1500);
    wait_written(2);
    bus_hold = 1;
    request(0);
    repeat (2000) @(posedge clk_bus);
    reset_bus(5);
    bus_hold = 0;
    read_event(1, id, 0, 0);
  endtask

  // clk_sdram reset in the middle of a stream: status word meanwhile, then service again
  task automatic test_sdram_reset_stream();
    int unsigned id;
    logic [15:0] s [$];
    trace_len = 512;
    pretrig_len = 100;
    trigger_in(300);
    wait_written(1);
    bus_hold = 1;
    request(0);
    repeat (1000) @(posedge clk_bus);
    @(posedge clk_sdram) rst_sdram <= 1;
    repeat (10) @(posedge clk_bus);
    if (!event_valid || event_data != STREAM_SDRAM_RESET) fail("no status word during clk_sdram reset");
    @(posedge clk_sdram) rst_sdram <= 0;
    words.delete();
    bus_hold = 0;
    repeat (200) @(posedge clk_bus);
    trigger_in(300);
    wait_written(1);
    read_event(0, id, 1, 0);
  endtask

  // first cycle after each reset ends
  task automatic test_first_cycle();
    int unsigned id;
    logic [15:0] s [$];
    trigger_in(300);
    wait_written(1);

    // clk_sys: a trigger in the first cycle is counted as lost
    fork
      reset_sys(10);
      begin
        wait (rst_sys);
        wait (!rst_sys);
        trigger_at(cycle - 63 + 1);
      end
    join
    wait_sys(600);
    $display("  after clk_sys reset: lost %0d, written %0d, slots %h", lost_count, events_written, slot_state);
    if (lost_count != 1) fail($sformatf("lost count %0d after clk_sys reset", lost_count));
    trigger_in(300);
    wait_written(2);
    read_event(1, id, 1, 1);

    // clk_sdram: a request in the first cycle gets an answer
    reset_sdram(10);
    $display("  request after clk_sdram reset");
    request(0);
    collect(s);
    if (s.size() != 1 || (s[0] != STREAM_NOT_AVAILABLE && s[0] != STREAM_SDRAM_RESET))
      fail($sformatf("request after clk_sdram reset: %0d words, first %h", s.size(), s[0]));

    // clk_bus: a request as soon as the port takes one
    trigger_in(300);
    wait_written(1);
    $display("  request after clk_bus reset");
    reset_bus(5);
    read_event(0, id, 1, 0);
  endtask

  // a dropped event gives back the lost count that its header carried
  task automatic test_dropped_carry();
    int unsigned id;
    sdram_hold = 1;
    for (int i = 0; i < 5; i++)
      trigger_in(400 + 400 * i);
    wait (pending.size() == 0);
    wait_sys(400);
    if (lost_count != 1) fail($sformatf("lost count %0d, expected 1", lost_count));

    // free slot 0 and claim it again, its header carries the lost trigger
    sdram_hold = 0;
    wait (slot_state[2:0] == 3'd1);
    sdram_hold = 1;
    trigger_in(400);
    wait (pending.size() == 0);
    wait_sys(200);
    if (slot_state[2:0] != 3'd4) fail("slot 0 not handed over again");

    // four claimed slots dropped, one of them carrying one lost trigger
    reset_sdram(20);
    sdram_hold = 0;
    wait_sys(300);
    if (dropped_count != 4) fail($sformatf("dropped count %0d, expected 4", dropped_count));
    trigger_in(400);
    wait_written(1);
    read_event(0, id, 1, 5);
  endtask

  // triggers while the auxiliary channels are dead, and the channels dying after a claim
  task automatic test_aux_dead();
    int unsigned id;
    wait_sys(1500);
    aux_dead = 1;
    aux_stop = aux_index;

    // four slots recorded before the stop, then one released while dead
    sdram_hold = 1;
    for (int i = 0; i < 4; i++)
      trigger_in(300 + 400 * i);
    wait (pending.size() == 0);
    wait_sys(400);
    sdram_hold = 0;
    wait_written(4);
    aux_filled = 64;
    for (int n = 0; n < 4; n++) begin
      read_event(n, id, n == 0, 0);
      if (id != 1 + n) fail($sformatf("event %0d holds trigger %0d", n, id));
    end
    wait_sys(400);
    trigger_in(100);
    wait_written(5);
    aux_filled = 0;
    read_event(4, id, 0, 0);
    if (id != 5) fail($sformatf("event 4 holds trigger %0d", id));

    // channels back, then dead again 100 cycles after the reference
    aux_dead = 0;
    aux_stop = -1;
    wait_sys(1500);
    trigger_in(40);
    wait_sys(140);
    aux_dead = 1;
    aux_stop = aux_index;
    wait_written(6);
    aux_filled = 64;
    read_event(5, id, 0, 0);
    if (id != 6) fail($sformatf("event 5 holds trigger %0d", id));
    if (lost_count != 0) fail("trigger lost");
  endtask

  // clk_sys reset with slot 0 recording its post-trigger samples
  task automatic test_sys_reset_recording();
    int unsigned id;
    trigger_in(300);
    wait (slot_state[2:0] == 3'd3);
    reset_sys(10);
    wait_sys(400);
    if (dropped_count != 1) fail($sformatf("dropped count %0d, expected 1", dropped_count));
    if (events_written != 0) fail("event written");
    trigger_in(400);
    wait_written(1);
    read_event(0, id, 1, 1);
    if (id != 2) fail($sformatf("event 0 holds trigger %0d", id));
  endtask

  // clk_sys reset with slot 0 being copied and slots 1 and 2 handed over behind it
  task automatic test_sys_reset_handed();
    int unsigned id;
    sdram_hold = 1;
    for (int i = 0; i < 3; i++)
      trigger_in(300 + 300 * i);
    wait (pending.size() == 0);
    wait_sys(300);
    if (!copy_active || state_of(1) != 3'd4 || state_of(2) != 3'd4) fail("slots not copied and handed");
    reset_sys(10);
    sdram_hold = 0;
    wait_written(1);
    wait_sys(400);
    if (dropped_count != 2) fail($sformatf("dropped count %0d, expected 2", dropped_count));
    read_event(0, id, 1, 0);
    if (id != 1) fail($sformatf("event 0 holds trigger %0d", id));
    trigger_in(400);
    wait_written(2);
    read_event(1, id, 1, 2);
    if (id != 4) fail($sformatf("event 1 holds trigger %0d", id));
  endtask

  // clk_sdram reset alone with slot 0 being copied, slots 1 and 2 handed over,
  // slot 3 recording and a trigger lost after its claim, so the lost field is 4 + 1
  task automatic test_sdram_reset_states();
    int unsigned id;
    sdram_hold = 1;
    for (int i = 0; i < 4; i++)
      trigger_in(300 + 300 * i);
    trigger_in(1240);
    wait (pending.size() == 0);
    if (state_of(3) != 3'd3 || !copy_active || state_of(1) != 3'd4 || state_of(2) != 3'd4)
      fail("slots not copied, handed and recording");
    reset_sdram(10);
    sdram_hold = 0;
    wait_sys(600);
    if (lost_count != 1) fail($sformatf("lost count %0d, expected 1", lost_count));
    if (dropped_count != 4) fail($sformatf("dropped count %0d, expected 4", dropped_count));
    trigger_in(400);
    wait_written(1);
    read_event(0, id, 1, 5);
    if (id != 6) fail($sformatf("event 0 holds trigger %0d", id));
  endtask

  // Both domains reset as by PLL0 losing lock: the resets are asserted between
  // edges and both clocks stop for 5 us. Slot 0 is being copied, slot 1 handed
  // over and slot 2 recording, and all three are counted in the next header.
  task automatic test_pll_reset_states();
    int unsigned id;
    sdram_hold = 1;
    for (int i = 0; i < 3; i++)
      trigger_in(300 + 300 * i);
    wait (pending.size() == 0);
    wait (slot_state[8:6] == 3'd3);
    if (!copy_active || state_of(1) != 3'd4) fail("slots not copied and handed");
    @(posedge clk_sys);
    #2.3;
    rst_sys = 1;
    rst_sdram = 1;
    clocks_stopped = 1;
    #5us;
    clocks_stopped = 0;
    sdram_hold = 0;
    fork
      begin
        repeat (20) @(posedge clk_sys);
        rst_sys <= 0;
      end
      begin
        repeat (20) @(posedge clk_sdram);
        rst_sdram <= 0;
      end
    join
    wait_sys(600);
    if (dropped_count != 3) fail($sformatf("dropped count %0d, expected 3", dropped_count));
    if (events_written != 0) fail("event written across the reset");
    trigger_in(400);
    wait_written(1);
    read_event(0, id, 1, 3);
    if (id != 4) fail($sformatf("event 0 holds trigger %0d", id));
  endtask

  task automatic run_test(string name);
    case (name)
      "basic": test_basic();
      "r1_overlap": test_r1_overlap();
      "refill": test_refill();
      "lost": test_lost();
      "lost_clear": test_lost_clear();
      "chained_requests": test_chained_requests();
      "sdram_reset_pending": test_sdram_reset_pending();
      "free_in_flight": test_free_in_flight();
      "sys_then_sdram_reset": test_sys_then_sdram_reset();
      "sys_reset_copy": test_sys_reset_copy();
      "window": test_window();
      "abort": test_abort();
      "abort_sweep": test_abort_sweep();
      "bus_reset_stream": test_bus_reset_stream();
      "sdram_reset_stream": test_sdram_reset_stream();
      "first_cycle": test_first_cycle();
      "dropped_carry": test_dropped_carry();
      "aux_dead": test_aux_dead();
      "sys_reset_recording": test_sys_reset_recording();
      "sys_reset_handed": test_sys_reset_handed();
      "sdram_reset_states": test_sdram_reset_states();
      "pll_reset_states": test_pll_reset_states();
      default: fail({"unknown test ", name});
    endcase
  endtask
