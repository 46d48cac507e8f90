  // requests and counter commands where the interface manual gives one
  // outcome for any spacing of the controller's accesses

  // accesses driven at the pins on planned edges. After bfm.step() the edge
  // just passed is pin_edge, and bfm.sampled_wait is bus_wait_n at that edge.
  // A write leaves bus_cs_n low, so an access with gap 0 has its address
  // phase on the edge after the last word taken, and a gap of g puts g edges
  // with bus_cs_n high in between. With the COMMAND word taken at W, a read
  // with gap g therefore has its address phase at W + g + 1. Called in one
  // time step, the bus model's own tasks put a read at W + 1 (write_read), at
  // W + 2 (write, read) or at W + 2 + n (write, idle(n), read), but a second
  // write word no earlier than W + 3, so the cases below drive the pins and
  // check the edges they got.
  longint pin_edge = 0;
  always @(posedge bus_clk) pin_edge++;

  task automatic pin_gap(int cycles);
    bfm.bus_cs_n = 1'b1;
    bfm.bus_ale = 1'b0;
    bfm.ad_enable = 0;
    repeat (cycles) bfm.step();
  endtask

  task automatic pin_address(logic [15:0] address, bit read, output longint at);
    bfm.bus_cs_n = 1'b0;
    bfm.bus_ale = 1'b1;
    bfm.bus_rnw = read;
    bfm.ad_drive = address;
    bfm.ad_enable = 1;
    bfm.step();
    at = pin_edge;
    bfm.bus_ale = 1'b0;
  endtask

  task automatic pin_write(logic [15:0] address, logic [15:0] data [$], int gap, output longint taken);
    longint at;
    int waited;
    if (gap > 0) pin_gap(gap);
    pin_address(address, 0, at);
    foreach (data[i]) begin
      bfm.ad_drive = data[i];
      waited = 0;
      do begin
        bfm.step();
        waited++;
      end while (bfm.sampled_wait !== 1'b1 && waited < 80);
      if (bfm.sampled_wait !== 1'b1) error($sformatf("write of 0x%04h: word %0d not taken in 80 edges", address, i));
    end
    taken = pin_edge;
  endtask

  // a read of count words, each waiting at most limit edges; the bus is
  // released after it
  task automatic pin_read(logic [15:0] address, int count, int limit, int gap, output longint at,
                          ref logic [15:0] words [$], ref int waits [$]);
    int waited;
    if (gap > 0) pin_gap(gap);
    pin_address(address, 1, at);
    bfm.ad_enable = 0;
    bfm.step();
    for (int i = 0; i < count; i++) begin
      waited = 0;
      forever begin
        bfm.step();
        if (bfm.sampled_wait === 1'b1 || waited >= limit) break;
        waited++;
      end
      if (bfm.sampled_wait !== 1'b1) break;
      words.push_back(bfm.sampled_ad);
      waits.push_back(waited);
    end
    pin_gap(2);
  endtask

  function automatic string word_list(logic [15:0] words [$], int waits [$]);
    string text = "";
    foreach (words[i]) text = {text, $sformatf(" 0x%04h", words[i]), i < waits.size() && waits[i] > 0 ?
                               $sformatf("(%0d waits)", waits[i]) : ""};
    return words.size() == 0 ? " none" : text;
  endfunction

  // owed 0x5A02 and a stop of the readout link

  // a clk_sdram reset that started after falls releases, then SDRAM_READY
  // and 2 us
  task automatic sdram_recover(int falls, string name);
    real begun = $realtime;
    bit ok;
    while (reset_falls[2] == falls && $realtime - begun < 10000.0) @(posedge bus_clk);
    require_named({"sdram_release_", name}, reset_falls[2] != falls, "clk_sdram did not leave reset within 10 us");
    bfm.sync();
    poll(REG_STATUS, 16'h0004, 16'h0004, 500, {name, ": SDRAM_READY"}, ok);
    bfm.idle(80);
  endtask

  task automatic sdram_stop(string name);
    int falls = reset_falls[2];
    sdram.reset_hint();
    command(1 << CMD_RESET_SDRAM);
    sdram_recover(falls, name);
  endtask

  // RESET_SDRAM taken at edge W and four words of the data port read from
  // an address phase at W + offset. The port owes one 0x5A02 before, the
  // read takes it, and the stop of the link during the read owes the next.
  task automatic stop_in_owed_read(string name, int offset);
    logic [15:0] words [$];
    int waits [$];
    longint taken, at;
    bit same = 1;
    int falls = reset_falls[2];
    sdram.reset_hint();
    bfm.sync();
    pin_write(REG_COMMAND, '{16'(1 << CMD_RESET_SDRAM)}, 0, taken);
    pin_read(EVENT_DATA_PORT, 4, 40, offset - 1, at, words, waits);
    note($sformatf("%s: RESET_SDRAM taken at edge W, data port read at W + %0d gave%s", name, at - taken,
                   word_list(words, waits)));
    require_named({"placement_", name}, at == taken + offset,
                  $sformatf("%s: the read's address phase is at W + %0d, W + %0d planned", name, at - taken, offset));
    foreach (words[i]) if (words[i] != STREAM_SDRAM_RESET) same = 0;
    require_named({"stop_words_", name}, words.size() == 4 && same && waits[0] == 0,
                  $sformatf("%s: the read across the stop gave%s, four words of 0x5A02, the first without wait, expected",
                            name, word_list(words, waits)));
    sdram_recover(falls, name);
  endtask

  // the owed word without wait and, with empty set, then an empty port
  task automatic expect_owed(string name, bit empty);
    logic [15:0] value, irq;
    int waited;
    port_word(value, waited);
    read_register(REG_IRQ_STATUS, irq);
    require_named({"owed_after_stop_", name}, value == STREAM_SDRAM_RESET && waited == 0 && !irq[4],
                  $sformatf("%s: the data port gave 0x%04h after %0d waits (IRQ_STATUS 0x%04h), one owed 0x5A02 without wait expected",
                            name, value, waited, irq));
    if (irq[4]) clear_access_error();
    if (!empty) return;
    port_word(value, waited);
    read_register(REG_IRQ_STATUS, irq);
    require_named({"empty_after_owed_", name}, value == ACCESS_ERROR_WORD && waited >= 1000 && irq[4],
                  $sformatf("%s: the next read gave 0x%04h after %0d waits (IRQ_STATUS 0x%04h), 0xDEAD after the 1,024-edge wait expected",
                            name, value, waited, irq));
    clear_access_error();
  endtask

  task automatic test_owed_word_stop();
    logic [15:0] words [$];
    int waits [$];
    longint start, taken, at;
    int offsets [4] = '{1, 3, 4, 5};
    int falls;
    bit ok;
    bring_up(64, 16);
    follow_sdram_reset = 1;

    sdram_stop("d2");
    stop_in_owed_read("d2", 2);
    expect_owed("d2", 1);

    // the first stop cuts the stream of event 0 after ten words; the words
    // fetched before it are read during the reset, so that the read across
    // the second stop finds only the owed word
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);
    wait_events(1, 500, ok);
    stream_start(0, 10);
    sdram.reset_hint();
    falls = reset_falls[2];
    bfm.sync();
    pin_write(REG_COMMAND, '{16'(1 << CMD_RESET_SDRAM)}, 0, taken);
    pin_read(EVENT_DATA_PORT, 10, 40, 5, at, words, waits);
    note($sformatf("cut: data port read at W + %0d in the reset gave%s", at - taken, word_list(words, waits)));
    check_burst(words, STREAM_SDRAM_RESET, 4, "cut: read in the reset");
    sdram_recover(falls, "cut");
    stop_in_owed_read("cut", 2);
    expect_owed("cut", 1);

    // the read's address phase at every offset from W + 1 to W + 5
    foreach (offsets[i]) begin
      string name = $sformatf("d%0d", offsets[i]);
      sdram_stop(name);
      stop_in_owed_read(name, offsets[i]);
      expect_owed(name, 0);
    end
    report_checks();
  endtask

  // requests chained on the bus

  // EVENT_REQ = 0 and EVENT_REQUEST taken at edge W, then chained at once:
  // a second request at W + 2 (case a), EVENT_REQ = 1 at W + 2 and W + 3 and
  // a second request at W + 5 (case b), or requests at W + 2 and W + 4
  // (case c). Event 0's stream comes first, then one 0x5A03 per further
  // request.
  task automatic chained_requests(string name);
    logic [15:0] request_word = 16'(1 << CMD_EVENT_REQUEST);
    logic [15:0] words [$];
    logic [15:0] value;
    longint taken [$];
    longint edge_taken;
    int want [$];
    int total = stream_total();
    int waited, busy;
    bit ok, placed, timed_out;
    poll(REG_STATUS, 16'h1000, 16'h0000, 100, {name, ": READOUT_BUSY clear"}, ok);
    bfm.write32(REG_EVENT_REQ_LO, 32'd0);

    bfm.sync();
    pin_write(REG_COMMAND, '{request_word}, 0, edge_taken);
    taken.push_back(edge_taken);
    if (name == "b") begin
      pin_write(REG_EVENT_REQ_LO, '{16'd1, 16'd0}, 0, edge_taken);
      taken.push_back(edge_taken);
    end
    pin_write(REG_COMMAND, '{request_word}, 0, edge_taken);
    taken.push_back(edge_taken);
    if (name == "c") begin
      pin_write(REG_COMMAND, '{request_word}, 0, edge_taken);
      taken.push_back(edge_taken);
    end
    pin_gap(1);
    if (name == "b") want = '{0, 3, 5};
    else if (name == "c") want = '{0, 2, 4};
    else want = '{0, 2};
    placed = taken.size() == want.size();
    foreach (taken[i]) if (placed && taken[i] - taken[0] != want[i]) placed = 0;
    require_named({"placement_", name}, placed,
                  $sformatf("%s: words taken at W + %0d, W + %0d%s, planned W + %0d, W + %0d%s", name, 0,
                            taken[1] - taken[0], taken.size() > 2 ? $sformatf(", W + %0d", taken[2] - taken[0]) : "",
                            want[0], want[1], want.size() > 2 ? $sformatf(", W + %0d", want[2]) : ""));

    bfm.read_port(total + 1, 128, 0, 8, words, timed_out);
    ok = !timed_out && words.size() == total + 1 && words[0] == STREAM_OK;
    if (ok) begin
      stream_words = words[1:total];
      ok = stream_matches(name);
    end
    require_named({"stream_", name}, ok, $sformatf("%s: the first request's stream is not 0x5A00 and the model's event 0",
                                                   name));

    busy = name == "c" ? 2 : 1;
    for (int i = 1; i <= busy; i++) begin
      port_word(value, waited);
      require_named($sformatf("busy_word_%s%0d", name, i), value == STREAM_BUSY && waited < 1024,
                    $sformatf("%s: word %0d after the trailer is 0x%04h after %0d waits, 0x5A03 expected", name, i,
                              value, waited));
      if (value == ACCESS_ERROR_WORD) clear_access_error();
    end
    read_register(SDRAM_BASE + 16'h0002, value);
    require_named({"read_status_", name}, value == READ_STATUS_BUSY,
                  $sformatf("%s: READ_STATUS 0x%04h after the busy answer, 0x%04h expected", name, value,
                            READ_STATUS_BUSY));
  endtask

  task automatic test_request_chained();
    string cases [3] = '{"a", "b", "c"};
    longint start;
    bit ok;
    bring_up(64, 16);
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 2000, 2000, 3'b110);
    wait_until(start + 2300);
    wait_events(2, 500, ok);

    foreach (cases[i]) chained_requests(cases[i]);

    link_flag_expected = 0;
    link_flag_event = 0;
    read_event(1, ok);
    require_named("next_request", ok, "the single request after the chained ones is not served with the model's event 1");
    report_checks();
  endtask

  // LOST_COUNT and CLEAR_COUNTERS

  // seven one-sample T1 hits 10 cycles apart on the photomultipliers in
  // turn: four claim the four slots and three are lost
  task automatic lost_burst(string name);
    logic [31:0] accepted;
    logic [15:0] lost, holdoff, irq;
    longint start = ahead(300);
    for (int i = 0; i < 7; i++) pulse(i % 3, start + 10 * i, 1200, 1);
    wait_until(start + 2400);
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    read_register(SYS_BASE + 16'h000D, holdoff);
    read_register(REG_IRQ_STATUS, irq);
    require_named({"counts_", name}, accepted == 7 && lost == 3 && holdoff == 0,
                  $sformatf("%s: TRIGGER_COUNT %0d, LOST_COUNT %0d, HOLDOFF_COUNT %0d, 7, 3 and 0 expected", name,
                            accepted, lost, holdoff));
    require_named({"lost_irq_", name}, irq[6], $sformatf("%s: IRQ_STATUS 0x%04h, LOST expected", name, irq));
  endtask

  task automatic test_lost_count_clear();
    logic [31:0] accepted;
    logic [15:0] lost, holdoff, irq;
    longint model_accepted, model_lost, model_holdoff;
    bit ok;
    bring_up(64, 16);
    configure("T1_THRESHOLD", 1000);
    configure("T1_STRETCH", 1);
    configure("T1_COINC", 1);
    configure("TRIG_MASK", 1 << TYPE_T1);
    apply();
    wait_cycles(400);

    lost_burst("before_clear");
    bfm.write(REG_IRQ_STATUS, 16'h0040);
    clear_counters();
    wait_cycles(120);
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    read_register(SYS_BASE + 16'h000D, holdoff);
    read_register(REG_IRQ_STATUS, irq);
    require_named("counters_cleared", accepted == 0 && lost == 0 && holdoff == 0,
                  $sformatf("1 us after CLEAR_COUNTERS: TRIGGER_COUNT %0d, LOST_COUNT %0d, HOLDOFF_COUNT %0d, all 0 expected",
                            accepted, lost, holdoff));
    require_named("no_lost_irq_from_clear", !irq[6],
                  $sformatf("IRQ_STATUS 0x%04h after CLEAR_COUNTERS, LOST clear expected", irq));

    // the four events written free their slots for the next burst
    wait_events(4, 200, ok);
    bfm.idle(80);
    lost_burst("after_clear");

    wait_model();
    rm_counters(sys_cycle - LAG, model_accepted, model_lost, model_holdoff);
    note($sformatf("model after the second burst: accepted %0d, lost %0d, holdoff %0d", model_accepted, model_lost,
                   model_holdoff));
    require_named("model_counters", model_accepted == 7 && model_lost == 3 && model_holdoff == 0,
                  $sformatf("the model counts %0d accepted, %0d lost and %0d merged after the clear, 7, 3 and 0 expected",
                            model_accepted, model_lost, model_holdoff));
    report_checks();
  endtask
