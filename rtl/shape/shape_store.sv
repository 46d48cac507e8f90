module shape_store
  import digitizer_pkg::*;
(
  input  logic                          clk_bus,
  input  logic                          rst_bus,
  input  logic [15:0]                   access_address,
  output logic [15:0]                   read_data,
  input  logic                          access_write,
  input  logic [15:0]                   access_write_address,
  input  logic [15:0]                   access_write_data,
  output logic                          in_flight,
  output logic                          load_pending,
  output logic                          ready_seen,

  input  logic                          clk_sys,
  input  logic                          rst_sys,
  output logic                          coefficient_valid,
  output logic [PMTS-1:0][MERGED_W-1:0] coefficient_entry,
  output logic                          coefficient_last,
  input  logic                          load_done,
  output logic                          coefficients_ready
);

  localparam int TAPS = 28;
  localparam int ENTRY_W = PMTS * MERGED_W + 1;
  localparam logic [15:0] SHAPE_BASE = 16'h2000;
  localparam logic [15:0] SHAPE_LOAD = 16'h20C1;
  localparam logic [15:0] SHAPE_STATUS = 16'h20C3;

  // coefficient word decode: page 0x40 a photomultiplier, two words a tap
  function automatic logic coefficient_word(input logic [15:0] address);
    return address[15:8] == SHAPE_BASE[15:8] && address[7:6] != 2'd3 && address[5:1] < 5'(TAPS);
  endfunction

  // store, one RAM for each nibble so that a LO word writes four and a HI word one
  logic [4:0] read_tap;
  logic [4:0] write_tap;
  logic [1:0] write_pmt;
  logic write_coefficient, write_high;
  logic [PMTS-1:0][MERGED_W-1:0] stored;

  assign write_coefficient = access_write && coefficient_word(access_write_address);
  assign write_tap = access_write_address[5:1];
  assign write_pmt = access_write_address[7:6];
  assign write_high = access_write_address[0];

  for (genvar p = 0; p < PMTS; p++) begin : pmt
    for (genvar n = 0; n < 5; n++) begin : nibble
      localparam int WIDTH = n == 4 ? 2 : 4;

      logic [WIDTH-1:0] memory [32];
      logic enable;

      assign enable = write_coefficient && write_pmt == 2'(p) && write_high == (n == 4);

      always_ff @(posedge clk_bus)
        if (enable)
          memory[write_tap] <= access_write_data[(n == 4 ? 0 : 4 * n) +: WIDTH];

      assign stored[p][4 * n +: WIDTH] = memory[read_tap];
    end
  end

  // valid flag of every register word, cleared at once by the bus reset
  logic [PMTS-1:0][TAPS-1:0][1:0] word_valid;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus)
      word_valid <= '0;
    else if (write_coefficient)
      word_valid[write_pmt][write_tap][write_high] <= 1'b1;

  // the stream and the bus share the read port
  logic writing;
  logic [4:0] entry;
  logic [PMTS-1:0][MERGED_W-1:0] masked;

  assign read_tap = writing ? entry : access_address[5:1];

  always_comb
    for (int p = 0; p < PMTS; p++) begin
      masked[p][15:0] = word_valid[p][read_tap][0] ? stored[p][15:0] : 16'd0;
      masked[p][17:16] = word_valid[p][read_tap][1] ? stored[p][17:16] : 2'd0;
    end

  // bus reads
  logic [1:0] read_pmt;
  logic [17:0] read_coefficient;

  assign read_pmt = access_address[7:6] == 2'd3 ? 2'd0 : access_address[7:6];
  assign read_coefficient = masked[read_pmt];

  always_comb
    if (coefficient_word(access_address))
      read_data = access_address[0] ? {14'd0, read_coefficient[17:16]} : read_coefficient[15:0];
    else if (access_address == SHAPE_STATUS)
      read_data = {15'd0, load_pending};
    else
      read_data = '0;

  // stream
  // A full FIFO from the first entry cycle on means that the clk_sys end is in reset, so the stream
  // is dropped there. Otherwise it ends once clk_bus has seen both the load pulse and the level.
  logic full;
  logic load_seen;
  logic flight, opening, sent, confirmed;
  logic load_word, replay, start, drop, finish, active;

  assign load_word = access_write && access_write_address == SHAPE_LOAD;
  assign replay = !full && !ready_seen;
  assign start = !flight && (load_word || in_flight);
  assign drop = flight && !opening && full;
  assign finish = confirmed && ready_seen;
  assign active = flight || start;

  // in_flight leaves the unit from a flop, so a replay starts in the cycle after its condition.
  // The host bus adds a SHAPE_LOAD word of the current cycle itself.
  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus)
      in_flight <= 1'b0;
    else
      in_flight <= (active && !drop && !finish) || replay;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      flight <= 1'b0;
      opening <= 1'b0;
      writing <= 1'b0;
      sent <= 1'b0;
      confirmed <= 1'b0;
      entry <= '0;
    end else begin
      opening <= start;
      if (start) begin
        flight <= 1'b1;
        entry <= '0;
      end
      if (opening)
        writing <= 1'b1;
      if (writing) begin
        entry <= entry + 1'b1;
        if (entry == 5'(TAPS - 1)) begin
          writing <= 1'b0;
          sent <= 1'b1;
        end
      end
      if (sent && load_seen)
        confirmed <= 1'b1;
      if (drop || finish) begin
        flight <= 1'b0;
        writing <= 1'b0;
        sent <= 1'b0;
        confirmed <= 1'b0;
      end
    end

  // no reset, so that a read in the first cycle after a bus reset sees the level
  logic pending = 1'b0;

  always_ff @(posedge clk_bus)
    pending <= active || !ready_seen;

  assign load_pending = pending;

  // crossing
  logic [ENTRY_W-1:0] fifo_entry;
  logic stopped;
  logic empty;
  logic read_enable;
  logic [ENTRY_W-1:0] fifo_read;

  assign fifo_entry = {entry == 5'(TAPS - 1), masked};

  cdc_async_fifo #(.W(ENTRY_W), .AW(5)) u_stream (
    .wclk    (clk_bus),
    .wrst    (rst_bus),
    .wen     (writing),
    .wdata   (fifo_entry),
    .full    (full),
    .stopped (stopped),
    .rclk    (clk_sys),
    .rrst    (rst_sys),
    .ren     (read_enable),
    .rdata   (fifo_read),
    .empty   (empty)
  );

  cdc_pulse u_load (
    .clk_src   (clk_sys),
    .rst_src   (rst_sys),
    .pulse_src (load_done),
    .clk_dst   (clk_bus),
    .rst_dst   (rst_bus),
    .pulse_dst (load_seen)
  );

  // the bus reset leaves this synchronizer alone, so a bus reset alone starts no replay
  cdc_sync #(.W(1)) u_ready_sync (
    .clk (clk_bus),
    .rst (1'b0),
    .d   (coefficients_ready),
    .q   (ready_seen)
  );

  // clk_sys end
  // no entry is read in the cycle in which the last one is on the port, so no entry follows it
  assign read_enable = !empty && !(coefficient_valid && fifo_read[ENTRY_W-1]);

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      coefficient_valid <= 1'b0;
      coefficients_ready <= 1'b0;
    end else begin
      coefficient_valid <= read_enable;
      if (load_done)
        coefficients_ready <= 1'b1;
    end

  assign coefficient_entry = fifo_read[ENTRY_W-2:0];
  assign coefficient_last = fifo_read[ENTRY_W-1];

endmodule
