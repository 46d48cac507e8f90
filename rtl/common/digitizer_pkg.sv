package digitizer_pkg;

  // latencies in clk_sys cycles
  localparam int L_CAP = 16;
  localparam int L_TRIG = 64;
  localparam int L_MERGE = 4;
  localparam int SHAPE_RESERVE = 48;
  localparam int TRIG_PULSE = 4;
  localparam int TRIG_HOLDOFF = 3;

  // sizes
  localparam int CHIPS = 3;
  localparam int PMTS = 3;
  localparam int LANES_PER_CHANNEL = 6;
  localparam int LANES = 36;
  localparam int TRACE_CHANNELS = 8;
  localparam int SLOTS = 4;
  localparam int TRACE_DEPTH = 2048;
  localparam int RING_RECORDS = 2044;
  localparam int REQUEST_WINDOW = 1024;
  localparam int HEADER_WORDS = 32;
  localparam int MERGED_W = 18;
  localparam int COUNT_W = 27;

  // trigger type bits
  localparam int TYPE_T1 = 0;
  localparam int TYPE_TOT = 1;
  localparam int TYPE_MULT = 2;
  localparam int TYPE_AUX = 3;
  localparam int TYPE_SOFT = 4;
  localparam int TYPE_SHAPE = 5;

  // event format
  localparam logic [15:0] HEADER_MARKER = 16'hEB01;
  localparam logic [15:0] STREAM_OK = 16'h5A00;
  localparam logic [15:0] STREAM_NOT_AVAILABLE = 16'h5A01;
  localparam logic [15:0] STREAM_SDRAM_RESET = 16'h5A02;
  localparam logic [15:0] STREAM_BUSY = 16'h5A03;
  localparam logic [15:0] TRAILER_COMPLETE = 16'h5AF0;
  localparam logic [15:0] TRAILER_ABORTED = 16'h5AF1;
  localparam logic [15:0] ACCESS_ERROR_WORD = 16'hDEAD;
  localparam int ACCESS_TIMEOUT = 64;

  // configuration copied to clk_sys on the update strobe
  typedef struct packed {
    logic [7:0][13:0] pedestal;
    logic [7:0][15:0] gain;
    logic [2:0][11:0] switch_code;
    logic [17:0] t1_threshold;
    logic [6:0] t1_stretch;
    logic [1:0] t1_coinc;
    logic [17:0] tot_threshold;
    logic [9:0] tot_window;
    logic [9:0] tot_occupancy;
    logic [1:0] tot_coinc;
    logic [17:0] mult_threshold;
    logic [1:0] mult_coinc;
    logic [11:0] aux_threshold;
    logic [1:0] aux_enable;
    logic [5:0] trig_mask;
    logic run;
    logic [11:0] trace_len;
    logic [10:0] pretrig_len;
    logic [26:0] pps_period;
    logic [15:0] pps_window;
    logic [7:0] round_trip;
    logic [2:0][4:0] round_trip_chip;
    logic [23:0] stable_time;
    logic auto_retrain;
  } sys_config_t;

  // shape trigger configuration, copied to clk_sys with sys_config_t in release 2
  typedef struct packed {
    logic [2:0][31:0] threshold;
    logic [2:0][17:0] baseline;
    logic [1:0] coinc;
    logic [6:0] stretch;
  } shape_config_t;

  // configuration copied to clk_aux
  typedef struct packed {
    logic [26:0] pps_period;
    logic [15:0] pps_window;
  } aux_config_t;

  // bus register map, word addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VERSION = 16'h0001;
  localparam logic [15:0] REG_IMAGE = 16'h0002;
  localparam logic [15:0] REG_SCRATCH = 16'h0003;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_COMMAND = 16'h0005;
  localparam logic [15:0] REG_STATUS = 16'h0006;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0007;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] REG_ERROR_ADDR = 16'h0009;
  localparam logic [15:0] REG_SECOND_SET_LO = 16'h000A;
  localparam logic [15:0] REG_SECOND_SET_HI = 16'h000B;
  localparam logic [15:0] REG_EVENT_REQ_LO = 16'h000C;
  localparam logic [15:0] REG_EVENT_REQ_HI = 16'h000D;
  localparam logic [15:0] REG_PEDESTAL = 16'h0010;
  localparam logic [15:0] REG_GAIN = 16'h0018;
  localparam logic [15:0] REG_SWITCH = 16'h0020;
  localparam logic [15:0] REG_T1_THRESHOLD_LO = 16'h0024;
  localparam logic [15:0] REG_T1_THRESHOLD_HI = 16'h0025;
  localparam logic [15:0] REG_T1_STRETCH = 16'h0026;
  localparam logic [15:0] REG_T1_COINC = 16'h0027;
  localparam logic [15:0] REG_TOT_THRESHOLD_LO = 16'h0028;
  localparam logic [15:0] REG_TOT_THRESHOLD_HI = 16'h0029;
  localparam logic [15:0] REG_TOT_WINDOW = 16'h002A;
  localparam logic [15:0] REG_TOT_OCCUPANCY = 16'h002B;
  localparam logic [15:0] REG_TOT_COINC = 16'h002C;
  localparam logic [15:0] REG_MULT_THRESHOLD_LO = 16'h002D;
  localparam logic [15:0] REG_MULT_THRESHOLD_HI = 16'h002E;
  localparam logic [15:0] REG_MULT_COINC = 16'h002F;
  localparam logic [15:0] REG_AUX_THRESHOLD = 16'h0030;
  localparam logic [15:0] REG_AUX_ENABLE = 16'h0031;
  localparam logic [15:0] REG_TRIG_MASK = 16'h0032;
  localparam logic [15:0] REG_TRACE_LEN = 16'h0033;
  localparam logic [15:0] REG_PRETRIG_LEN = 16'h0034;
  localparam logic [15:0] REG_PPS_PERIOD_LO = 16'h0035;
  localparam logic [15:0] REG_PPS_PERIOD_HI = 16'h0036;
  localparam logic [15:0] REG_PPS_WINDOW = 16'h0037;
  localparam logic [15:0] REG_AUX_PPS_PERIOD_LO = 16'h0038;
  localparam logic [15:0] REG_AUX_PPS_PERIOD_HI = 16'h0039;
  localparam logic [15:0] REG_AUX_PPS_WINDOW = 16'h003A;
  localparam logic [15:0] REG_ROUND_TRIP = 16'h003B;
  localparam logic [15:0] REG_STABLE_TIME_LO = 16'h003C;
  localparam logic [15:0] REG_STABLE_TIME_HI = 16'h003D;
  localparam logic [15:0] REG_ROUND_TRIP_CHIP = 16'h003E;

  // other domains, read through the request/acknowledge bridge
  localparam logic [15:0] SYS_BASE = 16'h0100;
  localparam logic [15:0] SDRAM_BASE = 16'h0200;
  localparam logic [15:0] AUX_BASE = 16'h0300;
  localparam logic [15:0] EVENT_DATA_PORT = 16'h0400;
  localparam logic [15:0] FLASH_BASE = 16'h0500;
  localparam logic [15:0] MUON_BASE = 16'h1000;

  // command bits
  localparam int CMD_APPLY = 0;
  localparam int CMD_RESET_SYS = 1;
  localparam int CMD_RESET_SDRAM = 2;
  localparam int CMD_TRAIN_A = 3;
  localparam int CMD_TRAIN_B = 4;
  localparam int CMD_TRAIN_C = 5;
  localparam int CMD_SOFT_TRIGGER = 6;
  localparam int CMD_CLEAR_COUNTERS = 7;
  localparam int CMD_HIST_SWAP = 8;
  localparam int CMD_EVENT_REQUEST = 9;
  localparam int CMD_SECOND_ARM = 10;

endpackage
