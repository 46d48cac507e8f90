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

  logic [5:0] lane;
  assign lane = 6'(read_address - 8'h20);

  logic [1:0] chip;
  assign chip = read_address[1:0];

  logic [15:0] main_word;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      main_word <= '0;
      second_high <= '0;
      count_snapshot <= '0;
      latch_high <= '0;
      trigger_high <= '0;
    end else if (read_strobe) begin
      main_word <= '0;
      case (read_address)
        8'h00: begin
          main_word <= ts_second[15:0];
          second_high <= ts_second[31:16];
          count_snapshot <= ts_count;
        end
        8'h01: main_word <= second_high;
        8'h02: main_word <= count_snapshot[15:0];
        8'h03: main_word <= 16'(count_snapshot[26:16]);
        8'h04: begin
          main_word <= pps_latch[15:0];
          latch_high <= pps_latch[26:16];
        end
        8'h05: main_word <= 16'(latch_high);
        8'h06: main_word <= pps_rejected;
        8'h07: main_word <= pps_missing;
        8'h08: main_word <= pps_reacquired;
        8'h09: main_word <= 16'(pps_locked);
        8'h0A: begin
          main_word <= trigger_count[15:0];
          trigger_high <= trigger_count[31:16];
        end
        8'h0B: main_word <= trigger_high;
        8'h0C: main_word <= lost_count;
        8'h0D: main_word <= holdoff_count;
        8'h0E: main_word <= 16'(slot_state);
        8'h0F: main_word <= {config_copies, 7'd0, config_valid};
        8'h10, 8'h11, 8'h12:
          main_word <= {1'b0, chip_fill[chip], chip_read_offset[chip], 1'b0, chip_phase[chip],
                        chip_fill_warning[chip], chip_dead[chip], chip_failed[chip],
                        chip_training[chip], chip_trained[chip]};
        8'h13: main_word <= retrain_count[0];
        8'h14: main_word <= retrain_count[1];
        8'h15: main_word <= retrain_count[2];
        8'h16: main_word <= {14'd0, aux_dead, aux_locked};
        default: ;
      endcase
    end

  // lane words apart from the rest, then one pick in a second stage: the status
  // bridge takes the answer two cycles after the strobe, as the muon port's does
  logic [15:0] lane_word;
  logic        lane_pick;
  logic        pick_valid;

  always_ff @(posedge clk_sys) begin
    lane_word <= {6'd0, lane_slip[lane], 1'b0, lane_tap[lane]};
    lane_pick <= read_address >= 8'h20 && read_address < 8'h44;
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      read_data <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= read_strobe;
      if (pick_valid)
        read_data <= lane_pick ? lane_word : main_word;
    end

endmodule
