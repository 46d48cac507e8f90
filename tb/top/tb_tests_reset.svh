  // resets of one domain alone, and the flash bridge

  // +invert_reset_checks turns every check below into its opposite, so that
  // each one is seen to report a failure
  bit reset_invert = 0;
  int reset_checks = 0;
  int reset_failures = 0;
  initial reset_invert = $test$plusargs("invert_reset_checks");

  function automatic void require(bit condition, string message);
    reset_checks++;
    if (condition == reset_invert) begin
      reset_failures++;
      error(message);
    end
  endfunction

  task automatic report_checks();
    note($sformatf("%0d reset checks, %0d failed%s", reset_checks, reset_failures,
                   reset_invert ? " (inverted)" : ""));
  endtask

  // +plant_check=NAME reverses the named check of the counter and auxiliary
  // checks below, and +plant_check=all every one of them, so that each is
  // seen to fail with its own message
  string plant_check = "";
  int planted_failures = 0;
  initial begin
    void'($value$plusargs("plant_check=%s", plant_check));
    if (plant_check != "") error_limit = 500;
  end

  function automatic void require_named(string name, bit condition, string message);
    bit reverse = plant_check == "all" || plant_check == name;
    string text = {name, ": ", message};
    if (reverse) text = {text, " (planted)"};
    if (reverse && condition) planted_failures++;
    require(condition ^ reverse, text);
  endfunction

  // pins while a domain is in reset
  int bus_reset_cycles = 0;
  int bus_reset_pin_faults = 0;
  int sys_reset_cycles = 0;
  int sys_reset_trig_high = 0;
  bit pattern_in_reset = 0;
  localparam logic [15:0] RELEASE_PATTERN = 16'hC35A;

  always @(negedge bus_clk) if (probe_rst_bus === 1'b1) begin
    bus_reset_cycles++;
    if (bus_wait_n !== 1'b1 || bus_irq_n !== 1'b1) begin
      bus_reset_pin_faults++;
      if (bus_reset_pin_faults <= 3)
        note($sformatf("clk_bus in reset: wait_n %b irq_n %b", bus_wait_n, bus_irq_n));
    end
  end

  always @(negedge probe_clk_sys) if (probe_rst_sys === 1'b1) begin
    sys_reset_cycles++;
    if (trig_out !== 1'b0) sys_reset_trig_high++;
  end

  // while clk_bus is in reset in the data phase of a read, the controller
  // drives a pattern, and the bus model reports any other level as contention
  always @(posedge probe_rst_bus) if (pattern_in_reset && bfm.bus_cs_n === 1'b0 && !bfm.ad_enable) begin
    bfm.ad_drive = RELEASE_PATTERN;
    bfm.ad_enable = 1;
  end

  task automatic clear_access_error();
    bfm.write(REG_IRQ_STATUS, 16'h0010);
  endtask

  task automatic check_access_error(logic [15:0] address, logic [15:0] value, string what);
    logic [15:0] irq, error_address, status;
    read_register(REG_IRQ_STATUS, irq);
    read_register(REG_ERROR_ADDR, error_address);
    read_register(REG_STATUS, status);
    require(value == ACCESS_ERROR_WORD, $sformatf("%s: 0x%03h read 0x%04h, not 0xDEAD", what, address, value));
    require(irq[4] && status[11] && error_address == address,
            $sformatf("%s: IRQ_STATUS 0x%04h, STATUS 0x%04h, ERROR_ADDR 0x%04h after the 0xDEAD read", what, irq,
                      status, error_address));
  endtask

  task automatic check_no_access_error(logic [15:0] address, logic [15:0] value, string what);
    logic [15:0] irq;
    read_register(REG_IRQ_STATUS, irq);
    require(value != ACCESS_ERROR_WORD && !irq[4],
            $sformatf("%s: 0x%03h read 0x%04h with IRQ_STATUS 0x%04h", what, address, value, irq));
  endtask

  // a stream read in parts, each word compared with the model event of the
  // same timestamp; header words that follow the DMA timing or the numbering
  // and the auxiliary channels are left to the full readout
  logic [15:0] stream_words [$];
  longint stream_model = -1;

  function automatic bit stream_word_free(int i);
    int length = int'(config_value["TRACE_LEN"]) & ~15;
    if (i inside {1, 2, 4, 11, 15, 31}) return 1;
    return i >= HEADER_WORDS && (i - HEADER_WORDS) / length >= 6;
  endfunction

  function automatic int stream_total();
    return HEADER_WORDS + 8 * (int'(config_value["TRACE_LEN"]) & ~15) + 1;
  endfunction

  function automatic int stream_wrong(int first);
    int wrong = 0;
    for (int i = first; i < stream_words.size() && i < stream_total() - 1; i++)
      if (!stream_word_free(i) && int'(stream_words[i]) != rm_event_word(stream_model, i)) begin
        wrong++;
        if (wrong <= 4)
          note($sformatf("stream word %0d is 0x%04h, model 0x%04h", i, stream_words[i],
                         rm_event_word(stream_model, i)));
      end
    return wrong;
  endfunction

  task automatic stream_start(longint k, int count);
    logic [15:0] taken [$];
    logic [15:0] status;
    bit timed_out;
    stream_words.delete();
    stream_model = -1;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (!status[12]) break;
      bfm.idle(20);
    end
    bfm.write32(REG_EVENT_REQ_LO, 32'(k));
    command(1 << CMD_EVENT_REQUEST);
    bfm.idle(16);
    bfm.read_port(1 + count, 1 + count, 0, 0, taken, timed_out);
    require(!timed_out && taken.size() == 1 + count && taken[0] == STREAM_OK,
            $sformatf("event %0d: stream did not start with 0x5A00 and %0d words", k, count));
    if (taken.size() < HEADER_WORDS + 1) return;
    void'(taken.pop_front());
    stream_words = taken;
    if (link_flag_expected) link_flag_event = k;
    link_flag_expected = 0;
    stream_model = model_event_for(stream_words, k);
    require(stream_model >= 0, $sformatf("event %0d being read has no model event", k));
    if (stream_model >= 0)
      require(stream_wrong(0) == 0, $sformatf("event %0d: first %0d words differ from the model", k, count));
  endtask

  // the rest of the stream, checked against the model and ending in 0x5AF0
  task automatic stream_finish(string what);
    logic [15:0] taken [$];
    bit timed_out;
    int first = stream_words.size();
    int remaining = stream_total() - first;
    if (stream_model < 0) return;
    bfm.read_port(remaining, 128, 0, 8, taken, timed_out);
    foreach (taken[i]) stream_words.push_back(taken[i]);
    require(!timed_out && stream_words.size() == stream_total() && stream_wrong(first) == 0 &&
            stream_words[stream_total() - 1] == TRAILER_COMPLETE,
            $sformatf("%s: the rest of the stream (%0d words from word %0d) is not the model's", what, remaining, first));
  endtask

  // words of a burst that spanned a reset: a prefix that continues the
  // stream, then only the given word
  task automatic check_burst(logic [15:0] burst [$], logic [15:0] after, int minimum, string what);
    int cut = burst.size();
    int first = stream_words.size();
    int tail_bad = 0;
    foreach (burst[i])
      if (cut == burst.size() && burst[i] == after) cut = i;
    for (int i = cut; i < burst.size(); i++)
      if (burst[i] != after) tail_bad++;
    for (int i = 0; i < cut; i++) stream_words.push_back(burst[i]);
    note($sformatf("%s: %0d stream words, then %0d words of 0x%04h", what, cut, burst.size() - cut, after));
    require(stream_wrong(first) == 0, $sformatf("%s: words before the reset differ from the model", what));
    require(burst.size() - cut >= minimum && tail_bad == 0,
            $sformatf("%s: %0d of %0d words after the first 0x%04h are something else, %0d seen, at least %0d expected",
                      what, tail_bad, burst.size() - cut, after, burst.size() - cut, minimum));
  endtask

  task automatic check_lost_header(longint k, int lost, string what);
    bit ok;
    read_event(k, ok);
    if (last_event.size() < HEADER_WORDS) begin
      require(0, $sformatf("%s: event %0d could not be read", what, k));
      return;
    end
    note($sformatf("%s: event %0d header word 4 0x%04h, word 11 %0d", what, k, last_event[4], last_event[11]));
    if (last_model_event < 0)
      for (longint m = 0; m < rm_event_count(); m++)
        note($sformatf("model event %0d: second %0d count %0d, design second %0d count %0d", m,
                       {16'(rm_event_word(m, 6)), 16'(rm_event_word(m, 5))},
                       {16'(rm_event_word(m, 8)), 16'(rm_event_word(m, 7))}, {last_event[6], last_event[5]},
                       {last_event[8], last_event[7]}));
    require(int'(last_event[11]) >= lost,
            $sformatf("%s: event %0d counts %0d lost in word 11, at least %0d were lost", what, k, last_event[11],
                      lost));

    // lost field, numbering and link reset flag by the model's drop rule
    if (last_model_event >= 0) begin
      int model_flags = rm_event_word(last_model_event, 4);
      require(int'(last_event[11]) == rm_event_word(last_model_event, 11) &&
              int'(last_event[1]) == rm_event_word(last_model_event, 1) &&
              int'(last_event[2]) == rm_event_word(last_model_event, 2) && last_event[4][14] == model_flags[14],
              $sformatf("%s: event %0d word 11 %0d, number %0d, link reset flag %0d, model %0d, %0d, %0d", what, k,
                        last_event[11], {last_event[2], last_event[1]}, last_event[4][14],
                        rm_event_word(last_model_event, 11), rm_event_word(last_model_event, 1), model_flags[14]));
    end
  endtask

  // DROPPED_BY_RESET against the model, read at a quiet time
  task automatic check_dropped(string what);
    logic [15:0] value;
    longint model_dropped;
    wait_model();
    read_register(SDRAM_BASE + 16'h0004, value);
    model_dropped = rm_dropped_count(sys_cycle - LAG);
    note($sformatf("%s: DROPPED_BY_RESET %0d, model %0d", what, value, model_dropped));
    require(longint'(value) == model_dropped,
            $sformatf("%s: DROPPED_BY_RESET %0d, model %0d", what, value, model_dropped));
  endtask

  // every slot FREE, so that no copy is in progress
  task automatic wait_slots_free();
    bit ok;
    poll(SYS_BASE + 16'h000E, 16'h0FFF, 16'h0492, 3000, "every slot free", ok);
  endtask

  // trigger counters of clk_sys

  localparam logic [15:0] TRIGGER_COUNT_WORD = SYS_BASE + 16'h000A;
  localparam logic [15:0] LOST_COUNT_WORD = SYS_BASE + 16'h000C;
  localparam logic [15:0] HOLDOFF_COUNT_WORD = SYS_BASE + 16'h000D;
  localparam logic [15:0] SHAPE_COUNT_ADDRESS = SYS_BASE + 16'h0017;

  function automatic string counter_name(int i);
    case (i)
      0: return "TRIGGER_COUNT";
      1: return "LOST_COUNT";
      2: return "HOLDOFF_COUNT";
      default: return "SHAPE_COUNT";
    endcase
  endfunction

  function automatic string counter_list(longint counts [4]);
    return $sformatf("TRIGGER_COUNT %0d, LOST_COUNT %0d, HOLDOFF_COUNT %0d, SHAPE_COUNT %0d", counts[0], counts[1],
                     counts[2], counts[3]);
  endfunction

  task automatic read_trigger_counters(output longint counts [4]);
    logic [31:0] wide;
    logic [15:0] value;
    read_wide(TRIGGER_COUNT_WORD, wide);
    counts[0] = longint'(wide);
    read_register(LOST_COUNT_WORD, value);
    counts[1] = longint'(value);
    read_register(HOLDOFF_COUNT_WORD, value);
    counts[2] = longint'(value);
    read_wide(SHAPE_COUNT_ADDRESS, wide);
    counts[3] = longint'(wide);
  endtask

  // SHAPE_COUNT of the model is 0 in release 1
  task automatic model_trigger_counters(output longint counts [4]);
    rm_counters(sys_cycle - LAG, counts[0], counts[1], counts[2]);
    rm_shape_count(sys_cycle - LAG, counts[3]);
  endtask

  // the four counters against the model at a quiet time, and those of
  // nonzero (a bit per counter, TRIGGER_COUNT in bit 0) above 0
  task automatic check_trigger_counters(string what, string name, logic [3:0] nonzero);
    longint counts [4], model [4];
    bit equal = 1;
    wait_model();
    read_trigger_counters(counts);
    model_trigger_counters(model);
    foreach (counts[i]) if (counts[i] != model[i]) equal = 0;
    note($sformatf("%s: %s; model %s", what, counter_list(counts), counter_list(model)));
    require_named(name, equal, $sformatf("%s: %s, the model has %s", what, counter_list(counts), counter_list(model)));
    for (int i = 0; i < 4; i++)
      if (nonzero[i])
        require_named({name, "_nonzero"}, counts[i] != 0, $sformatf("%s: %s is 0, the traffic made it count", what,
                                                                    counter_name(i)));
  endtask

  // a T1 trigger at s with a MULT candidate at s + 2 merged into it, and
  // with lost set five coincidences 30 samples apart, the fifth finding
  // every slot busy
  task automatic counter_traffic(bit lost, output longint first);
    longint mask = config_value["TRIG_MASK"] | (1 << TYPE_T1) | (1 << TYPE_MULT);
    if (config_value["TRIG_MASK"] != mask) begin
      configure("TRIG_MASK", mask);
      apply();
      wait_cycles(400);
    end
    first = ahead(300);
    pulse(0, first, 1000, 2);
    pulse(1, first, 1000, 2);
    pulse(1, first + 2, 1800, 2);
    pulse(2, first + 2, 1800, 2);
    if (lost)
      for (int i = 0; i < 5; i++) coincidence(first + 600 + 30 * i, 2000, 3'b011);
    wait_until(first + (lost ? 1200 : 500));

    // a shape trigger on the same pulses may come first and take the T1
    if (!mask[TYPE_SHAPE]) expect_rise(first, "T1 with a MULT candidate merged two samples later");
  endtask

  // one burst from TRIGGER_COUNT to the end of SHAPE_COUNT, started in the
  // current bus cycle: every counter reads 0 and no word is 0xDEAD
  task automatic check_counters_cleared(string what);
    logic [15:0] words [$];
    logic [15:0] irq;
    bit timed_out, cleared;
    bfm.read_stream(TRIGGER_COUNT_WORD, 15, 200, words, timed_out);
    read_register(REG_IRQ_STATUS, irq);
    cleared = !timed_out && words.size() == 15;
    if (cleared) begin
      foreach (words[i]) if (words[i] == ACCESS_ERROR_WORD) cleared = 0;
      foreach (words[i]) if (i inside {0, 1, 2, 3, 13, 14} && words[i] != 16'h0000) cleared = 0;
    end
    if (words.size() == 15)
      note($sformatf("%s: TRIGGER_COUNT 0x%04h%04h, LOST_COUNT 0x%04h, HOLDOFF_COUNT 0x%04h, SHAPE_COUNT 0x%04h%04h, IRQ_STATUS 0x%04h",
                     what, words[1], words[0], words[2], words[3], words[14], words[13], irq));
    require_named("counters_first_cycle", cleared && !irq[4],
                  $sformatf("%s: the counters burst gave %0d words (time-out %0d), IRQ_STATUS 0x%04h; every counter must read 0",
                            what, words.size(), timed_out, irq));
  endtask

  // a read of each counter while a RESET_SYS of its own holds clk_sys in reset
  task automatic check_counters_in_reset(string what);
    logic [15:0] addresses [4] = '{TRIGGER_COUNT_WORD, LOST_COUNT_WORD, HOLDOFF_COUNT_WORD, SHAPE_COUNT_ADDRESS};
    logic [15:0] value;
    bit ok;
    foreach (addresses[i]) begin
      clear_access_error();
      command(1 << CMD_RESET_SYS);
      for (int wait_count = 0; wait_count < 40 && probe_rst_sys !== 1'b1; wait_count++) @(posedge bus_clk);
      require(probe_rst_sys === 1'b1, $sformatf("%s: clk_sys not in reset before the read of %s", what,
                                                 counter_name(i)));
      read_register(addresses[i], value);
      require_named("counters_in_reset", value == ACCESS_ERROR_WORD,
                    $sformatf("%s: %s reads 0x%04h during the clk_sys reset, not 0xDEAD", what, counter_name(i),
                              value));
      poll(REG_STATUS, 16'h0002, 16'h0002, 500, "sys ready", ok);
    end
  endtask

  // counters across a RESET_SYS with nothing in flight: nonzero before,
  // 0 from the first cycle after, and from 0 with the model afterwards
  task automatic counters_across_sys_reset(string what, logic [3:0] nonzero_before, logic [3:0] nonzero_after);
    longint first, written;
    bit ok;
    counter_traffic(nonzero_before[1], first);
    wait_slots_free();
    check_trigger_counters({what, ", before the reset"}, "counters_before", nonzero_before);

    clear_access_error();
    command(1 << CMD_RESET_SYS);
    wait_release(1, 100);
    check_counters_cleared({what, ", first cycle after the reset"});
    check_counters_in_reset(what);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);

    events_written(written);
    counter_traffic(0, first);
    check_trigger_counters({what, ", after the reset"}, "counters_after", nonzero_after);
    wait_events(written + 1, 2000, ok);
    read_events(written, written);
  endtask

  // register reset values, which clk_bus takes on with PLL0 out of lock
  task automatic config_reset_values();
    config_value["STABLE_TIME"] = 'h100000;
    config_value["ROUND_TRIP"] = 76;
    round_trip_correction = ROUND_TRIP_CORRECTION_RESET;
    config_value["PPS_PERIOD"] = 120000000;
    config_value["PPS_WINDOW"] = 12000;
    config_value["AUX_PPS_PERIOD"] = 100000000;
    config_value["AUX_PPS_WINDOW"] = 10000;
    config_value["TRACE_LEN"] = 2048;
    config_value["PRETRIG_LEN"] = 640;
    config_value["T1_THRESHOLD"] = 1000;
    config_value["T1_STRETCH"] = 4;
    config_value["T1_COINC"] = 3;
    config_value["TOT_THRESHOLD"] = 200;
    config_value["TOT_WINDOW"] = 120;
    config_value["TOT_OCCUPANCY"] = 13;
    config_value["TOT_COINC"] = 2;
    config_value["MULT_THRESHOLD"] = 1000;
    config_value["MULT_COINC"] = 2;
    config_value["AUX_THRESHOLD"] = 4095;
    config_value["AUX_ENABLE"] = 0;
    config_value["TRIG_MASK"] = 0;
    config_value["CONTROL"] = 6;
    for (int i = 0; i < 8; i++) begin
      config_value[$sformatf("PEDESTAL%0d", i)] = 0;
      config_value[$sformatf("GAIN%0d", i)] = 'h8000;
    end
    for (int i = 0; i < 3; i++) config_value[$sformatf("SWITCH%0d", i)] = 3900;
  endtask

  // clk_bus by bus_reset_n, during a burst of the event data port
  task automatic test_reset_bus();
    logic [15:0] value, status;
    logic [15:0] burst [$];
    longint start, during, written;
    bit ok, timed_out;
    int reads_before, cycles_before;
    bring_up(128, 32);

    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 1500, 2000, 3'b110);
    wait_until(start + 1900);
    wait_events(2, 500, ok);
    require(bus_irq_n === 1'b0, "no interrupt pending before the bus reset");
    stream_start(0, 48);

    // the reset falls in the ninth word of a 24-word burst, and a third
    // event triggers and is written while it lasts
    pattern_in_reset = 1;
    cycles_before = bus_reset_cycles;
    reads_before = bfm.reads;
    fork
      bfm.read_stream(EVENT_DATA_PORT, 24, 100, burst, timed_out);
      begin
        wait (bfm.reads >= reads_before + 8);
        @(posedge bus_clk);
        #(2.0);
        bfm.bus_reset_n = 1'b0;
        during = ahead(100);
        coincidence(during, 2000, 3'b101);
      end
    join
    check_burst(burst, RELEASE_PATTERN, 12, "burst into the bus reset");

    // a write while in reset must not be taken
    bfm.write(REG_SCRATCH, 16'h1234);
    bfm.write(REG_IRQ_ENABLE, 16'h007F);
    wait_until(during + 600);
    @(posedge bus_clk);
    #(2.0);
    bfm.bus_reset_n = 1'b1;
    wait_release(0, 10);
    read_register(REG_SCRATCH, value);
    require(value == 16'h0000, $sformatf("SCRATCH reads 0x%04h in the first cycle after the bus reset", value));
    require(bus_reset_cycles - cycles_before > 100 && bus_reset_pin_faults == 0,
            $sformatf("%0d of %0d cycles in reset with wait_n or irq_n low", bus_reset_pin_faults,
                      bus_reset_cycles - cycles_before));
    pattern_in_reset = 0;

    read_register(REG_ID, value);
    require(value == 16'hFEB0, $sformatf("ID reads 0x%04h after the bus reset", value));
    read_register(REG_T1_COINC, value);
    require(value == 16'd3, $sformatf("T1_COINC reads %0d after the bus reset, not its reset value 3", value));
    read_register(REG_IRQ_ENABLE, value);
    require(value == 16'h0000, $sformatf("IRQ_ENABLE reads 0x%04h after the bus reset", value));
    read_register(REG_STATUS, status);
    require(status[1] && status[2], $sformatf("STATUS 0x%04h after the bus reset, SYS_READY and SDRAM_READY expected", status));

    // clk_sys keeps its copy, so a twofold coincidence still triggers
    start = ahead(300);
    coincidence(start, 2000, 3'b110);
    wait_until(start + 400);
    expect_rise(during, "event during the bus reset");
    expect_rise(start, "twofold coincidence after the bus reset");

    link_reset_seen();
    check_model_events(4);
    wait_events(4, 500, ok);
    events_written(written);
    require(written == 4, $sformatf("%0d events written across the bus reset, 4 planned", written));
    read_events(0, 3);
    check_accounting();
    report_checks();
  endtask

  // clk_sys by COMMAND.RESET_SYS, with an event in its post-trigger time
  task automatic test_reset_sys_command();
    logic [15:0] value;
    logic [15:0] burst [$];
    longint start, lost_start, written;
    bit ok, timed_out, in_reset;
    int cycles_before;
    bring_up(256, 64);
    follow_sys_reset = 1;

    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 400);
    wait_events(1, 500, ok);
    stream_start(0, 40);
    clear_access_error();

    lost_start = ahead(300);
    coincidence(lost_start, 2000, 3'b011);
    wait_until(lost_start + L_CAP + L_TRIG + 30);
    cycles_before = sys_reset_cycles;
    command(1 << CMD_RESET_SYS);
    bfm.read_stream(EVENT_DATA_PORT, 6, 100, burst, timed_out);
    check_burst(burst, 16'h5A5A, 0, "burst during the clk_sys reset");
    in_reset = probe_rst_sys === 1'b1;
    read_register(SYS_BASE + 16'h000F, value);
    require(in_reset, "clk_sys left reset before the status read, so it is not checked");
    check_access_error(SYS_BASE + 16'h000F, value, "clk_sys in reset");
    require(sys_reset_cycles > cycles_before && sys_reset_trig_high == 0,
            $sformatf("trig_out high in %0d clk_sys cycles of reset", sys_reset_trig_high));
    poll(REG_STATUS, 16'h0002, 16'h0002, 500, "sys ready", ok);
    check_dropped("after the clk_sys reset with an event in its post-trigger time");

    // a second reset for the access in its first cycle after
    clear_access_error();
    command(1 << CMD_RESET_SYS);
    wait_release(1, 100);
    read_register(SYS_BASE + 16'h000F, value);
    check_no_access_error(SYS_BASE + 16'h000F, value, "first cycle after the clk_sys reset");
    poll(REG_STATUS, 16'h0002, 16'h0002, 500, "sys ready", ok);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    stream_finish("event 0 across the clk_sys resets");

    start = ahead(300);
    coincidence(start, 2000, 3'b110);
    wait_until(start + 600);
    expect_rise(lost_start, "event lost in the reset");
    expect_rise(start, "after the clk_sys reset");
    wait_model();
    wait_events(2, 500, ok);
    events_written(written);
    require(written == 2, $sformatf("%0d events written, the one in its post-trigger time must be lost", written));
    relaxed_numbering = 1;
    check_lost_header(1, 1, "first event after the clk_sys reset");
    require(last_event.size() > 4 && last_event[4][14], "first event after the clk_sys reset has no link reset flag");
    read_event(0, ok);
    counters_across_sys_reset("RESET_SYS", 4'b0111, 4'b0101);
    report_checks();
  endtask

  // clk_sys, clk_sdram and clk_bus by PLL0 losing lock
  task automatic test_reset_sys_pll();
    logic [15:0] value, status;
    logic [15:0] burst [$];
    longint start, lost_start, written, first;
    bit ok, timed_out;
    int falls [4];
    int reads_before, sys_before;
    bring_up(256, 64);
    follow_sys_reset = 1;
    follow_sdram_reset = 1;

    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 400);
    wait_events(1, 500, ok);

    // every trigger counter above 0 but SHAPE_COUNT
    counter_traffic(1, first);
    wait_slots_free();
    check_trigger_counters("before the PLL0 lock loss", "counters_before", 4'b0111);
    stream_start(0, 40);

    // the copy that clk_sys requests on release carries the register reset values
    config_reset_values();
    sdram.reset_hint();
    lost_start = ahead(200);
    coincidence(lost_start, 2000, 3'b011);
    wait_until(lost_start + L_CAP + L_TRIG + 10);
    foreach (falls[i]) falls[i] = reset_falls[i];
    sys_before = sys_reset_cycles;
    pattern_in_reset = 1;
    reads_before = bfm.reads;
    fork
      bfm.read_stream(EVENT_DATA_PORT, 24, 100, burst, timed_out);
      begin
        wait (bfm.reads >= reads_before + 8);
        bus_ppm = 30000.0;
        repeat (4) @(posedge bus_clk);
        bus_ppm = 0.0;
      end
    join
    check_burst(burst, RELEASE_PATTERN, 8, "burst into the PLL0 lock loss");

    // the counters in the first bus cycle after clk_bus and clk_sys have
    // both left reset, ID in the access after it
    wait_release(0, 100);
    if (probe_rst_sys === 1'b1) wait_release(1, 100);
    check_counters_cleared("first cycle after the PLL0 relock");
    read_register(REG_ID, value);
    require(value == 16'hFEB0, $sformatf("ID reads 0x%04h in the second access after the PLL0 relock", value));
    pattern_in_reset = 0;
    require(reset_falls[1] > falls[1] && reset_falls[2] > falls[2],
            "clk_sys or clk_sdram was not reset by the PLL0 lock loss");
    require(bus_reset_pin_faults == 0 && sys_reset_trig_high == 0 && sys_reset_cycles > sys_before,
            $sformatf("in reset: %0d bus cycles with wait_n or irq_n low, %0d clk_sys cycles with trig_out high",
                      bus_reset_pin_faults, sys_reset_trig_high));
    read_register(REG_STATUS, status);
    require(status[0], $sformatf("STATUS 0x%04h without PLL0_LOCK after the relock", status));
    read_register(REG_T1_COINC, value);
    require(value == 16'd3, $sformatf("T1_COINC reads %0d after the PLL0 relock, not its reset value 3", value));

    // the controller programs the board again
    default_config();
    apply();
    bfm.write(REG_IRQ_ENABLE, 16'h007F);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    poll(REG_STATUS, 16'h0004, 16'h0004, 3000, "sdram ready", ok);
    events_written(written);
    require(written == 0, $sformatf("EVENTS_WRITTEN %0d after the clk_sdram reset, the ring must be empty", written));
    link_reset_seen();
    wait_cycles(2 * pps_period);

    start = ahead(300);
    coincidence(start, 2000, 3'b110);
    wait_until(start + 600);
    expect_rise(lost_start, "event lost in the PLL0 lock loss");
    expect_rise(start, "after the PLL0 relock");
    wait_model();
    wait_events(1, 500, ok);
    relaxed_numbering = 1;
    check_lost_header(0, 1, "first event after the PLL0 relock");
    check_dropped("after the PLL0 relock");

    events_written(written);
    counter_traffic(0, first);
    check_trigger_counters("after the PLL0 relock", "counters_after", 4'b0101);
    wait_events(written + 1, 2000, ok);
    read_events(written, written);
    report_checks();
  endtask

  // clk_sdram by COMMAND.RESET_SDRAM while an event is copied and another
  // is streamed
  task automatic test_reset_sdram_command();
    logic [15:0] value, dropped, lost;
    logic [15:0] burst [$];
    logic [15:0] words [$];
    logic [31:0] wide, accepted;
    longint start, written_before, written_after;
    bit ok, timed_out, in_reset;
    bring_up(256, 64);
    follow_sdram_reset = 1;

    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 400);
    wait_events(1, 500, ok);
    stream_start(0, 40);

    // reset while the second event is being copied, and the stream's burst
    // in progress
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 260);
    events_written(written_before);
    sdram.reset_hint();
    command(1 << CMD_RESET_SDRAM);
    bfm.read_stream(EVENT_DATA_PORT, 12, 100, burst, timed_out);
    require(!timed_out, "the event data port waited during the clk_sdram reset");
    check_burst(burst, STREAM_SDRAM_RESET, 4, "burst into the clk_sdram reset");
    while (probe_rst_sdram === 1'b1) @(posedge bus_clk);
    read_register(SDRAM_BASE + 16'h0004, dropped);
    require(dropped >= 1 && dropped != ACCESS_ERROR_WORD,
            $sformatf("DROPPED_BY_RESET %0d with a copy in progress at the reset", dropped));

    // a status read while in reset
    clear_access_error();
    command(1 << CMD_RESET_SDRAM);
    in_reset = probe_rst_sdram === 1'b1;
    read_register(SDRAM_BASE + 16'h0003, value);
    require(in_reset, "clk_sdram left reset before the status read, so it is not checked");
    check_access_error(SDRAM_BASE + 16'h0003, value, "clk_sdram in reset");

    // the first cycle after a third reset
    clear_access_error();
    command(1 << CMD_RESET_SDRAM);
    wait_release(2, 100);
    read_wide(SDRAM_BASE + 16'h0000, wide);
    require(wide == 0, $sformatf("EVENTS_WRITTEN reads 0x%08h in the first cycle after the clk_sdram reset", wide));
    check_no_access_error(SDRAM_BASE, wide[15:0], "first cycle after the clk_sdram reset");
    bfm.read_stream(EVENT_DATA_PORT, 1, 40, words, timed_out);
    require(timed_out || words[0] == STREAM_SDRAM_RESET,
            $sformatf("event data port gave 0x%04h after the clk_sdram reset", words.size() > 0 ? words[0] : 0));

    poll(REG_STATUS, 16'h0004, 16'h0004, 3000, "sdram ready again", ok);
    link_reset_seen();
    start = ahead(400);
    coincidence(start, 2000, 3'b011);
    coincidence(start + 2500, 2000, 3'b110);
    wait_until(start + 2900);
    wait_model();
    wait_events(2, 2000, ok);
    events_written(written_after);
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    read_register(SDRAM_BASE + 16'h0004, value);
    note($sformatf("before the resets %0d written, dropped %0d (%0d after three resets), after %0d, %0d accepted, %0d lost",
                   written_before, dropped, value, written_after, accepted, lost));
    require(longint'(accepted) == written_before + dropped + written_after + lost,
            $sformatf("%0d triggers accepted, %0d written before, %0d dropped, %0d written after, %0d lost", accepted,
                      written_before, dropped, written_after, lost));
    relaxed_numbering = 1;
    check_lost_header(0, int'(dropped), "first event after the clk_sdram reset");
    read_events(1, written_after - 1);
    check_dropped("after three clk_sdram resets");
    report_checks();
  endtask

  // clk_aux by its clock stopping and returning
  task automatic test_reset_aux_clock();
    logic [15:0] value, status;
    logic [15:0] burst [$];
    longint start;
    bit ok, timed_out;
    int reads_before;
    bring_up(128, 32);
    configure("AUX_ENABLE", 3);
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
    apply();
    wait_cycles(2000);

    aux.source1.add_pulse(aux_pin + 200, 1500, 3);
    start = ahead(600);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 400);
    wait_events(2, 500, ok);
    stream_start(0, 48);

    // the clock stops during a burst
    reads_before = bfm.reads;
    fork
      bfm.read_stream(EVENT_DATA_PORT, 200, 100, burst, timed_out);
      begin
        wait (bfm.reads >= reads_before + 8);
        aux.stop_clock();
      end
    join
    check_burst(burst, 16'h5A5A, 0, "burst while clk_aux stops");
    wait_cycles(1500);

    clear_access_error();
    read_register(AUX_BASE + 16'h0000, value);
    check_access_error(AUX_BASE, value, "clk_aux stopped");
    read_register(REG_STATUS, status);
    require(status[10] && !status[3], $sformatf("STATUS 0x%04h with clk_aux stopped, AUX_DEAD expected", status));

    // photomultiplier triggers go on
    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);
    expect_rise(start, "twofold coincidence with clk_aux stopped");

    clear_access_error();
    aux_restart_pin = aux_pin + 1;
    aux.restart_clock();
    wait_release(3, 600);
    read_register(AUX_BASE + 16'h0002, value);
    check_no_access_error(AUX_BASE + 16'h0002, value, "first cycle after the clk_aux reset");
    require(value[0] == 1'b0, $sformatf("AUX_PPS_STATE 0x%04h in the first cycle after the clk_aux reset, not unlocked", value));
    poll(REG_STATUS, 16'h0400, 16'h0000, 500, "aux alive", ok);
    stream_finish("event 0 across the clk_aux reset");

    wait_cycles(2 * pps_period + 500);
    aux.source0.add_pulse(aux_pin + 300, 1500, 3);
    wait_cycles(1200);
    check_model_events(4);
    readout_all(4);
    check_accounting();
    require(aux_word_errors == 0, $sformatf("%0d auxiliary FIFO words did not follow the pins", aux_word_errors));
    report_checks();
  endtask

  // clk_sys reset alone with auxiliary samples flowing and the auxiliary
  // window locked: a soft trigger between the reset and the first auxiliary
  // sample after it, and one after the channels are back

  localparam int AUX_RESET_TRACE = 512;
  localparam int AUX_RESET_PRETRIG = 64;
  localparam int AUX_RESET_STABLE = 1500;

  // the claim in c_ref + 63 comes this many cycles before the earliest
  // return of the auxiliary domain
  localparam int AUX_RESET_CLAIM_MARGIN = 100;

  // auxiliary return and photomultiplier group completion closer than this
  // leave the auxiliary words after the reference undecided
  localparam int AUX_RESET_DECIDE = 40;

  typedef struct {
    longint cycle;
    logic [11:0] code0;
    logic [11:0] code1;
    logic dead;
    longint count;
  } aux_word_t;

  aux_word_t aux_words [$];
  bit aux_words_kept = 0;
  bit aux_reset_template = 0;

  always @(negedge probe_clk_sys)
    if (aux_words_kept && probe_aux_valid === 1'b1)
      aux_words.push_back('{sys_cycle, probe_aux_data0, probe_aux_data1, probe_aux_dead, longint'(probe_aux_count)});

  function automatic logic [15:0] aux_sample_word(aux_word_t word, int channel);
    logic [11:0] code = channel == 0 ? word.code0 : word.code1;
    if (word.dead) return 16'h8000;
    return {1'b0, code == 12'h000 || code == 12'hFFF, 2'b00, code};
  endfunction

  // the last auxiliary word at or before cycle, if it left after from
  function automatic int aux_reference_index(longint from, longint cycle);
    for (int i = aux_words.size() - 1; i >= 0; i--)
      if (aux_words[i].cycle <= cycle) return aux_words[i].cycle > from ? i : -1;
    return -1;
  endfunction

  function automatic logic [15:0] event_sample(int channel, int index);
    return last_event[HEADER_WORDS + channel * AUX_RESET_TRACE + index];
  endfunction

  // a soft trigger, with its reference cycle from the pin and its lead
  // over the cycle of the call
  task automatic soft_event(string what, output longint reference, output longint lead);
    int earlier = soft_references.size();
    longint called = sys_cycle;
    soft_trigger();
    while (soft_pending) @(posedge probe_clk_sys);
    reference = -1;
    lead = 0;
    if (soft_references.size() == earlier) begin
      error($sformatf("%s: the soft trigger did not fire", what));
      return;
    end
    reference = soft_references[earlier];
    lead = reference - called;
    note($sformatf("%s: soft trigger with c_ref %0d, %0d cycles after the command was started", what, reference,
                   lead));
  endtask

  // an event whose auxiliary reference is a live sample of the locked
  // auxiliary window, against the words that left the FIFO
  task automatic check_aux_reference(longint k, longint reference, longint from, string what);
    int j = aux_reference_index(from, reference);
    logic [26:0] count;
    logic [15:0] want [2];
    bit good;
    if (last_event.size() < HEADER_WORDS + 8 * AUX_RESET_TRACE) begin
      require_named("aux_normal_reference", 0, $sformatf("%s: event %0d could not be read", what, k));
      return;
    end
    if (j < 0) begin
      require_named("aux_normal_reference", 0, $sformatf("%s: no auxiliary word left the FIFO before c_ref %0d", what,
                                                         reference));
      return;
    end
    count = {last_event[10][10:0], last_event[9]};
    for (int ch = 0; ch < 2; ch++) want[ch] = aux_sample_word(aux_words[j], ch) | 16'h2000;
    good = !last_event[4][3] && !last_event[4][11] && last_event[24] == 16'(AUX_RESET_PRETRIG) &&
           longint'(count) == aux_words[j].count && event_sample(6, AUX_RESET_PRETRIG) == want[0] &&
           event_sample(7, AUX_RESET_PRETRIG) == want[1];
    require_named("aux_normal_reference", good,
                  $sformatf("%s: event %0d word 4 0x%04h, word 24 %0d, auxiliary count %0d, reference words 0x%04h 0x%04h; the word that left the FIFO in cycle %0d (c_ref %0d) gives count %0d, words 0x%04h 0x%04h, word 24 %0d and bits 3 and 11 clear",
                            what, k, last_event[4], last_event[24], count, event_sample(6, AUX_RESET_PRETRIG),
                            event_sample(7, AUX_RESET_PRETRIG), aux_words[j].cycle, reference, aux_words[j].count,
                            want[0], want[1], AUX_RESET_PRETRIG));
  endtask

  // the event without an auxiliary sample after a clk_sys reset
  task automatic check_no_aux_sample(longint k, longint reset_cycle, bit filled, string what);
    aux_word_t later [$];
    int bad = 0;
    string first_bad = "";
    if (last_event.size() < HEADER_WORDS + 8 * AUX_RESET_TRACE) begin
      require_named("aux_dead_flag", 0, $sformatf("%s: event %0d could not be read", what, k));
      return;
    end
    foreach (aux_words[i]) if (aux_words[i].cycle > reset_cycle) later.push_back(aux_words[i]);

    require_named("aux_dead_flag", last_event[4][3] == 1'b1,
                  $sformatf("%s: event %0d word 4 0x%04h, bit 3 (auxiliary channels dead) clear", what, k,
                            last_event[4]));
    require_named("aux_unlocked_flag", last_event[4][11] == 1'b1,
                  $sformatf("%s: event %0d word 4 0x%04h, bit 11 (no auxiliary sample) clear", what, k,
                            last_event[4]));
    require_named("aux_count_zero", last_event[9] == 16'h0000 && last_event[10] == 16'h0000,
                  $sformatf("%s: event %0d words 9 and 10 are 0x%04h 0x%04h, not 0", what, k, last_event[9],
                            last_event[10]));
    require_named("aux_history_zero", last_event[24] == 16'h0000,
                  $sformatf("%s: event %0d word 24 is %0d, not 0", what, k, last_event[24]));
    require_named("aux_reference_dead", event_sample(6, AUX_RESET_PRETRIG) == 16'hA000 &&
                                        event_sample(7, AUX_RESET_PRETRIG) == 16'hA000,
                  $sformatf("%s: event %0d channels 6 and 7 read 0x%04h 0x%04h at index PRETRIG_LEN, not 0xA000", what,
                            k, event_sample(6, AUX_RESET_PRETRIG), event_sample(7, AUX_RESET_PRETRIG)));

    // from PRETRIG_LEN + 1 on the samples after the reset in order, the
    // first of them dead, or 0x8000 where none arrived before the group closed
    for (int ch = 0; ch < 2; ch++)
      for (int i = AUX_RESET_PRETRIG + 1; i < AUX_RESET_TRACE; i++) begin
        int sample = i - AUX_RESET_PRETRIG;
        logic [15:0] want = 16'h8000;
        if (filled && sample > 1) want = sample <= later.size() ? aux_sample_word(later[sample - 1], ch) : 16'hXXXX;
        if (event_sample(6 + ch, i) !== want) begin
          if (bad == 0)
            first_bad = $sformatf("channel %0d index %0d reads 0x%04h, sample %0d after the reset gives 0x%04h",
                                  6 + ch, i, event_sample(6 + ch, i), sample, want);
          bad++;
        end
      end
    if (filled)
      require_named("aux_after_reset", bad == 0,
                    $sformatf("%s: event %0d has %0d auxiliary words from index PRETRIG_LEN + 1 on that are not the samples after the reset (%s)",
                              what, k, bad, first_bad));
    else
      require_named("aux_after_reset", bad == 0,
                    $sformatf("%s: event %0d has %0d auxiliary words from index PRETRIG_LEN + 1 on that are not 0x8000 (%s)",
                              what, k, bad, first_bad));
    require_named("link_reset_flag", last_event[4][14] == 1'b1,
                  $sformatf("%s: event %0d word 4 0x%04h, the first event after the reset without the link reset flag",
                            what, k, last_event[4]));
  endtask

  task automatic test_aux_after_sys_reset();
    longint references [3];
    longint lead, target, reset_cycle, release_cycle, back, completion;
    bit ok, filled;
    bring_up(AUX_RESET_TRACE, AUX_RESET_PRETRIG);
    configure("STABLE_TIME", AUX_RESET_STABLE);
    apply();
    follow_sys_reset = 1;
    relaxed_numbering = 1;
    aux_words_kept = 1;
`ifdef RELEASE2
    if (aux_reset_template) load_replayed_template();
`endif
    poll(AUX_BASE + 16'h0002, 16'h0001, 16'h0001, 400, "auxiliary window locked", ok);
    wait_cycles(4 * AUX_RESET_PRETRIG);

    // event 0 with a live auxiliary reference, copied before the reset
    soft_event("before the reset", references[0], lead);
    wait_events(1, 1000, ok);
    wait_slots_free();

    // the claim of event 1 falls before the auxiliary domain can leave reset
    command(1 << CMD_RESET_SYS);
    wait_release(1, 100);
    while (rst_sys_fall <= rst_sys_rise) @(negedge probe_clk_sys);
    reset_cycle = rst_sys_rise;
    release_cycle = rst_sys_fall;
    target = release_cycle + 256 + AUX_RESET_STABLE - L_TRIG + 1 - AUX_RESET_CLAIM_MARGIN;
    wait_until(target - lead);
    soft_event("between the reset and the first auxiliary sample after it", references[1], lead);

    // the first auxiliary word after the reset
    back = -1;
    for (int i = 0; i < 2000 && back < 0; i++) begin
      foreach (aux_words[w]) if (back < 0 && aux_words[w].cycle > reset_cycle) back = aux_words[w].cycle;
      if (back < 0) wait_cycles(20);
    end
    completion = references[1] + AUX_RESET_TRACE - AUX_RESET_PRETRIG - 1;
    note($sformatf("clk_sys reset in cycles %0d to %0d, event 1 c_ref %0d, claim %0d, first auxiliary word %0d, photomultiplier group complete about %0d",
                   reset_cycle, release_cycle, references[1], references[1] + L_TRIG - 1, back, completion));
    if (back < 0) begin
      error("no auxiliary word left the FIFO within 40,000 cycles of the clk_sys reset");
      return;
    end
    if (references[1] <= release_cycle || references[1] + L_TRIG - 1 >= back)
      error($sformatf("event 1 is not claimed between the reset and the first auxiliary word (c_ref %0d, release %0d, first word %0d)",
                      references[1], release_cycle, back));
    require_named("aux_return_time", back >= release_cycle + 256 + AUX_RESET_STABLE,
                  $sformatf("the first auxiliary word after the reset left the FIFO %0d cycles after clk_sys left reset, less than 256 + STABLE_TIME",
                            back - release_cycle));
    filled = completion >= back + AUX_RESET_DECIDE;
    if (!filled && back < completion + AUX_RESET_DECIDE)
      error($sformatf("the first auxiliary word (%0d) is within %0d cycles of the photomultiplier group's completion (%0d), so its auxiliary words are not decided",
                      back, AUX_RESET_DECIDE, completion));

    // event 2 once the auxiliary window is locked again and the slots hold
    // PRETRIG_LEN auxiliary samples
    wait_events(2, 1000, ok);
    poll(AUX_BASE + 16'h0002, 16'h0001, 16'h0001, 400, "auxiliary window locked again", ok);
    wait_slots_free();
    wait_cycles(4 * AUX_RESET_PRETRIG);
    soft_event("after the auxiliary channels are back", references[2], lead);
    wait_events(3, 1000, ok);

    // every event against the model, and the fields the specification states
    wait_model();
    read_event(0, ok);
    check_aux_reference(0, references[0], 0, "before the reset");
    read_event(1, ok);
    check_no_aux_sample(1, reset_cycle, filled, "no auxiliary sample after the reset");
    read_event(2, ok);
    check_aux_reference(2, references[2], reset_cycle, "after the auxiliary channels are back");
    require(events_compared == 3 && events_failed == 0,
            $sformatf("%0d of 3 events compared with the model, %0d differ", events_compared, events_failed));
    if (plant_check != "") note($sformatf("%0d checks reversed by +plant_check=%s", planted_failures, plant_check));
    report_checks();
  endtask

  // word 4 bit 11 and AUX_STATUS of events without an auxiliary sample:
  // clk_aux absent from power-up, then a clk_sys reset while clk_aux is
  // stopped with its window locked (timestamp section)
  task automatic check_without_aux_sample(longint k, string what);
    if (last_event.size() < HEADER_WORDS) begin
      require(0, $sformatf("%s: event %0d could not be read", what, k));
      return;
    end
    require(last_event[4][11] && last_event[4][3] && last_event[9] == 16'h0000 && last_event[10] == 16'h0000,
            $sformatf("%s: event %0d word 4 0x%04h, words 9 and 10 0x%04h 0x%04h; bits 3 and 11 set and words 9 and 10 equal to 0 expected",
                      what, k, last_event[4], last_event[9], last_event[10]));
  endtask

  task automatic check_aux_status(logic [15:0] want, string what);
    logic [15:0] value;
    read_register(SYS_BASE + 16'h0016, value);
    require(value == want, $sformatf("%s: AUX_STATUS 0x%04h, expected 0x%04h", what, value, want));
  endtask

  task automatic test_aux_stop_sys_reset();
    logic [15:0] value;
    longint start [2];
    bit ok;
    aux.stop_clock();
    bring_up(64, 16);
    relaxed_numbering = 1;
    configure("T1_COINC", 1);
    configure("AUX_PPS_WINDOW", 3);
    apply();
    wait_cycles(400);

    // clk_aux absent since power-up
    check_aux_status(16'h0002, "clk_aux absent from power-up");
    start[0] = ahead(300);
    pulse(0, start[0], 2000);
    wait_until(start[0] + 300);
    expect_rise(start[0], "PMT1 with clk_aux absent from power-up");

    // clk_aux starts, and one PPS edge, which the clk_sys window rejects,
    // locks the auxiliary window
    aux.restart_clock();
    wait_release(3, 600);
    poll(REG_STATUS, 16'h2400, 16'h0000, 500, "auxiliary channels alive with their copy", ok);
    wait_cycles(200);
    pps.glitch_at = sys_cycle + 20;
    poll(AUX_BASE + 16'h0002, 16'h0001, 16'h0001, 100, "auxiliary window locked", ok);
    check_aux_status(16'h0001, "auxiliary window locked");

    // clk_aux stops, then a clk_sys reset
    aux.stop_clock();
    poll(REG_STATUS, 16'h0400, 16'h0400, 100, "AUX_DEAD with clk_aux stopped", ok);
    follow_sys_reset = 1;
    command(1 << CMD_RESET_SYS);
    wait_release(1, 100);
    poll(REG_STATUS, 16'h0002, 16'h0002, 500, "sys ready", ok);
    poll(REG_STATUS, 16'h03F0, 16'h0070, 3000, "chips retrained", ok);
    wait_cycles(400);
    check_aux_status(16'h0002, "clk_sys reset with clk_aux stopped");
    start[1] = ahead(300);
    pulse(0, start[1], 2000);
    wait_until(start[1] + 300);
    expect_rise(start[1], "PMT1 after the clk_sys reset");

    wait_model();
    wait_events(2, 1000, ok);
    read_event(0, ok);
    check_without_aux_sample(0, "clk_aux absent from power-up");
    read_event(1, ok);
    check_without_aux_sample(1, "clk_sys reset with clk_aux stopped");
    require(events_compared == 2 && events_failed == 0,
            $sformatf("%0d of 2 events compared with the model, %0d differ", events_compared, events_failed));
    report_checks();
  endtask

  // each clk_adc by its DCO stopping, one chip at a time
  task automatic test_reset_adc(int chip);
    logic [15:0] value, status;
    logic [15:0] burst [$];
    longint start, stopped;
    int others [2];
    logic [2:0] pair, with_dead;
    bit ok, timed_out, wrong;
    int reads_before, k;
    others = '{(chip + 1) % 3, (chip + 2) % 3};
    pair = 3'b000;
    pair[others[0]] = 1'b1;
    pair[others[1]] = 1'b1;
    with_dead = 3'b000;
    with_dead[chip] = 1'b1;
    with_dead[others[0]] = 1'b1;
    bring_up(128, 32);

    start = ahead(400);
    coincidence(start, 2000, 3'b111);
    wait_until(start + 400);
    wait_events(1, 500, ok);
    stream_start(0, 48);

    reads_before = bfm.reads;
    fork
      bfm.read_stream(EVENT_DATA_PORT, 200, 100, burst, timed_out);
      begin
        wait (bfm.reads >= reads_before + 8);
        chip_clock(chip, 0);
        stopped = sys_cycle;
      end
    join
    check_burst(burst, 16'h5A5A, 0, "burst while the DCO stops");
    wait_cycles(600);
    require(probe_cap_dead[chip] === 1'b1 && dead_change[chip] >= stopped && dead_change[chip] <= stopped + 512,
            $sformatf("chip %0d dead from cycle %0d, DCO stopped in cycle %0d", chip, dead_change[chip], stopped));
    require(probe_cap_dead === (3'b001 << chip), $sformatf("dead mask %b with chip %0d stopped", probe_cap_dead, chip));
    read_register(REG_STATUS, status);
    require(status[7 + chip] && status[9:7] == (3'b001 << chip),
            $sformatf("STATUS 0x%04h with chip %0d stopped", status, chip));

    // the other chips keep triggering, the dead chip leaves the coincidence
    start = ahead(300);
    coincidence(start, 2000, pair);
    coincidence(start + 1000, 2000, with_dead);
    wait_until(start + 1400);
    expect_rise(start, "twofold coincidence of the live chips");
    wrong = 0;
    foreach (trig_rises[i])
      if (trig_rises[i] > start + 900 && trig_rises[i] < start + 1300) wrong = 1;
    require(!wrong, "a coincidence with the dead chip triggered");
    stream_finish("event 0 across the chip's reset");
    wait_events(2, 500, ok);
    read_event(1, ok);
    if (last_event.size() > HEADER_WORDS) begin
      int length = int'(config_value["TRACE_LEN"]) & ~15;
      int bad = 0;
      for (int ch = 2 * chip; ch < 2 * chip + 2; ch++)
        for (int i = 0; i < length; i++)
          if (last_event[HEADER_WORDS + ch * length + i] != (i == int'(last_event[13]) ? 16'hA000 : 16'h8000)) bad++;
      require(last_event[4][2:0] == (3'b001 << chip) && bad == 0,
              $sformatf("event with chip %0d dead: dead mask %b, %0d samples not 0x8000", chip, last_event[4][2:0], bad));
    end else
      require(0, "event with the chip dead could not be read");

    // return, and an access in the first cycle after the chip rejoins
    chip_clock(chip, 1);
    while (probe_cap_dead[chip] === 1'b1) @(probe_cap_dead or bus_clk);
    bfm.sync();
    read_register(SYS_BASE + 16'h0010 + chip, value);
    require(value != ACCESS_ERROR_WORD && value[0] && !value[3],
            $sformatf("CHIP_STATUS %0d reads 0x%04h in the first cycle after the chip rejoined", chip, value));

    // a pulse on the returned chip completes a coincidence at its own sample
    wait_cycles(600);
    start = ahead(300);
    pulse(others[0], start - 2, 2000);
    pulse(chip, start, 2000);
    wait_until(start + 400);
    expect_rise(start, "returned chip completes a coincidence");
    check_model_events(3);
    readout_all(3);
    report_checks();
  endtask

  task automatic test_reset_adc_a();
    test_reset_adc(0);
  endtask

  task automatic test_reset_adc_b();
    test_reset_adc(1);
  endtask

  task automatic test_reset_adc_c();
    test_reset_adc(2);
  endtask

  // flash bridge

  localparam logic [15:0] REG_FLASH_COMMAND = FLASH_BASE;
  localparam logic [15:0] REG_FLASH_STATUS = FLASH_BASE + 16'h0001;
  localparam logic [15:0] REG_FLASH_ADDRESS_LO = FLASH_BASE + 16'h0002;
  localparam logic [15:0] REG_FLASH_ADDRESS_HI = FLASH_BASE + 16'h0003;
  localparam logic [15:0] REG_FLASH_LENGTH = FLASH_BASE + 16'h0004;
  localparam logic [15:0] REG_FLASH_BUFFER = FLASH_BASE + 16'h0080;

  task automatic flash_wait(string what, output logic [15:0] status);
    real start = $realtime;
    do begin
      read_register(REG_FLASH_STATUS, status);
      if (status[0]) bfm.idle(20);
    end while (status[0] && $realtime - start < 2.0e6);
    require(!status[0], $sformatf("%s: bridge still busy after 2 ms", what));
  endtask

  task automatic flash_address(int address);
    bfm.write(REG_FLASH_ADDRESS_LO, 16'(address));
    bfm.write(REG_FLASH_ADDRESS_HI, 16'(address >> 16));
  endtask

  task automatic flash_command(int code, string what, output logic [15:0] status);
    bfm.write(REG_FLASH_COMMAND, 16'(code));
    flash_wait(what, status);
  endtask

  task automatic flash_buffer(int count, ref logic [7:0] bytes [$]);
    logic [15:0] words [$];
    bit timed_out;
    bytes.delete();
    bfm.read_stream(REG_FLASH_BUFFER, (count + 1) / 2, 4, words, timed_out);
    foreach (words[i]) begin
      bytes.push_back(words[i][7:0]);
      bytes.push_back(words[i][15:8]);
    end
  endtask

  function automatic logic [7:0] flash_pattern(int address);
    return 8'((address * 37) ^ (address >> 8) ^ 8'h5C);
  endfunction

  task automatic test_flash_bridge();
    logic [15:0] value, status;
    logic [15:0] block [$];
    logic [7:0] bytes [$];
    int mismatches, transactions, erases, programs;
    real command_time;
    localparam int FIELD_SECTOR = 'h130000;
    localparam int PAGE_ADDRESS = 'h130100;

    // contents of the sector to erase and of its protected neighbours
    for (int i = 0; i < 16; i++) flash.load(FIELD_SECTOR + i * 'h1000 + 7, 8'h00);
    flash.load(FIELD_SECTOR - 1, 8'h11);
    flash.load(FIELD_SECTOR + 'h10000, 8'h22);
    for (int i = 0; i < 256; i++) begin
      flash.load('h400000 + i, 8'(i));
      flash.load('h7FFF00 + i, 8'(~i));
      flash.load('hFFFF00 + i, 8'(i ^ 8'hA5));
    end

    bfm.reset(20);
    wait_release(0, 400);
    read_register(REG_FLASH_STATUS, value);
    require(value == 16'h0000, $sformatf("FLASH_STATUS 0x%04h in the first cycle after the bus reset", value));
    read_register(REG_FLASH_LENGTH, value);
    require(value == 16'd256, $sformatf("FLASH_LENGTH reset value %0d", value));

    // identification
    flash_command(5, "READ_ID", status);
    flash_buffer(3, bytes);
    require(bytes[0] == flash.identification[0] && bytes[1] == flash.identification[1] &&
            bytes[2] == flash.identification[2],
            $sformatf("READ_ID gives %02h %02h %02h", bytes[0], bytes[1], bytes[2]));
    require(status[3:1] == 3'b000 && status[15:8] == 8'h00, $sformatf("FLASH_STATUS 0x%04h after READ_ID", status));
    read_register(REG_FLASH_COMMAND, value);
    require(value == 16'd5, $sformatf("FLASH_COMMAND reads %0d after READ_ID", value));

    // erase of one sector of the field image, with a write while busy
    flash_address(FIELD_SECTOR + 'h8123);
    erases = flash.erases;
    bfm.write(REG_FLASH_COMMAND, 16'd3);
    command_time = $realtime;
    bfm.idle(200);
    read_register(REG_FLASH_STATUS, value);
    require(value[0] && flash.busy, $sformatf("FLASH_STATUS 0x%04h during the erase", value));
    bfm.write(REG_FLASH_COMMAND, 16'd1);
    read_register(REG_FLASH_STATUS, value);
    require(value[2] && value[0], $sformatf("FLASH_STATUS 0x%04h after a command written while busy", value));
    flash_wait("SECTOR_ERASE", status);
    require(flash.erases == erases + 1 && flash.subsector_erases == 0 && flash.last_ready > command_time &&
            $realtime > flash.last_ready, $sformatf("erase: %0d sector and %0d subsector erases, BUSY low at %.0f ns, flash ready at %.0f ns",
                                                   flash.erases - erases, flash.subsector_erases, $realtime,
                                                   flash.last_ready));
    mismatches = 0;
    for (int i = 0; i < 16; i++) if (flash.read_byte(FIELD_SECTOR + i * 'h1000 + 7) != 8'hFF) mismatches++;
    require(mismatches == 0 && flash.read_byte(FIELD_SECTOR - 1) == 8'h11 &&
            flash.read_byte(FIELD_SECTOR + 'h10000) == 8'h22,
            $sformatf("erase: %0d of 16 places in the sector not blank, or a neighbour sector changed", mismatches));

    // program one page and read it back
    block.delete();
    for (int i = 0; i < 128; i++)
      block.push_back({flash_pattern(PAGE_ADDRESS + 2 * i + 1), flash_pattern(PAGE_ADDRESS + 2 * i)});
    bfm.write_burst(REG_FLASH_BUFFER, block);
    bfm.write(REG_FLASH_LENGTH, 16'd0);
    flash_address(PAGE_ADDRESS);
    programs = flash.programs;
    flash_command(2, "PAGE_PROGRAM", status);
    require(flash.programs == programs + 1 && status[3:1] == 3'b000,
            $sformatf("PAGE_PROGRAM: %0d programs, FLASH_STATUS 0x%04h", flash.programs - programs, status));
    mismatches = 0;
    for (int i = 0; i < 256; i++) if (flash.read_byte(PAGE_ADDRESS + i) != flash_pattern(PAGE_ADDRESS + i)) mismatches++;
    require(mismatches == 0, $sformatf("PAGE_PROGRAM: %0d of 256 bytes in the flash differ", mismatches));

    // clear the buffer, then read back through the bridge
    block.delete();
    for (int i = 0; i < 128; i++) block.push_back(16'h0000);
    bfm.write_burst(REG_FLASH_BUFFER, block);
    flash_address(PAGE_ADDRESS);
    flash_command(1, "READ", status);
    flash_buffer(256, bytes);
    mismatches = 0;
    foreach (bytes[i]) if (bytes[i] != flash_pattern(PAGE_ADDRESS + i)) mismatches++;
    require(mismatches == 0 && bytes.size() == 256, $sformatf("READ back: %0d of %0d bytes differ", mismatches, bytes.size()));
    bfm.write(REG_FLASH_LENGTH, 16'd16);
    flash_address(PAGE_ADDRESS + 'h100);
    flash_command(1, "READ", status);
    flash_buffer(16, bytes);
    mismatches = 0;
    foreach (bytes[i]) if (bytes[i] != 8'hFF) mismatches++;
    require(mismatches == 0, $sformatf("READ of the erased page after it: %0d of 16 bytes not 0xFF", mismatches));

    // the fallback image and the jump table are refused without SPI traffic
    block.delete();
    for (int i = 0; i < 128; i++) block.push_back(16'h0000);
    bfm.write_burst(REG_FLASH_BUFFER, block);
    bfm.write(REG_FLASH_LENGTH, 16'd256);
    for (int i = 0; i < 6; i++) begin
      int address, code;
      case (i)
        0: begin address = 'h400000; code = 3; end
        1: begin address = 'h400000; code = 2; end
        2: begin address = 'h5A1234; code = 3; end
        3: begin address = 'h7FFF00; code = 2; end
        4: begin address = 'hFF0000; code = 3; end
        default: begin address = 'hFFFF00; code = 2; end
      endcase
      flash_address(address);
      transactions = flash.transactions;
      bfm.write(REG_FLASH_COMMAND, 16'(code));
      bfm.idle(100);
      read_register(REG_FLASH_STATUS, status);
      read_register(REG_FLASH_COMMAND, value);
      require(status[1] && !status[0] && flash.transactions == transactions && value == 16'(code),
              $sformatf("%s at 0x%06h: FLASH_STATUS 0x%04h, FLASH_COMMAND %0d, %0d SPI transactions",
                        code == 3 ? "SECTOR_ERASE" : "PAGE_PROGRAM", address, status, value,
                        flash.transactions - transactions));
    end
    mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      if (flash.read_byte('h400000 + i) != 8'(i)) mismatches++;
      if (flash.read_byte('h7FFF00 + i) != 8'(~i)) mismatches++;
      if (flash.read_byte('hFFFF00 + i) != 8'(i ^ 8'hA5)) mismatches++;
    end
    require(mismatches == 0, $sformatf("%0d bytes of the protected regions changed", mismatches));

    // the last field sector and the first free one are accepted, and an
    // accepted command clears REFUSED
    for (int i = 0; i < 2; i++) begin
      int address = i == 0 ? 'h3F0000 : 'h800000;
      flash.load(address + 3, 8'h00);
      flash_address(address);
      flash_command(3, "SECTOR_ERASE at a region edge", status);
      require(!status[1] && flash.read_byte(address + 3) == 8'hFF,
              $sformatf("SECTOR_ERASE at 0x%06h: FLASH_STATUS 0x%04h, byte 0x%02h", address, status,
                        flash.read_byte(address + 3)));
    end

    // read status gives the flash status byte
    flash_command(4, "READ_STATUS", status);
    flash_buffer(1, bytes);
    require(bytes[0] == 8'h00 && status[15:8] == 8'h00 && status[3:1] == 3'b000,
            $sformatf("READ_STATUS: byte 0x%02h, FLASH_STATUS 0x%04h", bytes[0], status));
    require(flash.violations == 0, $sformatf("%0d SPI protocol or timing violations", flash.violations));
    note($sformatf("flash: %0d transactions, %0d programs, %0d sector erases", flash.transactions, flash.programs,
                   flash.erases));
    report_checks();
  endtask
