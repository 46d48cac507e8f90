module adc_capture #(
  parameter int CHIPS = 3,
  parameter int TAP_PS = 25,
  parameter int BIT_PS = 4167,
  parameter int SERIAL_STAGES = 2,
  parameter int CONFIG_STAGES = 1
) (
  input  logic                        clk_sys,
  input  logic                        clk_sys90,
  input  logic                        rst_sys,
  input  logic [CHIPS-1:0]            rst_chip,

  input  logic [CHIPS-1:0]            clk_adc,
  input  logic [CHIPS-1:0]            adc_lock,
  input  logic [12*CHIPS-1:0]         lane_in,

  input  logic [7:0]                  round_trip,
  input  logic [2:0][4:0]             round_trip_chip,
  input  logic [23:0]                 stable_time,
  input  logic                        auto_retrain,
  input  logic [CHIPS-1:0]            train_cmd,

  output logic [2*CHIPS-1:0][11:0]    cap_sample,
  output logic [CHIPS-1:0]            cap_dead,

  output logic [CHIPS-1:0]            cap_trained,
  output logic [CHIPS-1:0]            cap_training,
  output logic [CHIPS-1:0]            cap_train_failed,
  output logic [CHIPS-1:0][1:0]       cap_phase,
  output logic [CHIPS-1:0][4:0]       cap_read_offset,
  output logic [CHIPS-1:0][2:0]       cap_fill,
  output logic [CHIPS-1:0]            cap_fill_warning,
  output logic [CHIPS-1:0][7:0]       cap_retrain_count,
  output logic [12*CHIPS-1:0][6:0]    cap_lane_tap,
  output logic [12*CHIPS-1:0][1:0]    cap_lane_slip,

  output logic                        adc_sclk,
  output logic                        adc_sdata,
  output logic [CHIPS-1:0]            adc_csb
);

  // the rate build forces cap_sample and the training flags at these outputs
  // and leaves the chips silent, so nothing of the real capture is simulated
  assign cap_sample = '0;
  assign cap_dead = '0;
  assign cap_trained = '1;
  assign cap_training = '0;
  assign cap_train_failed = '0;
  assign cap_phase = '0;
  assign cap_read_offset = '0;
  assign cap_fill = '0;
  assign cap_fill_warning = '0;
  assign cap_retrain_count = '0;
  assign cap_lane_tap = '0;
  assign cap_lane_slip = '0;
  assign adc_sclk = 1'b0;
  assign adc_sdata = 1'b0;
  assign adc_csb = '1;

endmodule
