`timescale 1ps/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter SIM_LOCK_CYCLES = 64,
  parameter real SIM_JUMP_TOLERANCE = 0.01
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // divider and phase of each output, in vco periods
  function automatic integer divider(input integer index);
    case (index)
      0: divider = CLKOP_DIV;
      1: divider = CLKOS_DIV;
      2: divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic real offset(input integer index);
    case (index)
      0: offset = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: offset = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: offset = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: offset = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  // a user clock feedback is taken as CLKOP with no tree delay
  localparam integer FEEDBACK =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam real VCO_PER_REFERENCE = CLKFB_DIV * divider(FEEDBACK);

  // vco phase is piecewise linear: phase(t) = phase_start + slope * (t - time_start)
  real phase_start = 0.0;
  real slope = 1.0;
  realtime time_start = 0.0;
  real target = 0.0;
  real reference_period = 1.0;
  realtime reference_last = 0.0;
  reg have_reference = 1'b0;
  reg running = 1'b0;
  reg locked = 1'b0;
  integer reference_count = 0;
  integer good_edges = 0;
  integer generation = 0;

  function automatic real phase_at(input realtime now);
    phase_at = phase_start + slope * (now - time_start);
  endfunction

  function automatic real magnitude(input real value);
    magnitude = (value < 0.0) ? -value : value;
  endfunction

  wire hold = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
              (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  task automatic stop_loop;
    running = 1'b0;
    have_reference = 1'b0;
    locked = 1'b0;
    good_edges = 0;
    reference_count = 0;
    generation = generation + 1;
  endtask

  // each reference edge corrects the phase within the next reference period
  task automatic reference_edge(input realtime now);
    real measured;
    real phase_now;
    real error;
    if (!have_reference) begin
      have_reference = 1'b1;
      reference_last = now;
    end else begin
      measured = now - reference_last;
      reference_last = now;
      if (!running) begin
        target = 0.0;
        phase_start = 0.0;
        time_start = now;
        slope = VCO_PER_REFERENCE / measured;
        reference_period = measured;
        running = 1'b1;
        good_edges = 0;
        generation = generation + 1;
      end else begin
        if (magnitude(measured - reference_period) > SIM_JUMP_TOLERANCE * reference_period) begin
          good_edges = 0;
          locked = 1'b0;
        end else if (good_edges < SIM_LOCK_CYCLES) begin
          good_edges = good_edges + 1;
        end
        if (good_edges >= SIM_LOCK_CYCLES)
          locked = 1'b1;
        target = target + VCO_PER_REFERENCE;
        phase_now = phase_at(now);
        error = target - phase_now;
        if (magnitude(error) > VCO_PER_REFERENCE / 2.0) begin
          phase_now = target;
          error = 0.0;
          generation = generation + 1;
        end
        phase_start = phase_now;
        time_start = now;
        reference_period = measured;
        slope = (VCO_PER_REFERENCE + error) / measured;
      end
    end
  endtask

  always @(posedge CLKI or posedge hold) begin
    if (hold)
      stop_loop();
    else begin
      reference_count = reference_count + 1;
      if (reference_count >= CLKI_DIV) begin
        reference_count = 0;
        reference_edge($realtime);
      end
    end
  end

  // a reference that stays away for more than two periods stops the loop
  always begin
    // an event control rather than a wait, which the simulator would test in every scheduler pass
    while (running !== 1'b1)
      @(running);
    #(2.0 * reference_period);
    if (running && $realtime - reference_last > 2.5 * reference_period)
      stop_loop();
  end

  reg [3:0] level = 4'b0000;

  for (genvar index = 0; index < 4; index++) begin : divider_output
    always begin : edges
      integer seen;
      longint edge_index;
      real half;
      real base;
      real position;
      real delay;
      if (!running) begin
        level[index] = 1'b0;
        while (running !== 1'b1)
          @(running);
      end
      seen = generation;
      half = divider(index) / 2.0;
      base = offset(index) - offset(FEEDBACK);
      position = (phase_at($realtime) - base) / half;
      edge_index = longint'($rtoi(position));
      if (real'(edge_index) < position)
        edge_index = edge_index + 1;
      level[index] = edge_index[0];
      while (running && generation == seen) begin
        delay = (base + edge_index * half - phase_at($realtime)) / slope;
        if (delay > 0.0)
          #(delay);
        if (running && generation == seen) begin
          level[index] = !edge_index[0];
          edge_index = edge_index + 1;
        end
      end
    end
  end

  assign CLKOP = level[0] && CLKOP_ENABLE == "ENABLED";
  assign CLKOS = level[1] && CLKOS_ENABLE == "ENABLED";
  assign CLKOS2 = level[2] && CLKOS2_ENABLE == "ENABLED";
  assign CLKOS3 = level[3] && CLKOS3_ENABLE == "ENABLED";
  assign CLKINTFB = level[FEEDBACK];
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;

endmodule
