`timescale 1ns/1ps

module xcheck_tb;

  import digitizer_pkg::*;

  // board nets
  logic        bus_clk = 1'b0;
  logic        bus_reset_n = 1'b0;
  logic        bus_cs_n = 1'b1;
  logic        bus_ale = 1'b0;
  logic        bus_rnw = 1'b1;
  logic [15:0] ad_drive = '0;
  logic        ad_enable = 1'b0;
  wire  [15:0] bus_ad;
  wire  [2:0]  dco_ball;
  logic        dco_routed = 1'b0;
  wire  [2:0]  adc_dco;
  wire  [35:0] adc_lane;
  logic        aux_clk = 1'b0;
  logic [11:0] aux_data0 = '0;
  logic [11:0] aux_data1 = '0;
  logic        gps_pps = 1'b0;
  logic        flash_miso = 1'b0;
  wire  [31:0] sdram_dq;
  wire  [2:0]  adc_csb;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire sample_clk_out, adc_sclk, adc_sdata, bus_wait_n, bus_irq_n, trig_out;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire flash_cs_n, flash_mosi;

  assign bus_ad = ad_enable ? ad_drive : 'z;

  digitizer_top dut (
    .adc_dco,
    .adc_lane,
    .sample_clk_out,
    .adc_sclk,
    .adc_sdata,
    .adc_csb,
    .aux_clk,
    .aux_data0,
    .aux_data1,
    .bus_clk,
    .bus_reset_n,
    .bus_cs_n,
    .bus_ale,
    .bus_rnw,
    .bus_ad,
    .bus_wait_n,
    .bus_irq_n,
    .trig_out,
    .gps_pps,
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
    .flash_miso
  );

  wire flash_sclk = dut.flash_clock.MCLK;

  // clocks
  always #12.5 bus_clk = ~bus_clk;
  always #5.0 aux_clk = ~aux_clk;

  // board models
  logic [11:0] code_high [3];
  logic [11:0] code_low [3];
  int base_high [3] = '{200, 220, 240};
  int base_low [3] = '{170, 175, 180};

  initial
    for (int p = 0; p < 3; p++) begin
      code_high[p] = 12'(base_high[p]);
      code_low[p] = 12'(base_low[p]);
    end

  adc_chip #(0) chip_a (.sample_clk(sample_clk_out), .code_high(code_high[0]), .code_low(code_low[0]),
                        .dco(dco_ball[0]), .lane(adc_lane[11:0]), .sclk(adc_sclk), .sdata(adc_sdata),
                        .csb(adc_csb[0]));
  adc_chip #(1) chip_b (.sample_clk(sample_clk_out), .code_high(code_high[1]), .code_low(code_low[1]),
                        .dco(dco_ball[1]), .lane(adc_lane[23:12]), .sclk(adc_sclk), .sdata(adc_sdata),
                        .csb(adc_csb[1]));
  adc_chip #(2) chip_c (.sample_clk(sample_clk_out), .code_high(code_high[2]), .code_low(code_low[2]),
                        .dco(dco_ball[2]), .lane(adc_lane[35:24]), .sclk(adc_sclk), .sdata(adc_sdata),
                        .csb(adc_csb[2]));

  // lane skews inside the assumed +-1 ns, fixed so that every run trains alike
  initial
    for (int j = 0; j < 12; j++) begin
      chip_a.set_skew(j, 0.09 * ((j * 7) % 21 - 10));
      chip_b.set_skew(j, 0.09 * ((j * 5 + 3) % 21 - 10));
      chip_c.set_skew(j, 0.09 * ((j * 11 + 6) % 21 - 10));
    end

  // DCO A over its route inside the device, as in the top-level testbench
  real dco_route = 6.3;

  initial void'($value$plusargs("dco_route_ns=%f", dco_route));
  always @(dco_ball[0]) dco_routed <= #(dco_route) dco_ball[0];
  assign adc_dco = {dco_ball[2:1], dco_routed};

  // auxiliary samples, a walking pattern on both channels
  int aux_step = 0;

  always @(negedge aux_clk) begin
    aux_step++;
    aux_data0 <= 12'(300 + (aux_step * 37) % 61);
    aux_data1 <= 12'(500 + (aux_step * 23) % 59);
  end

  // the ci power-up wait, which the model checks as well
  xcheck_sdram #(.POWER_UP(`SDRAM_POWER_UP_CYCLES * 10.0))
    sdram (.clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
           .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq));

  // domain resets; the check starts when the last of them is released
  real release_time [3] = '{-1.0, -1.0, -1.0};
  real check_from = -1.0;
  bit checking = 0;
  bit finished = 0;

  always @(negedge dut.rst_bus) if (release_time[0] < 0.0) release_time[0] = $realtime;
  always @(negedge dut.rst_sys) if (release_time[1] < 0.0) release_time[1] = $realtime;
  always @(negedge dut.rst_sdram) if (release_time[2] < 0.0) release_time[2] = $realtime;

  always @(dut.rst_bus, dut.rst_sys, dut.rst_sdram)
    if (!checking && !finished && dut.rst_bus === 1'b0 && dut.rst_sys === 1'b0 && dut.rst_sdram === 1'b0) begin
      check_from = $realtime;
      checking = 1;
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
  real shape_release_time = 0.0;
  int  loads = 0;
  int  entries = 0;
  real load_time = 0.0;

  always @(negedge shape_reset)
    if (!shape_released) begin
      shape_released = 1;
      shape_release_time = $realtime;
    end

  always @(posedge dut.clk_sys) begin
    if (load_done === 1'b1) begin
      loads++;
      load_time = $realtime;
    end
    if (coefficient_valid === 1'b1) entries++;
  end
`else
  bit shape_released = 0;
`endif

  // outputs: the pins held to 0 or 1 from the start of the check, the pins
  // and nets that must be known where they are used, and in release 2 the
  // shape unit's outputs
  localparam int PINS = 16;
  localparam int QUALIFIED = 5;
`ifdef RELEASE2
  localparam int OUTPUTS = PINS + QUALIFIED + 6;
`else
  localparam int OUTPUTS = PINS + QUALIFIED;
`endif
  localparam int CKE = 10;
  localparam int SDATA = PINS;
  localparam int MOSI = PINS + 1;
  localparam int ADDRESS = PINS + 2;
  localparam int WRITE_DATA = PINS + 3;
  localparam int READ_WORD = PINS + 4;

  string names [OUTPUTS] = '{"trig_out", "bus_wait_n", "bus_irq_n", "bus_ad", "adc_sclk", "adc_csb", "flash_cs_n",
                             "flash_sclk", "sample_clk_out", "sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n",
                             "sdram_cas_n", "sdram_we_n", "sdram_dqm",
                             "adc_sdata in a frame", "flash_mosi in a frame", "sdram_ba and sdram_a of a command",
                             "sdram_dq of a write", "bus_ad word taken"
`ifdef RELEASE2
                             , "shape_hit", "load_done", "coefficient_valid", "coefficient_entry", "in_flight",
                             "load_pending"
`endif
                             };

  // a reduction is unknown when any bit is x or z, and Icarus wakes a
  // continuous assignment on every operand
  wire [OUTPUTS-1:0] known;

  assign known[0] = ^trig_out !== 1'bx;
  assign known[1] = ^bus_wait_n !== 1'bx;
  assign known[2] = ^bus_irq_n !== 1'bx;
  assign known[3] = bus_ad === 16'hzzzz || ^bus_ad !== 1'bx;
  assign known[4] = ^adc_sclk !== 1'bx;
  assign known[5] = ^adc_csb !== 1'bx;
  assign known[6] = ^flash_cs_n !== 1'bx;
  assign known[7] = ^flash_sclk !== 1'bx;
  assign known[8] = ^sample_clk_out !== 1'bx;
  assign known[9] = ^sdram_clk !== 1'bx;
  assign known[10] = ^sdram_cke !== 1'bx;
  assign known[11] = ^sdram_cs_n !== 1'bx;
  assign known[12] = ^sdram_ras_n !== 1'bx;
  assign known[13] = ^sdram_cas_n !== 1'bx;
  assign known[14] = ^sdram_we_n !== 1'bx;
  assign known[15] = ^sdram_dqm !== 1'bx;
  assign known[PINS +: QUALIFIED] = '1;
`ifdef RELEASE2
  assign known[PINS + QUALIFIED + 0] = ^shape_hit !== 1'bx;
  assign known[PINS + QUALIFIED + 1] = ^load_done !== 1'bx;
  assign known[PINS + QUALIFIED + 2] = ^coefficient_valid !== 1'bx;
  assign known[PINS + QUALIFIED + 3] = coefficient_valid === 1'b0 || ^{coefficient_last, coefficient_entry} !== 1'bx;
  assign known[PINS + QUALIFIED + 4] = ^in_flight !== 1'bx;
  assign known[PINS + QUALIFIED + 5] = ^load_pending !== 1'bx;
`endif

  // unknown spells: how many, the first start and the total time
  int spells [OUTPUTS];
  real first [OUTPUTS];
  real total [OUTPUTS];
  real spell_start [OUTPUTS];
  bit in_spell [OUTPUTS];
  int uses [OUTPUTS];
  int changes [PINS];
  real known_from [PINS];

  function automatic bit window(int i);
    if (i < PINS + QUALIFIED) return checking;
    return shape_released && !finished;
  endfunction

  function automatic void follow(int i, bit is_known);
    if (!is_known && window(i) && !in_spell[i]) begin
      if (spells[i] == 0) first[i] = $realtime;
      spells[i]++;
      in_spell[i] = 1;
      spell_start[i] = $realtime;
    end else if (in_spell[i] && (is_known || !window(i))) begin
      total[i] += $realtime - spell_start[i];
      in_spell[i] = 0;
    end
  endfunction

  for (genvar i = 0; i < PINS; i++) begin : pins
    always @(known[i], checking, finished) begin
      follow(i, known[i]);
      if (!checking && !finished) known_from[i] = known[i] ? $realtime : -1.0;
    end
  end

  // changes of each pin in the check, so that none stays at its reset value
  function automatic void changed(int i);
    if (checking) changes[i]++;
  endfunction

  always @(trig_out) changed(0);
  always @(bus_wait_n) changed(1);
  always @(bus_irq_n) changed(2);
  always @(bus_ad) changed(3);
  always @(adc_sclk) changed(4);
  always @(adc_csb) changed(5);
  always @(flash_cs_n) changed(6);
  always @(flash_sclk) changed(7);
  always @(sample_clk_out) changed(8);
  always @(sdram_clk) changed(9);
  always @(sdram_cke) changed(10);
  always @(sdram_cs_n) changed(11);
  always @(sdram_ras_n) changed(12);
  always @(sdram_cas_n) changed(13);
  always @(sdram_we_n) changed(14);
  always @(sdram_dqm) changed(15);
`ifdef RELEASE2
  for (genvar i = PINS + QUALIFIED; i < OUTPUTS; i++) begin : shape_outputs
    always @(known[i], shape_released, finished) follow(i, known[i]);
  end
`endif

  // a qualified output counts as one use where the receiver takes it
  function automatic void use_value(int i, bit is_known);
    if (!checking) return;
    uses[i]++;
    follow(i, is_known);
    follow(i, 1'b1);
  endfunction

  always @(posedge adc_sclk)
    if (adc_csb !== 3'b111) use_value(SDATA, ^adc_sdata !== 1'bx);

  always @(posedge flash_sclk)
    if (flash_cs_n !== 1'b1) use_value(MOSI, ^flash_mosi !== 1'bx);

  // address bits of each command as the part takes them
  always @(posedge sdram_clk)
    if (sdram_cke !== 1'b0 && sdram_cs_n !== 1'b1)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b111: ;
        3'b011, 3'b000: use_value(ADDRESS, ^{sdram_ba, sdram_a} !== 1'bx);
        3'b101: use_value(ADDRESS, ^{sdram_ba, sdram_a[10], sdram_a[8:0]} !== 1'bx);
        3'b100: begin
          use_value(ADDRESS, ^{sdram_ba, sdram_a[10], sdram_a[8:0]} !== 1'bx);
          use_value(WRITE_DATA, write_bytes_known());
        end
        3'b010: use_value(ADDRESS, sdram_a[10] === 1'b1 || ^{sdram_ba, sdram_a[10]} !== 1'bx);
        3'b001, 3'b110: ;
        default: use_value(ADDRESS, 1'b0);
      endcase

  function automatic bit write_bytes_known();
    for (int i = 0; i < 4; i++)
      if (sdram_dqm[i] !== 1'b1 && ^sdram_dq[8*i +: 8] === 1'bx) return 0;
    return 1;
  endfunction

  // planted unknowns, so that the check is seen to fail: +plant_unknown_refresh
  // makes the SDRAM refresh timer unknown, as an unreset counter would be,
  // once both events have been read
  bit events_read = 0;

  initial
    if ($test$plusargs("plant_unknown_refresh")) begin
      wait (events_read);
      force dut.u_sdram.\u_sequencer.refresh_timer = 'x;
      #20.0;
      release dut.u_sdram.\u_sequencer.refresh_timer ;
    end

`ifdef RELEASE2
  // +plant_unknown_sample makes the shape unit's input samples unknown from
  // 10 us into the check; the registers are forced because the port is only
  // an alias in the elaborated netlist
  initial
    if ($test$plusargs("plant_unknown_sample")) begin
      wait (checking);
      #10000.0;
      force dut.\release2.u_shape_trigger.pmt[0].sample_line = 'x;
      force dut.\release2.u_shape_trigger.pmt[1].sample_line = 'x;
      force dut.\release2.u_shape_trigger.pmt[2].sample_line = 'x;
    end
`endif

  // controller: outputs change 2 ns after the rising edge, inputs are
  // taken in the middle of the cycle
  logic        sampled_wait;
  logic [15:0] sampled_ad;
  logic [15:0] words [$];
  int steps_failed = 0;
  int bus_words = 0;

  function automatic void step_failed(string message);
    steps_failed++;
    $display("FAIL sequence: %s at %0.3f us", message, $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    $display("run: %s", message);
  endfunction

  task automatic bus_step();
    @(negedge bus_clk);
    sampled_wait = bus_wait_n;
    sampled_ad = bus_ad;
    @(posedge bus_clk);
    #2.0;
  endtask

  // the controller drives bus_ad again one cycle after the design releases it
  task automatic release_bus(int cycles = 2);
    bus_cs_n = 1'b1;
    bus_ale = 1'b0;
    ad_enable = 1'b0;
    repeat (cycles) bus_step();
  endtask

  task automatic address_phase(logic [15:0] address, bit read);
    bus_cs_n = 1'b0;
    bus_ale = 1'b1;
    bus_rnw = read;
    ad_drive = address;
    ad_enable = 1'b1;
    bus_step();
    bus_ale = 1'b0;
  endtask

  // a burst of the words queued in words, to consecutive addresses
  task automatic write_burst(logic [15:0] address);
    int waited;
    address_phase(address, 1'b0);
    foreach (words[i]) begin
      ad_drive = words[i];
      waited = 0;
      do begin
        bus_step();
        waited++;
      end while (sampled_wait !== 1'b1 && waited < 100);
      if (sampled_wait !== 1'b1) step_failed($sformatf("write of 0x%04h not taken", address + i));
    end
    release_bus();
  endtask

  task automatic write(logic [15:0] address, logic [15:0] value);
    words = '{value};
    write_burst(address);
  endtask

  task automatic write32(logic [15:0] address, logic [31:0] value);
    words = '{value[15:0], value[31:16]};
    write_burst(address);
  endtask

  // count words into words; each may wait up to limit edges
  task automatic read_burst(logic [15:0] address, int count, int limit);
    int waited;
    words.delete();
    address_phase(address, 1'b1);
    ad_enable = 1'b0;
    bus_step();
    for (int i = 0; i < count; i++) begin
      waited = 0;
      do begin
        bus_step();
        waited++;
      end while (sampled_wait !== 1'b1 && waited <= limit);
      if (sampled_wait !== 1'b1) begin
        step_failed($sformatf("read of 0x%04h: word %0d not given within %0d edges", address, i, limit));
        break;
      end
      use_value(READ_WORD, ^sampled_ad !== 1'bx);
      bus_words++;
      words.push_back(sampled_ad);
    end
    release_bus();
  endtask

  task automatic read(logic [15:0] address, output logic [15:0] value);
    read_burst(address, 1, 80);
    value = words.size() > 0 ? words[0] : 'x;
  endtask

  task automatic read32(logic [15:0] address, output logic [31:0] value);
    read_burst(address, 2, 80);
    value = words.size() > 1 ? {words[1], words[0]} : 'x;
  endtask

  task automatic expect_read(logic [15:0] address, logic [15:0] want, string what);
    logic [15:0] value;
    read(address, value);
    if (value !== want) step_failed($sformatf("%s reads 0x%04h, not 0x%04h", what, value, want));
  endtask

  task automatic poll(logic [15:0] address, logic [15:0] mask, logic [15:0] want, real limit_us, string what);
    logic [15:0] value;
    real start = $realtime;
    forever begin
      read(address, value);
      if ((value & mask) === want) break;
      if ($realtime - start > limit_us * 1000.0) begin
        step_failed($sformatf("%s: 0x%03h reads 0x%04h after %0.0f us", what, address, value, limit_us));
        break;
      end
      release_bus(20);
    end
  endtask

  task automatic command(int bit_index);
    write(REG_COMMAND, 16'(1 << bit_index));
  endtask

  task automatic service_irq();
    logic [15:0] status;
    read(REG_IRQ_STATUS, status);
    if (status != 0) write(REG_IRQ_STATUS, status);
  endtask

  // PPS from 10 us after the configuration, at the configured period of
  // 12,000 clk_sys cycles
  bit pps_on = 0;

  initial begin
    wait (pps_on);
    #10000.0;
    forever begin
      gps_pps = 1'b1;
      #1000.0;
      gps_pps = 1'b0;
      #99000.0;
    end
  end

  // a step pulse of six samples on chips A and B, a T1 coincidence
  task automatic pmt_pulse(int amplitude);
    @(posedge sample_clk_out);
    #1.0;
    for (int p = 0; p < 2; p++) begin
      code_high[p] = 12'(base_high[p] + amplitude > 4095 ? 4095 : base_high[p] + amplitude);
      code_low[p] = 12'(base_low[p] + amplitude / 64);
    end
    repeat (6) @(posedge sample_clk_out);
    #1.0;
    for (int p = 0; p < 2; p++) begin
      code_high[p] = 12'(base_high[p]);
      code_low[p] = 12'(base_low[p]);
    end
  endtask

  // request event k and read its stream
  localparam int TRACE_LEN = 128;
  logic [15:0] stream [$];

  task automatic read_event(int k);
    int length = HEADER_WORDS + 8 * TRACE_LEN + 1;
    stream.delete();
    write32(REG_EVENT_REQ_LO, 32'(k));
    command(CMD_EVENT_REQUEST);
    release_bus(16);
    read_burst(EVENT_DATA_PORT, 1, 1100);
    if (words.size() == 0 || words[0] !== STREAM_OK) begin
      step_failed($sformatf("event %0d: status 0x%04h", k, words.size() > 0 ? words[0] : 16'hxxxx));
      return;
    end
    while (stream.size() < length) begin
      read_burst(EVENT_DATA_PORT, length - stream.size() > 200 ? 200 : length - stream.size(), 1100);
      if (words.size() == 0) return;
      foreach (words[i]) stream.push_back(words[i]);
      release_bus(3 + stream.size() % 7);
    end
    if (stream[0] !== HEADER_MARKER) step_failed($sformatf("event %0d: header word 0 0x%04h", k, stream[0]));
    if (stream[12] !== 16'(TRACE_LEN)) step_failed($sformatf("event %0d: TRACE_LEN word 0x%04h", k, stream[12]));
    if (stream[length - 1] !== TRAILER_COMPLETE)
      step_failed($sformatf("event %0d: trailer 0x%04h", k, stream[length - 1]));
    note($sformatf("event %0d read, %0d words, trigger type 0x%04h, at %0.3f us", k, length, stream[3],
                   $realtime / 1000.0));
  endtask

  // sequence
  real run_limit_us = 600.0;

  initial begin
    logic [15:0] value;
    logic [31:0] wide;
    logic [15:0] status [3];
    real start;
    for (int i = 0; i < PINS; i++) begin
      changes[i] = 0;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      spells[i] = 0;
      total[i] = 0.0;
      in_spell[i] = 0;
      uses[i] = 0;
    end
    void'($value$plusargs("run_limit_us=%f", run_limit_us));

    // first access in the first bus cycle after the reset
    #2000.0;
    bus_reset_n = 1'b1;
    wait (release_time[0] >= 0.0);
    @(posedge bus_clk);
    #2.0;
    expect_read(REG_ID, 16'hFEB0, "ID");
    read(REG_VERSION, value);
    read(REG_IMAGE, value);
    write(REG_SCRATCH, 16'h5AC3);
    expect_read(REG_SCRATCH, 16'h5AC3, "SCRATCH");

    // configuration, in bursts where the addresses follow
    write32(REG_STABLE_TIME_LO, 1500);
    write(REG_ROUND_TRIP, 76);
    words = '{16'(4 * base_high[0]), 16'(4 * base_low[0]), 16'(4 * base_high[1]), 16'(4 * base_low[1]),
              16'(4 * base_high[2]), 16'(4 * base_low[2])};
    write_burst(REG_PEDESTAL);
    words = '{16'd800, 16'd0, 16'd4, 16'd2};
    write_burst(REG_T1_THRESHOLD_LO);
    words = '{16'h0011, 16'(TRACE_LEN), 16'd32, 16'd12000, 16'd0, 16'd100, 16'd10000, 16'd0, 16'd100};
    write_burst(REG_TRIG_MASK);
    write(REG_CONTROL, 16'h0007);
    write(16'h0040, 16'h0001);
    command(CMD_APPLY);
    write(REG_IRQ_ENABLE, 16'h007F);
    pps_on = 1;
    write32(REG_SECOND_SET_LO, 1000);
    command(CMD_SECOND_ARM);

`ifdef RELEASE2
    // a ramp template on every photomultiplier, and its load
    for (int p = 0; p < 3; p++) begin
      words.delete();
      for (int k = 0; k < 28; k++) begin
        words.push_back(16'(100 + k));
        words.push_back(16'h0000);
      end
      write_burst(16'h2000 + 16'(64 * p));
    end
    write(16'h20C1, 16'h0001);
    write(REG_SCRATCH, 16'h0001);
    poll(16'h20C3, 16'h0001, 16'h0000, 20.0, "LOAD_PENDING");
`endif

    // status of every domain while the chips train
    read(SYS_BASE + 16'h0010, status[0]);
    read32(SYS_BASE + 16'h0000, wide);
    read(SDRAM_BASE + 16'h0003, status[1]);
    read32(AUX_BASE + 16'h0000, wide);
    read(16'h1000, status[2]);
    note($sformatf("CHIP_STATUS A 0x%04h, SDRAM_STATUS 0x%04h, AUX_COUNT %0d, muon status 0x%04h at %0.3f us",
                   status[0], status[1], wide, status[2], $realtime / 1000.0));
    poll(REG_STATUS, 16'h03F6, 16'h0076, 400.0, "chips trained and SDRAM ready");
    note($sformatf("chips trained and SDRAM ready at %0.3f us", $realtime / 1000.0));
    read32(AUX_BASE + 16'h0000, wide);
    read(AUX_BASE + 16'h0002, status[0]);
    read(SDRAM_BASE + 16'h0003, status[1]);
    note($sformatf("AUX_COUNT %0d, AUX_PPS_STATE 0x%04h, SDRAM_STATUS 0x%04h", wide, status[0], status[1]));

    // the port's word after the link came up
    read_burst(EVENT_DATA_PORT, 1, 1100);
    if (words.size() > 0) note($sformatf("event data port gives 0x%04h after the link came up", words[0]));

    // one T1 coincidence and one soft trigger, both copied to the SDRAM
    pmt_pulse(2000);
    release_bus(40);
    command(CMD_SOFT_TRIGGER);
    poll(REG_IRQ_STATUS, 16'h0001, 16'h0001, 50.0, "event interrupt");
    service_irq();
    start = $realtime;
    do begin
      release_bus(40);
      read32(SDRAM_BASE, wide);
    end while (wide < 2 && $realtime - start < 100000.0);
    if (wide !== 32'd2) step_failed($sformatf("EVENTS_WRITTEN reads %0d, 2 triggers were sent", wide));
    read(SYS_BASE + 16'h000E, value);
    read32(SYS_BASE + 16'h000A, wide);

    // both events over the event data port
    read_event(0);
    read_event(1);
    events_read = 1;
    read(SDRAM_BASE + 16'h0002, value);
    service_irq();

    // the muon unit's counters and histogram stream, and the flash bridge
    read_burst(16'h1000, 8, 80);
    command(CMD_HIST_SWAP);
    release_bus(20);
    read_burst(16'h1800, 8, 80);
    write(16'h0500, 16'h0005);
    poll(16'h0501, 16'h0001, 16'h0000, 20.0, "flash READ_ID");
    read(REG_STATUS, value);
    note($sformatf("STATUS 0x%04h, %0d words read", value, bus_words));
    release_bus(40);

    checking = 0;
    finished = 1;
    report();
  end

  initial begin
    #(run_limit_us * 1000.0);
    step_failed($sformatf("run did not end within %0.0f us", run_limit_us));
    checking = 0;
    finished = 1;
    report();
  end

  task automatic report();
    int passed = 0;
    int failed = 0;
    note($sformatf("bus_reset_n released at 2.000 us, clk_bus, clk_sys and clk_sdram resets at %0.3f, %0.3f and %0.3f us",
                   release_time[0] / 1000.0, release_time[1] / 1000.0, release_time[2] / 1000.0));
    note($sformatf("checked from %0.3f to %0.3f us", check_from / 1000.0, $realtime / 1000.0));
    note($sformatf("sdram: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d errors", sdram.activates,
                   sdram.reads, sdram.writes, sdram.refreshes, sdram.errors));
    note($sformatf("adc serial frames %0d %0d %0d, %0d ADC model errors", chip_a.frames, chip_b.frames,
                   chip_c.frames, tb_pkg::error_count));
`ifdef RELEASE2
    $display("shape unit: reset released at %0.3f us, %0d coefficient loads, the last at %0.3f us, %0d stream entries",
             shape_release_time / 1000.0, loads, load_time / 1000.0, entries);
    if (loads < 2) begin
      $display("FAIL load_done high %0d times, the replayed load and SHAPE_LOAD give 2", loads);
      failed++;
    end
`endif
    if (steps_failed > 0 || sdram.errors > 0 || tb_pkg::error_count > 0) begin
      $display("FAIL sequence: %0d steps failed, %0d SDRAM model errors, %0d ADC model errors", steps_failed,
               sdram.errors, tb_pkg::error_count);
      failed++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      follow(i, 1'b1);
      if (spells[i] == 0 && i < PINS && changes[i] == 0 && i != CKE) begin
        $display("FAIL %s never changed in the check", names[i]);
        failed++;
      end else if (spells[i] == 0 && i < PINS) begin
        $display("PASS %s (known from %0.3f us, %0d changes)", names[i], known_from[i] / 1000.0, changes[i]);
        passed++;
      end else if (spells[i] == 0 && i >= PINS + QUALIFIED) begin
        $display("PASS %s", names[i]);
        passed++;
      end else if (spells[i] == 0 && uses[i] > 0) begin
        $display("PASS %s (%0d uses)", names[i], uses[i]);
        passed++;
      end else if (spells[i] == 0) begin
        $display("FAIL %s never used", names[i]);
        failed++;
      end else begin
        $display("FAIL %s unknown %0d times from %0.3f us, %0.3f us in all", names[i], spells[i],
                 first[i] / 1000.0, total[i] / 1000.0);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
