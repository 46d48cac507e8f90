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
  logic parity;

  function automatic logic [STATES-1:0] to_state(input align_state_t next);
    to_state = '0;
    to_state[next] = 1'b1;
  endfunction

  // training steps never run past 1023 cycles, so they count on a short timer of their own
  logic [9:0] step;

  // step compares registered from the step before, so the decode sees single flops
  logic step_at_0, step_at_2, step_at_3, step_at_observe, step_below_2, step_settled;
  logic step_exit;
  logic step_clear;
  logic training_begun;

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

  assign clock_lost = !clock_ok && !state[WAIT_CLOCK];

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
    sample <= state[RUN] ? word : '0;
    dead <= !state[RUN];
  end

  // lane sequencer shared by the record, centre, slip and set passes, which never overlap
  logic [LANE_W-1:0] lane_select;
  logic observe_first;

  // every lane observed at once during the sweep
  logic [LANES-1:0] pair_good;
  logic [LANES-1:0][1:0] pair_reference;

  always_ff @(posedge clk_sys)
    if (state[SWEEP_OBSERVE])
      for (int lane = 0; lane < LANES; lane++) begin
        if (observe_first) begin
          pair_reference[lane] <= history_1[2*lane +: 2];
          pair_good[lane] <= 1'b1;
        end else if (history_1[2*lane +: 2] != (parity ? ~pair_reference[lane] : pair_reference[lane]))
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
  logic record_first;
  logic record_last;
  logic [7:0] centre_closed;
  logic [7:0] centre_end;
  logic [7:0] centre_turn;

  assign record_read = sweep_record[lane_select];

  // tap 0 starts from an empty record, so the ram needs no clearing pass
  always_ff @(posedge clk_sys) begin
    record_valid <= record_busy;
    record_lane <= lane_select;
    held_good <= pair_good[lane_select];
    held_reference <= pair_reference[lane_select];
    record_held <= record_first ? '0 : record_read;
  end

  // candidate centres from the record as it is read, so the update below is only a choice
  always_ff @(posedge clk_sys) begin
    logic [6:0] start;
    logic open;
    start = record_first ? 7'd0 : record_read.start;
    open = !record_first && record_read.open;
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

  function automatic logic [6:0] eye_centre(input logic [1:0] total, input logic [7:0] first,
                                            input logic [7:0] second);
    logic [9:0] both;
    logic [8:0] up;
    logic [8:0] down;
    logic up_reachable;
    logic down_reachable;
    both = {2'b00, first} + {2'b00, second} + 10'd2;
    up = 9'(int'(first) + CENTRE_DOWN_LIMIT + 1);
    down = 9'(int'(first) - CENTRE_DOWN_LIMIT + 1);
    up_reachable = int'(first) <= CENTRE_UP_LIMIT;
    down_reachable = int'(first) >= CENTRE_DOWN_LIMIT;
    if (total >= 2)
      eye_centre = both[8:2];
    else if (total == 1) begin
      if (up_reachable && (!down_reachable || first < 8'd128))
        eye_centre = up[7:1];
      else if (down_reachable)
        eye_centre = down[7:1];
      else
        eye_centre = (first < 8'(TAP_LAST)) ? 7'(TAP_LAST) : 7'd0;
    end else
      eye_centre = 7'd64;
  endfunction

  logic [6:0] centre_result;
  logic [LANE_W-1:0] result_index;

  always_ff @(posedge clk_sys) begin
    centre_total <= record_read.total;
    centre_a <= record_read.first;
    centre_b <= record_read.second;
    centre_index <= lane_select;
    centre_result <= eye_centre(centre_total, centre_a, centre_b);
    result_index <= centre_index;
  end

  // slip observation, one lane at a time
  logic [1:0] lane_now, lane_last, lane_older;
  logic [3:0] slip_good;
  logic [3:0] slip_phase;

  assign lane_now = history_1[2*lane_select +: 2];
  assign lane_last = history_2[2*lane_select +: 2];
  assign lane_older = history_3[2*lane_select +: 2];

  always_ff @(posedge clk_sys)
    if (state[ALIGN_OBSERVE])
      for (int amount = 0; amount < 4; amount++) begin
        logic [1:0] bits;
        bits = slip_bits(amount[1:0], lane_now, lane_last, lane_older);
        if (observe_first) begin
          slip_good[amount] <= (bits == 2'b10) || (bits == 2'b01);
          slip_phase[amount] <= (bits == 2'b10);
        end else if (bits != (parity ? ~{slip_phase[amount], !slip_phase[amount]} :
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

  always_ff @(posedge clk_sys) begin
    slip_store <= state[ALIGN_OBSERVE] && step_at_observe;
    store_lane <= lane_select;
    slip_write <= slip_store;
    write_lane <= store_lane;
    option_held <= lane_option;
    missing_held <= lane_missing;
  end

  always_ff @(posedge clk_sys)
    if (slip_write)
      slip_options[write_lane] <= {option_held[1], option_held[0]};

  assign option_read = slip_options[lane_select];

  // slip choice: fewest spread first, then least total delay
  logic [5:0] option_sum [2];
  logic [1:0] option_low [2];
  logic [1:0] option_high [2];
  logic [1:0] option_missing;
  logic [1:0] option_spread [2];
  logic option;
  logic option_failed;

  always_ff @(posedge clk_sys) begin
    if (state[ALIGN_SETTLE]) begin
      for (int choice = 0; choice < 2; choice++) begin
        option_sum[choice] <= '0;
        option_low[choice] <= 2'd3;
        option_high[choice] <= 2'd0;
      end
      option_missing <= '0;
    end else if (slip_write) begin
      for (int choice = 0; choice < 2; choice++) begin
        option_sum[choice] <= option_sum[choice] + {4'd0, option_held[choice]};
        if (option_held[choice] < option_low[choice])
          option_low[choice] <= option_held[choice];
        if (option_held[choice] > option_high[choice])
          option_high[choice] <= option_held[choice];
      end
      option_missing <= option_missing | missing_held;
    end
  end

  assign option_spread[0] = option_high[0] - option_low[0];
  assign option_spread[1] = option_high[1] - option_low[1];

  always_ff @(posedge clk_sys) begin
    option <= (option_spread[1] != option_spread[0]) ? (option_spread[1] < option_spread[0]) :
              (option_sum[1] < option_sum[0]);
    option_failed <= option ? option_missing[1] : option_missing[0];
  end

  // word check for the verify step, on the word of the cycle before to keep the buffer read out of it
  logic words_good;
  logic [2*LANES-1:0] word_held;
  logic [11:0] word_reference;

  always_ff @(posedge clk_sys)
    word_held <= word;

  always_ff @(posedge clk_sys)
    if (state[VERIFY_OBSERVE]) begin
      if (observe_first) begin
        word_reference <= word_held[11:0];
        words_good <= (word_held[11:0] == WORD_A || word_held[11:0] == WORD_B) &&
                      (word_held[23:12] == word_held[11:0]);
      end else if (word_held[23:12] != word_held[11:0] ||
                   word_held[11:0] != (parity ? ~word_reference : word_reference))
        words_good <= 1'b0;
    end

  // buffer fill as seen from the pointer sampled on the safe phase
  logic [2:0] fill_now;
  assign fill_now = pointer_safe - read_address + {2'b00, late} + 3'd4;

  always_ff @(posedge clk_sys)
    fill_warning <= (fill_now == 3'd0) || (fill_now == 3'd1) || (fill_now == 3'd7);

  // lane delay controls, the data of every tap register is shared
  logic delay_load;
  logic [6:0] sweep_tap;
  logic sweep_last;
  logic [6:0] tap_value;
  logic [LANES-1:0] tap_enable;

  assign delay_loadn = {LANES{delay_load}};

  // tap writes are decided a cycle ahead, and every lane still moving in the set pass sits at the step count
  logic tap_clear;

  always_ff @(posedge clk_sys) begin
    tap_clear <= state[SET_LOAD];
    for (int lane = 0; lane < LANES; lane++)
      tap_enable[lane] <= !clock_lost && (state[SET_LOAD] || (state[SWEEP_MOVE] && step_at_2) ||
                          (state[SET_MOVE] && step[1:0] == 2'd2 && tap[lane] != target[lane]));
  end

  assign tap_value = tap_clear ? '0 : (state[SET_MOVE] ? step[8:2] : sweep_tap) + 1'b1;

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      if (rst_sys)
        tap[lane] <= '0;
      else if (tap_enable[lane] && !clock_lost)
        tap[lane] <= tap_value;

  // centre results are written a cycle after their lane is chosen
  logic [LANES-1:0] target_enable;

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      target_enable[lane] <= state[CENTRE] && !step_at_0 && centre_index == LANE_W'(lane);

  always_ff @(posedge clk_sys)
    for (int lane = 0; lane < LANES; lane++)
      if (target_enable[lane])
        target[lane] <= centre_result;

  // quarter counts run a cycle behind the measure state on registered edges
  always_ff @(posedge clk_sys) begin
    edge_held <= edge_quarter;
    measure_held <= state[MEASURE];
    for (int index = 0; index < 4; index++)
      if (state[MEASURE] && step_at_0) begin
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

  always_ff @(posedge clk_sys) begin
    stable_limit <= {1'b0, stable_time} - 25'd3;
    stable_restart <= {1'b0, stable_time} - 25'd1;
    stable_time_last <= stable_time;
    stable_changed <= stable_time_last != stable_time;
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

  // states that never read the step clear it on every cycle, the others at their exit
  assign step_clear = clock_lost || step_exit || state[WAIT_CLOCK] || state[FAIL] || state[RUN] ||
                      state[PATTERN_ON] || state[PATTERN_ON_STROBE] || state[PATTERN_OFF] ||
                      state[PATTERN_OFF_STROBE] || state[SWEEP_RECORD] || state[ALIGN_SET] ||
                      state[VERIFY_DECIDE];

  always_ff @(posedge clk_sys) begin
    logic begin_training;
    if (rst_sys) begin
      state <= to_state(WAIT_CLOCK);
      step <= '0;
      parity <= 1'b0;
      read_address <= '0;
      delay_load <= 1'b1;
      delay_move <= '0;
      delay_direction <= 1'b0;
      serial_request <= 1'b0;
      serial_address <= '0;
      serial_data <= '0;
      train_failed <= 1'b0;
      quarter <= '0;
      read_offset <= '0;
      fill <= '0;
      retrain_count <= '0;
      training_begun <= 1'b0;
      slip <= '0;
      observe_first <= 1'b1;
      lane_select <= '0;
      record_busy <= 1'b0;
      record_tap <= '0;
      record_first <= 1'b1;
      record_last <= 1'b0;
      centre_turn <= '1;
      all_seen <= 1'b0;
      sweep_tap <= '0;
      sweep_last <= 1'b0;
      step_at_0 <= 1'b1;
      step_below_2 <= 1'b1;
      {step_at_2, step_at_3, step_at_observe, step_settled, step_exit} <= '0;
    end else begin
      begin_training = 1'b0;
      training_begun <= 1'b0;
      parity <= !parity;
      read_address <= read_address + 1'b1;
      delay_direction <= 1'b0;
      fill <= fill_now;
      sweep_last <= sweep_tap == 7'(TAP_LAST);

      // the record pass runs on its own while the next tap is moved and settles
      if (record_busy) begin
        lane_select <= (lane_select == LANE_LAST) ? '0 : lane_select + 1'b1;
        if (lane_select == LANE_LAST)
          record_busy <= 1'b0;
      end

      // a lost clock wins over everything
      if (clock_lost) begin
        state <= to_state(WAIT_CLOCK);
        serial_request <= 1'b0;
        delay_move <= '0;
        delay_load <= 1'b1;
      end else begin
        unique case (1'b1)
          state[WAIT_CLOCK], state[FAIL]: begin
            if (clock_ok && (stable_reached || train_command))
              begin_training = 1'b1;
          end

          state[MEASURE]: begin
            if (step_exit) begin
              state <= to_state(CALIBRATE);
            end
          end

          // fixed read offset from the measured phase and the round-trip register,
          // the quarter counts run a cycle late, so the best quarter is ready at step 3
          state[CALIBRATE]: begin
            if (step_at_3)
              quarter <= quarter_best;
            if (step_exit) begin
              read_address <= pointer_safe + cycles_near[2:0] + {2'b00, late};
              read_offset <= cycles_near;
              state <= to_state(CHECK_FILL);
            end
          end

          state[CHECK_FILL]: begin
            if (step_exit) begin
              if (fill_now < 3'd2 || fill_now > 3'd6) begin
                state <= to_state(FAIL);
                train_failed <= 1'b1;
              end else
                state <= to_state(PATTERN_ON);
            end
          end

          state[PATTERN_ON], state[PATTERN_ON_STROBE], state[PATTERN_OFF], state[PATTERN_OFF_STROBE]: begin
            serial_request <= !serial_done;
            serial_address <= (state[PATTERN_ON] || state[PATTERN_OFF]) ? REG_TEST_MODE : REG_TRANSFER;
            serial_data <= state[PATTERN_ON] ? TEST_CHECKERBOARD :
                           state[PATTERN_OFF] ? TEST_OFF : 8'h01;
            if (serial_done) begin
              serial_request <= 1'b0;
              state <= state << 1;
            end
          end

          state[PATTERN_ON_WAIT]: begin
            if (step_exit) begin
              state <= to_state(SWEEP_LOAD);
            end
          end

          // sweep every lane together from tap 0 up
          state[SWEEP_LOAD]: begin
            delay_load <= 1'b0;
            sweep_tap <= '0;
            if (step_exit) begin
              delay_load <= 1'b1;
              state <= to_state(SWEEP_SETTLE);
            end
          end

          state[SWEEP_SETTLE], state[ALIGN_SETTLE], state[VERIFY_SETTLE]: begin
            observe_first <= 1'b1;
            if (step_exit) begin
              state <= state << 1;
              if (state[ALIGN_SETTLE])
                lane_select <= '0;
            end
          end

          state[SWEEP_OBSERVE], state[VERIFY_OBSERVE]: begin
            observe_first <= 1'b0;
            if (step_exit) begin
              if (state[SWEEP_OBSERVE]) begin
                record_busy <= 1'b1;
                record_tap <= sweep_tap;
                record_first <= sweep_tap == 7'd0;
                record_last <= sweep_last;
                centre_turn <= {sweep_tap, 1'b0} - 8'd1;
                lane_select <= '0;
              end
              state <= state << 1;
            end
          end

          // the last tap waits for its record pass before the centres are read
          state[SWEEP_RECORD]: begin
            if (!sweep_last) begin
              state <= to_state(SWEEP_MOVE);
            end else if (!record_busy && !record_valid) begin
              state <= to_state(CENTRE);
              lane_select <= '0;
            end
          end

          state[SWEEP_MOVE]: begin
            delay_move <= step_below_2 ? '1 : '0;
            if (step_exit) begin
              sweep_tap <= sweep_tap + 1'b1;
              state <= to_state(SWEEP_SETTLE);
            end
          end

          // one lane a cycle, with the centre inputs and result registered
          state[CENTRE]: begin
            all_seen <= (step_at_0 || all_seen) && record_read.seen;
            if (lane_select != LANE_LAST)
              lane_select <= lane_select + 1'b1;
            if (step_exit) begin
              if (all_seen)
                state <= to_state(SET_LOAD);
              else begin
                state <= to_state(FAIL);
                train_failed <= 1'b1;
              end
            end
          end

          // step each lane from tap 0 to its own target
          state[SET_LOAD]: begin
            delay_load <= 1'b0;
            if (step_exit) begin
              delay_load <= 1'b1;
              state <= to_state(SET_MOVE);
            end
          end

          state[SET_MOVE]: begin
            for (int lane = 0; lane < LANES; lane++)
              delay_move[lane] <= (step[1:0] < 2'd2) && (tap[lane] != target[lane]);
            if (step_exit) begin
              state <= to_state(ALIGN_SETTLE);
            end
          end

          // observation windows of one lane after another, each starting on an even cycle
          state[ALIGN_OBSERVE]: begin
            observe_first <= 1'b0;
            if (step_exit) begin
              observe_first <= 1'b1;
              if (lane_select == LANE_LAST)
                state <= to_state(ALIGN_CHOOSE);
              else
                lane_select <= lane_select + 1'b1;
            end
          end

          // the last store, the option and its failure flag settle in four cycles
          state[ALIGN_CHOOSE]: begin
            if (step_exit) begin
              state <= to_state(ALIGN_SET);
              lane_select <= '0;
            end
          end

          state[ALIGN_SET]: begin
            slip[lane_select] <= option ? option_read[3:2] : option_read[1:0];
            lane_select <= lane_select + 1'b1;
            if (lane_select == LANE_LAST) begin
              lane_select <= '0;
              if (option_failed) begin
                state <= to_state(FAIL);
                train_failed <= 1'b1;
              end else
                state <= to_state(VERIFY_SETTLE);
            end
          end

          state[VERIFY_DECIDE]: begin
            if (words_good)
              state <= to_state(PATTERN_OFF);
            else begin
              state <= to_state(FAIL);
              train_failed <= 1'b1;
            end
          end

          state[PATTERN_OFF_WAIT]: begin
            if (step_exit) begin
              state <= to_state(RUN);
              train_failed <= 1'b0;
            end
          end

          state[RUN]: begin
            if (train_command || (auto_retrain && fill_warning))
              begin_training = 1'b1;
          end

          default: begin
            state <= to_state(WAIT_CLOCK);
          end
        endcase

        // a training starts only from waiting, failed or running
        if (begin_training)
          state <= to_state(MEASURE);
        training_begun <= begin_training;
      end

      // counted a cycle late from a register, the count is status only
      if (training_begun && retrain_count != 8'hFF)
        retrain_count <= retrain_count + 1'b1;

      // the flags hold the compares of the step the counter takes next, and a state
      // never changes without a clear, so the exit flag can follow the present state
      if (step_clear) begin
        step <= '0;
        step_at_0 <= 1'b1;
        step_below_2 <= 1'b1;
        {step_at_2, step_at_3, step_at_observe, step_settled, step_exit} <= '0;
      end else begin
        step <= step + 1'b1;
        step_at_0 <= step == '1;
        step_below_2 <= step == '1 || step == 10'd0;
        step_at_2 <= step == 10'd1;
        step_at_3 <= step == 10'd2;
        step_at_observe <= step == 10'(OBSERVE_CYCLES - 2);
        step_settled <= step_settled || step == 10'(SETTLE_CYCLES - 1);
        step_exit <= (state[MEASURE] && step == 10'(PHASE_CYCLES - 1)) ||
                     (state[CALIBRATE] && step == 10'd5) ||
                     (state[CHECK_FILL] && step == 10'd1) ||
                     ((state[PATTERN_ON_WAIT] || state[PATTERN_OFF_WAIT]) && step == 10'(PATTERN_WAIT - 1)) ||
                     ((state[SWEEP_LOAD] || state[SWEEP_MOVE] || state[SET_LOAD] || state[ALIGN_CHOOSE]) &&
                      step == 10'd2) ||
                     ((state[SWEEP_SETTLE] || state[ALIGN_SETTLE] || state[VERIFY_SETTLE]) &&
                      (step_settled || step == 10'(SETTLE_CYCLES - 1)) && !parity && !record_busy) ||
                     ((state[SWEEP_OBSERVE] || state[ALIGN_OBSERVE] || state[VERIFY_OBSERVE]) &&
                      step == 10'(OBSERVE_CYCLES - 2)) ||
                     (state[CENTRE] && step == 10'(LANES)) ||
                     (state[SET_MOVE] && step == 10'(4 * (TAP_LAST - 1) + 2));
      end
    end
  end

  assign trained = state[RUN];
  assign training = |state[PATTERN_OFF_WAIT:MEASURE];
  assign phase = quarter;

endmodule
