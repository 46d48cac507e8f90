`timescale 1ns/1ps

module aux_adc (
  output logic        aux_clk,
  output logic [11:0] data0,
  output logic [11:0] data1
);

  import tb_pkg::*;

  localparam real CLOCK_TO_OUT = 3.0;

  real ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_period_us = 40.0;
  bit stopped = 0;
  longint edges = 0;
  real next_time = 0.0;

  aux_source source0 = new();
  aux_source source1 = new();

  initial begin
    source1.base = 500;
    source1.step = 53;
    source1.modulus = 59;
  end

  task automatic stop_clock();
    stopped = 1;
  endtask

  task automatic restart_clock();
    stopped = 0;
  endtask

  // drifting clock, edges placed on absolute time so ppm offsets below
  // one picosecond a period still accumulate
  initial begin
    real phase;
    real half;
    aux_clk = 1'b0;
    data0 = 12'd0;
    data1 = 12'd0;
`ifdef FAST_FRONT
    // the rate build puts the edges on the clock grid (1/1200 us), in the
    // phase of the clk_sdram edges, so they add no time step of their own
    next_time = 2.5;
`else
    next_time = 1.234;
`endif
    forever begin
      phase = 2.0 * 3.14159265358979 * next_time / (wander_period_us * 1000.0);
      half = AUX_PERIOD / 2.0 * (1.0 + 1.0e-6 * (ppm + wander_ppm * $sin(phase)));
      next_time += half;
`ifdef FAST_FRONT
      #($floor(next_time / (BUS_PERIOD / 30.0) + 0.5) * (BUS_PERIOD / 30.0) - $realtime);
`else
      #(next_time - $realtime);
`endif
      if (stopped)
        aux_clk = 1'b0;
      else
        aux_clk = ~aux_clk;
    end
  end

  // sample j is the word registered on rising edge j
`ifdef FAST_FRONT
  // the rate build changes the data on the falling edge, a time step that
  // exists anyway, since the design registers it on the rising edge only
  always @(posedge aux_clk)
    edges++;

  always @(negedge aux_clk) begin
    data0 <= 12'(source0.code(edges + 1));
    data1 <= 12'(source1.code(edges + 1));
  end
`else
  always @(posedge aux_clk) begin
    edges++;
    data0 <= #(CLOCK_TO_OUT) 12'(source0.code(edges + 1));
    data1 <= #(CLOCK_TO_OUT) 12'(source1.code(edges + 1));
  end
`endif

endmodule
