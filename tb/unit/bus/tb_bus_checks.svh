  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $time, what);
    end
  endfunction

  // two drivers on bus_ad
  bit contention_seen = 0;
  always @(negedge clk_bus)
    if (controller_drive && bus_ad_oe && !contention_seen) begin
      contention_seen = 1;
      check(0, "controller and fpga drive bus_ad in the same cycle");
    end

  // pins while clk_bus is in reset
  always @(negedge clk_bus)
    if (rst_bus)
      if (bus_ad_oe || !bus_wait_n || !bus_irq_n)
        check(0, "bus pins not idle while clk_bus is in reset");

  // bus functional model of the controller
  task automatic bus_write(input logic [15:0] address, input logic [15:0] words[$]);
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 0;
    controller_ad = address;
    controller_drive = 1;
    foreach (words[index]) begin
      @(negedge clk_bus);
      bus_ale = 0;
      controller_ad = words[index];
      while (!bus_wait_n)
        @(negedge clk_bus);
    end
    @(negedge clk_bus);
    bus_cs_n = 1;
    controller_drive = 0;
  endtask

  // two single writes with the second address phase right after the first word
  task automatic write_twice(input logic [15:0] address, input logic [15:0] first_value,
                             input logic [15:0] second_value);
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 0;
    controller_ad = address;
    controller_drive = 1;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_ad = first_value;
    @(negedge clk_bus);
    bus_ale = 1;
    controller_ad = address;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_ad = second_value;
    @(negedge clk_bus);
    bus_cs_n = 1;
    controller_drive = 0;
  endtask

  task automatic write1(input logic [15:0] address, input logic [15:0] value);
    logic [15:0] words[$];
    words = '{value};
    bus_write(address, words);
  endtask

  // cycles counts the edges from the address phase to the edge that takes the last word
  task automatic bus_read(input logic [15:0] address, input int count,
                          output logic [15:0] words[$], output int cycles);
    int waits = 0;
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 1;
    controller_ad = address;
    controller_drive = 1;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_drive = 0;
    cycles = 1;
    check(!bus_ad_oe, $sformatf("turnaround cycle undriven, read %h", address));
    words = {};
    while (words.size() < count && waits < 5000) begin
      @(negedge clk_bus);
      cycles++;
      if (bus_wait_n) begin
        if (!bus_ad_oe)
          check(0, $sformatf("word offered without drive, read %h", address));
        words.push_back(bus_ad);
      end else
        waits++;
    end
    check(words.size() == count, $sformatf("read %h returned %0d of %0d words", address, words.size(), count));
    @(negedge clk_bus);
    bus_cs_n = 1;
    @(negedge clk_bus);
    check(!bus_ad_oe, $sformatf("bus released after read %h", address));
  endtask

  function automatic logic [15:0] first(input logic [15:0] words[$]);
    return words.size() > 0 ? words[0] : 16'hxxxx;
  endfunction

  task automatic read1(input logic [15:0] address, output logic [15:0] value);
    logic [15:0] words[$];
    int cycles;
    bus_read(address, 1, words, cycles);
    value = first(words);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read1(address, value);
    check(value === expected, $sformatf("%s: read %h = %h, expected %h", what, address, value, expected));
  endtask

  task automatic bus_idle(input int cycles);
    repeat (cycles) @(negedge clk_bus);
  endtask

  // register table
  typedef struct {
    logic [15:0] address;
    logic [15:0] reset_value;
    logic [15:0] mask;
    string access;
  } register_row_t;

  register_row_t table_rows[$];

  task automatic load_table();
    string path;
    int file;
    int found;
    string line;
    register_row_t row;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/bus_register_reset.txt";
    file = $fopen(path, "r");
    check(file != 0, $sformatf("open register table %s", path));
    if (file == 0)
      return;
    while (!$feof(file)) begin
      found = $fgets(line, file);
      if (found == 0 || line.len() < 4 || line[0] == "#")
        continue;
      found = $sscanf(line, "%h %h %h %s", row.address, row.reset_value, row.mask, row.access);
      if (found == 4)
        table_rows.push_back(row);
    end
    $fclose(file);
    check(table_rows.size() > 50, $sformatf("register table rows %0d", table_rows.size()));
  endtask

  task automatic test_register_table();
    logic [15:0] value;
    foreach (table_rows[index]) begin
      register_row_t row = table_rows[index];
      expect_read(row.address, row.reset_value, "reset value");
      if (row.access == "RW") begin
        write1(row.address, 16'hFFFF);
        expect_read(row.address, row.mask, "write ones");
        write1(row.address, 16'h0000);
        expect_read(row.address, 16'h0000, "write zeros");
        write1(row.address, row.reset_value);
        expect_read(row.address, row.reset_value, "restore");
      end else if (row.access == "RO") begin
        write1(row.address, ~row.reset_value);
        expect_read(row.address, row.reset_value, "read only");
      end
    end
  endtask

  task automatic test_status_and_irq();
    logic [15:0] value;
    read1(REG_STATUS, value);
    check(value[0] == 1 && value[1] == 1 && value[2] == 1 && value[3] == 1,
          $sformatf("status ready bits %h", value));
    check(value[6:4] == chip_trained && value[9:7] == chip_dead && value[10] == aux_dead,
          $sformatf("status chip bits %h", value));
    check(value[15:14] == 2'b00 && value[13] == 0, $sformatf("status reset and pending bits %h", value));

    write1(REG_IRQ_ENABLE, 16'h0001);
    @(posedge clk_sdram) event_written <= 1;
    @(posedge clk_sdram) event_written <= 0;
    begin
      int edges = 0;
      while (bus_irq_n && edges < 20) begin
        @(posedge clk_bus);
        edges++;
      end
      check(edges <= 6, $sformatf("irq asserted %0d clk_bus edges after the event", edges));
    end
    bus_idle(2);
    expect_read(REG_IRQ_STATUS, 16'h0001, "irq status event");
    write1(REG_IRQ_STATUS, 16'h0001);
    bus_idle(2);
    check(bus_irq_n, "irq released after clear");
    expect_read(REG_IRQ_STATUS, 16'h0000, "irq status cleared");

    chip_dead = 3'b011;
    bus_idle(6);
    expect_read(REG_IRQ_STATUS, 16'h0008, "dead change flagged");
    write1(REG_IRQ_STATUS, 16'h0008);
    chip_dead = 3'b010;
    bus_idle(6);
    write1(REG_IRQ_STATUS, 16'h0008);
    write1(REG_IRQ_ENABLE, 16'h0000);
  endtask

  // command pulses in the far domains
  int pulses_train [3];
  int pulses_soft = 0;
  int pulses_clear = 0;
  int pulses_swap = 0;
  int pulses_request = 0;
  int reset_sys_cycles = 0;

  always @(posedge clk_sys) begin
    for (int chip = 0; chip < 3; chip++)
      if (train[chip]) pulses_train[chip]++;
    if (soft_trigger) pulses_soft++;
    if (clear_counters) pulses_clear++;
    if (hist_swap) pulses_swap++;
  end

  always @(posedge clk_bus) begin
    if (event_request) pulses_request++;
    if (reset_sys_request) reset_sys_cycles++;
  end

  task automatic test_commands();
    logic [15:0] value;
    write1(REG_COMMAND, 16'h0008);
    write1(REG_COMMAND, 16'h0020);
    write1(REG_COMMAND, 16'h01C0);
    write1(REG_COMMAND, 16'h0040);
    bus_idle(10);
    check(pulses_train[0] == 1 && pulses_train[1] == 0 && pulses_train[2] == 1, "train pulses reach clk_sys once each");
    check(pulses_soft == 2 && pulses_clear == 1 && pulses_swap == 1, "soft trigger, clear and swap pulses reach clk_sys");
    write_twice(REG_COMMAND, 16'h0040, 16'h0040);
    bus_idle(12);
    check(pulses_soft == 4, $sformatf("two soft triggers two cycles apart both arrive (%0d)", pulses_soft - 2));
    write1(REG_EVENT_REQ_LO, 16'h5678);
    write1(REG_EVENT_REQ_HI, 16'h1234);
    write1(REG_COMMAND, 16'h0200);
    write1(REG_EVENT_REQ_LO, 16'h0000);
    check(pulses_request == 1 && event_request_number == 32'h1234_5678, "event request with its number");
    expect_read(REG_COMMAND, 16'h0000, "command reads zero");

    write1(REG_CONTROL, 16'h0002);
    bus_idle(3);
    check(!trig_out_enable, "trigger output disabled in clk_sys");
    write1(REG_CONTROL, 16'h0006);
    bus_idle(3);
    check(trig_out_enable, "trigger output enabled in clk_sys");

    write1(REG_COMMAND, 16'h0004);
    bus_idle(4);
    check(rst_sdram && !rst_sys, "RESET_SDRAM holds clk_sdram in reset alone");
    wait (!rst_sdram);
    write1(REG_COMMAND, 16'h0002);
    bus_idle(4);
    check(rst_sys, "RESET_SYS holds clk_sys in reset");
    bus_idle(20);
    check(reset_sys_cycles == RESET_REQUEST_CYCLES, $sformatf("RESET_SYS held %0d clk_bus cycles", reset_sys_cycles));
    wait (cfg_valid);
    bus_idle(4);
    read1(REG_STATUS, value);
    check(value[1] && !value[15], $sformatf("clk_sys ready again after RESET_SYS %h", value));
  endtask

  task automatic test_bursts();
    logic [15:0] words[$];
    logic [15:0] pattern[$];
    int cycles;
    for (int index = 0; index < 8; index++)
      pattern.push_back(16'(16'h0100 * index + 16'h0011 * index + 1) & 16'h3FFF);
    bus_write(REG_PEDESTAL, pattern);
    bus_read(REG_PEDESTAL, 8, words, cycles);
    check(words == pattern, "burst write then burst read of pedestals");
    check(cycles == 9, $sformatf("register burst of 8 takes %0d edges, expected 9", cycles));
    bus_read(REG_ID, 4, words, cycles);
    check(words.size() == 4 && words[0] == ID_VALUE && words[1] == VERSION_VALUE && words[3] == 16'h0000,
          "burst read across id, version, image, scratch");
    pattern = {};
    for (int index = 0; index < 8; index++)
      pattern.push_back(16'h0000);
    bus_write(REG_PEDESTAL, pattern);
  endtask

  task automatic test_cross_domain();
    logic [15:0] words[$];
    int cycles;
    bus_read(16'h010F, 1, words, cycles);
    check(first(words) === {cfg_copies, 7'd0, 1'b1}, $sformatf("config status %h", first(words)));
    check(cycles > 3 && cycles < ACCESS_TIMEOUT, $sformatf("sys read waited %0d edges", cycles));
    $display("info: single clk_sys status read, word taken %0d edges after the address phase", cycles);
    bus_read(16'h0203, 1, words, cycles);
    $display("info: single clk_sdram status read, word taken %0d edges after the address phase", cycles);
    bus_read(16'h0302, 1, words, cycles);
    $display("info: single clk_aux status read, word taken %0d edges after the address phase", cycles);
    bus_read(16'h0106, 3, words, cycles);
    $display("info: burst of 3 clk_sys status reads, last word taken %0d edges after the address phase", cycles);
    expect_read(16'h010A, trigger_count[15:0], "trigger count low");
    expect_read(16'h010B, trigger_count[31:16], "trigger count high");
    expect_read(16'h010E, 16'h08D1, "slot state");
    expect_read(16'h0111, {1'b0, 4'd8, 3'd5, 1'b0, 2'd2, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0}, "chip status b");
    expect_read(16'h0114, 16'd22, "retrain count b");
    expect_read(16'h0116, 16'h0001, "aux status");
    expect_read(16'h0150, 16'h0000, "undefined sys address");
    bus_read(16'h0200, 5, words, cycles);
    check(words.size() == 5 && words[0] == events_written[15:0] && words[1] == events_written[31:16]
          && words[2] == 16'h5A00 && words[3] == 16'h0001 && words[4] == 16'h0000, "sdram status burst");
    check(cycles < 5 * ACCESS_TIMEOUT, $sformatf("sdram burst took %0d edges", cycles));
    bus_read(16'h0300, 4, words, cycles);
    check(words.size() == 4 && words[0] == aux_count[15:0] && words[1] == 16'(aux_count[26:16])
          && words[2] == 16'h0001 && words[3] == 16'd5, "aux status burst");
    bus_read(16'h0104, 10, words, cycles);
    check(words[0] == pps_latch[15:0] && words[1] == 16'(pps_latch[26:16]) && words[5] == 16'(pps_locked)
          && words[9] == 16'd9, "pps latch, state and holdoff count");
    bus_read(16'h0113, 3, words, cycles);
    check(words[0] == 16'd11 && words[1] == 16'd22 && words[2] == 16'd33, "retrain counts");
    bus_read(16'h0118, 48, words, cycles);
    for (int index = 0; index < 48; index++) begin
      logic [15:0] expected;
      int lane;
      lane = index - 8;
      expected = (lane >= 0 && lane < 36) ? {6'd0, 2'(lane + lane / 4), 1'b0, 7'(5 + 3 * lane)} : 16'h0000;
      check(words.size() == 48 && words[index] === expected,
            $sformatf("lane word at %h: %h, expected %h", 16'(16'h0118 + index), words[index], expected));
    end
    expect_read(16'h0205, 16'h0000, "undefined sdram address");
    expect_read(16'h0304, 16'h0000, "undefined aux address");
    // a read given up before its answer must not answer the next one
    for (int delay = 1; delay < 8; delay++) begin
      @(negedge clk_bus);
      bus_cs_n = 0;
      bus_ale = 1;
      bus_rnw = 1;
      controller_ad = 16'h010C;
      controller_drive = 1;
      @(negedge clk_bus);
      bus_ale = 0;
      controller_drive = 0;
      bus_idle(delay);
      bus_cs_n = 1;
      bus_idle(2);
      bus_read(16'h010D, 1, words, cycles);
      check(first(words) == 16'd9, $sformatf("read after one abandoned at %0d cycles gives %h", delay, first(words)));
    end

    read1(REG_STATUS, words[0]);
    check(!words[0][11], "no access error after good cross-domain reads");
  endtask

  // readout stream
  logic [15:0] stream_next = 16'h1000;

  task automatic push_stream(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk_sdram);
      while (stream_full) @(posedge clk_sdram);
      stream_wen <= 1;
      stream_wdata <= stream_next;
      stream_next = stream_next + 1'b1;
      @(posedge clk_sdram);
      stream_wen <= 0;
    end
  endtask

  task automatic test_event_port();
    logic [15:0] words[$];
    logic [15:0] expected;
    int cycles;
    expected = stream_next;
    push_stream(30);
    bus_idle(10);
    bus_read(EVENT_DATA_PORT, 30, words, cycles);
    check(cycles == 31, $sformatf("30-word stream from a filled fifo took %0d edges", cycles));
    for (int index = 0; index < 30; index++)
      check(words[index] == expected + 16'(index), $sformatf("stream word %0d = %h", index, words[index]));

    expected = stream_next;
    fork
      push_stream(100);
      begin
        bus_read(EVENT_DATA_PORT, 7, words, cycles);
        for (int index = 0; index < 7; index++)
          check(words[index] == expected + 16'(index), $sformatf("short burst word %0d = %h", index, words[index]));
        bus_read(EVENT_DATA_PORT, 93, words, cycles);
        for (int index = 0; index < 93; index++)
          check(words[index] == expected + 16'(7 + index), $sformatf("resumed burst word %0d = %h", index, words[index]));
      end
    join

    // bursts of random length take every word exactly once
    expected = stream_next;
    fork
      push_stream(200);
      begin
        logic [15:0] all[$];
        int seed = 7;
        while (all.size() < 200) begin
          int length = 1 + $urandom(seed) % 20;
          seed = seed + 1;
          if (all.size() + length > 200)
            length = 200 - all.size();
          bus_read(EVENT_DATA_PORT, length, words, cycles);
          all = {all, words};
        end
        for (int index = 0; index < 200; index++)
          if (all[index] != expected + 16'(index)) begin
            check(0, $sformatf("random bursts: word %0d = %h", index, all[index]));
            break;
          end
        check(all.size() == 200, "random bursts deliver the whole stream");
      end
    join

    bus_read(EVENT_DATA_PORT, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD, $sformatf("empty event port gives %h", first(words)));
    check(cycles >= EVENT_PORT_TIMEOUT && cycles <= EVENT_PORT_TIMEOUT + 2,
          $sformatf("empty event port timed out after %0d edges", cycles));
    read1(REG_STATUS, words[0]);
    check(words[0][11], "access error after event port timeout");
    expect_read(REG_ERROR_ADDR, EVENT_DATA_PORT, "error address of event port timeout");
    write1(REG_IRQ_STATUS, 16'h0010);
    read1(REG_STATUS, words[0]);
    check(!words[0][11], "access error cleared");
  endtask

  // configuration copy
  sys_config_t allowed_sys[$];
  aux_config_t allowed_aux[$];
  bit config_watch = 0;
  int sys_changes = 0;

  always @(posedge clk_sys)
    if (config_watch && !rst_sys) begin
      bit known;
      known = 0;
      foreach (allowed_sys[index])
        if (sys_config === allowed_sys[index])
          known = 1;
      if (!known)
        check(0, "clk_sys sees a configuration that was never applied");
    end

  always @(posedge clk_aux)
    if (config_watch && !rst_aux) begin
      bit known;
      known = 0;
      foreach (allowed_aux[index])
        if (aux_config === allowed_aux[index])
          known = 1;
      if (!known)
        check(0, "clk_aux sees a configuration that was never applied");
    end

  function automatic logic [15:0] pattern_word(input logic [15:0] address, input int seed);
    return 16'(address * 16'h2F1B + seed * 16'h1357) ^ 16'hA5C3;
  endfunction

  task automatic write_config_pattern(input int seed);
    logic [15:0] words[$];
    for (int address = 16'h0010; address <= 16'h003D; address++)
      words.push_back(pattern_word(16'(address), seed));
    bus_write(16'h0010, words);
    bus_idle(2);
  endtask

  sys_config_t bus_copy;
  aux_config_t bus_aux_copy;

  task automatic wait_copy();
    logic [15:0] value;
    int guard = 0;
    do begin
      read1(REG_STATUS, value);
      guard++;
    end while (value[13] && guard < 50);
    check(!value[13], "apply pending clears");
  endtask

  task automatic test_apply();
    sys_config_t expected_a;
    sys_config_t expected_b;
    int copies_before;
    allowed_sys = '{sys_config};
    allowed_aux = '{aux_config};
    config_watch = 1;

    write_config_pattern(1);
    bus_copy = u_dut.sys_config_bus;
    bus_aux_copy = u_dut.aux_config_bus;
    expected_a = sys_config_clamp(bus_copy);
    allowed_sys.push_back(expected_a);
    allowed_aux.push_back(bus_aux_copy);
    check(bus_copy.t1_threshold == {pattern_word(16'h25, 1)[1:0], pattern_word(16'h24, 1)},
          "t1 threshold field mapping");
    check(bus_copy.pps_period == {pattern_word(16'h36, 1)[10:0], pattern_word(16'h35, 1)},
          "pps period field mapping");
    check(bus_copy.pedestal[3] == pattern_word(16'h13, 1)[13:0] && bus_copy.gain[5] == pattern_word(16'h1D, 1),
          "pedestal and gain mapping");
    check(bus_copy.switch_code[2] == pattern_word(16'h22, 1)[11:0] && bus_copy.stable_time[23:16] == pattern_word(16'h3D, 1)[7:0],
          $sformatf("switch and stable time mapping %h %h %h %h", bus_copy.switch_code[2], pattern_word(16'h22, 1),
                    bus_copy.stable_time, pattern_word(16'h3D, 1)));
    copies_before = cfg_copies;
    write1(REG_COMMAND, 16'h0001);

    // the source registers change while the copy is in flight
    write_config_pattern(2);
    bus_copy = u_dut.sys_config_bus;
    expected_b = sys_config_clamp(bus_copy);
    allowed_sys.push_back(expected_b);
    allowed_aux.push_back(u_dut.aux_config_bus);
    wait_copy();
    check(sys_config === expected_a, $sformatf("clk_sys holds the first pattern after its apply %h %h", sys_config, expected_a));
    check(aux_config === allowed_aux[1], "clk_aux holds the first pattern after its apply");
    check(cfg_copies == 8'(copies_before + 1), $sformatf("one copy per apply (%0d)", cfg_copies - copies_before));

    // a copy in flight when clk_sys resets is repeated
    write_config_pattern(3);
    bus_copy = u_dut.sys_config_bus;
    allowed_sys.push_back(sys_config_clamp(bus_copy));
    allowed_sys.push_back(sys_config_reset());
    allowed_aux.push_back(u_dut.aux_config_bus);
    fork
      write1(REG_COMMAND, 16'h0001);
      begin
        repeat (3) @(posedge clk_bus);
        wait (u_dut.u_sys_copy.in_flight);
        sys_arst = 1;
        bus_idle(3);
        sys_arst = 0;
      end
    join
    wait_copy();
    check(sys_config === sys_config_clamp(bus_copy), "copy dropped by a clk_sys reset arrives afterwards");
    write_config_pattern(2);
    write1(REG_COMMAND, 16'h0001);
    wait_copy();

    // apply while the previous apply is in flight
    copies_before = cfg_copies;
    write1(REG_COMMAND, 16'h0001);
    write1(REG_COMMAND, 16'h0001);
    wait_copy();
    check(sys_config === expected_b, "clk_sys holds the second pattern");
    check(aux_config === allowed_aux[2], "clk_aux holds the second pattern");
    check(cfg_copies == 8'(copies_before + 2), $sformatf("an apply in flight adds one copy (%0d)", cfg_copies - copies_before));

    // clk_sys alone through reset gets the applied copy back
    write1(REG_T1_THRESHOLD_LO, 16'h0042);
    sys_arst = 1;
    bus_idle(3);
    check(!cfg_valid, "cfg_valid low in clk_sys reset");
    check(sys_config === sys_config_reset(), "reset values in clk_sys reset");
    allowed_sys.push_back(sys_config_reset());
    bus_copy = u_dut.sys_config_bus;
    allowed_sys.push_back(sys_config_clamp(bus_copy));
    sys_arst = 0;
    wait (cfg_valid);
    check(sys_config === sys_config_clamp(bus_copy), "clk_sys gets the register values back after its reset");
    config_watch = 0;
  endtask

  // timestamp reference model, cycle by cycle after the contract
  int sys_cycle = 0;
  logic [31:0] history_second [int];
  logic [26:0] history_count [int];
  logic pps_s1 = 0, pps_s2 = 0, pps_s3 = 0;
  logic [26:0] model_count = 0;
  logic [31:0] model_second = 0;
  bit model_locked = 0;
  bit model_armed = 0;
  logic [31:0] model_armed_second = 0;
  int model_rejected = 0;
  int model_missing = 0;
  int model_reacquired = 0;
  int model_reject_run = 0;
  int model_last_reject = 0;
  logic [26:0] model_latch = 0;
  bit model_check = 0;
  int model_errors = 0;
  int accept_cycle [$];

  always @(posedge clk_sys) begin
    bit rise;
    bit in_window;
    bit spaced;
    int period;
    int window;
    period = sys_config.pps_period;
    window = sys_config.pps_window;
    sys_cycle++;
    if (rst_sys) begin
      model_count = 0;
      model_second = 0;
      model_locked = 0;
      model_armed = 0;
      model_reject_run = 0;
      pps_s1 = 0;
      pps_s2 = 0;
      pps_s3 = 0;
    end else begin
      rise = pps_s2 && !pps_s3;
      in_window = (int'(model_count) >= period - window) && (int'(model_count) <= period + window);
      spaced = (sys_cycle - model_last_reject >= period - window) && (sys_cycle - model_last_reject <= period + window);
      if (rise && (!model_locked || in_window || (model_reject_run == 2 && spaced))) begin
        if (model_locked && !in_window)
          model_reacquired++;
        model_latch = model_count;
        model_count = 0;
        model_locked = 1;
        model_second = model_armed ? model_armed_second : model_second + 1;
        model_armed = 0;
        model_reject_run = 0;
        accept_cycle.push_back(sys_cycle);
        if ($test$plusargs("trace")) $display("model accept at %0d second %0d armed %0d", sys_cycle, model_second, model_armed);
      end else begin
        if (rise) begin
          model_rejected++;
          model_reject_run = (model_reject_run > 0 && spaced) ? model_reject_run + 1 : 1;
          model_last_reject = sys_cycle;
        end
        if (model_locked && int'(model_count) == period + window) begin
          model_count = model_count + 1 - period;
          model_second++;
          model_missing++;
        end else if (model_count != '1)
          model_count++;
      end
      if (second_arm) begin
        if ($test$plusargs("trace")) $display("model arm at %0d value %0d", sys_cycle, second_set);
        model_armed = 1;
        model_armed_second = second_set;
      end
      pps_s3 = pps_s2;
      pps_s2 = pps_s1;
      pps_s1 = gps_pps;
    end
  end

  bit history_missing [int];
  bit history_reject [int];
  bit history_locked [int];
  logic [15:0] history_rejected [int];
  logic [15:0] history_missed [int];
  bit history_clear [int];
  int last_claimed_ref = 0;
  int counter_step_errors = 0;

  // a counter steps in the cycle of its window flag, counting after a clear of the cycle before
  function automatic logic [15:0] counted(input logic [15:0] previous, input bit clear, input bit flag);
    if (clear) return 16'(flag);
    return (flag && previous != 16'hFFFF) ? previous + 1'b1 : previous;
  endfunction

  always @(negedge clk_sys) begin
    history_clear[sys_cycle] = clear_counters;
    if (!rst_sys && history_rejected.exists(sys_cycle - 1)
        && (pps_rejected !== counted(history_rejected[sys_cycle - 1], history_clear[sys_cycle - 1], u_timestamp.reject)
            || pps_missing !== counted(history_missed[sys_cycle - 1], history_clear[sys_cycle - 1], u_timestamp.missing))) begin
      counter_step_errors++;
      if (counter_step_errors < 5)
        $display("pps counters %0d %0d at sys cycle %0d, flags %b%b", pps_rejected, pps_missing, sys_cycle,
                 u_timestamp.reject, u_timestamp.missing);
    end
    history_second[sys_cycle] = ts_second;
    history_count[sys_cycle] = ts_count;
    history_missing[sys_cycle] = u_timestamp.missing;
    history_reject[sys_cycle] = u_timestamp.reject;
    history_locked[sys_cycle] = pps_locked;
    history_rejected[sys_cycle] = pps_rejected;
    history_missed[sys_cycle] = pps_missing;
    if (model_check && !rst_sys && (ts_second !== model_second || ts_count !== model_count)) begin
      model_errors++;
      if (model_errors < 5)
        $display("timestamp %0d.%0d, model %0d.%0d at sys cycle %0d", ts_second, ts_count,
                 model_second, model_count, sys_cycle);
    end
    if (trig_accept && !rst_sys) begin
      int reference;
      bit missing_expected;
      bit reject_expected;
      reference = sys_cycle - (L_TRIG - 1);
      missing_expected = 0;
      reject_expected = 0;
      for (int cycle = last_claimed_ref + 1; cycle <= reference; cycle++) begin
        if (history_missing.exists(cycle) && history_missing[cycle]) missing_expected = 1;
        if (history_reject.exists(cycle) && history_reject[cycle]) reject_expected = 1;
      end
      check(ref_missing == missing_expected && ref_rejected == reject_expected
            && ref_unlocked == !history_locked[reference],
            $sformatf("header flags at reference %0d: %b%b%b, expected %b%b%b", reference,
                      ref_missing, ref_rejected, ref_unlocked, missing_expected, reject_expected,
                      !history_locked[reference]));
      check(ref_pps_rejected === history_rejected[reference] && ref_pps_missing === history_missed[reference],
            $sformatf("header counters at reference %0d", reference));
      if (slot_claimed)
        last_claimed_ref = reference;
      check(ref_second === history_second[sys_cycle - (L_TRIG - 1)]
            && ref_count === history_count[sys_cycle - (L_TRIG - 1)],
            $sformatf("reference stamp %0d.%0d, expected %0d.%0d", ref_second, ref_count,
                      history_second[sys_cycle - (L_TRIG - 1)], history_count[sys_cycle - (L_TRIG - 1)]));
    end
  end

  // gps_pps changes at a falling clk_sys edge, so the first sampling edge is exact
  int pps_start;

  // the first clk_sys edge that samples the pulse is cycle + 1
  task automatic pps_pulse_at(input int cycle, input int width);
    while (sys_cycle < cycle) @(negedge clk_sys);
    gps_pps = 1;
    fork
      begin
        repeat (width) @(negedge clk_sys);
        gps_pps = 0;
      end
    join_none
  endtask

  bit stamp_missing;
  bit stamp_rejected;
  bit stamp_unlocked;

  task automatic accept_at(input int cycle);
    while (sys_cycle < cycle) @(negedge clk_sys);
    trig_accept = 1;
    stamp_missing = ref_missing;
    stamp_rejected = ref_rejected;
    stamp_unlocked = ref_unlocked;
    @(negedge clk_sys);
    trig_accept = 0;
  endtask

  task automatic test_timestamp();
    logic [15:0] words[$];
    int cycles;
    int period = 2000;
    int base;
    logic flags_missing;

    write1(REG_PPS_PERIOD_LO, 16'(period));
    write1(REG_PPS_PERIOD_HI, 16'h0000);
    write1(REG_PPS_WINDOW, 16'd20);
    write1(REG_COMMAND, 16'h0001);
    wait_copy();
    check(sys_config.pps_period == 27'(period) && sys_config.pps_window == 16'd20, "scaled pps period applied");

    // restart the timestamp under the scaled period
    sys_arst = 1;
    bus_idle(3);
    sys_arst = 0;
    wait (cfg_valid);
    @(negedge clk_sys);
    model_rejected = 0;
    model_missing = 0;
    model_reacquired = 0;
    model_check = 1;
    write1(REG_SECOND_SET_LO, 16'd1000);
    write1(REG_SECOND_SET_HI, 16'd0);
    write1(REG_COMMAND, 16'h0400);
    bus_idle(10);

    base = sys_cycle + 200;
    pps_pulse_at(base, 100);
    while (sys_cycle < base + 3) @(negedge clk_sys);
    check(ts_count == 0 && ts_second == 1000, $sformatf("first edge loads the armed second (%0d.%0d)", ts_second, ts_count));
    check(pps_locked, "locked after the first edge");

    pps_pulse_at(base + period, 100);
    accept_at(base + period + 30);
    check(ts_second == 1001, "second advances on the next edge");

    // glitch 0.4 s into the second, and a lost trigger passing its flags on
    pps_pulse_at(base + period + period * 2 / 5, 50);
    accept_at(base + period + period * 2 / 5 + 40);
    check(!stamp_rejected, "glitch after the reference sample is not flagged yet");
    slot_claimed = 0;
    accept_at(base + period + period * 2 / 5 + 80);
    check(stamp_rejected && !stamp_missing && !stamp_unlocked, "header flags the rejected glitch");
    slot_claimed = 1;
    accept_at(base + period + period * 2 / 5 + 90);
    check(stamp_rejected, "a lost trigger passes the flag on");
    accept_at(base + period + period * 2 / 5 + 100);
    check(!stamp_rejected, "flag cleared by the event that carried it");
    check(ts_second == 1001, "glitch does not advance the second");
    pps_pulse_at(base + 2 * period, 100);
    accept_at(base + 2 * period + 10);
    check(ts_second == 1002 && pps_rejected == 1, "edge after the glitch accepted, one rejection counted");
    check(pps_latch == 27'(period - 1), $sformatf("latch after the glitch %0d", pps_latch));

    // one missing pulse
    accept_at(base + 3 * period + 40);
    check(ts_second == 1003 && pps_missing == 1, "missing pulse advances the second at the end of the window");
    accept_at(base + 3 * period + 100);
    check(stamp_missing && !stamp_rejected, "header flags the missing pulse");
    accept_at(base + 3 * period + 140);
    check(!stamp_missing, "missing flag clears after the event that carried it");
    pps_pulse_at(base + 4 * period, 100);
    accept_at(base + 4 * period + 5);
    check(ts_second == 1004 && pps_latch == 27'(period - 1), "edge after a missing pulse stays in the window");

    // two missing pulses
    pps_pulse_at(base + 7 * period, 100);
    accept_at(base + 7 * period + 3);
    check(ts_second == 1007 && pps_missing == 3, $sformatf("two missing pulses (%0d, %0d)", ts_second, pps_missing));

    // early pulse outside the window
    pps_pulse_at(base + 8 * period - 31, 10);
    pps_pulse_at(base + 8 * period, 100);
    accept_at(base + 8 * period + 4);
    check(ts_second == 1008 && pps_rejected == 2, "early pulse rejected, true edge accepted");

    // phase jump, three rejected edges a second apart, the third taken
    pps_pulse_at(base + 9 * period + 700, 100);
    pps_pulse_at(base + 10 * period + 700, 100);
    pps_pulse_at(base + 11 * period + 700, 100);
    accept_at(base + 11 * period + 700 + 10);
    check(pps_reacquired == 1, "reacquired after three rejected edges");
    check(ts_count == 27'(8), $sformatf("count restarts at the reacquired edge (%0d)", ts_count));
    pps_pulse_at(base + 12 * period + 700, 100);
    accept_at(base + 12 * period + 700 + 61);
    check(pps_latch == 27'(period - 1), "locked on the new phase");
    check(model_errors == 0, $sformatf("timestamp follows the model in every cycle (%0d errors)", model_errors));
    check(counter_step_errors == 0, $sformatf("pps counters step in the cycle of their flags (%0d errors)", counter_step_errors));
    check(pps_rejected == 16'(model_rejected) && pps_missing == 16'(model_missing)
          && pps_reacquired == 16'(model_reacquired), "pps counters follow the model");

    // bus view
    bus_read(16'h0106, 3, words, cycles);
    check(words[0] == pps_rejected && words[1] == pps_missing && words[2] == pps_reacquired,
          "pps counters read over the bus");
    bus_read(16'h0100, 4, words, cycles);
    check({words[1], words[0]} >= 1012 && {words[1], words[0]} <= 1013, "second read over the bus");
    write1(REG_COMMAND, 16'h0080);
    bus_idle(8);
    check(pps_rejected == 0 && pps_missing == 0 && pps_reacquired == 0, "clear counters");
    model_check = 0;
  endtask

  // flash
  task automatic flash_wait(output logic [15:0] status);
    int guard = 0;
    do begin
      read1(REG_FLASH_STATUS, status);
      guard++;
    end while (status[0] && guard < 2000);
    check(!status[0], "flash command finishes");
  endtask

  task automatic flash_command(input logic [2:0] code, input logic [23:0] address, input int length,
                               output logic [15:0] status);
    write1(REG_FLASH_ADDRESS_LO, address[15:0]);
    write1(REG_FLASH_ADDRESS_HI, 16'(address[23:16]));
    write1(REG_FLASH_LENGTH, 16'(length));
    write1(REG_FLASH_COMMAND, 16'(code));
    flash_wait(status);
  endtask

  task automatic test_flash();
    logic [15:0] status;
    logic [15:0] words[$];
    int cycles;
    int transactions;

    flash_command(FLASH_READ_ID, 24'h0, 3, status);
    bus_read(REG_FLASH_BUFFER, 2, words, cycles);
    check(words[0] == 16'h40EF && words[1][7:0] == 8'h18, $sformatf("flash id %h %h", words[0], words[1]));

    // program a page outside the fallback region, then read it back
    words = {};
    for (int index = 0; index < 128; index++)
      words.push_back(16'(index * 16'h0202 + 16'h0100));
    bus_write(REG_FLASH_BUFFER, words);
    flash_command(FLASH_ERASE, 24'h1F0000, 0, status);
    check(!status[1] && u_flash.erases == 1, "erase below the fallback region");
    flash_command(FLASH_PROGRAM, 24'h1FFF00, 256, status);
    check(!status[1] && u_flash.programs == 1 && u_flash.ignored_writes == 0, "page program below the fallback region");
    check(u_flash.peek(24'h1FFF00) == 8'h00 && u_flash.peek(24'h1FFF01) == 8'h01 && u_flash.peek(24'h1FFFFF) == 8'hFF,
          $sformatf("page contents in the flash %h %h %h, %0d bytes at %h", u_flash.peek(24'h1FFF00), u_flash.peek(24'h1FFF01),
                    u_flash.peek(24'h1FFFFF), u_flash.page_bytes, u_flash.last_program_address));
    bus_write(REG_FLASH_BUFFER, '{16'h0000, 16'h0000});
    flash_command(FLASH_READ, 24'h1FFF02, 4, status);
    bus_read(REG_FLASH_BUFFER, 2, words, cycles);
    check(words[0] == 16'h0302 && words[1] == 16'h0504, $sformatf("read back %h %h", words[0], words[1]));

    // refusals
    transactions = u_flash.transactions;
    flash_command(FLASH_PROGRAM, 24'h400000, 16, status);
    check(status[1], "program at the fallback start refused");
    flash_command(FLASH_ERASE, 24'h7F8000, 0, status);
    check(status[1], "erase inside the fallback region refused");
    flash_command(FLASH_PROGRAM, 24'h5ABC00, 1, status);
    check(status[1], "program inside the fallback region refused");
    flash_command(FLASH_ERASE, 24'hFF0000, 0, status);
    check(status[1], "erase of the jump table sector refused");
    flash_command(FLASH_PROGRAM, 24'hFFFF00, 64, status);
    check(status[1], "program of the jump table refused");
    check(u_flash.transactions == transactions, "no flash traffic for refused commands");
    check(u_flash.programs == 1 && u_flash.erases == 1, "flash contents untouched by refused commands");

    flash_command(FLASH_ERASE, 24'h800000, 0, status);
    check(!status[1] && u_flash.erases == 2, "erase above the fallback region allowed");

    // command against a busy bridge
    write1(REG_FLASH_ADDRESS_LO, 16'h0000);
    write1(REG_FLASH_ADDRESS_HI, 16'h0090);
    write1(REG_FLASH_COMMAND, 16'(FLASH_ERASE));
    write1(REG_FLASH_COMMAND, 16'(FLASH_READ_ID));
    read1(REG_FLASH_STATUS, status);
    check(status[0] && status[2], "command while busy is ignored and flagged");
    write1(REG_FLASH_ADDRESS_HI, 16'h0021);
    expect_read(REG_FLASH_ADDRESS_HI, 16'h0090, "address write while busy ignored");
    flash_wait(status);
    check(u_flash.erases == 3, "the running erase completes");
    flash_command(FLASH_READ_STATUS, 24'h0, 1, status);
    check(!status[2] && status[15:8] == 8'h00, $sformatf("status byte after erase %h", status));
  endtask

  // a stopped or reset far domain
  task automatic test_stopped_domains();
    logic [15:0] words[$];
    logic [15:0] value;
    int cycles;

    write1(REG_IRQ_STATUS, 16'h0010);

    // pending request when the clock stops
    fork
      bus_read(16'h0303, 1, words, cycles);
      begin
        @(negedge clk_bus);
        @(negedge clk_bus);
        aux_running = 0;
      end
    join
    check(first(words) == ACCESS_ERROR_WORD, $sformatf("pending aux read on a stopping clock gives %h", first(words)));
    check(cycles <= ACCESS_TIMEOUT, $sformatf("pending aux read completed after %0d edges", cycles));

    // new request while stopped
    bus_read(16'h0303, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD && cycles <= ACCESS_TIMEOUT,
          $sformatf("aux read with clk_aux stopped: %h after %0d edges", first(words), cycles));
    read1(REG_STATUS, value);
    check(value[11], "access error set");
    expect_read(REG_ERROR_ADDR, 16'h0303, "error address of aux timeout");

    // a burst into the stopped domain: every word bounded
    bus_read(16'h0300, 2, words, cycles);
    check(words.size() == 2 && words[0] == ACCESS_ERROR_WORD && words[1] == ACCESS_ERROR_WORD
          && cycles <= 2 * ACCESS_TIMEOUT + 4, $sformatf("burst into stopped aux %0d edges", cycles));

    // other domains unaffected
    expect_read(16'h0204, 16'h0000, "sdram read while aux is stopped");

    // a read abandoned while it waits, then a read of another domain
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 1;
    controller_ad = 16'h0303;
    controller_drive = 1;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_drive = 0;
    bus_idle(10);
    bus_cs_n = 1;
    bus_idle(2);
    bus_read(16'h010C, 1, words, cycles);
    check(first(words) == 16'd7 && cycles < ACCESS_TIMEOUT,
          $sformatf("read after an abandoned one gives %h after %0d edges", first(words), cycles));
    bus_read(16'h0303, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD && cycles <= ACCESS_TIMEOUT, "stopped aux read after an abandoned one");

    // the stopped domain is reset, then its clock returns
    aux_arst = 1;
    bus_idle(4);
    bus_read(16'h0303, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD && cycles <= ACCESS_TIMEOUT, "aux read while stopped and in reset");
    aux_running = 1;
    bus_idle(4);
    bus_read(16'h0303, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD && cycles <= ACCESS_TIMEOUT, "aux read while in reset with clock");
    aux_arst = 0;
    wait (!rst_aux);
    bus_idle(30);
    expect_read(16'h0303, 16'd5, "aux read after the domain returns");
    check(aux_cfg_valid, "aux configuration resent after its reset");

    // clk_sys held in reset
    sys_arst = 1;
    bus_idle(4);
    bus_read(16'h010C, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD && cycles <= ACCESS_TIMEOUT, "sys read while clk_sys is in reset");
    read1(REG_STATUS, value);
    check(value[15] && !value[1], $sformatf("status shows clk_sys in reset %h", value));
    sys_arst = 0;
    wait (cfg_valid);
    expect_read(16'h010C, 16'd7, "sys read after its reset");

    // clk_sys enters reset with a request pending
    fork
      bus_read(16'h010D, 1, words, cycles);
      begin
        @(negedge clk_bus);
        @(negedge clk_bus);
        sys_arst = 1;
      end
    join
    check((first(words) == ACCESS_ERROR_WORD || first(words) == 16'd9) && cycles <= ACCESS_TIMEOUT,
          $sformatf("sys read pending at reset gives %h after %0d edges", first(words), cycles));
    sys_arst = 0;
    wait (cfg_valid);
    write1(REG_IRQ_STATUS, 16'h0010);
  endtask

  // an access in the first cycle after each reset
  task automatic first_cycle_read(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] words[$];
    int cycles;
    bus_read(address, 1, words, cycles);
    check(first(words) == expected, $sformatf("%s: %h, expected %h", what, first(words), expected));
    check(cycles <= ACCESS_TIMEOUT, $sformatf("%s completed after %0d edges", what, cycles));
  endtask

  task automatic test_first_cycles();
    logic [15:0] words[$];
    logic [15:0] expected;
    int cycles;

    // clk_bus: the address phase falls on the first edge out of reset
    write1(REG_SCRATCH, 16'h1234);
    @(negedge clk_bus);
    bus_arst = 1;
    bus_idle(4);
    bus_arst = 0;
    while (rst_bus) @(negedge clk_bus);
    first_cycle_read(REG_SCRATCH, 16'h0000, "first cycle after clk_bus reset");
    first_cycle_read(REG_T1_THRESHOLD_LO, 16'd1000, "clk_bus registers back at reset values");
    bus_copy = sys_config;
    bus_idle(20);
    check(sys_config === bus_copy && cfg_valid, "clk_sys keeps its configuration through a clk_bus reset");
    read1(REG_STATUS, words[0]);
    check(!words[0][13], "no copy pending after a clk_bus reset");

    // clk_sys
    sys_arst = 1;
    bus_idle(4);
    sys_arst = 0;
    @(negedge rst_sys);
    @(negedge clk_bus);
    first_cycle_read(16'h010C, 16'd7, "first cycle after clk_sys reset");

    // clk_aux
    aux_arst = 1;
    bus_idle(4);
    aux_arst = 0;
    @(negedge rst_aux);
    @(negedge clk_bus);
    first_cycle_read(16'h0303, 16'd5, "first cycle after clk_aux reset");

    // clk_sdram: the stream restarts clean
    sdram_arst = 1;
    bus_idle(4);
    bus_read(EVENT_DATA_PORT, 2, words, cycles);
    check(words[0] == STREAM_SDRAM_RESET && words[1] == STREAM_SDRAM_RESET, "event port in clk_sdram reset");
    first_cycle_read(16'h0204, ACCESS_ERROR_WORD, "sdram status in clk_sdram reset");
    sdram_arst = 0;
    @(negedge rst_sdram);
    expected = stream_next;
    fork
      push_stream(8);
      bus_read(EVENT_DATA_PORT, 8, words, cycles);
    join
    begin
      int skip = 0;
      logic [15:0] more[$];
      while (skip < words.size() && words[skip] == STREAM_SDRAM_RESET)
        skip++;
      check(skip <= 4, $sformatf("%0d status words after clk_sdram reset", skip));
      if (skip > 0) begin
        bus_read(EVENT_DATA_PORT, skip, more, cycles);
        words = {words, more};
      end
      for (int index = skip; index < words.size(); index++)
        check(words[index] == expected + 16'(index - skip), $sformatf("fresh stream word %h", words[index]));
    end
    first_cycle_read(16'h0204, 16'h0000, "sdram status after its reset");
  endtask

  task automatic test_mid_traffic_resets();
    logic [15:0] fresh;
    logic [15:0] words[$];
    logic [15:0] expected;
    int cycles;

    // clk_sdram reset in the middle of a stream
    expected = stream_next;
    fork
      push_stream(40);
      bus_read(EVENT_DATA_PORT, 30, words, cycles);
      begin
        bus_idle(14);
        sdram_arst = 1;
        bus_idle(4);
        fresh = stream_next;
        sdram_arst = 0;
      end
    join
    begin
      int index = 0;
      while (index < words.size() && words[index] == expected + 16'(index))
        index++;
      check(index > 0, "stream words before the clk_sdram reset");
      check(index < words.size() && words[index] == STREAM_SDRAM_RESET, "status word follows the reset");
      while (index < words.size() && words[index] == STREAM_SDRAM_RESET)
        index++;
      // only words written after the reset may follow, never words from before it
      if (index < words.size())
        check(words[index] >= fresh - 1'b1, $sformatf("word %h after the reset predates it", words[index]));
    end
    bus_idle(20);
    while (!event_empty) begin
      bus_read(EVENT_DATA_PORT, 1, words, cycles);
    end

    // clk_bus reset during a burst read, the controller keeps the select low throughout
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 1;
    controller_ad = REG_PEDESTAL;
    controller_drive = 1;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_drive = 0;
    bus_idle(20);
    check(bus_ad_oe, "fpga drives during the burst");
    bus_arst = 1;
    bus_idle(3);
    check(!bus_ad_oe && bus_wait_n && bus_irq_n, "pins idle in clk_bus reset");
    bus_arst = 0;
    while (rst_bus) @(negedge clk_bus);
    bus_idle(2);
    check(!bus_ad_oe, "no drive after the reset without a new address phase");
    bus_cs_n = 1;
    bus_idle(2);
    expect_read(REG_ID, ID_VALUE, "bus works after a reset in mid-burst");
  endtask

  // muon configuration registers and their copy
  function automatic muon_pkg::muon_config_t muon_expected(input int seed);
    muon_pkg::muon_config_t value;
    value.enable = seed[0];
    for (int pmt = 0; pmt < 3; pmt++)
      value.threshold[pmt] = 18'(pattern_word(16'(16'h41 + 2 * pmt), seed)) ^ 18'(pmt << 16);
    value.pre_samples = 4'(pattern_word(16'h47, seed));
    value.window_length = 7'(pattern_word(16'h47, seed) >> 8);
    value.charge_shift = 4'(pattern_word(16'h48, seed));
    value.peak_shift = 4'(pattern_word(16'h48, seed) >> 8);
    return value;
  endfunction

  task automatic write_muon_pattern(input int seed);
    muon_pkg::muon_config_t value;
    logic [15:0] words[$];
    value = muon_expected(seed);
    words = '{16'(value.enable)};
    for (int pmt = 0; pmt < 3; pmt++) begin
      words.push_back(value.threshold[pmt][15:0]);
      words.push_back(16'(value.threshold[pmt][17:16]));
    end
    words.push_back({1'b0, value.window_length, 4'h0, value.pre_samples});
    words.push_back({4'h0, value.peak_shift, 4'h0, value.charge_shift});
    bus_write(REG_MUON_CONTROL, words);
    bus_idle(2);
  endtask

  task automatic test_muon_config();
    muon_pkg::muon_config_t held;
    logic [15:0] words[$];
    int cycles;
    int copies_before;
    check(muon_config === muon_config_reset(), "muon configuration holds its reset values");
    check(muon_config.threshold[2] == 18'd200 && muon_config.window_length == 7'd64 && muon_config.pre_samples == 4'd4
          && muon_config.charge_shift == 4'd3 && muon_config.peak_shift == 4'd1 && !muon_config.enable,
          "muon reset fields");

    write_muon_pattern(5);
    bus_read(REG_MUON_CONTROL, 16, words, cycles);
    check(words[0] == 16'(muon_expected(5).enable) && words[3] == 16'(muon_expected(5).threshold[1][15:0])
          && words[6] == 16'(muon_expected(5).threshold[2][17:16]) && words[9] == 16'h0000 && words[15] == 16'h0000,
          "muon register burst read back, 0x049 to 0x04F read 0");
    check(u_dut.muon_config_bus === muon_expected(5), "muon register field mapping");
    held = muon_config;
    bus_idle(20);
    check(muon_config === held, "muon registers act only through a copy");

    copies_before = cfg_copies;
    write1(REG_COMMAND, 16'h0001);
    wait_copy();
    check(muon_config === muon_expected(5), "muon configuration arrives with APPLY");
    check(cfg_copies == 8'(copies_before + 1), "the muon registers travel in the clk_sys copy");

    // every clk_sys reset exit brings the registers back, including unapplied writes
    write_muon_pattern(6);
    sys_arst = 1;
    bus_idle(3);
    check(muon_config === muon_config_reset(), "muon reset values while clk_sys is in reset");
    sys_arst = 0;
    wait (cfg_valid);
    @(posedge clk_sys);
    check(muon_config === muon_expected(6), "muon configuration copied at the clk_sys reset exit");

    // back to the reset values for the rest of the run
    write1(REG_MUON_CONTROL, 16'h0000);
    for (int pmt = 0; pmt < 3; pmt++) begin
      write1(16'(REG_MUON_THRESHOLD + 2 * pmt), 16'(MUON_THRESHOLD_RESET[15:0]));
      write1(16'(REG_MUON_THRESHOLD + 2 * pmt + 1), 16'(MUON_THRESHOLD_RESET[17:16]));
    end
    write1(REG_MUON_WINDOW, MUON_WINDOW_RESET);
    write1(REG_MUON_SHIFT, MUON_SHIFT_RESET);
    write1(REG_COMMAND, 16'h0001);
    wait_copy();
    check(muon_config === muon_config_reset(), "muon configuration restored");
  endtask

  // muon window through its bridge, pops and stream reads only for words taken
  task automatic check_muon_pops(input int pmt, input int expected, input string what);
    bus_idle(12);
    check(u_muon_port.pops[pmt] == expected,
          $sformatf("%s: %0d pops for %0d words", what, u_muon_port.pops[pmt], expected));
  endtask

  task automatic test_muon_port();
    logic [15:0] words[$];
    logic [15:0] all[$];
    int cycles;
    int seed = 11;
    int taken;
    logic [15:0] value;

    u_muon_port.clear();
    write1(REG_IRQ_STATUS, 16'h0010);

    // 12-bit offset and the address step of a burst
    bus_read(16'h1003, 1, words, cycles);
    check(first(words) == 16'hC003 && u_muon_port.last_address == 12'h003, $sformatf("muon offset 0x003 gives %h", first(words)));
    check(cycles > 3 && cycles < ACCESS_TIMEOUT, $sformatf("muon read waited %0d edges", cycles));
    $display("info: single muon read, word taken %0d edges after the address phase", cycles);
    bus_read(16'h13FC, 4, words, cycles);
    check(words.size() == 4 && words[0] == 16'hC3FC && words[3] == 16'hC3FF, "muon burst advances the offset");
    $display("info: burst of 4 muon reads, last word taken %0d edges after the address phase", cycles);
    bus_read(16'h1FFF, 1, words, cycles);
    check(u_muon_port.last_address == 12'hFFF && u_muon_port.stream_reads == 1, "muon offset 0xFFF reaches the stream");
    bus_read(16'h2000, 1, words, cycles);
    check(first(words) == 16'h0000 && cycles == 2 && u_muon_port.strobes == 6, "0x2000 is not routed to the muon port");

    // single pops and FIFO_WORDS
    u_muon_port.load(0, 16'h4000, 300);
    u_muon_port.load(1, 16'h5000, 256);
    u_muon_port.load(2, 16'h6000, 50);
    expect_read(16'h1010, 16'd300, "muon fifo words 1");
    expect_read(16'h1400, 16'h4000, "single pop of fifo 1");
    expect_read(16'h14FF, 16'h4001, "pop at the top of the fifo 1 range");
    check_muon_pops(0, 2, "single pops");

    // bursts of random length from the range base
    taken = 2;
    all = {};
    while (all.size() < 120) begin
      int length = 1 + $urandom(seed) % 24;
      seed++;
      bus_read(16'h1400, length, words, cycles);
      all = {all, words};
    end
    for (int index = 0; index < all.size(); index++)
      if (all[index] != 16'(16'h4002 + index)) begin
        check(0, $sformatf("muon burst word %0d = %h", index, all[index]));
        break;
      end
    check_muon_pops(0, taken + all.size(), "random bursts over fifo 1");
    taken += all.size();
    expect_read(16'h1010, 16'(300 - taken), "fifo words after the bursts");

    // a burst abandoned while its word is on the way loses that one word only
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 1;
    controller_ad = 16'h1400;
    controller_drive = 1;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_drive = 0;
    bus_idle(3);
    bus_cs_n = 1;
    check_muon_pops(0, taken + 1, "abandoned muon read");
    taken++;
    expect_read(16'h1400, 16'(16'h4000 + taken), "next pop after an abandoned read");
    taken++;

    // a full range burst of 256 words
    bus_read(16'h1500, 256, words, cycles);
    check(words.size() == 256 && words[0] == 16'h5000 && words[255] == 16'h50FF, "256-word burst over fifo 2");
    check_muon_pops(1, 256, "256-word burst over fifo 2");
    $display("info: 256-word muon fifo burst, %0d edges", cycles);
    expect_read(16'h1011, 16'd0, "fifo 2 empty after the burst");

    // a burst past the end of the entries pops only what is there
    bus_read(16'h1600, 80, words, cycles);
    check(words[49] == 16'h6031 && words[50] == 16'h0000 && words[79] == 16'h0000, "burst past the last entry reads 0");
    check_muon_pops(2, 50, "burst past the last entry of fifo 3");

    // stream bursts advance once per word
    all = {};
    while (all.size() < 300) begin
      int length = 1 + $urandom(seed) % 40;
      seed++;
      bus_read(16'h1800 + 16'(all.size()), length, words, cycles);
      all = {all, words};
    end
    for (int index = 0; index < all.size(); index++)
      if (all[index] != 16'(index + 1)) begin
        check(0, $sformatf("stream word %0d = %h", index, all[index]));
        break;
      end
    bus_idle(12);
    check(u_muon_port.stream_reads == 1 + all.size(), $sformatf("stream reads %0d for %0d words",
          u_muon_port.stream_reads - 1, all.size()));
    expect_read(16'h1001, 16'(1 + all.size()), "stream position");

    check(u_muon_port.close_strobes == 0, $sformatf("%0d muon strobes closer than four clk_sys cycles",
          u_muon_port.close_strobes));
    read1(REG_STATUS, value);
    check(!value[11], "no access error after muon reads");

    // clk_sys in reset
    sys_arst = 1;
    bus_idle(4);
    bus_read(16'h1400, 1, words, cycles);
    check(first(words) == ACCESS_ERROR_WORD && cycles <= ACCESS_TIMEOUT,
          $sformatf("muon read in clk_sys reset gives %h after %0d edges", first(words), cycles));
    expect_read(REG_ERROR_ADDR, 16'h1400, "error address of muon timeout");
    sys_arst = 0;
    wait (cfg_valid);
    bus_idle(4);
    first_cycle_read(16'h1010, 16'd0, "muon read after the clk_sys reset");
    write1(REG_IRQ_STATUS, 16'h0010);
  endtask

  initial begin
    bit bad;
    load_table();
    #100;
    sdram_arst = 0;
    #37;
    sys_arst = 0;
    #51;
    aux_arst = 0;
    #23;
    bus_arst = 0;
    wait (!rst_bus);
    wait (cfg_valid && aux_cfg_valid);
    bus_idle(10);

    test_register_table();
    test_status_and_irq();
    test_commands();
    test_bursts();
    test_cross_domain();
    test_muon_config();
    test_muon_port();
    test_event_port();
    test_apply();
    test_timestamp();
    test_flash();
    test_stopped_domains();
    test_first_cycles();
    test_mid_traffic_resets();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
