module capture_align #(
  parameter int LANES = 12,
  parameter int TAP_PS = 25,
  parameter int BIT_PS = 4167,
  parameter int OBSERVE_CYCLES = 32,
  parameter int SETTLE_CYCLES = 24,
  parameter int PATTERN_WAIT = 512,
  parameter int PHASE_CYCLES = 64
) (
  input  logic                   clk_sys,
  input  logic                   clk_sys90,
  input  logic                   rst_sys,

  output logic [2:0]             read_address,
  input  logic [2*LANES-1:0]     read_data,
  input  logic [2:0]             write_gray,
  input  logic                   rate_toggle,
  input  logic                   adc_lock,

  output logic [LANES-1:0]       delay_loadn,
  output logic [LANES-1:0]       delay_move,
  output logic                   delay_direction,

  input  logic [7:0]             round_trip,
  input  logic [23:0]            stable_time,
  input  logic                   auto_retrain,
  input  logic                   train_command,

  output logic                   serial_request,
  output logic [12:0]            serial_address,
  output logic [7:0]             serial_data,
  input  logic                   serial_done,

  output logic [2*LANES-1:0]     sample,
  output logic                   dead,

  output logic                   trained,
  output logic                   training,
  output logic                   train_failed,
  output logic [1:0]             phase,
  output logic [4:0]             read_offset,
  output logic [2:0]             fill,
  output logic                   fill_warning,
  output logic [7:0]             retrain_count,
  output logic [LANES-1:0][6:0]  tap,
  output logic [LANES-1:0][1:0]  slip
);

  localparam int TAP_LAST = 127;
  localparam int HALF_BIT_TAPS = (BIT_PS + TAP_PS) / (2 * TAP_PS);
  localparam int LANE_W = $clog2(LANES);
  localparam logic [LANE_W-1:0] LANE_LAST = LANE_W'(LANES - 1);
  localparam logic [12:0] REG_TEST_MODE = 13'h00D;
  localparam logic [12:0] REG_TRANSFER = 13'h0FF;
  localparam logic [7:0] TEST_CHECKERBOARD = 8'h04;
  localparam logic [7:0] TEST_OFF = 8'h00;
  localparam logic [11:0] WORD_A = 12'hAAA;
  localparam logic [11:0] WORD_B = 12'h555;

  typedef enum logic [4:0] {
    WAIT_CLOCK, MEASURE, CALIBRATE, CHECK_FILL,
    PATTERN_ON, PATTERN_ON_STROBE, PATTERN_ON_WAIT,
    SWEEP_LOAD, SWEEP_SETTLE, SWEEP_OBSERVE, SWEEP_RECORD, SWEEP_MOVE,
    CENTRE, SET_LOAD, SET_MOVE,
    ALIGN_SETTLE, ALIGN_OBSERVE, ALIGN_CHOOSE, ALIGN_SET,
    VERIFY_SETTLE, VERIFY_OBSERVE, VERIFY_DECIDE,
    PATTERN_OFF, PATTERN_OFF_STROBE, PATTERN_OFF_WAIT,
    RUN, FAIL, STATES
  } align_state_t;

  // one flop per state, so every decode below is a single bit
  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;
  logic parity;

  // two copies of the run flop, one for each channel's sample register
  logic [1:0] run_copy;

  // training steps never run past 1023 cycles, so they count on a short timer of their own
  logic [9:0] step;

  // step compares registered from the step before, so the decode sees single flops
  logic step_at_0, step_at_2, step_at_3, step_at_observe, step_below_2, step_settled;
  logic step_at_1, step_at_5, step_at_lanes, step_at_settle, step_at_exit_observe;
  logic step_at_phase, step_at_set, step_at_pattern;
  logic step_exit;
  logic step_exit_state;
  logic training_begun;

  // the chip reset reaches some 200 flops, so every group takes a registered copy of its own
  // (copies 0 to 2 for the taps of four lanes each). The state, the clock monitor and the restart
  // term take the reset itself, and the state waits for a good clock long after the copies release.
  localparam int RESET_STEP = 3;
  localparam int RESET_SERIAL = 4;
  localparam int RESET_SLIP = 5;
  localparam int RESET_DELAY = 6;
  localparam int RESET_STATUS = 7;
  localparam int RESET_RECORD = 8;
  localparam int RESET_LANES = 9;
  localparam int RESET_COPIES = 10;

  logic [RESET_COPIES-1:0] reset_copy;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : reset_group
    (* keep *)
    always_ff @(posedge clk_sys)
      reset_copy[copy] <= rst_sys;
  end

  // clock presence and rate, registered once more so the override starts from flops
  logic clock_good;
  logic clock_ok;
  logic clock_lost;

  clock_monitor #(
    .WINDOW(256),
    .COUNT_LOW(15),
    .COUNT_HIGH(17)
  ) monitor (
    .clk(clk_sys),
    .rst(rst_sys),
    .lock(adc_lock),
    .toggle(rate_toggle),
    .good(clock_good)
  );

  always_ff @(posedge clk_sys)
    clock_ok <= !rst_sys && clock_good;

  // the restart term is a register of its own beside each group of flops that it clears.
  // It is high in the waiting state too, where the old override changed nothing.
  localparam int LOST_LOW = 0;
  localparam int LOST_HIGH = 1;
  localparam int LOST_STEP = 2;
  localparam int LOST_DELAY = 3;
  localparam int LOST_CONTROL = 4;
  localparam int LOST_FLAGS = 5;
  localparam int LOST_COPIES = 6;

  logic [LOST_COPIES-1:0] lost;

  for (genvar copy = 0; copy < LOST_COPIES; copy++) begin : lost_copy
    (* keep *)
    always_ff @(posedge clk_sys)
      lost[copy] <= rst_sys || !clock_good;
  end

  assign clock_lost = lost[LOST_CONTROL];

  // write pointer seen at four phases of clk_sys
  logic [2:0] gray_0, gray_90, gray_180, gray_270;
  logic [3:0][2:0] pointer_now;
  logic [3:0][2:0] pointer_last;

  phase_sampler #(.WIDTH(3)) sampler (
    .clk_sys(clk_sys),
    .clk_sys90(clk_sys90),
    .value(write_gray),
    .at_0(gray_0),
    .at_90(gray_90),
    .at_180(gray_180),
    .at_270(gray_270)
  );

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  assign pointer_now = {gray_to_binary(gray_270), gray_to_binary(gray_180),
                        gray_to_binary(gray_90), gray_to_binary(gray_0)};

  always_ff @(posedge clk_sys)
    pointer_last <= pointer_now;

  // quarter of the period in which the clk_adc edge fell
  logic [3:0] edge_quarter;
  assign edge_quarter = {pointer_last[3] != pointer_now[0],
                         pointer_last[2] != pointer_last[3],
                         pointer_last[1] != pointer_last[2],
                         pointer_last[0] != pointer_last[1]};

  logic [3:0][6:0] quarter_count;
  logic [3:0] quarter_full;
  logic [3:0] edge_held;
  logic measure_held;
  logic [1:0] quarter;
  logic [1:0] quarter_best;
  logic above_10, above_20, above_21, above_30, above_31, above_32;
  logic late;
  logic [2:0] pointer_safe;
  logic [9:0] round_trip_ahead;
  logic [9:0] round_trip_sum;
  logic [4:0] cycles;
  logic [4:0] cycles_near;

  // largest count in two registered steps, the lowest quarter wins a tie
  always_ff @(posedge clk_sys) begin
    above_10 <= quarter_count[1] > quarter_count[0];
    above_20 <= quarter_count[2] > quarter_count[0];
    above_21 <= quarter_count[2] > quarter_count[1];
    above_30 <= quarter_count[3] > quarter_count[0];
    above_31 <= quarter_count[3] > quarter_count[1];
    above_32 <= quarter_count[3] > quarter_count[2];
    if (above_30 && above_31 && above_32)
      quarter_best <= 2'd3;
    else if (above_20 && above_21 && !above_32)
      quarter_best <= 2'd2;
    else if (above_10 && !above_21 && !above_31)
      quarter_best <= 2'd1;
    else
      quarter_best <= 2'd0;
  end

  // sample the pointer half a period away from its edge
  assign late = quarter[1];

  // registered, so the read address and fill below count one cycle more
  always_ff @(posedge clk_sys)
    pointer_safe <= pointer_now[quarter + 2'd2];
  // the configured sum is registered a cycle ahead, so only the quarter is subtracted after it
  always_ff @(posedge clk_sys)
    round_trip_ahead <= {2'b00, round_trip} + 10'd3;

  assign round_trip_sum = round_trip_ahead - {7'd0, quarter, 1'b0};

  // registered twice, the quarter is set three cycles before the read offset is taken
  always_ff @(posedge clk_sys) begin
    cycles <= round_trip_sum[7:3];
    cycles_near <= cycles;
  end

  // read side data path
  logic [2*LANES-1:0] history_1, history_2, history_3;

  function automatic logic [1:0] slip_bits(input logic [1:0] amount, input logic [1:0] now,
                                           input logic [1:0] last, input logic [1:0] older);
    case (amount)
      2'd0: slip_bits = {now[1], now[0]};
      2'd1: slip_bits = {last[0], now[1]};
      2'd2: slip_bits = {last[1], last[0]};
      default: slip_bits = {older[0], last[1]};
    endcase
  endfunction

  logic [2*LANES-1:0] word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      word[(lane / 6) * 12 + (lane % 6) * 2 +: 2] =
        slip_bits(slip[lane], read_data[2*lane +: 2], history_1[2*lane +: 2], history_2[2*lane +: 2]);
  end

  always_ff @(posedge clk_sys) begin
    history_1 <= read_data;
    history_2 <= history_1;
    history_3 <= history_2;
    sample[11:0] <= run_copy[0] ? word[11:0] : '0;
    sample[23:12] <= run_copy[1] ? word[23:12] : '0;
    dead <= !state[RUN];
  end

  // lane counters of the record and centre passes, the slip observation and the slip set
  logic [LANE_W-1:0] lane_record, lane_observe, lane_slip;
  logic [LANE_W-1:0] lane_pick;
  logic record_at_last, observe_at_last, slip_at_last;
  logic observe_first;

  // every lane observed at once during the sweep
  logic [LANES-1:0] pair_good;
  logic [LANES-1:0][1:0] pair_reference;

  // copies of the sweep observe state and of the parity for groups of four lanes
  logic [2:0] sweep_watch;
  logic [2:0] parity_sweep;

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      if (sweep_watch[lane / 4]) begin
        if (observe_first) begin
          pair_reference[lane] <= history_1[2*lane +: 2];
          pair_good[lane] <= 1'b1;
        end else if (history_1[2*lane +: 2] != (parity_sweep[lane / 4] ? ~pair_reference[lane] :
                                                                        pair_reference[lane]))
          pair_good[lane] <= 1'b0;
      end

  // sweep record, one lane a cycle through distributed ram after each tap
  typedef struct packed {
    logic       open;
    logic       seen;
    logic [1:0] total;
    logic [1:0] last;
    logic [6:0] start;
    logic [7:0] first;
    logic [7:0] second;
  } record_t;

  record_t sweep_record [2**LANE_W];
  record_t record_read;
  record_t record_held;
  record_t record_next;
  logic record_busy;
  logic record_valid;
  logic [LANE_W-1:0] record_lane;
  logic [6:0] record_tap;
  logic held_good;
  logic [1:0] held_reference;
  logic [1:0] record_first;
  logic record_last;
  logic [7:0] centre_closed;
  logic [7:0] centre_end;
  logic [7:0] centre_turn;

  assign record_read = sweep_record[lane_record];

  // tap 0 starts from an empty record, so the ram needs no clearing pass
  always_ff @(posedge clk_sys) begin
    record_valid <= record_busy;
    record_lane <= lane_record;
    held_good <= pair_good[lane_record];
    held_reference <= pair_reference[lane_record];
    record_held <= record_first[0] ? '0 : record_read;
  end

  // candidate centres from the record as it is read, so the update below is only a choice
  always_ff @(posedge clk_sys) begin
    logic [6:0] start;
    logic open;
    start = record_first[1] ? 7'd0 : record_read.start;
    open = !record_first[1] && record_read.open;
    centre_closed <= {1'b0, start} + {1'b0, record_tap} - 8'd1;
    centre_end <= {1'b0, (open ? start : record_tap)} + {1'b0, record_tap};
  end

  // an edge is an unstable run of taps or a change of the sampled rotation
  // half-tap units: an edge between taps t - 1 and t is 2t - 1
  always_comb begin
    logic found;
    logic [7:0] centre;
    record_next = record_held;
    found = 1'b0;
    centre = '0;
    if (!held_good) begin
      if (!record_held.open) begin
        record_next.open = 1'b1;
        record_next.start = record_tap;
      end
      if (record_last) begin
        found = 1'b1;
        centre = centre_end;
      end
    end else begin
      record_next.seen = 1'b1;
      record_next.last = held_reference;
      if (record_held.open) begin
        record_next.open = 1'b0;
        found = 1'b1;
        centre = centre_closed;
      end else if (record_held.seen && held_reference != record_held.last) begin
        found = 1'b1;
        centre = centre_turn;
      end
    end
    if (found) begin
      if (record_held.total == 2'd0)
        record_next.first = centre;
      else if (record_held.total == 2'd1)
        record_next.second = centre;
      if (record_held.total != 2'd3)
        record_next.total = record_held.total + 1'b1;
    end
  end

  always_ff @(posedge clk_sys)
    if (record_valid)
      sweep_record[record_lane] <= record_next;

  // eye centre of one lane a cycle
  logic [LANES-1:0][6:0] target;
  logic [1:0] centre_total;
  logic [7:0] centre_a, centre_b;
  logic [LANE_W-1:0] centre_index;
  logic all_seen;

  // one edge: the candidates are half a bit either side, compared with the range in closed form
  localparam int CENTRE_UP_LIMIT = 2 * TAP_LAST - 2 * HALF_BIT_TAPS;
  localparam int CENTRE_DOWN_LIMIT = 2 * HALF_BIT_TAPS;

  // candidates and the choice are registered before the final pick, one cycle more than the
  // sum alone, so the last target is written in the first cycle of the load step
  typedef enum logic [2:0] {PICK_BOTH, PICK_UP, PICK_DOWN, PICK_TOP, PICK_BOTTOM, PICK_MIDDLE} pick_t;

  function automatic pick_t eye_pick(input logic [1:0] total, input logic [7:0] first);
    logic up_reachable;
    logic down_reachable;
    up_reachable = int'(first) <= CENTRE_UP_LIMIT;
    down_reachable = int'(first) >= CENTRE_DOWN_LIMIT;
    if (total >= 2)
      eye_pick = PICK_BOTH;
    else if (total == 1) begin
      if (up_reachable && (!down_reachable || first < 8'd128))
        eye_pick = PICK_UP;
      else if (down_reachable)
        eye_pick = PICK_DOWN;
      else
        eye_pick = (first < 8'(TAP_LAST)) ? PICK_TOP : PICK_BOTTOM;
    end else
      eye_pick = PICK_MIDDLE;
  endfunction

  logic [6:0] centre_result;
  logic [LANE_W-1:0] result_index;
  logic [6:0] centre_both, centre_up, centre_down;
  pick_t centre_pick;
  logic centre_valid;
  logic [LANE_W-1:0] pick_index;

  always_ff @(posedge clk_sys) begin
    logic [9:0] both;
    logic [8:0] up;
    logic [8:0] down;
    centre_total <= record_read.total;
    centre_a <= record_read.first;
    centre_b <= record_read.second;
    centre_index <= lane_record;

    both = {2'b00, centre_a} + {2'b00, centre_b} + 10'd2;
    up = 9'(int'(centre_a) + CENTRE_DOWN_LIMIT + 1);
    down = 9'(int'(centre_a) - CENTRE_DOWN_LIMIT + 1);
    centre_both <= both[8:2];
    centre_up <= up[7:1];
    centre_down <= down[7:1];
    centre_pick <= eye_pick(centre_total, centre_a);
    centre_valid <= state[CENTRE] && !step_at_0;
    pick_index <= centre_index;

    unique case (centre_pick)
      PICK_BOTH: centre_result <= centre_both;
      PICK_UP: centre_result <= centre_up;
      PICK_DOWN: centre_result <= centre_down;
      PICK_TOP: centre_result <= 7'(TAP_LAST);
      PICK_MIDDLE: centre_result <= 7'd64;
      default: centre_result <= 7'd0;
    endcase
    result_index <= pick_index;
  end

  // slip observation, one lane at a time, on the lane picked into registers, so the
  // observation and its state flags run one cycle behind the state machine
  logic [1:0] lane_now, lane_last, lane_older;
  logic [3:0] slip_good;
  logic [3:0] slip_phase;
  logic align_late, first_late, parity_late;

  always_ff @(posedge clk_sys) begin
    lane_now <= history_1[2*lane_pick +: 2];
    lane_last <= history_2[2*lane_pick +: 2];
    lane_older <= history_3[2*lane_observe +: 2];
    align_late <= state[ALIGN_OBSERVE];
    first_late <= observe_first;
    parity_late <= parity;
  end

  always_ff @(posedge clk_sys)
    if (align_late)
      for (int amount = 0; amount < 4; amount++) begin
        logic [1:0] bits;
        bits = slip_bits(amount[1:0], lane_now, lane_last, lane_older);
        if (first_late) begin
          slip_good[amount] <= (bits == 2'b10) || (bits == 2'b01);
          slip_phase[amount] <= (bits == 2'b10);
        end else if (bits != (parity_late ? ~{slip_phase[amount], !slip_phase[amount]} :
                                             {slip_phase[amount], !slip_phase[amount]}))
          slip_good[amount] <= 1'b0;
      end

  // each lane's two slip options, registered in the cycle after its observation and stored in the next
  logic slip_store;
  logic slip_write;
  logic [LANE_W-1:0] store_lane;
  logic [LANE_W-1:0] write_lane;
  logic [1:0] lane_option [2];
  logic [1:0] lane_missing;
  logic [1:0] option_held [2];
  logic [1:0] missing_held;
  logic [3:0] slip_options [2**LANE_W];
  logic [3:0] option_read;

  always_comb begin
    for (int choice = 0; choice < 2; choice++) begin
      lane_option[choice] = 2'd0;
      lane_missing[choice] = 1'b1;
      for (int amount = 3; amount >= 0; amount--) begin
        if (slip_good[amount] && slip_phase[amount] == choice[0]) begin
          lane_option[choice] = amount[1:0];
          lane_missing[choice] = 1'b0;
        end
      end
    end
  end

  // the store follows the late observation, which takes the spare cycle of the choose step,
  // so the last option is ready in the first cycle of the set pass
  logic slip_store_early;
  logic [LANE_W-1:0] store_lane_early;

  always_ff @(posedge clk_sys) begin
    slip_store_early <= state[ALIGN_OBSERVE] && step_at_observe;
    store_lane_early <= lane_observe;
    slip_store <= slip_store_early;
    store_lane <= store_lane_early;
    slip_write <= slip_store;
    write_lane <= store_lane;
    option_held <= lane_option;
    missing_held <= lane_missing;
  end

  always_ff @(posedge clk_sys)
    if (slip_write)
      slip_options[write_lane] <= {option_held[1], option_held[0]};

  assign option_read = slip_options[lane_slip];

  // slip choice: fewest spread first, then least total delay
  logic [5:0] option_sum [2];
  logic [1:0] option_low [2];
  logic [1:0] option_high [2];
  logic [1:0] option_missing;
  logic [1:0] option_spread [2];
  logic option;
  logic option_failed;

  // cleared from a registered copy of the settle state for each choice, which still ends
  // long before the first slip write
  logic [1:0] option_clear;

  for (genvar copy = 0; copy < 2; copy++) begin : option_flop
    (* keep *)
    always_ff @(posedge clk_sys)
      option_clear[copy] <= state[ALIGN_SETTLE];
  end

  always_ff @(posedge clk_sys)
    for (int choice = 0; choice < 2; choice++)
      if (option_clear[choice]) begin
        option_sum[choice] <= '0;
        option_low[choice] <= 2'd3;
        option_high[choice] <= 2'd0;
        option_missing[choice] <= 1'b0;
      end else if (slip_write) begin
        option_sum[choice] <= option_sum[choice] + {4'd0, option_held[choice]};
        if (option_held[choice] < option_low[choice])
          option_low[choice] <= option_held[choice];
        if (option_held[choice] > option_high[choice])
          option_high[choice] <= option_held[choice];
        option_missing[choice] <= option_missing[choice] | missing_held[choice];
      end

  assign option_spread[0] = option_high[0] - option_low[0];
  assign option_spread[1] = option_high[1] - option_low[1];

  always_ff @(posedge clk_sys) begin
    option <= (option_spread[1] != option_spread[0]) ? (option_spread[1] < option_spread[0]) :
              (option_sum[1] < option_sum[0]);
    option_failed <= option ? option_missing[1] : option_missing[0];
  end

  // word check for the verify step, on the word of the cycle before to keep the buffer read out of it.
  // The compares are registered once more and the check runs a cycle behind the state, so the
  // decision takes the last cycle's compares beside the running result. Each word must be the
  // complement of the one before, which is the same test as against the first word and the parity.
  logic words_good;
  logic verify_pass;
  logic [2*LANES-1:0] word_held;
  logic [11:0] word_previous;
  logic channels_equal, word_checker, word_alternates;
  logic verify_late, verify_first_late;

  always_ff @(posedge clk_sys) begin
    word_held <= word;
    word_previous <= word_held[11:0];
    channels_equal <= word_held[23:12] == word_held[11:0];
    word_checker <= word_held[11:0] == WORD_A || word_held[11:0] == WORD_B;
    word_alternates <= word_held[11:0] == ~word_previous;
    verify_late <= state[VERIFY_OBSERVE];
    verify_first_late <= observe_first;
  end

  always_ff @(posedge clk_sys)
    if (verify_late) begin
      if (verify_first_late)
        words_good <= word_checker && channels_equal;
      else if (!channels_equal || !word_alternates)
        words_good <= 1'b0;
    end

  assign verify_pass = words_good && channels_equal && word_alternates;

  // buffer fill as seen from the pointer sampled on the safe phase
  logic [2:0] fill_now;
  assign fill_now = pointer_safe - read_address + {2'b00, late} + 3'd4;

  always_ff @(posedge clk_sys)
    fill_warning <= (fill_now == 3'd0) || (fill_now == 3'd1) || (fill_now == 3'd7);

  // the fill check is registered, so the fill step decides on the fill of its second cycle,
  // which is the fill of its third while the pointer advances once a cycle
  logic fill_bad;

  always_ff @(posedge clk_sys)
    fill_bad <= fill_now < 3'd2 || fill_now > 3'd6;

  // lane delay controls, the data of every tap register is shared
  logic delay_load;
  logic [6:0] sweep_tap;
  logic sweep_last;
  logic [6:0] tap_value;
  logic [LANES-1:0] tap_enable;

  assign delay_loadn = {LANES{delay_load}};

  // tap writes and their value are decided a cycle ahead, and every lane still moving in the set
  // pass sits at the step count. The sweep tap and the upper step bits do not change between the
  // decision and the write.
  always_ff @(posedge clk_sys) begin
    tap_value <= state[SET_LOAD] ? '0 : (state[SET_MOVE] ? step[8:2] : sweep_tap) + 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      tap_enable[lane] <= !lost[LOST_DELAY] && (state[SET_LOAD] || (state[SWEEP_MOVE] && step_at_2) ||
                          (state[SET_MOVE] && step[1:0] == 2'd2 && tap[lane] != target[lane]));
  end

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      if (reset_copy[lane / 4])
        tap[lane] <= '0;
      else if (tap_enable[lane] && !lost[LOST_DELAY])
        tap[lane] <= tap_value;

  // centre results are written in the cycle after their pick
  logic [LANES-1:0] target_enable;

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      target_enable[lane] <= centre_valid && pick_index == LANE_W'(lane);

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      if (target_enable[lane])
        target[lane] <= centre_result;

  // quarter counts run a cycle behind the measure state on registered edges, and their clear in
  // the first measure cycle is registered from the training start, in a copy for each pair
  logic [1:0] count_clear;

  always_ff @(posedge clk_sys) begin
    edge_held <= edge_quarter;
    measure_held <= state[MEASURE];
    for (int index = 0; index < 4; index++)
      if (count_clear[index / 2]) begin
        quarter_count[index] <= '0;
        quarter_full[index] <= 1'b0;
      end else if (measure_held && edge_held[index] && !quarter_full[index]) begin
        quarter_count[index] <= quarter_count[index] + 1'b1;
        quarter_full[index] <= quarter_count[index] == 7'd126;
      end
  end

  // the stable count follows its configuration and may be placed far from the state
  // machine, so its reload and its result cross in registers, and it stops two cycles
  // short; its result is combined with the reloads of those two cycles, which keeps the wait exact
  logic [24:0] stable_limit;
  logic [24:0] stable_restart;
  logic [24:0] stable_remaining;
  logic stable_counted;
  logic stable_reload;
  logic stable_reload_sent;
  (* keep *) logic stable_history;
  logic stable_window_1, stable_window_2;
  logic stable_reached;

  // a new stable time, such as the first configuration copy after reset, restarts the
  // count at once with the full time, so a wait begun with the reset value never outlasts the setting
  logic [23:0] stable_time_last;
  logic stable_changed;

  // the change compare in kept pairs and groups, three LUTs deep
  (* keep *) logic [11:0] stable_pair_changed;
  (* keep *) logic [2:0] stable_group_changed;

  for (genvar pair = 0; pair < 12; pair++) begin : stable_pair
    assign stable_pair_changed[pair] = stable_time_last[2*pair +: 2] != stable_time[2*pair +: 2];
  end

  for (genvar group = 0; group < 3; group++) begin : stable_group
    assign stable_group_changed[group] = |stable_pair_changed[4*group +: 4];
  end

  always_ff @(posedge clk_sys) begin
    stable_limit <= {1'b0, stable_time} - 25'd3;
    stable_restart <= {1'b0, stable_time} - 25'd1;
    stable_time_last <= stable_time;
    stable_changed <= |stable_group_changed;
    stable_window_1 <= stable_time != 24'd0;
    stable_window_2 <= stable_time > 24'd1;
  end

  assign stable_counted = stable_remaining[24];

  always_ff @(posedge clk_sys)
    if (stable_changed)
      stable_remaining <= stable_restart;
    else if (stable_reload_sent)
      stable_remaining <= stable_limit;
    else if (!stable_counted)
      stable_remaining <= stable_remaining - 25'd1;

  // only waiting and failed states use the count, every other state reloads it
  assign stable_reload = rst_sys || !clock_ok || !(state[WAIT_CLOCK] || state[FAIL]);

  // the result is registered beside the state machine, with a copy of the sent reload
  always_ff @(posedge clk_sys) begin
    stable_reload_sent <= stable_reload;
    stable_history <= stable_reload;
    stable_reached <= stable_counted && !(stable_window_1 && stable_reload) &&
                      !(stable_window_2 && stable_history);
  end

  // next state, one term for each transition, each from single flops
  logic begin_wait, begin_run, begin_training;
  logic record_done;
  logic fail_entry;
  logic state_none;
  logic [1:0] state_reset;

  assign begin_wait = stable_reached || train_command;
  assign begin_run = train_command || (auto_retrain && fill_warning);
  assign begin_training = ((state[WAIT_CLOCK] || state[FAIL]) && begin_wait) || (state[RUN] && begin_run);
  assign record_done = !record_busy && !record_valid;
  assign fail_entry = (state[CHECK_FILL] && step_exit_state && fill_bad) ||
                      (state[CENTRE] && step_exit_state && !all_seen) ||
                      (state[ALIGN_SET] && slip_at_last && option_failed) ||
                      (state[VERIFY_DECIDE] && !verify_pass);

  always_comb begin
    state_next = '0;
    state_next[WAIT_CLOCK] = state[WAIT_CLOCK] && !begin_wait;
    state_next[MEASURE] = begin_training || (state[MEASURE] && !step_exit_state);
    state_next[CALIBRATE] = (state[MEASURE] && step_exit_state) || (state[CALIBRATE] && !step_exit_state);
    state_next[CHECK_FILL] = (state[CALIBRATE] && step_exit_state) || (state[CHECK_FILL] && !step_exit_state);
    state_next[PATTERN_ON] = (state[CHECK_FILL] && step_exit_state && !fill_bad) ||
                             (state[PATTERN_ON] && !serial_done);
    state_next[PATTERN_ON_STROBE] = (state[PATTERN_ON] && serial_done) ||
                                    (state[PATTERN_ON_STROBE] && !serial_done);
    state_next[PATTERN_ON_WAIT] = (state[PATTERN_ON_STROBE] && serial_done) ||
                                  (state[PATTERN_ON_WAIT] && !step_exit_state);
    state_next[SWEEP_LOAD] = (state[PATTERN_ON_WAIT] && step_exit_state) ||
                             (state[SWEEP_LOAD] && !step_exit_state);
    state_next[SWEEP_SETTLE] = ((state[SWEEP_LOAD] || state[SWEEP_MOVE]) && step_exit_state) ||
                               (state[SWEEP_SETTLE] && !step_exit_state);
    state_next[SWEEP_OBSERVE] = (state[SWEEP_SETTLE] && step_exit_state) ||
                                (state[SWEEP_OBSERVE] && !step_exit_state);
    state_next[SWEEP_RECORD] = (state[SWEEP_OBSERVE] && step_exit_state) ||
                               (state[SWEEP_RECORD] && sweep_last && !record_done);
    state_next[SWEEP_MOVE] = (state[SWEEP_RECORD] && !sweep_last) || (state[SWEEP_MOVE] && !step_exit_state);
    state_next[CENTRE] = (state[SWEEP_RECORD] && sweep_last && record_done) ||
                         (state[CENTRE] && !step_exit_state);
    state_next[SET_LOAD] = (state[CENTRE] && step_exit_state && all_seen) ||
                           (state[SET_LOAD] && !step_exit_state);
    state_next[SET_MOVE] = (state[SET_LOAD] && step_exit_state) || (state[SET_MOVE] && !step_exit_state);
    state_next[ALIGN_SETTLE] = (state[SET_MOVE] && step_exit_state) ||
                               (state[ALIGN_SETTLE] && !step_exit_state);
    state_next[ALIGN_OBSERVE] = (state[ALIGN_SETTLE] && step_exit_state) ||
                                (state[ALIGN_OBSERVE] && !(step_exit_state && observe_at_last));
    state_next[ALIGN_CHOOSE] = (state[ALIGN_OBSERVE] && step_exit_state && observe_at_last) ||
                               (state[ALIGN_CHOOSE] && !step_exit_state);
    state_next[ALIGN_SET] = (state[ALIGN_CHOOSE] && step_exit_state) || (state[ALIGN_SET] && !slip_at_last);
    state_next[VERIFY_SETTLE] = (state[ALIGN_SET] && slip_at_last && !option_failed) ||
                                (state[VERIFY_SETTLE] && !step_exit_state);
    state_next[VERIFY_OBSERVE] = (state[VERIFY_SETTLE] && step_exit_state) ||
                                 (state[VERIFY_OBSERVE] && !step_exit_state);
    state_next[VERIFY_DECIDE] = state[VERIFY_OBSERVE] && step_exit_state;
    state_next[PATTERN_OFF] = (state[VERIFY_DECIDE] && verify_pass) || (state[PATTERN_OFF] && !serial_done);
    state_next[PATTERN_OFF_STROBE] = (state[PATTERN_OFF] && serial_done) ||
                                     (state[PATTERN_OFF_STROBE] && !serial_done);
    state_next[PATTERN_OFF_WAIT] = (state[PATTERN_OFF_STROBE] && serial_done) ||
                                   (state[PATTERN_OFF_WAIT] && !step_exit_state);
    state_next[RUN] = (state[PATTERN_OFF_WAIT] && step_exit_state) || (state[RUN] && !begin_run);
    state_next[FAIL] = fail_entry || (state[FAIL] && !begin_wait);
  end

  // the state OR in kept groups of four, so that training and state_none stay three LUTs deep
  (* keep *) logic [6:0] state_group;
  (* keep *) logic [1:0] training_half;

  if (int'(PATTERN_OFF_WAIT) - int'(MEASURE) != 23) begin : g_training_span
    $error("the training states must fill six groups of four");
  end

  for (genvar group = 0; group < 6; group++) begin : training_group
    assign state_group[group] = |state[int'(MEASURE) + 4*group +: 4];
  end
  assign state_group[6] = state[WAIT_CLOCK] || state[RUN] || state[FAIL];
  assign training_half[0] = |state_group[2:0];
  assign training_half[1] = |state_group[5:3];

  // an empty state, which reset never leaves, is caught a cycle late and restarts like a lost clock
  always_ff @(posedge clk_sys)
    state_none <= !(training_half[0] || training_half[1] || state_group[6]);

  assign state_reset[0] = rst_sys || lost[LOST_LOW] || state_none;
  assign state_reset[1] = rst_sys || lost[LOST_HIGH] || state_none;

  always_ff @(posedge clk_sys)
    for (int index = 0; index < STATES; index++)
      if (state_reset[index >= int'(STATES) / 2])
        state[index] <= index == int'(WAIT_CLOCK);
      else
        state[index] <= state_next[index];

  for (genvar copy = 0; copy < 2; copy++) begin : run_flop
    (* keep *)
    always_ff @(posedge clk_sys)
      if (state_reset[copy])
        run_copy[copy] <= 1'b0;
      else
        run_copy[copy] <= state_next[RUN];
  end

  for (genvar copy = 0; copy < 2; copy++) begin : count_flop
    (* keep *)
    always_ff @(posedge clk_sys)
      count_clear[copy] <= !state_reset[0] && begin_training;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : sweep_flop
    (* keep *)
    always_ff @(posedge clk_sys)
      if (state_reset[0])
        sweep_watch[copy] <= 1'b0;
      else
        sweep_watch[copy] <= state_next[SWEEP_OBSERVE];

    (* keep *)
    always_ff @(posedge clk_sys)
      if (rst_sys)
        parity_sweep[copy] <= 1'b0;
      else
        parity_sweep[copy] <= !parity_sweep[copy];
  end

  // one lane counter for each pass, each cleared as its pass starts; the record pass runs on
  // its own while the next tap is moved and settles
  assign record_at_last = lane_record == LANE_LAST;

  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_LANES])
      lane_record <= '0;
    else if (!clock_lost && ((state[SWEEP_OBSERVE] && step_exit) ||
                             (state[SWEEP_RECORD] && sweep_last && record_done)))
      lane_record <= '0;
    else if (record_busy)
      lane_record <= record_at_last ? '0 : lane_record + 1'b1;
    else if (!clock_lost && state[CENTRE] && !record_at_last)
      lane_record <= lane_record + 1'b1;

  // the last lane flags of the slip passes are registered beside their counters
  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_LANES]) begin
      lane_observe <= '0;
      observe_at_last <= 1'b0;
    end else if (!clock_lost && state[ALIGN_SETTLE] && step_exit) begin
      lane_observe <= '0;
      observe_at_last <= 1'b0;
    end else if (!clock_lost && state[ALIGN_OBSERVE] && step_exit && !observe_at_last) begin
      lane_observe <= lane_observe + 1'b1;
      observe_at_last <= lane_observe == LANE_LAST - 1'b1;
    end

  // a copy for two of the three lane pick multiplexers
  (* keep *)
  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_LANES])
      lane_pick <= '0;
    else if (!clock_lost && state[ALIGN_SETTLE] && step_exit)
      lane_pick <= '0;
    else if (!clock_lost && state[ALIGN_OBSERVE] && step_exit && !observe_at_last)
      lane_pick <= lane_pick + 1'b1;

  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_LANES]) begin
      lane_slip <= '0;
      slip_at_last <= 1'b0;
    end else if (!clock_lost && state[ALIGN_CHOOSE] && step_exit) begin
      lane_slip <= '0;
      slip_at_last <= 1'b0;
    end else if (!clock_lost && state[ALIGN_SET]) begin
      lane_slip <= slip_at_last ? '0 : lane_slip + 1'b1;
      slip_at_last <= !slip_at_last && lane_slip == LANE_LAST - 1'b1;
    end

  // states that never read the step clear it on every cycle, the others at their exit
  // The decode is cut into kept nets of at most four inputs over disjoint groups of
  // states, so it stays three LUTs deep. Synthesis of the full design chains it six
  // deep otherwise, through any kept net that is part of another.
  (* keep *) logic [1:0] quiet_term;
  (* keep *) logic step_stop;
  (* keep *) logic flag_stop;
  (* keep *) logic step_hold;
  (* keep *) logic flag_hold;
  (* keep *) logic [3:0] exit_term;
  (* keep *) logic [2:0] exit_group;
  (* keep *) logic settle_ready;
  (* keep *) logic [1:0] exit_any;
  logic exit_next;

  assign quiet_term[0] = state[PATTERN_ON] || state[PATTERN_ON_STROBE] || state[PATTERN_OFF] ||
                         state[PATTERN_OFF_STROBE];
  assign quiet_term[1] = state[SWEEP_RECORD] || state[ALIGN_SET] || state[VERIFY_DECIDE];
  assign step_stop = reset_copy[RESET_STEP] || lost[LOST_STEP] || step_exit;
  assign flag_stop = reset_copy[RESET_STEP] || lost[LOST_FLAGS] || step_exit;
  assign step_hold = state_group[6] || quiet_term[0] || quiet_term[1] || step_stop;
  assign flag_hold = state_group[6] || quiet_term[0] || quiet_term[1] || flag_stop;

  logic pattern_step;
  assign pattern_step = quiet_term[0];

  assign exit_term[0] = (state[MEASURE] && step_at_phase) || (state[CALIBRATE] && step_at_5);
  assign exit_term[1] = (state[PATTERN_ON_WAIT] || state[PATTERN_OFF_WAIT]) && step_at_pattern;
  assign exit_term[2] = (state[CHECK_FILL] && step_at_1) || (state[CENTRE] && step_at_lanes);
  assign exit_term[3] = state[SET_MOVE] && step_at_set;
  assign exit_group[0] = state[SWEEP_LOAD] || state[SWEEP_MOVE] || state[SET_LOAD] || state[ALIGN_CHOOSE];
  assign exit_group[1] = state[SWEEP_SETTLE] || state[ALIGN_SETTLE] || state[VERIFY_SETTLE];
  assign exit_group[2] = (state[SWEEP_OBSERVE] || state[ALIGN_OBSERVE] || state[VERIFY_OBSERVE]) &&
                         step_at_exit_observe;
  assign settle_ready = (step_settled || step_at_settle) && !parity && !record_busy;

  assign exit_any[0] = |exit_term;
  assign exit_any[1] = (exit_group[0] && step_at_2) || (exit_group[1] && settle_ready);
  assign exit_next = !step_hold && (exit_any[0] || exit_any[1] || exit_group[2]);

  (* keep *)
  always_ff @(posedge clk_sys)
    step_exit <= exit_next;

  (* keep *)
  always_ff @(posedge clk_sys)
    step_exit_state <= exit_next;

  // the flags hold the compares of the step the counter takes next, and a state
  // never changes without a clear, so the exit flag can follow the present state
  always_ff @(posedge clk_sys)
    if (step_hold)
      step <= '0;
    else
      step <= step + 1'b1;

  always_ff @(posedge clk_sys)
    if (flag_hold) begin
      step_at_0 <= 1'b1;
      step_below_2 <= 1'b1;
      {step_at_1, step_at_2, step_at_3, step_at_5, step_at_lanes, step_at_settle, step_at_exit_observe,
       step_at_observe, step_at_phase, step_at_set, step_at_pattern, step_settled} <= '0;
    end else begin
      step_at_0 <= step == '1;
      step_below_2 <= step == '1 || step == 10'd0;
      step_at_1 <= step == 10'd0;
      step_at_2 <= step == 10'd1;
      step_at_3 <= step == 10'd2;
      step_at_5 <= step == 10'd4;
      step_at_lanes <= step == 10'(LANES - 1);
      step_at_settle <= step == 10'(SETTLE_CYCLES - 2);
      step_at_exit_observe <= step == 10'(OBSERVE_CYCLES - 3);
      step_at_observe <= step == 10'(OBSERVE_CYCLES - 2);
      step_at_phase <= step == 10'(PHASE_CYCLES - 2);
      step_at_set <= step == 10'(4 * (TAP_LAST - 1) + 1);
      step_at_pattern <= step == 10'(PATTERN_WAIT - 2);
      step_settled <= step_settled || step == 10'(SETTLE_CYCLES - 1);
    end

  // serial requests of the pattern steps
  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_SERIAL]) begin
      serial_request <= 1'b0;
      serial_address <= '0;
      serial_data <= '0;
    end else if (clock_lost)
      serial_request <= 1'b0;
    else if (pattern_step) begin
      serial_request <= !serial_done;
      serial_address <= (state[PATTERN_ON] || state[PATTERN_OFF]) ? REG_TEST_MODE : REG_TRANSFER;
      serial_data <= state[PATTERN_ON] ? TEST_CHECKERBOARD :
                     state[PATTERN_OFF] ? TEST_OFF : 8'h01;
    end

  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_SLIP])
      slip <= '0;
    else if (!clock_lost && state[ALIGN_SET])
      slip[lane_slip] <= option ? option_read[3:2] : option_read[1:0];

  // the parity takes the reset itself, so the observation windows keep their phase to it
  always_ff @(posedge clk_sys)
    parity <= !rst_sys && !parity;

  // delay controls and the read address
  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_DELAY]) begin
      read_address <= '0;
      delay_load <= 1'b1;
      delay_move <= '0;
      delay_direction <= 1'b0;
    end else begin
      delay_direction <= 1'b0;

      // fixed read offset from the measured phase and the round-trip register,
      // the quarter counts run a cycle late, so the best quarter is ready at step 3
      if (!clock_lost && state[CALIBRATE] && step_exit)
        read_address <= pointer_safe + cycles_near[2:0] + {2'b00, late};
      else
        read_address <= read_address + 1'b1;

      // a lost clock wins over everything
      if (clock_lost) begin
        delay_move <= '0;
        delay_load <= 1'b1;
      end else begin
        if (state[SWEEP_LOAD] || state[SET_LOAD])
          delay_load <= step_exit;
        if (state[SWEEP_MOVE])
          delay_move <= step_below_2 ? '1 : '0;
        if (state[SET_MOVE])
          for (int lane = 0; lane < LANES; lane++)
            delay_move[lane] <= (step[1:0] < 2'd2) && (tap[lane] != target[lane]);
      end
    end

  // chip status
  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_STATUS]) begin
      train_failed <= 1'b0;
      quarter <= '0;
      read_offset <= '0;
      fill <= '0;
      retrain_count <= '0;
      training_begun <= 1'b0;
    end else begin
      training_begun <= !clock_lost && begin_training;
      fill <= fill_now;

      if (!clock_lost) begin
        if (state[CALIBRATE] && step_at_3)
          quarter <= quarter_best;
        if (state[CALIBRATE] && step_exit)
          read_offset <= cycles_near;

        if (fail_entry)
          train_failed <= 1'b1;
        else if (state[PATTERN_OFF_WAIT] && step_exit)
          train_failed <= 1'b0;
      end

      // counted a cycle late from a register, the count is status only
      if (training_begun && retrain_count != 8'hFF)
        retrain_count <= retrain_count + 1'b1;
    end

  // sweep and record pass
  always_ff @(posedge clk_sys)
    if (reset_copy[RESET_RECORD]) begin
      observe_first <= 1'b1;
      record_busy <= 1'b0;
      record_tap <= '0;
      record_last <= 1'b0;
      centre_turn <= '1;
      all_seen <= 1'b0;
      sweep_tap <= '0;
      sweep_last <= 1'b0;
    end else begin
      sweep_last <= sweep_tap == 7'(TAP_LAST);

      if (!clock_lost && state[SWEEP_OBSERVE] && step_exit) begin
        record_busy <= 1'b1;
        record_tap <= sweep_tap;
        record_last <= sweep_last;
        centre_turn <= {sweep_tap, 1'b0} - 8'd1;
      end else if (record_busy && record_at_last)
        record_busy <= 1'b0;

      if (!clock_lost) begin
        if (state[SWEEP_LOAD])
          sweep_tap <= '0;
        else if (state[SWEEP_MOVE] && step_exit)
          sweep_tap <= sweep_tap + 1'b1;

        // observation windows start on an even cycle, the slip windows one lane after another
        if (state[SWEEP_SETTLE] || state[ALIGN_SETTLE] || state[VERIFY_SETTLE])
          observe_first <= 1'b1;
        else if (state[SWEEP_OBSERVE] || state[VERIFY_OBSERVE])
          observe_first <= 1'b0;
        else if (state[ALIGN_OBSERVE])
          observe_first <= step_exit;

        if (state[CENTRE])
          all_seen <= (step_at_0 || all_seen) && record_read.seen;
      end
    end

  // the first tap flag in two copies, one for the record word and one for the centre sums
  for (genvar copy = 0; copy < 2; copy++) begin : first_tap
    (* keep *)
    always_ff @(posedge clk_sys)
      if (reset_copy[RESET_RECORD])
        record_first[copy] <= 1'b1;
      else if (!clock_lost && state[SWEEP_OBSERVE] && step_exit)
        record_first[copy] <= sweep_tap == 7'd0;
  end

  assign trained = state[RUN];
  assign training = training_half[0] || training_half[1];
  assign phase = quarter;

endmodule
