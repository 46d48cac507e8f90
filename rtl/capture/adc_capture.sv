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
  input  logic [CHIPS-1:0][4:0]       round_trip_chip,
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

  logic [CHIPS-1:0] serial_request;
  logic [CHIPS-1:0][12:0] serial_address;
  logic [CHIPS-1:0][7:0] serial_data;
  logic [CHIPS-1:0] serial_done;

  for (genvar chip = 0; chip < CHIPS; chip++) begin : chip_capture
    logic [2:0] read_address;
    logic [23:0] read_data;
    logic [2:0] write_gray;
    logic rate_toggle;
    logic [11:0] delay_loadn;
    logic [11:0] delay_move;
    logic delay_direction;
    logic [11:0] delay_limit;
    logic [23:0] sample;

    capture_front #(
      .LANES(12),
      .DEPTH_BITS(3)
    ) front (
      .clk_adc(clk_adc[chip]),
      .adc_lock(adc_lock[chip]),
      .lane_in(lane_in[12*chip +: 12]),
      .delay_loadn(delay_loadn),
      .delay_move(delay_move),
      .delay_direction(delay_direction),
      .delay_limit(delay_limit),
      .read_address(read_address),
      .read_data(read_data),
      .write_gray(write_gray),
      .rate_toggle(rate_toggle)
    );

    // boundary registers, so each chip's training logic can sit by its own pins and only
    // register-to-register wires cross the device; the configuration and the train command
    // pass CONFIG_STAGES registers of the chip's own
    logic [CONFIG_STAGES-1:0][7:0] round_trip_q;
    logic [CONFIG_STAGES-1:0][23:0] stable_time_q;
    logic [CONFIG_STAGES-1:0] auto_retrain_q;
    logic [CONFIG_STAGES-1:0] train_q;
    logic request_local;
    logic [12:0] address_local;
    logic [7:0] data_local;
    logic done_q;
    logic dead_local, trained_local, training_local, failed_local, fill_warning_local;
    logic [1:0] phase_local;
    logic [4:0] read_offset_local;
    logic [2:0] fill_local;
    logic [7:0] retrain_local;
    logic [11:0][6:0] tap_local;
    logic [11:0][1:0] slip_local;

    // keep on the process, because yosys merges equal flops of the three chips
    // own correction, signed eighths, the sum held at 0 and 255
    logic [9:0] round_trip_total;

    assign round_trip_total = {2'b00, round_trip} + {{5{round_trip_chip[chip][4]}}, round_trip_chip[chip]};

    (* keep *)
    always_ff @(posedge clk_sys) begin
      if (round_trip_total[9])
        round_trip_q[0] <= 8'd0;
      else if (round_trip_total[8])
        round_trip_q[0] <= 8'd255;
      else
        round_trip_q[0] <= round_trip_total[7:0];
      stable_time_q[0] <= stable_time;
      auto_retrain_q[0] <= auto_retrain;
      train_q[0] <= train_cmd[chip] && !rst_chip[chip];
      for (int stage = 1; stage < CONFIG_STAGES; stage++) begin
        round_trip_q[stage] <= round_trip_q[stage-1];
        stable_time_q[stage] <= stable_time_q[stage-1];
        auto_retrain_q[stage] <= auto_retrain_q[stage-1];
        train_q[stage] <= train_q[stage-1] && !rst_chip[chip];
      end
      cap_trained[chip] <= trained_local;
      cap_training[chip] <= training_local;
      cap_train_failed[chip] <= failed_local;
      cap_phase[chip] <= phase_local;
      cap_read_offset[chip] <= read_offset_local;
      cap_fill[chip] <= fill_local;
      cap_fill_warning[chip] <= fill_warning_local;
      cap_retrain_count[chip] <= retrain_local;
      cap_lane_tap[12*chip +: 12] <= tap_local;
      cap_lane_slip[12*chip +: 12] <= slip_local;
    end

    assign cap_dead[chip] = dead_local;

    // the serial port sits by bank 0, so its handshake crosses the device in SERIAL_STAGES
    // registers each way; its gap of GAP cycles after done covers the request's round trip
    logic [SERIAL_STAGES-1:0] request_pipe;
    logic [SERIAL_STAGES-1:0][12:0] address_pipe;
    logic [SERIAL_STAGES-1:0][7:0] data_pipe;
    logic [SERIAL_STAGES-1:0] done_pipe;

    always_ff @(posedge clk_sys) begin
      request_pipe[0] <= request_local && !rst_chip[chip];
      address_pipe[0] <= address_local;
      data_pipe[0] <= data_local;
      done_pipe[0] <= serial_done[chip] && !rst_sys;
      for (int stage = 1; stage < SERIAL_STAGES; stage++) begin
        request_pipe[stage] <= request_pipe[stage-1] && !rst_sys;
        address_pipe[stage] <= address_pipe[stage-1];
        data_pipe[stage] <= data_pipe[stage-1];
        done_pipe[stage] <= done_pipe[stage-1] && !rst_chip[chip];
      end
    end

    assign serial_request[chip] = request_pipe[SERIAL_STAGES-1];
    assign serial_address[chip] = address_pipe[SERIAL_STAGES-1];
    assign serial_data[chip] = data_pipe[SERIAL_STAGES-1];
    assign done_q = done_pipe[SERIAL_STAGES-1];

    capture_align #(
      .LANES(12),
      .TAP_PS(TAP_PS),
      .BIT_PS(BIT_PS)
    ) align (
      .clk_sys(clk_sys),
      .clk_sys90(clk_sys90),
      .rst_sys(rst_chip[chip]),
      .read_address(read_address),
      .read_data(read_data),
      .write_gray(write_gray),
      .rate_toggle(rate_toggle),
      .adc_lock(adc_lock[chip]),
      .delay_loadn(delay_loadn),
      .delay_move(delay_move),
      .delay_direction(delay_direction),
      .round_trip(round_trip_q[CONFIG_STAGES-1]),
      .stable_time(stable_time_q[CONFIG_STAGES-1]),
      .auto_retrain(auto_retrain_q[CONFIG_STAGES-1]),
      .train_command(train_q[CONFIG_STAGES-1]),
      .serial_request(request_local),
      .serial_address(address_local),
      .serial_data(data_local),
      .serial_done(done_q),
      .sample(sample),
      .dead(dead_local),
      .trained(trained_local),
      .training(training_local),
      .train_failed(failed_local),
      .phase(phase_local),
      .read_offset(read_offset_local),
      .fill(fill_local),
      .fill_warning(fill_warning_local),
      .retrain_count(retrain_local),
      .tap(tap_local),
      .slip(slip_local)
    );

    assign cap_sample[2*chip] = sample[11:0];
    assign cap_sample[2*chip+1] = sample[23:12];
  end

  adc_serial #(
    .CHIPS(CHIPS)
  ) serial (
    .clk_sys(clk_sys),
    .rst_sys(rst_sys),
    .request(serial_request),
    .address(serial_address),
    .data(serial_data),
    .done(serial_done),
    .adc_sclk(adc_sclk),
    .adc_sdata(adc_sdata),
    .adc_csb(adc_csb)
  );

endmodule
