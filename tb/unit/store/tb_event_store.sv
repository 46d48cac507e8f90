`timescale 1ns / 1ps

module tb_event_store #(
  parameter int RING = 6,
  parameter int LATEST = 4,
  parameter int SAMPLE_STAGES = 0,
  parameter int TRIGGER_STAGES = 0
);
  import digitizer_pkg::*;

  localparam int HISTORY = 1 << 20;

  // clocks, unrelated periods
  logic clk_sys = 0;
  logic clk_sdram = 0;
  logic clk_bus = 0;
  logic clocks_stopped = 0;
  always #4.1667 clk_sys = clocks_stopped ? clk_sys : ~clk_sys;
  always #5.0 clk_sdram = clocks_stopped ? clk_sdram : ~clk_sdram;
  always #12.5 clk_bus = ~clk_bus;

  logic rst_sys = 1;
  logic rst_sys_manager;

  assign rst_sys_manager = rst_sys;
  logic rst_sdram = 1;
  logic rst_bus = 1;

  // dut
  logic [5:0][11:0] cap_sample;
  logic [2:0] cap_dead = '0;
  logic aux_valid;
  logic [1:0][11:0] aux_sample;
  logic aux_dead = 0;
  logic trig_accept;
  logic [5:0] trig_type;
  logic [2:0] trig_shape = '0;
  logic [2:0][17:0] trig_merged;
  logic [1:0] trig_mult;
  logic trig_holdoff;
  logic [3:0] trig_dead = '0;
  logic [31:0] ts_second;
  logic [26:0] ts_count;
  logic [26:0] aux_ref_count;
  logic pps_missing = 0;
  logic pps_rejected = 0;
  logic ts_unlocked = 0;
  logic aux_ts_unlocked = 0;
  logic [15:0] pps_rejected_count = 16'd3;
  logic [15:0] pps_missing_count = 16'd5;
  logic [11:0] trace_len = 12'd256;
  logic [10:0] pretrig_len = 11'd64;
  logic cfg_valid = 1;
  logic counters_clear;
  logic [15:0] lost_count;
  logic lost_counted;
  logic [15:0] dropped_count;
  logic [11:0] slot_state;
  logic sys_protocol_error;
  logic slot_claimed;

  logic init_done = 1;
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_write;
  logic [23:0] cmd_addr;
  logic [8:0] cmd_len;
  logic [31:0] wr_data;
  logic wr_ready;
  logic wr_open;
  logic [31:0] rd_data;
  logic rd_valid;
  logic [31:0] events_written;
  logic [10:0] ring_filled;
  logic [10:0] ring_write_record;
  logic [1:0] read_status;
  logic copy_active;
  logic read_active;
  logic sdram_protocol_error;

  logic event_request = 0;
  logic [31:0] event_number = '0;
  logic event_request_busy;
  logic [15:0] event_data;
  logic event_valid;
  logic event_read;
  logic event_link_up;
  logic event_status_owed;
  logic event_status_taken;

  event_store #(
    .RING           (RING),
    .LATEST         (LATEST),
    .SAMPLE_STAGES  (SAMPLE_STAGES),
    .TRIGGER_STAGES (TRIGGER_STAGES)
  ) dut (.*);

  // sample stream: cycle n carries sample n
  int unsigned cycle = 0;
  int unsigned aux_index = 0;
  int unsigned aux_upto [HISTORY];

  function automatic logic [11:0] pmt_value(int unsigned n, int c);
    return 12'((n * 37 + c * 1000 + (n >> 7)) % 4093 + 1);
  endfunction

  function automatic logic [11:0] aux_value(int unsigned m, int k);
    return 12'((m * 53 + k * 700 + 5) % 4093 + 1);
  endfunction

  logic aux_now;
  assign aux_now = (cycle % 6) != 5;

  always_comb begin
    for (int c = 0; c < 6; c++)
      cap_sample[c] = pmt_value(cycle, c);
    aux_valid = aux_now && !aux_dead;
    for (int k = 0; k < 2; k++)
      aux_sample[k] = aux_value(aux_index, k);
  end

  always_ff @(posedge clk_sys) begin
    cycle <= cycle + 1;
    if (aux_valid)
      aux_index <= aux_index + 1;
  end

  // aux samples that left the fifo at or before each cycle
  always_ff @(posedge clk_sys)
    aux_upto[cycle % HISTORY] <= aux_index + (aux_valid ? 1 : 0);

  // CLEAR_COUNTERS in the same cycle terms as trig_accept, and the loss pulses seen
  int unsigned clear_cycle = '1;
  int unsigned counted_pulses = 0;
  assign counters_clear = cycle == clear_cycle;

  always_ff @(posedge clk_sys)
    if (lost_counted)
      counted_pulses <= counted_pulses + 1;

  // triggers: accept pulse 63 cycles after the reference
  typedef struct {
    int unsigned reference;
    int unsigned id;
    int unsigned trace_length;
    int unsigned pretrig_length;
  } trigger_t;

  trigger_t pending [$];
  trigger_t fired [$];
  int unsigned next_id = 1;

  always_comb begin
    trig_accept = pending.size() != 0 && cycle == pending[0].reference + 63;
    trig_type = trig_accept ? 6'(pending[0].id) : '0;
    for (int p = 0; p < 3; p++)
      trig_merged[p] = trig_accept ? 18'(pending[0].id * 1000 + p) : '0;
    trig_mult = trig_accept ? 2'(pending[0].id) : '0;
    trig_holdoff = 0;
    ts_second = trig_accept ? 32'hA5000000 + pending[0].id : '0;
    ts_count = trig_accept ? 27'(pending[0].reference) : '0;
    aux_ref_count = trig_accept ? 27'(pending[0].id * 3) : '0;
  end

  always_ff @(posedge clk_sys)
    if (trig_accept) begin
      fired.push_back(pending[0]);
      void'(pending.pop_front());
    end

  task automatic trigger_at(int unsigned reference);
    trigger_t t;
    t.reference = reference;
    t.id = next_id++;
    t.trace_length = trace_len;
    t.pretrig_length = pretrig_len;
    pending.push_back(t);
  endtask

  task automatic trigger_in(int unsigned delay);
    trigger_at(cycle + delay);
  endtask

  // sdram client model: in order, random stalls, controlled hold
  logic [31:0] memory [int];
  logic sdram_hold = 0;
  int unsigned stall_seed = 1;

  typedef struct {
    logic write;
    int unsigned address;
    int unsigned length;
  } command_t;

  command_t queue [$];
  int unsigned active_count = 0;
  int unsigned active_wait = 0;
  logic active = 0;
  command_t current;

  function automatic logic chance(int percent);
    stall_seed = stall_seed * 1103515245 + 12345;
    return ((stall_seed >> 16) % 100) < percent;
  endfunction

  logic gap;
  always_ff @(posedge clk_sdram) gap <= chance(15);

  assign cmd_ready = !rst_sdram && !sdram_hold && queue.size() < 2 && !gap;
  assign wr_ready = active && current.write && active_wait == 0 && !gap;
  assign wr_open = wr_ready;

  always_ff @(posedge clk_sdram)
    if (rst_sdram) begin
      queue.delete();
      active <= 0;
      rd_valid <= 0;
    end else begin
      rd_valid <= 0;
      if (cmd_valid && cmd_ready) begin
        command_t c;
        c.write = cmd_write;
        c.address = cmd_addr;
        c.length = cmd_len;
        if (cmd_len == 0 || cmd_len > 256 || (cmd_addr % 512) + cmd_len > 512)
          $error("bad command address %h length %0d", cmd_addr, cmd_len);
        queue.push_back(c);
      end
      if (!active && queue.size() != 0) begin
        current <= queue[0];
        void'(queue.pop_front());
        active <= 1;
        active_count <= 0;
        active_wait <= 3;
      end else if (active) begin
        if (active_wait != 0)
          active_wait <= active_wait - 1;
        else if (current.write) begin
          if (wr_ready) begin
            memory[current.address + active_count] = wr_data;
            active_count <= active_count + 1;
            if (active_count + 1 == current.length)
              active <= 0;
          end
        end else if (!gap) begin
          rd_valid <= 1;
          rd_data <= memory.exists(current.address + active_count) ?
                     memory[current.address + active_count] : 32'hDEADBEEF;
          active_count <= active_count + 1;
          if (active_count + 1 == current.length)
            active <= 0;
        end
      end
    end

  // bus side: issue a request and collect one response stream
  logic bus_hold = 0;
  logic [15:0] words [$];
  assign event_read = !bus_hold && !rst_bus;
  assign event_status_taken = event_read && event_status_owed;

  always_ff @(posedge clk_bus)
    if (event_read && event_valid)
      words.push_back(event_data);
    else if (event_status_taken)
      words.push_back(STREAM_SDRAM_RESET);

  task automatic request(int unsigned number);
    wait (!event_request_busy);
    @(posedge clk_bus);
    words.delete();
    event_number <= number;
    event_request <= 1;
    @(posedge clk_bus);
    event_request <= 0;
  endtask

  // wait for the stream to end: single status word, or trailer
  task automatic collect(output logic [15:0] stream [$], input int unsigned limit = 200000);
    int unsigned t;
    t = 0;
    forever begin
      @(posedge clk_bus);
      t++;
      // the port repeats the sdram reset status until a new answer arrives
      while (words.size() >= 2 && words[0] == STREAM_SDRAM_RESET)
        void'(words.pop_front());
      if (words.size() == 1 && words[0] == STREAM_SDRAM_RESET && t > 3000)
        break;
      if (words.size() >= 1 && words[0] != STREAM_OK && words[0] != STREAM_SDRAM_RESET)
        break;
      if (words.size() >= 2 && (words[words.size()-1] == TRAILER_COMPLETE ||
                                words[words.size()-1] == TRAILER_ABORTED) &&
          stream_complete(words))
        break;
      if (t > limit) begin
        $display("  stream timed out after %0d words", words.size());
        break;
      end
    end
    repeat (4) @(posedge clk_bus);
    stream = words;
  endtask

  function automatic logic stream_complete(logic [15:0] w [$]);
    int unsigned length;
    if (w[w.size()-1] == TRAILER_ABORTED)
      return 1;
    if (w.size() < 34)
      return 0;
    length = w[13];
    return w.size() == 1 + 32 + 8 * length + 1;
  endfunction

  // checks
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("  error: %s", message);
  endtask

  // auxiliary positions from aux_stop on never arrive, aux_filled is the expected word 24
  longint aux_stop = -1;
  int aux_filled = -1;

  function automatic logic [15:0] expected_sample(trigger_t t, int channel, int i);
    logic [11:0] raw;
    logic reference;
    longint position;
    reference = i == t.pretrig_length;
    position = longint'(aux_upto[t.reference % HISTORY]) - 1 - t.pretrig_length + i;
    if (channel >= 6 && aux_stop >= 0 && position >= aux_stop)
      return {2'b10, reference, 13'd0};
    if (channel < 6)
      raw = pmt_value(t.reference - t.pretrig_length + i, channel);
    else
      raw = aux_value(position, channel - 6);
    return {1'b0, raw == 12'd0 || raw == 12'hFFF, reference, 1'b0, raw};
  endfunction

  function automatic int find_trigger(int unsigned reference);
    foreach (fired[i])
      if (fired[i].reference % (1 << 27) == reference)
        return i;
    return -1;
  endfunction

  // a complete OK stream of event number, returns the trigger id or 0
  task automatic check_event(logic [15:0] s [$], int unsigned number, output int unsigned id,
                             input logic expect_flag = 0, input int expect_lost = -1);
    int index;
    trigger_t t;
    logic [15:0] h [32];
    logic [15:0] checksum;
    id = 0;
    if (s.size() < 35 || s[0] != STREAM_OK) begin
      fail($sformatf("event %0d: stream of %0d words, first %h", number, s.size(),
                     s.size() ? s[0] : 16'h0));
      return;
    end
    for (int i = 0; i < 32; i++)
      h[i] = s[1 + i];
    checksum = '0;
    for (int i = 0; i < 31; i++)
      checksum ^= h[i];
    if (h[0] != HEADER_MARKER) fail("header marker");
    if (h[31] != checksum) fail("header checksum");
    if ({h[2], h[1]} != number) fail($sformatf("event number %0d, expected %0d", {h[2], h[1]}, number));
    index = find_trigger({h[8][10:0], h[7]});
    if (index < 0) begin
      fail($sformatf("event %0d: no trigger with reference %0d", number, {h[8][10:0], h[7]}));
      return;
    end
    t = fired[index];
    id = t.id;
    if (h[3] != 16'(t.id % 64)) fail("trigger type");
    if ({h[6], h[5]} != 32'hA5000000 + t.id) fail("second");
    if ({h[10][10:0], h[9]} != t.id * 3) fail("aux count");
    if (h[12] != t.trace_length) fail("trace length");
    if (h[13] != t.pretrig_length) fail("pretrigger length");
    if (h[14] != 16'(t.id % 4)) fail("multiplicity");
    if (h[16] != 16'(t.id * 1000) || h[20] != 16'((t.id * 1000 + 2) & 16'hFFFF)) fail("merged");
    if (h[22] != 16'd3 || h[23] != 16'd5) fail("pps counts");
    if (h[4][14] != expect_flag) fail($sformatf("link reset flag %0d", h[4][14]));
    if (expect_lost >= 0 && h[11] != expect_lost)
      fail($sformatf("lost field %0d, expected %0d", h[11], expect_lost));
    if (h[4][12] != (h[11] != 0)) fail("lost flag");
    if (h[24] > t.pretrig_length || (aux_filled < 0 && h[24] + 64 < t.pretrig_length)) fail("aux pretrigger filled");
    if (aux_filled >= 0 && h[24] != aux_filled)
      fail($sformatf("aux pretrigger filled %0d, expected %0d", h[24], aux_filled));
    if (s.size() != 1 + 32 + 8 * t.trace_length + 1) begin
      fail($sformatf("event %0d: %0d words", number, s.size()));
      return;
    end
    // auxiliary positions the slot did not record since its release are not specified
    for (int c = 0; c < 8; c++)
      for (int i = 0; i < t.trace_length; i++)
        if (!(c >= 6 && aux_filled >= 0 && i < t.pretrig_length - h[24]) &&
            s[33 + c * t.trace_length + i] != expected_sample(t, c, i)) begin
          fail($sformatf("event %0d channel %0d sample %0d: %h, expected %h", number, c, i,
                         s[33 + c * t.trace_length + i], expected_sample(t, c, i)));
          return;
        end
    if (s[s.size()-1] != TRAILER_COMPLETE) fail("trailer");
  endtask

  task automatic read_event(int unsigned number, output int unsigned id,
                            input logic expect_flag = 0, input int expect_lost = -1);
    logic [15:0] s [$];
    request(number);
    collect(s);
    check_event(s, number, id, expect_flag, expect_lost);
  endtask

  task automatic expect_status(int unsigned number, logic [15:0] status);
    logic [15:0] s [$];
    request(number);
    collect(s);
    if (s.size() != 1 || s[0] != status)
      fail($sformatf("request %0d: %0d words, first %h, expected only %h", number, s.size(),
                     s.size() ? s[0] : 16'h0, status));
  endtask

  task automatic wait_written(int unsigned count, int unsigned limit = 400000);
    int unsigned t;
    t = 0;
    while (events_written < count && t < limit) begin
      @(posedge clk_sdram);
      t++;
    end
    if (events_written < count)
      fail($sformatf("only %0d events written, expected %0d", events_written, count));
  endtask

  task automatic wait_sys(int unsigned n);
    repeat (n) @(posedge clk_sys);
  endtask

  function automatic logic [2:0] state_of(int s);
    return slot_state[3*s +: 3];
  endfunction

  task automatic wait_idle();
    wait (pending.size() == 0);
    wait_sys(400);
    while (copy_active) @(posedge clk_sdram);
    wait_sys(400);
  endtask

  // resets, synchronous in their domain
  task automatic reset_sys(int unsigned n);
    @(posedge clk_sys) rst_sys <= 1;
    repeat (n) @(posedge clk_sys);
    rst_sys <= 0;
  endtask

  task automatic reset_sdram(int unsigned n);
    @(posedge clk_sdram) rst_sdram <= 1;
    repeat (n) @(posedge clk_sdram);
    rst_sdram <= 0;
  endtask

  task automatic reset_bus(int unsigned n);
    @(posedge clk_bus) rst_bus <= 1;
    repeat (n) @(posedge clk_bus);
    rst_bus <= 0;
  endtask

  // protocol errors and ownership, all the time
  always_ff @(posedge clk_sys)
    if (sys_protocol_error) begin
      $display("  error: clk_sys protocol error");
      errors++;
    end
  always_ff @(posedge clk_sdram)
    if (sdram_protocol_error) begin
      $display("  error: clk_sdram protocol error");
      errors++;
    end

  // every claim pushes its header in the next cycle
  logic claimed_last = 0;
  always_ff @(posedge clk_sys) begin
    claimed_last <= slot_claimed && !rst_sys;
    if (claimed_last != dut.header_write) begin
      $display("  error: claim pulse and header write out of step");
      errors++;
    end
  end

  // the write DMA never reads a slot that clk_sys writes
  logic [3:0] slot_writing;
  assign slot_writing = dut.u_manager.pmt_write | dut.u_manager.aux_write;
  always @(posedge clk_sys)
    if (dut.copying && dut.u_write.filler_active &&
        slot_writing[dut.u_write.entry.slot]) begin
      $display("  error: slot %0d written during its copy", dut.u_write.entry.slot);
      errors++;
    end

  `include "tests.svh"

  string name;
  initial begin
    if (!$value$plusargs("test=%s", name))
      name = "basic";
    fork
      begin
        #2ms;
        $display("  error: test time-out, %0d words, busy %0d, valid %0d, read state %0d, link %0d",
                 words.size(), event_request_busy, event_valid, dut.u_read.state, dut.bus_link_run);
        errors++;
        finish_test();
      end
    join_none
    fork reset_sys(8); reset_sdram(8); reset_bus(8); join
    wait_sys(200);
    run_test(name);
    finish_test();
  end

  task automatic finish_test();
    if (errors == 0)
      $display("PASS %s", name);
    else
      $display("FAIL %s (%0d errors)", name, errors);
    $finish;
  endtask

endmodule
