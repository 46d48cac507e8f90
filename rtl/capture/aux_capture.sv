module aux_capture #(
  parameter int COUNT_W = 27,
  parameter logic [COUNT_W-1:0] PERIOD_RESET = 27'd100_000_000,
  parameter logic [15:0] WINDOW_RESET = 16'd10_000,
  parameter int AW = 4,
  parameter int DEAD_COPIES = 1
) (
  input  logic                  clk_sys,
  input  logic                  rst_sys,

  input  logic                  clk_aux,
  input  logic [11:0]           aux_data0,
  input  logic [11:0]           aux_data1,
  input  logic                  gps_pps,

  input  logic [COUNT_W-1:0]    aux_period,
  input  logic [15:0]           aux_window,
  input  logic [23:0]           stable_time,

  output logic                  aux_valid,
  output logic [1:0][11:0]      aux_sample,
  output logic [COUNT_W-1:0]    aux_count,
  output logic                  aux_dead,
  output logic [DEAD_COPIES-1:0] aux_dead_copy,
  output logic                  aux_locked,

  // the aux crossings take this reset asynchronously, the logic here synchronously
  /* verilator lint_off SYNCASYNCNET */
  output logic                  rst_aux,
  /* verilator lint_on SYNCASYNCNET */
  output logic [COUNT_W-1:0]    aux_count_aux,
  output logic                  aux_locked_aux,
  output logic [15:0]           aux_overflow
);

  localparam int ENTRY_W = 24 + COUNT_W;

  // divided aux clock, free running so it is seen while the aux domain is held
  logic [3:0] rate_count = '0;

  always_ff @(posedge clk_aux)
    rate_count <= rate_count + 1'b1;

  // aux clock presence, 256 clk_sys cycles hold 13.3 rising edges of clk_aux / 16
  logic aux_good;

  clock_monitor #(
    .WINDOW(256),
    .COUNT_LOW(12),
    .COUNT_HIGH(15)
  ) monitor (
    .clk(clk_sys),
    .rst(rst_sys),
    .lock(1'b1),
    .toggle(rate_count[3]),
    .good(aux_good)
  );

  // the aux domain and both ends of its crossings are held while the clock is absent
  // the crossings take these two resets asynchronously, the logic here synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic aux_hold;
  logic [23:0] stable_count;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      aux_hold <= 1'b1;
      stable_count <= '0;
    end else if (!aux_good) begin
      aux_hold <= 1'b1;
      stable_count <= '0;
    end else if (aux_hold) begin
      if (stable_count >= stable_time)
        aux_hold <= 1'b0;
      else
        stable_count <= stable_count + 1'b1;
    end
  end

  // a copy of the hold beside the output flags, so the crossing's reset has its own
  logic output_hold;

  (* keep *)
  always_ff @(posedge clk_sys)
    if (rst_sys || !aux_good)
      output_hold <= 1'b1;
    else if (aux_hold && stable_count >= stable_time)
      output_hold <= 1'b0;

  // three flops from assertion to release as in reset_sync, the third one replicated for
  // the crossing's write side, the window logic and the bus side
  logic [1:0] aux_sync = '1;
  // the crossing takes this copy asynchronously, the logic here synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic write_reset = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  logic window_side_reset = 1'b1;
  logic bus_side_reset = 1'b1;

  always_ff @(posedge clk_aux or posedge aux_hold)
    if (aux_hold) aux_sync <= '1;
    else          aux_sync <= {aux_sync[0], 1'b0};

  // keep on each process, because yosys merges equal flops whatever the signal's attributes
  (* keep *)
  always_ff @(posedge clk_aux or posedge aux_hold)
    if (aux_hold) write_reset <= 1'b1;
    else          write_reset <= aux_sync[1];

  (* keep *)
  always_ff @(posedge clk_aux or posedge aux_hold)
    if (aux_hold) window_side_reset <= 1'b1;
    else          window_side_reset <= aux_sync[1];

  (* keep *)
  always_ff @(posedge clk_aux or posedge aux_hold)
    if (aux_hold) bus_side_reset <= 1'b1;
    else          bus_side_reset <= aux_sync[1];

  assign rst_aux = bus_side_reset;

  // the window configuration already arrives in clk_aux, as the register file's own copy
  // into that domain, which it sends again whenever clk_aux leaves reset
  logic [COUNT_W-1:0] period_aux;
  logic [15:0] window_aux;

  always_ff @(posedge clk_aux) begin
    if (window_side_reset) begin
      period_aux <= PERIOD_RESET;
      window_aux <= WINDOW_RESET;
    end else begin
      period_aux <= aux_period;
      window_aux <= aux_window;
    end
  end

  // input registers and pps in clk_aux
  logic [11:0] data0_in, data1_in;
  logic pps_sync;
  logic pps_last;
  logic pps_rise;
  logic [COUNT_W-1:0] pps_count;
  logic locked_aux;
  logic [31:0] pps_second;
  logic pps_accept, pps_reject, pps_missing, pps_reacquire;
  logic pps_reject_next, pps_missing_next, pps_reacquire_next;
  logic [COUNT_W-1:0] pps_latch;

  always_ff @(posedge clk_aux) begin
    data0_in <= aux_data0;
    data1_in <= aux_data1;
  end

  cdc_sync #(.W(1), .STAGES(2)) pps_input (
    .clk(clk_aux),
    .rst(1'b0),
    .d(gps_pps),
    .q(pps_sync)
  );

  always_ff @(posedge clk_aux)
    if (window_side_reset)
      pps_last <= 1'b1;
    else
      pps_last <= pps_sync;

  assign pps_rise = pps_sync && !pps_last;

  // the fifo drops writes until its reset handshake ends, so the window is held
  // until then and the first sample that crosses carries count 0
  // The hold is registered, so the window counter's reset does not wait on the
  // crossing's full flag through logic, and one more write is held back to match.
  logic write_full;
  logic write_stopped;
  logic write_started;
  logic window_reset = 1'b1;

  always_ff @(posedge clk_aux)
    if (write_reset)
      write_started <= 1'b0;
    else if (!write_full)
      write_started <= 1'b1;

  always_ff @(posedge clk_aux or posedge aux_hold)
    if (aux_hold) window_reset <= 1'b1;
    else          window_reset <= window_side_reset || (!write_started && write_full);

  pps_window #(.COUNT_W(COUNT_W)) aux_window_counter (
    .clk(clk_aux),
    .rst(window_reset),
    .pps_rise(pps_rise),
    .period(period_aux),
    .window(window_aux),
    .second_set_valid(1'b0),
    .second_set(32'd0),
    .count(pps_count),
    .second(pps_second),
    .locked(locked_aux),
    .accept(pps_accept),
    .reject(pps_reject),
    .missing(pps_missing),
    .reacquire(pps_reacquire),
    .reject_next(pps_reject_next),
    .missing_next(pps_missing_next),
    .reacquire_next(pps_reacquire_next),
    .latch(pps_latch)
  );

  // every aux sample crosses with its own count since the pps
  logic read_empty;
  logic [ENTRY_W-1:0] read_entry;

  // two data groups, so that no read enable reaches more than 26 flops
  cdc_async_fifo #(
    .W(ENTRY_W),
    .AW(AW),
    .GROUP_W(26)
  ) sample_crossing (
    .wclk(clk_aux),
    .wrst(write_reset),
    .wen(!write_reset && !window_reset),
    .wdata({data1_in, data0_in, pps_count}),
    .full(write_full),
    .stopped(write_stopped),
    .rclk(clk_sys),
    .rrst(aux_hold),
    .ren(1'b1),
    .rdata(read_entry),
    .empty(read_empty)
  );

  // the dead flag is replicated in the same cycle, one flop for each distant consumer
  logic [DEAD_COPIES-1:0] dead_copy;

  // keep on the process, because yosys merges equal flops whatever the signal's attributes
  (* keep *)
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      aux_valid <= 1'b0;
      aux_dead <= 1'b1;
      dead_copy <= '1;
    end else begin
      aux_valid <= !read_empty && !output_hold;
      if (output_hold) begin
        aux_dead <= 1'b1;
        dead_copy <= '1;
      end else if (aux_valid) begin
        aux_dead <= 1'b0;
        dead_copy <= '0;
      end
    end
  end

  assign aux_dead_copy = dead_copy;

  assign aux_sample[0] = read_entry[COUNT_W +: 12];
  assign aux_sample[1] = read_entry[COUNT_W + 12 +: 12];
  assign aux_count = read_entry[COUNT_W-1:0];

  // aux-domain status
  assign aux_count_aux = pps_count;
  assign aux_locked_aux = locked_aux;

  always_ff @(posedge clk_aux)
    if (write_reset)
      aux_overflow <= '0;
    else if (write_full && !write_stopped && aux_overflow != 16'hFFFF)
      aux_overflow <= aux_overflow + 1'b1;

  // A stopped clk_aux keeps the window's locked flag through its reset, so the copy
  // reads unlocked from a clk_sys reset until the first sample after it, which was
  // written after the window had been reset.
  logic locked_seen;
  logic locked_blocked = 1'b1;

  cdc_sync #(.W(1), .STAGES(2)) locked_output (
    .clk(clk_sys),
    .rst(1'b0),
    .d(locked_aux),
    .q(locked_seen)
  );

  always_ff @(posedge clk_sys)
    if (rst_sys)
      locked_blocked <= 1'b1;
    else if (aux_valid)
      locked_blocked <= 1'b0;

  assign aux_locked = locked_seen && !locked_blocked;

endmodule
