module muon_buffer
  import muon_pkg::*;
#(
  parameter int INPUT_STAGES = 0
) (
  input  logic             clk_sys,
  input  logic             rst_sys,

  input  logic [2:0][17:0] merged,
  input  logic [2:0]       pmt_dead,
  input  muon_config_t     config_in,
  input  logic             hist_swap,
  input  logic             clear_counters,

  input  logic             read_strobe,
  input  logic [11:0]      read_address,
  output logic [15:0]      read_data
);

  if (INPUT_STAGES < 0 || INPUT_STAGES > 3) begin : bad_stages
    $error("muon_buffer takes 0 to 3 input stages");
  end

  // input stages
  // the samples and the configuration are delayed alike, so that windows, their
  // times and the configuration that applies to them stay as seen at the ports
  logic [2:0][17:0] merged_in;
  logic [2:0]       dead_in;
  muon_config_t     config_late;

  if (INPUT_STAGES == 0) begin : direct_input
    assign merged_in = merged;
    assign dead_in = pmt_dead;
    assign config_late = config_in;
  end else begin : input_stage
    logic [INPUT_STAGES-1:0][2:0][17:0] merged_carry;
    logic [INPUT_STAGES-1:0][2:0]       dead_carry;
    muon_config_t                       config_carry [INPUT_STAGES];

    always_ff @(posedge clk_sys) begin
      merged_carry[0] <= merged;
      dead_carry[0] <= pmt_dead;
      config_carry[0] <= config_in;
      for (int k = 1; k < INPUT_STAGES; k++) begin
        merged_carry[k] <= merged_carry[k-1];
        dead_carry[k] <= dead_carry[k-1];
        config_carry[k] <= config_carry[k-1];
      end
    end

    assign merged_in = merged_carry[INPUT_STAGES-1];
    assign dead_in = dead_carry[INPUT_STAGES-1];
    assign config_late = config_carry[INPUT_STAGES-1];
  end

  // configuration, registered at the boundary because the central copy is far away, one
  // copy per channel to keep the loads of each bit low
  muon_config_t config_r [3];
  logic [2:0][15:0] charge_mask;
  logic [2:0][16:0] peak_mask;

  // the full-scale masks of the bin stage are decoded from the shifts alongside
  for (genvar p = 0; p < 3; p++) begin : g_config
    (* keep *)
    always_ff @(posedge clk_sys)
      config_r[p] <= config_late;

    (* keep *)
    always_ff @(posedge clk_sys)
      for (int j = 0; j < 17; j++) begin
        if (j < 16)
          charge_mask[p][j] <= 5'(j) >= 5'(config_late.charge_shift);
        peak_mask[p][j] <= 5'(j) >= 5'(config_late.peak_shift);
      end
  end

  // time base, zero in the first cycle after reset
  logic [31:0] now;
  logic [31:0] input_time;

  // a channel starts a window two cycles after its trigger sample was at the stage output,
  // so it is given the time of 2 + INPUT_STAGES cycles ago from a counter of its own
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      now <= '0;
      input_time <= -32'(2 + INPUT_STAGES);
    end else begin
      now <= now + 1'b1;
      input_time <= input_time + 1'b1;
    end

  // bank sweeps and swap
  typedef enum logic [1:0] {INIT, IDLE, SWEEP, DRAIN} sweep_state_t;

  sweep_state_t            state;
  logic [CHARGE_BIN_W-1:0] sweep_bin;
  logic [3:0]              drain_count;
  logic                    active_bank;
  logic                    ready;
  logic                    ready_soon;
  logic [31:0]             swap_time;
  logic                    swap_start;
  logic                    stream_open;

  assign ready = state != INIT;
  assign swap_start = hist_swap && state == IDLE;
  assign stream_open = state == IDLE;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      state <= INIT;
      sweep_bin <= '0;
      drain_count <= '0;
      active_bank <= 1'b0;
      swap_time <= '0;
    end else begin
      case (state)
        INIT: begin
          sweep_bin <= sweep_bin + 1'b1;
          if (sweep_bin == '1)
            state <= IDLE;
        end
        IDLE:
          if (swap_start) begin
            state <= SWEEP;
            sweep_bin <= '0;
          end
        SWEEP: begin
          sweep_bin <= sweep_bin + 1'b1;
          if (sweep_bin == '1) begin
            state <= DRAIN;
            active_bank <= !active_bank;
            drain_count <= '0;
            swap_time <= now + 1'b1;
          end
        end
        DRAIN: begin
          // the last updates of the old bank are written, then the first two bins are fetched
          drain_count <= drain_count + 1'b1;
          if (drain_count == 4'(SWAP_DRAIN - 1))
            state <= IDLE;
        end
      endcase
    end

  // ready one cycle ahead, set in the last but one cycle of the first sweep
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)
      ready_soon <= 1'b0;
    else if (state == INIT && sweep_bin == CHARGE_BIN_W'((1 << CHARGE_BIN_W) - 2))
      ready_soon <= 1'b1;

  logic [1:0] clear_banks;

  always_comb
    case (state)
      INIT: clear_banks = 2'b11;
      SWEEP: clear_banks = active_bank ? 2'b01 : 2'b10;
      default: clear_banks = 2'b00;
    endcase

  // read decode
  logic       status_read;
  logic       stream_read;
  logic       rewind;
  logic [2:0] pop;

  assign status_read = read_strobe && read_address[11:10] == 2'b00;
  assign stream_read = read_strobe && read_address[11] && stream_open;
  assign rewind = status_read && read_address == MUON_HIST_REWIND;

  for (genvar p = 0; p < 3; p++) begin : g_pop
    assign pop[p] = read_strobe && read_address[11:10] == 2'b01 && read_address[9:8] == 2'(p);
  end

  // window enables, one register per channel
  // enable_early is the enable of the original boundary register one cycle ahead and is
  // delayed with the samples, so a window starts under the same READY and ENABLE as
  // without input stages
  logic       enable_early;
  logic       enable_late;
  logic [2:0] channel_enable;

  assign enable_early = config_in.enable && ready_soon;

  if (INPUT_STAGES == 0) begin : direct_enable
    assign enable_late = enable_early;
  end else begin : enable_stage
    logic [INPUT_STAGES-1:0] enable_carry;

    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys)
        enable_carry <= '0;
      else begin
        enable_carry[0] <= enable_early;
        for (int k = 1; k < INPUT_STAGES; k++)
          enable_carry[k] <= enable_carry[k-1];
      end

    assign enable_late = enable_carry[INPUT_STAGES-1];
  end

  for (genvar p = 0; p < 3; p++) begin : g_enable
    (* keep *)
    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys)
        channel_enable[p] <= 1'b0;
      else
        channel_enable[p] <= enable_late;
  end

  // channels
  logic [2:0]                         window_done;
  logic [2:0]                         window_overflow;
  logic [2:0]                         window_abort;
  logic [2:0]                         update_valid;
  logic [2:0][CHARGE_BIN_W-1:0]       charge_bin;
  logic [2:0][PEAK_BIN_W-1:0]         peak_bin;
  logic [2:0]                         pop_hit;
  logic [2:0][ENTRY_W-1:0]            pop_data;
  logic [2:0][FIFO_ADDRESS_W:0]       fifo_words;

  for (genvar p = 0; p < 3; p++) begin : g_channel
    muon_channel #(.PMT(2'(p))) u_channel (
      .clk_sys         (clk_sys),
      .rst_sys         (rst_sys),
      .sample_in       (merged_in[p]),
      .dead_in         (dead_in[p]),
      .enable          (channel_enable[p]),
      .threshold       (config_r[p].threshold[p]),
      .pre_samples     (config_r[p].pre_samples),
      .window_length   (config_r[p].window_length),
      .charge_shift    (config_r[p].charge_shift),
      .peak_shift      (config_r[p].peak_shift),
      .charge_mask     (charge_mask[p]),
      .peak_mask       (peak_mask[p]),
      .time_stamp      (input_time),
      .pop             (pop[p]),
      .pop_hit         (pop_hit[p]),
      .pop_data        (pop_data[p]),
      .fifo_words      (fifo_words[p]),
      .window_done     (window_done[p]),
      .window_overflow (window_overflow[p]),
      .window_abort    (window_abort[p]),
      .update_valid    (update_valid[p]),
      .charge_bin      (charge_bin[p]),
      .peak_bin        (peak_bin[p])
    );
  end

  // readable stream position
  logic [2:0]              stream_histogram;
  logic [CHARGE_BIN_W-1:0] stream_bin;
  logic                    stream_half;
  logic [13:0]             stream_position;
  logic [2:0]              fetch_histogram;
  logic [CHARGE_BIN_W-1:0] fetch_bin;

  // a stream read or rewind moves the stream in the cycle after its strobe, from a
  // registered decode. The answer is taken from copies of the strobe cycle, the next
  // strobe comes four cycles later, and a swap in the strobe cycle cancels the move as
  // it would have overridden it.
  logic stream_step;
  logic stream_step_bin;
  logic rewind_step;
  logic rewind_open;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stream_step <= 1'b0;
      stream_step_bin <= 1'b0;
      rewind_step <= 1'b0;
      rewind_open <= 1'b0;
    end else begin
      stream_step <= stream_read && !swap_start;
      stream_step_bin <= stream_read && stream_half && !swap_start;
      rewind_step <= rewind;
      rewind_open <= rewind && stream_open && !swap_start;
    end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stream_histogram <= '0;
      stream_bin <= '0;
      stream_half <= 1'b0;
      stream_position <= '0;
    end else if (swap_start || rewind_step) begin
      stream_histogram <= '0;
      stream_bin <= '0;
      stream_half <= 1'b0;
      stream_position <= '0;
    end else if (stream_step) begin
      stream_half <= !stream_half;
      stream_position <= (stream_position == 14'(STREAM_WORDS - 1)) ? '0 : stream_position + 1'b1;
      if (stream_half) begin
        stream_bin <= fetch_bin;
        stream_histogram <= fetch_histogram;
      end
    end

  // prefetch, the fetch position runs one bin ahead of the stream and the banks answer it
  // six cycles later into ahead_count, which is in time because a bin is read by two
  // strobes at least four cycles apart and the stream moves one cycle after each. A rewind restarts from head_count, the copy of
  // the first bin taken after each swap, because the readable banks do not change
  // between swaps.
  logic                    fetch_end;
  logic [4:0][2:0]         fetch_delay;
  logic [2:0][COUNT_W-1:0] pmt_count;
  logic [COUNT_W-1:0]      ahead_count;
  logic [COUNT_W-1:0]      stream_count;
  logic [COUNT_W-1:0]      head_count;
  logic [5:0][COUNT_W-1:0] histogram_count;

  assign fetch_end = fetch_histogram[0] ? fetch_bin == CHARGE_BIN_W'((1 << PEAK_BIN_W) - 1)
                                        : fetch_bin == '1;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      fetch_histogram <= '0;
      fetch_bin <= CHARGE_BIN_W'(1);
    end else if (swap_start) begin
      fetch_histogram <= '0;
      fetch_bin <= '0;
    end else if (state == DRAIN && drain_count == 4'(DRAIN_FETCH_NEXT)) begin
      fetch_bin <= CHARGE_BIN_W'(1);
    end else if (rewind_open) begin
      fetch_histogram <= '0;
      fetch_bin <= CHARGE_BIN_W'(1);
    end else if (stream_step_bin) begin
      fetch_bin <= fetch_end ? '0 : fetch_bin + 1'b1;
      if (fetch_end)
        fetch_histogram <= (fetch_histogram == 3'd5) ? 3'd0 : fetch_histogram + 1'b1;
    end

  always_ff @(posedge clk_sys) begin
    fetch_delay <= {fetch_delay[3:0], fetch_histogram};
    for (int p = 0; p < 3; p++)
      pmt_count[p] <= histogram_count[2 * p + int'(fetch_delay[3][0])];
    ahead_count <= pmt_count[fetch_delay[4][2:1]];
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stream_count <= '0;
      head_count <= '0;
    end else if (state == DRAIN && drain_count == 4'(DRAIN_HEAD)) begin
      stream_count <= ahead_count;
      head_count <= ahead_count;
    end else if (rewind_open) begin
      stream_count <= head_count;
    end else if (stream_step_bin) begin
      stream_count <= ahead_count;
    end

  // histograms, charge and peak of each photomultiplier

  for (genvar p = 0; p < 3; p++) begin : g_histogram
    muon_histogram #(.BIN_W(CHARGE_BIN_W), .COUNT_W(COUNT_W)) u_charge (
      .clk_sys      (clk_sys),
      .rst_sys      (rst_sys),
      .update_valid (update_valid[p]),
      .update_bin   (charge_bin[p]),
      .update_bank  (active_bank),
      .clear_banks  (clear_banks),
      .clear_bin    (sweep_bin),
      .read_bank    (!active_bank),
      .read_bin     (fetch_bin),
      .read_count   (histogram_count[2*p])
    );

    muon_histogram #(.BIN_W(PEAK_BIN_W), .COUNT_W(COUNT_W)) u_peak (
      .clk_sys      (clk_sys),
      .rst_sys      (rst_sys),
      .update_valid (update_valid[p]),
      .update_bin   (peak_bin[p]),
      .update_bank  (active_bank),
      .clear_banks  (clear_banks),
      .clear_bin    (sweep_bin[PEAK_BIN_W-1:0]),
      .read_bank    (!active_bank),
      .read_bin     (fetch_bin[PEAK_BIN_W-1:0]),
      .read_count   (histogram_count[2*p+1])
    );
  end

  // counters, one cycle behind the events and the clear, so that they read as copies of
  // the strobe cycle; the clear is registered once per counter to keep its loads low
  logic [2:0]       done_late;
  logic [2:0]       overflow_late;
  logic [2:0]       abort_late;
  logic [2:0]       update_late;
  logic [2:0][4:0]  clear_late;
  logic [2:0][15:0] windows;
  logic [2:0][15:0] overflows;
  logic [2:0][15:0] aborts;
  logic [2:0][31:0] pulses;

  function automatic logic [15:0] saturating(input logic [15:0] value, input logic event_seen,
                                             input logic clear);
    if (clear)
      return 16'(event_seen);
    else if (event_seen && value != '1)
      return value + 1'b1;
    else
      return value;
  endfunction

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      done_late <= '0;
      overflow_late <= '0;
      abort_late <= '0;
      update_late <= '0;
    end else begin
      done_late <= window_done;
      overflow_late <= window_overflow;
      abort_late <= window_abort;
      update_late <= update_valid;
    end

  for (genvar p = 0; p < 3; p++) begin : g_clear
    for (genvar k = 0; k < 5; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk_sys or posedge rst_sys)
        if (rst_sys)
          clear_late[p][k] <= 1'b0;
        else
          clear_late[p][k] <= clear_counters;
    end
  end

  logic [2:0][31:0] pulses_next;

  always_comb
    for (int p = 0; p < 3; p++)
      pulses_next[p] = pulses[p] + 32'(update_late[p]);

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      windows <= '0;
      overflows <= '0;
      aborts <= '0;
      pulses <= '0;
    end else
      for (int p = 0; p < 3; p++) begin
        windows[p] <= saturating(windows[p], done_late[p], clear_late[p][0]);
        overflows[p] <= saturating(overflows[p], overflow_late[p], clear_late[p][1]);
        aborts[p] <= saturating(aborts[p], abort_late[p], clear_late[p][2]);
        pulses[p][15:0] <= clear_late[p][3] ? 16'(update_late[p]) : pulses_next[p][15:0];
        pulses[p][31:16] <= clear_late[p][4] ? 16'd0 : pulses_next[p][31:16];
      end

  // read selects, one-hot, and copies of the other sources as they are in the strobe cycle
  logic       answer_load;
  logic       select_status;
  logic       select_position;
  logic       select_last_low;
  logic       select_last_high;
  logic       select_time_low;
  logic       select_time_high;
  logic       select_swap_low;
  logic       select_swap_high;
  logic       select_stream;
  logic [2:0] select_words;
  logic [2:0] select_windows;
  logic [2:0] select_overflows;
  logic [2:0] select_aborts;
  logic [2:0] select_pulses_low;
  logic [2:0] select_pulses_high;
  logic [2:0] select_pop;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      answer_load <= 1'b0;
      select_status <= 1'b0;
      select_position <= 1'b0;
      select_last_low <= 1'b0;
      select_last_high <= 1'b0;
      select_time_low <= 1'b0;
      select_time_high <= 1'b0;
      select_swap_low <= 1'b0;
      select_swap_high <= 1'b0;
      select_stream <= 1'b0;
      select_words <= '0;
      select_windows <= '0;
      select_overflows <= '0;
      select_aborts <= '0;
      select_pulses_low <= '0;
      select_pulses_high <= '0;
      select_pop <= '0;
    end else begin
      answer_load <= read_strobe;
      select_status <= status_read && read_address == MUON_STATUS;
      select_position <= status_read && read_address == MUON_HIST_POSITION;
      select_last_low <= status_read && read_address == MUON_LAST_LOW;
      select_last_high <= status_read && read_address == MUON_LAST_HIGH;
      select_time_low <= status_read && read_address == MUON_TIME_LOW;
      select_time_high <= status_read && read_address == MUON_TIME_HIGH;
      select_swap_low <= status_read && read_address == MUON_SWAP_TIME_LOW;
      select_swap_high <= status_read && read_address == MUON_SWAP_TIME_HIGH;
      select_stream <= stream_read;
      for (int p = 0; p < 3; p++) begin
        select_words[p] <= status_read && read_address == MUON_FIFO_WORDS + 12'(p);
        select_windows[p] <= status_read && read_address == MUON_WINDOWS + 12'(p);
        select_overflows[p] <= status_read && read_address == MUON_OVERFLOWS + 12'(p);
        select_aborts[p] <= status_read && read_address == MUON_ABORTS + 12'(p);
        select_pulses_low[p] <= status_read && read_address == MUON_PULSES + 12'(2 * p);
        select_pulses_high[p] <= status_read && read_address == MUON_PULSES + 12'(2 * p + 1);
        select_pop[p] <= pop[p] && pop_hit[p];
      end
    end

  logic [2:0]              status_copy;
  logic [13:0]             position_copy;
  logic [31:0]             time_copy;
  logic [31:0]             swap_time_copy;
  logic [15:0]             stream_copy;
  logic [2:0][FIFO_ADDRESS_W:0] words_copy;
  logic [2:0][15:0]        pop_word_copy;
  logic [2:0][ENTRY_W-1:0] pop_entry_copy;

  always_ff @(posedge clk_sys) begin
    status_copy <= {!active_bank, !stream_open && ready, ready};
    position_copy <= stream_position;
    time_copy <= now;
    swap_time_copy <= swap_time;
    stream_copy <= stream_half ? 16'(stream_count[COUNT_W-1:16]) : stream_count[15:0];
    words_copy <= fifo_words;
    for (int p = 0; p < 3; p++)
      pop_word_copy[p] <= (pop_data[p][17:16] != 2'b00) ? 16'hFFFF : pop_data[p][15:0];
    pop_entry_copy <= pop_data;
  end

  // answer, the low word of a wide value latches the rest
  logic [15:0]        time_high;
  logic [15:0]        swap_time_high;
  logic [2:0][15:0]   pulses_high;
  logic [ENTRY_W-1:0] last_entry;
  logic [15:0]        answer;
  logic [ENTRY_W-1:0] popped;

  always_comb begin
    answer = {16{select_status}} & 16'(status_copy);
    answer |= {16{select_position}} & 16'(position_copy);
    answer |= {16{select_last_low}} & last_entry[15:0];
    answer |= {16{select_last_high}} & 16'(last_entry[17:16]);
    answer |= {16{select_time_low}} & time_copy[15:0];
    answer |= {16{select_time_high}} & time_high;
    answer |= {16{select_swap_low}} & swap_time_copy[15:0];
    answer |= {16{select_swap_high}} & swap_time_high;
    answer |= {16{select_stream}} & stream_copy;
    popped = '0;
    for (int p = 0; p < 3; p++) begin
      answer |= {16{select_words[p]}} & 16'(words_copy[p]);
      answer |= {16{select_windows[p]}} & windows[p];
      answer |= {16{select_overflows[p]}} & overflows[p];
      answer |= {16{select_aborts[p]}} & aborts[p];
      answer |= {16{select_pulses_low[p]}} & pulses[p][15:0];
      answer |= {16{select_pulses_high[p]}} & pulses_high[p];
      answer |= {16{select_pop[p]}} & pop_word_copy[p];
      popped |= {ENTRY_W{select_pop[p]}} & pop_entry_copy[p];
    end
  end

  // the latch enables are kept apart from the selects, which load the answer
  logic       latch_last;
  logic       latch_time;
  logic       latch_swap_time;
  logic [2:0] latch_pulses;

  (* keep *)
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      latch_last <= 1'b0;
      latch_time <= 1'b0;
      latch_swap_time <= 1'b0;
      latch_pulses <= '0;
    end else begin
      latch_last <= (pop & pop_hit) != '0;
      latch_time <= status_read && read_address == MUON_TIME_LOW;
      latch_swap_time <= status_read && read_address == MUON_SWAP_TIME_LOW;
      for (int p = 0; p < 3; p++)
        latch_pulses[p] <= status_read && read_address == MUON_PULSES + 12'(2 * p);
    end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      read_data <= '0;
      last_entry <= '0;
      time_high <= '0;
      swap_time_high <= '0;
      pulses_high <= '0;
    end else begin
      if (answer_load)
        read_data <= answer;
      if (latch_last)
        last_entry <= popped;
      if (latch_time)
        time_high <= time_copy[31:16];
      if (latch_swap_time)
        swap_time_high <= swap_time_copy[31:16];
      for (int p = 0; p < 3; p++)
        if (latch_pulses[p])
          pulses_high[p] <= pulses[p][31:16];
    end

`ifndef SYNTHESIS
  // the moves and latches that act a cycle after their strobe rely on strobes at least
  // four cycles apart, which the status bridge's handshake gives
  logic [2:0] strobe_history;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)
      strobe_history <= '0;
    else begin
      strobe_history <= {strobe_history[1:0], read_strobe};
      assert (!(read_strobe && strobe_history != '0))
        else $error("read strobes less than four cycles apart");
    end
`endif

endmodule
