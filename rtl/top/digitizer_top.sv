module digitizer_top
  import digitizer_pkg::*;
#(
  parameter bit IMAGE = 1'b0,
  parameter int RELEASE = 1,
  parameter int SDRAM_POWER_UP_CYCLES = 20000
) (
  // adc chips
  input  logic [2:0]  adc_dco,
  input  logic [35:0] adc_lane,
  output logic        sample_clk_out,
  output logic        adc_sclk,
  output logic        adc_sdata,
  output logic [2:0]  adc_csb,

  // auxiliary sensor
  input  logic        aux_clk,
  input  logic [11:0] aux_data0,
  input  logic [11:0] aux_data1,

  // station controller
  input  logic        bus_clk,
  input  logic        bus_reset_n,
  input  logic        bus_cs_n,
  input  logic        bus_ale,
  input  logic        bus_rnw,
  inout  wire  [15:0] bus_ad,
  output logic        bus_wait_n,
  output logic        bus_irq_n,
  output logic        trig_out,
  input  logic        gps_pps,

  // event memory
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // clocks and resets
  logic clk_sys, clk_sys90, clk_sdram, clk_bus, clk_aux;
  logic clk_adc0, clk_adc1, clk_adc2;
  logic pll0_lock;
  logic [2:0] adc_lock;
  logic rst_sys, rst_sdram, rst_bus, rst_aux;
  logic reset_sys_request, reset_sdram_request;

  // reset copies, one for each unit, fed through one flop for each part of the ring
  localparam logic [7:0] TOP_BAND = 8'd0;
  localparam logic [7:0] BOTTOM_BAND = 8'd1;
  localparam logic [7:0] LEFT_STRIP = 8'd2;
  localparam logic [7:0] RIGHT_STRIP = 8'd3;

  localparam int RESET_SERIAL = 3;
  localparam int RESET_AUX = 4;
  localparam int RESET_MERGE = 5;
  localparam int RESET_TRIGGER = 6;
  localparam int RESET_MUON = 7;
  localparam int RESET_TIME = 8;
  localparam int RESET_STORE = 9;
  localparam int RESET_BUS = 10;
  localparam int RESET_MANAGER = 11;
  localparam int RESET_SHAPE = 12;
  localparam int SYS_COPIES = RELEASE == 2 ? 13 : 12;

  logic [SYS_COPIES-1:0] rst_sys_copy;
  logic [2:0] rst_sdram_copy;
  logic [1:0] rst_bus_copy;
  logic rst_sys_bus, rst_sdram_bus;

  assign rst_sys_bus = rst_sys_copy[RESET_BUS];
  assign rst_sdram_bus = rst_sdram_copy[2];

  // index by copy: shape unit (release 2), slot manager, bus, store, time, muon, trigger, merge, aux,
  // serial, chips 2 to 0
  localparam logic [11:0][7:0] RELEASE1_PART = {BOTTOM_BAND, TOP_BAND, BOTTOM_BAND, TOP_BAND, TOP_BAND,
    BOTTOM_BAND, LEFT_STRIP, RIGHT_STRIP, TOP_BAND, RIGHT_STRIP, LEFT_STRIP, LEFT_STRIP};
  localparam logic [12:0][7:0] RELEASE2_PART = {BOTTOM_BAND, RELEASE1_PART};
  localparam logic [SYS_COPIES-1:0][7:0] SYS_PART = (SYS_COPIES * 8)'(RELEASE2_PART);

  if (RELEASE != 1 && RELEASE != 2) begin : bad_release
    $error("digitizer_top builds release 1 or release 2");
  end

  clock_reset #(
    .PARTS(4),
    .SYS_COPIES(SYS_COPIES),
    .SDRAM_COPIES(3),
    .BUS_COPIES(2),
    .SYS_PART(SYS_PART),
    .SDRAM_PART({TOP_BAND, BOTTOM_BAND, RIGHT_STRIP}),
    .BUS_PART({BOTTOM_BAND, TOP_BAND})
  ) u_clock (
    .bus_clk_pin(bus_clk),
    .bus_reset_n,
    .adc_dco,
    .sys_reset_request(reset_sys_request),
    .sdram_reset_request(reset_sdram_request),
    .clk_sys,
    .clk_sys90,
    .clk_sdram,
    .clk_bus,
    .clk_adc0,
    .clk_adc1,
    .clk_adc2,
    .pll0_lock,
    .adc_lock,
    .rst_sys,
    .rst_sdram,
    .rst_bus,
    .rst_sys_copy,
    .rst_sdram_copy,
    .rst_bus_copy
  );

  assign clk_aux = aux_clk;

  // forwarded sample clock
  ODDRX1F sample_clock_forward (
    .D0(1'b1),
    .D1(1'b0),
    .SCLK(clk_sys),
    .RST(1'b0),
    .Q(sample_clk_out)
  );

  // configuration and commands from the register file
  sys_config_t sys_config;
  shape_config_t shape_config;
  aux_config_t aux_config;
  muon_pkg::muon_config_t muon_config;
  logic cfg_valid, cfg_ready, cfg_loaded, cfg_update, aux_cfg_valid, aux_cfg_loaded;
  logic [7:0] cfg_copies;
  logic trig_out_enable, soft_trigger, clear_counters, hist_swap, second_arm;
  logic [2:0] train;
  logic [31:0] second_set;

  // configuration transport, CONFIG_STAGES registers for each unit with the update strobe,
  // the valid flag and the commands delayed alike, so every unit changes over in one cycle
  localparam int CONFIG_STAGES = 2;

  sys_config_t [CONFIG_STAGES-1:0] merge_config, trigger_config;
  shape_config_t [CONFIG_STAGES-1:0] shape_config_stage;
  muon_pkg::muon_config_t [CONFIG_STAGES-1:0] muon_config_stage;
  logic [CONFIG_STAGES-1:0][23:0] aux_stable_time;
  logic [CONFIG_STAGES-1:0] trigger_valid, trigger_update, store_valid;
  logic [CONFIG_STAGES-1:0] trigger_enable, trigger_soft, trigger_clear;
  logic [CONFIG_STAGES-1:0] muon_clear, muon_swap, time_clear, store_clear;
  logic cfg_valid_trigger, cfg_update_trigger, cfg_valid_store;

  // keep on the process, because yosys merges the equal copies whatever the signal's attributes
  (* keep *)
  always_ff @(posedge clk_sys) begin
    merge_config[0] <= sys_config;
    trigger_config[0] <= sys_config;
    shape_config_stage[0] <= shape_config;
    muon_config_stage[0] <= muon_config;
    aux_stable_time[0] <= sys_config.stable_time;
    trigger_valid[0] <= cfg_valid;
    trigger_update[0] <= cfg_update;
    store_valid[0] <= cfg_valid;
    trigger_enable[0] <= trig_out_enable;
    trigger_soft[0] <= soft_trigger;
    trigger_clear[0] <= clear_counters;
    muon_clear[0] <= clear_counters;
    muon_swap[0] <= hist_swap;
    time_clear[0] <= clear_counters;
    store_clear[0] <= clear_counters;
    for (int stage = 1; stage < CONFIG_STAGES; stage++) begin
      merge_config[stage] <= merge_config[stage-1];
      trigger_config[stage] <= trigger_config[stage-1];
      shape_config_stage[stage] <= shape_config_stage[stage-1];
      muon_config_stage[stage] <= muon_config_stage[stage-1];
      aux_stable_time[stage] <= aux_stable_time[stage-1];
      trigger_valid[stage] <= trigger_valid[stage-1];
      trigger_update[stage] <= trigger_update[stage-1];
      store_valid[stage] <= store_valid[stage-1];
      trigger_enable[stage] <= trigger_enable[stage-1];
      trigger_soft[stage] <= trigger_soft[stage-1];
      trigger_clear[stage] <= trigger_clear[stage-1];
      muon_clear[stage] <= muon_clear[stage-1];
      muon_swap[stage] <= muon_swap[stage-1];
      time_clear[stage] <= time_clear[stage-1];
      store_clear[stage] <= store_clear[stage-1];
    end
  end

  assign cfg_valid_trigger = trigger_valid[CONFIG_STAGES-1];
  assign cfg_update_trigger = trigger_update[CONFIG_STAGES-1];
  assign cfg_valid_store = store_valid[CONFIG_STAGES-1];

  // capture
  logic [5:0][11:0] cap_sample;
  logic [2:0] cap_dead, cap_trained, cap_training, cap_train_failed, cap_fill_warning;
  logic [2:0][1:0] cap_phase;
  logic [2:0][4:0] cap_read_offset;
  logic [2:0][2:0] cap_fill;
  logic [2:0][7:0] cap_retrain_count;
  logic [35:0][6:0] cap_lane_tap;
  logic [35:0][1:0] cap_lane_slip;

  adc_capture #(
    .SERIAL_STAGES(2),
    .CONFIG_STAGES(CONFIG_STAGES + 1)
  ) u_capture (
    .clk_sys,
    .clk_sys90,
    .rst_sys(rst_sys_copy[RESET_SERIAL]),
    .rst_chip(rst_sys_copy[2:0]),
    .clk_adc({clk_adc2, clk_adc1, clk_adc0}),
    .adc_lock,
    .lane_in(adc_lane),
    .round_trip(sys_config.round_trip),
    .round_trip_chip(sys_config.round_trip_chip),
    .stable_time(sys_config.stable_time),
    .auto_retrain(sys_config.auto_retrain),
    .train_cmd(train),
    .cap_sample,
    .cap_dead,
    .cap_trained,
    .cap_training,
    .cap_train_failed,
    .cap_phase,
    .cap_read_offset,
    .cap_fill,
    .cap_fill_warning,
    .cap_retrain_count,
    .cap_lane_tap,
    .cap_lane_slip,
    .adc_sclk,
    .adc_sdata,
    .adc_csb
  );

  logic aux_valid, aux_dead, aux_locked;
  logic [1:0][11:0] aux_sample;
  logic [COUNT_W-1:0] aux_count, aux_count_aux;
  logic aux_locked_aux;
  logic [15:0] aux_overflow;
  logic [1:0] aux_dead_copy;

  aux_capture #(
    .DEAD_COPIES(2)
  ) u_capture_aux (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_AUX]),
    .clk_aux,
    .aux_data0,
    .aux_data1,
    .gps_pps,
    .aux_period(aux_config.pps_period),
    .aux_window(aux_config.pps_window),
    .stable_time(aux_stable_time[CONFIG_STAGES-1]),
    .aux_valid,
    .aux_sample,
    .aux_count,
    .aux_dead,
    .aux_dead_copy,
    .aux_locked,
    .rst_aux,
    .aux_count_aux,
    .aux_locked_aux,
    .aux_overflow
  );

  // calibration, merge and triggers
  logic [2:0][17:0] merged;
  logic [2:0] pmt_dead;
  logic [5:0][11:0] raw_sample;
  logic aux_cal_valid, aux_cal_dead;
  logic [1:0][11:0] aux_cal, aux_raw;

  calib_merge u_dsp_merge (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_MERGE]),
    .cfg(merge_config[CONFIG_STAGES-1]),
    .cap_sample,
    .cap_dead,
    .aux_valid,
    .aux_sample,
    .aux_dead,
    .merged,
    .pmt_dead,
    .raw_sample,
    .aux_cal_valid,
    .aux_cal,
    .aux_cal_dead,
    .aux_raw
  );

  logic trig_accept, trig_holdoff, trig_ref_aux, trig_pin;
  logic [5:0] trig_type;
  logic [2:0][17:0] trig_merged;
  logic [1:0] trig_mult;
  logic [3:0] trig_dead;
  logic [31:0] trigger_count;
  logic [15:0] holdoff_count;
  logic [11:0] trig_trace_len;
  logic [10:0] trig_pretrig_len;

  logic [2:0] trig_shape;
  logic [31:0] shape_count;

  // shape trigger of release 2, three filters in the bands
  logic [2:0] shape_candidate;
  logic coefficient_valid, coefficient_last, load_done;
  logic [2:0][17:0] coefficient_entry;
  shape_config_t shape_config_trigger;

  assign shape_config_trigger = shape_config_stage[CONFIG_STAGES-1];

  if (RELEASE == 2) begin : release2
    shape_trigger u_shape_trigger (
      .clk_sys,
      .rst_sys(rst_sys_copy[RESET_SHAPE]),
      .merged,
      .sample_tag(8'd0),
      .baseline(shape_config_trigger.baseline),
      .threshold(shape_config_trigger.threshold),
      .config_update(cfg_update_trigger),
      .coefficient_valid,
      .coefficient_entry,
      .coefficient_last,
      .load_done,
      .shape_hit(shape_candidate),
      .hit_tag()
    );
  end else begin : release1
    assign shape_candidate = '0;
    assign load_done = 1'b0;
  end

  trigger_unit #(
    .INPUT_STAGES(2),
    .PIN_STAGES(2),
    .RELEASE(RELEASE)
  ) u_dsp_trigger (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_TRIGGER]),
    .cfg(trigger_config[CONFIG_STAGES-1]),
    .cfg_valid(cfg_valid_trigger),
    .cfg_update(cfg_update_trigger),
    .merged,
    .pmt_dead,
    .aux_cal_valid,
    .aux_cal,
    .aux_cal_dead,
    .soft_trigger(trigger_soft[CONFIG_STAGES-1]),
    .shape_candidate,
    .shape_coinc(shape_config_trigger.coinc),
    .shape_stretch(shape_config_trigger.stretch),
    .shape_load_done(load_done),
    .trig_out_enable(trigger_enable[CONFIG_STAGES-1]),
    .counters_clear(trigger_clear[CONFIG_STAGES-1]),
    .trig_accept,
    .trig_type,
    .trig_shape,
    .trig_holdoff,
    .trig_merged,
    .trig_mult,
    .trig_dead,
    .trig_ref_aux,
    .trig_trace_len,
    .trig_pretrig_len,
    .trig_out(trig_pin),
    .trigger_count,
    .shape_count,
    .holdoff_count
  );

  assign trig_out = trig_pin;

  // muon buffer and charge histograms
  logic muon_read_strobe;
  logic [11:0] muon_read_address;
  logic [15:0] muon_read_data;

  muon_buffer #(
    .INPUT_STAGES(2)
  ) u_muon (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_MUON]),
    .merged,
    .pmt_dead,
    .config_in(muon_config_stage[CONFIG_STAGES-1]),
    .hist_swap(muon_swap[CONFIG_STAGES-1]),
    .clear_counters(muon_clear[CONFIG_STAGES-1]),
    .read_strobe(muon_read_strobe),
    .read_address(muon_read_address),
    .read_data(muon_read_data)
  );

  // timestamps
  logic [31:0] ts_second, ref_second;
  logic [COUNT_W-1:0] ts_count, ref_count, pps_latch;
  logic ts_locked, pps_accepted, pps_fault, ref_missing, ref_rejected, ref_unlocked;
  logic [15:0] pps_rejected, pps_missing, pps_reacquired, ref_pps_rejected, ref_pps_missing;
  logic slot_claimed;

  // the store's claim answer comes STORE_TRIGGER_STAGES cycles later than its own one
  localparam int STORE_TRIGGER_STAGES = 1;

  timestamp #(.CLAIM_LAG(1 + STORE_TRIGGER_STAGES)) u_bus_timestamp (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_TIME]),
    .gps_pps,
    .period(sys_config.pps_period),
    .window(sys_config.pps_window),
    .second_arm,
    .second_set,
    .clear_counters(time_clear[CONFIG_STAGES-1]),
    .trig_accept,
    .slot_claimed,
    .second(ts_second),
    .count(ts_count),
    .pps_latch,
    .locked(ts_locked),
    .pps_rejected,
    .pps_missing,
    .pps_reacquired,
    .pps_accepted,
    .pps_fault,
    .ref_second,
    .ref_count,
    .ref_missing,
    .ref_rejected,
    .ref_unlocked,
    .ref_pps_rejected,
    .ref_pps_missing
  );

  // aux count of the last aux sample at the reference cycle, delayed to the accept cycle
  logic [COUNT_W-1:0] aux_last_count, aux_ref_count;

  always_ff @(posedge clk_sys)
    if (rst_sys_copy[RESET_TIME])
      aux_last_count <= '0;
    else if (aux_valid)
      aux_last_count <= aux_count;

  ram_delay #(.WIDTH(COUNT_W), .DELAY(L_TRIG - 2)) aux_reference_delay (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_TIME]),
    .d(aux_last_count),
    .q(aux_ref_count)
  );

  // event store
  logic init_done;
  logic cmd_valid, cmd_ready, cmd_write, wr_ready, wr_open, rd_valid;
  logic [23:0] cmd_addr;
  logic [8:0] cmd_len;
  logic [31:0] wr_data, rd_data;
  logic [15:0] lost_count, dropped_count;
  logic lost_counted;
  logic [11:0] slot_state;
  logic sys_protocol_error, sdram_protocol_error;
  logic [31:0] events_written;
  logic [10:0] ring_filled, ring_write_record;
  logic [1:0] read_status;
  logic copy_active, read_active;
  logic event_request, event_request_busy;
  logic [31:0] event_request_number;
  logic [15:0] event_data;
  logic event_valid, event_read, event_link_up;
  logic event_status_owed, event_status_taken;

  event_store #(
    .SAMPLE_STAGES(2),
    .TRIGGER_STAGES(STORE_TRIGGER_STAGES)
  ) u_store (
    .clk_sys,
    .rst_sys(rst_sys_copy[RESET_STORE]),
    .rst_sys_manager(rst_sys_copy[RESET_MANAGER]),
    .cap_sample,
    .cap_dead,
    .aux_valid,
    .aux_sample,
    .aux_dead(aux_dead_copy[0]),
    .trig_accept,
    .trig_type,
    .trig_shape,
    .trig_merged,
    .trig_mult,
    .trig_holdoff,
    .trig_dead,
    .ts_second(ref_second),
    .ts_count(ref_count),
    .aux_ref_count,
    .pps_missing(ref_missing),
    .pps_rejected(ref_rejected),
    .ts_unlocked(ref_unlocked),
    .aux_ts_unlocked(!aux_locked),
    .pps_rejected_count(ref_pps_rejected),
    .pps_missing_count(ref_pps_missing),
    .trace_len(trig_trace_len),
    .pretrig_len(trig_pretrig_len),
    .cfg_valid(cfg_valid_store),
    .counters_clear(store_clear[CONFIG_STAGES-1]),
    .lost_count,
    .lost_counted,
    .dropped_count,
    .slot_state,
    .sys_protocol_error,
    .slot_claimed,
    .clk_sdram,
    .rst_sdram(rst_sdram_copy[1]),
    .init_done,
    .cmd_valid,
    .cmd_ready,
    .cmd_write,
    .cmd_addr,
    .cmd_len,
    .wr_data,
    .wr_ready,
    .wr_open,
    .rd_data,
    .rd_valid,
    .events_written,
    .ring_filled,
    .ring_write_record,
    .read_status,
    .copy_active,
    .read_active,
    .sdram_protocol_error,
    .clk_bus,
    .rst_bus(rst_bus_copy[1]),
    .event_request,
    .event_number(event_request_number),
    .event_request_busy,
    .event_data,
    .event_valid,
    .event_link_up,
    .event_read,
    .event_status_owed,
    .event_status_taken
  );

  // the loss pulse and the store's status cross to the bus side in registers
  logic [15:0] lost_count_last;
  logic [11:0] slot_state_status;
  logic lost_trigger;

  always_ff @(posedge clk_sys)
    if (rst_sys_bus) begin
      lost_count_last <= '0;
      slot_state_status <= '0;
      lost_trigger <= 1'b0;
    end else begin
      lost_count_last <= lost_count;
      slot_state_status <= slot_state;
      lost_trigger <= lost_counted;
    end

  // sdram controller
  sdram_controller #(.POWER_UP_CYCLES(SDRAM_POWER_UP_CYCLES)) u_sdram (
    .clk_sdram,
    .rst_sdram(rst_sdram_copy[0]),
    .cmd_valid,
    .cmd_ready,
    .cmd_write,
    .cmd_addr,
    .cmd_len,
    .wr_data,
    .wr_ready,
    .wr_open,
    .rd_data,
    .rd_valid,
    .init_done,
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq
  );

  logic [31:0] events_written_last;
  logic event_written;

  always_ff @(posedge clk_sdram)
    if (rst_sdram_bus)
      events_written_last <= '0;
    else
      events_written_last <= events_written;

  assign event_written = events_written != events_written_last;

  // capture and trigger status cross to the bus side in one more register, read through a handshake
  logic [2:0] status_trained, status_training, status_failed, status_dead, status_fill_warning;
  logic [2:0][1:0] status_phase;
  logic [2:0][4:0] status_read_offset;
  logic [2:0][2:0] status_fill;
  logic [2:0][7:0] status_retrain_count;
  logic [35:0][6:0] status_lane_tap;
  logic [35:0][1:0] status_lane_slip;
  logic status_aux_dead;
  logic [31:0] status_trigger_count, status_shape_count;
  logic [15:0] status_holdoff_count;

  always_ff @(posedge clk_sys) begin
    status_trained <= cap_trained;
    status_training <= cap_training;
    status_failed <= cap_train_failed;
    status_dead <= cap_dead;
    status_fill_warning <= cap_fill_warning;
    status_phase <= cap_phase;
    status_read_offset <= cap_read_offset;
    status_fill <= cap_fill;
    status_retrain_count <= cap_retrain_count;
    status_lane_tap <= cap_lane_tap;
    status_lane_slip <= cap_lane_slip;
    status_aux_dead <= aux_dead_copy[1];
    status_trigger_count <= trigger_count;
    status_shape_count <= shape_count;
    status_holdoff_count <= holdoff_count;
  end

  // host bus, registers, flash bridge
  logic [15:0] bus_ad_out;
  logic bus_ad_oe;
  logic flash_sclk;
  logic event_ren, event_empty, readout_done;
  logic [15:0] event_rdata;
  logic sys_read_strobe, sdram_read_strobe, aux_read_strobe;
  logic [7:0] sys_read_address, sdram_read_address, aux_read_address;
  logic [15:0] sys_read_data, sdram_read_data, aux_read_data;

  bus_unit #(.IMAGE(IMAGE), .RELEASE(RELEASE)) u_bus (
    .clk_bus,
    .rst_bus(rst_bus_copy[0]),
    .clk_sys,
    .rst_sys(rst_sys_bus),
    .clk_sdram,
    .rst_sdram(rst_sdram_bus),
    .clk_aux,
    .rst_aux,
    .bus_cs_n,
    .bus_ale,
    .bus_rnw,
    .bus_ad_in(bus_ad),
    .bus_ad_out,
    .bus_ad_oe,
    .bus_wait_n,
    .bus_irq_n,
    .flash_cs_n,
    .flash_sclk,
    .flash_mosi,
    .flash_miso,
    .event_ren,
    .event_rdata,
    .event_empty,
    .event_link_up,
    .event_status_owed,
    .event_status_taken,
    .reset_sys_request,
    .reset_sdram_request,
    .event_request,
    .event_request_number,
    .sys_config,
    .shape_config,
    .muon_config,
    .cfg_valid,
    .cfg_ready,
    .cfg_loaded(cfg_update),
    .cfg_copies,
    .trig_out_enable,
    .train,
    .soft_trigger,
    .clear_counters,
    .hist_swap,
    .second_arm,
    .second_set,
    .aux_config,
    .aux_cfg_valid,
    .aux_cfg_loaded,
    .pll0_lock,
    .chip_trained(status_trained),
    .chip_dead(status_dead),
    .aux_dead(status_aux_dead),
    .aux_alive(!status_aux_dead),
    .sdram_ready(init_done),
    .readout_busy(read_active),
    .lost_trigger,
    .pps_accepted,
    .pps_fault,
    .event_written,
    .readout_done,
    .sys_read_strobe,
    .sys_read_address,
    .sys_read_data,
    .sdram_read_strobe,
    .sdram_read_address,
    .sdram_read_data,
    .aux_read_strobe,
    .aux_read_address,
    .aux_read_data,
    .muon_read_strobe,
    .muon_read_address,
    .muon_read_data,
    .coefficient_valid,
    .coefficient_entry,
    .coefficient_last,
    .load_done
  );

  assign bus_ad = bus_ad_oe ? bus_ad_out : 'z;

  // the store's port shows its word ahead, the bus takes it a cycle after the read
  assign event_empty = !event_valid;
  assign event_read = event_ren;

  always_ff @(posedge clk_bus)
    if (event_ren)
      event_rdata <= event_data;

  logic read_active_last;

  always_ff @(posedge clk_sdram)
    if (rst_sdram_bus)
      read_active_last <= 1'b0;
    else
      read_active_last <= read_active;

  assign readout_done = read_active_last && !read_active;

  USRMCLK flash_clock (
    .USRMCLKI(flash_sclk),
    .USRMCLKTS(1'b0)
  );

  // status muxes in their own domains
  sys_status_regs u_bus_sys_status (
    .clk_sys,
    .rst_sys(rst_sys_bus),
    .read_strobe(sys_read_strobe),
    .read_address(sys_read_address),
    .read_data(sys_read_data),
    .ts_second_in(ts_second),
    .ts_count_in(ts_count),
    .pps_latch_in(pps_latch),
    .pps_rejected_in(pps_rejected),
    .pps_missing_in(pps_missing),
    .pps_reacquired_in(pps_reacquired),
    .pps_locked_in(ts_locked),
    .trigger_count_in(status_trigger_count),
    .shape_count_in(status_shape_count),
    .lost_count_in(lost_count_last),
    .holdoff_count_in(status_holdoff_count),
    .slot_state_in(slot_state_status),
    .config_valid_in(cfg_ready),
    .config_copies_in(cfg_copies),
    .chip_trained_in(status_trained),
    .chip_training_in(status_training),
    .chip_failed_in(status_failed),
    .chip_dead_in(status_dead),
    .chip_fill_warning_in(status_fill_warning),
    .chip_phase_in(status_phase),
    .chip_read_offset_in({status_read_offset[2][2:0], status_read_offset[1][2:0], status_read_offset[0][2:0]}),
    .chip_fill_in({1'b0, status_fill[2], 1'b0, status_fill[1], 1'b0, status_fill[0]}),
    .retrain_count_in({8'd0, status_retrain_count[2], 8'd0, status_retrain_count[1], 8'd0, status_retrain_count[0]}),
    .aux_locked_in(aux_locked),
    .aux_dead_in(status_aux_dead),
    .lane_tap_in(status_lane_tap),
    .lane_slip_in(status_lane_slip)
  );

  // DROPPED_BY_RESET crosses into clk_sdram as a Gray code
  logic [15:0] dropped_gray = '0;

  always_ff @(posedge clk_sys)
    dropped_gray <= dropped_count ^ (dropped_count >> 1);

  sdram_status_regs u_bus_sdram_status (
    .clk_sdram,
    .rst_sdram(rst_sdram_bus),
    .read_strobe(sdram_read_strobe),
    .read_address(sdram_read_address),
    .read_data(sdram_read_data),
    .events_written,
    .read_status({14'd0, read_status}),
    .init_done,
    .dropped_gray
  );

  aux_status_regs u_bus_aux_status (
    .clk_aux,
    .rst_aux,
    .read_strobe(aux_read_strobe),
    .read_address(aux_read_address),
    .read_data(aux_read_data),
    .aux_count(aux_count_aux),
    .aux_pps_locked(aux_locked_aux),
    .aux_overflow
  );

endmodule
