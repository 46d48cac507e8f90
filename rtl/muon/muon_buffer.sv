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

  for (genvar p = 0; p < 3; p++) begin : g_config
    (* keep *)
    always_ff @(posedge clk_sys)
      config_r[p] <= config_late;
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
  logic                    ready_next;
  logic [31:0]             swap_time;
  logic                    swap_start;
  logic                    stream_open;

  assign ready = state != INIT;
  assign ready_next = state != INIT || sweep_bin == '1;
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
  logic [2:0] pop;

  assign status_read = read_strobe && read_address[11:10] == 2'b00;
  assign stream_read = read_strobe && read_address[11] && stream_open;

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

  assign enable_early = config_in.enable && ready_next;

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
  logic                    rewind;
  logic                    stream_next_bin;
  logic [2:0]              fetch_histogram;
  logic [CHARGE_BIN_W-1:0] fetch_bin;

  assign rewind = status_read && read_address == MUON_HIST_REWIND;
  assign stream_next_bin = stream_read && stream_half;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stream_histogram <= '0;
      stream_bin <= '0;
      stream_half <= 1'b0;
      stream_position <= '0;
    end else if (swap_start || rewind) begin
      stream_histogram <= '0;
      stream_bin <= '0;
      stream_half <= 1'b0;
      stream_position <= '0;
    end else if (stream_read) begin
      stream_half <= !stream_half;
      stream_position <= (stream_position == 14'(STREAM_WORDS - 1)) ? '0 : stream_position + 1'b1;
      if (stream_half) begin
        stream_bin <= fetch_bin;
        stream_histogram <= fetch_histogram;
      end
    end

  // prefetch, the fetch position runs one bin ahead of the stream and the banks answer it
  // six cycles later into ahead_count, which is in time because a bin is read by two
  // strobes at least four cycles apart. A rewind restarts from head_count, the copy of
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
    end else if (rewind && stream_open) begin
      fetch_histogram <= '0;
      fetch_bin <= CHARGE_BIN_W'(1);
    end else if (stream_next_bin) begin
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
    end else if (rewind && stream_open && !swap_start) begin
      stream_count <= head_count;
    end else if (stream_next_bin && !swap_start && !rewind) begin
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

  // counters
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
      windows <= '0;
      overflows <= '0;
      aborts <= '0;
      pulses <= '0;
    end else
      for (int p = 0; p < 3; p++) begin
        windows[p] <= saturating(windows[p], window_done[p], clear_counters);
        overflows[p] <= saturating(overflows[p], window_overflow[p], clear_counters);
        aborts[p] <= saturating(aborts[p], window_abort[p], clear_counters);
        if (clear_counters)
          pulses[p] <= 32'(update_valid[p]);
        else
          pulses[p] <= pulses[p] + 32'(update_valid[p]);
      end

  // status words, the low word of a wide value latches the rest
  logic [15:0]      time_high;
  logic [15:0]      swap_time_high;
  logic [2:0][15:0] pulses_high;
  logic [15:0]      status_word;
  logic [ENTRY_W-1:0] last_entry;

  always_comb begin
    status_word = '0;
    case (read_address)
      MUON_STATUS: status_word = {13'd0, !active_bank, !stream_open && ready, ready};
      MUON_HIST_POSITION: status_word = {2'b00, stream_position};
      MUON_LAST_LOW: status_word = last_entry[15:0];
      MUON_LAST_HIGH: status_word = 16'(last_entry[17:16]);
      MUON_TIME_LOW: status_word = now[15:0];
      MUON_TIME_HIGH: status_word = time_high;
      MUON_SWAP_TIME_LOW: status_word = swap_time[15:0];
      MUON_SWAP_TIME_HIGH: status_word = swap_time_high;
      default:
        for (int p = 0; p < 3; p++) begin
          if (read_address == MUON_FIFO_WORDS + 12'(p)) status_word = 16'(fifo_words[p]);
          if (read_address == MUON_WINDOWS + 12'(p)) status_word = windows[p];
          if (read_address == MUON_OVERFLOWS + 12'(p)) status_word = overflows[p];
          if (read_address == MUON_ABORTS + 12'(p)) status_word = aborts[p];
          if (read_address == MUON_PULSES + 12'(2 * p)) status_word = pulses[p][15:0];
          if (read_address == MUON_PULSES + 12'(2 * p + 1)) status_word = pulses_high[p];
        end
    endcase
  end

  // first read stage
  logic               answer_load;
  logic [15:0]        answer_word;
  logic [ENTRY_W-1:0] popped;
  logic               popped_hit;

  always_comb begin
    popped = '0;
    popped_hit = 1'b0;
    for (int p = 0; p < 3; p++)
      if (pop[p]) begin
        popped = pop_data[p];
        popped_hit = pop_hit[p];
      end
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      answer_load <= 1'b0;
      answer_word <= '0;
      time_high <= '0;
      swap_time_high <= '0;
      pulses_high <= '0;
    end else begin
      answer_load <= read_strobe;
      if (read_strobe) begin
        if (status_read)
          answer_word <= status_word;
        else if (pop != '0 && popped_hit)
          answer_word <= (popped[17:16] != 2'b00) ? 16'hFFFF : popped[15:0];
        else if (stream_read)
          answer_word <= stream_half ? 16'(stream_count[COUNT_W-1:16]) : stream_count[15:0];
        else
          answer_word <= '0;
        if (status_read && read_address == MUON_TIME_LOW)
          time_high <= now[31:16];
        if (status_read && read_address == MUON_SWAP_TIME_LOW)
          swap_time_high <= swap_time[31:16];
        for (int p = 0; p < 3; p++)
          if (status_read && read_address == MUON_PULSES + 12'(2 * p))
            pulses_high[p] <= pulses[p][31:16];
      end
    end

  // second read stage
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      read_data <= '0;
      last_entry <= '0;
    end else begin
      if (read_strobe && pop != '0 && popped_hit)
        last_entry <= popped;
      if (answer_load)
        read_data <= answer_word;
    end

endmodule
