module pps_window #(
  parameter int COUNT_W = 27
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               pps_rise,
  input  logic [COUNT_W-1:0] period,
  input  logic [15:0]        window,
  input  logic               second_set_valid,
  input  logic [31:0]        second_set,

  output logic [COUNT_W-1:0] count,
  output logic [31:0]        second,
  output logic               locked,
  output logic               accept,
  output logic               reject,
  output logic               missing,
  output logic               reacquire,
  output logic               reject_next,
  output logic               missing_next,
  output logic               reacquire_next,
  output logic [COUNT_W-1:0] latch
);

  if (COUNT_W < 18) begin : width_check
    $error("pps_window: COUNT_W below 18 is not supported");
  end

  // limits from the held period and window registers, two or three cycles late after a change
  logic [COUNT_W:0]   late_limit;
  logic [COUNT_W:0]   early_limit;
  logic [COUNT_W-1:0] period_step;
  logic [COUNT_W:0]   late_less;
  logic [COUNT_W:0]   late_less_ahead;
  logic [COUNT_W:0]   early_bound;
  logic [COUNT_W:0]   early_ahead;
  logic [COUNT_W:0]   window_step;
  logic zero_in;
  logic miss_in;
  logic late_zero;
  logic zero_ahead_in;
  logic zero_ahead_late;
  logic miss_ahead_in;
  logic miss_ahead_late;

  always_ff @(posedge clk) begin
    late_limit <= {1'b0, period} + {{(COUNT_W-15){1'b0}}, window};
    early_limit <= {1'b0, period} - {{(COUNT_W-15){1'b0}}, window};
    period_step <= COUNT_W'(1) - period;
    window_step <= {{(COUNT_W-15){1'b0}}, window} + 1'b1;
  end

  // the window holds a count x if x <= late_less and x >= early_bound, and the ahead
  // limits test x + 1 the same way. a miss leaves the count at W + 1
  always_ff @(posedge clk) begin
    late_less <= late_limit - 1'b1;
    // a late limit of 2^COUNT_W or more is above the saturated count and never due
    late_less_ahead <= late_limit[COUNT_W] ? '1
                       : (late_limit == (COUNT_W+1)'(1)) ? '0 : late_limit - (COUNT_W+1)'(2);
    early_bound <= (early_limit[COUNT_W] || early_limit == '0) ? '0 : early_limit - 1'b1;
    early_ahead <= (early_limit[COUNT_W] || early_limit <= (COUNT_W+1)'(1)) ? '0 : early_limit - (COUNT_W+1)'(2);
    zero_in <= early_limit[COUNT_W] || early_limit == '0;
    miss_in <= {{(COUNT_W-15){1'b0}}, window} + 1'b1 >= early_limit || early_limit[COUNT_W];
    late_zero <= late_limit == '0;
    zero_ahead_in <= early_limit[COUNT_W] || early_limit <= (COUNT_W+1)'(1);
    zero_ahead_late <= late_limit == (COUNT_W+1)'(1);
  end

  // compares of the count after a miss by the sign of a difference, one carry chain each
  logic [COUNT_W+1:0] late_room;
  logic [COUNT_W+1:0] early_room;
  logic [COUNT_W+1:0] late_short;

  assign late_room = {1'b0, late_less} - {1'b0, window_step};
  assign early_room = {1'b0, window_step} - {1'b0, early_bound};
  assign late_short = {1'b0, window_step} - {1'b0, late_less};

  always_ff @(posedge clk) begin
    miss_ahead_in <= !late_room[COUNT_W+1] && !early_room[COUNT_W+1];
    miss_ahead_late <= !late_room[COUNT_W+1] && !late_short[COUNT_W+1];
  end

  // window state, copied per group of loads: count, gap, second low, second high, the
  // missing decision, the other flags and the decisions for the counters outside
  localparam int COUNT_COPY = 0;
  localparam int GAP_COPY = 1;
  localparam int LOW_COPY = 2;
  localparam int HIGH_COPY = 3;
  localparam int LATE_COPY = 4;
  localparam int FLAG_COPY = 5;
  localparam int EVENT_COPY = 6;
  localparam int COPIES = 7;

  logic [COPIES-1:0] locked_copy;
  logic [COPIES-1:0] in_window_copy;
  logic [COPIES-1:0] gap_in_window_copy;
  logic [COPIES-1:0] run_two_copy;
  logic [COPIES-1:0] due_copy;
  logic [COPIES-1:0] take_copy;
  logic [COPIES-1:0] reject_copy;

  // run_two marks a run of two rejected edges, due a locked count at the late limit
  for (genvar copy = 0; copy < COPIES; copy++) begin : decide
    assign take_copy[copy] = pps_rise && (!locked_copy[copy] || in_window_copy[copy]
                                          || (run_two_copy[copy] && gap_in_window_copy[copy]));
    assign reject_copy[copy] = pps_rise && !take_copy[copy];
  end

  logic take;
  logic due;
  logic in_window;
  logic gap_in_window;

  // The decisions of this cycle, whose flags follow in the next. They carry no reset
  // term because their loads are reset with the window, and pps_rise and due are low
  // in the first cycle after it.
  assign reject_next = reject_copy[EVENT_COPY];
  assign missing_next = !take_copy[EVENT_COPY] && due_copy[EVENT_COPY];
  assign reacquire_next = take_copy[EVENT_COPY] && locked_copy[EVENT_COPY] && !in_window_copy[EVENT_COPY];

  assign take = take_copy[FLAG_COPY];
  assign due = due_copy[FLAG_COPY];
  assign in_window = in_window_copy[FLAG_COPY];
  assign gap_in_window = gap_in_window_copy[FLAG_COPY];

  // next count and gap, saturating
  logic [COUNT_W:0]   count_inc;
  logic [COUNT_W:0]   gap_inc;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] gap;
  logic [COUNT_W-1:0] gap_next;

  assign count_inc = {1'b0, count} + 1'b1;
  assign gap_inc = {1'b0, gap} + 1'b1;

  always_comb begin
    count_next = count_inc[COUNT_W] ? count : count_inc[COUNT_W-1:0];
    if (rst || take_copy[COUNT_COPY])
      count_next = '0;
    else if (due_copy[COUNT_COPY])
      count_next = count + period_step;
    gap_next = gap_inc[COUNT_W] ? gap : gap_inc[COUNT_W-1:0];
    if (rst || reject_copy[GAP_COPY])
      gap_next = '0;
  end

  // the flags of count + 1 are compared a cycle ahead on the count before its step, so no
  // compare feeds a decision. after a jump to 0 or past a miss they come from constants,
  // and a saturated count holds them
  logic count_full;
  logic gap_full;
  logic ahead_in;
  logic ahead_late;
  logic gap_ahead_in;
  logic jumped;
  logic jump_in;
  logic jump_late;
  logic gap_jumped;
  logic inc_in;
  logic inc_late;
  logic gap_inc_in;

  assign count_full = count == '1;
  assign gap_full = gap == '1;

  always_ff @(posedge clk) begin
    if (!count_full) begin
      ahead_in <= {1'b0, count} < late_less && !({1'b0, count} < early_ahead);
      ahead_late <= {1'b0, count} < late_less && !({1'b0, count} < late_less_ahead);
    end
    if (!gap_full)
      gap_ahead_in <= {1'b0, gap} < late_less && !({1'b0, gap} < early_ahead);
    jumped <= rst || take || due;
    jump_in <= (rst || take) ? zero_ahead_in : miss_ahead_in;
    jump_late <= (rst || take) ? zero_ahead_late : miss_ahead_late;
    gap_jumped <= rst || reject_copy[FLAG_COPY];
  end

  assign inc_in = jumped ? jump_in : ahead_in;
  assign inc_late = jumped ? jump_late : ahead_late;
  assign gap_inc_in = gap_jumped ? zero_ahead_in : gap_ahead_in;

  logic in_window_next;
  logic due_hold;
  logic due_next;
  logic gap_in_window_next;
  logic run_two_next;
  logic [1:0] reject_run;

  assign due_hold = locked_copy[LATE_COPY] && !due_copy[LATE_COPY] && inc_late;
  assign due_next = !rst && (take_copy[LATE_COPY] ? late_zero : due_hold);

  always_comb begin
    if (rst || take)
      in_window_next = zero_in;
    else if (due)
      in_window_next = miss_in;
    else
      in_window_next = inc_in;
    gap_in_window_next = (rst || reject_copy[FLAG_COPY]) ? zero_in : gap_inc_in;
    run_two_next = !rst && !take && (reject_copy[FLAG_COPY] ? reject_run == 2'd1 && gap_in_window : run_two_copy[FLAG_COPY]);
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : state_copy
    (* keep *)
    always_ff @(posedge clk) begin
      locked_copy[copy] <= !rst && (locked_copy[copy] || take_copy[copy]);
      in_window_copy[copy] <= in_window_next;
      gap_in_window_copy[copy] <= gap_in_window_next;
      run_two_copy[copy] <= run_two_next;
      due_copy[copy] <= due_next;
    end
  end

  // second, each half with its own decision copies
  logic [31:0] armed_second;
  logic        armed;
  logic [31:0] second_inc;

  assign second_inc = second + 1'b1;

  always_ff @(posedge clk) begin
    if (rst)
      second[15:0] <= '0;
    else if (take_copy[LOW_COPY])
      second[15:0] <= armed ? armed_second[15:0] : second_inc[15:0];
    else if (due_copy[LOW_COPY])
      second[15:0] <= second_inc[15:0];

    if (rst)
      second[31:16] <= '0;
    else if (take_copy[HIGH_COPY])
      second[31:16] <= armed ? armed_second[31:16] : second_inc[31:16];
    else if (due_copy[HIGH_COPY])
      second[31:16] <= second_inc[31:16];
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    gap <= gap_next;
    if (rst) begin
      locked <= 1'b0;
      accept <= 1'b0;
      reject <= 1'b0;
      missing <= 1'b0;
      reacquire <= 1'b0;
      latch <= '0;
      reject_run <= '0;
      armed <= 1'b0;
      armed_second <= '0;
    end else begin
      accept <= take;
      reject <= reject_copy[FLAG_COPY];
      missing <= !take && due;
      reacquire <= take && locked_copy[FLAG_COPY] && !in_window;

      if (second_set_valid) begin
        armed <= 1'b1;
        armed_second <= second_set;
      end

      if (take) begin
        if (!second_set_valid)
          armed <= 1'b0;
        locked <= 1'b1;
        reject_run <= '0;
      end

      if (take_copy[COUNT_COPY])
        latch <= count;

      if (reject_copy[FLAG_COPY])
        reject_run <= (reject_run != 2'd0 && gap_in_window) ? reject_run + 1'b1 : 2'd1;
    end
  end

endmodule
