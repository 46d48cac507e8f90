module host_bus
  import digitizer_pkg::*;
  import bus_pkg::*;
#(
  parameter int RELEASE = 1
)
(
  input  logic        clk_bus,
  input  logic        rst_bus,

  input  logic        bus_cs_n,
  input  logic        bus_ale,
  input  logic        bus_rnw,
  input  logic [15:0] bus_ad_in,
  output logic [15:0] bus_ad_out,
  output logic        bus_ad_oe,
  output logic        bus_wait_n,
  output logic        bus_irq_n,

  input  logic        irq,

  output logic [15:0] access_address,
  input  logic [15:0] access_read_data,
  input  logic        access_slow,
  output logic        access_slow_start,
  input  logic        access_slow_done,
  input  logic [15:0] access_slow_data,
  output logic        access_write,
  output logic [15:0] access_write_address,
  output logic [15:0] access_write_data,

  output logic        event_ren,
  input  logic [15:0] event_rdata,
  input  logic        event_empty,
  input  logic        sdram_in_reset,
  input  logic        event_status_owed,
  output logic        event_status_taken,
  output logic        event_timeout,

  input  logic        shape_in_flight
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {IDLE, WRITE, READ} mode_t;

  // pin registers
  logic        cs_n_q;
  logic        ale_q;
  logic        rnw_q;
  logic [15:0] ad_q;
  logic        wait_last;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      cs_n_q <= 1'b1;
      ale_q <= 1'b0;
      rnw_q <= 1'b0;
      ad_q <= '0;
      wait_last <= 1'b1;
    end else begin
      cs_n_q <= bus_cs_n;
      ale_q <= bus_ale;
      rnw_q <= bus_rnw;
      ad_q <= bus_ad_in;
      wait_last <= bus_wait_n;
    end

  // access state
  mode_t       mode;
  logic [15:0] address;
  logic        offered;
  logic        offered_last;
  logic        offered_queue;
  logic        offered_queue_last;
  logic        offered_status;
  logic        offered_status_last;
  logic        slow_wait;
  logic [1:0]  shown;
  logic [9:0]  stall;

  logic start;
  logic data_cycle;
  logic taken;
  logic pop;

  assign start = !cs_n_q && ale_q;
  assign data_cycle = !cs_n_q && !ale_q;
  assign taken = offered_last && data_cycle && mode == READ;
  assign pop = taken && offered_queue_last;
  assign event_status_taken = taken && offered_status_last;

  // readout prefetch queue
  logic [15:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic        fetch_pending;

  assign event_ren = !event_empty && !sdram_in_reset
                     && (4'(queue_count) + 4'(fetch_pending) - 4'(pop) < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      queue_head <= '0;
      queue_count <= '0;
      fetch_pending <= 1'b0;
    end else if (sdram_in_reset) begin
      queue_head <= '0;
      queue_count <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= event_ren;
      queue_head <= queue_head + pop;
      queue_count <= queue_count - pop + fetch_pending;
    end

  always_ff @(posedge clk_bus)
    if (fetch_pending)
      queue_data[2'(queue_head + queue_count)] <= event_rdata;

  // coefficient words of the shape trigger, release 2
  function automatic logic coefficient_word(input logic [15:0] value);
    return value[15:8] == SHAPE_BASE[15:8] && value[7:6] != 2'd3 && value[5:1] < 5'd28;
  endfunction

  // next word
  function automatic logic [15:0] step(input logic [15:0] value);
    return (value == EVENT_DATA_PORT) ? value : value + 1'b1;
  endfunction

  logic [15:0] decide_address;
  logic [1:0]  shown_base;
  logic        stream;

  assign decide_address = start ? ad_q : address;
  assign access_address = decide_address;
  assign shown_base = start ? 2'd0 : shown;
  assign stream = decide_address == EVENT_DATA_PORT;

  // the store's owed 0x5A02 is never fetched, it is offered once the queue is empty and
  // dropped in the store when taken, so a new request can remove it
  logic status_ready;
  assign status_ready = event_status_owed && (start || (!offered_status && !offered_status_last));

  logic        read_cycle;
  logic        slow_allowed;
  assign read_cycle = (start && rnw_q) || (data_cycle && mode == READ);
  assign slow_allowed = start || (!slow_wait && !offered && !offered_last);

  assign access_slow_start = read_cycle && !stream && access_slow && slow_allowed;
  assign event_timeout = read_cycle && stream && !sdram_in_reset
                         && {1'b0, shown_base} >= queue_count && !status_ready
                         && stall == 10'(EVENT_PORT_TIMEOUT - 1);

  // writes
  assign access_write = data_cycle && mode == WRITE && wait_last;
  assign access_write_address = address;
  assign access_write_data = ad_q;

  // The store's in_flight is a flop and cannot show a stream that a SHAPE_LOAD word starts in
  // this cycle, so that word is decoded here.
  logic shape_busy;
  assign shape_busy = shape_in_flight || (RELEASE == 2 && access_write && address == REG_SHAPE_LOAD);

  mode_t mode_next;
  always_comb begin
    mode_next = mode;
    if (cs_n_q)
      mode_next = IDLE;
    else if (start && rnw_q)
      mode_next = READ;
    else if (start)
      mode_next = WRITE;
  end

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      mode <= IDLE;
      address <= '0;
      offered <= 1'b0;
      offered_last <= 1'b0;
      offered_queue <= 1'b0;
      offered_queue_last <= 1'b0;
      offered_status <= 1'b0;
      offered_status_last <= 1'b0;
      slow_wait <= 1'b0;
      shown <= '0;
      stall <= '0;
      bus_ad_out <= '0;
      bus_ad_oe <= 1'b0;
      bus_wait_n <= 1'b1;
      bus_irq_n <= 1'b1;
    end else begin
      mode <= mode_next;
      offered_last <= offered;
      offered_queue_last <= offered_queue;
      offered_status <= 1'b0;
      offered_status_last <= offered_status;
      bus_irq_n <= !irq;

      // the enable follows the raw select so the bus is released in the cycle cs_n is seen high
      bus_ad_oe <= mode_next == READ && !bus_cs_n;

      if (start)
        address <= ad_q;

      if (!read_cycle) begin
        offered <= 1'b0;
        offered_queue <= 1'b0;
        // every write word waits while a coefficient stream is in flight
        bus_wait_n <= !shape_busy;
        stall <= '0;
        if (cs_n_q || start) begin
          slow_wait <= 1'b0;
          shown <= '0;
        end
        if (access_write)
          address <= step(address);
      end else if (stream) begin
        slow_wait <= 1'b0;
        offered_queue <= 1'b0;
        shown <= shown_base - pop;
        if (sdram_in_reset) begin
          bus_ad_out <= STREAM_SDRAM_RESET;
          offered <= 1'b1;
          bus_wait_n <= 1'b1;
          stall <= '0;
          shown <= '0;
        end else if ({1'b0, shown_base} < queue_count) begin
          bus_ad_out <= queue_data[2'(queue_head + shown_base)];
          offered <= 1'b1;
          offered_queue <= 1'b1;
          bus_wait_n <= 1'b1;
          shown <= shown_base - pop + 1'b1;
          stall <= '0;
        end else if (status_ready) begin
          bus_ad_out <= STREAM_SDRAM_RESET;
          offered <= 1'b1;
          offered_status <= 1'b1;
          bus_wait_n <= 1'b1;
          stall <= '0;
        end else if (event_timeout) begin
          bus_ad_out <= ACCESS_ERROR_WORD;
          offered <= 1'b1;
          bus_wait_n <= 1'b1;
          stall <= '0;
        end else begin
          offered <= 1'b0;
          bus_wait_n <= 1'b0;
          stall <= stall + 1'b1;
        end
      end else if (access_slow) begin
        offered_queue <= 1'b0;
        shown <= '0;
        stall <= '0;
        if (slow_wait && !start && access_slow_done) begin
          bus_ad_out <= access_slow_data;
          offered <= 1'b1;
          bus_wait_n <= 1'b1;
          slow_wait <= 1'b0;
          address <= step(decide_address);
        end else begin
          offered <= 1'b0;
          bus_wait_n <= 1'b0;
          if (access_slow_start)
            slow_wait <= 1'b1;
        end
      end else if (shape_busy && coefficient_word(decide_address)) begin
        offered <= 1'b0;
        offered_queue <= 1'b0;
        bus_wait_n <= 1'b0;
        slow_wait <= 1'b0;
        shown <= '0;
        stall <= '0;
      end else begin
        bus_ad_out <= access_read_data;
        offered <= 1'b1;
        offered_queue <= 1'b0;
        bus_wait_n <= 1'b1;
        slow_wait <= 1'b0;
        shown <= '0;
        stall <= '0;
        address <= step(decide_address);
      end
    end

endmodule
