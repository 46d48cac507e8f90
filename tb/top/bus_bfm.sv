`timescale 1ns/1ps

module bus_bfm (
  input  logic        bus_clk,
  output logic        bus_reset_n,
  output logic        bus_cs_n,
  output logic        bus_ale,
  output logic        bus_rnw,
  inout  wire  [15:0] bus_ad,
  input  logic        bus_wait_n,
  input  logic        bus_irq_n
);

  import tb_pkg::*;

`ifdef FAST_FRONT
  // the rate build drives five grid slots (1/1200 us) after the rising
  // edge, where clk_sys has an edge, so the bus adds no time step of its own
  localparam real OUTPUT_DELAY = BUS_PERIOD / 6.0;
`else
  localparam real OUTPUT_DELAY = 2.0;
`endif
  localparam int REGISTER_TIMEOUT = 64 + 8;

  logic [15:0] ad_drive = '0;
  bit ad_enable = 0;
  assign bus_ad = ad_enable ? ad_drive : 'z;

  logic sampled_wait;
  logic [15:0] sampled_ad;
  longint cycle = 0;

  // edges of the last address phase and of the last write word taken, as
  // counts of cycle, and the time of that address phase
  longint address_edge = -1;
  longint write_edge = -1;
  real address_time = 0.0;

  // waits allowed on the event data port before a word is declared lost
  int port_timeout = 20000;
  int reads = 0;
  int writes = 0;
  int timeouts = 0;
  int longest_wait = 0;

  initial begin
    bus_reset_n = 1'b0;
    bus_cs_n = 1'b1;
    bus_ale = 1'b0;
    bus_rnw = 1'b1;
  end

  // one engine process runs every transfer, and the tasks below only post
  // a request and wait for it, which keeps the generated code small
  typedef enum int {DO_IDLE, DO_RESET, DO_SYNC, DO_WRITE, DO_READ, DO_PORT, DO_IRQ, DO_WRITE_READ} operation_t;

  operation_t operation;
  logic [15:0] request_address;
  logic [15:0] request_read_address;
  int request_count;
  int request_limit;
  int request_burst;
  int request_stall_min;
  int request_stall_max;
  logic [15:0] request_data [$];
  logic [15:0] response_data [$];
  bit response_timed_out;
  int posted = 0;
  int finished = 0;

  // tests with several controller processes share the bus access by access,
  // in the order in which they asked for it
  int ticket_next = 0;
  int ticket_served = 0;

  task automatic claim();
    int ticket = ticket_next;
    ticket_next++;
    // a wait on an expression with a local in it is tested by Verilator in
    // every time step, which made flash_traffic 3.6 times slower
    while (ticket_served != ticket) @(ticket_served);
  endtask

  task automatic unclaim();
    ticket_served++;
  endtask

  task automatic post(operation_t kind);
    operation = kind;
    response_data.delete();
    response_timed_out = 0;
    posted++;
    wait (finished == posted);
  endtask

  // end the current cycle, sampling the design's outputs in the middle of
  // it, and start the next one
  task automatic step();
    @(negedge bus_clk);
    if (ad_enable && bus_ad !== ad_drive)
      error($sformatf("bus contention: ad reads 0x%04h while the controller drives 0x%04h", bus_ad, ad_drive));
    sampled_wait = bus_wait_n;
    sampled_ad = bus_ad;
    @(posedge bus_clk);
    #(OUTPUT_DELAY);
    cycle++;
  endtask

  task automatic release_bus(int cycles);
    bus_cs_n = 1'b1;
    bus_ale = 1'b0;
    ad_enable = 0;
    repeat (cycles) step();
  endtask

  // the design takes an address on every edge with ale high
  bit ale_last = 0;
  always @(posedge bus_clk) begin
    if (bus_ale === 1'b1 && ale_last)
      error("bus protocol: ale high on two successive edges");
    ale_last = bus_ale === 1'b1;
  end

  // align to the start of a bus cycle, the current one if it has just begun
  real last_rise = 0.0;
  always @(posedge bus_clk) last_rise = $realtime;

  task automatic align();
    if ($realtime - last_rise < OUTPUT_DELAY)
      #(OUTPUT_DELAY - ($realtime - last_rise));
    else if ($realtime - last_rise > OUTPUT_DELAY) begin
      @(posedge bus_clk);
      #(OUTPUT_DELAY);
    end
  endtask

  // a transfer posted from another clock starts on the next bus cycle, because
  // ale raised late in a cycle would be sampled on two edges
  task automatic address_phase(logic [15:0] address, bit read);
    align();
    bus_cs_n = 1'b0;
    bus_ale = 1'b1;
    bus_rnw = read;
    ad_drive = address;
    ad_enable = 1;
    step();
    address_edge = cycle;
    address_time = last_rise;
    bus_ale = 1'b0;
  endtask

  // a chained write leaves cs_n low, so that the next address phase is the
  // edge after the one that took its last word
  task automatic run_write(bit chained = 0);
    int waited;
    address_phase(request_address, 0);
    foreach (request_data[i]) begin
      ad_drive = request_data[i];
      waited = 0;
      forever begin
        step();
        if (sampled_wait === 1'b1) break;
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          error($sformatf("bus write 0x%04h: wait_n low for %0d cycles", request_address, waited));
          timeouts++;
          break;
        end
      end
      write_edge = cycle;
      writes++;
    end
    if (!chained) release_bus(1);
  endtask

  // wait_n in the address and turnaround cycles of a read is ignored
  task automatic run_read(logic [15:0] address, int count, int limit);
    int waited;
    address_phase(address, 1);
    ad_enable = 0;
    step();
    for (int i = 0; i < count; i++) begin
      waited = 0;
      forever begin
        step();
        if (sampled_wait === 1'b1) break;
        waited++;
        if (waited > limit) begin
          response_timed_out = 1;
          break;
        end
      end
      if (waited > longest_wait) longest_wait = waited;
      if (response_timed_out) break;
      response_data.push_back(sampled_ad);
      reads++;
    end
    release_bus(1);
  endtask

  // event data port in bursts, with stalls between them
  task automatic run_port();
    int remaining = request_count;
    int length;
    while (remaining > 0 && !response_timed_out) begin
      length = remaining < request_burst ? remaining : request_burst;
      run_read(digitizer_pkg::EVENT_DATA_PORT, length, port_timeout);
      remaining -= length;
      if (request_stall_max > 0) release_bus($urandom_range(request_stall_max, request_stall_min));
    end
    if (response_timed_out) begin
      error($sformatf("event data port: word %0d of %0d not delivered", request_count - remaining, request_count));
      timeouts++;
    end
  endtask

  task automatic run_irq();
    for (int i = 0; i < request_limit; i++) begin
      if (bus_irq_n === 1'b0) return;
      step();
    end
    response_timed_out = 1;
  endtask

  initial begin
    forever begin
      wait (posted != finished);
      case (operation)
        DO_IDLE: release_bus(request_count);
        DO_RESET: begin
          bus_reset_n = 1'b0;
          release_bus(request_count);
          bus_reset_n = 1'b1;
        end
        DO_SYNC: align();
        DO_WRITE: run_write();
        DO_READ: run_read(request_address, request_count, request_limit);
        DO_PORT: run_port();
        DO_IRQ: run_irq();
        DO_WRITE_READ: begin
          run_write(1);
          run_read(request_read_address, 1, REGISTER_TIMEOUT);
        end
        default: ;
      endcase
      finished = posted;
    end
  end

  // requests

  task automatic idle(int cycles = 1);
    claim();
    request_count = cycles;
    post(DO_IDLE);
    unclaim();
  endtask

  task automatic reset(int cycles = 16);
    claim();
    request_count = cycles;
    post(DO_RESET);
    unclaim();
  endtask

  task automatic sync();
    claim();
    post(DO_SYNC);
    unclaim();
  endtask

  task automatic write_burst(logic [15:0] address, logic [15:0] data [$]);
    claim();
    request_address = address;
    request_data = data;
    post(DO_WRITE);
    unclaim();
  endtask

  task automatic write(logic [15:0] address, logic [15:0] data);
    claim();
    request_address = address;
    request_data.delete();
    request_data.push_back(data);
    post(DO_WRITE);
    unclaim();
  endtask

  task automatic write32(logic [15:0] address, logic [31:0] data);
    claim();
    request_address = address;
    request_data.delete();
    request_data.push_back(data[15:0]);
    request_data.push_back(data[31:16]);
    post(DO_WRITE);
    unclaim();
  endtask

  // one word written, then a read of one word whose address phase follows
  // at once
  task automatic write_read(logic [15:0] address, logic [15:0] data, logic [15:0] read_address,
                            output logic [15:0] value);
    claim();
    request_address = address;
    request_data.delete();
    request_data.push_back(data);
    request_read_address = read_address;
    request_count = 1;
    post(DO_WRITE_READ);
    if (response_timed_out) begin
      error($sformatf("bus read 0x%04h after the write of 0x%04h: no answer within %0d cycles", read_address,
                      address, REGISTER_TIMEOUT));
      timeouts++;
      value = 16'hXXXX;
    end else
      value = response_data[0];
    unclaim();
  endtask

  // read count words; each may wait up to limit cycles
  task automatic read_stream(logic [15:0] address, int count, int limit,
                             ref logic [15:0] data [$], output bit timed_out);
    claim();
    request_address = address;
    request_count = count;
    request_limit = limit;
    post(DO_READ);
    foreach (response_data[i]) data.push_back(response_data[i]);
    timed_out = response_timed_out;
    unclaim();
  endtask

  task automatic read(logic [15:0] address, output logic [15:0] data);
    claim();
    request_address = address;
    request_count = 1;
    request_limit = REGISTER_TIMEOUT;
    post(DO_READ);
    if (response_timed_out) begin
      error($sformatf("bus read 0x%04h: no answer within %0d cycles", address, REGISTER_TIMEOUT));
      timeouts++;
      data = 16'hXXXX;
    end else
      data = response_data[0];
    unclaim();
  endtask

  // registers made of two words, low word first
  task automatic read32(logic [15:0] address, output logic [31:0] data);
    claim();
    request_address = address;
    request_count = 2;
    request_limit = REGISTER_TIMEOUT;
    post(DO_READ);
    if (response_timed_out) begin
      error($sformatf("bus read 0x%04h: no answer within %0d cycles", address, REGISTER_TIMEOUT));
      timeouts++;
      data = 'x;
    end else
      data = {response_data[1], response_data[0]};
    unclaim();
  endtask

  task automatic read_port(int count, int burst, int stall_min, int stall_max,
                           ref logic [15:0] data [$], output bit timed_out);
    claim();
    request_count = count;
    request_burst = burst;
    request_stall_min = stall_min;
    request_stall_max = stall_max;
    post(DO_PORT);
    foreach (response_data[i]) data.push_back(response_data[i]);
    timed_out = response_timed_out;
    unclaim();
  endtask

  task automatic wait_irq(int limit, output bit seen);
    claim();
    request_limit = limit;
    post(DO_IRQ);
    seen = !response_timed_out;
    unclaim();
  endtask

endmodule
