module sys_status_regs (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             read_strobe,
  input  logic [7:0]       read_address,
  output logic [15:0]      read_data,

  input  logic [31:0]      ts_second_in,
  input  logic [26:0]      ts_count_in,
  input  logic [26:0]      pps_latch_in,
  input  logic [15:0]      pps_rejected_in,
  input  logic [15:0]      pps_missing_in,
  input  logic [15:0]      pps_reacquired_in,
  input  logic             pps_locked_in,
  input  logic [31:0]      trigger_count_in,
  input  logic [31:0]      shape_count_in,
  input  logic [15:0]      lost_count_in,
  input  logic [15:0]      holdoff_count_in,
  input  logic [3:0][2:0]  slot_state_in,
  input  logic             config_valid_in,
  input  logic [7:0]       config_copies_in,
  input  logic [2:0]       chip_trained_in,
  input  logic [2:0]       chip_training_in,
  input  logic [2:0]       chip_failed_in,
  input  logic [2:0]       chip_dead_in,
  input  logic [2:0]       chip_fill_warning_in,
  input  logic [2:0][1:0]  chip_phase_in,
  input  logic [2:0][2:0]  chip_read_offset_in,
  input  logic [2:0][3:0]  chip_fill_in,
  input  logic [2:0][15:0] retrain_count_in,
  input  logic             aux_locked_in,
  input  logic             aux_dead_in,
  input  logic [35:0][6:0] lane_tap_in,
  input  logic [35:0][1:0] lane_slip_in
);


  // every input registered twice, the first stage near its source and the second
  // beside the read multiplexer, because the sources lie across the device
  logic [31:0] ts_second_far;
  logic [26:0] ts_count_far;
  logic [26:0] pps_latch_far;
  logic [15:0] pps_rejected_far;
  logic [15:0] pps_missing_far;
  logic [15:0] pps_reacquired_far;
  logic pps_locked_far;
  logic [31:0] trigger_count_far;
  logic [31:0] shape_count_far;
  logic [15:0] lost_count_far;
  logic [15:0] holdoff_count_far;
  logic [3:0][2:0] slot_state_far;
  logic config_valid_far;
  logic [7:0] config_copies_far;
  logic [2:0] chip_trained_far;
  logic [2:0] chip_training_far;
  logic [2:0] chip_failed_far;
  logic [2:0] chip_dead_far;
  logic [2:0] chip_fill_warning_far;
  logic [2:0][1:0] chip_phase_far;
  logic [2:0][2:0] chip_read_offset_far;
  logic [2:0][3:0] chip_fill_far;
  logic [2:0][15:0] retrain_count_far;
  logic aux_locked_far;
  logic aux_dead_far;
  logic [35:0][6:0] lane_tap_far;
  logic [35:0][1:0] lane_slip_far;
  logic [31:0] ts_second;
  logic [26:0] ts_count;
  logic [26:0] pps_latch;
  logic [15:0] pps_rejected;
  logic [15:0] pps_missing;
  logic [15:0] pps_reacquired;
  logic pps_locked;
  logic [31:0] trigger_count;
  logic [31:0] shape_count;
  logic [15:0] lost_count;
  logic [15:0] holdoff_count;
  logic [3:0][2:0] slot_state;
  logic config_valid;
  logic [7:0] config_copies;
  logic [2:0] chip_trained;
  logic [2:0] chip_training;
  logic [2:0] chip_failed;
  logic [2:0] chip_dead;
  logic [2:0] chip_fill_warning;
  logic [2:0][1:0] chip_phase;
  logic [2:0][2:0] chip_read_offset;
  logic [2:0][3:0] chip_fill;
  logic [2:0][15:0] retrain_count;
  logic aux_locked;
  logic aux_dead;
  logic [35:0][6:0] lane_tap;
  logic [35:0][1:0] lane_slip;

  always_ff @(posedge clk_sys) begin
    ts_second_far <= ts_second_in;
    ts_count_far <= ts_count_in;
    pps_latch_far <= pps_latch_in;
    pps_rejected_far <= pps_rejected_in;
    pps_missing_far <= pps_missing_in;
    pps_reacquired_far <= pps_reacquired_in;
    pps_locked_far <= pps_locked_in;
    trigger_count_far <= trigger_count_in;
    shape_count_far <= shape_count_in;
    lost_count_far <= lost_count_in;
    holdoff_count_far <= holdoff_count_in;
    slot_state_far <= slot_state_in;
    config_valid_far <= config_valid_in;
    config_copies_far <= config_copies_in;
    chip_trained_far <= chip_trained_in;
    chip_training_far <= chip_training_in;
    chip_failed_far <= chip_failed_in;
    chip_dead_far <= chip_dead_in;
    chip_fill_warning_far <= chip_fill_warning_in;
    chip_phase_far <= chip_phase_in;
    chip_read_offset_far <= chip_read_offset_in;
    chip_fill_far <= chip_fill_in;
    retrain_count_far <= retrain_count_in;
    aux_locked_far <= aux_locked_in;
    aux_dead_far <= aux_dead_in;
    lane_tap_far <= lane_tap_in;
    lane_slip_far <= lane_slip_in;
  end

  always_ff @(posedge clk_sys) begin
    ts_second <= ts_second_far;
    ts_count <= ts_count_far;
    pps_latch <= pps_latch_far;
    pps_rejected <= pps_rejected_far;
    pps_missing <= pps_missing_far;
    pps_reacquired <= pps_reacquired_far;
    pps_locked <= pps_locked_far;
    trigger_count <= trigger_count_far;
    shape_count <= shape_count_far;
    lost_count <= lost_count_far;
    holdoff_count <= holdoff_count_far;
    slot_state <= slot_state_far;
    config_valid <= config_valid_far;
    config_copies <= config_copies_far;
    chip_trained <= chip_trained_far;
    chip_training <= chip_training_far;
    chip_failed <= chip_failed_far;
    chip_dead <= chip_dead_far;
    chip_fill_warning <= chip_fill_warning_far;
    chip_phase <= chip_phase_far;
    chip_read_offset <= chip_read_offset_far;
    chip_fill <= chip_fill_far;
    retrain_count <= retrain_count_far;
    aux_locked <= aux_locked_far;
    aux_dead <= aux_dead_far;
    lane_tap <= lane_tap_far;
    lane_slip <= lane_slip_far;
  end

  // the low word of a wide value latches the rest, so a pair of reads is coherent
  logic [15:0] second_high;
  logic [26:0] count_snapshot;
  logic [10:0] latch_high;
  logic [15:0] trigger_high;
  logic [15:0] shape_high;

  // read pipeline of SYS_STATUS_LATENCY cycles, the address registered with the
  // strobe, then words picked in groups of four, then one group
  localparam int MAIN_GROUPS = 7;
  localparam int LANE_GROUPS = 9;
  localparam int GROUPS = MAIN_GROUPS + LANE_GROUPS;

  logic              valid_address;
  logic              valid_group;
  logic [7:0]        address;
  logic [GROUPS-1:0][1:0] entry;
  logic [1:0]        take_second;
  logic              take_latch;
  logic              take_trigger;
  logic              take_shape;

  // address stage, the entry select copied per group to keep its fanout low
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) valid_address <= 1'b0;
    else         valid_address <= read_strobe;

  always_ff @(posedge clk_sys) begin
    address <= read_address;
    take_latch <= read_strobe && read_address == 8'h04;
    take_trigger <= read_strobe && read_address == 8'h0A;
    take_shape <= read_strobe && read_address == 8'h17;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : take_copy
    (* keep *)
    always_ff @(posedge clk_sys)
      take_second[copy] <= read_strobe && read_address == 8'h00;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : entry_copy
    (* keep *)
    always_ff @(posedge clk_sys)
      entry[group] <= read_address[1:0];
  end

  // snapshots, taken with the low word's group word
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      second_high <= '0;
      count_snapshot <= '0;
      latch_high <= '0;
      trigger_high <= '0;
      shape_high <= '0;
    end else begin
      if (take_second[0])
        second_high <= ts_second[31:16];
      if (take_second[1])
        count_snapshot <= ts_count;
      if (take_latch)
        latch_high <= pps_latch[26:16];
      if (take_trigger)
        trigger_high <= trigger_count[31:16];
      if (take_shape)
        shape_high <= shape_count[31:16];
    end

  // words by group and entry, main words from 0x00 and lane words from 0x20
  logic [MAIN_GROUPS-1:0][3:0][15:0] main_words;
  logic [LANE_GROUPS-1:0][3:0][15:0] lane_words;
  logic [3:0][15:0] chip_words;

  always_comb begin
    for (int index = 0; index < 3; index++)
      chip_words[index] = {1'b0, chip_fill[index], chip_read_offset[index], 1'b0, chip_phase[index],
                           chip_fill_warning[index], chip_dead[index], chip_failed[index],
                           chip_training[index], chip_trained[index]};
    chip_words[3] = retrain_count[0];

    main_words[0] = {16'(count_snapshot[26:16]), count_snapshot[15:0], second_high, ts_second[15:0]};
    main_words[1] = {pps_missing, pps_rejected, 16'(latch_high), pps_latch[15:0]};
    main_words[2] = {trigger_high, trigger_count[15:0], 16'(pps_locked), pps_reacquired};
    main_words[3] = {{config_copies, 7'd0, config_valid}, 16'(slot_state), holdoff_count, lost_count};
    main_words[4] = chip_words;
    main_words[5] = {shape_count[15:0], {14'd0, aux_dead, aux_locked}, retrain_count[2], retrain_count[1]};
    main_words[6] = {48'd0, shape_high};

    for (int lane = 0; lane < 4 * LANE_GROUPS; lane++)
      lane_words[lane / 4][lane % 4] = {6'd0, lane_slip[lane], 1'b0, lane_tap[lane]};
  end

  // group stage
  logic [GROUPS-1:0][15:0] group_word;
  logic [GROUPS-1:0]       group_hit;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) valid_group <= 1'b0;
    else         valid_group <= valid_address;

  always_ff @(posedge clk_sys) begin
    for (int group = 0; group < MAIN_GROUPS; group++) begin
      group_word[group] <= main_words[group][entry[group]];
      group_hit[group] <= address[7:5] == 3'd0 && address[4:2] == 3'(group);
    end
    for (int group = 0; group < LANE_GROUPS; group++) begin
      group_word[MAIN_GROUPS + group] <= lane_words[group][entry[MAIN_GROUPS + group]];
      group_hit[MAIN_GROUPS + group] <= address[7:2] == 6'(8 + group);
    end
  end

  // answer stage
  logic [15:0] answer;

  always_comb begin
    answer = '0;
    for (int group = 0; group < GROUPS; group++)
      answer |= group_hit[group] ? group_word[group] : 16'd0;
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)
      read_data <= '0;
    else if (valid_group)
      read_data <= answer;

endmodule
