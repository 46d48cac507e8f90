module dsp_timing_top
  import digitizer_pkg::*;
#(
  parameter int RELEASE = 1
) (
  input  logic                          clk_sys,
  input  logic                          rst_sys,
  input  sys_config_t                   cfg,
  input  logic                          cfg_valid,
  input  logic                          cfg_update,
  input  logic [5:0][11:0]              cap_sample,
  input  logic [CHIPS-1:0]              cap_dead,
  input  logic                          aux_valid,
  input  logic [1:0][11:0]              aux_sample,
  input  logic                          aux_dead,
  input  logic                          soft_trigger,
  input  logic [PMTS-1:0]               shape_candidate,
  input  logic [1:0]                    shape_coinc,
  input  logic [6:0]                    shape_stretch,
  input  logic                          shape_load_done,
  input  logic                          trig_out_enable,
  input  logic                          counters_clear,

  output logic [5:0][11:0]              raw_sample,
  output logic [1:0][11:0]              aux_raw,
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

  logic [PMTS-1:0][MERGED_W-1:0] merged;
  logic [PMTS-1:0] pmt_dead;
  logic aux_cal_valid, aux_cal_dead;
  logic [1:0][11:0] aux_cal;

  calib_merge merge (
    .clk_sys, .rst_sys, .cfg,
    .cap_sample, .cap_dead, .aux_valid, .aux_sample, .aux_dead,
    .merged, .pmt_dead, .raw_sample, .aux_cal_valid, .aux_cal, .aux_cal_dead, .aux_raw
  );

  trigger_unit #(.RELEASE(RELEASE)) triggers (
    .clk_sys, .rst_sys, .cfg, .cfg_valid, .cfg_update,
    .merged, .pmt_dead, .aux_cal_valid, .aux_cal, .aux_cal_dead,
    .soft_trigger, .shape_candidate, .shape_coinc, .shape_stretch, .shape_load_done,
    .trig_out_enable, .counters_clear,
    .trig_accept, .trig_type, .trig_shape, .trig_holdoff, .trig_merged, .trig_mult, .trig_dead,
    .trig_ref_aux, .trig_trace_len, .trig_pretrig_len, .trig_out, .trigger_count, .shape_count,
    .holdoff_count
  );

endmodule
