module timestamp
  import digitizer_pkg::*;
#(
  parameter int CLAIM_LAG = 1
) (
  input  logic               clk_sys,
  input  logic               rst_sys,
  input  logic               gps_pps,
  input  logic [COUNT_W-1:0] period,
  input  logic [15:0]        window,
  input  logic               second_arm,
  input  logic [31:0]        second_set,
  input  logic               clear_counters,
  input  logic               trig_accept,
  input  logic               slot_claimed,

  output logic [31:0]        second,
  output logic [COUNT_W-1:0] count,
  output logic [COUNT_W-1:0] pps_latch,
  output logic               locked,
  output logic [15:0]        pps_rejected,
  output logic [15:0]        pps_missing,
  output logic [15:0]        pps_reacquired,
  output logic               pps_accepted,
  output logic               pps_fault,

  output logic [31:0]        ref_second,
  output logic [COUNT_W-1:0] ref_count,
  output logic               ref_missing,
  output logic               ref_rejected,
  output logic               ref_unlocked,
  output logic [15:0]        ref_pps_rejected,
  output logic [15:0]        ref_pps_missing
);

  localparam int LAG = L_TRIG - 1;
  localparam int EVENT_DEPTH = 4;

  // pps edge
  logic pps_level;
  logic pps_last;
  logic pps_rise;

  cdc_sync #(.W(1), .STAGES(2)) u_pps_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (gps_pps),
    .q   (pps_level)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) pps_last <= 1'b0;
    else         pps_last <= pps_level;

  assign pps_rise = pps_level && !pps_last;

  logic accept;
  logic reject;
  logic missing;
  logic reacquire;
  logic reject_next;
  logic missing_next;
  logic reacquire_next;

  pps_window #(.COUNT_W(COUNT_W)) u_window (
    .clk              (clk_sys),
    .rst              (rst_sys),
    .pps_rise         (pps_rise),
    .period           (period),
    .window           (window),
    .second_set_valid (second_arm),
    .second_set       (second_set),
    .count            (count),
    .second           (second),
    .locked           (locked),
    .accept           (accept),
    .reject           (reject),
    .missing          (missing),
    .reacquire        (reacquire),
    .reject_next      (reject_next),
    .missing_next     (missing_next),
    .reacquire_next   (reacquire_next),
    .latch            (pps_latch)
  );

  assign pps_accepted = accept;
  assign pps_fault = missing || reject;

  // counters, each step in the cycle of its window flag
  // the carry out of the increment marks a saturated counter. The event only selects
  // the incremented value, so the window's decision does not enter the carry chain.
  function automatic logic [15:0] bump(input logic [15:0] value, input logic clear, input logic event_seen);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'd1;
    if (clear)
      return 16'(event_seen);
    return (event_seen && !sum[16]) ? sum[15:0] : value;
  endfunction

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      pps_rejected <= '0;
      pps_missing <= '0;
      pps_reacquired <= '0;
    end else begin
      pps_rejected <= bump(pps_rejected, clear_counters, reject_next);
      pps_missing <= bump(pps_missing, clear_counters, missing_next);
      pps_reacquired <= bump(pps_reacquired, clear_counters, reacquire_next);
    end

  // lagging copy of the window state, LAG cycles behind, so it shows cycle c_ref in the
  // cycle of trig_accept. The state after each accept or missing step is queued and
  // loaded LAG cycles later, and in between the copy counts on like the window counter.
  logic               first_cycle;
  logic               ref_run;
  logic               ref_locked;
  logic               step;
  logic [LAG-3:0]     step_delay;
  logic [2:0]         step_due;
  logic [COUNT_W:0]   ref_count_inc;
  logic [31:0]        queue_second [EVENT_DEPTH];
  logic [COUNT_W-1:0] queue_count [EVENT_DEPTH];
  logic               queue_locked [EVENT_DEPTH];
  logic [1:0]         queue_write;
  logic [1:0]         queue_read;

  // leaving reset counts as a step, so the copy holds the reset state until it has passed through
  assign step = accept || missing || first_cycle;
  assign ref_count_inc = {1'b0, ref_count} + 1'b1;

  // the last delay stage three times, for the count, the low second and the rest
  for (genvar copy = 0; copy < 3; copy++) begin : due_copy
    (* keep *)
    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys) step_due[copy] <= 1'b0;
      else         step_due[copy] <= step_delay[LAG-3];
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      first_cycle <= 1'b1;
      ref_run <= 1'b0;
      ref_locked <= 1'b0;
      step_delay <= '0;
      queue_write <= '0;
      queue_read <= '0;
      ref_second <= '0;
      ref_count <= '0;
    end else begin
      first_cycle <= 1'b0;
      step_delay <= {step_delay[LAG-4:0], step};
      if (step)
        queue_write <= queue_write + 1'b1;

      if (step_due[1]) begin
        ref_run <= 1'b1;
        ref_second[15:0] <= queue_second[queue_read][15:0];
        ref_locked <= queue_locked[queue_read];
      end

      if (step_due[2]) begin
        ref_second[31:16] <= queue_second[queue_read][31:16];
        queue_read <= queue_read + 1'b1;
      end

      if (step_due[0])
        ref_count <= queue_count[queue_read];
      else if (ref_run && !ref_count_inc[COUNT_W])
        ref_count <= ref_count_inc[COUNT_W-1:0];
    end

  always_ff @(posedge clk_sys)
    if (step) begin
      queue_second[queue_write] <= second;
      queue_count[queue_write] <= count;
      queue_locked[queue_write] <= locked;
    end

  // window decisions and counter clears, LAG cycles late, the last stage once for the
  // flags and once for each counter. the flags take one stage more, because a flag
  // marks the cycle after its decision
  logic [LAG-2:0][2:0] event_delay;
  logic [2:0][2:0]     event_late;
  logic                missing_late;
  logic                reject_late;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      missing_late <= 1'b0;
      reject_late <= 1'b0;
    end else begin
      missing_late <= event_late[0][2];
      reject_late <= event_late[0][1];
    end

  for (genvar copy = 0; copy < 3; copy++) begin : late_copy
    (* keep *)
    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys) event_late[copy] <= '0;
      else         event_late[copy] <= event_delay[LAG-2];
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      event_delay <= '0;
      ref_pps_rejected <= '0;
      ref_pps_missing <= '0;
    end else begin
      event_delay <= {event_delay[LAG-3:0], {missing_next, reject_next, clear_counters}};
      ref_pps_rejected <= bump(ref_pps_rejected, event_late[1][0], event_late[1][1]);
      ref_pps_missing <= bump(ref_pps_missing, event_late[2][0], event_late[2][2]);
    end

  // header flags since the previous trigger that claimed a slot
  // slot_claimed comes CLAIM_LAG cycles after trig_accept, so the flags of the
  // cycles in between already belong to the next event and are kept when the
  // claim clears the rest
  logic missing_seen;
  logic rejected_seen;
  logic [CLAIM_LAG-1:0] accept_history;
  logic [CLAIM_LAG-1:0] missing_history;
  logic [CLAIM_LAG-1:0] rejected_history;
  logic missing_after, rejected_after;

  assign ref_missing = missing_seen || missing_late;
  assign ref_rejected = rejected_seen || reject_late;
  assign ref_unlocked = !ref_locked;

  if (CLAIM_LAG > 1) begin : since_accept
    assign missing_after = |missing_history[CLAIM_LAG-2:0];
    assign rejected_after = |rejected_history[CLAIM_LAG-2:0];
  end else begin : at_accept
    assign missing_after = 1'b0;
    assign rejected_after = 1'b0;
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      missing_seen <= 1'b0;
      rejected_seen <= 1'b0;
      accept_history <= '0;
      missing_history <= '0;
      rejected_history <= '0;
    end else begin
      accept_history <= CLAIM_LAG'({accept_history, trig_accept});
      missing_history <= CLAIM_LAG'({missing_history, missing_late});
      rejected_history <= CLAIM_LAG'({rejected_history, reject_late});
      if (accept_history[CLAIM_LAG-1] && slot_claimed) begin
        missing_seen <= missing_late || missing_after;
        rejected_seen <= reject_late || rejected_after;
      end else begin
        missing_seen <= ref_missing;
        rejected_seen <= ref_rejected;
      end
    end

endmodule
