  // stimulus: a noisy baseline per photomultiplier plus injected pulses
  localparam int PULSE_RING = 4096;

  int  extra [3][PULSE_RING];
  int  level [3] = '{100, 120, 90};
  bit  noise = 1'b1;

  always @(negedge clk_sys)
    for (int p = 0; p < 3; p++) begin
      int value;
      value = level[p] + extra[p][int'(cycle % PULSE_RING)];
      if (noise)
        value += int'($urandom_range(0, 6)) - 3;
      extra[p][int'(cycle % PULSE_RING)] = 0;
      merged[p] <= 18'(value < 0 ? 0 : (value > 262143 ? 262143 : value));
    end

  task automatic pulse(input int pmt, input longint at, input int amplitude, input bit narrow = 1'b0);
    int shape [8] = '{8, 6, 4, 3, 2, 1, 1, 0};
    for (int k = 0; k < (narrow ? 1 : 8); k++)
      extra[pmt][int'((at + k) % PULSE_RING)] += amplitude * shape[k] / 8;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_sys);
  endtask

  task automatic wait_until(input longint at);
    while (cycle < at)
      @(negedge clk_sys);
  endtask

  // read port, one strobe every four cycles as the status bridge allows at most;
  // +strobe_gap=3 breaks that rule for the unit's own check
  int strobe_gap = 4;

  initial void'($value$plusargs("strobe_gap=%d", strobe_gap));

  task automatic bus_read(input logic [11:0] address, output logic [15:0] value);
    longint at;
    wait_cycles(strobe_gap - 2);
    read_strobe <= 1'b1;
    read_address <= address;
    at = cycle;
    wait_cycles(1);
    read_strobe <= 1'b0;
    wait_cycles(1);
    value = read_data;
    check(m_expected.exists(at) && value == m_expected[at],
          $sformatf("read %03h strobed in cycle %0d: %04h, expected %04h", address, at, value,
                    m_expected.exists(at) ? m_expected[at] : 16'hxxxx));
    m_expected.delete(at);
  endtask

  task automatic read_status();
    logic [15:0] value;
    bus_read(MUON_STATUS, value);
    bus_read(MUON_HIST_POSITION, value);
    bus_read(MUON_LAST_LOW, value);
    bus_read(MUON_LAST_HIGH, value);
    bus_read(MUON_TIME_LOW, value);
    bus_read(MUON_TIME_HIGH, value);
    bus_read(MUON_SWAP_TIME_LOW, value);
    bus_read(MUON_SWAP_TIME_HIGH, value);
    for (int p = 0; p < 3; p++) begin
      bus_read(MUON_FIFO_WORDS + 12'(p), value);
      bus_read(MUON_WINDOWS + 12'(p), value);
      bus_read(MUON_OVERFLOWS + 12'(p), value);
      bus_read(MUON_ABORTS + 12'(p), value);
      bus_read(MUON_PULSES + 12'(2 * p), value);
      bus_read(MUON_PULSES + 12'(2 * p + 1), value);
    end
    bus_read(12'h3FF, value);
  endtask

  // pop every word of one fifo through its alias range, then once more while it is empty
  task automatic drain(input int pmt, input bit with_last = 1'b0);
    logic [15:0] words;
    logic [15:0] value;
    bus_read(MUON_FIFO_WORDS + 12'(pmt), words);
    for (int i = 0; i <= int'(words); i++) begin
      bus_read(MUON_FIFO_DATA + 12'(pmt * 256 + i % 256), value);
      if (with_last) begin
        bus_read(MUON_LAST_LOW, value);
        bus_read(MUON_LAST_HIGH, value);
      end
    end
  endtask

  task automatic drain_all();
    for (int p = 0; p < 3; p++)
      drain(p);
  endtask

  task automatic wait_open();
    logic [15:0] value;
    do
      bus_read(MUON_STATUS, value);
    while (value[1] || !value[0]);
  endtask

  // every word of the readable banks
  task automatic stream_all();
    logic [15:0] value;
    wait_open();
    for (int i = 0; i < STREAM_WORDS; i++)
      bus_read(MUON_HIST_DATA + 12'(i % 2048), value);
    bus_read(MUON_HIST_POSITION, value);
  endtask

  task automatic swap_in(input longint at);
    wait_until(at);
    hist_swap <= 1'b1;
    wait_cycles(1);
    hist_swap <= 1'b0;
  endtask

  task automatic swap_and_stream();
    swap_in(cycle + 1);
    stream_all();
  endtask

  task automatic reset_unit(input int cycles);
    rst_sys <= 1'b1;
    wait_cycles(cycles);
  endtask

  // random pulses on every photomultiplier, some closer than a window
  task automatic traffic(input int count, input int spacing_low, input int spacing_high,
                         input int amplitude_low, input int amplitude_high);
    longint next [3];
    for (int p = 0; p < 3; p++)
      next[p] = cycle + 20 + p * 7;
    for (int i = 0; i < count; i++)
      for (int p = 0; p < 3; p++) begin
        wait_until(next[p] - 8);
        pulse(p, next[p], int'($urandom_range(amplitude_low, amplitude_high)));
        next[p] += $urandom_range(spacing_low, spacing_high);
      end
    wait_cycles(120);
  endtask

  task automatic configure(input int pre, input int length, input int charge_shift = 3,
                           input int peak_shift = 1);
    wait_cycles(100);
    config_model.pre_samples = 4'(pre);
    config_model.window_length = 7'(length);
    config_model.charge_shift = 4'(charge_shift);
    config_model.peak_shift = 4'(peak_shift);
    wait_cycles(10);
  endtask

  function automatic longint update_bank_of(int pmt, longint at);
    foreach (log_update_cycle[i])
      if (log_update_pmt[i] == pmt && log_update_cycle[i] == at)
        return log_update_bank[i];
    return -1;
  endfunction

  initial begin
    logic [15:0] value;
    int mark;
    longint base;
    longint swap_cycle;
    bit old_bank;

    bad_input = $test$plusargs("bad_input");
    config_model.enable = 1'b1;
    config_model.threshold[0] = 18'd200;
    config_model.threshold[1] = 18'd220;
    config_model.threshold[2] = 18'd190;
    config_model.pre_samples = 4'd4;
    config_model.window_length = 7'd16;
    config_model.charge_shift = 4'd3;
    config_model.peak_shift = 4'd1;

    // reset, and a read in the first cycle after it
    wait_cycles(8);
    rst_sys <= 1'b0;
    read_strobe <= 1'b1;
    read_address <= MUON_STATUS;
    wait_cycles(1);
    read_strobe <= 1'b0;
    wait_cycles(1);
    check(read_data == m_expected[r0] && read_data == 16'h0004, "status in the first cycle after reset");
    m_expected.delete(r0);
    check(r0 > 0, "reset release seen by the model");

    // pulses while the banks are cleared are ignored, a swap too
    pulse(0, cycle + 30, 2000);
    swap_in(cycle + 40);
    wait_cycles(1100);
    read_status();

    $display("windows, counters and histograms");
    traffic(60, 10, 120, 150, 3000);
    read_status();
    drain_all();
    read_status();
    swap_and_stream();

    $display("window configurations");
    configure(0, 1);
    traffic(8, 30, 60, 300, 2000);
    configure(15, 64);
    traffic(8, 80, 140, 300, 2000);
    configure(10, 5);
    traffic(8, 20, 60, 300, 2000);
    configure(3, 0);
    traffic(8, 20, 60, 300, 2000);
    configure(2, 100, 0, 0);
    traffic(8, 80, 140, 300, 30000);
    read_status();
    drain_all();
    configure(4, 16, 15, 15);
    traffic(8, 30, 60, 300, 250000);
    drain_all();
    read_status();
    swap_and_stream();

    $display("fifo overflow");
    configure(4, 64);
    traffic(30, 80, 100, 500, 2000);
    read_status();
    for (int i = 0; i < 5 * 67; i++)
      bus_read(MUON_FIFO_DATA, value);
    traffic(2, 80, 100, 500, 2000);
    read_status();
    drain_all();
    read_status();
    check(m_overflows[0] >= 15 && m_overflows[1] >= 15 && m_overflows[2] >= 15, "overflows were provoked");

    $display("samples above 16 bits");
    configure(2, 8);
    traffic(2, 40, 60, 100000, 200000);
    for (int p = 0; p < 3; p++)
      drain(p, 1'b1);

    $display("one bin on every pulse, six cycles apart");
    configure(0, 1);
    noise = 1'b0;
    wait_cycles(200);
    mark = log_update_cycle.size();
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 3; p++)
        pulse(p, cycle + 20 + 6 * i, 1000, 1'b1);
    wait_cycles(400);
    check(log_update_cycle.size() - mark == 180, "one update for every narrow pulse");
    drain_all();
    read_status();
    swap_and_stream();
    noise = 1'b1;

    $display("swap against updates in flight");
    configure(4, 16);
    wait_open();
    swap_cycle = cycle + 200;
    old_bank = m_active;
    pulse(0, swap_cycle + SWEEP_CYCLES - 16 - UPDATE_LATENCY, 1500);
    pulse(1, swap_cycle + SWEEP_CYCLES + 1 - 16 - UPDATE_LATENCY, 1500);
    pulse(2, swap_cycle + SWEEP_CYCLES - 1 - 16 - UPDATE_LATENCY, 1500);
    swap_in(swap_cycle);
    wait_cycles(20);
    swap_in(cycle + 1);
    bus_read(MUON_HIST_DATA, value);
    bus_read(MUON_HIST_POSITION, value);
    bus_read(MUON_STATUS, value);
    wait_cycles(1100);
    check(update_bank_of(0, swap_cycle + SWEEP_CYCLES) == old_bank, "update in the last cycle before the swap");
    check(update_bank_of(1, swap_cycle + SWEEP_CYCLES + 1) == !old_bank, "update in the first cycle after the swap");
    check(update_bank_of(2, swap_cycle + SWEEP_CYCLES - 1) == old_bank, "update in flight across the swap");
    read_status();
    stream_all();
    swap_and_stream();
    drain_all();

    $display("stream edges");
    configure(4, 16, 10, 9);
    wait_open();
    swap_cycle = cycle + 10;
    swap_in(swap_cycle);
    wait_until(swap_cycle + SWEEP_CYCLES + SWAP_DRAIN - 2);
    bus_read(MUON_HIST_DATA, value);
    bus_read(MUON_STATUS, value);
    stream_all();
    traffic(40, 30, 60, 120, 1300);
    drain_all();
    swap_cycle = cycle + 10;
    swap_in(swap_cycle);
    wait_until(swap_cycle + SWEEP_CYCLES + SWAP_DRAIN - 1);
    for (int i = 0; i < 7; i++)
      bus_read(MUON_HIST_DATA, value);
    for (int rewinds = 0; rewinds < 4; rewinds++) begin
      bus_read(MUON_HIST_REWIND, value);
      for (int i = 0; i < 3 + rewinds; i++)
        bus_read(MUON_HIST_DATA, value);
    end
    for (int i = 0; i < 2046; i++)
      bus_read(MUON_HIST_DATA, value);
    for (int i = 0; i < 8; i++)
      bus_read(MUON_HIST_DATA, value);
    bus_read(MUON_HIST_POSITION, value);
    for (int i = 0; i < STREAM_WORDS - 2059; i++)
      bus_read(MUON_HIST_DATA, value);
    for (int i = 0; i < 6; i++)
      bus_read(MUON_HIST_DATA, value);
    bus_read(MUON_HIST_POSITION, value);
    bus_read(MUON_HIST_REWIND, value);
    bus_read(MUON_HIST_DATA, value);
    bus_read(MUON_HIST_DATA, value);
    bus_read(MUON_HIST_DATA, value);
    check(m_bank[0][0][!m_active][0] != 0 && m_bank[0][0][!m_active][1] != 0
          && m_bank[0][0][!m_active][0] != m_bank[0][0][!m_active][1],
          "first stream bins are filled and differ");
    swap_and_stream();
    configure(4, 16);

    $display("dead photomultipliers");
    pmt_dead[1] <= 1'b1;
    mark = log_window_dead;
    for (int i = 0; i < 10; i++)
      pulse(1, cycle + 20 + 60 * i, 3000);
    base = cycle;
    for (int i = 0; i < 10; i++) begin
      pulse(0, base + 40 + 60 * i, 3000);
      pulse(2, base + 40 + 60 * i, 3000);
    end
    for (int i = 0; i < 10; i++) begin
      // inside the window of photomultiplier 3, before the trigger for photomultiplier 1
      wait_until(base + 40 + 60 * i + 8);
      pmt_dead[2] <= 1'b1;
      wait_until(base + 60 + 60 * i + 32);
      pmt_dead[0] <= 1'b1;
      wait_cycles(1);
      pmt_dead[2] <= 1'b0;
      pmt_dead[0] <= 1'b0;
    end
    wait_cycles(200);
    pmt_dead[1] <= 1'b0;
    read_status();
    check(log_window_dead > mark, "windows with a dead sample were seen");
    drain_all();
    swap_and_stream();

    $display("counter clear");
    fork
      traffic(10, 20, 40, 500, 2000);
      begin
        wait_cycles(150);
        clear_counters <= 1'b1;
        wait_cycles(1);
        clear_counters <= 1'b0;
      end
    join
    read_status();
    drain_all();

    $display("reset in mid-traffic");
    fork
      traffic(6, 20, 40, 500, 2000);
      begin
        wait_cycles(100);
        reset_unit(3);
        rst_sys <= 1'b0;
        read_strobe <= 1'b1;
        read_address <= MUON_FIFO_WORDS;
        wait_cycles(1);
        read_strobe <= 1'b0;
        wait_cycles(1);
        check(read_data == m_expected[r0] && read_data == 16'h0000, "fifo words in the first cycle after reset");
        m_expected.delete(r0);
      end
    join
    read_status();
    wait_cycles(1100);
    traffic(20, 20, 100, 300, 3000);
    read_status();
    drain_all();
    swap_and_stream();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
