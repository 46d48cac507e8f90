  // status words of the event data port where requests and resets meet it

  // one read of the data port, with the edges it waited
  task automatic port_word(output logic [15:0] word, output int waited);
    logic [15:0] words [$];
    int longest = bfm.longest_wait;
    bit timed_out;
    bfm.longest_wait = 0;
    bfm.read_stream(EVENT_DATA_PORT, 1, 1100, words, timed_out);
    waited = bfm.longest_wait;
    if (longest > bfm.longest_wait) bfm.longest_wait = longest;
    word = words.size() == 1 ? words[0] : 16'hXXXX;
  endtask

  task automatic request_event(longint k, int extra_bits = 0);
    bfm.write32(REG_EVENT_REQ_LO, 32'(k));
    command((1 << CMD_EVENT_REQUEST) | extra_bits);
  endtask

  // stream_words against the model event of the same timestamp, with the
  // trailer 0x5AF0
  function automatic bit stream_matches(string what);
    int total = stream_total();
    stream_model = model_event_for(stream_words, 0);
    if (stream_model < 0) begin
      note($sformatf("%s: the stream has no model event", what));
      return 0;
    end
    if (stream_words.size() != total) begin
      note($sformatf("%s: %0d stream words, %0d expected", what, stream_words.size(), total));
      return 0;
    end
    if (stream_words[total - 1] != TRAILER_COMPLETE) begin
      note($sformatf("%s: trailer 0x%04h", what, stream_words[total - 1]));
      return 0;
    end
    return stream_wrong(0) == 0;
  endfunction

  // a request during the stream of the previous one is answered with
  // 0x5A03 after it, and READ_STATUS then reads busy
  localparam logic [15:0] READ_STATUS_BUSY = 16'h0003;

  task automatic readout_busy_status();
    logic [15:0] words [$];
    logic [15:0] value;
    int total = stream_total();
    bit ok, timed_out;
    request_event(0);
    poll(REG_STATUS, 16'h1000, 16'h1000, 20, "READOUT_BUSY after the first request", ok);
    request_event(0);
    bfm.read_port(total + 2, 128, 0, 8, words, timed_out);
    require(!timed_out && words.size() == total + 2 && words[0] == STREAM_OK,
            $sformatf("busy request: the stream of %0d words did not start with 0x5A00", words.size()));
    if (words.size() == total + 2) begin
      stream_words = words[1:total];
      require(stream_matches("busy request"), "busy request: the first request's stream is not the model's event");
      require_named("busy_word", words[total + 1] == STREAM_BUSY,
                    $sformatf("busy request: 0x%04h after the trailer, 0x5A03 expected", words[total + 1]));
    end

    bfm.idle(200);
    read_register(SDRAM_BASE + 16'h0002, value);
    note($sformatf("busy request: READ_STATUS 0x%04h 5 us after the 0x5A03", value));
    require_named("read_status_busy", value == READ_STATUS_BUSY,
                  $sformatf("busy request: READ_STATUS 0x%04h after a request answered with 0x5A03, 0x%04h expected",
                            value, READ_STATUS_BUSY));
  endtask

  // after a clk_sdram reset the next request's stream comes first: with no
  // request pending (0), with a request for an event not yet written whose
  // answer is not read (1), and with that request in the same COMMAND word
  // as the reset (2), where the port is read at once after the request
  task automatic readout_after_sdram_reset(int variant);
    string what = $sformatf("clk_sdram reset, case %0d", variant);
    logic [15:0] words [$];
    logic [15:0] rest [$];
    longint start, written;
    int first = -1;
    int total = stream_total();
    bit ok, timed_out;
    events_written(written);
    sdram.reset_hint();
    case (variant)
      0: command(1 << CMD_RESET_SDRAM);
      1: begin
        request_event(written);
        bfm.idle(16);
        command(1 << CMD_RESET_SDRAM);
      end
      default: request_event(written, 1 << CMD_RESET_SDRAM);
    endcase
    wait_release(2, 100);
    poll(REG_STATUS, 16'h0004, 16'h0004, 500, {what, ": SDRAM_READY"}, ok);

    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);
    wait_events(1, 500, ok);
    request_event(0);
    if (variant < 2) bfm.idle(200);
    bfm.read_port(3, 3, 0, 0, words, timed_out);
    require_named("stream_first", !timed_out && words.size() == 3 && words[0] == STREAM_OK &&
                  words[1] == HEADER_MARKER && words[2] == 16'h0000,
                  $sformatf("%s: the data port gave 0x%04h 0x%04h 0x%04h after the request for event 0, 0x5A00 0xEB01 0x0000 expected",
                            what, words.size() > 0 ? words[0] : 0, words.size() > 1 ? words[1] : 0,
                            words.size() > 2 ? words[2] : 0));

    // the rest from the stream's own status word on, so that a stale word
    // ahead of it fails only the check above
    foreach (words[i]) if (first < 0 && words[i] == STREAM_OK) first = i;
    if (first < 0) begin
      require(0, {what, ": no 0x5A00 in the first three words, the stream is not read"});
      return;
    end
    bfm.read_port(total - (2 - first), 128, 0, 8, rest, timed_out);
    stream_words = words[first + 1:$];
    foreach (rest[i]) stream_words.push_back(rest[i]);
    require(!timed_out && stream_matches(what), {what, ": the stream of event 0 is not the model's event"});
    if (stream_words.size() > 4)
      require(stream_words[1] == 16'h0000 && stream_words[2] == 16'h0000 && stream_words[4][14],
              $sformatf("%s: event number %0d and link reset flag %0d, event 0 with the flag expected", what,
                        {stream_words[2], stream_words[1]}, stream_words[4][14]));
  endtask

  // a clk_bus reset in a stream takes the readout link down, so the port
  // owes one 0x5A02 and then waits like an empty port
  task automatic readout_after_bus_reset();
    logic [15:0] words [$];
    logic [15:0] value, irq;
    int waited;
    bit timed_out;
    request_event(0);
    bfm.idle(16);
    bfm.read_port(10, 10, 0, 0, words, timed_out);
    require(!timed_out && words.size() == 10 && words[0] == STREAM_OK && words[1] == HEADER_MARKER,
            "bus reset: the stream of event 0 did not start with 0x5A00 0xEB01");

    bfm.reset(8);
    wait_release(0, 10);
    read_register(REG_SCRATCH, value);
    read_register(REG_STATUS, value);
    bfm.idle(200);

    port_word(value, waited);
    read_register(REG_IRQ_STATUS, irq);
    require_named("owed_word", value == STREAM_SDRAM_RESET && waited == 0 && !irq[4],
                  $sformatf("bus reset: the data port gave 0x%04h after %0d waits (IRQ_STATUS 0x%04h), one 0x5A02 without wait expected",
                            value, waited, irq));
    port_word(value, waited);
    note($sformatf("bus reset: the second read of the data port gave 0x%04h after %0d waits", value, waited));
    require_named("empty_port", waited <= 1024, $sformatf("bus reset: the empty data port waited %0d edges", waited));
    check_access_error(EVENT_DATA_PORT, value, "bus reset, second read of the data port");
    clear_access_error();
  endtask

  task automatic test_readout_status();
    longint start;
    bit ok;
    bring_up(64, 16);
    follow_sdram_reset = 1;

    start = ahead(300);
    coincidence(start, 2000, 3'b011);
    wait_until(start + 300);
    wait_events(1, 500, ok);
    readout_busy_status();

    for (int variant = 0; variant < 3; variant++) readout_after_sdram_reset(variant);
    readout_after_bus_reset();

    // the next request is served normally
    link_flag_expected = 0;
    link_flag_event = 0;
    read_event(0, ok);
    require(ok, "the request after the bus reset is not served with the model's event");
    report_checks();
  endtask
