  // field upgrade through the flash bridge while the station takes data

  // +plant_flash_word makes the expectation of one programmed byte wrong,
  // so that the read-back and flash content checks are seen to fail, and
  // +plant_wait counts every wait at the pins as a fault
  bit plant_flash_word = 0;
  bit plant_wait = 0;
  localparam int PLANT_ADDRESS = 'h000222;
  initial begin
    plant_flash_word = $test$plusargs("plant_flash_word");
    plant_wait = $test$plusargs("plant_wait");
  end

  // pin monitor: every data edge with its address, direction and wait
  bit watch_on = 0;
  int watch_kind = 0;
  logic [15:0] watch_address;
  longint watch_phase = 0;
  longint watch_edge = 0;
  logic [7:0] flight_history = '0;
  logic [7:0] empty_history = '1;
  int stream_taken = 0;

  int flash_read_words = 0;
  int flash_read_waits = 0;
  int flash_read_in_flight = 0;
  int flash_write_words = 0;
  int flash_write_waits = 0;
  int write_words = 0;
  int write_waits = 0;
  int write_wait_faults = 0;
  int port_words = 0;
  int port_waits = 0;
  int port_wait_faults = 0;
  int port_words_flash_busy = 0;
  int port_words_in_flight = 0;

  always @(posedge bus_clk) watch_edge++;

  // sampled in the middle of cycle c, before edge c + 1 takes them
  always @(negedge bus_clk) begin
    bit waited, flight, empty_before, flash_window;
