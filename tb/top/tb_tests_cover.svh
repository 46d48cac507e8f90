  // registers, status paths, error paths and the muon unit, each result
  // checked against the interface manual, the specification or the model

  // +cover_plant=1 shifts one expectation of each check group, which must
  // then fail
  int cover_plant = 0;
  initial void'($value$plusargs("cover_plant=%d", cover_plant));

  // clk_bus register map: address, reset value, writable bits
  task automatic register_rows(ref int addresses [$], ref int resets [$], ref int masks [$]);
    addresses = '{'h003, 'h004, 'h008, 'h00A, 'h00B, 'h00C, 'h00D,
                  'h010, 'h011, 'h012, 'h013, 'h014, 'h015, 'h016, 'h017,
                  'h018, 'h019, 'h01A, 'h01B, 'h01C, 'h01D, 'h01E, 'h01F,
                  'h020, 'h021, 'h022, 'h024, 'h025, 'h026, 'h027, 'h028, 'h029, 'h02A, 'h02B, 'h02C,
                  'h02D, 'h02E, 'h02F, 'h030, 'h031, 'h032, 'h033, 'h034, 'h035, 'h036, 'h037,
                  'h038, 'h039, 'h03A, 'h03B, 'h03C, 'h03D, 'h03E,
                  'h040, 'h041, 'h042, 'h043, 'h044, 'h045, 'h046, 'h047, 'h048};
    resets = '{'h0000, 'h0006, 'h0000, 'h0000, 'h0000, 'h0000, 'h0000,
               0, 0, 0, 0, 0, 0, 0, 0,
               'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000,
               3900, 3900, 3900, 1000, 0, 4, 3, 200, 0, 120, 13, 2,
               1000, 0, 2, 4095, 0, 0, 2048, 640, 'h0E00, 'h0727, 12000,
               'hE100, 'h05F5, 10000, 76, 'h0000, 'h0010, 'h001E,
               0, 200, 0, 200, 0, 200, 0, 'h4004, 'h0103};
    masks = '{'hFFFF, 'h0007, 'h007F, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF,
              'h3FFF, 'h3FFF, 'h3FFF, 'h3FFF, 'h3FFF, 'h3FFF, 'h3FFF, 'h3FFF,
              'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF,
              'h0FFF, 'h0FFF, 'h0FFF, 'hFFFF, 'h0003, 'h007F, 'h0003, 'hFFFF, 'h0003, 'h03FF, 'h03FF, 'h0003,
              'hFFFF, 'h0003, 'h0003, 'h0FFF, 'h0003, 'h003F, 'h0FFF, 'h07FF, 'hFFFF, 'h07FF, 'hFFFF,
              'hFFFF, 'h07FF, 'hFFFF, 'h00FF, 'hFFFF, 'h00FF, 'h7FFF,
              'h0001, 'hFFFF, 'h0003, 'hFFFF, 'h0003, 'hFFFF, 'h0003, 'h7F0F, 'h0F0F};
  endtask

  // 0x000..0x04F in one burst, each word against its expected value; the
  // read-only words and the unlisted ones are checked as well
  task automatic check_register_block(string what, ref int addresses [$], ref int expected [$]);
    logic [15:0] words [$];
    bit timed_out;
    int want [int];
    foreach (addresses[i]) want[addresses[i]] = expected[i];
    want['h18] += cover_plant;
    bfm.read_stream(16'h0000, 'h50, 72, words, timed_out);
    if (timed_out || words.size() != 'h50) begin
      error($sformatf("%s: burst of 0x50 clk_bus registers gave %0d words", what, words.size()));
      return;
    end
    if (words[0] != 16'hFEB0) error($sformatf("%s: ID 0x%04h", what, words[0]));
    if (words[1] != 16'h0101) error($sformatf("%s: VERSION 0x%04h", what, words[1]));
    if (words[2] > 1) error($sformatf("%s: IMAGE 0x%04h", what, words[2]));
    if (words[5] != 0) error($sformatf("%s: COMMAND reads 0x%04h", what, words[5]));
    if (words[7][15:7] != 0) error($sformatf("%s: IRQ_STATUS 0x%04h has unlisted bits", what, words[7]));
    for (int address = 'h09; address < 'h50; address++) begin
      int value = want.exists(address) ? want[address] : 0;
      if (address == 'h09) value = 0;
      if (int'(words[address]) != value)
        error($sformatf("%s: register 0x%03h reads 0x%04h, expected 0x%04h", what, address, words[address], value));
    end
  endtask

  task automatic test_cover_registers();
    int addresses [$], resets [$], masks [$], expected [$];
    logic [15:0] value, previous, copies, overflows;
    logic [15:0] words [$];
    logic [31:0] wide;
    bit timed_out, ok;
    longint first, last, second, count, latch, rejected, missing, reacquired;
    int flags, fill, quarter, retrain [3];
    int unlisted [$] = '{'h0050, 'h00FF, 'h0117, 'h01FF, 'h0205, 'h02FF, 'h0304, 'h03FF, 'h1009, 'h1013, 'h13FF, 'h1700,
                         'h2000, 'hFFFF};
    register_rows(addresses, resets, masks);

    // reset values, then all ones, a pattern and zero in every writable bit;
    // nothing is applied, and the bus reset of the bring-up restores them
    bfm.reset(20);
    wait_release(0, 400);
    check_register_block("reset values", addresses, resets);
    bfm.idle(100);
    foreach (addresses[i]) bfm.write(16'(addresses[i]), 16'hFFFF);
    for (int address = 'h0E; address < 'h50; address++)
      if (address == 'h0E || address == 'h0F || address == 'h23 || address == 'h3E || address == 'h3F ||
          address >= 'h49)
        bfm.write(16'(address), 16'hFFFF);
    bfm.write(REG_ID, 16'h1234);
    bfm.write(REG_VERSION, 16'h1234);
    bfm.write(REG_STATUS, 16'hFFFF);
    bfm.write(REG_ERROR_ADDR, 16'hFFFF);
    check_register_block("all ones", addresses, masks);
    foreach (addresses[i]) bfm.write(16'(addresses[i]), 16'h5AA5);
    expected.delete();
    foreach (masks[i]) expected.push_back(masks[i] & 'h5AA5);
    check_register_block("pattern 0x5AA5", addresses, expected);
    foreach (addresses[i]) bfm.write(16'(addresses[i]), 16'h0000);
    expected.delete();
    foreach (masks[i]) expected.push_back(0);
    check_register_block("zeros", addresses, expected);
    bfm.write(REG_IRQ_ENABLE, 16'h0000);
    bfm.reset(20);
    wait_release(0, 400);
    check_register_block("after a second bus reset", addresses, resets);

    bring_up(128, 32);

    // configuration status counts copies, one more for each APPLY
    read_register(SYS_BASE + 16'h000F, previous);
    if (!previous[0]) error($sformatf("CONFIG_STATUS 0x%04h without a valid configuration", previous));
    apply();
    poll(REG_STATUS, 16'h2000, 16'h0000, 50, "apply done", ok);
    read_register(SYS_BASE + 16'h000F, copies);
    if (copies[15:8] != 8'(previous[15:8] + 1) || !copies[0])
      error($sformatf("CONFIG_STATUS 0x%04h after one APPLY, 0x%04h before", copies, previous));

    // chip status: trained, live, and the fill that the read offset gives
    for (int k = 0; k < 3; k++) begin
      read_register(SYS_BASE + 16'h0010 + k, value);
      quarter = int'(value[6:5]);
      fill = value[14:11] == 0 ? 8 : int'(value[14:11]);
      if (value[4:0] != 5'b00001 || value[7] || value[15])
        error($sformatf("CHIP_STATUS %0d reads 0x%04h, trained and live expected", k, value));
      if (fill < 2 || fill > 6 || fill != 13 - (chip_round_trip_register(k) + 3 - 2 * quarter) / 8)
        error($sformatf("CHIP_STATUS %0d: fill %0d with phase %0d and RT %0d", k, fill, quarter,
                        chip_round_trip_register(k)));
      read_register(SYS_BASE + 16'h0013 + k, value);
      retrain[k] = int'(value);
      if (value < 1 || value > 255) error($sformatf("RETRAIN_COUNT %0d reads %0d after start-up", k, value));
    end

    // all slots free when quiet
    read_register(SYS_BASE + 16'h000E, value);
    if (value != 16'h0492) error($sformatf("SLOT_STATE 0x%04h, four free slots (0x0492) expected", value));

    // TS_SECOND and TS_COUNT in one burst, against the model in the cycles of the read
    first = sys_cycle;
    bfm.read_stream(SYS_BASE, 4, 72, words, timed_out);
    last = sys_cycle;
    wait_model();
    if (!timed_out && words.size() == 4) begin
      bit found = 0;
      for (longint c = first; c <= last && !found; c++) begin
        rm_timestamp(c, second, count, flags);
        if (16'(second) == words[0] && 16'(second >> 16) == words[1] && 16'(count) == words[2] &&
            16'(count >> 16) == words[3])
          found = 1;
      end
      if (!found) begin
        rm_timestamp(first, second, count, flags);
        error($sformatf("TS second %0d count %0d, model at the start of the read %0d %0d",
                        {words[1], words[0]}, {words[3], words[2]}, second, count));
      end
    end else
      error("TS_SECOND burst timed out");
    words.delete();

    // PPS registers against the model, away from an edge
    wait_until(pps.next_edge + 600);
    first = sys_cycle;
    bfm.read_stream(SYS_BASE + 16'h0004, 6, 72, words, timed_out);
    wait_model();
    rm_pps_status(first, latch, rejected, missing, reacquired);
    if (timed_out || words.size() != 6 || {words[1], words[0]} != 32'(latch) || words[2] != 16'(rejected) ||
        words[3] != 16'(missing) || words[4] != 16'(reacquired) || words[5] != 16'h0001)
      error($sformatf("PPS_LATCH..PPS_STATE read %p, model latch %0d rejected %0d missing %0d reacquired %0d",
                      words, latch, rejected, missing, reacquired));
    words.delete();

    // clk_aux and clk_sdram status
    poll(SYS_BASE + 16'h0016, 16'h0003, 16'h0001, 300, "aux window locked, aux live", ok);
    read_register(AUX_BASE + 16'h0002, value);
    if (value != 16'h0001) error($sformatf("AUX_PPS_STATE 0x%04h", value));
    read_register(AUX_BASE + 16'h0003, overflows);
    read_wide(AUX_BASE, wide);
    if (wide >= 32'(10000 + 100)) error($sformatf("AUX_COUNT %0d beyond the aux second", wide));
    read_register(SDRAM_BASE + 16'h0003, value);
    if (value != 16'h0001) error($sformatf("SDRAM_STATUS 0x%04h", value));
    read_register(SDRAM_BASE + 16'h0004, value);
    if (value != 16'h0000) error($sformatf("DROPPED_BY_RESET %0d", value));

    // unlisted addresses of every domain read 0
    foreach (unlisted[i]) begin
      read_register(unlisted[i], value);
      if (value != 16'h0000) error($sformatf("unlisted address 0x%04h reads 0x%04h", unlisted[i], value));
    end

    // a second TRAIN_A inside the command spacing finds the chip training
    // and is ignored, so the count steps by one
    bfm.write(REG_COMMAND, 16'(1 << CMD_TRAIN_A));
    bfm.write(REG_COMMAND, 16'(1 << CMD_TRAIN_A));
    poll(SYS_BASE + 16'h0010, 16'h0003, 16'h0002, 20, "chip A training", ok);
    poll(SYS_BASE + 16'h0010, 16'h000F, 16'h0001, 400, "chip A trained again", ok);
    read_register(SYS_BASE + 16'h0013, value);
    if (int'(value) != retrain[0] + 1)
      error($sformatf("RETRAIN_COUNT A %0d after two TRAIN_A in four cycles, %0d before", value, retrain[0]));

    // READ_STATUS after a complete and a refused request
    coincidence(ahead(300), 2000, 3'b011);
    wait_cycles(600);
    readout_all(1);
    read_register(SDRAM_BASE + 16'h0002, value);
    if (value != 16'h0000) error($sformatf("READ_STATUS %0d after a complete stream", value));
    read_event(7, ok);
    read_register(SDRAM_BASE + 16'h0002, value);
    if (value != 16'h0001) error($sformatf("READ_STATUS %0d after a request for an event not written", value));
    check_counters();

    // the aux FIFO's reader is faster than its writer, so it never overflows
    read_register(AUX_BASE + 16'h0003, value);
    if (value != overflows) error($sformatf("AUX_OVERFLOW grew from %0d to %0d in operation", overflows, value));
  endtask

  // AUX_OVERFLOW after start-up, without a chip trained or an event
  task automatic test_cover_aux_overflow();
    logic [15:0] value;
    bit ok;
    bfm.reset(20);
    wait_release(0, 400);
    default_config();
    apply();
    poll(REG_STATUS, 16'h0408, 16'h0008, 200, "aux alive", ok);
    bfm.idle(400);
    read_register(AUX_BASE + 16'h0003, value);
    if (value != 16'h0000) error($sformatf("AUX_OVERFLOW %0d after start-up, with no overflow possible", value));
    bfm.idle(2000);
    read_register(AUX_BASE + 16'h0003, value);
    note($sformatf("AUX_OVERFLOW %0d 50 us later", value));
  endtask

  // gains, switch codes and the clamps of the configuration copy, with
  // the merged and auxiliary samples saturated, all against the model
  task automatic test_cover_calibration();
    longint start;
    bring_up(128, 32);

    // clamped copies: stretch and windows 0 give 1, large values their limit
    configure("T1_STRETCH", 0);
    configure("T1_COINC", 0);
    configure("TOT_WINDOW", 0);
    configure("TOT_OCCUPANCY", 0);
    configure("TOT_COINC", 0);
    configure("MULT_COINC", 0);
    configure("TRIG_MASK", (1 << TYPE_T1) | (1 << TYPE_TOT) | (1 << TYPE_MULT));
    apply();
    wait_cycles(400);
    start = ahead(300);
    pulse(0, start, 2000, 3);
    pulse(1, start + 900, 2000, 3);
    wait_until(start + 1800);

    configure("T1_STRETCH", 100);
    configure("T1_COINC", 3);
    configure("TOT_WINDOW", 700);
    configure("TOT_OCCUPANCY", 600);
    configure("TOT_COINC", 3);
    configure("MULT_COINC", 3);
    apply();
    wait_cycles(400);
    start = ahead(300);
    pulse(0, start, 2000, 40);
    pulse(1, start + 30, 2000, 40);
    pulse(2, start + 60, 2000, 40);
    wait_until(start + 1500);

    // trace lengths beyond both ends, with no trigger while they are in use
    configure("TRACE_LEN", 4095);
    configure("PRETRIG_LEN", 2047);
    apply();
    wait_cycles(3000);
    configure("TRACE_LEN", 5);
    configure("PRETRIG_LEN", 100);
    apply();
    wait_cycles(600);
    configure("TRACE_LEN", 128);
    configure("PRETRIG_LEN", 32);
    apply();
    wait_cycles(600);

    // low gain of PMT1 at almost 2.0 and its switch lowered, the high gain
    // of PMT2 trimmed, aux0 at almost 2.0, so the merged and auxiliary
    // samples of one event saturate
    configure("T1_STRETCH", 4);
    configure("T1_COINC", 2);
    configure("TRIG_MASK", 1 << TYPE_T1);
    configure("GAIN1", 16'hFFFF);
    configure("SWITCH0", 3000);
    configure("GAIN2", 16'h7000);
    configure("SWITCH2", 4095);
    configure("GAIN6", 16'hFFFF);
    apply();
    wait_cycles(400);
    start = ahead(200);
    aux.source0.add_pulse(aux_pin + 180, 3500, 20);
    coincidence(start, 300000, 3'b011, 8);
    wait_until(start + 800);
    wait_model();
    note($sformatf("%0d events from the clamped and saturated settings", rm_event_count()));
    readout_all(rm_event_count());
    check_counters();
  endtask

  // muon unit: window records, counters, swap, stream, forwarding

  int muon_length = 40;
  int muon_pre = 4;
  longint muon_time_offset = -1;

  task automatic muon_read(int offset, output logic [15:0] value);
    read_register(MUON_BASE + offset, value);
  endtask

  task automatic muon_configure(int threshold, int length, int pre, int charge_shift, int peak_shift);
    for (int p = 0; p < 3; p++) bfm.write32(16'h0041 + 2 * p, 32'(threshold));
    bfm.write(16'h0047, 16'((length << 8) | pre));
    bfm.write(16'h0048, 16'((peak_shift << 8) | charge_shift));
    bfm.write(16'h0040, 16'h0001);
    muon_length = length;
    muon_pre = pre;
    apply();
    wait_cycles(200);
  endtask

  // pop every record of one photomultiplier and compare it with the merged
  // samples of the model around each pulse start
  task automatic muon_pop_records(int p, longint starts [$], int lost_record = -1);
    logic [15:0] words [$];
    logic [15:0] value;
    bit timed_out;
    int count, record = 3 + muon_length;
    muon_read('h010 + p, value);
    count = int'(value);
    if (count != starts.size() * record)
      error($sformatf("FIFO_WORDS %0d is %0d, %0d records of %0d expected", p + 1, count, starts.size(), record));
    while (count > 0) begin
      int length = count > 256 ? 256 : count;
      bfm.read_stream(MUON_BASE + 16'h0400 + 16'(p << 8), length, 72, words, timed_out);
      if (timed_out) begin
        error($sformatf("FIFO_DATA_%0d burst timed out", p + 1));
        return;
      end
      count -= length;
    end
    muon_check_records(p, words, starts, lost_record);
    muon_read('h010 + p, value);
    if (value != 0) error($sformatf("FIFO_WORDS %0d is %0d after popping all", p + 1, value));
  endtask

  task automatic muon_check_records(int p, ref logic [15:0] words [$], input longint starts [$],
                                    input int lost_record);
    int record = 3 + muon_length;
    wait_model();
    if (words.size() != starts.size() * record)
      error($sformatf("PMT%0d: %0d words popped, %0d records expected", p + 1, words.size(), starts.size()));
    foreach (starts[r]) begin
      int base = r * record;
      longint stamp;
      if (base + record > words.size()) break;
      if (words[base] != 16'((4'hA << 12) | (p << 10) | ((r == lost_record) << 9) | muon_length))
        error($sformatf("PMT%0d record %0d header 0x%04h, LOST %0d expected", p + 1, r, words[base],
                        r == lost_record));
      stamp = {words[base + 2], words[base + 1]};
      if (muon_time_offset < 0) muon_time_offset = stamp - starts[r];
      if (stamp - starts[r] != muon_time_offset)
        error($sformatf("PMT%0d record %0d time %0d, sample %0d, offset %0d expected", p + 1, r, stamp, starts[r],
                        muon_time_offset));
      for (int i = 0; i < muon_length; i++) begin
        int merged = rm_merged(starts[r] - muon_pre + i + cover_plant, p);
        logic [15:0] want = merged > 65535 ? 16'hFFFF : 16'(merged);
        if (words[base + 3 + i] != want)
          error($sformatf("PMT%0d record %0d sample %0d is 0x%04h, model %0d", p + 1, r, i, words[base + 3 + i],
                          merged));
      end
    end
  endtask

  task automatic muon_counters(int p, int windows, int overflows, int aborts, int pulses, string what);
    logic [15:0] value;
    logic [31:0] wide;
    muon_read('h014 + p, value);
    if (value != 16'(windows)) error($sformatf("%s: WINDOWS %0d is %0d, %0d expected", what, p + 1, value, windows));
    muon_read('h018 + p, value);
    if (value != 16'(overflows))
      error($sformatf("%s: OVERFLOWS %0d is %0d, %0d expected", what, p + 1, value, overflows));
    muon_read('h01C + p, value);
    if (value != 16'(aborts)) error($sformatf("%s: ABORTS %0d is %0d, %0d expected", what, p + 1, value, aborts));
    read_wide(MUON_BASE + 16'h0020 + 16'(2 * p), wide);
    if (wide != 32'(pulses)) error($sformatf("%s: PULSES %0d is %0d, %0d expected", what, p + 1, wide, pulses));
  endtask

  // swap and wait for the stream to open again
  task automatic muon_swap(output logic [31:0] swap_time);
    logic [15:0] status, previous, value;
    logic [31:0] now;
    bit ok;
    muon_read('h000, previous);
    bfm.write(REG_COMMAND, 16'(1 << CMD_HIST_SWAP));
    bfm.write(REG_COMMAND, 16'(1 << CMD_HIST_SWAP));
    muon_read('h000, status);
    if (status[1:0] != 2'b11) error($sformatf("MUON_STATUS 0x%04h right after HIST_SWAP", status));
    muon_read('h800, value);
    if (value != 0) error($sformatf("stream read while SWAP_PENDING gave 0x%04h", value));
    muon_read('h001, value);
    if (value != 0) error($sformatf("HIST_POSITION %0d after a stream read while SWAP_PENDING", value));
    poll(MUON_BASE + 16'h0000, 16'h0002, 16'h0000, 40, "swap done", ok);
    muon_read('h000, status);
    if (status[2] == previous[2]) error($sformatf("READABLE_BANK %0d did not change with one swap", status[2]));
    read_wide(MUON_BASE + 16'h0007, swap_time);
    read_wide(MUON_BASE + 16'h0005, now);
    if (swap_time == 0 || swap_time >= now || now - swap_time > 32'd20000)
      error($sformatf("SWAP_TIME %0d against MUON_TIME %0d", swap_time, now));
  endtask

  // first words of the stream, PMT1 charge bins
  task automatic muon_stream_head(int bin_count, ref logic [23:0] counts [$]);
    logic [15:0] words [$];
    bit timed_out;
    counts.delete();
    bfm.read_stream(MUON_BASE + 16'h0800, 2 * bin_count, 72, words, timed_out);
    if (timed_out) begin
      error("HIST_DATA burst timed out");
      return;
    end
    for (int b = 0; b < bin_count; b++) begin
      if (words[2 * b + 1][15:8] != 0) error($sformatf("stream word %0d is 0x%04h", 2 * b + 1, words[2 * b + 1]));
      counts.push_back({words[2 * b + 1][7:0], words[2 * b]});
    end
  endtask

  task automatic test_cover_muon();
    longint starts [3][$];
    longint start, now;
    logic [15:0] value;
    logic [31:0] swap_time, wide;
    logic [23:0] counts [$];
    int lowest, highest, burst;
    bring_up(64, 16);

    // the unit clears its banks after reset and is ready with its stream at word 0
    muon_read('h000, value);
    if (value[1:0] != 2'b01) error($sformatf("MUON_STATUS 0x%04h after bring-up", value));
    muon_read('h001, value);
    if (value != 0) error($sformatf("HIST_POSITION %0d after reset", value));
    for (int p = 0; p < 3; p++) muon_counters(p, 0, 0, 0, 0, "after reset");

    // pulses alone on each photomultiplier, below every trigger coincidence;
    // PMT3 has one above 16 bits
    muon_configure(300, 40, 4, 10, 4);
    start = ahead(300);
    for (int i = 0; i < 4; i++) starts[0].push_back(start + 100 * i);
    for (int i = 0; i < 2; i++) starts[1].push_back(start + 450 + 100 * i);
    starts[2].push_back(start + 700);
    starts[2].push_back(start + 800);
    foreach (starts[0][i]) pulse(0, starts[0][i], 1000, 4);
    foreach (starts[1][i]) pulse(1, starts[1][i], 1500, 4);
    pulse(2, starts[2][0], 2500, 4);
    pulse(2, starts[2][1], 70000, 4);
    wait_until(start + 1000);

    // LAST_ENTRY holds the full entry of a pop above 16 bits
    begin
      logic [15:0] words [$];
      bit timed_out;
      wait_model();
      bfm.read_stream(MUON_BASE + 16'h0600, 43 + 3 + muon_pre + 1, 72, words, timed_out);
      read_wide(MUON_BASE + 16'h0003, wide);
      if (wide != 32'(rm_merged(starts[2][1], 2)) || wide < 32'h10000)
        error($sformatf("LAST_ENTRY %0d, model peak %0d", wide, rm_merged(starts[2][1], 2)));
      if (words.size() > 0 && words[words.size() - 1] != 16'hFFFF)
        error($sformatf("entry above 16 bits popped as 0x%04h", words[words.size() - 1]));
      muon_read('h010 + 2, value);
      if (value != 16'(43 - 3 - muon_pre - 1)) error($sformatf("FIFO_WORDS 3 is %0d in the second record", value));
      bfm.read_stream(MUON_BASE + 16'h0600, int'(value), 72, words, timed_out);
      muon_check_records(2, words, starts[2], -1);
    end
    muon_pop_records(0, starts[0]);
    muon_pop_records(1, starts[1]);
    muon_counters(0, 4, 0, 0, 4, "first pulses");
    muon_counters(1, 2, 0, 0, 2, "first pulses");
    muon_counters(2, 2, 0, 0, 2, "first pulses");

    // MUON_TIME counts from the first cycle after the clk_sys reset
    now = sys_cycle;
    read_wide(MUON_BASE + 16'h0005, wide);
    if (longint'(wide) < now - rst_sys_fall - 4 || longint'(wide) > sys_cycle - rst_sys_fall + 4)
      error($sformatf("MUON_TIME %0d read in cycles %0d..%0d after the clk_sys reset", wide, now - rst_sys_fall,
                      sys_cycle - rst_sys_fall));

    // swap, then PMT1 charge: sum of 64 m - b over the window, with the
    // baseline b within half a code of the flat input, bin 2^(6 + 10)
    muon_swap(swap_time);
    muon_stream_head(16, counts);
    lowest = 16;
    highest = -1;
    foreach (starts[0][r]) begin
      longint sum = 0;
      int low_bin, high_bin;
      for (int i = 0; i < muon_length; i++) sum += 64 * rm_merged(starts[0][r] - muon_pre + i, 0);
      low_bin = int'((sum - muon_length * (64 * rm_merged(starts[0][r] - 1, 0) + 32)) >>> 16);
      high_bin = int'((sum - muon_length * (64 * rm_merged(starts[0][r] - 1, 0) - 31)) >>> 16);
      if (low_bin < lowest) lowest = low_bin;
      if (high_bin > highest) highest = high_bin;
    end
    begin
      int total = 0;
      foreach (counts[b]) begin
        total += int'(counts[b]);
        if (counts[b] != 0 && (b < lowest || b > highest))
          error($sformatf("PMT1 charge bin %0d counts %0d, pulses fall in bins %0d..%0d", b, counts[b], lowest,
                          highest));
      end
      if (total != 4 + cover_plant) error($sformatf("PMT1 charge bins 0..15 count %0d, 4 pulses expected", total));
    end
    muon_read('h001, value);
    if (value != 32) error($sformatf("HIST_POSITION %0d after 32 stream words", value));

    // rewind starts again from the first bin
    muon_read('h002, value);
    if (value != 0) error($sformatf("HIST_REWIND reads 0x%04h", value));
    muon_read('h001, value);
    if (value != 0) error($sformatf("HIST_POSITION %0d after HIST_REWIND", value));
    begin
      logic [23:0] again [$];
      muon_stream_head(2, again);
      if (again.size() == 2 && (again[0] != counts[0] || again[1] != counts[1]))
        error($sformatf("stream after HIST_REWIND %0d %0d, before %0d %0d", again[0], again[1], counts[0],
                        counts[1]));
    end

    // one-sample windows six to eight samples apart all update charge bin 0
    // of PMT1, so every update meets the ones still in the histogram pipeline
    muon_configure(800, 1, 0, 15, 15);
    start = ahead(300);
    burst = 0;
    for (int gap = 6; gap <= 8; gap++)
      for (int i = 0; i < 10; i++) begin
        pulse(0, start, 1000, 1);
        start += gap;
        burst++;
      end
    wait_until(start + 200);
    muon_counters(0, 4 + burst, 0, 0, 4 + burst, "one-sample windows");
    muon_swap(swap_time);
    muon_stream_head(2, counts);
    if (counts.size() == 2 && (counts[0] != 24'(burst) || counts[1] != 0))
      error($sformatf("PMT1 charge bins 0 and 1 count %0d and %0d, %0d one-sample windows", counts[0], counts[1],
                      burst));

    // counters clear
    clear_counters();
    bfm.idle(20);
    for (int p = 0; p < 3; p++) muon_counters(p, 0, 0, 0, 0, "after CLEAR_COUNTERS");
  endtask

  // a full FIFO drops windows, counts them and marks the next record LOST
  task automatic test_cover_muon_overflow();
    longint starts [$];
    longint start;
    logic [15:0] value;
    logic [15:0] words [$];
    bit timed_out;
    int fits = 1024 / (3 + 64);
    bring_up(64, 16);
    muon_configure(300, 64, 15, 10, 4);
    start = ahead(300);
    for (int i = 0; i < fits + 2; i++) begin
      pulse(1, start, 1200, 4);
      starts.push_back(start);
      start += 100;
    end
    wait_until(start + 200);
    muon_read('h011, value);
    if (value != 16'(fits * 67)) error($sformatf("FIFO_WORDS 2 is %0d with %0d windows of 67", value, fits));
    muon_counters(1, fits, 2, 0, fits + 2, "full FIFO");

    // one record popped, so the next window finds room and carries LOST
    bfm.read_stream(MUON_BASE + 16'h0500, 67, 72, words, timed_out);
    begin
      longint first [$];
      first.push_back(starts[0]);
      muon_check_records(1, words, first, -1);
    end
    start = ahead(300);
    pulse(1, start, 1200, 4);
    wait_until(start + 200);
    muon_counters(1, fits + 1, 2, 0, fits + 3, "after the lost windows");
    begin
      longint kept [$];
      for (int i = 1; i < fits; i++) kept.push_back(starts[i]);
      kept.push_back(start);
      muon_pop_records(1, kept, fits - 1);
    end

    // chip B stops while PMT2 windows follow each other, so the window open
    // when its samples turn dead is discarded and updates no histogram
    clear_counters();
    bfm.idle(20);
    start = ahead(300);
    for (int i = 0; i < 20; i++) pulse(1, start + 69 * i, 1200, 4);
    wait_until(start + 69 * 5);
    chip_clock(1, 0);
    wait_until(start + 69 * 20 + 200);
    if (probe_cap_dead[1] !== 1'b1) error("chip B not dead after its clock stopped");
    begin
      logic [15:0] recorded, overflowed, aborted;
      logic [31:0] updates;
      muon_read('h015, recorded);
      muon_read('h019, overflowed);
      muon_read('h01D, aborted);
      read_wide(MUON_BASE + 16'h0022, updates);
      note($sformatf("PMT2 with chip B stopping: %0d windows, %0d overflows, %0d aborts, %0d updates", recorded,
                     overflowed, aborted, updates));
      if (aborted != 1) error($sformatf("ABORTS 2 is %0d, one window turned dead", aborted));
      if (updates != 32'(recorded) + 32'(overflowed))
        error($sformatf("PULSES 2 is %0d, WINDOWS %0d plus OVERFLOWS %0d expected", updates, recorded, overflowed));
      if (recorded + overflowed + aborted < 5 || recorded + overflowed + aborted > 20)
        error("PMT2 windows do not match the pulses before the chip turned dead");
    end
  endtask

  // error answers: the event data port time-out, a busy request and a
  // request outside the written events
  task automatic test_cover_errors();
    logic [15:0] words [$];
    logic [15:0] value;
    bit timed_out, ok;
    longint written;
    int total, edges, aux_skip;
    real begun;
    bring_up(64, 16);

    // no request: the port waits 1,024 edges and gives 0xDEAD with ERROR_ADDR 0x400
    bfm.write(REG_IRQ_STATUS, 16'h007F);
    begun = $realtime;
    bfm.read_port(1, 1, 0, 0, words, timed_out);
    edges = int'(($realtime - begun) / BUS_PERIOD);
    if (timed_out || words[0] != ACCESS_ERROR_WORD || edges < 1024 || edges > 1024 + 8)
      error($sformatf("idle data port gave %p after %0d bus cycles", words, edges));
    read_register(REG_STATUS, value);
    if (!value[11]) error($sformatf("STATUS 0x%04h without ACCESS_ERROR after the port time-out", value));
    read_register(REG_IRQ_STATUS, value);
    if (!value[4]) error($sformatf("IRQ_STATUS 0x%04h without ACCESS_ERROR", value));
    read_register(REG_ERROR_ADDR, value);
    if (value != EVENT_DATA_PORT) error($sformatf("ERROR_ADDR 0x%04h after the port time-out", value));
    words.delete();

    // a second request while the first stream is produced is answered
    // after it with the busy word
    coincidence(ahead(300), 2000, 3'b011);
    wait_cycles(600);
    wait_model();
    wait_events(1, 500, ok);
    bfm.write32(REG_EVENT_REQ_LO, 0);
    command(1 << CMD_EVENT_REQUEST);
    bfm.idle(24);
    read_register(REG_STATUS, value);
    if (!value[12]) error($sformatf("STATUS 0x%04h without READOUT_BUSY while the first stream is produced", value));
    command(1 << CMD_EVENT_REQUEST);
    total = 1 + HEADER_WORDS + 8 * 64 + 1;
    bfm.read_port(total + 1, 128, 0, 0, words, timed_out);
    if (timed_out || words.size() != total + 1) error($sformatf("busy request: %0d words", words.size()));
    else begin
      if (words[0] != STREAM_OK || words[1] != HEADER_MARKER || words[total - 1] != TRAILER_COMPLETE)
        error($sformatf("first stream 0x%04h 0x%04h .. 0x%04h", words[0], words[1], words[total - 1]));
      aux_skip = int'(words[1 + 13]) - int'(words[1 + 24]);
      for (int i = 1; i < total - 1; i++) begin
        int sample = i - 1 - HEADER_WORDS;
        if (i == 1 + 11 || i == 1 + 15 || i == 1 + 4 || i == 1 + 31) continue;
        if (sample >= 6 * 64 && sample % 64 < aux_skip) continue;
        if (int'(words[i]) != rm_event_word(0, i - 1))
          error($sformatf("first stream word %0d is 0x%04h, model 0x%04h", i, words[i], rm_event_word(0, i - 1)));
      end
      if (words[total] != STREAM_BUSY + cover_plant) error($sformatf("second request answered 0x%04h", words[total]));
    end
    read_register(SDRAM_BASE + 16'h0002, value);
    if (value != 16'h0003) error($sformatf("READ_STATUS %0d after a busy answer", value));
    events_written(written);
    read_event(written, ok);
    read_event(written + 2000, ok);
    check_counters();
  endtask

  // more events than the latest 1,024: the oldest requestable event is
  // served, the one before it and the first are refused
  task automatic test_cover_ring();
    longint start, written;
    logic [15:0] value_status;
    bit ok;
    int events = REQUEST_WINDOW + 6;
    bring_up(16, 4);
    start = ahead(400);
    for (int i = 0; i < events; i++) coincidence(start + 300 * i, 2000, 3'b011);
    wait_until(start + 300 * events + 400);
    wait_model();
    wait_events(events, 500, ok);
    events_written(written);
    note($sformatf("%0d events written, model %0d", written, rm_event_count()));
    check_accounting();
    relaxed_numbering = 1;
    read_event(written - 1, ok);
    read_event(written - REQUEST_WINDOW, ok);
    if (!ok) error($sformatf("event %0d, the oldest of the latest 1,024, not read", written - REQUEST_WINDOW));
    read_event(written - REQUEST_WINDOW - 1, ok);
    read_event(0, ok);
    read_register(SDRAM_BASE + 16'h0002, value_status);
    if (value_status != 16'h0001) error($sformatf("READ_STATUS %0d after a refused request", value_status));
    check_counters();
  endtask

  // the bus out of reset and clk_sys and clk_aux holding their copies,
  // without training, SDRAM or PPS
  task automatic bus_bring_up();
    bit ok;
    bfm.reset(20);
    wait_release(0, 400);
    configure("STABLE_TIME", 1500);
    apply();
    poll(REG_STATUS, 16'h200A, 16'h000A, 600, "clk_sys and clk_aux holding their copies", ok);
  endtask

  // APPLY_PENDING in a read whose address phase follows the APPLY word at
  // once, and in every read until the copies have been taken in clk_sys and
  // clk_aux (interface manual, configuration)
  real config_taken [2] = '{-1.0, -1.0};
  always @(negedge probe_clk_sys) if (probe_config_loaded[0] === 1'b1) config_taken[0] = $realtime + SYS_PERIOD / 2.0;
  always @(negedge aux_clk) if (probe_config_loaded[1] === 1'b1) config_taken[1] = $realtime + AUX_PERIOD / 2.0;

  task automatic test_apply_pending_read();
    logic [15:0] value, config_status;
    logic [15:0] seen [$];
    longint edges [$];
    real phase [$];
    real taken;
    longint word_edge;
    int copies;
    bit cleared = 0;
    bus_bring_up();
    read_register(SYS_BASE + 16'h000F, config_status);
    copies = int'(config_status[15:8]);
    config_taken = '{-1.0, -1.0};

    bfm.write_read(REG_COMMAND, 16'(1 << CMD_APPLY), REG_STATUS, value);
    word_edge = bfm.write_edge;
    if (bfm.address_edge != word_edge + 1)
      error($sformatf("the STATUS read's address phase is at edges W + %0d, not W + 1", bfm.address_edge - word_edge));
    seen.push_back(value);
    edges.push_back(bfm.address_edge);
    phase.push_back(bfm.address_time);
    for (int i = 0; i < 24; i++) begin
      bfm.read(REG_STATUS, value);
      seen.push_back(value);
      edges.push_back(bfm.address_edge);
      phase.push_back(bfm.address_time);
    end

    if (config_taken[0] < 0.0 || config_taken[1] < 0.0) begin
      error($sformatf("the copy of the APPLY was not taken in %s", config_taken[0] < 0.0 ? "clk_sys" : "clk_aux"));
      return;
    end
    taken = config_taken[0] > config_taken[1] ? config_taken[0] : config_taken[1];
    foreach (seen[i]) begin
      if (phase[i] <= taken && !seen[i][13])
        error($sformatf("STATUS read with its address phase at W + %0d, before the copy was taken: 0x%04h, APPLY_PENDING clear",
                        edges[i] - word_edge, seen[i]));
      if (cleared && seen[i][13])
        error($sformatf("STATUS read at W + %0d: 0x%04h, APPLY_PENDING set again", edges[i] - word_edge, seen[i]));
      if (!seen[i][13]) cleared = 1;
    end
    note($sformatf("STATUS reads at W + %0d to W + %0d, APPLY_PENDING first clear in read %0d, copies taken %.1f ns after the first read's address phase",
                   edges[0] - word_edge, edges[$] - word_edge, first_clear(seen), taken - phase[0]));
    if (!cleared) error($sformatf("APPLY_PENDING still set at W + %0d", edges[$] - word_edge));
    read_register(SYS_BASE + 16'h000F, config_status);
    if (int'(config_status[15:8]) != (copies + 1) % 256)
      error($sformatf("CONFIG_STATUS counts %0d copies after the APPLY, %0d before", config_status[15:8], copies));
  endtask

  function automatic int first_clear(logic [15:0] seen [$]);
    foreach (seen[i]) if (!seen[i][13]) return i;
    return -1;
  endfunction

  // IMAGE and VERSION of the image that this testbench builds: release 1
  // is the fallback (IMAGE 1), release 2 the field image (IMAGE 0);
  // BUILT_IMAGE is the value that run.sh takes from the release's synthesis
`ifdef RELEASE2
  localparam logic [15:0] RELEASE_IMAGE = 16'h0000;
  localparam logic [15:0] RELEASE_VERSION = 16'h0201;
`else
  localparam logic [15:0] RELEASE_IMAGE = 16'h0001;
  localparam logic [15:0] RELEASE_VERSION = 16'h0101;
`endif

  task automatic test_image_register();
    logic [15:0] value;
    if (16'(BUILT_IMAGE) != RELEASE_IMAGE)
      error($sformatf("the synthesis of this release sets IMAGE %0d, the interface manual gives %0d", BUILT_IMAGE,
                      RELEASE_IMAGE));
    bfm.reset(20);
    wait_release(0, 400);
    read_register(REG_IMAGE, value);
    if (value != RELEASE_IMAGE)
      error($sformatf("IMAGE reads 0x%04h in the first cycle after the bus reset, expected 0x%04h", value,
                      RELEASE_IMAGE));
    bfm.write(REG_IMAGE, ~RELEASE_IMAGE);
    read_register(REG_IMAGE, value);
    if (value != RELEASE_IMAGE)
      error($sformatf("IMAGE reads 0x%04h after a write, expected 0x%04h", value, RELEASE_IMAGE));
    read_register(REG_VERSION, value);
    if (value != RELEASE_VERSION) error($sformatf("VERSION reads 0x%04h, expected 0x%04h", value, RELEASE_VERSION));
  endtask
