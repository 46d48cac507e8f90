module muon_channel
  import muon_pkg::*;
#(
  parameter logic [1:0] PMT = 2'd0
) (
  input  logic                     clk_sys,
  input  logic                     rst_sys,

  input  logic [17:0]              sample_in,
  input  logic                     dead_in,

  input  logic                     enable,
  input  logic [17:0]              threshold,
  input  logic [3:0]               pre_samples,
  input  logic [6:0]               window_length,
  input  logic [3:0]               charge_shift,
  input  logic [3:0]               peak_shift,
  input  logic [15:0]              charge_mask,
  input  logic [16:0]              peak_mask,
  input  logic [31:0]              time_stamp,

  input  logic                     pop,
  output logic                     pop_hit,
  output logic [ENTRY_W-1:0]       pop_data,
  output logic [FIFO_ADDRESS_W:0]  fifo_words,

  output logic                     window_done,
  output logic                     window_overflow,
  output logic                     window_abort,

  output logic                     update_valid,
  output logic [CHARGE_BIN_W-1:0]  charge_bin,
  output logic [PEAK_BIN_W-1:0]    peak_bin
);

  localparam int TAPS = MAX_PRE + 1;
  localparam int FRACTION = BASELINE_FRACTION;

  // configuration limits
  logic [6:0] length_limit;
  logic [3:0] pre_limit;
  logic [FIFO_ADDRESS_W:0] space_limit;

  always_ff @(posedge clk_sys) begin
    if (window_length == 7'd0)
      length_limit <= 7'd1;
    else if (window_length > 7'(MAX_LENGTH))
      length_limit <= 7'(MAX_LENGTH);
    else
      length_limit <= window_length;
    pre_limit <= (7'(pre_samples) < length_limit) ? pre_samples : 4'(length_limit - 7'd1);
    space_limit <= 11'(FIFO_DEPTH) - 11'(length_limit) - 11'(HEADER_ENTRIES);
  end

  // input and threshold
  logic [17:0] sample1;
  logic        dead1;
  logic [17:0] sample2;
  logic        dead2;
  logic        above2;
  logic        above_last;
  logic [18:0] threshold_margin;

  assign threshold_margin = {1'b0, threshold} - {1'b0, sample1};

  always_ff @(posedge clk_sys) begin
    sample1 <= sample_in;
    dead1 <= dead_in;
    sample2 <= sample1;
    dead2 <= dead1;
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      above2 <= 1'b0;
      above_last <= 1'b0;
    end else begin
      above2 <= !dead1 && threshold_margin[18];
      above_last <= above2;
    end

  // pre-sample delay line, dead flag in bit 18
  logic [18:0] line [1:TAPS];

  always_ff @(posedge clk_sys) begin
    line[1] <= {dead2, sample2};
    for (int k = 2; k <= TAPS; k++)
      line[k] <= line[k-1];
  end

  // window control, the fifo space is registered, so a window occupies its channel one cycle
  // past the commit of its last entry
  logic        busy;
  logic [6:0]  index;
  logic [6:0]  entries;
  logic [6:0]  emit_last;
  logic [6:0]  busy_last;
  logic        emitting;
  logic [3:0]  tap;
  logic        recording;
  logic        lost_pending;
  logic [31:0] stamp;
  logic [23:0] baseline;
  logic        baseline_round;
  logic        baseline_valid;
  logic [23:0] window_baseline;

  logic [FIFO_ADDRESS_W:0] write_pointer;
  logic [FIFO_ADDRESS_W:0] read_pointer;
  logic [FIFO_ADDRESS_W:0] used;
  logic [FIFO_ADDRESS_W:0] used_added;
  logic [FIFO_ADDRESS_W:0] used_added_less;
  logic [FIFO_ADDRESS_W:0] used_less;
  logic [FIFO_ADDRESS_W+1:0] room_margin;

  logic start;
  logic room;
  logic room_ready;
  logic emit;
  logic emit_record;
  logic [6:0] emit_index;
  logic       emit_sample;
  logic [18:0] tapped;

  assign start = enable && above2 && !above_last && !busy;
  assign emit = start || emitting;
  assign room = room_ready;
  assign emit_record = start ? room : recording;
  assign emit_index = index;
  assign emit_sample = emit_index[6:2] != '0 || emit_index[1:0] == 2'd3;
  // the tap is selected in two steps, each reading one stage nearer the input, so that
  // tapped follows the sample PRE entries ahead of the current one by two cycles
  logic [3:0][18:0] tap_group;

  always_ff @(posedge clk_sys) begin
    for (int g = 0; g < 4; g++)
      case (tap[1:0])
        2'd0: tap_group[g] <= line[1 + 4 * g];
        2'd1: tap_group[g] <= line[2 + 4 * g];
        2'd2: tap_group[g] <= line[3 + 4 * g];
        default: tap_group[g] <= line[4 + 4 * g];
      endcase
    tapped <= tap_group[tap[3:2]];
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      busy <= 1'b0;
      emitting <= 1'b0;
      index <= '0;
      recording <= 1'b0;
      lost_pending <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      emitting <= 1'b1;
      index <= 7'd1;
      recording <= room;
      lost_pending <= !room;
    end else if (busy) begin
      if (index == emit_last)
        emitting <= 1'b0;
      if (index == busy_last) begin
        busy <= 1'b0;
        index <= '0;
      end else
        index <= index + 7'd1;
    end

  always_ff @(posedge clk_sys)
    if (start) begin
      entries <= length_limit + 7'(HEADER_ENTRIES);
      emit_last <= length_limit + 7'(HEADER_ENTRIES - 1);
      busy_last <= length_limit + 7'(WINDOW_OVERHEAD);
      tap <= pre_limit;
      stamp <= time_stamp;
      window_baseline <= baseline;
    end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)
      window_overflow <= 1'b0;
    else
      window_overflow <= start && !room;

  // baseline follows idle live samples below threshold, rounded to the nearest step
  // b + ((64 s - b + 32) >>> 6) is b + s - (b >> 6) - (b[5:0] > 32), which is added as
  // one carry-save row and one carry chain because the loop has a single cycle. The
  // rounding bit is registered with b, from the low bits of the value that b takes.
  logic [23:0] baseline_sum;
  logic [23:0] baseline_carry;
  logic [23:0] baseline_next;
  logic [23:0] operand_sample;
  logic [23:0] operand_fraction;

  assign operand_sample = 24'(sample2);
  assign operand_fraction = ~24'(baseline[23:FRACTION]);
  assign baseline_sum = baseline ^ operand_sample ^ operand_fraction;
  assign baseline_carry = (baseline & operand_sample) | (baseline & operand_fraction)
                          | (operand_sample & operand_fraction);
  assign baseline_next = baseline_sum + {baseline_carry[22:0], baseline_round};

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      baseline <= '0;
      baseline_round <= 1'b1;
      baseline_valid <= 1'b0;
    end else if (!dead2 && !above2 && !busy) begin
      baseline_valid <= 1'b1;
      if (baseline_valid) begin
        baseline <= baseline_next;
        baseline_round <= !(baseline_next[5:0] > 6'd32);
      end else begin
        baseline <= {sample2, 6'd0};
        baseline_round <= 1'b1;
      end
    end

  // entry stage
  logic                      w_write;
  logic                      w_sample;
  logic                      w_first;
  logic                      w_last;
  logic                      w_dead;
  logic                      w_dead_seen;
  logic                      w_recording;
  logic [FIFO_ADDRESS_W-1:0] w_address;
  logic [ENTRY_W-1:0]        w_data;
  logic [6:0]                w_entries;
  logic [6:0]                w_entries_less;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      w_write <= 1'b0;
      w_sample <= 1'b0;
      w_first <= 1'b0;
      w_last <= 1'b0;
    end else begin
      w_write <= emit && emit_record;
      w_sample <= emit && emit_sample;
      w_first <= emit && emit_index == 7'(HEADER_ENTRIES);
      w_last <= emitting && index == emit_last;
    end

  always_ff @(posedge clk_sys) begin
    w_address <= FIFO_ADDRESS_W'(write_pointer) + FIFO_ADDRESS_W'(emit_index);
    w_dead <= tapped[18];
    w_recording <= emit_record;
    w_entries <= entries;
    w_entries_less <= emit_last;
    if (emit_sample)
      w_data <= tapped[17:0];
    else
      case (emit_index[1:0])
        2'd0: w_data <= {2'b00, HEADER_MARKER, PMT, lost_pending, 2'b00, length_limit};
        2'd1: w_data <= {2'b00, stamp[15:0]};
        default: w_data <= {2'b00, stamp[31:16]};
      endcase
  end

  always_ff @(posedge clk_sys)
    if (w_sample)
      w_dead_seen <= (w_first ? 1'b0 : w_dead_seen) | w_dead;

  logic window_dead;
  assign window_dead = (!w_first && w_dead_seen) || w_dead;

  // commit or discard at the last entry
  logic       read_moved;
  logic [1:0] settle;
  logic       empty;

  // the head register needs two cycles after a pop or after the first commit into an empty fifo
  assign read_moved = pop && pop_hit;

  // occupancy kept as a count of its own, so the space compare has one carry chain. The
  // sums are formed ahead of the commit and the pop, which comes late from the read address.
  logic commit;

  assign commit = w_last && w_recording && !window_dead;
  assign used_added = used + 11'(w_entries);
  assign used_added_less = used + 11'(w_entries_less);
  assign used_less = used - 1'b1;
  assign room_margin = {1'b0, space_limit} - {1'b0, used};
  assign pop_hit = settle == 2'd2;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      write_pointer <= '0;
      used <= '0;
      read_pointer <= '0;
      settle <= '0;
      empty <= 1'b1;
      room_ready <= 1'b0;
      fifo_words <= '0;
      window_done <= 1'b0;
      window_abort <= 1'b0;
    end else begin
      window_done <= commit;
      window_abort <= w_last && window_dead;
      if (commit)
        write_pointer <= write_pointer + 11'(w_entries);
      if (read_moved)
        used <= commit ? used_added_less : used_less;
      else if (commit)
        used <= used_added;
      if (read_moved)
        read_pointer <= read_pointer + 1'b1;
      empty <= used == '0;
      room_ready <= !room_margin[FIFO_ADDRESS_W+1];
      fifo_words <= used;
      if (read_moved || empty)
        settle <= '0;
      else if (settle != 2'd2)
        settle <= settle + 1'b1;
    end


  // window memory, one ebr, with the head entry kept in a register behind it
  (* no_rw_check *) logic [ENTRY_W-1:0] memory [FIFO_DEPTH];
  logic [ENTRY_W-1:0] memory_q;

  always_ff @(posedge clk_sys)
    if (w_write)
      memory[w_address] <= w_data;

  always_ff @(posedge clk_sys) begin
    memory_q <= memory[read_pointer[FIFO_ADDRESS_W-1:0]];
    pop_data <= memory_q;
  end

  // charge and peak, relative to the window baseline in sixty-fourths
  logic               d_valid;
  logic               d_first;
  logic               d_last;
  logic               d_live;
  logic signed [25:0] d_diff;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      d_valid <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= w_sample;
      d_last <= w_last;
    end

  always_ff @(posedge clk_sys) begin
    d_first <= w_first;
    d_live <= !window_dead;
    d_diff <= $signed({2'b00, w_data, 6'd0}) - $signed({2'b00, window_baseline});
  end

  logic signed [31:0] sum;
  logic signed [25:0] highest;
  logic               a_last;
  logic               a_live;

  logic [26:0] highest_margin;

  assign highest_margin = 27'(highest) - 27'(d_diff);

  always_ff @(posedge clk_sys)
    if (d_valid) begin
      sum <= (d_first ? 32'sd0 : sum) + 32'(d_diff);
      highest <= (d_first || highest_margin[26]) ? d_diff : highest;
    end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)
      a_last <= 1'b0;
    else
      a_last <= d_valid && d_last;

  always_ff @(posedge clk_sys)
    a_live <= d_live;

  // bins
  logic               e1_valid;
  logic signed [31:0] e1_charge;
  logic signed [31:0] e1_peak;
  logic               e2_valid;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      e1_valid <= a_last && a_live;
      e2_valid <= e1_valid;
      update_valid <= e2_valid;
    end

  // a field of the value selected by the shift, full scale when a bit at or above the field's
  // top is set, found as the or of the upper bits under the mask of the shift (bit j set
  // for j >= shift), which comes decoded with the shifts

  logic                    e2_charge_negative;
  logic                    e2_charge_full;
  logic [CHARGE_BIN_W-1:0] e2_charge_field;
  logic                    e2_peak_negative;
  logic                    e2_peak_full;
  logic [PEAK_BIN_W-1:0]   e2_peak_field;

  always_ff @(posedge clk_sys) begin
    e1_charge <= sum;
    e1_peak <= 32'(highest);

    e2_charge_negative <= e1_charge[31];
    e2_charge_full <= (e1_charge[31:FRACTION + CHARGE_BIN_W] & charge_mask) != '0;
    e2_charge_field <= CHARGE_BIN_W'(e1_charge[FRACTION + 32'(charge_shift) +: CHARGE_BIN_W]);
    e2_peak_negative <= e1_peak[31];
    e2_peak_full <= (e1_peak[31:FRACTION + PEAK_BIN_W] & peak_mask) != '0;
    e2_peak_field <= PEAK_BIN_W'(e1_peak[FRACTION + 32'(peak_shift) +: PEAK_BIN_W]);

    if (e2_charge_negative)
      charge_bin <= '0;
    else if (e2_charge_full)
      charge_bin <= '1;
    else
      charge_bin <= e2_charge_field;

    if (e2_peak_negative)
      peak_bin <= '0;
    else if (e2_peak_full)
      peak_bin <= '1;
    else
      peak_bin <= e2_peak_field;
  end

endmodule