`ifdef RELEASE2
    flight_history = {flight_history[6:0], probe_in_flight === 1'b1};
`endif
    empty_history = {empty_history[6:0], probe_event_empty !== 1'b0};
    if (watch_on) begin
      waited = bus_wait_n !== 1'b1;
      flight = flight_history[1];
      empty_before = |empty_history[5:1] && !plant_wait;
      if (bus_cs_n !== 1'b0)
        watch_kind = 0;
      else if (bus_ale === 1'b1) begin
        watch_kind = bus_rnw === 1'b1 ? 1 : 2;
        watch_address = bus_ad;
        watch_phase = watch_edge + 1;
      end else if (watch_kind == 1 && watch_edge + 1 >= watch_phase + 2) begin
        flash_window = watch_address[15:8] == FLASH_BASE[15:8];
        if (watch_address == EVENT_DATA_PORT) begin
          if (waited) begin
            port_waits++;
            if (!empty_before) begin
              port_wait_faults++;
              if (port_wait_faults <= 5)
                error($sformatf("data port: wait at edge %0d with the readout FIFO not empty in the five cycles before",
                                watch_edge + 1));
            end
          end else begin
            port_words++;
            stream_taken++;
            if (probe_flash_busy === 1'b1) port_words_flash_busy++;
            if (flight) port_words_in_flight++;
          end
        end else if (flash_window) begin
          if (waited) begin
            flash_read_waits++;
            if (flash_read_waits <= 5)
              error($sformatf("flash bridge read of 0x%04h waited at edge %0d", watch_address, watch_edge + 1));
          end else begin
            flash_read_words++;
            if (flight) flash_read_in_flight++;
          end
        end
        if (!waited && watch_address != EVENT_DATA_PORT) watch_address++;
      end else if (watch_kind == 2) begin
        flash_window = watch_address[15:8] == FLASH_BASE[15:8];

        // release 1 never makes a write wait, release 2 exactly while a
        // coefficient stream was in flight in cycle e - 2
        if (waited != flight || (waited && plant_wait)) begin
          write_wait_faults++;
          if (write_wait_faults <= 5)
            error($sformatf("write of 0x%04h at edge %0d: wait_n %b, coefficient stream %s in cycle e - 2",
                            watch_address, watch_edge + 1, !waited, flight ? "in flight" : "not in flight"));
        end
        if (waited) begin
          write_waits++;
          if (flash_window) flash_write_waits++;
        end else begin
          write_words++;
          if (flash_window) flash_write_words++;
          if (watch_address == REG_COMMAND && bus_ad[CMD_EVENT_REQUEST]) stream_taken = 0;
          if (watch_address != EVENT_DATA_PORT) watch_address++;
        end
      end
    end
  end

  // old field image, fallback, free region and jump table before the upgrade
  byte unsigned flash_before [int];
  byte unsigned upgrade_image [int];

  function automatic logic [7:0] old_byte(int address);
    return 8'((address * 11) ^ (address >> 9) ^ 8'h3C);
  endfunction

  function automatic logic [7:0] new_byte(int address);
    return 8'((address * 29) ^ (address >> 7) ^ 8'hA6);
  endfunction

  task automatic preload_flash();
    for (int i = 0; i < 256; i++) begin
      flash.load('h000000 + i, old_byte('h000000 + i));
      flash.load('h000200 + i, 8'h00);
      flash.load('h010000 + i, old_byte('h010000 + i));
      flash.load('h400000 + i, old_byte('h400000 + i));
      flash.load('h7FFF00 + i, old_byte('h7FFF00 + i));
      flash.load('hFFFF00 + i, old_byte('hFFFF00 + i));
    end
    for (int i = 0; i < 32; i++) flash.load('h5A1200 + i, old_byte('h5A1200 + i));
    flash.load('h00F123, 8'h00);
    flash.load('h01FFFF, 8'h00);
    flash.load('h800003, 8'h5A);
    flash_before = flash.memory;
  endtask

  // what the flash must hold: the new image in the two field sectors
  // erased, every other byte as before
  function automatic logic [7:0] expected_byte(int address);
    logic [7:0] value;
    if (upgrade_image.exists(address)) value = upgrade_image[address];
    else if (address < 'h020000) value = 8'hFF;
    else value = flash_before.exists(address) ? flash_before[address] : 8'hFF;
    if (plant_flash_word && address == PLANT_ADDRESS) value ^= 8'h01;
    return value;
  endfunction

  // the station controller's flash steps; it polls BUSY without holding the
  // bus, so the readout goes on between its accesses
  task automatic upgrade_wait(string what, output logic [15:0] status);
    real start = $realtime;
    forever begin
      read_register(REG_FLASH_STATUS, status);
      if (!status[0] || $realtime - start > 2.0e6) break;
      #(40 * BUS_PERIOD);
    end
    require(!status[0], $sformatf("%s: bridge still busy after 2 ms", what));
  endtask

  task automatic upgrade_command(int code, int address, string what, output logic [15:0] status);
    flash_address(address);
    bfm.write(REG_FLASH_COMMAND, 16'(code));
    upgrade_wait(what, status);
  endtask

  task automatic upgrade_erase(int address);
    logic [15:0] status;
    int erases = flash.erases;
    upgrade_command(3, address, $sformatf("SECTOR_ERASE at 0x%06h", address), status);
    require(flash.erases == erases + 1 && status[3:1] == 3'b000 && status[15:8] == 8'h00,
            $sformatf("SECTOR_ERASE at 0x%06h: %0d erases, FLASH_STATUS 0x%04h", address, flash.erases - erases,
                      status));
  endtask

  task automatic upgrade_program(int address, int length);
    logic [15:0] block [$];
    logic [15:0] status;
    int programs = flash.programs;
    for (int i = 0; i < length; i++) upgrade_image[address + i] = new_byte(address + i);
    for (int i = 0; i < length; i += 2) block.push_back({new_byte(address + i + 1), new_byte(address + i)});
    bfm.write_burst(REG_FLASH_BUFFER, block);
    bfm.write(REG_FLASH_LENGTH, 16'(length));
    upgrade_command(2, address, $sformatf("PAGE_PROGRAM at 0x%06h", address), status);
    require(flash.programs == programs + 1 && status[3:1] == 3'b000 && status[15:8] == 8'h00,
            $sformatf("PAGE_PROGRAM at 0x%06h: %0d programs, FLASH_STATUS 0x%04h", address,
                      flash.programs - programs, status));
  endtask

  task automatic upgrade_read_back(int address, int length, string what);
    logic [15:0] words [$];
    logic [15:0] status;
    bit timed_out;
    int wrong = 0;
    bfm.write(REG_FLASH_LENGTH, 16'(length));
    upgrade_command(1, address, $sformatf("READ at 0x%06h", address), status);
    bfm.read_stream(REG_FLASH_BUFFER, length / 2, 4, words, timed_out);
    for (int i = 0; i < length; i++) begin
      logic [7:0] got = i / 2 < words.size() ? (i % 2 ? words[i / 2][15:8] : words[i / 2][7:0]) : 8'hXX;
      if (got !== expected_byte(address + i)) begin
        wrong++;
        if (wrong <= 3)
          note($sformatf("%s: byte 0x%06h reads 0x%02h, 0x%02h expected", what, address + i, got,
                         expected_byte(address + i)));
      end
    end
    require(!timed_out && words.size() == length / 2 && wrong == 0 && status[3:1] == 3'b000,
            $sformatf("%s: %0d of %0d bytes read back at 0x%06h differ, FLASH_STATUS 0x%04h", what, wrong, length,
                      address, status));
  endtask

  // a program or erase of the fallback or the jump table, refused with no
  // SPI transaction; the address goes in as one burst of its two words
  task automatic upgrade_refused(int code, int address);
    logic [15:0] block [$];
    logic [15:0] status, value;
    int transactions = flash.transactions;
    block.push_back(16'(address));
    block.push_back(16'(address >> 16));
    bfm.write_burst(REG_FLASH_ADDRESS_LO, block);
    bfm.write(REG_FLASH_COMMAND, 16'(code));
    read_register(REG_FLASH_STATUS, status);
    read_register(REG_FLASH_COMMAND, value);
    require(status[1] && !status[0] && flash.transactions == transactions && value == 16'(code),
            $sformatf("%s at 0x%06h: FLASH_STATUS 0x%04h, FLASH_COMMAND %0d, %0d SPI transactions",
                      code == 3 ? "SECTOR_ERASE" : "PAGE_PROGRAM", address, status, value,
                      flash.transactions - transactions));
  endtask

  // the flash contents against the expectation, byte for byte wherever
  // either holds a byte
  task automatic check_flash_contents();
    int wrong = 0;
    int compared = 0;
    int address;
    bit seen [int];
    if (flash.memory.first(address))
      do seen[address] = 1; while (flash.memory.next(address));
    if (flash_before.first(address))
      do seen[address] = 1; while (flash_before.next(address));
    if (upgrade_image.first(address))
      do seen[address] = 1; while (upgrade_image.next(address));
    foreach (seen[a]) begin
      compared++;
      if (flash.read_byte(a) != expected_byte(a)) begin
        wrong++;
        if (wrong <= 3)
          note($sformatf("flash byte 0x%06h is 0x%02h, 0x%02h expected", a, flash.read_byte(a), expected_byte(a)));
      end
    end
    require(wrong == 0, $sformatf("%0d of %0d flash bytes differ from the new field image and the old rest",
                                  wrong, compared));
  endtask

  // triggers: photomultiplier coincidences and auxiliary pulses, the first
  // at once and then Poisson
  real upgrade_rate_hz = 8000.0;
  bit upgrade_traffic = 0;
  longint upgrade_last = 0;
  int upgrade_planned = 0;

  task automatic upgrade_schedule(longint first);
    real mean = 1.0e9 / upgrade_rate_hz / SYS_PERIOD;
    longint at = first;
    bit first_pulse = 1;
    while (upgrade_traffic) begin
      real u = real'($urandom_range(1000000000, 1)) / 1.0e9;
      if (!first_pulse) at += longint'(-$ln(u) * mean);
      first_pulse = 0;
      rate_wait_until(at - 400);
      if (!upgrade_traffic) break;
      if ($urandom_range(99) < 20) begin
        longint j = aux_pin + (at - sys_cycle) * 100 / 120;
        if ($urandom_range(1)) aux.source0.add_pulse(j, $urandom_range(3000, 1200), 3);
        else aux.source1.add_pulse(j, $urandom_range(3000, 1200), 3);
      end else begin
        logic [2:0] pattern;
        case ($urandom_range(3))
          0: pattern = 3'b011;
          1: pattern = 3'b110;
          2: pattern = 3'b101;
          default: pattern = 3'b111;
        endcase
        coincidence(at, $urandom_range(30000, 1800), pattern, $urandom_range(3) == 0 ? 40 : 0);
      end
      upgrade_last = at;
      upgrade_planned++;
    end
  endtask

  // readout: every event in order as soon as it is written
  longint upgrade_read_next = 0;
  longint upgrade_read_target = -1;
  bit upgrade_reader_done = 0;

  task automatic upgrade_reader();
    longint written;
    real target_time = 0.0;
    bit ok;
    while (upgrade_read_target < 0 || upgrade_read_next < upgrade_read_target) begin
      if (upgrade_read_target >= 0 && target_time == 0.0) target_time = $realtime;
      if (target_time > 0.0 && $realtime - target_time > 2.0e6) begin
        error($sformatf("%0d of %0d events read 2 ms after the last trigger", upgrade_read_next,
                        upgrade_read_target));
        break;
      end
      events_written(written);
      if (written > upgrade_read_next) begin
        read_event(upgrade_read_next, ok);
        upgrade_read_next++;
      end else
        #(80 * BUS_PERIOD);
    end
    upgrade_reader_done = 1;
  endtask

`ifdef RELEASE2
  // a coefficient set written in traffic, then SHAPE_LOAD with the accesses
  // that follow it queued behind it; flash reads and a refused erase follow
  // the load directly, or the readout's next data port burst does
  logic [15:0] flight_words [$];
  bit flight_timed_out;

  task automatic upgrade_new_set(int tap);
    foreach (coefficient_set[p, k]) coefficient_set[p][k] = k < RATE_TAPS_USED ? tap + 3 * p : 0;
    write_coefficients();
  endtask

  bit load_written = 0;
  bit flight_read_done = 0;

  task automatic upgrade_load_then_flash(int tap);
    int loads = shape_loads;
    int ticket;
    upgrade_new_set(tap);
    ticket = bfm.ticket_next;
    load_written = 0;
    flight_read_done = 0;
    fork
      begin
        bfm.write(SHAPE_LOAD_WORD, 16'h0001);
        load_written = 1;
      end
    join_none
    while (bfm.ticket_next < ticket + 1) @(bfm.ticket_next);
    fork
      begin
        flight_words.delete();
        bfm.read_stream(FLASH_BASE, 5, 4, flight_words, flight_timed_out);
        flight_read_done = 1;
      end
    join_none
    while (bfm.ticket_next < ticket + 2) @(bfm.ticket_next);
    upgrade_refused(3, 'h400000);
    while (!load_written || !flight_read_done) @(posedge bus_clk);
    require(!flight_timed_out && flight_words.size() == 5 && flight_words[0] == 16'd3,
            $sformatf("flash registers read after SHAPE_LOAD: %0d words, FLASH_COMMAND 0x%04h", flight_words.size(),
                      flight_words.size() > 0 ? flight_words[0] : 16'hXXXX));
    wait_load(loads, "SHAPE_LOAD before a flash write");
  endtask

  task automatic upgrade_load_in_readout(int tap);
    int loads = shape_loads;
    int stream_total = HEADER_WORDS + 8 * trace_len + 2;
    real begun = $realtime;
    upgrade_new_set(tap);

    // the readout holds the bus in a burst with words of its stream left
    while (!(watch_kind == 1 && watch_address == EVENT_DATA_PORT && bfm.ticket_next == bfm.ticket_served + 1 &&
             stream_taken > 40 && stream_taken < stream_total - 400) && $realtime - begun < 1.0e6)
      @(posedge bus_clk);
    if ($realtime - begun >= 1.0e6) note("SHAPE_LOAD: no data port burst within 1 ms, loaded without one");
    bfm.write(SHAPE_LOAD_WORD, 16'h0001);
    wait_load(loads, "SHAPE_LOAD in the readout");
  endtask
`endif

  task automatic test_flash_traffic();
    logic [15:0] status;
    logic [7:0] bytes [$];
    logic [15:0] irq;
    longint first;
    real flash_start, flash_end;
    void'($value$plusargs("upgrade_rate_hz=%f", upgrade_rate_hz));
    preload_flash();
    bring_up(256, 64);
    configure("AUX_ENABLE", 3);
`ifdef RELEASE2
    rate_shape_setup();
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1) | (1 << TYPE_SHAPE));
`else
    configure("TRIG_MASK", (1 << TYPE_AUX) | (1 << TYPE_T1));
`endif
    apply();
    wait_cycles(2000);
    clear_access_error();

    // triggers and readout run from here to the end
    first = ahead(600);
    upgrade_traffic = 1;
    watch_on = 1;
    fork
      upgrade_schedule(first);
      upgrade_reader();
    join_none
    while (read_posted == read_finished) #(20 * BUS_PERIOD);
    note($sformatf("flash sequence starts in cycle %0d with event %0d being read", sys_cycle, upgrade_read_next));
    flash_start = $realtime;

    // identification, then the two sectors of the old image in ascending order
    upgrade_command(5, 0, "READ_ID", status);
    flash_buffer(3, bytes);
    require(bytes[0] == flash.identification[0] && bytes[1] == flash.identification[1] &&
            bytes[2] == flash.identification[2], $sformatf("READ_ID gives %02h %02h %02h", bytes[0], bytes[1], bytes[2]));
    upgrade_erase('h000000);
`ifdef RELEASE2
    upgrade_load_then_flash(130);
`endif
    upgrade_erase('h010000);

    // the fallback and the jump table stay refused
    upgrade_refused(2, 'h400000);
    upgrade_refused(3, 'h5A1234);
    upgrade_refused(2, 'h7FFF00);
    upgrade_refused(3, 'hFF0000);
    upgrade_refused(2, 'hFFFF00);

    // every page that is not blank but the preamble's, read back, then the
    // preamble page; the first page of the image is blank
    upgrade_program('h000200, 256);
    upgrade_program('h010000, 96);
`ifdef RELEASE2
    upgrade_load_in_readout(70);
`endif
    upgrade_read_back('h000200, 256, "page 0x000200");
    upgrade_read_back('h010000, 96, "last page");
    upgrade_program('h000100, 256);
    upgrade_read_back('h000100, 256, "preamble page");
    upgrade_read_back('h400000, 64, "first fallback page");
    flash_end = $realtime;
    note($sformatf("flash sequence took %.1f us: %0d SPI transactions, %0d programs, %0d sector erases",
                   (flash_end - flash_start) / 1000.0, flash.transactions, flash.programs, flash.erases));

    // the readout finishes every event of the triggers; a short Poisson draw
    // runs on until four triggers are planned
    while (upgrade_planned < 4) wait_until(sys_cycle + 1000);
    upgrade_traffic = 0;
    wait_until(upgrade_last + 3000);
    wait_model();
    upgrade_read_target = rm_event_count();
    wait (upgrade_reader_done);
    watch_on = 0;

    // flash
    check_flash_contents();
    require(flash.violations == 0, $sformatf("%0d SPI protocol or timing violations", flash.violations));

    // bus wait at the pins
    note($sformatf("flash bridge: %0d read words, %0d waits, %0d in a coefficient flight; %0d write words, %0d waits",
                   flash_read_words, flash_read_waits, flash_read_in_flight, flash_write_words, flash_write_waits));
    note($sformatf("data port: %0d words, %0d waits, %0d words while the bridge was busy, %0d in a coefficient flight",
                   port_words, port_waits, port_words_flash_busy, port_words_in_flight));
    note($sformatf("writes: %0d words, %0d waits", write_words, write_waits));
    require(flash_read_waits == 0 && flash_read_words > 0,
            $sformatf("%0d of %0d flash bridge read words waited", flash_read_waits, flash_read_words));
    require(write_wait_faults == 0, $sformatf("%0d write words waited otherwise than a coefficient flight gives",
                                              write_wait_faults));
    require(port_wait_faults == 0 && port_words_flash_busy > 1000,
            $sformatf("data port: %0d waits with words in the readout FIFO, %0d words while the bridge was busy",
                      port_wait_faults, port_words_flash_busy));
`ifdef RELEASE2
    require(flash_write_waits > 0 && flash_read_in_flight > 0 && port_words_in_flight > 0,
            $sformatf("coefficient flights met %0d waits of flash writes, %0d flash read words, %0d data port words",
                      flash_write_waits, flash_read_in_flight, port_words_in_flight));
`else
    require(write_waits == 0, $sformatf("%0d write words waited in release 1", write_waits));
`endif

    // readout and triggers
    read_register(REG_IRQ_STATUS, irq);
    require(!irq[4] && bfm.timeouts == 0,
            $sformatf("IRQ_STATUS 0x%04h, %0d bus time-outs during the upgrade", irq, bfm.timeouts));
    require(events_failed == 0 && events_compared == upgrade_read_target && upgrade_read_target >= 4,
            $sformatf("%0d events compared, %0d failed, %0d in the model", events_compared, events_failed,
                      upgrade_read_target));
    note($sformatf("%0d triggers planned, %0d events read", upgrade_planned, events_compared));
    check_counters();
    report_checks();
  endtask

`ifndef LOOPBACK
  `TB_TEST("flash_traffic", test_flash_traffic)
`endif
