module bus_unit
  import digitizer_pkg::*;
  import bus_pkg::*;
#(
  parameter bit IMAGE = 1'b0,
  parameter int RELEASE = 1
) (
  input  logic        clk_bus,
  input  logic        rst_bus,
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_aux,
  input  logic        rst_aux,

  // controller bus pins
  input  logic        bus_cs_n,
  input  logic        bus_ale,
  input  logic        bus_rnw,
  input  logic [15:0] bus_ad_in,
  output logic [15:0] bus_ad_out,
  output logic        bus_ad_oe,
  output logic        bus_wait_n,
  output logic        bus_irq_n,

  // configuration flash pins
  output logic        flash_cs_n,
  output logic        flash_sclk,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // readout fifo, clk_bus read side
  output logic        event_ren,
  input  logic [15:0] event_rdata,
  input  logic        event_empty,
  input  logic        event_link_up,
  input  logic        event_status_owed,
  output logic        event_status_taken,

  // clk_bus requests
  output logic        reset_sys_request,
  output logic        reset_sdram_request,
  output logic        event_request,
  output logic [31:0] event_request_number,

  // clk_sys
  output sys_config_t sys_config,
  output shape_config_t shape_config,
  output muon_pkg::muon_config_t muon_config,
  output logic        cfg_valid,
  output logic        cfg_ready,
  output logic        cfg_loaded,
  output logic [7:0]  cfg_copies,
  output logic        trig_out_enable,
  output logic [2:0]  train,
  output logic        soft_trigger,
  output logic        clear_counters,
  output logic        hist_swap,
  output logic        second_arm,
  output logic [31:0] second_set,

  // clk_aux
  output aux_config_t aux_config,
  output logic        aux_cfg_valid,
  output logic        aux_cfg_loaded,

  // status levels and events in their own domains
  input  logic        pll0_lock,
  input  logic [2:0]  chip_trained,
  input  logic [2:0]  chip_dead,
  input  logic        aux_dead,
  input  logic        aux_alive,
  input  logic        sdram_ready,
  input  logic        readout_busy,
  input  logic        lost_trigger,
  input  logic        pps_accepted,
  input  logic        pps_fault,
  input  logic        event_written,
  input  logic        readout_done,

  // status reads in the far domains
  output logic        sys_read_strobe,
  output logic [7:0]  sys_read_address,
  input  logic [15:0] sys_read_data,
  output logic        sdram_read_strobe,
  output logic [7:0]  sdram_read_address,
  input  logic [15:0] sdram_read_data,
  output logic        aux_read_strobe,
  output logic [7:0]  aux_read_address,
  input  logic [15:0] aux_read_data,
  output logic        muon_read_strobe,
  output logic [11:0] muon_read_address,
  input  logic [15:0] muon_read_data,

  // coefficient stream of the shape trigger, clk_sys, release 2
  output logic        coefficient_valid,
  output logic [PMTS-1:0][MERGED_W-1:0] coefficient_entry,
  output logic        coefficient_last,
  input  logic        load_done
);

  // access port
  logic [15:0] access_address;
  logic [15:0] access_read_data;
  logic        access_slow;
  logic        access_slow_start;
  logic        access_slow_done;
  logic [15:0] access_slow_data;
  logic        access_write;
  logic [15:0] access_write_address;
  logic [15:0] access_write_data;
  logic        event_timeout;
  logic        irq;
  logic [15:0] flash_read_data;

  // coefficient store of the shape trigger
  logic        shape_in_flight;
  logic [15:0] shape_read_data;
  logic        coefficients_ready;

  // synchronized status
  logic        sys_in_reset;
  logic        sdram_in_reset;
  logic        pll0_lock_seen;
  logic [2:0]  chip_trained_seen;
  logic [2:0]  chip_dead_seen;
  logic        aux_dead_seen;
  logic        aux_alive_seen;
  logic        cfg_valid_seen;
  logic        sdram_ready_seen;
  logic        readout_busy_seen;

  host_bus #(.RELEASE(RELEASE)) u_host_bus (
    .clk_bus              (clk_bus),
    .rst_bus              (rst_bus),
    .bus_cs_n             (bus_cs_n),
    .bus_ale              (bus_ale),
    .bus_rnw              (bus_rnw),
    .bus_ad_in            (bus_ad_in),
    .bus_ad_out           (bus_ad_out),
    .bus_ad_oe            (bus_ad_oe),
    .bus_wait_n           (bus_wait_n),
    .bus_irq_n            (bus_irq_n),
    .irq                  (irq),
    .access_address       (access_address),
    .access_read_data     (access_read_data),
    .access_slow          (access_slow),
    .access_slow_start    (access_slow_start),
    .access_slow_done     (access_slow_done),
    .access_slow_data     (access_slow_data),
    .access_write         (access_write),
    .access_write_address (access_write_address),
    .access_write_data    (access_write_data),
    .event_ren            (event_ren),
    .event_rdata          (event_rdata),
    .event_empty          (event_empty),
    .sdram_in_reset       (sdram_in_reset || !event_link_up),
    .event_status_owed    (event_status_owed),
    .event_status_taken   (event_status_taken),
    .event_timeout        (event_timeout),
    .shape_in_flight      (shape_in_flight)
  );

  // coefficient store of the shape trigger, release 2
  if (RELEASE == 2) begin : shape
    shape_store u_shape_store (
      .clk_bus              (clk_bus),
      .rst_bus              (rst_bus),
      .access_address       (access_address),
      .read_data            (shape_read_data),
      .access_write         (access_write),
      .access_write_address (access_write_address),
      .access_write_data    (access_write_data),
      .in_flight            (shape_in_flight),
      .load_pending         (),
      .ready_seen           (),
      .clk_sys              (clk_sys),
      .rst_sys              (rst_sys),
      .coefficient_valid    (coefficient_valid),
      .coefficient_entry    (coefficient_entry),
      .coefficient_last     (coefficient_last),
      .load_done            (load_done),
      .coefficients_ready   (coefficients_ready)
    );
  end else begin : no_shape
    assign shape_in_flight = 1'b0;
    assign shape_read_data = '0;
    assign coefficients_ready = 1'b1;
    assign coefficient_valid = 1'b0;
    assign coefficient_entry = '0;
    assign coefficient_last = 1'b0;
  end

  // register file
  sys_config_t sys_config_bus;
  shape_config_t shape_config_bus;
  aux_config_t aux_config_bus;
  muon_pkg::muon_config_t muon_config_bus;
  logic        trig_out_enable_bus;
  logic [31:0] second_set_bus;
  logic        apply;
  logic [2:0]  train_bus;
  logic        soft_trigger_bus;
  logic        clear_counters_bus;
  logic        hist_swap_bus;
  logic        second_arm_bus;
  logic        sys_pending;
  logic        aux_pending;

  logic        sys_start;
  logic        sdram_start;
  logic        aux_start;
  logic        muon_start;
  logic [11:0] bridge_address;
  logic        sys_done;
  logic        sys_error;
  logic [15:0] sys_data;
  logic        sdram_done;
  logic        sdram_error;
  logic [15:0] sdram_data;
  logic        aux_done;
  logic        aux_error;
  logic [15:0] aux_data;
  logic        muon_done;
  logic        muon_error;
  logic [15:0] muon_data;

  logic        lost_trigger_bus;
  logic        pps_accepted_bus;
  logic        pps_fault_bus;
  logic        event_written_bus;
  logic        readout_done_bus;

  register_file #(.IMAGE(IMAGE), .RELEASE(RELEASE)) u_registers (
    .clk_bus              (clk_bus),
    .rst_bus              (rst_bus),
    .access_address       (access_address),
    .access_read_data     (access_read_data),
    .access_slow          (access_slow),
    .access_slow_start    (access_slow_start),
    .access_slow_done     (access_slow_done),
    .access_slow_data     (access_slow_data),
    .access_write         (access_write),
    .access_write_address (access_write_address),
    .access_write_data    (access_write_data),
    .event_timeout        (event_timeout),
    .flash_read_data      (flash_read_data),
    .shape_read_data      (shape_read_data),
    .shape_config         (shape_config_bus),
    .irq                  (irq),
    .sys_start            (sys_start),
    .sdram_start          (sdram_start),
    .aux_start            (aux_start),
    .muon_start           (muon_start),
    .bridge_address       (bridge_address),
    .sys_done             (sys_done),
    .sys_error            (sys_error),
    .sys_data             (sys_data),
    .sdram_done           (sdram_done),
    .sdram_error          (sdram_error),
    .sdram_data           (sdram_data),
    .aux_done             (aux_done),
    .aux_error            (aux_error),
    .aux_data             (aux_data),
    .muon_done            (muon_done),
    .muon_error           (muon_error),
    .muon_data            (muon_data),
    .sys_config           (sys_config_bus),
    .aux_config           (aux_config_bus),
    .muon_config          (muon_config_bus),
    .trig_out_enable      (trig_out_enable_bus),
    .second_set           (second_set_bus),
    .event_request_number (event_request_number),
    .apply                (apply),
    .reset_sys_request    (reset_sys_request),
    .reset_sdram_request  (reset_sdram_request),
    .train                (train_bus),
    .soft_trigger         (soft_trigger_bus),
    .clear_counters       (clear_counters_bus),
    .hist_swap            (hist_swap_bus),
    .event_request        (event_request),
    .second_arm           (second_arm_bus),
    .apply_pending        (sys_pending || aux_pending),
    .pll0_lock            (pll0_lock_seen),
    .sys_ready            (cfg_valid_seen && !sys_in_reset),
    .sdram_ready          (sdram_ready_seen && !sdram_in_reset),
    .aux_alive            (aux_alive_seen),
    .chip_trained         (chip_trained_seen),
    .chip_dead            (chip_dead_seen),
    .aux_dead             (aux_dead_seen),
    .readout_busy         (readout_busy_seen),
    .sdram_in_reset       (sdram_in_reset),
    .sys_in_reset         (sys_in_reset),
    .event_written        (event_written_bus),
    .pps_accepted         (pps_accepted_bus),
    .pps_fault            (pps_fault_bus),
    .readout_done         (readout_done_bus),
    .lost_trigger         (lost_trigger_bus)
  );

  flash_bridge u_flash (
    .clk_bus              (clk_bus),
    .rst_bus              (rst_bus),
    .access_address       (access_address),
    .read_data            (flash_read_data),
    .access_write         (access_write),
    .access_write_address (access_write_address),
    .access_write_data    (access_write_data),
    .flash_cs_n           (flash_cs_n),
    .flash_sclk           (flash_sclk),
    .flash_mosi           (flash_mosi),
    .flash_miso           (flash_miso)
  );

  // configuration copies, the muon registers travel with the clk_sys copy
  localparam int MUON_CONFIG_W = $bits(muon_pkg::muon_config_t);
  localparam int SHAPE_CONFIG_W = RELEASE == 2 ? $bits(shape_config_t) : 0;
  localparam int SYS_COPY_W = $bits(sys_config_t) + MUON_CONFIG_W + SHAPE_CONFIG_W;

  logic [SYS_COPY_W-1:0] sys_copy, copy_data;

  if (RELEASE == 2) begin : shape_copy
    assign copy_data = {shape_config_bus, muon_config_bus, sys_config_bus};

    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys)
        shape_config <= shape_config_reset();
      else if (cfg_loaded)
        shape_config <= shape_config_clamp(shape_config_t'(sys_copy[SYS_COPY_W-1:SYS_COPY_W-SHAPE_CONFIG_W]));
  end else begin : no_shape_copy
    assign copy_data = {muon_config_bus, sys_config_bus};
    assign shape_config = shape_config_reset();
  end

  // release 2 counts the configuration valid only with a coefficient set loaded as well
  if (RELEASE == 2) begin : ready_level
    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys)
        cfg_ready <= 1'b0;
      else
        cfg_ready <= cfg_valid && coefficients_ready;
  end else begin : copy_level
    assign cfg_ready = cfg_valid;
  end
  logic [$bits(aux_config_t)-1:0] aux_copy;

  config_copy #(.W(SYS_COPY_W)) u_sys_copy (
    .clk_bus (clk_bus),
    .rst_bus (rst_bus),
    .apply   (apply),
    .data    (copy_data),
    .pending (sys_pending),
    .clk_dst (clk_sys),
    .rst_dst (rst_sys),
    .loaded  (cfg_loaded),
    .q       (sys_copy),
    .valid   (cfg_valid),
    .copies  (cfg_copies)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      sys_config <= sys_config_reset();
      muon_config <= muon_config_reset();
    end else if (cfg_loaded) begin
      sys_config <= sys_config_clamp(sys_config_t'(sys_copy[$bits(sys_config_t)-1:0]));
      muon_config <= muon_pkg::muon_config_t'(sys_copy[$bits(sys_config_t)+MUON_CONFIG_W-1:$bits(sys_config_t)]);
    end

  config_copy #(.W($bits(aux_config_t))) u_aux_copy (
    .clk_bus (clk_bus),
    .rst_bus (rst_bus),
    .apply   (apply),
    .data    (aux_config_bus),
    .pending (aux_pending),
    .clk_dst (clk_aux),
    .rst_dst (rst_aux),
    .loaded  (aux_cfg_loaded),
    .q       (aux_copy),
    .valid   (aux_cfg_valid),
    .copies  ()
  );

  always_ff @(posedge clk_aux or posedge rst_aux)
    if (rst_aux)
      aux_config <= aux_config_reset();
    else if (aux_cfg_loaded)
      aux_config <= aux_config_t'(aux_copy);

  config_copy #(.W(32), .RESEND(1'b0)) u_second_copy (
    .clk_bus (clk_bus),
    .rst_bus (rst_bus),
    .apply   (second_arm_bus),
    .data    (second_set_bus),
    .pending (),
    .clk_dst (clk_sys),
    .rst_dst (rst_sys),
    .loaded  (second_arm),
    .q       (second_set),
    .valid   (),
    .copies  ()
  );

  // command pulses into clk_sys
  logic [5:0] command_bus;
  logic [5:0] command_sys;
  assign command_bus = {hist_swap_bus, clear_counters_bus, soft_trigger_bus, train_bus};
  assign {hist_swap, clear_counters, soft_trigger, train} = command_sys;

  for (genvar index = 0; index < 6; index++) begin : g_command
    cdc_pulse u_pulse (
      .clk_src   (clk_bus),
      .rst_src   (rst_bus),
      .pulse_src (command_bus[index]),
      .clk_dst   (clk_sys),
      .rst_dst   (rst_sys),
      .pulse_dst (command_sys[index])
    );
  end

  cdc_sync #(.W(1)) u_trig_enable_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (trig_out_enable_bus),
    .q   (trig_out_enable)
  );

  // events into clk_bus
  event_crossing u_lost_event (
    .clk_src (clk_sys), .rst_src (rst_sys), .event_src (lost_trigger),
    .clk_bus (clk_bus), .rst_bus (rst_bus), .event_bus (lost_trigger_bus)
  );

  event_crossing u_pps_event (
    .clk_src (clk_sys), .rst_src (rst_sys), .event_src (pps_accepted),
    .clk_bus (clk_bus), .rst_bus (rst_bus), .event_bus (pps_accepted_bus)
  );

  event_crossing u_fault_event (
    .clk_src (clk_sys), .rst_src (rst_sys), .event_src (pps_fault),
    .clk_bus (clk_bus), .rst_bus (rst_bus), .event_bus (pps_fault_bus)
  );

  event_crossing u_written_event (
    .clk_src (clk_sdram), .rst_src (rst_sdram), .event_src (event_written),
    .clk_bus (clk_bus), .rst_bus (rst_bus), .event_bus (event_written_bus)
  );

  event_crossing u_done_event (
    .clk_src (clk_sdram), .rst_src (rst_sdram), .event_src (readout_done),
    .clk_bus (clk_bus), .rst_bus (rst_bus), .event_bus (readout_done_bus)
  );

  // levels into clk_bus, each bit on its own
  cdc_sync #(.W(14)) u_status_sync (
    .clk (clk_bus),
    .rst (rst_bus),
    .d   ({rst_sys, rst_sdram, pll0_lock, chip_trained, chip_dead, aux_dead, aux_alive,
           cfg_ready, sdram_ready, readout_busy}),
    .q   ({sys_in_reset, sdram_in_reset, pll0_lock_seen, chip_trained_seen, chip_dead_seen,
           aux_dead_seen, aux_alive_seen, cfg_valid_seen, sdram_ready_seen, readout_busy_seen})
  );

  // status reads
  status_bridge #(.STAGES(2), .LATENCY(SYS_STATUS_LATENCY)) u_sys_bridge (
    .clk_bus      (clk_bus),
    .rst_bus      (rst_bus),
    .start        (sys_start),
    .address      (bridge_address[7:0]),
    .done         (sys_done),
    .data         (sys_data),
    .error        (sys_error),
    .clk_dst      (clk_sys),
    .rst_dst      (rst_sys),
    .read_strobe  (sys_read_strobe),
    .read_address (sys_read_address),
    .read_data    (sys_read_data)
  );

  status_bridge u_sdram_bridge (
    .clk_bus      (clk_bus),
    .rst_bus      (rst_bus),
    .start        (sdram_start),
    .address      (bridge_address[7:0]),
    .done         (sdram_done),
    .data         (sdram_data),
    .error        (sdram_error),
    .clk_dst      (clk_sdram),
    .rst_dst      (rst_sdram),
    .read_strobe  (sdram_read_strobe),
    .read_address (sdram_read_address),
    .read_data    (sdram_read_data)
  );

  status_bridge u_aux_bridge (
    .clk_bus      (clk_bus),
    .rst_bus      (rst_bus),
    .start        (aux_start),
    .address      (bridge_address[7:0]),
    .done         (aux_done),
    .data         (aux_data),
    .error        (aux_error),
    .clk_dst      (clk_aux),
    .rst_dst      (rst_aux),
    .read_strobe  (aux_read_strobe),
    .read_address (aux_read_address),
    .read_data    (aux_read_data)
  );

  status_bridge #(.ADDRESS_W(12), .STAGES(2), .LATENCY(muon_pkg::STATUS_READ_LATENCY)) u_muon_bridge (
    .clk_bus      (clk_bus),
    .rst_bus      (rst_bus),
    .start        (muon_start),
    .address      (bridge_address),
    .done         (muon_done),
    .data         (muon_data),
    .error        (muon_error),
    .clk_dst      (clk_sys),
    .rst_dst      (rst_sys),
    .read_strobe  (muon_read_strobe),
    .read_address (muon_read_address),
    .read_data    (muon_read_data)
  );

endmodule
