`timescale 1ns/1ps

module tb_shape_unit;

  import digitizer_pkg::*;

`include "refmodel_dpi.svh"

  localparam int TAPS = 28;
  localparam int SAMPLE_LEAD = L_CAP + L_MERGE;
  localparam int HIT_DELAY = SHAPE_RESERVE - L_MERGE;
  localparam int REST = 50;
  localparam int COEFF_BASE = 'h2000;
  localparam int LOAD_ADDRESS = 'h20C1;
  localparam int STATUS_ADDRESS = 'h20C3;
  localparam int HISTORY = 64;
  localparam int FUTURE = 8192;

  // clocks, independent and drifting
  real sys_half = 1000.0 / 240.0;
  real bus_half = 1000.0 / 80.0;
  real sys_drift = 0.0;
  real bus_drift = 0.0;
  real jitter = 0.03;
  int unsigned clock_state = 32'h1234_5679;
  logic clk_sys = 1'b0;
  logic clk_bus = 1'b0;

  function automatic real clock_noise();
    clock_state ^= clock_state << 13;
    clock_state ^= clock_state >> 17;
    clock_state ^= clock_state << 5;
    return real'(clock_state % 1001) / 1000.0 - 0.5;
  endfunction

  always begin
    #(sys_half * (1.0 + sys_drift + jitter * clock_noise()));
    clk_sys = ~clk_sys;
  end

  always begin
    #(bus_half * (1.0 + bus_drift + jitter * clock_noise()));
    clk_bus = ~clk_bus;
  end

  // both clocks wander by up to 1.5% on their own, so every phase between them comes round
  always begin
    #(997.0);
    sys_drift += 0.002 * clock_noise();
    bus_drift += 0.002 * clock_noise();
    if (sys_drift > 0.015 || sys_drift < -0.015) sys_drift = 0.0;
    if (bus_drift > 0.015 || bus_drift < -0.015) bus_drift = 0.0;
  end

  // units under test
  logic rst_sys = 1'b1;
  logic rst_bus = 1'b1;
  logic [2:0][17:0] merged;
  logic [7:0] sample_tag = '0;
  logic [2:0][17:0] baseline = '0;
  logic [2:0][31:0] threshold = {3{32'h7fffffff}};
  logic config_update = 1'b0;
  logic coefficient_valid;
  logic [2:0][17:0] coefficient_entry;
  logic coefficient_last;
  logic load_done;
  logic [2:0] shape_hit;
  logic [7:0] hit_tag;
  logic coefficients_ready;

  logic [15:0] access_address = '0;
  logic [15:0] read_data;
  logic access_write = 1'b0;
  logic [15:0] access_write_address = '0;
  logic [15:0] access_write_data = '0;
  logic in_flight;
  logic load_pending;
  logic ready_seen;

  shape_trigger dut_trigger (
    .clk_sys,
    .rst_sys,
    .merged,
    .sample_tag,
    .baseline,
    .threshold,
    .config_update,
    .coefficient_valid,
    .coefficient_entry,
    .coefficient_last,
    .load_done,
    .shape_hit,
    .hit_tag
  );

  shape_store dut_store (
    .clk_bus,
    .rst_bus,
    .access_address,
    .read_data,
    .access_write,
    .access_write_address,
    .access_write_data,
    .in_flight,
    .load_pending,
    .ready_seen,
    .clk_sys,
    .rst_sys,
    .coefficient_valid,
    .coefficient_entry,
    .coefficient_last,
    .load_done,
    .coefficients_ready
  );

  // the values that cross between the clocks, taken from the RTL for the model
`include "crossing.svh"

  // random numbers, reproducible for a seed
  int unsigned seed;
  int limit_us;
  longint trace_first = -1;
  longint trace_last = -1;
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int per_thousand);
    return pick(0, 999) < per_thousand;
  endfunction

  // check bookkeeping, one row per check name
  string test_name;
  int check_count [string];
  int check_wrong [string];
  string check_first [string];
  int printed = 0;

  function automatic void check(string name, bit ok, string detail);
    if (!check_count.exists(name)) begin
      check_count[name] = 0;
      check_wrong[name] = 0;
      check_first[name] = "";
    end
    check_count[name]++;
    if (!ok) begin
      check_wrong[name]++;
      if (check_first[name] == "") check_first[name] = detail;
      if (printed < 40) begin
        printed++;
        $display("  mismatch %s: %s", name, detail);
      end
    end
  endfunction

  // clk_sys side state
  longint sys_cycle = 0;
  int future [3][FUTURE];
  int noise_level = 0;

  // pending clk_sys requests from the scenario
  bit config_request = 1'b0;
  int config_baseline [3];
  longint config_threshold [3];
  int sys_reset_request = 0;
  bit config_at_release = 1'b0;
  longint config_cycle = -1;
  int reset_after_last = -1;
  longint reset_cycle_due = -1;

  // hits that the scenario expects from the specification's arithmetic
  typedef struct {
    longint cycle;
    int pmt;
    int tag;
  } expected_hit_t;

  expected_hit_t expected_hits [$];
  bit hits_exact = 1'b0;
  int hits_seen [3];
  int load_dones = 0;
  longint last_load_done = -1;

  // stream as seen on the port
  logic [2:0][17:0] recent_entries [$];
  longint last_last_cycle = -1000;
  longint load_due = -1;
  bit ready_before = 1'b0;
  bit load_done_before = 1'b0;
  bit reset_before = 1'b1;
  int entries_seen = 0;

  // clk_bus side state
  longint bus_cycle = 0;
  bit flight_history [HISTORY];
  bit bus_reset_history [HISTORY];
  bit ready_history [HISTORY];

  // store as the bus has written it, valid flags beside
  logic [15:0] store_low [3][TAPS];
  logic [1:0] store_high [3][TAPS];
  bit valid_low [3][TAPS];
  bit valid_high [3][TAPS];

  // snapshots of the store for every stream, in order of their start
  typedef logic [2:0][17:0] set_t [TAPS];
  set_t snapshots [$];
  longint snapshot_due = -1;
  longint stream_start = -1;
  bit stream_saw_sys_reset = 1'b0;
  int streams_started = 0;
  int replays_started = 0;
  longint last_flight_end = -1;

  // bus operations
  typedef struct {
    bit write;
    int address;
    int data;
    bit check;
    int expect_data;
    int gap;
    bit burst;
  } operation_t;

  operation_t operations [$];
  bit operation_active = 1'b0;
  operation_t current;
  int gap_left = 0;
  longint last_taken_cycle = -1;
  longint last_load_cycle = -1;
  int bus_reset_request = 0;
  int stall_per_thousand = 0;
  int first_cycle_reads = 0;
  int ready_steady = 0;
  bit full_before = 1'b0;
  logic ready_last = 1'b0;

  function automatic bit is_coefficient(int address);
    int offset;
    if (address < COEFF_BASE || address >= COEFF_BASE + 'hC0) return 1'b0;
    offset = (address - COEFF_BASE) & 'h3F;
    return offset < 2 * TAPS;
  endfunction

  function automatic bit waits_for_stream(int address);
    return is_coefficient(address) || address == LOAD_ADDRESS;
  endfunction

  function automatic int coefficient_address(int pmt, int tap, bit high);
    return COEFF_BASE + 'h40 * pmt + 2 * tap + int'(high);
  endfunction

  function automatic logic [17:0] stored_coefficient(int pmt, int tap);
    return {valid_high[pmt][tap] ? store_high[pmt][tap] : 2'b00, valid_low[pmt][tap] ? store_low[pmt][tap] : 16'h0000};
  endfunction

  function automatic int stored_word(int address);
    int pmt, tap;
    pmt = (address - COEFF_BASE) >> 6;
    tap = ((address - COEFF_BASE) & 'h3F) >> 1;
    if (address[0])
      return valid_high[pmt][tap] ? int'(store_high[pmt][tap]) : 0;
    return valid_low[pmt][tap] ? int'(store_low[pmt][tap]) : 0;
  endfunction

  function automatic string entry_text(logic [2:0][17:0] entry);
    return $sformatf("%0d/%0d/%0d", $signed(entry[0]), $signed(entry[1]), $signed(entry[2]));
  endfunction

  // clk_sys cycle: compare the outputs of the cycle that ends, then set the inputs of the next
  int model_merged [3];
  int model_baseline [3];
  int model_threshold [3];
  int model_entry [3];

  always @(posedge clk_sys) begin
    sys_check();
    sys_drive();
    sys_cycle++;
  end

  task automatic sys_check();
    int load, hit, tag, status;
    int ready, pulse;
    bit reset;

    reset = rst_sys;
    for (int p = 0; p < 3; p++) begin
      model_merged[p] = int'(merged[p]);
      model_baseline[p] = int'(baseline[p]);
      model_threshold[p] = int'(threshold[p]);
      model_entry[p] = int'(coefficient_entry[p]);
    end

    // shape_trigger against the model, with the stream port as the RTL drives it
    status = rm_shape_trigger_cycle(int'(reset), model_merged, int'(sample_tag), model_baseline, model_threshold,
                                    int'(config_update), int'(coefficient_valid), model_entry,
                                    int'(coefficient_last), load, hit, tag);
    check("model accepts clk_sys cycles", status == 0, $sformatf("cycle %0d: %s", sys_cycle, rm_last_error()));
    check("load_done = model", load_done === 1'(load),
          $sformatf("cycle %0d: load_done %b, model %0d", sys_cycle, load_done, load));
    check("shape_hit = model", shape_hit === 3'(hit),
          $sformatf("cycle %0d: shape_hit %b, model %03b", sys_cycle, shape_hit, 3'(hit)));
    if (hit != 0)
      check("hit_tag = model", hit_tag === 8'(tag),
            $sformatf("cycle %0d: hit_tag %0d, model %0d", sys_cycle, hit_tag, tag));

    // each filter's y and output_valid inside the unit, against the model's filter output
    begin
      longint model_sum;
      int model_valid;
      logic signed [39:0] rtl_sum [3];
      logic rtl_valid [3];
      rtl_sum[0] = dut_trigger.pmt[0].sum;
      rtl_sum[1] = dut_trigger.pmt[1].sum;
      rtl_sum[2] = dut_trigger.pmt[2].sum;
      rtl_valid[0] = dut_trigger.pmt[0].output_valid;
      rtl_valid[1] = dut_trigger.pmt[1].output_valid;
      rtl_valid[2] = dut_trigger.pmt[2].output_valid;
      for (int p = 0; p < 3; p++) begin
        void'(rm_shape_trigger_sum(p, model_sum, model_valid));
        check("filter output_valid = model", rtl_valid[p] === 1'(model_valid),
              $sformatf("cycle %0d PMT%0d: output_valid %b, model %0d", sys_cycle, p + 1, rtl_valid[p], model_valid));
        if (model_valid == 1)
          check("filter y = model", longint'(rtl_sum[p]) == model_sum,
                $sformatf("cycle %0d PMT%0d: y %0d, model %0d", sys_cycle, p + 1, rtl_sum[p], model_sum));
      end
    end

    // the store's clk_sys end, with the stream port as the FIFO's reader drives it
    status = rm_shape_store_sys_cycle(int'(reset), int'(coefficient_valid), model_entry, int'(coefficient_last),
                                      int'(load_done), ready, pulse);
    check("model accepts clk_sys store cycles", status == 0,
          $sformatf("cycle %0d: %s", sys_cycle, rm_last_error()));
    if (!reset)
      check("coefficients_ready = model", coefficients_ready === 1'(ready),
          $sformatf("cycle %0d: coefficients_ready %b, model %0d", sys_cycle, coefficients_ready, ready));

    if (sys_cycle >= 3 * trace_first && sys_cycle <= 3 * trace_last)
      $display("trace sys %0d %0t rst %b valid %b last %b entry %05x load_done %b/%0d ready %b/%0d hit %b/%0d",
               sys_cycle, $realtime, reset, coefficient_valid, coefficient_last, coefficient_entry[0], load_done, load,
               coefficients_ready, ready, shape_hit, hit);

    // stream port rules of the specification
    if (coefficient_valid === 1'b1) begin
      entries_seen++;
      check("no stream entry in reset", !reset, $sformatf("cycle %0d: entry while rst_sys", sys_cycle));
      check("no entry after last", last_last_cycle != sys_cycle - 1,
            $sformatf("cycle %0d: entry in the cycle after last", sys_cycle));
      recent_entries.push_back(coefficient_entry);
      if (recent_entries.size() > TAPS) void'(recent_entries.pop_front());
      if (coefficient_last === 1'b1) begin
        last_last_cycle = sys_cycle;
        if (reset_after_last >= 0) begin
          reset_cycle_due = sys_cycle + reset_after_last;
          reset_after_last = -1;
        end
        stream_content_check();
        if (!reset) load_due = sys_cycle + 4;
      end
    end
    if (reset) begin
      recent_entries.delete();
      load_due = -1;
    end

    // load_done four cycles after the last entry, never else and never in reset
    if (load_done === 1'b1) begin
      load_dones++;
      last_load_done = sys_cycle;
    end
    check("load_done at last + 4", load_done === 1'(!reset && load_due == sys_cycle),
          $sformatf("cycle %0d: load_done %b, due %0d, reset %b", sys_cycle, load_done, load_due, reset));

    // coefficients_ready from the cycle after a load until the next reset
    // the clear of rst_sys may act in its own cycle, so a reset cycle is not looked at
    if (reset) begin
    end else if (!reset_before)
      check("coefficients_ready rule", coefficients_ready === (ready_before || load_done_before),
            $sformatf("cycle %0d: %b after ready %b load %b", sys_cycle, coefficients_ready, ready_before,
                      load_done_before));
    else
      check("coefficients_ready rule", coefficients_ready === 1'b0,
            $sformatf("cycle %0d: %b after a reset cycle", sys_cycle, coefficients_ready));
    ready_before = coefficients_ready === 1'b1;
    load_done_before = load_done === 1'b1;
    reset_before = reset;

    // hits the scenario expects
    for (int p = 0; p < 3; p++)
      if (shape_hit[p] === 1'b1) begin
        int found;
        found = -1;
        hits_seen[p]++;
        foreach (expected_hits[i])
          if (expected_hits[i].cycle == sys_cycle && expected_hits[i].pmt == p) found = i;
        if (found >= 0) begin
          check("expected hit", hit_tag === 8'(expected_hits[found].tag),
                $sformatf("cycle %0d PMT%0d: hit_tag %0d, expected %0d", sys_cycle, p + 1, hit_tag,
                          expected_hits[found].tag));
          expected_hits.delete(found);
        end else if (hits_exact) begin
          check("expected hit", 1'b0, $sformatf("cycle %0d PMT%0d: hit with tag %0d that no pulse start explains",
                                                sys_cycle, p + 1, hit_tag));
        end
      end
    for (int i = expected_hits.size() - 1; i >= 0; i--)
      if (expected_hits[i].cycle <= sys_cycle) begin
        check("expected hit", 1'b0, $sformatf("cycle %0d PMT%0d: no hit with tag %0d", expected_hits[i].cycle,
                                              expected_hits[i].pmt + 1, expected_hits[i].tag));
        expected_hits.delete(i);
      end

    if (reset) stream_saw_sys_reset = 1'b1;
  endtask

  // the last 28 entries before a last are one complete stream, the store as it was at its start
  task automatic stream_content_check();
    bit matched;
    string detail;
    matched = 1'b0;
    if (recent_entries.size() == TAPS)
      for (int back = 1; back <= 2 && back <= snapshots.size(); back++) begin
        bit same;
        same = 1'b1;
        for (int k = 0; k < TAPS; k++)
          if (recent_entries[k] !== snapshots[snapshots.size() - back][k]) same = 1'b0;
        if (same) matched = 1'b1;
      end
    detail = $sformatf("cycle %0d: %0d entries before last", sys_cycle, recent_entries.size());
    if (!matched && snapshots.size() > 0)
      for (int k = 0; k < TAPS && k < recent_entries.size(); k++)
        if (recent_entries[k] !== snapshots[snapshots.size() - 1][k]) begin
          detail = {detail, $sformatf(", entry %0d is %s, store %s", k, entry_text(recent_entries[k]),
                                      entry_text(snapshots[snapshots.size() - 1][k]))};
          break;
        end
    check("stream carries the store", matched, detail);
  endtask

  task automatic sys_drive();
    longint sample;
    int slot;

    // reset and configuration copy
    if (sys_cycle + 1 == reset_cycle_due) sys_reset_request = 12;
    if (sys_reset_request > 0) begin
      rst_sys <= 1'b1;
      sys_reset_request--;
    end else begin
      rst_sys <= 1'b0;
      if (rst_sys && config_at_release) begin
        config_at_release = 1'b0;
        config_request = 1'b1;
      end
    end
    if (config_request && (config_cycle < 0 || config_cycle == sys_cycle + 1)) begin
      config_request = 1'b0;
      config_cycle = -1;
      config_update <= 1'b1;
      for (int p = 0; p < 3; p++) begin
        baseline[p] <= 18'(config_baseline[p]);
        threshold[p] <= 32'(config_threshold[p]);
      end
    end else begin
      config_update <= 1'b0;
    end

    // sample s goes out in cycle s + L_CAP + 4
    sample = sys_cycle + 1 - SAMPLE_LEAD;
    slot = int'(sample % FUTURE);
    for (int p = 0; p < 3; p++) begin
      int value;
      value = REST + future[p][slot];
      if (noise_level > 0) value += pick(-noise_level, noise_level);
      future[p][slot] = 0;
      value = value < 0 ? 0 : value > 262143 ? 262143 : value;
      merged[p] <= 18'(value);
    end
    sample_tag <= 8'(sample);
  endtask

  // clk_bus cycle
  int model_fifo_entry [3];

  always @(posedge clk_bus) begin
    bus_check();
    bus_drive();
    bus_cycle++;
  end

  bit load_started_before = 1'b0;

  task automatic bus_check();
    int data, flight, pending, seen, fifo_write, fifo_last, status;
    bit reset, taken_load, write_now, busy;
    int address;

    reset = rst_bus;
    ready_steady = coefficients_ready === ready_last ? ready_steady + 1 : 0;
    ready_last = coefficients_ready;
    write_now = access_write === 1'b1 && !reset;
    taken_load = write_now && access_write_address == LOAD_ADDRESS;

    // the stream in flight as the host bus forms it from the registered in_flight and the word taken
    busy = !reset && (in_flight === 1'b1 || taken_load);

    status = rm_shape_store_bus_cycle(int'(reset), int'(access_address), int'(access_write),
                                      int'(access_write_address), int'(access_write_data),
                                      int'(`CROSS_WRITER_RESET), int'(`CROSS_FULL), int'(`CROSS_PULSE_SEEN),
                                      int'(`CROSS_READY_SYNC), data, flight, pending, seen, fifo_write,
                                      model_fifo_entry, fifo_last);
    check("model accepts clk_bus cycles", status == 0, $sformatf("cycle %0d: %s", bus_cycle, rm_last_error()));
    if (!reset) begin
      // every cycle, the stream's entries on the shared read port included
      check("read_data = model", read_data === 16'(data),
            $sformatf("cycle %0d: read 0x%04x gives 0x%04x, model 0x%04x", bus_cycle, access_address, read_data,
                      data));
      check("in_flight = model", in_flight === 1'(flight),
            $sformatf("cycle %0d: in_flight %b, model %0d", bus_cycle, in_flight, flight));
      check("load_pending = model", load_pending === 1'(pending),
            $sformatf("cycle %0d: load_pending %b, model %0d", bus_cycle, load_pending, pending));
      check("ready_seen = model", ready_seen === 1'(seen),
            $sformatf("cycle %0d: ready_seen %b, model %0d", bus_cycle, ready_seen, seen));
      check("FIFO writes = model",
            `CROSS_FIFO_WRITE === 1'(fifo_write) &&
            (!fifo_write || (`CROSS_FIFO_LAST === 1'(fifo_last) &&
                             `CROSS_FIFO_ENTRY(0) == 18'(model_fifo_entry[0]) &&
                             `CROSS_FIFO_ENTRY(1) == 18'(model_fifo_entry[1]) &&
                             `CROSS_FIFO_ENTRY(2) == 18'(model_fifo_entry[2]))),
            $sformatf("cycle %0d: FIFO write %b, model %0d", bus_cycle, `CROSS_FIFO_WRITE, fifo_write));
    end

    if (bus_cycle >= trace_first && bus_cycle <= trace_last)
      $display("trace bus %0d %0t rst %b addr %04x write %b %04x=%04x | in_flight %b/%0d pending %b/%0d ready %b/%0d pulse %b full %b stopped %b wen %b/%0d read %04x/%04x",
               bus_cycle, $realtime, reset, access_address, access_write, access_write_address, access_write_data, in_flight,
               flight, load_pending, pending, ready_seen, seen, `CROSS_PULSE_SEEN, `CROSS_FULL, `CROSS_WRITER_RESET,
               `CROSS_FIFO_WRITE, fifo_write, read_data, data);

    // reads, the coefficient words only once no stream was in flight two cycles before
    address = int'(access_address);
    if (!reset && !bus_reset_history[0]) begin
      if (is_coefficient(address)) begin
        if (!flight_history[1])
          check("read_data", read_data === 16'(stored_word(address)),
                $sformatf("cycle %0d: 0x%04x reads 0x%04x, store 0x%04x", bus_cycle, address, read_data,
                          stored_word(address)));
      end else begin
        check("read_data", read_data === (address == STATUS_ADDRESS ? {15'd0, load_pending} : 16'h0000),
              $sformatf("cycle %0d: 0x%04x reads 0x%04x", bus_cycle, address, read_data));
      end
    end else if (!reset && is_coefficient(address)) begin
      check("read_data after bus reset", read_data === 16'h0000,
            $sformatf("cycle %0d: 0x%04x reads 0x%04x in the first cycle after reset", bus_cycle, address,
                      read_data));
    end
    if (!reset && operation_active && !current.write && current.check && bus_cycle == last_taken_cycle && bus_reset_history[0])
      first_cycle_reads++;
    if (!reset && operation_active && !current.write && current.check && bus_cycle == last_taken_cycle)
      check("read back", read_data === 16'(current.expect_data),
            $sformatf("cycle %0d: 0x%04x reads 0x%04x, expected 0x%04x", bus_cycle, current.address, read_data,
                      current.expect_data));

    // in flight: from the cycle that takes SHAPE_LOAD, in_flight registered from the cycle after it,
    // a replay from the cycle after its condition, never over a reset, bounded
    if (!reset) begin
      if (bus_reset_history[0])
        check("no wait after bus reset", in_flight === 1'b0,
              $sformatf("cycle %0d: in_flight %b in the first cycle after reset", bus_cycle, in_flight));
      if (load_started_before)
        check("in flight from SHAPE_LOAD", in_flight === 1'b1,
              $sformatf("cycle %0d: SHAPE_LOAD taken in the cycle before, in_flight %b", bus_cycle, in_flight));
      // a stream dropped on full can be followed at once by a replay, with no cycle of in_flight low between
      if (busy && (!flight_history[0] || (full_before && bus_cycle - 1 >= stream_start + 2))) begin
        check("stream starts on SHAPE_LOAD or replay", taken_load || (!ready_history[0] && !full_before),
              $sformatf("cycle %0d: in flight with no SHAPE_LOAD, ready_seen %b and full %b in the cycle before",
                        bus_cycle, ready_history[0], full_before));
        stream_start = bus_cycle;
        stream_saw_sys_reset = rst_sys;
        snapshot_due = bus_cycle + 1;
        streams_started++;
        if (!taken_load) replays_started++;
      end
      if (busy && stream_start >= 0)
        check("stream in flight bound", bus_cycle - stream_start <= (stream_saw_sys_reset ? 41 : 37),
              $sformatf("cycle %0d: in flight since %0d, clk_sys reset seen %b", bus_cycle, stream_start,
                        stream_saw_sys_reset));
      if (!busy && flight_history[0]) last_flight_end = bus_cycle - 1;

      // load_pending is in_flight or not ready_seen of the cycle before
      if (!bus_reset_history[0])
        check("load_pending rule", load_pending === (flight_history[0] || !ready_history[0]),
              $sformatf("cycle %0d: load_pending %b after in_flight %b ready_seen %b", bus_cycle, load_pending,
                        flight_history[0], ready_history[0]));

      // ready_seen follows coefficients_ready through a synchronizer
      if (ready_steady >= 4)
        check("ready_seen follows coefficients_ready", ready_seen === coefficients_ready,
              $sformatf("cycle %0d: ready_seen %b, coefficients_ready %b steady", bus_cycle, ready_seen,
                        coefficients_ready));
    end else begin
      stream_start = -1;
    end

    // the write of this cycle lands in the store, a reset clears every flag
    if (reset) begin
      foreach (valid_low[p, k]) begin
        valid_low[p][k] = 1'b0;
        valid_high[p][k] = 1'b0;
      end
    end else if (write_now && is_coefficient(int'(access_write_address))) begin
      int pmt, tap;
      check("coefficient write outside a stream read", !flight_history[1],
            $sformatf("cycle %0d: coefficient write while in flight two cycles before", bus_cycle));
      pmt = (int'(access_write_address) - COEFF_BASE) >> 6;
      tap = ((int'(access_write_address) - COEFF_BASE) & 'h3F) >> 1;
      if (access_write_address[0]) begin
        store_high[pmt][tap] = access_write_data[1:0];
        valid_high[pmt][tap] = 1'b1;
      end else begin
        store_low[pmt][tap] = access_write_data;
        valid_low[pmt][tap] = 1'b1;
      end
    end
    if (snapshot_due == bus_cycle) begin
      set_t snapshot;
      for (int k = 0; k < TAPS; k++)
        for (int p = 0; p < 3; p++) snapshot[k][p] = stored_coefficient(p, k);
      snapshots.push_back(snapshot);
      if (snapshots.size() > 8) void'(snapshots.pop_front());
    end

    for (int i = HISTORY - 1; i > 0; i--) begin
      flight_history[i] = flight_history[i - 1];
      bus_reset_history[i] = bus_reset_history[i - 1];
      ready_history[i] = ready_history[i - 1];
    end
    flight_history[0] = busy;
    load_started_before = taken_load && !flight_history[1];
    bus_reset_history[0] = reset;
    ready_history[0] = ready_seen === 1'b1;
    full_before = `CROSS_FULL === 1'b1 && !reset;
  endtask


  task automatic bus_drive();
    bit present, resetting;

    // no access is presented in a cycle of the bus reset
    resetting = bus_reset_request > 0;
    if (bus_reset_request > 0) begin
      rst_bus <= 1'b1;
      bus_reset_request--;
    end else begin
      rst_bus <= 1'b0;
    end

    // the operation presented in the cycle that ends is done
    if (operation_active && last_taken_cycle == bus_cycle) begin
      operation_active = 1'b0;
      if (current.write && current.address == LOAD_ADDRESS) last_load_cycle = bus_cycle;
    end

    // next operation, after its gap and any random stall, and held by the stream wait
    present = 1'b0;
    if (!operation_active && operations.size() > 0) begin
      current = operations.pop_front();
      operation_active = 1'b1;
      gap_left = current.gap;
    end
    if (operation_active && !resetting) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!current.burst && chance(stall_per_thousand)) begin
`ifndef BAD_WAIT
      end else if (waits_for_stream(current.address) && flight_history[1]) begin
`endif
      end else begin
        present = 1'b1;
      end
    end

    if (present && current.write) begin
      access_write <= 1'b1;
      access_write_address <= 16'(current.address);
      access_write_data <= 16'(current.data);
      last_taken_cycle = bus_cycle + 1;
    end else begin
      access_write <= 1'b0;
      access_write_address <= 16'(pick(0, 65535));
      access_write_data <= 16'(pick(0, 65535));
    end
    if (present && !current.write) begin
      access_address <= 16'(current.address);
      last_taken_cycle = bus_cycle + 1;
    end else begin
      case (pick(0, 5))
        0: access_address <= 16'(STATUS_ADDRESS);
        1: access_address <= 16'(pick(0, 65535));
        2: access_address <= 16'(pick(COEFF_BASE, COEFF_BASE + 'hFF));
        default: access_address <= 16'(coefficient_address(pick(0, 2), pick(0, TAPS - 1), chance(500)));
      endcase
    end
  endtask

`include "scenarios.svh"

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h5eed_0002;
    if (!$value$plusargs("test=%s", test_name)) test_name = "amplitude_range";
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    random_state = seed | 32'd1;
    clock_state = (seed * 32'h9e37_79b9) | 32'd1;
    foreach (future[p, i]) future[p][i] = 0;
    foreach (store_low[p, k]) begin
      store_low[p][k] = '0;
      store_high[p][k] = '0;
      valid_low[p][k] = 1'b0;
      valid_high[p][k] = 1'b0;
    end
    for (int p = 0; p < 3; p++) merged[p] = 18'(REST);
    rm_shape_trigger_init();
    rm_shape_store_init();
    $display("tb_shape_unit %s seed 0x%08x", test_name, seed);
    run_test(test_name);
    finish_test();
  end

  // a test that hangs fails
  initial begin
    longint cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 60000;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 3000 + int'(cycles / 100);
    #(1000.0 * limit_us);
    check("finishes in time", 1'b0, $sformatf("still running after %0d us", limit_us));
    finish_test();
  end

endmodule
