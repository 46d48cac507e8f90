  // event readout and word-for-word comparison with the reference model

  int events_compared = 0;
  int events_failed = 0;
  int burst_min = 64;
  int burst_max = 160;
  int stall_min = 0;
  int stall_max = 24;
  bit interleave_reads = 0;
  bit relaxed_numbering = 0;
  int readout_wait_us = 0;
  logic [15:0] last_event [$];
  longint last_model_event = -1;
  int irq_event_count = 0;
  longint irq_event_cycles [$];
  logic [15:0] irq_seen = '0;
  int lost_in_headers = 0;
  bit link_flag_expected = 0;
  longint link_flag_event = -1;
  longint last_event_number = -1;
  logic [63:0] last_event_stamp = '0;

  function automatic string word_name(int index, int trace_len);
    int sample;
    if (index < HEADER_WORDS) return $sformatf("header word %0d", index);
    sample = index - HEADER_WORDS;
    if (sample < 8 * trace_len)
      return $sformatf("channel %0d sample %0d", sample / trace_len, sample % trace_len);
    return "trailer";
  endfunction

  function automatic bit timestamp_matches(longint m, logic [15:0] header [$]);
    for (int i = 5; i <= 8; i++)
      if (rm_event_word(m, i) != int'(header[i])) return 0;
    return 1;
  endfunction

  // the model event with the same timestamp, trying the same number first
  function automatic longint model_event_for(logic [15:0] header [$], longint guess);
    longint count = rm_event_count();
    if (guess >= 0 && guess < count && timestamp_matches(guess, header)) return guess;
    for (longint m = 0; m < count; m++)
      if (timestamp_matches(m, header)) return m;
    return -1;
  endfunction

  // interrupt service: clear what is pending and remember it
  task automatic service_irq(output logic [15:0] status);
    bfm.read(REG_IRQ_STATUS, status);
    if (status != 0) bfm.write(REG_IRQ_STATUS, status);
    if (status[0]) begin
      irq_event_count++;
      irq_event_cycles.push_back(sys_cycle);
    end
    irq_seen |= status;
  endtask

  task automatic wait_irq_bit(int bit_index, int limit_us, output bit seen);
    logic [15:0] status;
    bit line;
    real start = $realtime;
    seen = 0;
    while ($realtime - start < limit_us * 1000.0) begin
      bfm.wait_irq(200, line);
      if (line) begin
        service_irq(status);
        if (status[bit_index]) begin
          seen = 1;
          return;
        end
      end
    end
  endtask

  task automatic events_written(output longint written);
    logic [31:0] value;
    read_wide(SDRAM_BASE + 16'h0000, value);
    written = value;
  endtask

  task automatic wait_events(longint count, int limit_us, output bit ok);
    longint written;
    real start = $realtime;
    ok = 0;
    while ($realtime - start < limit_us * 1000.0) begin
      events_written(written);
      if (written >= count) begin
        ok = 1;
        return;
      end
      bfm.idle(100);
    end
    error($sformatf("only %0d of %0d events written after %0d us", written, count, limit_us));
  endtask

  // one process reads and compares every event, so the comparison is
  // generated once
  longint read_request;
  bit read_ok;
  int read_posted = 0;
  int read_finished = 0;

  task automatic read_event(longint k, output bit ok);
    read_request = k;
    read_posted++;
    wait (read_finished == read_posted);
    ok = read_ok;
  endtask

  initial forever begin
    wait (read_posted != read_finished);
    read_event_body(read_request, read_ok);
    read_finished = read_posted;
  end

  // the next event read carries the link reset flag; the 0x5A02 that the port
  // owes after the link stopped is not read, because the next request removes it
  task automatic link_reset_seen();
    link_flag_expected = 1;
  endtask

  // request event k and compare the whole stream with the model
  task automatic read_event_body(longint k, output bit ok);
    longint written;
    logic [15:0] words [$];
    logic [15:0] stall_status;
    logic [15:0] checksum;
    bit timed_out;
    bit done;
    int expected;
    int trace_len;
    int pretrig;
    int total;
    int length;
    int wrong = 0;
    int aux_skip;
    longint m;
    ok = 0;
    last_event.delete();

    events_written(written);
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, stall_status);
      if (!stall_status[12]) break;
      bfm.idle(20);
    end
    if (stall_status[12]) error("READOUT_BUSY stays set");
    bfm.write32(REG_EVENT_REQ_LO, 32'(k));
    command(1 << CMD_EVENT_REQUEST);
    if (readout_wait_us > 0) begin
      wait_irq_bit(5, readout_wait_us, done);
      if (!done) note($sformatf("event %0d: no READOUT_DONE within %0d us, reading anyway", k, readout_wait_us));
    end else
      bfm.idle(16);

    bfm.read_port(1, 1, 0, 0, words, timed_out);
    if (timed_out) return;
    if (words[0] != STREAM_OK) begin
      expected = rm_stream_word(k, written, 0);
      if (words[0] != 16'(expected))
        error($sformatf("event %0d of %0d written: status 0x%04h, model 0x%04h", k, written, words[0], expected));
      else
        ok = 1;
      return;
    end

    trace_len = int'(config_value["TRACE_LEN"]) & ~15;
    total = HEADER_WORDS + 8 * trace_len + 1;
    while (words.size() < total + 1 && !timed_out) begin
      length = $urandom_range(burst_max, burst_min);
      if (length > total + 1 - words.size()) length = total + 1 - words.size();
      bfm.read_port(length, length, stall_min, stall_max, words, timed_out);
      if (interleave_reads) read_register(REG_STATUS, stall_status);
    end
    if (timed_out) return;
    words.pop_front();
    last_event = words;

    // checks of the design's own
    checksum = '0;
    for (int i = 0; i < 31; i++) checksum ^= words[i];
    if (words[0] != HEADER_MARKER) error($sformatf("event %0d: header marker 0x%04h", k, words[0]));
    if (checksum != words[31]) error($sformatf("event %0d: header checksum 0x%04h, words give 0x%04h", k, words[31], checksum));
    if (words[12] != 16'(trace_len)) error($sformatf("event %0d: TRACE_LEN word %0d", k, words[12]));
    if (words[15] > 3) error($sformatf("event %0d: slot %0d", k, words[15]));
    if ((words[11] != 0) != words[4][12]) error($sformatf("event %0d: lost flag and lost count disagree", k));
    // the flag belongs to the first event after the link came up, also when it is read again
    if (link_flag_expected) link_flag_event = k;
    if (!relaxed_numbering && words[4][14] != (k == link_flag_event))
      error($sformatf("event %0d: link reset flag %0d, expected %0d", k, words[4][14], k == link_flag_event));
    link_flag_expected = 0;
    lost_in_headers += int'(words[11]);
    if (k > 0 && k == last_event_number + 1 && !relaxed_numbering &&
        {words[6], words[5], words[8], words[7]} <= last_event_stamp)
      error($sformatf("event %0d is not later than event %0d", k, k - 1));
    last_event_number = k;
    last_event_stamp = {words[6], words[5], words[8], words[7]};
    pretrig = int'(words[13]);
    for (int ch = 0; ch < 8; ch++)
      for (int i = 0; i < trace_len; i++)
        if (words[HEADER_WORDS + ch * trace_len + i][13] != (i == pretrig)) begin
          error($sformatf("event %0d: reference marker wrong in channel %0d sample %0d", k, ch, i));
          break;
        end

    // model comparison
    m = model_event_for(words, k);
    last_model_event = m;
    if (m < 0) begin
      error($sformatf("event %0d (second %0d count %0d) has no model event", k,
                      {words[6], words[5]}, {words[8][10:0], words[7]}));
      events_failed++;
      return;
    end
    // words 11 and 15 and the lost flag follow the DMA timing, which the
    // model does not have, and aux positions the slot never recorded are
    // free; those are checked for consistency instead
    aux_skip = pretrig - int'(words[24]);
    for (int i = 0; i < total - 1; i++) begin
      int want = rm_event_word(m, i);
      logic [15:0] got = words[i];
      int sample = i - HEADER_WORDS;
      if (i == 11 || i == 15) continue;
      if (relaxed_numbering && (i == 1 || i == 2 || i == 31)) continue;
      if (i == 31 && (got ^ words[11] ^ words[15] ^ (words[4] & 16'h5000)) ==
                     (16'(want) ^ 16'(rm_event_word(m, 11)) ^ 16'(rm_event_word(m, 15)) ^
                      (16'(rm_event_word(m, 4)) & 16'h5000)))
        continue;
      if (i == 4) begin
        got[12] = 1'b0;
        got[14] = 1'b0;
        want = want & ~(1 << 12) & ~(1 << 14);
      end
      if (sample >= 6 * trace_len && (sample % trace_len) < aux_skip) continue;
      if (int'(got) != want) begin
        wrong++;
        if (wrong <= 8)
          error($sformatf("event %0d (model %0d): %s is 0x%04h, model 0x%04h", k, m, word_name(i, trace_len),
                          words[i], want));
      end
    end
    if (words[total - 1] == TRAILER_ABORTED)
      note($sformatf("event %0d: read aborted by an overwrite", k));
    else if (words[total - 1] != TRAILER_COMPLETE)
      error($sformatf("event %0d: trailer 0x%04h", k, words[total - 1]));
    events_compared++;
    if (wrong > 0) begin
      events_failed++;
      error($sformatf("event %0d: %0d words differ from the model", k, wrong));
    end else
      ok = 1;
  endtask

  // read every event from first to last and compare
  task automatic read_events(longint first, longint last);
    bit ok;
    for (longint k = first; k <= last; k++) read_event(k, ok);
  endtask

  // model triggers at or after a cycle
  task automatic model_triggers(longint from, ref longint references [$], ref int masks [$]);
    longint reference, event_number;
    int mask, merged, slot;
    references.delete();
    masks.delete();
    for (int i = 0; i < rm_trigger_count(); i++) begin
      void'(rm_trigger_get(i, reference, mask, merged, slot, event_number));
      if (reference >= from) begin
        references.push_back(reference);
        masks.push_back(mask);
      end
    end
  endtask

  // trig_out must rise exactly L_CAP + L_TRIG after the forwarded edge of
  // the reference sample
  task automatic expect_rise(longint reference_sample, string what);
    longint want = reference_sample + L_CAP + L_TRIG;
    foreach (trig_rises[i])
      if (trig_rises[i] == want) return;
    foreach (trig_rises[i])
      if (trig_rises[i] > want - 20 && trig_rises[i] < want + 20) begin
        error($sformatf("%s: trig_out rose in cycle %0d, %0d cycles from n + L_CAP + L_TRIG = %0d", what,
                        trig_rises[i], trig_rises[i] - want, want));
        return;
      end
    error($sformatf("%s: no trig_out rise near cycle %0d", what, want));
  endtask

  // every accepted trigger is an event, or lost and counted once
  task automatic check_accounting_body(longint dropped = 0);
    logic [31:0] accepted;
    logic [15:0] lost;
    longint written;
    wait_model();
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    events_written(written);
    if (longint'(accepted) != written + longint'(lost) + dropped)
      error($sformatf("%0d triggers accepted, %0d events written, %0d lost, %0d dropped", accepted, written,
                      lost, dropped));
    if (lost_in_headers > int'(lost))
      error($sformatf("event headers count %0d lost triggers, LOST_COUNT %0d", lost_in_headers, lost));
  endtask

  // counters in clk_sys against the model, read at a quiet time
  task automatic check_counters_body();
    logic [31:0] accepted;
    logic [15:0] lost, holdoff;
    longint model_accepted, model_lost, model_holdoff;
    wait_model();
    read_wide(SYS_BASE + 16'h000A, accepted);
    read_register(SYS_BASE + 16'h000C, lost);
    read_register(SYS_BASE + 16'h000D, holdoff);
    rm_counters(sys_cycle - LAG, model_accepted, model_lost, model_holdoff);
    if (accepted != 32'(model_accepted) || holdoff != 16'(model_holdoff))
      error($sformatf("counters accepted %0d holdoff %0d, model %0d %0d", accepted, holdoff,
                      model_accepted, model_holdoff));
    note($sformatf("counters: accepted %0d lost %0d holdoff %0d, model lost %0d", accepted, lost, holdoff,
                   model_lost));
`ifdef RELEASE2
    check_shape_count();
`endif
    check_accounting_body();
  endtask
