`timescale 1ns/1ps

`include "flash_model.sv"

`ifndef DUT_MODULE
`define DUT_MODULE digitizer_top
`endif

module tb_top;

  import tb_pkg::*;
  import digitizer_pkg::*;
  import refmodel_dpi::*;

  // board nets
  logic        bus_clk = 1'b0;
  wire         bus_reset_n, bus_cs_n, bus_ale, bus_rnw;
  wire  [15:0] bus_ad;
  wire         bus_wait_n, bus_irq_n;
  wire  [2:0]  adc_dco;
  wire  [2:0]  dco_ball;
  wire  [35:0] adc_lane;
  wire         sample_clk_out;
  wire         adc_sclk, adc_sdata;
  wire  [2:0]  adc_csb;
  wire         aux_clk;
  wire  [11:0] aux_data0, aux_data1;
  wire         gps_pps;
  wire         trig_out;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         flash_cs_n, flash_mosi;
  wire         flash_miso;

  // the ci build shortens the design's SDRAM power-up wait, and the model
  // checks the same wait
`ifdef SDRAM_POWER_UP_CYCLES
  localparam int POWER_UP_CYCLES = `SDRAM_POWER_UP_CYCLES;
`else
  localparam int POWER_UP_CYCLES = 20000;
`endif

  // IMAGE of the build, which run.sh sets as the synthesis of the same release does
`ifdef DUT_IMAGE
  localparam bit BUILT_IMAGE = `DUT_IMAGE;
`else
  localparam bit BUILT_IMAGE = 1'b0;
`endif

`ifdef DUT_RELEASE
  `DUT_MODULE #(.RELEASE(`DUT_RELEASE), .IMAGE(BUILT_IMAGE), .SDRAM_POWER_UP_CYCLES(POWER_UP_CYCLES)) dut (.*);
`elsif SDRAM_POWER_UP_CYCLES
  `DUT_MODULE #(.SDRAM_POWER_UP_CYCLES(POWER_UP_CYCLES)) dut (.*);
`else
  `DUT_MODULE dut (.*);
`endif

  `include "tb_probes.svh"

  // board models
  logic [11:0] code_high [3];
  logic [11:0] code_low [3];

  // the rate build keeps the chips silent, so they get neither the
  // forwarded clock nor the serial port, which keeps their processes asleep
`ifdef FAST_FRONT
  wire       chip_sample_clock = 1'b0;
  wire       chip_sclk = 1'b0;
  wire       chip_sdata = 1'b0;
  wire [2:0] chip_csb = 3'b111;
`else
  wire       chip_sample_clock = sample_clk_out;
  wire       chip_sclk = adc_sclk;
  wire       chip_sdata = adc_sdata;
  wire [2:0] chip_csb = adc_csb;
`endif

  adc_chip #(0) chip_a (.sample_clk(chip_sample_clock), .code_high(code_high[0]), .code_low(code_low[0]),
                        .dco(dco_ball[0]), .lane(adc_lane[11:0]),
                        .sclk(chip_sclk), .sdata(chip_sdata), .csb(chip_csb[0]));
  adc_chip #(1) chip_b (.sample_clk(chip_sample_clock), .code_high(code_high[1]), .code_low(code_low[1]),
                        .dco(dco_ball[1]), .lane(adc_lane[23:12]),
                        .sclk(chip_sclk), .sdata(chip_sdata), .csb(chip_csb[1]));
  adc_chip #(2) chip_c (.sample_clk(chip_sample_clock), .code_high(code_high[2]), .code_low(code_low[2]),
                        .dco(dco_ball[2]), .lane(adc_lane[35:24]),
                        .sclk(chip_sclk), .sdata(chip_sdata), .csb(chip_csb[2]));

  // DCO A reaches PLL1 over general routing inside the device, which the
  // rtl lacks, so chip A's capture clock is delayed between its ball and the
  // design. The default is the routed difference between chip A's capture
  // clock and those of chips B and C (the locked route, 6.26 to 6.75 ns,
  // against 0.04 to 0.56 ns after their balls), which chip A's reset
  // correction assumes. Set dco_route (ns) only while DCO A is stopped or
  // not yet running. The rate build's chips are silent and the loopback
  // stand-in has no device route.
  real dco_route = 6.3;
  logic dco_routed = 1'b0;

  initial void'($value$plusargs("dco_route_ns=%f", dco_route));

`ifdef FAST_FRONT
  assign adc_dco = dco_ball;
