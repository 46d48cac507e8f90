module trigger_unit
  import digitizer_pkg::*;
#(
  parameter int INPUT_STAGES = 0,
  parameter int PIN_STAGES = 0,
  parameter int RELEASE = 1
) (
  input  logic                          clk_sys,
  input  logic                          rst_sys,
  input  sys_config_t                   cfg,
  input  logic                          cfg_valid,
  input  logic                          cfg_update,

  input  logic [PMTS-1:0][MERGED_W-1:0] merged,
  input  logic [PMTS-1:0]               pmt_dead,
  input  logic                          aux_cal_valid,
  input  logic [1:0][11:0]              aux_cal,
  input  logic                          aux_cal_dead,
  input  logic                          soft_trigger,
  input  logic [PMTS-1:0]               shape_candidate,
  input  logic [1:0]                    shape_coinc,
  input  logic [6:0]                    shape_stretch,
  input  logic                          shape_load_done,
  input  logic                          trig_out_enable,
  input  logic                          counters_clear,

  output logic                          trig_accept,
  output logic [5:0]                    trig_type,
  output logic [PMTS-1:0]               trig_shape,
  output logic                          trig_holdoff,
  output logic [PMTS-1:0][MERGED_W-1:0] trig_merged,
  output logic [1:0]                    trig_mult,
  output logic [3:0]                    trig_dead,
  output logic                          trig_ref_aux,
  output logic [11:0]                   trig_trace_len,
  output logic [10:0]                   trig_pretrig_len,
  output logic                          trig_out,
  output logic [31:0]                   trigger_count,
  output logic [31:0]                   shape_count,
  output logic [15:0]                   holdoff_count
);

  // every offset below counts clk_sys cycles from the reference cycle c_ref,
  // the cycle in which the reference sample is on the capture output. Merged
  // samples reach the ports at L_MERGE and the logic behind the input stages at
  // MERGE_IN. A type decides at its DECIDE offset and is padded to ALIGN_STAGE,
  // where the holdoff merge takes TRIG_HOLDOFF + 1 cycles. The accept leaves the
  // merge at L_TRIG - 1 - PIN_STAGES, and the pin stages and the output delay of
  // the accept fields bring trig_accept to L_TRIG - 1 and trig_out to L_TRIG.
  localparam int MERGE_IN = L_MERGE + INPUT_STAGES;
  localparam int DECIDE_SOFT = 1;
  localparam int DECIDE_AUX = MERGE_IN + 2;
  localparam int DECIDE_T1 = MERGE_IN + 4;
  localparam int DECIDE_MULT = MERGE_IN + 4;
  localparam int DECIDE_TOT = MERGE_IN + 5;
  localparam int SHAPE_IN = SHAPE_RESERVE;
  localparam int DECIDE_SHAPE = SHAPE_IN + 4;
  localparam int SHAPE_TAPS = 28;
  localparam int ALIGN_STAGE = L_TRIG - TRIG_HOLDOFF - 2 - PIN_STAGES;
  localparam int REFERENCE_IN = MERGE_IN + 2;

  if (INPUT_STAGES < 0 || INPUT_STAGES > 3 || PIN_STAGES < 0 || PIN_STAGES > 3) begin : bad_stages
    $error("trigger_unit takes 0 to 3 input stages and 0 to 3 pin stages");
  end

  if (DECIDE_SHAPE >= ALIGN_STAGE || DECIDE_TOT >= ALIGN_STAGE) begin : late_type
    $error("a trigger type decides after the alignment stage");
  end

  // input stages
  // they carry the merge outputs across the device. Only the valid strobe is
  // cleared, as aux_sample_valid is, so that no sample from before the reset is
  // taken as an auxiliary sample after it.
  logic [PMTS-1:0][MERGED_W-1:0] merged_in;
  logic [PMTS-1:0] pmt_dead_in;
  logic aux_valid_in, aux_dead_in;
  logic [1:0][11:0] aux_cal_in;

  if (INPUT_STAGES == 0) begin : direct_input
    assign merged_in = merged;
    assign pmt_dead_in = pmt_dead;
    assign aux_valid_in = aux_cal_valid;
    assign aux_cal_in = aux_cal;
    assign aux_dead_in = aux_cal_dead;
  end else begin : input_stage
    logic [INPUT_STAGES-1:0][PMTS*MERGED_W+PMTS+25-1:0] carry;
    logic [INPUT_STAGES-1:0] valid_carry;

    // kept, because the muon unit registers the same merge outputs and synthesis
    // would otherwise share one set of flops between the two far apart
    (* keep *)
    always_ff @(posedge clk_sys) begin
      carry[0] <= {merged, pmt_dead, aux_cal, aux_cal_dead};
      for (int k = 1; k < INPUT_STAGES; k++)
        carry[k] <= carry[k-1];
    end

    always_ff @(posedge clk_sys)
      if (rst_sys)
        valid_carry <= '0;
      else begin
        valid_carry[0] <= aux_cal_valid;
        for (int k = 1; k < INPUT_STAGES; k++)
          valid_carry[k] <= valid_carry[k-1];
      end

    assign {merged_in, pmt_dead_in, aux_cal_in, aux_dead_in} = carry[INPUT_STAGES-1];
    assign aux_valid_in = valid_carry[INPUT_STAGES-1];
  end

  function automatic logic [1:0] live_count(input logic [PMTS-1:0] live);
    return 2'(live[0]) + 2'(live[1]) + 2'(live[2]);
  endfunction

  // required count is min(programmed, live), at least 1, and nothing with no live pmt
  function automatic logic [1:0] coincidence_need(input logic [PMTS-1:0] live, input logic [1:0] programmed);
    logic [1:0] present;
    logic [1:0] required;
    present = live_count(live);
    required = (programmed == 2'd0) ? 2'd1 : programmed;
    return (required > present) ? present : required;
  endfunction

  function automatic logic coincidence(input logic [PMTS-1:0] on, input logic [PMTS-1:0] live,
                                       input logic [1:0] programmed);
    return live != '0 && live_count(on & live) >= coincidence_need(live, programmed);
  endfunction

  // compares as a subtraction, which maps to one carry chain
  function automatic logic above(input logic [17:0] value, input logic [17:0] limit);
    return 1'((19'(limit) - 19'(value)) >> 18);
  endfunction

  // one step of a hit stretch: {on, samples left}, a hit restarting the count
  function automatic logic [6:0] stretch_step(input logic hit, input logic [5:0] previous, input logic [5:0] last);
    if (hit)
      return {1'b1, last};
    else if (previous != 6'd0)
      return {1'b1, previous - 6'd1};
    else
      return 7'd0;
  endfunction

  function automatic logic [9:0] clamp_length(input logic [9:0] value);
    if (value == 10'd0)
      return 10'd1;
    else if (value > 10'd512)
      return 10'd512;
    else
      return value;
  endfunction

  // configuration copy in flight
  // restart[k] is high in cycle u + k for a copy arriving in cycle u. A field used
  // at offset s is loaded on restart[s - 1], so every sample of the old copy is
  // finished with the old values and every sample from c_ref = u on sees the new.
  // The fields are also loaded in reset, where cfg holds the register reset values.
  localparam int RESTART_LAST = L_TRIG - 2;
  logic [RESTART_LAST:0] restart;
  logic [RESTART_LAST:1] restart_pipe;

  // reset copies
  // Registers whose next value after reset is their reset value anyway take a
  // registered copy of rst_sys, which keeps every control net near 64 loads. The
  // copies need rst_sys held for two cycles or more. Registers that see a port in
  // the first cycle after reset, and those that drive trig_accept, trig_type,
  // trig_holdoff and trig_out, keep rst_sys itself.
  logic reset_restart, reset_candidate, reset_count;

  (* keep *)
  always_ff @(posedge clk_sys)
    reset_restart <= rst_sys;

  (* keep *)
  always_ff @(posedge clk_sys)
    reset_candidate <= rst_sys;

  (* keep *)
  always_ff @(posedge clk_sys)
    reset_count <= rst_sys;

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      restart_pipe[1] <= 1'b0;
    else
      restart_pipe[1] <= restart[0];

    if (reset_restart)
      restart_pipe[RESTART_LAST:2] <= '0;
    else
      restart_pipe[RESTART_LAST:2] <= restart[RESTART_LAST-1:1];
  end

  assign restart = {restart_pipe, cfg_update};

  // late fields
  // Fields used 48 or more cycles after their copy arrives would be read from a port that a
  // later copy may already have changed, since copies can arrive about 10 cycles apart. Each
  // copy's late fields therefore wait in a queue, and every user reads its own entry when its
  // restart bit fires. Eight entries cover copies down to 9 cycles apart over L_TRIG - 2.
  localparam int LATE_QUEUE = 8;

  logic late_enable_queue [LATE_QUEUE];
  logic [6:0] late_stretch_queue [LATE_QUEUE];
  logic [1:0] late_coinc_queue [LATE_QUEUE];
  logic [22:0] late_trace_queue [LATE_QUEUE];
  logic [2:0] late_write, late_stretch, late_coinc, late_enable, late_trace;
  logic late_enable_value;
  logic [6:0] late_stretch_value;
  logic [1:0] late_coinc_value;
  logic [22:0] late_trace_value;

  // the copy's values are on cfg from the cycle after cfg_update, as restart[1] is
  always_ff @(posedge clk_sys)
    if (restart[1]) begin
      late_enable_queue[late_write] <= cfg.run && cfg.trig_mask[TYPE_SHAPE];
      late_stretch_queue[late_write] <= shape_stretch;
      late_coinc_queue[late_write] <= shape_coinc;
      late_trace_queue[late_write] <= {cfg.trace_len, cfg.pretrig_len};
    end

  assign late_enable_value = late_enable_queue[late_enable];
  assign late_stretch_value = late_stretch_queue[late_stretch];
  assign late_coinc_value = late_coinc_queue[late_coinc];
  assign late_trace_value = late_trace_queue[late_trace];

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      late_write <= '0;
      late_stretch <= '0;
      late_coinc <= '0;
      late_enable <= '0;
      late_trace <= '0;
    end else begin
      late_write <= late_write + 3'(restart[1]);
      late_stretch <= late_stretch + 3'(restart[SHAPE_IN]);
      late_coinc <= late_coinc + 3'(restart[SHAPE_IN+1]);
      late_enable <= late_enable + 3'(restart[DECIDE_SHAPE-2]);
      late_trace <= late_trace + 3'(restart[L_TRIG-2]);
    end

  logic [17:0] threshold_t1, threshold_tot, threshold_mult;
  logic [11:0] threshold_aux;
  logic [1:0] aux_enable;
  logic [8:0] window_read;
  logic [9:0] occupancy;
  logic [5:0] stretch_last;
  logic [1:0] coinc_t1, coinc_mult, coinc_tot;
  logic enable_aux, enable_t1, enable_mult, enable_tot, enable_shape;

  always_ff @(posedge clk_sys) begin
    logic [6:0] stretch;

    if (rst_sys || restart[MERGE_IN-2])
      window_read <= 9'(clamp_length(cfg.tot_window));

    if (rst_sys || restart[MERGE_IN-1]) begin
      threshold_t1 <= cfg.t1_threshold;
      threshold_tot <= cfg.tot_threshold;
      threshold_mult <= cfg.mult_threshold;
      threshold_aux <= cfg.aux_threshold;
      aux_enable <= cfg.aux_enable;
    end

    if (rst_sys || restart[MERGE_IN]) begin
      stretch = cfg.t1_stretch;
      if (stretch == 7'd0)
        stretch = 7'd1;
      else if (stretch > 7'd64)
        stretch = 7'd64;
      stretch_last <= 6'(stretch - 7'd1);
    end

    if (rst_sys || restart[MERGE_IN+1]) begin
      coinc_t1 <= cfg.t1_coinc;
      coinc_mult <= cfg.mult_coinc;
      occupancy <= clamp_length(cfg.tot_occupancy);
    end

    if (rst_sys || restart[MERGE_IN+2])
      coinc_tot <= cfg.tot_coinc;

    if (rst_sys) begin
      trig_trace_len <= cfg.trace_len;
      trig_pretrig_len <= cfg.pretrig_len;
    end else if (restart[L_TRIG-2]) begin
      {trig_trace_len, trig_pretrig_len} <= late_trace_value;
    end
  end

  // type enables, cleared at once when the configuration is withdrawn
  always_ff @(posedge clk_sys)
    if (reset_candidate || !cfg_valid) begin
      enable_aux <= 1'b0;
      enable_t1 <= 1'b0;
      enable_mult <= 1'b0;
      enable_tot <= 1'b0;
      enable_shape <= 1'b0;
    end else begin
      if (restart[DECIDE_AUX-2])
        enable_aux <= cfg.run && cfg.trig_mask[TYPE_AUX];
      if (restart[DECIDE_T1-2]) begin
        enable_t1 <= cfg.run && cfg.trig_mask[TYPE_T1];
        enable_mult <= cfg.run && cfg.trig_mask[TYPE_MULT];
      end
      if (restart[DECIDE_TOT-2])
        enable_tot <= cfg.run && cfg.trig_mask[TYPE_TOT];
      if (restart[DECIDE_SHAPE-2])
        enable_shape <= late_enable_value;
    end

  // coefficient set of release 2
  // A type gives a candidate only when a coefficient load l came before its reference cycle,
  // l + 1 <= c_ref. ready is high from l + 1 and age counts the cycles since, so the type that
  // decides in cycle c_ref + D checks age >= D - 1 a cycle ahead in a register of its own.
  logic ready_soft, ready_aux, ready_t1, ready_tot, ready_shape;

  if (RELEASE == 2) begin : coefficient_ready
    logic ready;
    logic [5:0] age;

    always_ff @(posedge clk_sys)
      if (rst_sys) begin
        ready <= 1'b0;
        age <= '0;
        ready_aux <= 1'b0;
        ready_t1 <= 1'b0;
        ready_tot <= 1'b0;
        ready_shape <= 1'b0;
      end else begin
        if (shape_load_done)
          ready <= 1'b1;
        if (ready && age != 6'h3F)
          age <= age + 6'd1;
        ready_aux <= ready && age >= 6'(DECIDE_AUX - 2);
        ready_t1 <= ready && age >= 6'(DECIDE_T1 - 2);
        ready_tot <= ready && age >= 6'(DECIDE_TOT - 2);
        ready_shape <= ready && age >= 6'(DECIDE_SHAPE - 2);
      end

    assign ready_soft = ready;
  end else begin : no_coefficients
    // verilator lint_off UNUSEDSIGNAL
    logic load_unused;
    // verilator lint_on UNUSEDSIGNAL

    assign load_unused = shape_load_done;
    assign {ready_soft, ready_aux, ready_t1, ready_tot, ready_shape} = '1;
  end

  // threshold compares, offset MERGE_IN + 1
  logic [PMTS-1:0] hit_t1, hit_tot, hit_mult, live_compare;
  logic aux_hit, aux_sample_valid;

  always_ff @(posedge clk_sys) begin
    for (int p = 0; p < PMTS; p++) begin
      hit_t1[p] <= !pmt_dead_in[p] && above(merged_in[p], threshold_t1);
      hit_tot[p] <= !pmt_dead_in[p] && above(merged_in[p], threshold_tot);
      hit_mult[p] <= !pmt_dead_in[p] && above(merged_in[p], threshold_mult);
    end
    live_compare <= ~pmt_dead_in;
    aux_hit <= !aux_dead_in && ((aux_enable[0] && above(18'(aux_cal_in[0]), 18'(threshold_aux))) ||
                                (aux_enable[1] && above(18'(aux_cal_in[1]), 18'(threshold_aux))));
    if (rst_sys)
      aux_sample_valid <= 1'b0;
    else
      aux_sample_valid <= aux_valid_in;
  end

  // hit stretch, offset MERGE_IN + 2
  logic [PMTS-1:0][5:0] stretch_left;
  logic [PMTS-1:0] on_t1;

  always_ff @(posedge clk_sys)
    for (int p = 0; p < PMTS; p++) begin
      logic [5:0] previous;
      previous = restart[MERGE_IN+1] ? 6'd0 : stretch_left[p];
      {on_t1[p], stretch_left[p]} <= stretch_step(hit_t1[p], previous, stretch_last);
    end

  // time-over-threshold window
  // one block ram keeps the last 512 compare bits of all three pmts. The read
  // is issued at MERGE_IN - 1 so that the leaving bit reaches a fabric register
  // at MERGE_IN + 1; windows of 1 and 2 would read an entry still being written
  // and take the leaving bit from the compare registers instead.
  (* ram_style = "block", no_rw_check *)
  logic [PMTS-1:0] tot_history [512];
  logic [8:0] history_write;
  logic [PMTS-1:0] history_read;
  logic [PMTS-1:0] hit_tot_1;
  logic [9:0] history_fill;
  logic [PMTS-1:0][9:0] tot_count;
  logic window_one, window_two;
  logic [9:0] window_less;
  logic [PMTS-1:0] leaving;
  logic leaving_valid;

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      history_write <= '0;
    else
      history_write <= history_write + 9'd1;
    tot_history[history_write] <= hit_tot;
    history_read <= tot_history[history_write + 9'd2 - window_read];
    hit_tot_1 <= hit_tot;
  end

  // The leaving bit and its valid flag are registered a cycle ahead. The flag
  // rises when the fill reaches the window, and both only differ from the
  // unregistered form in the cycles after a restart, in which the flag is low.
  always_ff @(posedge clk_sys) begin
    if (rst_sys || restart[MERGE_IN]) begin
      window_one <= clamp_length(cfg.tot_window) == 10'd1;
      window_two <= clamp_length(cfg.tot_window) == 10'd2;
      if (cfg.tot_window == 10'd0)
        window_less <= 10'd0;
      else if (cfg.tot_window > 10'd512)
        window_less <= 10'd511;
      else
        window_less <= cfg.tot_window - 10'd1;
    end

    if (rst_sys || restart[MERGE_IN]) begin
      history_fill <= '0;
      leaving_valid <= 1'b0;
    end else begin
      if (history_fill != 10'd512)
        history_fill <= history_fill + 10'd1;
      if (history_fill == window_less)
        leaving_valid <= 1'b1;
    end

    if (window_one)
      leaving <= hit_tot;
    else if (window_two)
      leaving <= hit_tot_1;
    else
      leaving <= history_read;

    // one adder, with a step of +1, -1 or 0
    for (int p = 0; p < PMTS; p++) begin
      logic [9:0] previous;
      logic up, down;
      previous = restart[MERGE_IN+1] ? 10'd0 : tot_count[p];
      up = hit_tot[p] && !(leaving_valid && leaving[p]);
      down = !hit_tot[p] && leaving_valid && leaving[p];
      tot_count[p] <= previous + {{9{down}}, up || down};
    end
  end

  // coincidence and multiplicity, offsets MERGE_IN + 2 and + 3
  logic [PMTS-1:0] live_stretch, live_coinc;
  logic [1:0] mult_count;
  logic mult_cond, t1_cond;
  logic [PMTS-1:0] tot_over;

  always_ff @(posedge clk_sys) begin
    live_stretch <= live_compare;
    live_coinc <= live_stretch;
    mult_count <= live_count(hit_mult & live_compare);
    t1_cond <= coincidence(on_t1, live_stretch, coinc_t1);
    mult_cond <= live_stretch != '0 && mult_count >= coincidence_need(live_stretch, coinc_mult);
    for (int p = 0; p < PMTS; p++)
      tot_over[p] <= live_stretch[p] && tot_count[p] >= occupancy;
  end

  // rising edges
  logic t1_last, mult_last, tot_last, tot_cond, aux_last;
  logic candidate_t1, candidate_mult, candidate_tot, candidate_aux, candidate_soft;

  always_ff @(posedge clk_sys) begin
    logic t1_before, mult_before, tot_before, aux_before;

    t1_before = !restart[DECIDE_T1-1] && t1_last;
    mult_before = !restart[DECIDE_MULT-1] && mult_last;
    t1_last <= t1_cond;
    mult_last <= mult_cond;

    tot_cond <= coincidence(tot_over, live_coinc, coinc_tot);
    tot_before = !restart[DECIDE_TOT-1] && tot_last;
    tot_last <= tot_cond;

    aux_before = !restart[DECIDE_AUX-1] && aux_last;
    if (restart[DECIDE_AUX-1] || aux_sample_valid)
      aux_last <= aux_sample_valid && aux_hit;

    if (reset_candidate) begin
      candidate_t1 <= 1'b0;
      candidate_mult <= 1'b0;
      candidate_tot <= 1'b0;
      candidate_aux <= 1'b0;
    end else begin
      candidate_t1 <= enable_t1 && ready_t1 && t1_cond && !t1_before;
      candidate_mult <= enable_mult && ready_t1 && mult_cond && !mult_before;
      candidate_tot <= enable_tot && ready_tot && tot_cond && !tot_before;
      candidate_aux <= enable_aux && ready_aux && aux_sample_valid && aux_hit && !aux_before;
    end

    if (rst_sys)
      candidate_soft <= 1'b0;
    else
      candidate_soft <= soft_trigger && cfg_valid && ready_soft && cfg.run && cfg.trig_mask[TYPE_SOFT];
  end

  // shape decisions, release 2
  // A photomultiplier is shape-live for c_ref when its dead flag was low in every cycle from c_ref
  // to c_ref + 27. live_run counts the live flags in a row as they leave the input stages, so in
  // cycle c_ref + MERGE_IN + 28 it covers exactly those 28 cycles, and the flag waits for the hit.
  localparam int LIVE_READY = MERGE_IN + SHAPE_TAPS + 1;

  logic [PMTS-1:0] live_window, live_shape_in, hit_shape, live_hit, on_shape, live_on;
  logic [PMTS-1:0][4:0] live_run;
  logic [PMTS-1:0][5:0] shape_left;
  logic [PMTS-1:0] shape_on_bits, candidate_bits;
  logic [5:0] shape_stretch_last;
  logic [1:0] coinc_shape;
  logic shape_cond, shape_last, candidate_shape;

  always_ff @(posedge clk_sys)
    for (int p = 0; p < PMTS; p++)
      if (rst_sys || pmt_dead_in[p])
        live_run[p] <= '0;
      else if (live_run[p] != 5'(SHAPE_TAPS))
        live_run[p] <= live_run[p] + 5'd1;

  always_ff @(posedge clk_sys)
    for (int p = 0; p < PMTS; p++)
      live_window[p] <= live_run[p] == 5'(SHAPE_TAPS);

  pipe_delay #(.WIDTH(PMTS), .DEPTH(SHAPE_IN - LIVE_READY)) shape_live_delay (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(live_window), .q(live_shape_in)
  );

  // SHAPE_STRETCH less one, clamped, from the port and from the queue's head in registers of
  // their own, so that the reset only chooses between two registers. The head is read a
  // cycle before its restart bit and does not change in between, and the port holds the
  // reset value for many cycles of a reset.
  function automatic logic [5:0] stretch_less_one(input logic [6:0] value);
    if (value == 7'd0)
      return 6'd0;
    else if (value > 7'd64)
      return 6'd63;
    else
      return 6'(value - 7'd1);
  endfunction

  logic [5:0] stretch_port, stretch_queued;

  always_ff @(posedge clk_sys) begin
    stretch_port <= stretch_less_one(shape_stretch);
    stretch_queued <= stretch_less_one(late_stretch_value);

    if (rst_sys)
      shape_stretch_last <= stretch_port;
    else if (restart[SHAPE_IN])
      shape_stretch_last <= stretch_queued;

    if (rst_sys || restart[SHAPE_IN+1])
      coinc_shape <= rst_sys ? shape_coinc : late_coinc_value;
  end

  // hit, stretch, condition and candidate at SHAPE_IN + 1 to SHAPE_IN + 4, as T1 from its compare
  always_ff @(posedge clk_sys) begin
    logic shape_before;

    hit_shape <= shape_candidate & live_shape_in;
    live_hit <= live_shape_in;

    for (int p = 0; p < PMTS; p++) begin
      logic [5:0] previous;
      previous = restart[SHAPE_IN+1] ? 6'd0 : shape_left[p];
      {on_shape[p], shape_left[p]} <= stretch_step(hit_shape[p], previous, shape_stretch_last);
    end
    live_on <= live_hit;

    shape_cond <= coincidence(on_shape, live_on, coinc_shape);
    shape_on_bits <= on_shape & live_on;
    shape_before = !restart[DECIDE_SHAPE-1] && shape_last;
    shape_last <= shape_cond;
    candidate_bits <= shape_on_bits;
    if (reset_candidate)
      candidate_shape <= 1'b0;
    else
      candidate_shape <= enable_shape && ready_shape && shape_cond && !shape_before;
  end

  // latency padding up to ALIGN_STAGE, one chain per type
  logic [5:0] candidate;

  pipe_delay #(.WIDTH(1), .DEPTH(ALIGN_STAGE - DECIDE_T1), .DIRECT_ENDS(1'b0)) pad_t1 (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(candidate_t1), .q(candidate[TYPE_T1])
  );
  pipe_delay #(.WIDTH(1), .DEPTH(ALIGN_STAGE - DECIDE_TOT), .DIRECT_ENDS(1'b0)) pad_tot (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(candidate_tot), .q(candidate[TYPE_TOT])
  );
  pipe_delay #(.WIDTH(1), .DEPTH(ALIGN_STAGE - DECIDE_MULT), .DIRECT_ENDS(1'b0)) pad_mult (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(candidate_mult), .q(candidate[TYPE_MULT])
  );
  pipe_delay #(.WIDTH(1), .DEPTH(ALIGN_STAGE - DECIDE_AUX), .DIRECT_ENDS(1'b0)) pad_aux (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(candidate_aux), .q(candidate[TYPE_AUX])
  );
  pipe_delay #(.WIDTH(1), .DEPTH(ALIGN_STAGE - DECIDE_SOFT), .DIRECT_ENDS(1'b0)) pad_soft (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(candidate_soft), .q(candidate[TYPE_SOFT])
  );
  logic [PMTS-1:0] candidate_pmts;

  pipe_delay #(.WIDTH(1 + PMTS), .DEPTH(ALIGN_STAGE - DECIDE_SHAPE), .DIRECT_ENDS(1'b0)) pad_shape (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d({candidate_shape, candidate_shape ? candidate_bits : 3'd0}),
    .q({candidate[TYPE_SHAPE], candidate_pmts})
  );

  // reference sample data, delayed to the accept cycle
  logic [PMTS-1:0][MERGED_W-1:0] merged_1, merged_2;
  logic [3:0] dead_1, dead_2;
  logic aux_at_reference_1, aux_at_reference_2;

  always_ff @(posedge clk_sys) begin
    merged_1 <= merged_in;
    merged_2 <= merged_1;
    dead_1 <= {aux_dead_in, pmt_dead_in};
    dead_2 <= dead_1;
    aux_at_reference_1 <= aux_valid_in;
    aux_at_reference_2 <= aux_at_reference_1;
  end

  ram_delay #(.WIDTH(PMTS * MERGED_W + 7), .DELAY(L_TRIG - 1 - REFERENCE_IN)) reference_delay (
    .clk_sys(clk_sys),
    .rst_sys(rst_sys),
    .d      ({aux_at_reference_2, dead_2, mult_count, merged_2}),
    .q      ({trig_ref_aux, trig_dead, trig_mult, trig_merged})
  );

  // holdoff merge
  // a candidate at ALIGN_STAGE with no accept in the three cycles before it
  // opens a trigger. Candidates of the next TRIG_HOLDOFF cycles fold their
  // type bits into it, and it leaves PIN_STAGES before L_TRIG - 1 with the
  // complete mask.
  logic [1:0] holdoff_left;
  logic [5:0] gathered_type;
  logic [PMTS-1:0] gathered_pmts;
  logic gathered_merge;
  logic accept_early, holdoff_early;
  logic [5:0] type_early;
  logic [PMTS-1:0] pmts_early;

  always_ff @(posedge clk_sys)
    if (reset_candidate) begin
      holdoff_left <= '0;
      gathered_type <= '0;
      gathered_pmts <= '0;
      gathered_merge <= 1'b0;
    end else begin
      if (holdoff_left == 2'd0) begin
        if (candidate != '0) begin
          holdoff_left <= 2'(TRIG_HOLDOFF);
          gathered_type <= candidate;
          gathered_pmts <= candidate_pmts;
          gathered_merge <= 1'b0;
        end
      end else begin
        holdoff_left <= holdoff_left - 2'd1;
        if (candidate != '0) begin
          gathered_type <= gathered_type | candidate;
          gathered_pmts <= gathered_pmts | candidate_pmts;
          gathered_merge <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      accept_early <= 1'b0;
      type_early <= '0;
      pmts_early <= '0;
      holdoff_early <= 1'b0;
    end else begin
      accept_early <= holdoff_left == 2'd1;
      if (holdoff_left == 2'd1) begin
        type_early <= gathered_type | candidate;
        pmts_early <= gathered_pmts | candidate_pmts;
        holdoff_early <= gathered_merge || candidate != '0;
      end
    end

  // accept fields delayed to L_TRIG - 1
  if (PIN_STAGES == 0) begin : accept_direct
    assign {trig_accept, trig_type, trig_holdoff, trig_shape} = {accept_early, type_early, holdoff_early, pmts_early};
  end else begin : accept_delay
    pipe_delay #(.WIDTH(8 + PMTS), .DEPTH(PIN_STAGES)) fields (
      .clk_sys(clk_sys), .rst_sys(rst_sys),
      .d({accept_early, type_early, holdoff_early, pmts_early}),
      .q({trig_accept, trig_type, trig_holdoff, trig_shape})
    );
  end

  // counters
  // each count becomes visible in the cycle its trigger would reach the pin,
  // L_TRIG after its own reference, merged candidates included.
  logic merge_seen, merge_visible;

  assign merge_seen = !rst_sys && holdoff_left != 2'd0 && candidate != '0;

  pipe_delay #(.WIDTH(1), .DEPTH(L_TRIG - 1 - ALIGN_STAGE), .DIRECT_ENDS(1'b0)) merge_count_delay (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .d(merge_seen), .q(merge_visible)
  );

  always_ff @(posedge clk_sys)
    if (reset_count) begin
      trigger_count <= '0;
      shape_count <= '0;
      holdoff_count <= '0;
    end else begin
      if (counters_clear)
        trigger_count <= 32'(trig_accept);
      else
        trigger_count <= trigger_count + 32'(trig_accept);

      if (counters_clear)
        shape_count <= 32'(trig_accept && trig_type[TYPE_SHAPE]);
      else
        shape_count <= shape_count + 32'(trig_accept && trig_type[TYPE_SHAPE]);

      if (counters_clear)
        holdoff_count <= 16'(merge_visible);
      else if (merge_visible && holdoff_count != 16'hFFFF)
        holdoff_count <= holdoff_count + 16'd1;
    end

  // trigger line, four cycles from L_TRIG
  // trig_out_enable gates the last register before the pin, so that it acts in
  // the same cycle whatever the number of pin stages.
  logic [1:0] pulse_left;
  logic line, line_enable;

  assign line_enable = (PIN_STAGES == 0) ? trig_out_enable : 1'b1;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      pulse_left <= '0;
      line <= 1'b0;
    end else begin
      if (accept_early) begin
        pulse_left <= 2'(TRIG_PULSE - 1);
        line <= line_enable;
      end else begin
        if (pulse_left != 2'd0)
          pulse_left <= pulse_left - 2'd1;
        line <= line_enable && pulse_left != 2'd0;
      end
    end

  // pin stages toward bank 0
  if (PIN_STAGES == 0) begin : pin_direct
    assign trig_out = line;
  end else begin : pin_delay
    logic line_late;

    if (PIN_STAGES == 1) begin : one
      assign line_late = line;
    end else begin : more
      pipe_delay #(.WIDTH(1), .DEPTH(PIN_STAGES - 1)) pin (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .d(line), .q(line_late)
      );
    end

    always_ff @(posedge clk_sys)
      if (rst_sys)
        trig_out <= 1'b0;
      else
        trig_out <= line_late && trig_out_enable;
  end

endmodule
