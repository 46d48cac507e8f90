package bus_pkg;

  import digitizer_pkg::*;

  // bus-side timing, clk_bus cycles
  localparam int EVENT_PORT_TIMEOUT = 1024;
  localparam int FLASH_POLL_LIMIT = 1 << 22;
  localparam int RESET_REQUEST_CYCLES = 16;

  // clk_sys cycles from the status bridge's read strobe to sys_status_regs' read data
  localparam int SYS_STATUS_LATENCY = 3;

  // flash window
  localparam logic [15:0] REG_FLASH_COMMAND = 16'h0500;
  localparam logic [15:0] REG_FLASH_STATUS = 16'h0501;
  localparam logic [15:0] REG_FLASH_ADDRESS_LO = 16'h0502;
  localparam logic [15:0] REG_FLASH_ADDRESS_HI = 16'h0503;
  localparam logic [15:0] REG_FLASH_LENGTH = 16'h0504;
  localparam logic [15:0] REG_FLASH_BUFFER = 16'h0580;

  // muon configuration
  localparam logic [15:0] REG_MUON_CONTROL = 16'h0040;
  localparam logic [15:0] REG_MUON_THRESHOLD = 16'h0041;
  localparam logic [15:0] REG_MUON_WINDOW = 16'h0047;
  localparam logic [15:0] REG_MUON_SHIFT = 16'h0048;

  localparam logic [2:0] FLASH_READ = 3'd1;
  localparam logic [2:0] FLASH_PROGRAM = 3'd2;
  localparam logic [2:0] FLASH_ERASE = 3'd3;
  localparam logic [2:0] FLASH_READ_STATUS = 3'd4;
  localparam logic [2:0] FLASH_READ_ID = 3'd5;

  // flash layout, 64 KiB sectors of a 128 Mbit part
  localparam logic [7:0] FALLBACK_FIRST_SECTOR = 8'h40;
  localparam logic [7:0] FALLBACK_LAST_SECTOR = 8'h7F;
  localparam logic [7:0] JUMP_TABLE_SECTOR = 8'hFF;

  // register reset values
  localparam logic [15:0] ID_VALUE = 16'hFEB0;
  localparam logic [7:0] VERSION_MINOR = 8'h01;
  localparam logic [15:0] VERSION_VALUE = {8'd1, VERSION_MINOR};
  localparam logic [2:0] CONTROL_RESET = 3'b110;
  localparam logic [15:0] GAIN_RESET = 16'h8000;
  localparam logic [11:0] SWITCH_RESET = 12'd3900;
  localparam logic [17:0] T1_THRESHOLD_RESET = 18'd1000;
  localparam logic [6:0] T1_STRETCH_RESET = 7'd4;
  localparam logic [1:0] T1_COINC_RESET = 2'd3;
  localparam logic [17:0] TOT_THRESHOLD_RESET = 18'd200;
  localparam logic [9:0] TOT_WINDOW_RESET = 10'd120;
  localparam logic [9:0] TOT_OCCUPANCY_RESET = 10'd13;
  localparam logic [1:0] TOT_COINC_RESET = 2'd2;
  localparam logic [17:0] MULT_THRESHOLD_RESET = 18'd1000;
  localparam logic [1:0] MULT_COINC_RESET = 2'd2;
  localparam logic [11:0] AUX_THRESHOLD_RESET = 12'd4095;
  localparam logic [11:0] TRACE_LEN_RESET = 12'd2048;
  localparam logic [10:0] PRETRIG_LEN_RESET = 11'd640;
  localparam logic [26:0] PPS_PERIOD_RESET = 27'd120_000_000;
  localparam logic [15:0] PPS_WINDOW_RESET = 16'd12_000;
  localparam logic [26:0] AUX_PPS_PERIOD_RESET = 27'd100_000_000;
  localparam logic [15:0] AUX_PPS_WINDOW_RESET = 16'd10_000;
  localparam logic [7:0] ROUND_TRIP_RESET = 8'd76;
  // chip A's dco reaches its pll over general routing (capture section)
  localparam logic [2:0][4:0] ROUND_TRIP_CHIP_RESET = {5'd0, 5'd0, 5'd30};
  localparam logic [23:0] STABLE_TIME_RESET = 24'h100000;
  localparam logic [17:0] MUON_THRESHOLD_RESET = 18'd200;
  localparam logic [15:0] MUON_WINDOW_RESET = 16'h4004;
  localparam logic [15:0] MUON_SHIFT_RESET = 16'h0103;
  localparam logic [31:0] SHAPE_THRESHOLD_RESET = 32'h7FFF_FFFF;
  localparam logic [1:0] SHAPE_COINC_RESET = 2'd2;
  localparam logic [6:0] SHAPE_STRETCH_RESET = 7'd4;

  // shape trigger registers, release 2
  localparam logic [15:0] SHAPE_BASE = 16'h2000;
  localparam logic [15:0] REG_SHAPE_COINC = 16'h20C0;
  localparam logic [15:0] REG_SHAPE_LOAD = 16'h20C1;
  localparam logic [15:0] REG_SHAPE_STRETCH = 16'h20C2;
  localparam logic [15:0] REG_SHAPE_STATUS = 16'h20C3;

  function automatic sys_config_t sys_config_reset();
    sys_config_t config_value;
    config_value.pedestal = '0;
    config_value.gain = {8{GAIN_RESET}};
    config_value.switch_code = {3{SWITCH_RESET}};
    config_value.t1_threshold = T1_THRESHOLD_RESET;
    config_value.t1_stretch = T1_STRETCH_RESET;
    config_value.t1_coinc = T1_COINC_RESET;
    config_value.tot_threshold = TOT_THRESHOLD_RESET;
    config_value.tot_window = TOT_WINDOW_RESET;
    config_value.tot_occupancy = TOT_OCCUPANCY_RESET;
    config_value.tot_coinc = TOT_COINC_RESET;
    config_value.mult_threshold = MULT_THRESHOLD_RESET;
    config_value.mult_coinc = MULT_COINC_RESET;
    config_value.aux_threshold = AUX_THRESHOLD_RESET;
    config_value.aux_enable = '0;
    config_value.trig_mask = '0;
    config_value.run = CONTROL_RESET[0];
    config_value.trace_len = TRACE_LEN_RESET;
    config_value.pretrig_len = PRETRIG_LEN_RESET;
    config_value.pps_period = PPS_PERIOD_RESET;
    config_value.pps_window = PPS_WINDOW_RESET;
    config_value.round_trip = ROUND_TRIP_RESET;
    config_value.round_trip_chip = ROUND_TRIP_CHIP_RESET;
    config_value.stable_time = STABLE_TIME_RESET;
    config_value.auto_retrain = CONTROL_RESET[1];
    return config_value;
  endfunction

  function automatic aux_config_t aux_config_reset();
    aux_config_t config_value;
    config_value.pps_period = AUX_PPS_PERIOD_RESET;
    config_value.pps_window = AUX_PPS_WINDOW_RESET;
    return config_value;
  endfunction

  function automatic muon_pkg::muon_config_t muon_config_reset();
    muon_pkg::muon_config_t config_value;
    config_value.enable = 1'b0;
    config_value.threshold = {3{MUON_THRESHOLD_RESET}};
    config_value.pre_samples = MUON_WINDOW_RESET[3:0];
    config_value.window_length = MUON_WINDOW_RESET[14:8];
    config_value.charge_shift = MUON_SHIFT_RESET[3:0];
    config_value.peak_shift = MUON_SHIFT_RESET[11:8];
    return config_value;
  endfunction

  function automatic shape_config_t shape_config_reset();
    shape_config_t config_value;
    config_value.threshold = {3{SHAPE_THRESHOLD_RESET}};
    config_value.baseline = '0;
    config_value.coinc = SHAPE_COINC_RESET;
    config_value.stretch = SHAPE_STRETCH_RESET;
    return config_value;
  endfunction

  function automatic shape_config_t shape_config_clamp(input shape_config_t raw);
    shape_config_t clamped;
    clamped = raw;
    if (raw.coinc == 0) clamped.coinc = 2'd1;
    if (raw.stretch == 0) clamped.stretch = 7'd1;
    else if (raw.stretch > 64) clamped.stretch = 7'd64;
    return clamped;
  endfunction

  // range limits applied where the copy lands in clk_sys
  function automatic sys_config_t sys_config_clamp(input sys_config_t raw);
    sys_config_t clamped;
    logic [11:0] trace_len;
    clamped = raw;

    if (raw.pps_period == 0) clamped.pps_period = 27'd1;
    if (raw.t1_stretch == 0) clamped.t1_stretch = 7'd1;
    else if (raw.t1_stretch > 64) clamped.t1_stretch = 7'd64;
    if (raw.t1_coinc == 0) clamped.t1_coinc = 2'd1;
    if (raw.tot_coinc == 0) clamped.tot_coinc = 2'd1;
    if (raw.mult_coinc == 0) clamped.mult_coinc = 2'd1;
    if (raw.tot_window == 0) clamped.tot_window = 10'd1;
    else if (raw.tot_window > 512) clamped.tot_window = 10'd512;
    if (raw.tot_occupancy == 0) clamped.tot_occupancy = 10'd1;
    else if (raw.tot_occupancy > 512) clamped.tot_occupancy = 10'd512;

    trace_len = {raw.trace_len[11:4], 4'b0000};
    if (trace_len < 16) trace_len = 12'd16;
    else if (trace_len > 2048) trace_len = 12'd2048;
    clamped.trace_len = trace_len;
    if ({1'b0, raw.pretrig_len} >= trace_len)
      clamped.pretrig_len = 11'(trace_len - 1);
    return clamped;
  endfunction

endpackage
