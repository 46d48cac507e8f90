`timescale 1ns/1ps

module adc_chip #(
  parameter int CHIP = 0
) (
  input  logic        sample_clk,
  input  logic [11:0] code_high,
  input  logic [11:0] code_low,
  output logic        dco,
  output logic [11:0] lane,
  input  logic        sclk,
  input  logic        sdata,
  input  logic        csb
);

  import tb_pkg::*;

  localparam int PIPELINE = 9;
  localparam real LANE_BASE = 1.5;

  // round trip from a forwarded edge at the FPGA pin to the DCO edge
  // that carries that sample back, pipeline included
  real round_trip = (PIPELINE + 0.5) * SYS_PERIOD;
  real drift_per_us = 0.0;
  real round_trip_min = PIPELINE * SYS_PERIOD;
  real round_trip_max = (PIPELINE + 1.5) * SYS_PERIOD;
  real skew [12];
  real jitter = 0.0;
  real edge_delay;
  bit stopped = 0;
  bit launched = 0;
  real last_edge = 0.0;

  int mode = 0;
  int mode_shadow = 0;
  int mode_pending = -1;
  int mode_countdown = 0;
  bit toggle = 0;
  logic [11:0] word_high, word_low;

  int frames = 0;
  int frame_errors = 0;

  // the testbench sets this when clk_sys enters reset, which cuts a frame
  // in progress; the chip ignores the cut frame
  bit cut_by_reset = 0;
  int frames_cut = 0;

  initial begin
    dco = 1'b0;
    lane = '0;
    foreach (skew[j]) skew[j] = 0.0;
  end

  task automatic set_skew(int index, real value);
    if (value > 1.0 || value < -1.0 || jitter > 2.0)
      error($sformatf("adc %0d: lane skew %.3f ns outside the assumed +-1 ns", CHIP, value));
    skew[index] = value;
  endtask

  // data edge jitter, peak to peak
  function automatic real wobble();
    if (jitter == 0.0) return 0.0;
    return jitter * ($urandom_range(1000) / 1000.0 - 0.5);
  endfunction

  task automatic step_round_trip(real delta);
    round_trip += delta;
  endtask

  task automatic stop_clock();
    stopped = 1;
  endtask

  task automatic restart_clock();
    stopped = 0;
  endtask

  // sampling and pipeline
  always @(posedge sample_clk) begin
    real now;
    now = $realtime;
    if (last_edge > 0.0)
      round_trip += drift_per_us * (now - last_edge) / 1000.0;
    last_edge = now;
    if (round_trip < round_trip_min) round_trip = round_trip_min;
    if (round_trip > round_trip_max) round_trip = round_trip_max;

    if (mode_pending >= 0) begin
      if (mode_countdown == 0) begin
        mode = mode_pending;
        mode_pending = -1;
      end else
        mode_countdown--;
    end

    toggle = ~toggle;
    case (mode)
      'h04: begin word_high = toggle ? 12'hAAA : 12'h555; word_low = word_high; end
      'h07: begin word_high = toggle ? 12'hFFF : 12'h000; word_low = word_high; end
      default: begin word_high = code_high; word_low = code_low; end
    endcase

    launched = !stopped;
    edge_delay = round_trip;
    if (launched) launch(word_high, word_low, 1'b1, edge_delay - LANE_BASE);
  end

  always @(negedge sample_clk)
    if (launched) launch(word_high, word_low, 1'b0, edge_delay - LANE_BASE);

  // a delayed assignment reads its right-hand side only when the delay
  // ends in this simulator, so the word travels the round trip as a task
  // argument and the lanes add only their short skew to a stable value
  logic [11:0] stage_high, stage_low;
  bit stage_first;
  event stage;

  task automatic launch(logic [11:0] high, logic [11:0] low, bit first, real delay);
    fork
      begin
        #(delay);
        stage_high = high;
        stage_low = low;
        stage_first = first;
        -> stage;
      end
    join_none
  endtask

  always @(stage) dco <= #(LANE_BASE) stage_first;

  for (genvar j = 0; j < 12; j++) begin : lanes
    always @(stage)
      lane[j] <= #(LANE_BASE + skew[j] + wobble())
        (j < 6 ? stage_high[2*(j%6) + (stage_first ? 1 : 0)] : stage_low[2*(j%6) + (stage_first ? 1 : 0)]);
  end

  // serial control port
  logic [23:0] shift;
  int bit_count = 0;
  real csb_rise_time = -1.0e9;
  real sclk_rise_time = -1.0e9;
  real sclk_period = 1.0e9;
  real sdata_change_time = 0.0;

  bit in_frame = 0;

  always @(negedge csb) begin
    in_frame = 1;
    if (sclk_period < 1.0e8 && $realtime - csb_rise_time < 2.0 * sclk_period)
      frame_error($sformatf("csb high for %.1f ns, under 2 sclk periods", $realtime - csb_rise_time));
    bit_count = 0;
    shift = '0;
    cut_by_reset = 0;
  end

  always @(posedge sclk) begin
    if (!csb) begin
      if ($realtime - sclk_rise_time < 40.0)
        frame_error($sformatf("sclk period %.1f ns above 25 MHz", $realtime - sclk_rise_time));
      if ($realtime - sdata_change_time < 5.0)
        frame_error("sdata changed within 5 ns before rising sclk");
      if (bit_count > 0) sclk_period = $realtime - sclk_rise_time;
      shift = {shift[22:0], sdata};
      bit_count++;
    end
    sclk_rise_time = $realtime;
  end

  always @(sdata) begin
    sdata_change_time = $realtime;
    if (!csb && sclk)
      frame_error("sdata changed while sclk high");
  end

  always @(posedge csb) begin
    csb_rise_time = $realtime;
    if (!in_frame) ;
    else if (bit_count != 24 && cut_by_reset) begin
      frames_cut++;
      note($sformatf("adc %0d serial: frame of %0d bits cut by a clk_sys reset, ignored", CHIP, bit_count));
    end else if (bit_count != 24)
      frame_error($sformatf("frame of %0d bits", bit_count));
    else if (shift[23] || shift[22:21] != 2'b00)
      frame_error($sformatf("frame 0x%06h is not a write", shift));
    else
      register_write(shift[20:8], shift[7:0]);
    in_frame = 0;
  end

  task automatic frame_error(string message);
    frame_errors++;
    error($sformatf("adc %0d serial: %s", CHIP, message));
  endtask

  task automatic register_write(logic [12:0] address, logic [7:0] value);
    frames++;
    case (address)
      13'h00D: begin
        if (value != 8'h00 && value != 8'h04 && value != 8'h07)
          frame_error($sformatf("test mode 0x%02h not modelled", value));
        mode_shadow = value;
      end
      13'h0FF: begin
        if (value == 8'h01) begin
          mode_pending = mode_shadow;
          mode_countdown = $urandom_range(64, 4);
        end
      end
      default: note($sformatf("adc %0d serial: write 0x%02h to 0x%03h ignored", CHIP, value, address));
    endcase
  endtask

endmodule
