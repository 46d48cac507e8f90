module register_file
  import digitizer_pkg::*;
  import bus_pkg::*;
#(
  parameter bit IMAGE = 1'b0,
  parameter int RELEASE = 1
) (
  input  logic        clk_bus,
  input  logic        rst_bus,

  input  logic [15:0] access_address,
  output logic [15:0] access_read_data,
  output logic        access_slow,
  input  logic        access_slow_start,
  output logic        access_slow_done,
  output logic [15:0] access_slow_data,
  input  logic        access_write,
  input  logic [15:0] access_write_address,
  input  logic [15:0] access_write_data,
  input  logic        event_timeout,
  input  logic [15:0] flash_read_data,
  output logic        irq,

  output logic        sys_start,
  output logic        sdram_start,
  output logic        aux_start,
  output logic        muon_start,
  output logic [11:0] bridge_address,
  input  logic        sys_done,
  input  logic        sys_error,
  input  logic [15:0] sys_data,
  input  logic        sdram_done,
  input  logic        sdram_error,
  input  logic [15:0] sdram_data,
  input  logic        aux_done,
  input  logic        aux_error,
  input  logic [15:0] aux_data,
  input  logic        muon_done,
  input  logic        muon_error,
  input  logic [15:0] muon_data,

  input  logic [15:0] shape_read_data,

  output sys_config_t sys_config,
  output shape_config_t shape_config,
  output aux_config_t aux_config,
  output muon_pkg::muon_config_t muon_config,
  output logic        trig_out_enable,
  output logic [31:0] second_set,
  output logic [31:0] event_request_number,
  output logic        apply,
  output logic        reset_sys_request,
  output logic        reset_sdram_request,
  output logic [2:0]  train,
  output logic        soft_trigger,
  output logic        clear_counters,
  output logic        hist_swap,
  output logic        event_request,
  output logic        second_arm,
  input  logic        apply_pending,

  input  logic        pll0_lock,
  input  logic        sys_ready,
  input  logic        sdram_ready,
  input  logic        aux_alive,
  input  logic [2:0]  chip_trained,
  input  logic [2:0]  chip_dead,
  input  logic        aux_dead,
  input  logic        readout_busy,
  input  logic        sdram_in_reset,
  input  logic        sys_in_reset,

  input  logic        event_written,
  input  logic        pps_accepted,
  input  logic        pps_fault,
  input  logic        readout_done,
  input  logic        lost_trigger
);

  // registers
  logic [15:0] scratch;
  logic [2:0]  control;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [15:0] error_address;
  logic [31:0] second_value;
  logic [31:0] event_number;

  logic [7:0][13:0] pedestal;
  logic [7:0][15:0] gain;
  logic [2:0][11:0] switch_code;
  logic [17:0] t1_threshold;
  logic [6:0]  t1_stretch;
  logic [1:0]  t1_coinc;
  logic [17:0] tot_threshold;
  logic [9:0]  tot_window;
  logic [9:0]  tot_occupancy;
  logic [1:0]  tot_coinc;
  logic [17:0] mult_threshold;
  logic [1:0]  mult_coinc;
  logic [11:0] aux_threshold;
  logic [1:0]  aux_enable;
  logic [5:0]  trig_mask;
  logic [11:0] trace_len;
  logic [10:0] pretrig_len;
  logic [26:0] pps_period;
  logic [15:0] pps_window;
  logic [26:0] aux_pps_period;
  logic [15:0] aux_pps_window;
  logic [7:0]  round_trip;
  logic [2:0][4:0] round_trip_chip;
  logic [23:0] stable_time;
  logic        muon_enable;
  logic [2:0][17:0] muon_threshold;
  logic [3:0]  muon_pre_samples;
  logic [6:0]  muon_window_length;
  logic [3:0]  muon_charge_shift;
  logic [3:0]  muon_peak_shift;

  logic write_page;
  logic write_command;
  logic [15:0] command_bits;
  assign write_page = access_write_address[15:7] == 0;
  assign write_command = access_write && access_write_address == REG_COMMAND;
  assign command_bits = write_command ? access_write_data : '0;

  // hardware events for the interrupt status
  logic [3:0] dead_last;
  logic [2:0] dead_settle;
  logic       dead_change;
  logic       access_error_event;
  logic [6:0] irq_set;

  // the synchronized levels settle for a few cycles after reset before a change counts
  assign dead_change = dead_settle == 0 && {aux_dead, chip_dead} != dead_last;
  assign irq_set = {lost_trigger, readout_done, access_error_event, dead_change,
                    pps_fault, pps_accepted, event_written};

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      dead_last <= '0;
      dead_settle <= '1;
    end else begin
      dead_last <= {aux_dead, chip_dead};
      if (dead_settle != 0)
        dead_settle <= dead_settle - 1'b1;
    end

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      scratch <= '0;
      control <= CONTROL_RESET;
      irq_status <= '0;
      irq_enable <= '0;
      second_value <= '0;
      event_number <= '0;
      event_request_number <= '0;
      for (int channel = 0; channel < 8; channel++) begin
        pedestal[channel] <= '0;
        gain[channel] <= GAIN_RESET;
      end
      for (int pmt = 0; pmt < 3; pmt++)
        switch_code[pmt] <= SWITCH_RESET;
      t1_threshold <= T1_THRESHOLD_RESET;
      t1_stretch <= T1_STRETCH_RESET;
      t1_coinc <= T1_COINC_RESET;
      tot_threshold <= TOT_THRESHOLD_RESET;
      tot_window <= TOT_WINDOW_RESET;
      tot_occupancy <= TOT_OCCUPANCY_RESET;
      tot_coinc <= TOT_COINC_RESET;
      mult_threshold <= MULT_THRESHOLD_RESET;
      mult_coinc <= MULT_COINC_RESET;
      aux_threshold <= AUX_THRESHOLD_RESET;
      aux_enable <= '0;
      trig_mask <= '0;
      trace_len <= TRACE_LEN_RESET;
      pretrig_len <= PRETRIG_LEN_RESET;
      pps_period <= PPS_PERIOD_RESET;
      pps_window <= PPS_WINDOW_RESET;
      aux_pps_period <= AUX_PPS_PERIOD_RESET;
      aux_pps_window <= AUX_PPS_WINDOW_RESET;
      round_trip <= ROUND_TRIP_RESET;
      round_trip_chip <= ROUND_TRIP_CHIP_RESET;
      stable_time <= STABLE_TIME_RESET;
      muon_enable <= 1'b0;
      muon_threshold <= {3{MUON_THRESHOLD_RESET}};
      muon_pre_samples <= MUON_WINDOW_RESET[3:0];
      muon_window_length <= MUON_WINDOW_RESET[14:8];
      muon_charge_shift <= MUON_SHIFT_RESET[3:0];
      muon_peak_shift <= MUON_SHIFT_RESET[11:8];
    end else begin
      // a hardware event in the cycle of a clearing write wins
      irq_status <= irq_status | irq_set;

      if (command_bits[CMD_EVENT_REQUEST])
        event_request_number <= event_number;

      if (access_write && write_page) begin
        case (access_write_address[6:0])
          REG_SCRATCH[6:0]: scratch <= access_write_data;
          REG_CONTROL[6:0]: control <= access_write_data[2:0];
          REG_IRQ_STATUS[6:0]: irq_status <= (irq_status & ~access_write_data[6:0]) | irq_set;
          REG_IRQ_ENABLE[6:0]: irq_enable <= access_write_data[6:0];
          REG_SECOND_SET_LO[6:0]: second_value[15:0] <= access_write_data;
          REG_SECOND_SET_HI[6:0]: second_value[31:16] <= access_write_data;
          REG_EVENT_REQ_LO[6:0]: event_number[15:0] <= access_write_data;
          REG_EVENT_REQ_HI[6:0]: event_number[31:16] <= access_write_data;
          REG_T1_THRESHOLD_LO[6:0]: t1_threshold[15:0] <= access_write_data;
          REG_T1_THRESHOLD_HI[6:0]: t1_threshold[17:16] <= access_write_data[1:0];
          REG_T1_STRETCH[6:0]: t1_stretch <= access_write_data[6:0];
          REG_T1_COINC[6:0]: t1_coinc <= access_write_data[1:0];
          REG_TOT_THRESHOLD_LO[6:0]: tot_threshold[15:0] <= access_write_data;
          REG_TOT_THRESHOLD_HI[6:0]: tot_threshold[17:16] <= access_write_data[1:0];
          REG_TOT_WINDOW[6:0]: tot_window <= access_write_data[9:0];
          REG_TOT_OCCUPANCY[6:0]: tot_occupancy <= access_write_data[9:0];
          REG_TOT_COINC[6:0]: tot_coinc <= access_write_data[1:0];
          REG_MULT_THRESHOLD_LO[6:0]: mult_threshold[15:0] <= access_write_data;
          REG_MULT_THRESHOLD_HI[6:0]: mult_threshold[17:16] <= access_write_data[1:0];
          REG_MULT_COINC[6:0]: mult_coinc <= access_write_data[1:0];
          REG_AUX_THRESHOLD[6:0]: aux_threshold <= access_write_data[11:0];
          REG_AUX_ENABLE[6:0]: aux_enable <= access_write_data[1:0];
          REG_TRIG_MASK[6:0]: trig_mask <= access_write_data[5:0];
          REG_TRACE_LEN[6:0]: trace_len <= access_write_data[11:0];
          REG_PRETRIG_LEN[6:0]: pretrig_len <= access_write_data[10:0];
          REG_PPS_PERIOD_LO[6:0]: pps_period[15:0] <= access_write_data;
          REG_PPS_PERIOD_HI[6:0]: pps_period[26:16] <= access_write_data[10:0];
          REG_PPS_WINDOW[6:0]: pps_window <= access_write_data;
          REG_AUX_PPS_PERIOD_LO[6:0]: aux_pps_period[15:0] <= access_write_data;
          REG_AUX_PPS_PERIOD_HI[6:0]: aux_pps_period[26:16] <= access_write_data[10:0];
          REG_AUX_PPS_WINDOW[6:0]: aux_pps_window <= access_write_data;
          REG_ROUND_TRIP[6:0]: round_trip <= access_write_data[7:0];
          REG_ROUND_TRIP_CHIP[6:0]: round_trip_chip <= access_write_data[14:0];
          REG_STABLE_TIME_LO[6:0]: stable_time[15:0] <= access_write_data;
          REG_STABLE_TIME_HI[6:0]: stable_time[23:16] <= access_write_data[7:0];
          7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17:
            pedestal[access_write_address[2:0]] <= access_write_data[13:0];
          7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F:
            gain[access_write_address[2:0]] <= access_write_data;
          7'h20, 7'h21, 7'h22:
            switch_code[access_write_address[1:0]] <= access_write_data[11:0];
          REG_MUON_CONTROL[6:0]: muon_enable <= access_write_data[0];
          7'h41: muon_threshold[0][15:0] <= access_write_data;
          7'h42: muon_threshold[0][17:16] <= access_write_data[1:0];
          7'h43: muon_threshold[1][15:0] <= access_write_data;
          7'h44: muon_threshold[1][17:16] <= access_write_data[1:0];
          7'h45: muon_threshold[2][15:0] <= access_write_data;
          7'h46: muon_threshold[2][17:16] <= access_write_data[1:0];
          REG_MUON_WINDOW[6:0]: begin
            muon_pre_samples <= access_write_data[3:0];
            muon_window_length <= access_write_data[14:8];
          end
          REG_MUON_SHIFT[6:0]: begin
            muon_charge_shift <= access_write_data[3:0];
            muon_peak_shift <= access_write_data[11:8];
          end
          default: ;
        endcase
      end
    end

  assign irq = |(irq_status & irq_enable);

  // command pulses, the domain resets held for RESET_REQUEST_CYCLES
  logic [4:0] reset_sys_hold;
  logic [4:0] reset_sdram_hold;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      reset_sys_hold <= '0;
      reset_sdram_hold <= '0;
    end else begin
      if (command_bits[CMD_RESET_SYS])
        reset_sys_hold <= 5'(RESET_REQUEST_CYCLES);
      else if (reset_sys_hold != 0)
        reset_sys_hold <= reset_sys_hold - 1'b1;
      if (command_bits[CMD_RESET_SDRAM])
        reset_sdram_hold <= 5'(RESET_REQUEST_CYCLES);
      else if (reset_sdram_hold != 0)
        reset_sdram_hold <= reset_sdram_hold - 1'b1;
    end

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      apply <= 1'b0;
      reset_sys_request <= 1'b0;
      reset_sdram_request <= 1'b0;
      event_request <= 1'b0;
      second_arm <= 1'b0;
    end else begin
      apply <= command_bits[CMD_APPLY];
      reset_sys_request <= command_bits[CMD_RESET_SYS] || reset_sys_hold > 1;
      reset_sdram_request <= command_bits[CMD_RESET_SDRAM] || reset_sdram_hold > 1;
      event_request <= command_bits[CMD_EVENT_REQUEST];
      second_arm <= command_bits[CMD_SECOND_ARM];
    end

  // pulses into clk_sys leave at least COMMAND_SPACING cycles apart per bit, because a
  // toggle pair loses pulses closer than three clk_sys plus two clk_bus periods.
  localparam int COMMAND_SPACING = 4;
  logic [5:0] sys_command;
  logic [5:0] sys_pending;
  logic [5:0] sys_fire;
  logic [5:0][1:0] sys_gap;

  assign sys_command = {command_bits[CMD_HIST_SWAP], command_bits[CMD_CLEAR_COUNTERS],
                        command_bits[CMD_SOFT_TRIGGER], command_bits[CMD_TRAIN_C:CMD_TRAIN_A]};
  assign {hist_swap, clear_counters, soft_trigger, train} = sys_fire;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      sys_pending <= '0;
      sys_fire <= '0;
      sys_gap <= '0;
    end else
      for (int index = 0; index < 6; index++) begin
        sys_fire[index] <= 1'b0;
        if (sys_gap[index] != 0)
          sys_gap[index] <= sys_gap[index] - 1'b1;
        if ((sys_pending[index] || sys_command[index]) && sys_gap[index] == 0 && !sys_fire[index]) begin
          sys_fire[index] <= 1'b1;
          sys_gap[index] <= 2'(COMMAND_SPACING - 1);
          sys_pending[index] <= 1'b0;
        end else if (sys_command[index])
          sys_pending[index] <= 1'b1;
      end

  assign second_set = second_value;
  assign trig_out_enable = control[2];

  // configuration as held in clk_bus
  always_comb begin
    sys_config.pedestal = pedestal;
    sys_config.gain = gain;
    sys_config.switch_code = switch_code;
    sys_config.t1_threshold = t1_threshold;
    sys_config.t1_stretch = t1_stretch;
    sys_config.t1_coinc = t1_coinc;
    sys_config.tot_threshold = tot_threshold;
    sys_config.tot_window = tot_window;
    sys_config.tot_occupancy = tot_occupancy;
    sys_config.tot_coinc = tot_coinc;
    sys_config.mult_threshold = mult_threshold;
    sys_config.mult_coinc = mult_coinc;
    sys_config.aux_threshold = aux_threshold;
    sys_config.aux_enable = aux_enable;
    sys_config.trig_mask = trig_mask;
    sys_config.run = control[0];
    sys_config.trace_len = trace_len;
    sys_config.pretrig_len = pretrig_len;
    sys_config.pps_period = pps_period;
    sys_config.pps_window = pps_window;
    sys_config.round_trip = round_trip;
    sys_config.round_trip_chip = round_trip_chip;
    sys_config.stable_time = stable_time;
    sys_config.auto_retrain = control[1];
    aux_config.pps_period = aux_pps_period;
    aux_config.pps_window = aux_pps_window;
    muon_config.enable = muon_enable;
    muon_config.threshold = muon_threshold;
    muon_config.pre_samples = muon_pre_samples;
    muon_config.window_length = muon_window_length;
    muon_config.charge_shift = muon_charge_shift;
    muon_config.peak_shift = muon_peak_shift;
  end

  // shape trigger registers, release 2
  // The coefficient words and SHAPE_STATUS belong to the coefficient store, which answers in
  // shape_read_data and gives 0 at every other address.
  logic [15:0] shape_word;

  if (RELEASE == 2) begin : shape
    logic [2:0][31:0] threshold;
    logic [2:0][17:0] baseline;
    logic [1:0] coinc;
    logic [6:0] stretch;
    logic [1:0] write_pmt, read_pmt;

    assign write_pmt = access_write_address[7:6];
    assign read_pmt = access_address[7:6];

    always_ff @(posedge clk_bus or posedge rst_bus)
      if (rst_bus) begin
        threshold <= {3{SHAPE_THRESHOLD_RESET}};
        baseline <= '0;
        coinc <= SHAPE_COINC_RESET;
        stretch <= SHAPE_STRETCH_RESET;
      end else if (access_write && access_write_address[15:8] == SHAPE_BASE[15:8]) begin
        if (write_pmt != 2'd3)
          case (access_write_address[5:0])
            6'h38: threshold[write_pmt][15:0] <= access_write_data;
            6'h39: threshold[write_pmt][31:16] <= access_write_data;
            6'h3A: baseline[write_pmt][15:0] <= access_write_data;
            6'h3B: baseline[write_pmt][17:16] <= access_write_data[1:0];
            default: ;
          endcase
        if (access_write_address == REG_SHAPE_COINC)
          coinc <= access_write_data[1:0];
        if (access_write_address == REG_SHAPE_STRETCH)
          stretch <= access_write_data[6:0];
      end

    always_comb begin
      shape_word = shape_read_data;
      if (read_pmt != 2'd3)
        case (access_address[5:0])
          6'h38: shape_word = threshold[read_pmt][15:0];
          6'h39: shape_word = threshold[read_pmt][31:16];
          6'h3A: shape_word = baseline[read_pmt][15:0];
          6'h3B: shape_word = 16'(baseline[read_pmt][17:16]);
          default: ;
        endcase
      else if (access_address == REG_SHAPE_COINC)
        shape_word = 16'(coinc);
      else if (access_address == REG_SHAPE_STRETCH)
        shape_word = 16'(stretch);
    end

    assign shape_config.threshold = threshold;
    assign shape_config.baseline = baseline;
    assign shape_config.coinc = coinc;
    assign shape_config.stretch = stretch;
  end else begin : no_shape
    assign shape_word = '0;
    assign shape_config = shape_config_reset();
  end

  // read mux
  logic [15:0] status_word;
  assign status_word = {sys_in_reset, sdram_in_reset, apply_pending, readout_busy,
                        irq_status[4], aux_dead, chip_dead, chip_trained,
                        aux_alive, sdram_ready, sys_ready, pll0_lock};

  logic [15:0] register_word;

  always_comb begin
    register_word = '0;
    case (access_address[6:0])
      REG_ID[6:0]: register_word = ID_VALUE;
      REG_VERSION[6:0]: register_word = {8'(RELEASE), VERSION_VALUE[7:0]};
      REG_IMAGE[6:0]: register_word = 16'(IMAGE);
      REG_SCRATCH[6:0]: register_word = scratch;
      REG_CONTROL[6:0]: register_word = 16'(control);
      REG_STATUS[6:0]: register_word = status_word;
      REG_IRQ_STATUS[6:0]: register_word = 16'(irq_status);
      REG_IRQ_ENABLE[6:0]: register_word = 16'(irq_enable);
      REG_ERROR_ADDR[6:0]: register_word = error_address;
      REG_SECOND_SET_LO[6:0]: register_word = second_value[15:0];
      REG_SECOND_SET_HI[6:0]: register_word = second_value[31:16];
      REG_EVENT_REQ_LO[6:0]: register_word = event_number[15:0];
      REG_EVENT_REQ_HI[6:0]: register_word = event_number[31:16];
      REG_T1_THRESHOLD_LO[6:0]: register_word = t1_threshold[15:0];
      REG_T1_THRESHOLD_HI[6:0]: register_word = 16'(t1_threshold[17:16]);
      REG_T1_STRETCH[6:0]: register_word = 16'(t1_stretch);
      REG_T1_COINC[6:0]: register_word = 16'(t1_coinc);
      REG_TOT_THRESHOLD_LO[6:0]: register_word = tot_threshold[15:0];
      REG_TOT_THRESHOLD_HI[6:0]: register_word = 16'(tot_threshold[17:16]);
      REG_TOT_WINDOW[6:0]: register_word = 16'(tot_window);
      REG_TOT_OCCUPANCY[6:0]: register_word = 16'(tot_occupancy);
      REG_TOT_COINC[6:0]: register_word = 16'(tot_coinc);
      REG_MULT_THRESHOLD_LO[6:0]: register_word = mult_threshold[15:0];
      REG_MULT_THRESHOLD_HI[6:0]: register_word = 16'(mult_threshold[17:16]);
      REG_MULT_COINC[6:0]: register_word = 16'(mult_coinc);
      REG_AUX_THRESHOLD[6:0]: register_word = 16'(aux_threshold);
      REG_AUX_ENABLE[6:0]: register_word = 16'(aux_enable);
      REG_TRIG_MASK[6:0]: register_word = 16'(trig_mask);
      REG_TRACE_LEN[6:0]: register_word = 16'(trace_len);
      REG_PRETRIG_LEN[6:0]: register_word = 16'(pretrig_len);
      REG_PPS_PERIOD_LO[6:0]: register_word = pps_period[15:0];
      REG_PPS_PERIOD_HI[6:0]: register_word = 16'(pps_period[26:16]);
      REG_PPS_WINDOW[6:0]: register_word = pps_window;
      REG_AUX_PPS_PERIOD_LO[6:0]: register_word = aux_pps_period[15:0];
      REG_AUX_PPS_PERIOD_HI[6:0]: register_word = 16'(aux_pps_period[26:16]);
      REG_AUX_PPS_WINDOW[6:0]: register_word = aux_pps_window;
      REG_ROUND_TRIP[6:0]: register_word = 16'(round_trip);
      REG_ROUND_TRIP_CHIP[6:0]: register_word = 16'(round_trip_chip);
      REG_STABLE_TIME_LO[6:0]: register_word = stable_time[15:0];
      REG_STABLE_TIME_HI[6:0]: register_word = 16'(stable_time[23:16]);
      7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17:
        register_word = 16'(pedestal[access_address[2:0]]);
      7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F:
        register_word = gain[access_address[2:0]];
      7'h20, 7'h21, 7'h22:
        register_word = 16'(switch_code[access_address[1:0]]);
      REG_MUON_CONTROL[6:0]: register_word = 16'(muon_enable);
      7'h41: register_word = muon_threshold[0][15:0];
      7'h42: register_word = 16'(muon_threshold[0][17:16]);
      7'h43: register_word = muon_threshold[1][15:0];
      7'h44: register_word = 16'(muon_threshold[1][17:16]);
      7'h45: register_word = muon_threshold[2][15:0];
      7'h46: register_word = 16'(muon_threshold[2][17:16]);
      REG_MUON_WINDOW[6:0]: register_word = {1'b0, muon_window_length, 4'h0, muon_pre_samples};
      REG_MUON_SHIFT[6:0]: register_word = {4'h0, muon_peak_shift, 4'h0, muon_charge_shift};
      default: register_word = '0;
    endcase
  end

  logic muon_window;
  assign muon_window = access_address[15:12] == MUON_BASE[15:12];
  assign access_slow = (access_address >= SYS_BASE && access_address < EVENT_DATA_PORT) || muon_window;
  assign access_read_data = (access_address[15:7] == 0) ? register_word
                          : (access_address[15:8] == FLASH_BASE[15:8]) ? flash_read_data
                          : (access_address[15:8] == SHAPE_BASE[15:8]) ? shape_word : 16'h0000;

  // cross-domain reads
  logic [2:0]  access_target;
  logic [2:0]  slow_target;
  logic        target_done;
  logic        target_error;
  logic [15:0] target_data;
  logic [15:0] slow_address;

  assign access_target = muon_window ? 3'd4 : {1'b0, access_address[9:8]};
  assign bridge_address = access_address[11:0];
  assign sys_start = access_slow_start && access_target == 3'd1;
  assign sdram_start = access_slow_start && access_target == 3'd2;
  assign aux_start = access_slow_start && access_target == 3'd3;
  assign muon_start = access_slow_start && access_target == 3'd4;

  always_comb
    case (slow_target)
      3'd1: {target_done, target_error, target_data} = {sys_done, sys_error, sys_data};
      3'd2: {target_done, target_error, target_data} = {sdram_done, sdram_error, sdram_data};
      3'd3: {target_done, target_error, target_data} = {aux_done, aux_error, aux_data};
      3'd4: {target_done, target_error, target_data} = {muon_done, muon_error, muon_data};
      default: {target_done, target_error, target_data} = '0;
    endcase

  assign access_slow_done = target_done && !access_slow_start;
  assign access_slow_data = target_data;
  assign access_error_event = (access_slow_done && target_error) || event_timeout;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      slow_target <= '0;
      slow_address <= '0;
      error_address <= '0;
    end else begin
      if (access_slow_start) begin
        slow_target <= access_target;
        slow_address <= access_address;
      end else if (access_slow_done)
        slow_target <= '0;
      if (access_slow_done && target_error)
        error_address <= slow_address;
      else if (event_timeout)
        error_address <= EVENT_DATA_PORT;
    end

endmodule
