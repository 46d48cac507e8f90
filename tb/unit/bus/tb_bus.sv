`timescale 1ns / 1ps

module tb_bus;

  import digitizer_pkg::*;
  import bus_pkg::*;

  // clocks, each domain on its own period
  logic clk_bus = 0;
  logic clk_sys = 0;
  logic clk_sdram = 0;
  logic clk_aux = 0;
  bit   aux_running = 1;

  always #12.5 clk_bus = ~clk_bus;
  always #4.1667 clk_sys = ~clk_sys;
  always #5.0 clk_sdram = ~clk_sdram;
  always begin
    #5.1;
    if (aux_running)
      clk_aux = ~clk_aux;
  end

  // domain resets
  logic bus_arst = 1;
  logic sys_arst = 1;
  logic sdram_arst = 1;
  logic aux_arst = 1;
  logic rst_bus;
  logic rst_sys;
  logic rst_sdram;
  logic rst_aux;
  logic reset_sys_request;
  logic reset_sdram_request;

  reset_sync u_bus_reset (.clk(clk_bus), .arst(bus_arst), .rst(rst_bus));
  reset_sync u_sys_reset (.clk(clk_sys), .arst(sys_arst || reset_sys_request), .rst(rst_sys));
  reset_sync u_sdram_reset (.clk(clk_sdram), .arst(sdram_arst || reset_sdram_request), .rst(rst_sdram));
  reset_sync u_aux_reset (.clk(clk_aux), .arst(aux_arst), .rst(rst_aux));

  // controller side of the bus
  logic        bus_cs_n = 1;
  logic        bus_ale = 0;
  logic        bus_rnw = 1;
  logic [15:0] controller_ad = '0;
  logic        controller_drive = 0;
  logic [15:0] bus_ad_out;
  logic        bus_ad_oe;
  logic        bus_wait_n;
  logic        bus_irq_n;
  wire  [15:0] bus_ad = controller_drive ? controller_ad : bus_ad_oe ? bus_ad_out : 16'hzzzz;

  // flash
  logic flash_cs_n;
  logic flash_sclk;
  logic flash_mosi;
  logic flash_miso;

  spi_flash_model u_flash (
    .cs_n (flash_cs_n),
    .sclk (flash_sclk),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // readout fifo, written from the clk_sdram side
  logic        stream_wen = 0;
  logic [15:0] stream_wdata = '0;
  logic        stream_full;
  logic        event_ren;
  logic [15:0] event_rdata;
  logic        event_empty;

  cdc_async_fifo #(.W(16), .AW(5)) u_readout_fifo (
    .wclk  (clk_sdram),
    .wrst  (rst_sdram),
    .wen   (stream_wen),
    .wdata (stream_wdata),
    .full  (stream_full),
    .stopped (),
    .rclk  (clk_bus),
    .rrst  (rst_bus),
    .ren   (event_ren),
    .rdata (event_rdata),
    .empty (event_empty)
  );

  // status sources
  logic        pll0_lock = 1;
  logic [2:0]  chip_trained = 3'b101;
  logic [2:0]  chip_dead = 3'b010;
  logic        aux_dead = 0;
  logic        aux_alive = 1;
  logic        sdram_ready = 1;
  logic        readout_busy = 0;
  logic        lost_trigger = 0;
  logic        event_written = 0;
  logic        readout_done = 0;
  logic [31:0] trigger_count = 32'h0001_2345;
  logic [31:0] events_written = 32'h0000_0A0B;
  logic [26:0] aux_count = 27'h123_4567;

  logic        event_request;
  logic [31:0] event_request_number;
  sys_config_t sys_config;
  muon_pkg::muon_config_t muon_config;
  logic        cfg_valid;
  logic        cfg_loaded;
  logic [7:0]  cfg_copies;
  logic        trig_out_enable;
  logic [2:0]  train;
  logic        soft_trigger;
  logic        clear_counters;
  logic        hist_swap;
  logic        second_arm;
  logic [31:0] second_set;
  aux_config_t aux_config;
  logic        aux_cfg_valid;
  logic        aux_cfg_loaded;

  logic        sys_read_strobe;
  logic [7:0]  sys_read_address;
  logic [15:0] sys_read_data;
  logic        sdram_read_strobe;
  logic [7:0]  sdram_read_address;
  logic [15:0] sdram_read_data;
  logic        aux_read_strobe;
  logic [7:0]  aux_read_address;
  logic [15:0] aux_read_data;
  logic        muon_read_strobe;
  logic [11:0] muon_read_address;
  logic [15:0] muon_read_data;

  logic        pps_accepted;
  logic        pps_fault;

  bus_unit #(.IMAGE(1'b0)) u_dut (
    .clk_bus              (clk_bus),
    .rst_bus              (rst_bus),
    .clk_sys              (clk_sys),
    .rst_sys              (rst_sys),
    .clk_sdram            (clk_sdram),
    .rst_sdram            (rst_sdram),
    .clk_aux              (clk_aux),
    .rst_aux              (rst_aux),
    .bus_cs_n             (bus_cs_n),
    .bus_ale              (bus_ale),
    .bus_rnw              (bus_rnw),
    .bus_ad_in            (bus_ad),
    .bus_ad_out           (bus_ad_out),
    .bus_ad_oe            (bus_ad_oe),
    .bus_wait_n           (bus_wait_n),
    .bus_irq_n            (bus_irq_n),
    .flash_cs_n           (flash_cs_n),
    .flash_sclk           (flash_sclk),
    .flash_mosi           (flash_mosi),
    .flash_miso           (flash_miso),
    .event_ren            (event_ren),
    .event_rdata          (event_rdata),
    .event_empty          (event_empty),
    .event_link_up        (1'b1),
    .reset_sys_request    (reset_sys_request),
    .reset_sdram_request  (reset_sdram_request),
    .event_request        (event_request),
    .event_request_number (event_request_number),
    .sys_config           (sys_config),
    .muon_config          (muon_config),
    .cfg_valid            (cfg_valid),
    .cfg_loaded           (cfg_loaded),
    .cfg_copies           (cfg_copies),
    .trig_out_enable      (trig_out_enable),
    .train                (train),
    .soft_trigger         (soft_trigger),
    .clear_counters       (clear_counters),
    .hist_swap            (hist_swap),
    .second_arm           (second_arm),
    .second_set           (second_set),
    .aux_config           (aux_config),
    .aux_cfg_valid        (aux_cfg_valid),
    .aux_cfg_loaded       (aux_cfg_loaded),
    .pll0_lock            (pll0_lock),
    .chip_trained         (chip_trained),
    .chip_dead            (chip_dead),
    .aux_dead             (aux_dead),
    .aux_alive            (aux_alive),
    .sdram_ready          (sdram_ready),
    .readout_busy         (readout_busy),
    .lost_trigger         (lost_trigger),
    .pps_accepted         (pps_accepted),
    .pps_fault            (pps_fault),
    .event_written        (event_written),
    .readout_done         (readout_done),
    .sys_read_strobe      (sys_read_strobe),
    .sys_read_address     (sys_read_address),
    .sys_read_data        (sys_read_data),
    .sdram_read_strobe    (sdram_read_strobe),
    .sdram_read_address   (sdram_read_address),
    .sdram_read_data      (sdram_read_data),
    .aux_read_strobe      (aux_read_strobe),
    .aux_read_address     (aux_read_address),
    .aux_read_data        (aux_read_data),
    .muon_read_strobe     (muon_read_strobe),
    .muon_read_address    (muon_read_address),
    .muon_read_data       (muon_read_data)
  );

  // timestamp in clk_sys
  logic        gps_pps = 0;
  logic        trig_accept = 0;
  logic        slot_claimed = 1;
  logic        slot_claimed_late = 0;

  // the store claims a cycle after trig_accept
  always @(posedge clk_sys) slot_claimed_late <= trig_accept && slot_claimed;
  logic [15:0] ref_pps_rejected;
  logic [15:0] ref_pps_missing;
  logic [31:0] ts_second;
  logic [26:0] ts_count;
  logic [26:0] pps_latch;
  logic        pps_locked;
  logic [15:0] pps_rejected;
  logic [15:0] pps_missing;
  logic [15:0] pps_reacquired;
  logic [31:0] ref_second;
  logic [26:0] ref_count;
  logic        ref_missing;
  logic        ref_rejected;
  logic        ref_unlocked;

  timestamp u_timestamp (
    .clk_sys        (clk_sys),
    .rst_sys        (rst_sys),
    .gps_pps        (gps_pps),
    .period         (sys_config.pps_period),
    .window         (sys_config.pps_window),
    .second_arm     (second_arm),
    .second_set     (second_set),
    .clear_counters (clear_counters),
    .trig_accept    (trig_accept),
    .slot_claimed   (slot_claimed_late),
    .second         (ts_second),
    .count          (ts_count),
    .pps_latch      (pps_latch),
    .locked         (pps_locked),
    .pps_rejected   (pps_rejected),
    .pps_missing    (pps_missing),
    .pps_reacquired (pps_reacquired),
    .pps_accepted   (pps_accepted),
    .pps_fault      (pps_fault),
    .ref_second     (ref_second),
    .ref_count      (ref_count),
    .ref_missing    (ref_missing),
    .ref_rejected   (ref_rejected),
    .ref_unlocked   (ref_unlocked),
    .ref_pps_rejected (ref_pps_rejected),
    .ref_pps_missing  (ref_pps_missing)
  );

  // a distinct tap and slip on every lane
  logic [35:0][6:0] lane_tap;
  logic [35:0][1:0] lane_slip;

  for (genvar lane = 0; lane < 36; lane++) begin : lane_values
    assign lane_tap[lane] = 7'(5 + 3 * lane);
    assign lane_slip[lane] = 2'(lane + lane / 4);
  end

  sys_status_regs u_sys_status (
    .clk_sys           (clk_sys),
    .rst_sys           (rst_sys),
    .read_strobe       (sys_read_strobe),
    .read_address      (sys_read_address),
    .read_data         (sys_read_data),
    .ts_second_in      (ts_second),
    .ts_count_in       (ts_count),
    .pps_latch_in      (pps_latch),
    .pps_rejected_in   (pps_rejected),
    .pps_missing_in    (pps_missing),
    .pps_reacquired_in (pps_reacquired),
    .pps_locked_in     (pps_locked),
    .trigger_count_in  (trigger_count),
    .lost_count_in     (16'd7),
    .holdoff_count_in  (16'd9),
    .slot_state_in     ({3'd4, 3'd3, 3'd2, 3'd1}),
    .config_valid_in   (cfg_valid),
    .config_copies_in  (cfg_copies),
    .chip_trained_in   (chip_trained),
    .chip_training_in  (3'b000),
    .chip_failed_in    (3'b000),
    .chip_dead_in      (chip_dead),
    .chip_fill_warning_in (3'b000),
    .chip_phase_in     ({2'd3, 2'd2, 2'd1}),
    .chip_read_offset_in ({3'd6, 3'd5, 3'd4}),
    .chip_fill_in      ({4'd9, 4'd8, 4'd7}),
    .retrain_count_in  ({16'd33, 16'd22, 16'd11}),
    .aux_locked_in     (1'b1),
    .aux_dead_in       (aux_dead),
    .lane_tap_in       (lane_tap),
    .lane_slip_in      (lane_slip)
  );

  sdram_status_regs u_sdram_status (
    .clk_sdram        (clk_sdram),
    .rst_sdram        (rst_sdram),
    .read_strobe      (sdram_read_strobe),
    .read_address     (sdram_read_address),
    .read_data        (sdram_read_data),
    .events_written   (events_written),
    .read_status      (16'h5A00),
    .init_done        (1'b1),
    .dropped_gray     (16'd0)
  );

  aux_status_regs u_aux_status (
    .clk_aux        (clk_aux),
    .rst_aux        (rst_aux),
    .read_strobe    (aux_read_strobe),
    .read_address   (aux_read_address),
    .read_data      (aux_read_data),
    .aux_count      (aux_count),
    .aux_pps_locked (1'b1),
    .aux_overflow   (16'd5)
  );

  muon_port_model u_muon_port (
    .clk_sys      (clk_sys),
    .rst_sys      (rst_sys),
    .read_strobe  (muon_read_strobe),
    .read_address (muon_read_address),
    .read_data    (muon_read_data)
  );

  `include "tb_bus_checks.svh"

endmodule
