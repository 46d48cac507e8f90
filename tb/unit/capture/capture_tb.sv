`timescale 1ps/1ps
module capture_tb;

  localparam int CHIPS = 3;
  localparam int L_CAP = 16;

  string test_name;
  integer errors = 0;
  integer checks = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // bus clock in, system clocks from the system pll as on the board
  logic bus_clk = 1'b0;
  always #12500 bus_clk = !bus_clk;

  logic clk_sys, clk_sys90, clk_sdram, clk_bus, pll0_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(3), .CLKOS3_FPHASE(2)
  ) pll_system (
    .CLKI(bus_clk), .CLKFB(clk_bus), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sys), .CLKOS(clk_sdram), .CLKOS2(clk_bus), .CLKOS3(clk_sys90),
    .LOCK(pll0_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic rst_sys = 1'b1;
  integer reset_count = 0;

  always @(posedge clk_sys)
    if (!pll0_lock) begin
      rst_sys <= 1'b1;
      reset_count <= 0;
    end else if (reset_count < 16)
      reset_count <= reset_count + 1;
    else
      rst_sys <= 1'b0;

  // adc chips and their capture plls
  logic adc_sclk, adc_sdata;
  logic [CHIPS-1:0] adc_csb;
  logic [CHIPS-1:0] dco;
  logic [CHIPS-1:0] clk_adc;
  logic [CHIPS-1:0] pll_lock;
  logic [CHIPS-1:0] lock_forced = '0;
  logic [CHIPS-1:0] adc_lock;
  logic [12*CHIPS-1:0] lane_in;

  assign adc_lock = pll_lock | lock_forced;

  capture_adc_model #(.CHIP(0)) chip_a (.clk_sys(clk_sys), .adc_sclk(adc_sclk), .adc_sdata(adc_sdata),
    .adc_csb(adc_csb[0]), .dco(dco[0]), .lanes(lane_in[11:0]));
  capture_adc_model #(.CHIP(1)) chip_b (.clk_sys(clk_sys), .adc_sclk(adc_sclk), .adc_sdata(adc_sdata),
    .adc_csb(adc_csb[1]), .dco(dco[1]), .lanes(lane_in[23:12]));
  capture_adc_model #(.CHIP(2)) chip_c (.clk_sys(clk_sys), .adc_sclk(adc_sclk), .adc_sdata(adc_sdata),
    .adc_csb(adc_csb[2]), .dco(dco[2]), .lanes(lane_in[35:24]));

  for (genvar chip = 0; chip < CHIPS; chip++) begin : capture_pll
    EHXPLLL #(
      .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) pll (
      .CLKI(dco[chip]), .CLKFB(clk_adc[chip]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
      .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(clk_adc[chip]), .CLKOS(), .CLKOS2(), .CLKOS3(),
      .LOCK(pll_lock[chip]), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
  end

  // unit under test
  logic [7:0] round_trip = 8'd76;
  logic [CHIPS-1:0][4:0] round_trip_chip = '0;
  logic [23:0] stable_time = 24'd3000;
  logic auto_retrain = 1'b0;
  logic [CHIPS-1:0] train_cmd = '0;
  logic [2*CHIPS-1:0][11:0] cap_sample;
  logic [CHIPS-1:0] cap_dead, cap_trained, cap_training, cap_train_failed, cap_fill_warning;
  logic [CHIPS-1:0][1:0] cap_phase;
  logic [CHIPS-1:0][4:0] cap_read_offset;
  logic [CHIPS-1:0][2:0] cap_fill;
  logic [CHIPS-1:0][7:0] cap_retrain_count;
  logic [12*CHIPS-1:0][6:0] cap_lane_tap;
  logic [12*CHIPS-1:0][1:0] cap_lane_slip;

  adc_capture dut (
    .clk_sys(clk_sys), .clk_sys90(clk_sys90), .rst_sys(rst_sys), .rst_chip({CHIPS{rst_sys}}),
    .clk_adc(clk_adc), .adc_lock(adc_lock), .lane_in(lane_in),
    .round_trip(round_trip), .round_trip_chip(round_trip_chip), .stable_time(stable_time),
    .auto_retrain(auto_retrain), .train_cmd(train_cmd),
    .cap_sample(cap_sample), .cap_dead(cap_dead),
    .cap_trained(cap_trained), .cap_training(cap_training), .cap_train_failed(cap_train_failed),
    .cap_phase(cap_phase), .cap_read_offset(cap_read_offset), .cap_fill(cap_fill),
    .cap_fill_warning(cap_fill_warning), .cap_retrain_count(cap_retrain_count),
    .cap_lane_tap(cap_lane_tap), .cap_lane_slip(cap_lane_slip),
    .adc_sclk(adc_sclk), .adc_sdata(adc_sdata), .adc_csb(adc_csb)
  );

  // sample n must be on cap_sample in the cycle after clk_sys edge n + L_CAP
  logic [CHIPS-1:0] check_enable = '0;
  logic [CHIPS-1:0] dead_allowed = '0;
  longint cycle;
  integer mismatches [CHIPS];

  initial
    for (int chip = 0; chip < CHIPS; chip++)
      mismatches[chip] = 0;

  function automatic logic [11:0] expected(input int chip, input int channel, input longint index);
    if (channel == 0)
      expected = 12'(index + 100 * chip);
    else
      expected = 12'(3 * index + 7 + 500 * chip);
  endfunction

  always @(negedge clk_sys) begin
    cycle = chip_a.sample_index - 1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (check_enable[chip]) begin
        if (cap_dead[chip]) begin
          if (!dead_allowed[chip])
            fail($sformatf("chip %0d dead while checked", chip));
        end else begin
          checks = checks + 1;
          for (int channel = 0; channel < 2; channel++)
            if (cap_sample[2*chip+channel] != expected(chip, channel, cycle - L_CAP)) begin
              mismatches[chip] = mismatches[chip] + 1;
              if (mismatches[chip] <= 3)
                fail($sformatf("chip %0d channel %0d latency mismatch at cycle %0d: got %03h, sample %0d leaves at n + %0d",
                               chip, channel, cycle, cap_sample[2*chip+channel],
                               channel == 0 ? 12'(cap_sample[2*chip] - 12'(100 * chip)) : 12'hFFF,
                               channel == 0 ? 12'(cycle) - 12'(cap_sample[2*chip] - 12'(100 * chip)) : 12'hFFF));
            end
        end
      end
    end
  end

  // training time of every chip
  logic [CHIPS-1:0] training_last = '0;
  longint system_cycles = 0;
  longint training_since [CHIPS];

  always @(posedge clk_sys) begin
    system_cycles <= system_cycles + 1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (cap_training[chip] && !training_last[chip]) begin
        training_since[chip] = system_cycles;
        $display("chip %0d training began in cycle %0d", chip, system_cycles);
      end
      if (!cap_training[chip] && training_last[chip])
        $display("chip %0d training took %0d cycles, %s", chip, system_cycles - training_since[chip],
                 cap_trained[chip] ? "trained" : "not trained");
    end
    training_last <= cap_training;
  end

  // the stable count and the step flags must follow the step, and no tap may pass its target
  logic [CHIPS-1:0][26:0] state_last = '0;
  logic [CHIPS-1:0] training_before = '0;

  // the stable wait ends once the count's reload has been low for exactly stable_time cycles
  longint quiet_cycles [CHIPS];

  initial
    for (int chip = 0; chip < CHIPS; chip++)
      quiet_cycles[chip] = 0;

  for (genvar chip = 0; chip < CHIPS; chip++) begin : invariants
    always @(negedge clk_sys)
      if (!rst_sys) begin
        if (cap_training[chip] && training_before[chip] &&
            dut.chip_capture[chip].align.stable_remaining != 25'(stable_time) - 25'd3)
          fail($sformatf("chip %0d stable count not reloaded while training", chip));
        training_before[chip] = cap_training[chip];
        if (dut.chip_capture[chip].align.stable_reached != (quiet_cycles[chip] >= longint'(stable_time)))
          fail($sformatf("chip %0d stable wait ends after %0d quiet cycles, expected %0d", chip,
                         quiet_cycles[chip], stable_time));
        if (stable_time >= 24'd3 && dut.chip_capture[chip].align.stable_counted &&
            dut.chip_capture[chip].align.stable_remaining != '1)
          fail($sformatf("chip %0d stable count past its end", chip));
        if (dut.chip_capture[chip].align.step_at_0 != (dut.chip_capture[chip].align.step == 10'd0) ||
            dut.chip_capture[chip].align.step_at_2 != (dut.chip_capture[chip].align.step == 10'd2) ||
            dut.chip_capture[chip].align.step_at_3 != (dut.chip_capture[chip].align.step == 10'd3) ||
            dut.chip_capture[chip].align.step_at_observe != (dut.chip_capture[chip].align.step == 10'd31))
          fail($sformatf("chip %0d step flags out of step with the step timer", chip));
        if (dut.chip_capture[chip].align.state != state_last[chip] && dut.chip_capture[chip].align.step != '0)
          fail($sformatf("chip %0d state changed without a step clear", chip));
        state_last[chip] = dut.chip_capture[chip].align.state;
        quiet_cycles[chip] = dut.chip_capture[chip].align.stable_reload ? 0 : quiet_cycles[chip] + 1;
        if ($countones(dut.chip_capture[chip].align.state) != 1)
          fail($sformatf("chip %0d state not one-hot", chip));
        if (dut.chip_capture[chip].align.state[dut.chip_capture[chip].align.SET_MOVE])
          for (int lane = 0; lane < 12; lane++)
            if (dut.chip_capture[chip].align.tap[lane] > dut.chip_capture[chip].align.target[lane])
              fail($sformatf("chip %0d lane %0d stepped past its target", chip, lane));
      end else
        quiet_cycles[chip] = 0;
  end

  // auxiliary capture with its own clock and pps
  logic clk_aux = 1'b0;
  bit aux_running = 1'b1;
  longint aux_index = 0;
  logic [11:0] aux_data0 = '0, aux_data1 = '0;
  logic gps_pps = 1'b0;
  localparam int AUX_PERIOD = 5000;
  logic aux_valid, aux_dead, aux_locked;
  logic [1:0][11:0] aux_sample;
  logic [26:0] aux_count;

  always begin
    #5000;
    if (aux_running)
      clk_aux = !clk_aux;
  end

  always @(posedge clk_aux) begin
    aux_index <= aux_index + 1;
    aux_data0 <= #500 12'(aux_index);
    aux_data1 <= #500 ~12'(aux_index);
    gps_pps <= #700 (aux_index % AUX_PERIOD) >= 1000 && (aux_index % AUX_PERIOD) < 1100;
  end

  aux_capture aux (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .clk_aux(clk_aux),
    .aux_data0(aux_data0), .aux_data1(aux_data1), .gps_pps(gps_pps),
    .aux_period(27'(AUX_PERIOD)), .aux_window(16'd20), .stable_time(stable_time),
    .aux_valid(aux_valid), .aux_sample(aux_sample), .aux_count(aux_count),
    .aux_dead(aux_dead), .aux_locked(aux_locked)
  );

  // aux stream: every sample once, in order, fresh, count one up or a new second exactly a period on
  bit aux_check = 1'b0;
  bit aux_have_last = 1'b0;
  bit aux_have_wrap = 1'b0;
  logic [11:0] aux_last;
  logic [26:0] aux_count_last;
  integer aux_since_wrap = 0;
  integer aux_samples = 0;
  integer aux_seconds = 0;

  always @(posedge clk_sys) begin
    if (aux_check && aux_valid) begin
      aux_samples = aux_samples + 1;
      aux_since_wrap = aux_since_wrap + 1;
      if (aux_sample[1] != ~aux_sample[0])
        fail("aux channels disagree");
      if (12'(12'(aux_index) - aux_sample[0]) > 12'd64)
        fail($sformatf("stale aux sample %03h, aux clock at %03h", aux_sample[0], 12'(aux_index)));
      if (aux_have_last && aux_sample[0] != 12'(aux_last + 1'b1))
        fail($sformatf("aux sample %03h after %03h", aux_sample[0], aux_last));
      if (aux_have_last && aux_locked && aux_count != aux_count_last + 1) begin
        if (aux_count != 0)
          fail($sformatf("aux count %0d after %0d", aux_count, aux_count_last));
        else begin
          if (aux_have_wrap && aux_since_wrap != AUX_PERIOD)
            fail($sformatf("aux second of %0d samples", aux_since_wrap));
          if (aux_have_wrap)
            aux_seconds = aux_seconds + 1;
          aux_have_wrap = 1'b1;
          aux_since_wrap = 0;
        end
      end
      aux_last = aux_sample[0];
      aux_count_last = aux_count;
      aux_have_last = 1'b1;
    end
  end

  // helpers
  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk_sys);
  endtask

  task automatic wait_trained(input logic [CHIPS-1:0] chips, input integer limit);
    integer waited;
    waited = 0;
    while ((cap_trained & chips) != chips && waited < limit) begin
      @(posedge clk_sys);
      waited = waited + 1;
    end
    if ((cap_trained & chips) != chips)
      fail($sformatf("chips %b not trained after %0d cycles (trained %b failed %b)", chips, limit,
                     cap_trained, cap_train_failed));
  endtask

  task automatic report_lanes;
    for (int chip = 0; chip < CHIPS; chip++) begin
      string line;
      line = $sformatf("chip %0d phase %0d offset %0d fill %0d taps", chip, cap_phase[chip],
                       cap_read_offset[chip], cap_fill[chip]);
      for (int lane = 0; lane < 12; lane++)
        line = {line, $sformatf(" %0d/%0d", cap_lane_tap[12*chip+lane], cap_lane_slip[12*chip+lane])};
      $display("%s", line);
    end
  endtask

  integer edges_seen [3];
  task automatic count_edge_cases;
    edges_seen[0] = 0;
    edges_seen[1] = 0;
    edges_seen[2] = 0;
    for (int lane = 0; lane < 12; lane++) begin
      edges_seen[dut.chip_capture[0].align.sweep_record[lane].total > 2 ? 2 : dut.chip_capture[0].align.sweep_record[lane].total]++;
      edges_seen[dut.chip_capture[1].align.sweep_record[lane].total > 2 ? 2 : dut.chip_capture[1].align.sweep_record[lane].total]++;
      edges_seen[dut.chip_capture[2].align.sweep_record[lane].total > 2 ? 2 : dut.chip_capture[2].align.sweep_record[lane].total]++;
    end
    $display("lanes with no edge %0d, one edge %0d, two edges %0d", edges_seen[0], edges_seen[1], edges_seen[2]);
  endtask

  task automatic set_skews(input integer seed);
    integer value;
    for (int lane = 0; lane < 12; lane++) begin
      value = $urandom(seed + lane) % 2001;
      chip_a.skew_ps[lane] = real'(value) - 1000.0;
      value = $urandom(seed + 100 + lane) % 2001;
      chip_b.skew_ps[lane] = real'(value) - 1000.0;
      value = $urandom(seed + 200 + lane) % 2001;
      chip_c.skew_ps[lane] = real'(value) - 1000.0;
    end
  endtask

  task automatic start_checks(input logic [CHIPS-1:0] chips);
    wait_cycles(4);
    check_enable = check_enable | chips;
  endtask

  // last edge of every capture clock, to time the dead flag from the clock that really stopped
  realtime adc_edge_at [CHIPS];

  for (genvar chip = 0; chip < CHIPS; chip++) begin : adc_edge
    always @(posedge clk_adc[chip])
      adc_edge_at[chip] = $realtime;
  end

  // stop a chip and time its dead flag
  task automatic lose_clock(input int chip, input bit keep_lock);
    integer waited;
    check_enable[chip] = 1'b0;
    if (keep_lock)
      lock_forced[chip] = 1'b1;
    case (chip)
      0: chip_a.running = 1'b0;
      1: chip_b.running = 1'b0;
      default: chip_c.running = 1'b0;
    endcase
    waited = 0;
    while (!cap_dead[chip] && waited < 2000) begin
      @(posedge clk_sys);
      waited = waited + 1;
    end
    $display("chip %0d dead %0d cycles after its clock stopped (lock %s), %0.1f after its last clk_adc edge",
             chip, waited, keep_lock ? "held high" : "from pll", ($realtime - adc_edge_at[chip]) / 8333.333);
    if (waited > 512)
      fail($sformatf("chip %0d dead after %0d cycles, limit 512", chip, waited));
  endtask

  task automatic restore_clock(input int chip);
    lock_forced[chip] = 1'b0;
    case (chip)
      0: chip_a.running = 1'b1;
      1: chip_b.running = 1'b1;
      default: chip_c.running = 1'b1;
    endcase
  endtask

  // round trips drift slowly, one step per cycle
  task automatic drift(input int chip, input real target, input integer steps);
    real start;
    case (chip)
      0: start = chip_a.round_trip;
      1: start = chip_b.round_trip;
      default: start = chip_c.round_trip;
    endcase
    for (int step = 1; step <= steps; step++) begin
      @(posedge clk_sys);
      case (chip)
        0: chip_a.round_trip = start + (target - start) * step / steps;
        1: chip_b.round_trip = start + (target - start) * step / steps;
        default: chip_c.round_trip = start + (target - start) * step / steps;
      endcase
    end
  endtask

  task automatic set_round_trips(input real a, input real b, input real c);
    chip_a.round_trip = a;
    chip_b.round_trip = b;
    chip_c.round_trip = c;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    $display("test %s", test_name);
    #1;
    set_skews(7);

    case (test_name)
      "basic": begin
        set_round_trips(9.45, 9.62, 9.31);
        for (int lane = 0; lane < 12; lane++)
          chip_a.skew_ps[lane] = -1000.0 + 2000.0 * lane / 11;
        wait_trained(3'b111, 60000);
        report_lanes();
        count_edge_cases();
        if (edges_seen[1] == 0 || edges_seen[0] == 0)
          fail("the sweep did not meet both the one-edge and the no-edge case");
        start_checks(3'b111);
        wait_cycles(3000);
      end

      "two_edges": begin
        set_round_trips(9.45, 9.70, 9.20);
        wait_trained(3'b111, 60000);
        report_lanes();
        count_edge_cases();
        if (edges_seen[2] == 0)
          fail("no lane saw both eye edges");
        start_checks(3'b111);
        wait_cycles(3000);
      end

      "straddle": begin
        round_trip = 8'd80;
        set_round_trips(9.93, 10.04, 10.17);
        wait_trained(3'b111, 60000);
        report_lanes();
        if (cap_read_offset[0] == cap_read_offset[1])
          fail("round trips did not straddle a cycle boundary");
        start_checks(3'b111);
        wait_cycles(3000);
      end

      "drift": begin
        round_trip = 8'd80;
        set_round_trips(9.85, 10.00, 9.90);
        wait_trained(3'b111, 60000);
        report_lanes();
        start_checks(3'b111);
        drift(0, 10.20, 20000);
        report_lanes();
        $display("chip 0 drifted to 10.20 cycles, retrain by command");
        dead_allowed[0] = 1'b1;
        train_cmd[0] = 1'b1;
        @(posedge clk_sys);
        train_cmd[0] = 1'b0;
        wait_cycles(10);
        if (!cap_dead[0])
          fail("chip 0 not dead while training by command");
        wait_trained(3'b001, 60000);
        dead_allowed[0] = 1'b0;
        report_lanes();
        if (cap_retrain_count[0] != 8'd2)
          fail($sformatf("retrain count %0d, expected 2", cap_retrain_count[0]));
        wait_cycles(3000);
      end

      "dead": begin
        set_round_trips(9.40, 9.55, 9.70);
        wait_trained(3'b111, 60000);
        start_checks(3'b111);
        wait_cycles(500);
        lose_clock(1, 1'b0);
        wait_cycles(2000);
        lose_clock(2, 1'b1);
        wait_cycles(2000);
        restore_clock(1);
        restore_clock(2);
        wait_trained(3'b110, 60000);
        report_lanes();
        start_checks(3'b110);
        wait_cycles(3000);
      end

      "aux": begin
        wait (!rst_sys);
        wait (!aux_dead);
        wait_cycles(20);
        aux_check = 1'b1;
        wait (aux_locked);
        wait_cycles(6000);
        begin
          integer waited;
          aux_running = 1'b0;
          waited = 0;
          while (!aux_dead && waited < 2000) begin
            @(posedge clk_sys);
            waited = waited + 1;
          end
          $display("aux dead %0d cycles after its clock stopped", waited);
          if (waited > 512)
            fail($sformatf("aux dead after %0d cycles, limit 512", waited));
        end
        wait_cycles(3000);
        aux_have_last = 1'b0;
        aux_have_wrap = 1'b0;
        aux_running = 1'b1;
        wait (!aux_dead);
        wait (aux_locked);
        wait_cycles(30000);
        $display("aux samples %0d, seconds %0d", aux_samples, aux_seconds);
        if (aux_seconds < 4)
          fail("aux count wrapped at fewer pps edges than expected");
        if (aux_dead)
          fail("aux still dead");
      end

      "bad_round_trip": begin
        round_trip = 8'd76;
        set_round_trips(10.10, 10.10, 10.10);
        wait_trained(3'b111, 60000);
        report_lanes();
        start_checks(3'b111);
        wait_cycles(1000);
      end

      default: fail({"unknown test ", test_name});
    endcase

    if (test_name != "aux" && checks == 0)
      fail("no sample was checked");
    if (cap_train_failed != '0 && test_name != "aux")
      fail($sformatf("train failed flags %b", cap_train_failed));
    $display("%0d sample checks", checks);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL %s (time out)", test_name);
    $finish;
  end

endmodule
