module slot_manager
  import store_pkg::*;
  import digitizer_pkg::L_TRIG;
#(
  // cycles from the reference sample on pmt_data's input to the accept pulse, less one
  parameter int ACCEPT_DELAY = L_TRIG - 1
) (
  input  logic                   clk_sys,
  input  logic                   rst_sys,

  input  logic [5:0][11:0]       cap_sample,
  input  logic [2:0]             cap_dead,
  input  logic                   aux_valid,
  input  logic [1:0][11:0]       aux_sample,
  input  logic                   aux_dead,

  input  logic                   trig_accept,
  input  logic [5:0]             trig_type,
  input  logic [2:0]             trig_shape,
  input  logic [2:0][17:0]       trig_merged,
  input  logic [1:0]             trig_mult,
  input  logic                   trig_holdoff,
  input  logic [3:0]             trig_dead,
  input  logic [31:0]            ts_second,
  input  logic [26:0]            ts_count,
  input  logic [26:0]            aux_ref_count,
  input  logic                   pps_missing,
  input  logic                   pps_rejected,
  input  logic                   ts_unlocked,
  input  logic                   aux_ts_unlocked,
  input  logic [15:0]            pps_rejected_count,
  input  logic [15:0]            pps_missing_count,

  input  logic [11:0]            trace_len,
  input  logic [10:0]            pretrig_len,
  input  logic                   cfg_valid,
  input  logic                   lost_clear,

  input  logic                   link_run,
  output logic [3:0]             full_toggle,
  input  logic [3:0]             free_seen,
  output logic                   header_write,
  output header_entry_t          header_entry,
  input  logic                   header_full,

  output logic [ADDRESS_W-1:0]   pmt_address,
  output logic [ADDRESS_W-1:0]   aux_address,
  output logic [5:0][SAMPLE_W-1:0] pmt_data,
  output logic [1:0][SAMPLE_W-1:0] aux_data,
  output logic [3:0]             pmt_write,
  output logic [3:0]             aux_write,

  output logic [15:0]            lost_total,
  output logic                   lost_counted,
  output logic [15:0]            dropped_total,
  output logic [11:0]            slot_state,
  output logic                   protocol_error,
  output logic                   slot_claimed
);

  // toggles are never reset, so a reset can not make an edge
  initial full_toggle = '0;

  // input registers
  logic [1:0][SAMPLE_W-1:0] aux_word;
  logic aux_strobe;
  logic fill_strobe;
  logic aux_strobe_inverse;
  logic fill_strobe_inverse;
  logic dead_now;
  logic trigger;
  logic [5:0] type_q;
  logic [2:0] shape_q;
  logic [2:0][17:0] merged_q;
  logic [1:0] mult_q;
  logic holdoff_q;
  logic [31:0] second_q;
  logic [26:0] count_q;
  logic [26:0] aux_count_q;
  logic [3:0] dead_q;
  logic missing_q;
  logic rejected_q;
  logic unlocked_q;
  logic [15:0] rejected_count_q;
  logic [15:0] missing_count_q;
  logic valid_q;

  // link state a cycle late, a change only comes with a reset that drops every claimed slot anyway
  logic run;
  logic fifo_full;

  always_ff @(posedge clk_sys) begin
    for (int c = 0; c < 6; c++)
      pmt_data[c] <= {cap_dead[c/2], cap_dead[c/2] ? 12'd0 : cap_sample[c]};
    for (int c = 0; c < 2; c++)
      aux_word[c] <= {aux_dead, aux_dead ? 12'd0 : aux_sample[c]};
    type_q <= trig_type;
    shape_q <= trig_shape;
    merged_q <= trig_merged;
    mult_q <= trig_mult;
    holdoff_q <= trig_holdoff;
    missing_q <= pps_missing;
    rejected_q <= pps_rejected;
    second_q <= ts_second;
    count_q <= ts_count;
    aux_count_q <= aux_ref_count;
    dead_q <= trig_dead;
    unlocked_q <= ts_unlocked;
    rejected_count_q <= pps_rejected_count;
    missing_count_q <= pps_missing_count;
  end

  // The sweep waits at its start from a reset until the slots first record, so its
  // first write puts the dead word at the position before the first sample in every slot.
  logic sweeping;
  logic sweep_next;
  logic starting;

  assign sweep_next = sweeping || starting;

  always_ff @(posedge clk_sys)
    if (rst_sys)
      sweeping <= 1'b0;
    else
      sweeping <= sweep_next;

  // only a sample from the fifo is an auxiliary position, a dead cycle writes fill
  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      aux_strobe <= 1'b0;
      fill_strobe <= 1'b0;
      aux_strobe_inverse <= 1'b1;
      fill_strobe_inverse <= 1'b1;
      dead_now <= 1'b0;
      trigger <= 1'b0;
      valid_q <= 1'b0;
      run <= 1'b0;
      fifo_full <= 1'b1;
    end else begin
      aux_strobe <= aux_valid;
      fill_strobe <= aux_dead && !aux_valid && sweep_next;
      aux_strobe_inverse <= !aux_valid;
      fill_strobe_inverse <= !(aux_dead && !aux_valid && sweep_next);
      dead_now <= aux_dead;
      trigger <= trig_accept;
      valid_q <= cfg_valid;
      run <= link_run;
      fifo_full <= header_full;
    end

  // configuration, clamped
  logic [11:0] trace_length;
  logic [10:0] pretrig_length;
  logic [10:0] post_length;
  logic [12:0] post_above;
  logic [12:0] post_below;
  logic [10:0] post_pmt_start;
  logic [11:0] refill_pmt;
  logic post_pmt_none;

  always_ff @(posedge clk_sys) begin
    if (trace_len > 12'd2048)
      trace_length <= 12'd2048;
    else if (trace_len < 12'd16)
      trace_length <= 12'd16;
    else
      trace_length <= {trace_len[11:4], 4'd0};
    pretrig_length <= ({1'b0, pretrig_len} >= trace_length) ? 11'(trace_length - 1'b1) : pretrig_len;
    post_length <= 11'(trace_length - {1'b0, pretrig_length} - 1'b1);
    // from the 11-bit length, which wraps for a cycle when the trace length falls
    post_above <= {2'b0, 11'(trace_length - {1'b0, pretrig_length} - 1'b1)} + 13'd1;
    post_below <= {2'b0, 11'(trace_length - {1'b0, pretrig_length} - 1'b1)} - 13'd1;
    post_pmt_start <= (post_length > 11'(ACCEPT_DELAY)) ? 11'(post_length - ACCEPT_DELAY) : 11'd0;
    post_pmt_none <= post_length <= 11'(ACCEPT_DELAY);
    refill_pmt <= {1'b0, pretrig_length} + 12'(ACCEPT_DELAY + 1);
  end

  // write addresses
  logic [ADDRESS_W-1:0] aux_position;
  logic [ADDRESS_W-1:0] fill_address;
  logic [10:0] fill_offset;
  logic [11:0] fill_offset_ahead;
  logic fill_last;
  logic fill_first;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      pmt_address <= '0;
      aux_position <= '0;
    end else begin
      pmt_address <= pmt_address + 1'b1;
      if (aux_strobe)
        aux_position <= aux_position + 1'b1;
    end

  // While the auxiliary channels are dead, a sweep rewrites the last sample at its
  // own position and then dead words into the post_length positions ahead, so that
  // a slot released after that sample still holds it and positions which never
  // arrive read as dead. The sweep stops short of the pretrigger history.
  logic [1:0][SAMPLE_W-1:0] last_word;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      fill_offset <= '0;
      fill_offset_ahead <= 12'd1;
      fill_address <= '1;
      fill_last <= 1'b0;
      fill_first <= 1'b1;
      last_word <= {2{1'b1, 12'd0}};
    end else if (aux_strobe) begin
      fill_offset <= '0;
      fill_offset_ahead <= 12'd1;
      fill_address <= aux_position;
      fill_first <= 1'b1;
      last_word <= aux_word;
    end else if (fill_strobe) begin
      fill_offset <= fill_first ? 11'd0 : fill_offset + 1'b1;
      fill_offset_ahead <= fill_first ? 12'd1 : fill_offset_ahead + 1'b1;
      fill_first <= fill_last && !fill_first;
      fill_address <= (fill_last && !fill_first) ? aux_position - 1'b1 : fill_address + 1'b1;
      fill_last <= fill_first ? post_length <= 11'd1 : fill_offset + 11'd2 >= post_length;
    end

  assign aux_address = aux_strobe ? aux_position : fill_address;
  assign aux_data = (fill_strobe && fill_first) ? last_word : aux_word;

  // auxiliary samples written after the reference, over the last ACCEPT_DELAY cycles
  // counted a cycle ahead from the incoming strobe
  logic [ACCEPT_DELAY-1:0] aux_recent;
  logic [6:0] aux_after;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      aux_recent <= '0;
      aux_after <= '0;
    end else begin
      aux_recent <= {aux_recent[ACCEPT_DELAY-2:0], aux_strobe};
      aux_after <= aux_after - 7'(aux_recent[ACCEPT_DELAY-2]) + 7'(aux_valid);
    end

  // Auxiliary post-trigger count for a claim in the next cycle. The window count
  // moves by at most one a cycle, so the differences for the three possible moves
  // are formed side by side and this cycle's step picks one into a register.
  logic [3:0][12:0] aux_gap;
  logic [1:0] aux_step;
  logic [10:0] aux_post_start;
  logic aux_post_none;
  logic [7:0] aux_lag;

  always_comb begin
    aux_gap[3] = post_above - 13'(aux_after);
    aux_gap[2] = 13'(post_length) - 13'(aux_after);
    aux_gap[1] = post_below - 13'(aux_after);
    aux_gap[0] = post_below - 13'(aux_after) - 13'd1;
    aux_step = 2'd1 + 2'(aux_recent[ACCEPT_DELAY-2]) - 2'(aux_valid);
  end

  always_ff @(posedge clk_sys) begin
    aux_post_none <= aux_gap[aux_step][12];
    aux_post_start <= aux_gap[aux_step][12] ? 11'd0 : aux_gap[aux_step + 1'b1][10:0];
  end

  // window count plus one less the strobe, for the header arithmetic of the next cycle
  always_ff @(posedge clk_sys)
    if (rst_sys)
      aux_lag <= 8'd1;
    else
      aux_lag <= 8'(aux_after) + 8'd1 - 8'(aux_recent[ACCEPT_DELAY-2]);

  // slot table, one flag per state and slot, held when none is set
  logic [3:0] filling;
  logic [3:0] free;
  logic [3:0] post;
  logic [3:0] handed;
  logic [3:0][10:0] pmt_remaining;
  logic [3:0][10:0] aux_remaining;
  logic [3:0] pmt_done;
  logic [3:0] aux_done;
  logic [3:0] aux_closed;
  logic [3:0] sweep_started;
  logic [3:0] sweep_full;
  logic [3:0] aux_cleared;
  logic [3:0] aux_open;
  logic [3:0] aux_complete;
  logic [3:0] fill_write;
  logic [3:0] fill_allowed;
  logic [3:0] fill_room;
  logic [3:0] sample_write;
  logic [3:0][11:0] pmt_recorded;
  logic [3:0][11:0] aux_recorded;
  logic [3:0] refill_ready;
  logic link_up;

  // Inverted copies of the slot state for the write enables. Sharing the flops
  // let synthesis merge the write enables with the counters' clock enables, and
  // the merged LUTs were placed beside the trace slots, away from the counters.
  // The inversion keeps synthesis from merging the copies back.
  logic [3:0] filling_inverse;
  logic [3:0] free_inverse;
  logic [3:0] post_inverse;
  logic [3:0] pmt_done_inverse;
  logic [3:0] aux_done_inverse;
  logic [3:0] aux_closed_inverse;
  logic [3:0] write_recording;
  logic [3:0] write_aux_open;
  logic [3:0] write_fill_allowed;
  logic [3:0] write_fill;

  logic [3:0] recording;
  logic [3:0] drop_slot;
  logic [3:0] free_commit;
  logic [3:0] free_edge;
  logic [3:0] claim_slot;
  logic [1:0] chosen;
  logic claim_gate;
  logic gate_next;

  logic claim;
  logic lost;
  logic lost_refused;
  logic lost_link;
  logic lost_clear_q;
  logic [16:0] drop_add;
  logic [16:0] drop_more;
  logic [1:0] run_age;
  logic settled;
  logic counting;
  logic [3:0] dropping;
  logic [3:0] in_flight_next;
  logic settled_next;
  logic live;
  (* keep *) logic [3:0] accept_slot;
  logic [3:0] hand;

  // Claimed events not yet written, the lost count each one carries and the
  // count since the last claim. Only the power-on values clear them, because a
  // reset of clk_sys may stop its clock and must not forget an event. After any
  // link reset these events are counted as lost once the link runs again, which
  // is when the write DMA is idle and every free toggle of its last commit has
  // arrived.
  logic [3:0] in_flight;
  logic [16:0] carried [4];
  logic [16:0] carried_more [4];
  logic [3:0] free_last;
  logic [15:0] lost_pending;
  logic [16:0] lost_add;
  logic claim_q;

  initial begin
    in_flight = '0;
    free_last = '0;
    lost_pending = '0;
    lost_add = '0;
    claim_q = 1'b0;
    for (int s = 0; s < 4; s++) begin
      carried[s] = '0;
      carried_more[s] = 17'd1;
    end

    // These take the claim and loss flags at the first clk_sys edge after
    // power-up, which is the edge at which the reset first clears the flags,
    // so the flags need their reset values as power-on values too.
    claim = 1'b0;
    claim_slot = '0;
    lost_refused = 1'b0;
    lost_link = 1'b0;
    dropping = '0;
  end

  // lowest free slot of the previous cycle, still free because claims are spaced
  always_ff @(posedge clk_sys)
    chosen <= free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;

  // claim, loss and the claimed slot decided a cycle ahead from the accept pulse,
  // with valid_q, run, link_up and fifo_full as they will be in the next cycle
  // the link and fifo terms formed apart from the slot choice, each kept as a net
  (* keep *) logic link_running;
  (* keep *) logic fifo_open;
  (* keep *) logic claim_ready;
  (* keep *) logic accept_any;
  logic link_open;

  assign link_running = link_run;
  assign fifo_open = !header_full;
  assign link_open = link_running && fifo_open;
  assign claim_ready = cfg_valid && run && (link_up || starting);
  assign gate_next = claim_ready && link_open;
  assign accept_any = trig_accept && !claim && free != '0;

  always_comb
    for (int s = 0; s < 4; s++)
      accept_slot[s] = trig_accept && !claim && free[s] && (free & ((4'd1 << s) - 4'd1)) == '0;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      claim_gate <= 1'b0;
      claim <= 1'b0;
      lost_refused <= 1'b0;
      lost_link <= 1'b0;
      lost_clear_q <= 1'b0;
      claim_slot <= '0;
      starting <= 1'b0;
    end else begin
      claim_gate <= gate_next;
      claim <= accept_any && gate_next;
      // the loss in two halves, without and with the link and fifo terms
      lost_refused <= trig_accept && cfg_valid && !(accept_any && claim_ready);
      lost_link <= trig_accept && cfg_valid && !link_open;
      lost_clear_q <= lost_clear;
      for (int s = 0; s < 4; s++)
        claim_slot[s] <= accept_slot[s] && gate_next;
      // once the events left over from a link reset are counted
      starting <= settled && !starting && in_flight == '0;
    end

  assign lost = lost_refused || lost_link;

  always_comb begin
    recording = filling | free;
    for (int s = 0; s < 4; s++) begin
      aux_open[s] = recording[s] || (post[s] && !aux_done[s]);
      // a claimed slot takes fill only from the start of a sweep up to the end of its window
      fill_allowed[s] = recording[s] || (post[s] && !aux_done[s] && !aux_cleared[s]);
      fill_write[s] = recording[s] || (fill_allowed[s] && (fill_first || (sweep_started[s] && fill_room[s])));
      sample_write[s] = aux_strobe && aux_open[s] && !aux_closed[s];

      write_recording[s] = !(filling_inverse[s] && free_inverse[s]);
      pmt_write[s] = write_recording[s] || (!post_inverse[s] && pmt_done_inverse[s]);
      write_aux_open[s] = write_recording[s] || (!post_inverse[s] && aux_done_inverse[s]);
      write_fill_allowed[s] = write_recording[s] || (!post_inverse[s] && aux_done_inverse[s] && !aux_cleared[s]);
      write_fill[s] = write_recording[s] || (write_fill_allowed[s] && (fill_first || (sweep_started[s] && fill_room[s])));
      aux_write[s] = (!aux_strobe_inverse && write_aux_open[s] && aux_closed_inverse[s])
                  || (!fill_strobe_inverse && write_fill[s]);
      // a closed group waits for the sweep, or hands over as it is when the channels come back
      aux_complete[s] = aux_done[s] || (aux_closed[s] && (aux_cleared[s] || !dead_now));
      drop_slot[s] = in_flight[s] && (in_flight & ((4'd1 << s) - 4'd1)) == '0;
      free_commit[s] = free_seen[s] != free_last[s];
      free_edge[s] = link_up && free_commit[s];
      hand[s] = live && post[s] && pmt_done[s] && aux_complete[s];
    end
    slot_claimed = claim;

    // a dropped event gives back the lost count that its header carried, plus itself
    // with a lost trigger in the same cycle the sum is taken from counts kept one higher
    drop_add = '0;
    drop_more = (dropping == '0) ? 17'd1 : '0;
    for (int s = 0; s < 4; s++) begin
      drop_add |= dropping[s] ? carried[s] : '0;
      drop_more |= dropping[s] ? carried_more[s] : '0;
    end
  end

  // Counting of the events left over from a link reset, registered from the next
  // values of run, run_age, link_up and the in-flight bits. settled is run with
  // run_age at 3 and link_up low, counting adds that a bit is left, dropping picks
  // the lowest, and live is run with link_up.
  always_comb begin
    settled_next = link_run && run && run_age[1] && !starting && !link_up;
    for (int s = 0; s < 4; s++)
      in_flight_next[s] = claim_slot[s] || (in_flight[s] && !free_commit[s] && !dropping[s]);
  end

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      settled <= 1'b0;
      counting <= 1'b0;
      dropping <= '0;
      live <= 1'b0;
    end else begin
      settled <= settled_next;
      counting <= settled_next && in_flight_next != '0;
      for (int s = 0; s < 4; s++)
        dropping[s] <= settled_next && in_flight_next[s] && (in_flight_next & ((4'd1 << s) - 4'd1)) == '0;
      live <= link_run && run && (link_up || starting);
    end

  // Header entry: values registered in every cycle, so those of the claim cycle are
  // there in the next, when the entry is assembled and pushed. No enable, because
  // one would load about 230 flops.
  typedef struct packed {
    logic [1:0] slot;
    logic [5:0] trig_type;
    logic [2:0] shape;
    logic [3:0] dead;
    logic pps_missing;
    logic pps_rejected;
    logic ts_unlocked;
    logic aux_ts_unlocked;
    logic holdoff;
    logic [31:0] second;
    logic [26:0] count;
    logic [26:0] aux_count;
    logic [15:0] lost;
    logic [11:0] trace_len;
    logic [10:0] pretrig_len;
    logic [1:0] mult;
    logic [2:0][17:0] merged;
    logic [15:0] pps_rejected_count;
    logic [15:0] pps_missing_count;
  } claim_fields_t;

  logic [10:0] reference_address;
  logic [10:0] aux_reference;
  logic [12:0] aux_before;
  claim_fields_t entry_q;

  always_ff @(posedge clk_sys) begin
    header_write <= claim && !rst_sys;
    reference_address <= pmt_address - 11'(ACCEPT_DELAY);
    aux_reference <= aux_position - 11'(aux_lag);
    aux_before <= {1'b0, aux_recorded[chosen]} - 13'(aux_lag);
    entry_q.slot <= chosen;
    entry_q.trig_type <= type_q;
    entry_q.shape <= shape_q;
    entry_q.dead <= dead_q;
    entry_q.pps_missing <= missing_q;
    entry_q.pps_rejected <= rejected_q;
    entry_q.ts_unlocked <= unlocked_q;
    entry_q.aux_ts_unlocked <= aux_ts_unlocked;
    entry_q.holdoff <= holdoff_q;
    entry_q.second <= second_q;
    entry_q.count <= count_q;
    entry_q.aux_count <= aux_count_q;
    entry_q.lost <= lost_pending;
    entry_q.trace_len <= trace_length;
    entry_q.pretrig_len <= pretrig_length;
    entry_q.mult <= mult_q;
    entry_q.merged <= merged_q;
    entry_q.pps_rejected_count <= rejected_count_q;
    entry_q.pps_missing_count <= missing_count_q;
  end

  // the fifo can not fill while a slot is free, so full here means the link is down
  always_comb begin
    header_entry.slot = entry_q.slot;
    header_entry.trig_type = entry_q.trig_type;
    header_entry.shape = entry_q.shape;
    header_entry.dead = entry_q.dead;
    header_entry.pps_missing = entry_q.pps_missing;
    header_entry.pps_rejected = entry_q.pps_rejected;
    header_entry.ts_unlocked = entry_q.ts_unlocked;
    header_entry.aux_ts_unlocked = entry_q.aux_ts_unlocked;
    header_entry.holdoff = entry_q.holdoff;
    header_entry.second = entry_q.second;
    header_entry.count = entry_q.count;
    header_entry.aux_count = entry_q.aux_count;
    header_entry.lost = entry_q.lost;
    header_entry.trace_len = entry_q.trace_len;
    header_entry.pretrig_len = entry_q.pretrig_len;
    header_entry.mult = entry_q.mult;
    header_entry.merged = entry_q.merged;
    header_entry.pps_rejected_count = entry_q.pps_rejected_count;
    header_entry.pps_missing_count = entry_q.pps_missing_count;
    if (aux_before[12])
      header_entry.aux_filled = '0;
    else if (aux_before > {2'b0, entry_q.pretrig_len})
      header_entry.aux_filled = entry_q.pretrig_len;
    else
      header_entry.aux_filled = aux_before[10:0];
    header_entry.pmt_start = reference_address - entry_q.pretrig_len;
    header_entry.aux_start = aux_reference - entry_q.pretrig_len;
  end

  function automatic logic [15:0] saturate_add(logic [15:0] a, logic [16:0] b);
    logic [17:0] sum;
    sum = 18'(a) + 18'(b);
    return sum[17:16] != 2'b00 ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      filling <= '0;
      free <= '0;
      post <= '0;
      handed <= '0;
      pmt_done <= '1;
      aux_done <= '1;
      aux_closed <= '0;
      filling_inverse <= '1;
      free_inverse <= '1;
      post_inverse <= '1;
      pmt_done_inverse <= '0;
      aux_done_inverse <= '0;
      aux_closed_inverse <= '1;
      sweep_started <= '0;
      sweep_full <= '0;
      aux_cleared <= '0;
      refill_ready <= '0;
      for (int s = 0; s < 4; s++) begin
        pmt_remaining[s] <= '0;
        aux_remaining[s] <= '0;
        pmt_recorded[s] <= '0;
        aux_recorded[s] <= '0;
      end
      run_age <= '0;
      lost_total <= '0;
      lost_counted <= 1'b0;
      dropped_total <= '0;
      link_up <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      // recording and post-trigger counts, each done flag equal to its count being zero
      for (int s = 0; s < 4; s++) begin
        // The counts are read only while the slot records, so they stop at its claim,
        // and they stop at 3,072 or more, above every threshold they are compared with.
        if (recording[s] && pmt_recorded[s][11:10] != 2'b11)
          pmt_recorded[s] <= pmt_recorded[s] + 1'b1;
        if (recording[s] && aux_strobe && aux_recorded[s][11:10] != 2'b11)
          aux_recorded[s] <= aux_recorded[s] + 1'b1;
        // the auxiliary part of the refill rule is waived while the channels are dead
        refill_ready[s] <= pmt_recorded[s] >= refill_pmt && (aux_recorded[s] >= {1'b0, pretrig_length} || dead_now);
        if (post[s] && !pmt_done[s]) begin
          pmt_remaining[s] <= pmt_remaining[s] - 1'b1;
          pmt_done[s] <= pmt_remaining[s] == 11'd1;
          pmt_done_inverse[s] <= pmt_remaining[s] != 11'd1;
        end
        if (post[s] && sample_write[s]) begin
          aux_remaining[s] <= aux_remaining[s] - 1'b1;
          aux_done[s] <= aux_remaining[s] == 11'd1;
          aux_done_inverse[s] <= aux_remaining[s] != 11'd1;
        end

        // close the auxiliary group in the first dead cycle once the pmt group is complete
        if (post[s] && pmt_done[s] && !aux_done[s] && dead_now) begin
          aux_closed[s] <= 1'b1;
          aux_closed_inverse[s] <= 1'b0;
        end

        // positions ahead of the next sample that hold fill since the slot last saw a sample
        if (aux_strobe) begin
          sweep_started[s] <= 1'b0;
          sweep_full[s] <= 1'b0;
          aux_cleared[s] <= 1'b0;
        end else if (fill_strobe) begin
          if (fill_allowed[s] && fill_first)
            sweep_started[s] <= 1'b1;
          else if (fill_allowed[s] && sweep_started[s] && fill_last)
            sweep_full[s] <= 1'b1;
          // a claimed slot is cleared at the first fill position past its window
          if (sweep_full[s] || (post[s] && sweep_started[s] && !fill_first && !fill_room[s]))
            aux_cleared[s] <= 1'b1;
        end

        if (claim_slot[s]) begin
          pmt_remaining[s] <= post_pmt_start;
          aux_remaining[s] <= aux_post_start;
          pmt_done[s] <= post_pmt_none;
          aux_done[s] <= aux_post_none;
          aux_closed[s] <= 1'b0;
          pmt_done_inverse[s] <= !post_pmt_none;
          aux_done_inverse[s] <= !aux_post_none;
          aux_closed_inverse[s] <= 1'b1;
          // the window of the claim is checked by the fill enable from the next cycle on
          aux_cleared[s] <= sweep_full[s] && !aux_strobe;
        end
      end

      // count as lost, a loss in the cycle of the clear counts after it
      if (lost_clear_q)
        lost_total <= 16'(lost);
      else if (lost)
        lost_total <= saturate_add(lost_total, 17'd1);
      lost_counted <= lost && (lost_clear_q || lost_total != 16'hFFFF);

      // link age, the free toggles of a commit during a link reset arrive before it counts
      if (!run)
        run_age <= '0;
      else if (run_age != 2'd3)
        run_age <= run_age + 1'b1;

      // free toggles, an edge outside HANDED is a protocol error
      for (int s = 0; s < 4; s++)
        if (free_edge[s] && !handed[s])
          protocol_error <= 1'b1;

      // state, the cases of one slot exclude each other while the link runs
      for (int s = 0; s < 4; s++)
        if (!run) begin
          // link down: stop every slot, the claimed ones are counted when it runs again
          filling[s] <= 1'b0;
          free[s] <= 1'b0;
          post[s] <= 1'b0;
          handed[s] <= 1'b0;
          filling_inverse[s] <= 1'b1;
          free_inverse[s] <= 1'b1;
          post_inverse[s] <= 1'b1;
        end else if (starting) begin
          filling[s] <= 1'b1;
          free[s] <= 1'b0;
          filling_inverse[s] <= 1'b0;
          free_inverse[s] <= 1'b1;
          pmt_recorded[s] <= '0;
          aux_recorded[s] <= '0;
          refill_ready[s] <= 1'b0;
          sweep_started[s] <= 1'b0;
          sweep_full[s] <= 1'b0;
          aux_cleared[s] <= 1'b0;
          aux_closed[s] <= 1'b0;
          aux_closed_inverse[s] <= 1'b1;
        end else if (free_edge[s] && handed[s]) begin
          handed[s] <= 1'b0;
          filling[s] <= 1'b1;
          filling_inverse[s] <= 1'b0;
          pmt_recorded[s] <= '0;
          aux_recorded[s] <= '0;
          refill_ready[s] <= 1'b0;
          sweep_started[s] <= 1'b0;
          sweep_full[s] <= 1'b0;
          aux_cleared[s] <= 1'b0;
          aux_closed[s] <= 1'b0;
          aux_closed_inverse[s] <= 1'b1;
        end else if (claim_slot[s]) begin
          free[s] <= 1'b0;
          post[s] <= 1'b1;
          free_inverse[s] <= 1'b1;
          post_inverse[s] <= 1'b0;
        end else if (hand[s]) begin
          // hand over a complete slot
          post[s] <= 1'b0;
          handed[s] <= 1'b1;
          post_inverse[s] <= 1'b1;
        end else if (filling[s] && refill_ready[s]) begin
          // refill rule, from the counts of the previous cycle
          filling[s] <= 1'b0;
          free[s] <= 1'b1;
          filling_inverse[s] <= 1'b1;
          free_inverse[s] <= 1'b0;
        end

      if (counting)
        dropped_total <= saturate_add(dropped_total, 17'd1);
      if (!run)
        link_up <= 1'b0;
      else if (starting)
        link_up <= 1'b1;
    end

  // Room for fill in a claimed slot (fill_offset below aux_remaining), registered
  // from the next values of both counts so that no compare sits before the write
  // enables. The offset of the next cycle is zero, fill_offset_ahead or fill_offset,
  // picked by restart and step flags that are themselves registered a cycle ahead.
  // A POST slot never records, so its last auxiliary sample needs no recording term.
  logic fill_first_next;
  logic fill_restart;
  logic fill_step;
  logic [11:0] fill_next;
  (* keep *) logic claim_room;
  (* keep *) logic [3:0] room_kept;

  always_comb
    fill_first_next = aux_strobe || (fill_strobe ? fill_last && !fill_first : fill_first);

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      fill_restart <= 1'b0;
      fill_step <= 1'b0;
    end else begin
      fill_restart <= aux_valid || (aux_dead && sweep_next && fill_first_next);
      fill_step <= aux_dead && !aux_valid && sweep_next && !fill_first_next;
    end

  always_comb begin
    fill_next = fill_step ? fill_offset_ahead : fill_restart ? 12'd0 : 12'(fill_offset);
    claim_room = fill_next < 12'(aux_post_start);
    for (int s = 0; s < 4; s++)
      if (fill_restart || fill_step)
        room_kept[s] = fill_next < 12'(aux_remaining[s])
                    && !(aux_strobe && post[s] && !aux_closed[s] && aux_remaining[s] == 11'd1);
      else
        room_kept[s] = fill_room[s];
  end

  always_ff @(posedge clk_sys)
    for (int s = 0; s < 4; s++)
      if (rst_sys)
        fill_room[s] <= 1'b0;
      else
        fill_room[s] <= claim_slot[s] ? claim_room : room_kept[s];

  // The full toggle apart from the state chain. hand excludes every earlier case
  // of the chain, because live holds link_up, which starting never does, and a
  // POST slot is neither HANDED nor claimed.
  always_ff @(posedge clk_sys)
    for (int s = 0; s < 4; s++)
      if (!rst_sys && hand[s])
        full_toggle[s] <= ~full_toggle[s];

  // events in flight and lost counts, through every reset
  always_ff @(posedge clk_sys) begin
    free_last <= free_seen;
    in_flight <= in_flight_next;
    for (int s = 0; s < 4; s++)
      if (claim_slot[s]) begin
        carried[s] <= lost_pending + 1'b1;
        carried_more[s] <= 17'(lost_pending) + 17'd2;
      end

    // added a cycle late, which is safe because accept pulses are at least 2 cycles apart
    claim_q <= claim;
    lost_add <= lost ? drop_more : drop_add;
    lost_pending <= saturate_add(claim_q ? 16'd0 : lost_pending, lost_add);
  end

  always_comb
    for (int s = 0; s < 4; s++)
      slot_state[3*s +: 3] = handed[s] ? SLOT_HANDED : post[s] ? SLOT_POST : free[s] ? SLOT_FREE
                           : filling[s] ? SLOT_FILLING : SLOT_HELD;

`ifndef SYNTHESIS
  always_ff @(posedge clk_sys)
    assert (!(trig_accept && trigger)) else $error("trig_accept in two consecutive cycles");

  always_ff @(posedge clk_sys)
    if (!rst_sys && link_up)
      for (int s = 0; s < 4; s++)
        assert (!(free_seen[s] != free_last[s] && !handed[s]))
          else $error("free toggle for slot %0d in state %0d", s, slot_state[3*s +: 3]);

  // The free toggle of a commit made while the link was down must arrive before
  // the event of its slot is counted as dropped, else that event is written and
  // lost at once. Checked in every cycle, through resets.
  always_ff @(posedge clk_sys)
    for (int s = 0; s < 4; s++)
      assert (!(free_commit[s] && (!in_flight[s] || dropping[s])))
        else $error("free toggle for slot %0d after its event was counted as dropped", s);

  // pipelined decisions against what they stand for
  logic [10:0] post_length_last;
  logic started = 1'b0;

  always_ff @(posedge clk_sys) begin
    post_length_last <= post_length;
    started <= !rst_sys;
  end

  always_ff @(posedge clk_sys)
    if (!rst_sys) begin
      if (started)
        assert (aux_post_start == (post_length_last > 11'(aux_after) ? 11'(post_length_last - aux_after) : 11'd0) &&
                aux_post_none == (aux_post_start == '0))
          else $error("auxiliary post-trigger count differs from its window");
      assert (aux_strobe_inverse == !aux_strobe && fill_strobe_inverse == !fill_strobe)
        else $error("strobe copies differ");
      assert (fill_restart == (aux_strobe || (fill_strobe && fill_first)) && fill_step == (fill_strobe && !fill_first))
        else $error("fill restart and step differ from the strobes");
      assert (claim_gate == (valid_q && run && link_up && !fifo_full))
        else $error("claim gate differs from its inputs");
      assert (settled == (run && run_age == 2'd3 && !link_up) && counting == (settled && in_flight != '0) &&
              dropping == (counting ? drop_slot : 4'd0) && live == (run && link_up))
        else $error("counting registers differ from the link state");
      for (int s = 0; s < 4; s++) begin
        assert (pmt_done[s] == (pmt_remaining[s] == '0) && aux_done[s] == (aux_remaining[s] == '0))
          else $error("done flag of slot %0d differs from its count", s);
        assert (fill_room[s] == (fill_offset < aux_remaining[s]) && fill_offset_ahead == 12'(fill_offset) + 12'd1)
          else $error("fill room of slot %0d differs from its counts", s);
        assert (4'(filling[s]) + 4'(free[s]) + 4'(post[s]) + 4'(handed[s]) <= 4'd1)
          else $error("slot %0d in two states", s);
        assert ({filling_inverse[s], free_inverse[s], post_inverse[s], pmt_done_inverse[s],
                 aux_done_inverse[s], aux_closed_inverse[s]} ==
                ~{filling[s], free[s], post[s], pmt_done[s], aux_done[s], aux_closed[s]})
          else $error("write enable copies of slot %0d differ from the slot state", s);
        assert (pmt_write[s] == (recording[s] || (post[s] && !pmt_done[s])) &&
                aux_write[s] == (sample_write[s] || (fill_strobe && fill_write[s])))
          else $error("write enables of slot %0d differ from the slot state", s);
        assert (!(fill_strobe && !fill_first && post[s] && aux_write[s]) || fill_offset < aux_remaining[s])
          else $error("fill of slot %0d outside its window", s);
        assert (!(link_up && post[s] && pmt_done[s] && aux_closed[s] && !aux_cleared[s] && !aux_done[s] && !dead_now))
          else $warning("slot %0d handed over before its fill was complete", s);
      end
    end
`endif

endmodule
