`timescale 1ns/1ps

module xcheck_tb;

  // board nets
  logic        bus_clk = 1'b0;
  logic        bus_reset_n = 1'b0;
  logic [2:0]  adc_dco = 3'b000;
  logic        aux_clk = 1'b0;
  wire  [15:0] bus_ad;
  wire  [31:0] sdram_dq;
  wire  [2:0]  adc_csb;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire sample_clk_out, adc_sclk, adc_sdata, bus_wait_n, bus_irq_n, trig_out;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire flash_cs_n, flash_mosi;

  digitizer_top dut (
    .adc_dco,
    .adc_lane(36'd0),
    .sample_clk_out,
    .adc_sclk,
    .adc_sdata,
    .adc_csb,
    .aux_clk,
    .aux_data0(12'd0),
    .aux_data1(12'd0),
    .bus_clk,
    .bus_reset_n,
    .bus_cs_n(1'b1),
    .bus_ale(1'b0),
    .bus_rnw(1'b1),
    .bus_ad,
    .bus_wait_n,
    .bus_irq_n,
    .trig_out,
    .gps_pps(1'b0),
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq,
    .flash_cs_n,
    .flash_mosi,
    .flash_miso(1'b1)
  );

  // clocks
  always #12.5 bus_clk = ~bus_clk;
  always #5.0 aux_clk = ~aux_clk;

  // DCO A over its route inside the device, as in the top-level testbench
  real dco_route = 6.3;
  logic dco_ball_a = 1'b0;

  initial void'($value$plusargs("dco_route_ns=%f", dco_route));
  initial begin
    #1.1 forever #4.1667 dco_ball_a = ~dco_ball_a;
  end
  always @(dco_ball_a) adc_dco[0] <= #(dco_route) dco_ball_a;

  initial begin
    #2.3 forever #4.1667 adc_dco[1] = ~adc_dco[1];
  end
  initial begin
    #3.7 forever #4.1667 adc_dco[2] = ~adc_dco[2];
  end

`ifdef RELEASE2
  // shape unit, its outputs and the coefficient store's stream, by their
  // names in the elaborated netlist; the stream's entry and last flag count
  // only with its valid
  wire [2:0]  shape_hit = dut.\release2.u_shape_trigger.shape_hit ;
  wire        load_done = dut.\release2.u_shape_trigger.load_done ;
  wire        coefficient_valid = dut.\u_bus.shape.u_shape_store.coefficient_valid ;
  wire [53:0] coefficient_entry = dut.\u_bus.shape.u_shape_store.coefficient_entry ;
  wire        coefficient_last = dut.\u_bus.shape.u_shape_store.coefficient_last ;
  wire        in_flight = dut.\u_bus.shape.u_shape_store.in_flight ;
  wire        load_pending = dut.\u_bus.shape.u_shape_store.load_pending ;

  // the shape unit's outputs are checked from the end of its first reset,
  // because its replayed load after that reset comes before the pins' check
  wire shape_reset = dut.\release2.u_shape_trigger.rst_sys ;
  bit  shape_released = 0;
  real release_time = 0.0;
  int  loads = 0;
  int  entries = 0;
  real load_time = 0.0;

  always @(negedge shape_reset)
    if (!shape_released) begin
      shape_released = 1;
      release_time = $realtime / 1000.0;
    end

  always @(posedge dut.clk_sys) begin
    if (load_done === 1'b1) begin
      loads++;
      load_time = $realtime / 1000.0;
    end
    if (coefficient_valid === 1'b1) entries++;
  end
`else
  bit shape_released = 0;
`endif

  // control outputs
  localparam int PINS = 14;
`ifdef RELEASE2
  localparam int OUTPUTS = PINS + 6;
`else
  localparam int OUTPUTS = PINS;
`endif
  string names [OUTPUTS] = '{"trig_out", "bus_wait_n", "bus_irq_n", "bus_ad", "adc_sclk", "adc_sdata",
                             "adc_csb", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
                             "sdram_we_n", "flash_cs_n", "sample_clk_out"
`ifdef RELEASE2
                             , "shape_hit", "load_done", "coefficient_valid", "coefficient_entry", "in_flight",
                             "load_pending"
`endif
                             };
  int unknown [OUTPUTS];
  real first [OUTPUTS];
  logic [OUTPUTS-1:0] known;

  // bus_ad counts only while the design drives it
  always_comb begin
    known[0] = !$isunknown(trig_out);
    known[1] = !$isunknown(bus_wait_n);
    known[2] = !$isunknown(bus_irq_n);
    known[3] = bus_ad === 16'hzzzz || !$isunknown(bus_ad);
    known[4] = !$isunknown(adc_sclk);
    known[5] = !$isunknown(adc_sdata);
    known[6] = !$isunknown(adc_csb);
    known[7] = !$isunknown(sdram_cke);
    known[8] = !$isunknown(sdram_cs_n);
    known[9] = !$isunknown(sdram_ras_n);
    known[10] = !$isunknown(sdram_cas_n);
    known[11] = !$isunknown(sdram_we_n);
    known[12] = !$isunknown(flash_cs_n);
    known[13] = !$isunknown(sample_clk_out);
`ifdef RELEASE2

    // one call a signal, because Icarus does not wake always_comb for the
    // operands of a concatenation inside a system function
    known[14] = !$isunknown(shape_hit);
    known[15] = !$isunknown(load_done);
    known[16] = !$isunknown(coefficient_valid);
    known[17] = coefficient_valid === 1'b0 || !($isunknown(coefficient_last) || $isunknown(coefficient_entry));
    known[18] = !$isunknown(in_flight);
    known[19] = !$isunknown(load_pending);
`endif
  end

  real reset_release_us = 2.0;
  real settle_us = 5.0;
  real run_us = 50.0;
  bit checking = 0;
  bit finished = 0;
  int passed = 0;
  int failed = 0;

`ifdef RELEASE2
  // +plant_unknown_sample makes the shape unit's input samples unknown from
  // 10 us into the check, so that the check is seen to fail; the registers
  // are forced because the port is only an alias in the elaborated netlist
  initial
    if ($test$plusargs("plant_unknown_sample")) begin
      wait (checking);
      #10000.0;
      force dut.\release2.u_shape_trigger.pmt[0].sample_line = 'x;
      force dut.\release2.u_shape_trigger.pmt[1].sample_line = 'x;
      force dut.\release2.u_shape_trigger.pmt[2].sample_line = 'x;
    end
`endif

  initial begin
    void'($value$plusargs("run_us=%f", run_us));
    for (int i = 0; i < OUTPUTS; i++) unknown[i] = 0;

    #(reset_release_us * 1000.0);
    bus_reset_n = 1'b1;
    #(settle_us * 1000.0);
    checking = 1;
    #(run_us * 1000.0);
    checking = 0;
    finished = 1;

`ifdef RELEASE2
    $display("shape unit: reset released at %0.3f us, %0d coefficient loads, the last at %0.3f us, %0d stream entries",
             release_time, loads, load_time, entries);
    if (loads == 0) begin
      $display("FAIL load_done never high, the replayed load did not run");
      failed++;
    end
`endif
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("PASS %s", names[i]);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d samples, first at %0.3f us", names[i], unknown[i], first[i]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unknown control output after reset");
    $finish;
  end

  // sample every 0.5 ns and on every change
  always begin
    #0.5;
    sample();
  end
  always @(known) #0 sample();

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++)
      if (!known[i] && (i < PINS ? checking : shape_released && !finished)) begin
        if (unknown[i] == 0) first[i] = $realtime / 1000.0;
        unknown[i]++;
      end
  endtask

endmodule
