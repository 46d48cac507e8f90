module tb_dsp_xcheck
  import digitizer_pkg::*;
#(
  parameter int RELEASE = 1
);

  logic clk_sys = 1'b0;
  logic rst_sys;
  sys_config_t cfg;
  logic cfg_valid, cfg_update;
  logic [5:0][11:0] cap_sample;
  logic [2:0] cap_dead;
  logic aux_valid, aux_dead;
  logic [1:0][11:0] aux_sample;
  logic soft_trigger, trig_out_enable, counters_clear;
  logic [2:0] shape_candidate;
  logic [1:0] shape_coinc;
  logic [6:0] shape_stretch;
  logic shape_load_done;

  logic [5:0][11:0] raw_sample;
  logic [1:0][11:0] aux_raw;
  logic trig_accept, trig_holdoff, trig_ref_aux, trig_out;
  logic [5:0] trig_type;
  logic [2:0] trig_shape;
  logic [2:0][17:0] trig_merged;
  logic [1:0] trig_mult;
  logic [3:0] trig_dead;
  logic [11:0] trig_trace_len;
  logic [10:0] trig_pretrig_len;
  logic [31:0] trigger_count, shape_count;
  logic [15:0] holdoff_count;

  integer cycle;
  integer unknown_control, unknown_accepted, accepts;

  always #5 clk_sys = ~clk_sys;

  // reduction xor instead of $isunknown, which flags known concatenations in icarus
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  dsp_timing_top #(.RELEASE(RELEASE)) dut (.*);

  function automatic sys_config_t run_config();
    sys_config_t c;
    c = '0;
    c.gain = {8{16'h8000}};
    c.switch_code = {3{12'd3900}};
    c.t1_threshold = 18'd1000;
    c.t1_stretch = 7'd4;
    c.t1_coinc = 2'd1;
    c.tot_threshold = 18'd200;
    c.tot_window = 10'd120;
    c.tot_occupancy = 10'd13;
    c.tot_coinc = 2'd2;
    c.mult_threshold = 18'd1000;
    c.mult_coinc = 2'd2;
    c.aux_threshold = 12'd2000;
    c.aux_enable = 2'b11;
    c.trig_mask = 6'b111111;
    c.run = 1'b1;
    c.trace_len = 12'd2048;
    c.pretrig_len = 11'd640;
    return c;
  endfunction

  // control inputs are defined from reset on, data and configuration stay
  // unknown until capture and the register file deliver them
  initial begin
    rst_sys = 1'b1;
    cfg = 'x;
    cfg_valid = 1'b0;
    cfg_update = 1'b0;
    cap_sample = 'x;
    cap_dead = 3'b111;
    aux_valid = 1'b0;
    aux_sample = 'x;
    aux_dead = 1'b1;
    soft_trigger = 1'b0;
    shape_candidate = 3'b000;
    shape_coinc = 2'd1;
    shape_stretch = 7'd4;
    shape_load_done = 1'b0;
    trig_out_enable = 1'b1;
    counters_clear = 1'b0;
    unknown_control = 0;
    unknown_accepted = 0;
    accepts = 0;
    repeat (4) @(posedge clk_sys);

    for (cycle = 0; cycle < 1200; cycle++) begin
      #1;
      rst_sys = 1'b0;
      if (cycle == 100) begin
        cfg = run_config();
        cap_dead = 3'b000;
        aux_dead = 1'b0;
      end
      cfg_update = cycle == 100 || cycle == 700;
      cfg_valid = cycle >= 100;
      if (cycle >= 100) begin
        for (int ch = 0; ch < 6; ch++)
          cap_sample[ch] = (cycle % 97 == 0) ? 12'd3000 : 12'($urandom_range(0, 300));
        aux_valid = cycle % 6 != 0;
        aux_sample = {12'($urandom_range(0, 4095)), 12'($urandom_range(0, 1500))};
      end
      soft_trigger = cycle % 151 == 0;
      shape_candidate = (cycle % 131 == 0) ? 3'b011 : 3'b000;
      shape_load_done = cycle == 60 || cycle == 500;
      counters_clear = cycle == 900;
      #3;
      if (unknown({trig_accept, trig_out, trigger_count, shape_count, holdoff_count, dut.pmt_dead,
                   dut.aux_cal_valid, dut.aux_cal_dead})) begin
        if (unknown_control < 5)
          $display("  cycle %0d: unknown control output %b %b %h %h %h %b %b %b", cycle, trig_accept, trig_out,
                   trigger_count, shape_count, holdoff_count, dut.pmt_dead, dut.aux_cal_valid, dut.aux_cal_dead);
        unknown_control++;
      end
      if (trig_accept === 1'b1) begin
        accepts++;
        if (unknown({trig_type, trig_shape, trig_holdoff, trig_mult, trig_dead, trig_ref_aux, trig_merged, trig_trace_len,
                     trig_pretrig_len}))
          begin
            if (unknown_accepted < 3)
              $display("  cycle %0d: type %b shape %b holdoff %b mult %b dead %b aux %b merged %h", cycle, trig_type,
                       trig_shape, trig_holdoff, trig_mult, trig_dead, trig_ref_aux, trig_merged);
            unknown_accepted++;
          end
      end
      @(posedge clk_sys);
    end

    if (unknown_control == 0)
      $display("PASS four-state / release %0d, no unknown control output after reset (1200 cycles)", RELEASE);
    else
      $display("FAIL four-state / release %0d, no unknown control output after reset (%0d cycles unknown)", RELEASE,
               unknown_control);
    if (accepts > 10 && unknown_accepted == 0)
      $display("PASS four-state / release %0d, accepted triggers carry known fields (%0d triggers)", RELEASE, accepts);
    else
      $display("FAIL four-state / release %0d, accepted triggers carry known fields (%0d triggers, %0d unknown)", RELEASE,
               accepts, unknown_accepted);
    $finish;
  end

endmodule