`elsif LOOPBACK
  assign adc_dco = dco_ball;
`else
  // a thread per edge, because the route is longer than a half period
  task automatic route_edge(logic level);
    fork
      begin
        #(dco_route);
        dco_routed = level;
      end
    join_none
  endtask

  always @(dco_ball[0]) route_edge(dco_ball[0]);
  assign adc_dco = {dco_ball[2:1], dco_routed};
`endif
  // a clk_sys reset cuts a serial frame in progress
  always @(posedge probe_rst_sys) begin
    chip_a.cut_by_reset = 1;
    chip_b.cut_by_reset = 1;
    chip_c.cut_by_reset = 1;
  end

  aux_adc aux (.aux_clk(aux_clk), .data0(aux_data0), .data1(aux_data1));

  pps_gen pps (.clk_sys(probe_clk_sys), .pps(gps_pps));

  sdram_model #(.POWER_UP(POWER_UP_CYCLES * 10.0))
    sdram (.clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
           .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
           .dqm(sdram_dqm), .dq(sdram_dq));

`ifdef LOOPBACK
  wire flash_sclk = 1'b0;
`else
  wire flash_sclk = dut.flash_clock.MCLK;
`endif
  flash_model flash (.sclk(flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  bus_bfm bfm (.bus_clk(bus_clk), .bus_reset_n(bus_reset_n), .bus_cs_n(bus_cs_n), .bus_ale(bus_ale),
               .bus_rnw(bus_rnw), .bus_ad(bus_ad), .bus_wait_n(bus_wait_n), .bus_irq_n(bus_irq_n));

  // controller clock
  real bus_ppm = 0.0;

`ifdef FAST_FRONT
  // the rate build drives clk_sys, clk_sdram and clk_bus from this process
  // and holds the system pll still, because its four output processes and
  // clk_sys90 cost most of the time steps; edges fall on the pll's grid of
  // half vco periods (1/1200 us) in the pll's phase, and lock comes after
  // 66 reference cycles as in the model (+pll_clocks keeps the pll)
  logic fast_sys = 1'b0;
  logic fast_sdram = 1'b0;

  initial begin
    longint slot = 0;
    if (!$test$plusargs("pll_clocks")) begin
      force dut.u_clock.pll_system.running = 1'b0;
      force dut.u_clock.pll_system.locked = 1'b0;
      force dut.u_clock.pll_system.level = {1'b0, bus_clk, fast_sdram, fast_sys};
      forever begin
        do slot++; while (slot % 5 != 0 && slot % 6 != 3 && slot % 15 != 0);
        #(real'(slot) * BUS_PERIOD / 30.0 - $realtime);
        if (slot % 5 == 0) fast_sys = ~fast_sys;
        if (slot % 6 == 3) fast_sdram = ~fast_sdram;
        if (slot % 15 == 0) bus_clk = ~bus_clk;
        if (slot == 66 * 30) force dut.u_clock.pll_system.locked = 1'b1;
      end
    end
  end
`endif

  initial begin
    real next_time = 0.0;
`ifdef FAST_FRONT
    if (!$test$plusargs("pll_clocks")) wait (0);
`endif
    forever begin
      next_time += BUS_PERIOD / 2.0 * (1.0 + 1.0e-6 * bus_ppm);
      #(next_time - $realtime);
      bus_clk = ~bus_clk;
    end
  end

  // clk_sys cycle count from the probe
  longint sys_cycle = -1;
  real sys_edge_now = 0.0;
  localparam int RING = 8192;
  localparam int LAG = 200;
  bit model_on = 0;
  longint model_start = 0;
  int pps_fed = 0;
  bit aux_resync = 1;
  int sample_mode = 0;
  longint pps_observed [$];
  logic pps_sampled = 1'b0;

  // photomultiplier signals, one sample per forwarded edge
  pmt_source pmt [3];
  int raw_ring [RING][6];
  longint next_sample = -1;
  int next_raw [6];
  int sample_gaps = 0;

  // baseline noise makes every lane toggle, which costs most of the
  // simulation time, so it is off unless a test or +noise=N asks for it
  int noise = 0;

  initial begin
    void'($value$plusargs("noise=%d", noise));
    for (int p = 0; p < 3; p++) begin
      pmt[p] = new();
      pmt[p].noise = noise;
      pmt[p].base_high = 200 + 20 * p;
      pmt[p].base_low = 170 + 5 * p;
      code_high[p] = 12'(pmt[p].base_high);
      code_low[p] = 12'(pmt[p].base_low);
    end
  end

  // the rate build takes the edge from clk_sys, which the forwarded clock
  // follows in the same time step
`ifdef FAST_FRONT
  wire forwarded_clock = probe_clk_sys;
`else
  wire forwarded_clock = sample_clk_out;
`endif

`ifdef FAST_FRONT
  // the rate build takes its samples on the falling edge, a time step that
  // exists anyway, where sys_cycle already counts the rising edge
  always @(negedge forwarded_clock) begin
    longint n;
    int high, low;
`else
  always @(posedge forwarded_clock) begin
    longint n;
    int high, low;
    #0.001;
`endif
    n = sys_cycle;
    if (next_sample >= 0) begin
      if (n != next_sample) sample_gaps++;
      else begin
        for (int ch = 0; ch < 6; ch++) raw_ring[n % RING][ch] = next_raw[ch];
        feed_sample(n, next_raw);
      end
    end
    for (int p = 0; p < 3; p++) begin
      pmt[p].codes(n + 1, high, low);
      if (sample_mode == 1) begin
        high = int'((n + 1 + 1000 * p) % 4096);
        low = int'((3 * (n + 1) + 500 * p) % 4096);
      end
      next_raw[2*p] = high;
      next_raw[2*p+1] = low;
      code_high[p] = 12'(high);
      code_low[p] = 12'(low);
      pmt[p].prune(n);
    end
    next_sample = n + 1;
  end

  // reference model feed, delivered LAG cycles behind the design so that
  // inputs known only later (a soft trigger seen at the pin) stay in order
  typedef enum int {FEED_SAMPLE, FEED_AUX, FEED_AUX_LOST, FEED_AUX_PPS, FEED_AUX_RESET, FEED_AUX_STATE, FEED_PPS,
                    FEED_SOFT, FEED_CONFIG, FEED_APPLY, FEED_ARM, FEED_CLEAR, FEED_SYS_RESET,
                    FEED_SYS_RELEASE, FEED_SDRAM_RESET, FEED_SDRAM_RELEASE, FEED_SHAPE_LOAD} feed_kind_t;
  typedef struct {
    longint stamp;
    feed_kind_t kind;
    longint index;
    longint value;
    longint extra;
    int raw [6];
    string name;
  } feed_t;
  feed_t feed_queue [$];
  longint fed_cycle = -1;

  // coefficient sets of the loads in feed order, 84 words each
  int shape_set_words [$];

  task automatic feed(feed_t item);
    int at = feed_queue.size();
    if (!model_on) return;
    if (item.stamp <= fed_cycle)
      error($sformatf("model input %s for cycle %0d arrived after cycle %0d was delivered",
                      item.kind.name(), item.stamp, fed_cycle));
    while (at > 0 && feed_queue[at-1].stamp > item.stamp) at--;
    feed_queue.insert(at, item);
  endtask

  task automatic feed_sample(longint n, int raw [6]);
    feed_t item;
    item.stamp = n + L_CAP;
    item.kind = FEED_SAMPLE;
    item.index = n;
    item.raw = raw;
    feed(item);
  endtask

  task automatic feed_simple(feed_kind_t kind, longint stamp, longint index = 0, longint value = 0,
                             longint extra = 0);
    feed_t item;
    item.stamp = stamp;
    item.kind = kind;
    item.index = index;
    item.value = value;
    item.extra = extra;
    feed(item);
  endtask

  task automatic feed_config(string name, longint value, longint stamp);
    feed_t item;
    item.stamp = stamp;
    item.kind = FEED_CONFIG;
    item.name = name;
    item.value = value;
    feed(item);
  endtask

  logic [2:0] dead_ring [RING];
  logic trig_ring [RING];
  int pin_mismatches = 0;
  longint model_aux_received = 0;
  int model_errors_seen = 0;
  int aux_count_differences = 0;

  task automatic deliver(feed_t item);
    case (item.kind)
      FEED_SAMPLE: rm_sample(item.index, item.raw, int'(dead_ring[item.stamp % RING]));
      FEED_AUX: begin
        longint count;
        int locked;
        rm_aux_sample(item.stamp, int'(item.index), int'(item.value), item.extra, int'(item.raw[0]));
        if (rm_aux_count(model_aux_received, count, locked) == 0 && count != item.extra) begin
          aux_count_differences++;
          if (aux_count_differences <= 5)
            note($sformatf("aux sample %0d in cycle %0d has count %0d, model %0d (model %s)", model_aux_received,
                           item.stamp, item.extra, count, locked ? "locked" : "unlocked"));
        end
        model_aux_received++;
      end
      FEED_AUX_LOST: rm_aux_lost(item.stamp, int'(item.value));
      FEED_AUX_PPS: rm_aux_pps(model_aux_received - 1);
      FEED_SYS_RESET: rm_sys_reset(item.stamp);
      FEED_SYS_RELEASE: rm_sys_release(item.stamp);
      FEED_SDRAM_RESET: rm_sdram_reset(item.stamp);
      FEED_SDRAM_RELEASE: rm_sdram_release(item.stamp);
      FEED_AUX_RESET: rm_aux_reset(item.stamp);
      FEED_AUX_STATE: rm_aux_state(item.stamp, int'(item.value));
      FEED_PPS: rm_pps(item.index);
      FEED_SOFT: rm_soft_trigger(item.stamp);
      FEED_CONFIG: void'(rm_config(item.name, item.value));
      FEED_APPLY: rm_apply(item.stamp);
      FEED_ARM: rm_second_arm(item.stamp, item.value);
      FEED_CLEAR: rm_clear_counters(item.stamp);
      FEED_SHAPE_LOAD: begin
        for (int i = 0; i < 84; i++) rm_shape_coefficient(i / 28, i % 28, shape_set_words.pop_front());
        rm_shape_load(item.stamp);
      end
      default: ;
    endcase
  endtask

  always @(posedge probe_clk_sys) begin
    longint check;
    sys_cycle++;
    sys_edge_now = $realtime;
    if (gps_pps === 1'b1 && pps_sampled !== 1'b1) pps_observed.push_back(sys_cycle);
    pps_sampled = gps_pps;
    if (model_on) begin
      while (feed_queue.size() > 0 && feed_queue[0].stamp <= sys_cycle - LAG) begin
        fed_cycle = feed_queue[0].stamp;
        deliver(feed_queue.pop_front());
      end

      // trigger pin, every cycle
      check = sys_cycle - LAG;
      if (check > model_start) begin
        if (rm_trig_out(check) != int'(trig_ring[check % RING])) begin
          pin_mismatches++;
          if (pin_mismatches <= 10)
            error($sformatf("trig_out in cycle %0d is %0d, model %0d", check, trig_ring[check % RING],
                            rm_trig_out(check)));
        end
      end
      if (rm_errors() != model_errors_seen) begin
        model_errors_seen = rm_errors();
        error($sformatf("reference model: %s", rm_last_error()));
      end
    end
  end

  // pin and probe history, sampled in the middle of each clk_sys cycle
  logic trig_previous = 1'b0;
  longint trig_rises [$];
  real trig_rise_times [$];
  logic [2:0] dead_previous = 3'b111;
  logic aux_dead_previous = 1'b1;
  longint dead_change [3];
  bit soft_pending = 0;
  longint soft_from, soft_to;
  longint soft_references [$];

  always @(negedge probe_clk_sys) begin
    if (sys_cycle >= 0) begin
      trig_ring[sys_cycle % RING] = trig_out;
      dead_ring[sys_cycle % RING] = probe_cap_dead;
      if (trig_out === 1'b1 && trig_previous !== 1'b1) begin
        trig_rises.push_back(sys_cycle);
        trig_rise_times.push_back(sys_edge_now);
        if (soft_pending && sys_cycle - L_TRIG >= soft_from && sys_cycle - L_TRIG <= soft_to) begin
          soft_pending = 0;
          soft_references.push_back(sys_cycle - L_TRIG);
          feed_simple(FEED_SOFT, sys_cycle - L_TRIG);
        end
      end
      if (soft_pending && sys_cycle - L_TRIG > soft_to) begin
        soft_pending = 0;
        error("soft trigger: no trig_out pulse within its synchronizer window");
      end
      trig_previous = trig_out;
      for (int k = 0; k < 3; k++)
        if (probe_cap_dead[k] !== dead_previous[k]) dead_change[k] = sys_cycle;
      dead_previous = probe_cap_dead;
      if (probe_aux_dead !== aux_dead_previous) begin
        feed_simple(FEED_AUX_STATE, sys_cycle, 0, longint'(probe_aux_dead));
        if (probe_aux_dead) aux_resync = 1;
      end
      aux_dead_previous = probe_aux_dead;
      if (probe_aux_valid === 1'b1)
        aux_exit(sys_cycle, int'(probe_aux_data0), int'(probe_aux_data1), longint'(probe_aux_count));
    end
    while (pps_fed < pps.sampled_edges.size()) begin
      feed_simple(FEED_PPS, pps.sampled_edges[pps_fed], pps.sampled_edges[pps_fed]);
      pps_fed++;
    end
  end

  // auxiliary pins, one sample per rising aux_clk edge
  localparam int AUX_RING = 65536;
  longint aux_pin = 0;
  logic [23:0] aux_ring [AUX_RING];
  bit aux_pps_ring [AUX_RING];
  real aux_time_ring [AUX_RING];
  logic aux_pps_level = 1'b0;
  longint aux_restart_pin = 0;

  always @(posedge aux_clk) begin
    aux_pin++;
    aux_ring[aux_pin % AUX_RING] = {aux_data1, aux_data0};
    aux_pps_ring[aux_pin % AUX_RING] = gps_pps && !aux_pps_level;
    aux_time_ring[aux_pin % AUX_RING] = $realtime;
    aux_pps_level = gps_pps;
  end

  // words out of the auxiliary FIFO, matched to their pin samples
  longint aux_expect = -1;
  longint aux_received = 0;
  int aux_word_errors = 0;
  longint aux_exit_cycle [$];
  longint aux_exit_pin [$];
  real aux_exit_pin_time [$];

  // a restart of the crossing alone leaves the aux count running, while a
  // reset of clk_aux (alone or with clk_sys) restarts it; the first word
  // after that reset is searched from the pin sample of its release, because
  // the pin words repeat every 3,599 samples
  bit aux_domain_reset = 0;
  real aux_latency = -1.0;
  always @(negedge probe_rst_aux) begin
    aux_domain_reset = 1;
    aux_restart_pin = aux_pin;
  end

  // the pin sample of a word after the crossing restarted, nearest to the
  // usual FIFO latency, because the pin codes repeat every 59 samples
  function automatic longint aux_search_latency(longint from, logic [23:0] word);
    longint best = -1;
    real distance, best_distance = 0.0;
    for (longint p = from; p <= aux_pin; p++)
      if (p > 0 && p > aux_pin - AUX_RING + 16 && aux_ring[p % AUX_RING] == word) begin
        distance = $realtime - aux_time_ring[p % AUX_RING] - aux_latency;
        if (distance < 0.0) distance = -distance;
        if (best < 0 || distance < best_distance) begin
          best = p;
          best_distance = distance;
        end
      end
    return best;
  endfunction

  function automatic longint aux_search(longint from, longint to, logic [23:0] word);
    for (longint p = from; p <= to; p++)
      if (p > 0 && p > aux_pin - AUX_RING + 16 && aux_ring[p % AUX_RING] == word) return p;
    return -1;
  endfunction

  task automatic aux_exit(longint cycle, int a0, int a1, longint count);
    logic [23:0] word = {12'(a1), 12'(a0)};
    longint p;
    if (aux_resync && aux_expect >= 0 && !aux_domain_reset && aux_latency >= 0.0) begin
      p = aux_search_latency(aux_expect, word);
      if (p < 0) begin
        aux_word_errors++;
        error($sformatf("aux FIFO word 0x%06h in cycle %0d matches no pin sample after the crossing restarted",
                        word, cycle));
        return;
      end

      // samples lost in the crossing still step the aux window
      for (longint q = aux_expect; q < p; q++)
        feed_simple(FEED_AUX_LOST, cycle, 0, longint'(aux_pps_ring[q % AUX_RING]));
      aux_resync = 0;
    end else if (aux_resync || aux_expect < 0) begin
      p = aux_search(aux_restart_pin, aux_pin, word);
      if (p < 0) begin
        p = aux_search(aux_pin - 4000, aux_restart_pin - 1, word);
        aux_word_errors++;
        error($sformatf("aux FIFO word 0x%06h in cycle %0d %s", word, cycle,
                        p >= 0 ? "is a stale sample from before the restart" : "matches no pin sample"));
        if (p < 0) return;
      end
      if (aux_expect >= 0) feed_simple(FEED_AUX_RESET, cycle);
      aux_resync = 0;
      aux_domain_reset = 0;
    end else begin
      p = aux_expect;
      if (aux_ring[p % AUX_RING] != word) begin
        aux_word_errors++;
        error($sformatf("aux FIFO word 0x%06h in cycle %0d, pin sample %0d was 0x%06h", word, cycle, p,
                        aux_ring[p % AUX_RING]));
        p = aux_search(p - 64, aux_pin, word);
        if (p < 0) begin
          aux_resync = 1;
          return;
        end
      end
    end
    feed_aux(cycle, a0, a1, count, probe_aux_dead);
    if (aux_pps_ring[p % AUX_RING]) feed_simple(FEED_AUX_PPS, cycle);
    aux_exit_cycle.push_back(cycle);
    aux_exit_pin.push_back(p);
    aux_exit_pin_time.push_back(aux_time_ring[p % AUX_RING]);
    aux_received++;
    aux_expect = p + 1;
    aux_latency = $realtime - aux_time_ring[p % AUX_RING];
  endtask

  task automatic feed_aux(longint cycle, int a0, int a1, longint count, logic dead);
    feed_t item;
    item.stamp = cycle;
    item.kind = FEED_AUX;
    item.index = a0;
    item.value = a1;
    item.extra = count;
    item.raw[0] = int'(dead);
    feed(item);
  endtask

  // configuration registers, by reference model name; a name in wide is
  // a LO/HI pair
  int register_of [string];
  bit register_wide [string];

  initial begin
    for (int i = 0; i < 8; i++) begin
      register_of[$sformatf("PEDESTAL%0d", i)] = REG_PEDESTAL + i;
      register_of[$sformatf("GAIN%0d", i)] = REG_GAIN + i;
    end
    for (int i = 0; i < 3; i++) register_of[$sformatf("SWITCH%0d", i)] = REG_SWITCH + i;
    register_of["T1_THRESHOLD"] = REG_T1_THRESHOLD_LO;
    register_of["T1_STRETCH"] = REG_T1_STRETCH;
    register_of["T1_COINC"] = REG_T1_COINC;
    register_of["TOT_THRESHOLD"] = REG_TOT_THRESHOLD_LO;
    register_of["TOT_WINDOW"] = REG_TOT_WINDOW;
    register_of["TOT_OCCUPANCY"] = REG_TOT_OCCUPANCY;
    register_of["TOT_COINC"] = REG_TOT_COINC;
    register_of["MULT_THRESHOLD"] = REG_MULT_THRESHOLD_LO;
    register_of["MULT_COINC"] = REG_MULT_COINC;
    register_of["AUX_THRESHOLD"] = REG_AUX_THRESHOLD;
    register_of["AUX_ENABLE"] = REG_AUX_ENABLE;
    register_of["TRIG_MASK"] = REG_TRIG_MASK;
    register_of["CONTROL"] = REG_CONTROL;
    register_of["TRACE_LEN"] = REG_TRACE_LEN;
    register_of["PRETRIG_LEN"] = REG_PRETRIG_LEN;
    register_of["PPS_PERIOD"] = REG_PPS_PERIOD_LO;
    register_of["PPS_WINDOW"] = REG_PPS_WINDOW;
    register_of["AUX_PPS_PERIOD"] = REG_AUX_PPS_PERIOD_LO;
    register_of["AUX_PPS_WINDOW"] = REG_AUX_PPS_WINDOW;
    register_of["ROUND_TRIP"] = REG_ROUND_TRIP;
    register_of["STABLE_TIME"] = REG_STABLE_TIME_LO;
    for (int i = 0; i < 3; i++) begin
      register_of[$sformatf("SHAPE_THRESHOLD%0d", i)] = 'h2038 + 'h40 * i;
      register_of[$sformatf("SHAPE_BASELINE%0d", i)] = 'h203A + 'h40 * i;
    end
    register_of["SHAPE_COINC"] = 'h20C0;
    register_of["SHAPE_STRETCH"] = 'h20C2;
    foreach (register_of[name]) register_wide[name] = 0;
    register_wide["T1_THRESHOLD"] = 1;
    register_wide["TOT_THRESHOLD"] = 1;
    register_wide["MULT_THRESHOLD"] = 1;
    register_wide["PPS_PERIOD"] = 1;
    register_wide["AUX_PPS_PERIOD"] = 1;
    register_wide["STABLE_TIME"] = 1;
    for (int i = 0; i < 3; i++) begin
      register_wide[$sformatf("SHAPE_THRESHOLD%0d", i)] = 1;
      register_wide[$sformatf("SHAPE_BASELINE%0d", i)] = 1;
    end
  end

  string staged_names [$];
  longint staged_values [$];
  longint config_value [string];

  task automatic configure(string name, longint value);
    if (!register_of.exists(name)) begin
      error($sformatf("no register named %s", name));
      return;
    end
    if (register_wide[name]) bfm.write32(16'(register_of[name]), 32'(value));
    else bfm.write(16'(register_of[name]), 16'(value));
    staged_names.push_back(name);
    staged_values.push_back(value);
    config_value[name] = value;
  endtask

  // an APPLY reaches clk_sys a few cycles after the bus write; tests
  // keep the inputs quiet around it, so the estimate does not matter
  localparam int APPLY_DELAY = 24;
  longint last_apply_cycle = 0;
  longint arm_cycle = 0;

  task automatic command(int bits);
    bfm.write(REG_COMMAND, 16'(bits));
  endtask

  task automatic apply();
    longint stamp;
    command(1 << CMD_APPLY);
    stamp = sys_cycle + APPLY_DELAY;
    foreach (staged_names[i]) feed_config(staged_names[i], staged_values[i], stamp);
    staged_names.delete();
    staged_values.delete();
    feed_simple(FEED_APPLY, stamp);
    last_apply_cycle = stamp;
  endtask

  task automatic soft_trigger();
    command(1 << CMD_SOFT_TRIGGER);
    soft_from = sys_cycle - 8;
    soft_to = sys_cycle + 40;
    soft_pending = 1;
  endtask

  task automatic arm_second(longint value);
    bfm.write32(REG_SECOND_SET_LO, 32'(value));
    command(1 << CMD_SECOND_ARM);
    feed_simple(FEED_ARM, sys_cycle + APPLY_DELAY, 0, value);
    arm_cycle = sys_cycle + APPLY_DELAY;
  endtask

  task automatic clear_counters();
    command(1 << CMD_CLEAR_COUNTERS);
    feed_simple(FEED_CLEAR, sys_cycle + APPLY_DELAY);
  endtask

  // reset edges of each domain: 0 bus, 1 sys, 2 sdram, 3 aux
  int reset_falls [4];
  longint rst_sys_rise = 0;
  longint rst_sys_fall = 0;
  logic rst_sys_previous = 1'b0;
  always @(negedge probe_rst_bus) reset_falls[0]++;
  always @(negedge probe_rst_sys) reset_falls[1]++;
  always @(negedge probe_rst_sdram) reset_falls[2]++;
  always @(negedge probe_rst_aux) reset_falls[3]++;
  bit follow_sys_reset = 0;

  // the model resets its clk_sys part where the design did, keeps the
  // events already complete, leaves the auxiliary samples so far out of
  // later events, and takes the copy that the design requests when clk_sys
  // leaves reset
  always @(negedge probe_clk_sys) begin
    if (probe_rst_sys === 1'b1 && rst_sys_previous !== 1'b1) begin
      rst_sys_rise = sys_cycle;
      if (follow_sys_reset) feed_simple(FEED_SYS_RESET, sys_cycle);
    end
    if (probe_rst_sys !== 1'b1 && rst_sys_previous === 1'b1) begin
      rst_sys_fall = sys_cycle;
      if (follow_sys_reset) begin
        feed_simple(FEED_SYS_RELEASE, sys_cycle);
        foreach (config_value[name]) feed_config(name, config_value[name], sys_cycle + APPLY_DELAY);
        feed_simple(FEED_APPLY, sys_cycle + APPLY_DELAY);
      end
    end
    rst_sys_previous = probe_rst_sys;
  end

  // the model drops the events of a clk_sdram reset where the design did,
  // counted in clk_sys cycles
  bit follow_sdram_reset = 0;
  logic rst_sdram_previous = 1'b0;
  always @(negedge probe_clk_sys) begin
    if (follow_sdram_reset && probe_rst_sdram === 1'b1 && rst_sdram_previous !== 1'b1)
      feed_simple(FEED_SDRAM_RESET, sys_cycle);
    if (follow_sdram_reset && probe_rst_sdram !== 1'b1 && rst_sdram_previous === 1'b1)
      feed_simple(FEED_SDRAM_RELEASE, sys_cycle);
    rst_sdram_previous = probe_rst_sdram;
  end

  // the next release of a domain's reset, then the first bus cycle after it
  task automatic wait_release(int domain, int limit_us);
    int start = reset_falls[domain];
    real begun = $realtime;
    while (reset_falls[domain] == start && $realtime - begun < limit_us * 1000.0)
      @(reset_falls[domain] or bus_clk);
    if (reset_falls[domain] == start)
      error($sformatf("reset of domain %0d not released within %0d us", domain, limit_us));
    bfm.sync();
  endtask

  task automatic wait_cycles(longint cycles);
    repeat (cycles) @(posedge probe_clk_sys);
  endtask

  task automatic wait_until(longint cycle);
    while (sys_cycle < cycle) @(posedge probe_clk_sys);
  endtask

  task automatic wait_model();
    wait_cycles(LAG + 8);
  endtask

  task automatic read_register(int address, output logic [15:0] value);
    bfm.read(16'(address), value);
  endtask

  task automatic read_wide(int address, output logic [31:0] value);
    bfm.read32(16'(address), value);
  endtask

  // poll a register until (value & mask) == want
  task automatic poll_body(int address, logic [15:0] mask, logic [15:0] want, int limit_us, string what,
                      output bit ok);
    logic [15:0] value;
    real start = $realtime;
    ok = 0;
    while ($realtime - start < limit_us * 1000.0) begin
      bfm.read(16'(address), value);
      if ((value & mask) == want) begin
        ok = 1;
        return;
      end
      bfm.idle(40);
    end
    error($sformatf("%s: register 0x%03h still 0x%04h after %0d us", what, address, value, limit_us));
  endtask

  // long shared steps run in one service process each time they are
  // asked for, so their code is generated once and not in every test
  typedef enum int {SERVE_BRING_UP, SERVE_POLL, SERVE_READOUT, SERVE_COUNTERS, SERVE_ACCOUNTING,
                    SERVE_PPS_COUNTERS} service_t;
  service_t service_kind;
  longint service_argument [4];
  string service_text;
  bit service_ok;
  int service_posted = 0;
  int service_finished = 0;

  task automatic serve(service_t kind);
    service_kind = kind;
    service_posted++;
    wait (service_finished == service_posted);
  endtask

  initial forever begin
    wait (service_posted != service_finished);
    case (service_kind)
      SERVE_BRING_UP: bring_up_body(int'(service_argument[0]), int'(service_argument[1]));
      SERVE_POLL: poll_body(int'(service_argument[0]), 16'(service_argument[1]), 16'(service_argument[2]),
                            int'(service_argument[3]), service_text, service_ok);
      SERVE_READOUT: readout_all_body(service_argument[0]);
      SERVE_COUNTERS: check_counters_body();
      SERVE_ACCOUNTING: check_accounting_body(service_argument[0]);
      SERVE_PPS_COUNTERS: check_pps_counters_body();
      default: ;
    endcase
    service_finished = service_posted;
  end

  task automatic bring_up(int length = 128, int pretrig = 32);
    service_argument[0] = length;
    service_argument[1] = pretrig;
    serve(SERVE_BRING_UP);
  endtask

  task automatic poll(int address, logic [15:0] mask, logic [15:0] want, int limit_us, string what,
                      output bit ok);
    service_argument = '{address, mask, want, limit_us};
    service_text = what;
    serve(SERVE_POLL);
    ok = service_ok;
  endtask

  task automatic readout_all(longint expected);
    service_argument[0] = expected;
    serve(SERVE_READOUT);
  endtask

  task automatic check_counters();
    serve(SERVE_COUNTERS);
  endtask

  task automatic check_accounting(longint dropped = 0);
    service_argument[0] = dropped;
    serve(SERVE_ACCOUNTING);
  endtask

  task automatic check_pps_counters();
    serve(SERVE_PPS_COUNTERS);
  endtask

  `include "tb_scoreboard.svh"
  `include "tb_tests.svh"
  `include "tb_tests_aux_history.svh"
  `include "tb_tests_requests.svh"
`ifdef RELEASE2
  `include "tb_release2.svh"
`endif
  `include "tb_tests_flash.svh"

  // test selection
  string test_name;
  int seed = 1;
  int timeout_us = 4000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("readout_wait_us=%d", readout_wait_us));

    // a slower controller for the readout, unless the test sets its own
    void'($value$plusargs("burst_min=%d", burst_min));
    void'($value$plusargs("burst_max=%d", burst_max));
    void'($value$plusargs("stall_min=%d", stall_min));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    #1;
    if (!dco_route_ruled(dco_route))
      error($sformatf("DCO A route %.2f ns: the capture section gives no sample for it, so no check can follow it",
                      dco_route));
    else if (!test_names.exists(test_name)) error($sformatf("no test named %s", test_name));
    else begin
      test_started = 1;
      wait (test_done);
    end
    finish_test();
  end

  initial begin
    #1;
    #(real'(timeout_us) * 1000.0);
    error($sformatf("test did not finish within %0d us of simulated time", timeout_us));
    finish_test();
  end

  task automatic finish_test();
    sdram.report();
    if (sample_gaps > 0) note($sformatf("%0d forwarded edges did not follow their predecessor", sample_gaps));
    note($sformatf("bus: %0d reads, %0d writes, longest wait %0d cycles", bfm.reads, bfm.writes, bfm.longest_wait));
    if (error_count == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s (%0d errors)", test_name, error_count);
    $finish;
  endtask

endmodule
