package muon_pkg;

  // sizes
  // clk_sys cycles from the status bridge's read strobe to the muon unit's read data
  localparam int STATUS_READ_LATENCY = 2;

  localparam int FIFO_DEPTH = 1024;
  localparam int FIFO_ADDRESS_W = 10;
  localparam int ENTRY_W = 18;
  localparam int HEADER_ENTRIES = 3;
  localparam int MAX_LENGTH = 64;
  localparam int MAX_PRE = 15;
  localparam int CHARGE_BIN_W = 10;
  localparam int PEAK_BIN_W = 9;
  localparam int COUNT_W = 24;
  localparam int BASELINE_FRACTION = 6;

  // the channel is free again once the entry index passes the length plus this
  localparam int WINDOW_OVERHEAD = 4;

  // cycles from the trigger sample at the input to the histogram update entry, plus the length
  localparam int UPDATE_LATENCY = 10;

  // the swap clears one bin of every readable bank a cycle
  localparam int SWEEP_CYCLES = 1 << CHARGE_BIN_W;
  localparam int SWAP_DRAIN = 11;

  // drain cycles in which the prefetch moves to the second bin and takes the first
  localparam int DRAIN_FETCH_NEXT = 4;
  localparam int DRAIN_HEAD = 10;

  localparam logic [3:0] HEADER_MARKER = 4'hA;

  // stream of the readable banks, in words
  localparam int STREAM_WORDS = 3 * 2 * ((1 << CHARGE_BIN_W) + (1 << PEAK_BIN_W));

  // sub-map of the 0x1000 window, 12-bit offsets
  localparam logic [11:0] MUON_STATUS = 12'h000;
  localparam logic [11:0] MUON_HIST_POSITION = 12'h001;
  localparam logic [11:0] MUON_HIST_REWIND = 12'h002;
  localparam logic [11:0] MUON_LAST_LOW = 12'h003;
  localparam logic [11:0] MUON_LAST_HIGH = 12'h004;
  localparam logic [11:0] MUON_TIME_LOW = 12'h005;
  localparam logic [11:0] MUON_TIME_HIGH = 12'h006;
  localparam logic [11:0] MUON_SWAP_TIME_LOW = 12'h007;
  localparam logic [11:0] MUON_SWAP_TIME_HIGH = 12'h008;
  localparam logic [11:0] MUON_FIFO_WORDS = 12'h010;
  localparam logic [11:0] MUON_WINDOWS = 12'h014;
  localparam logic [11:0] MUON_OVERFLOWS = 12'h018;
  localparam logic [11:0] MUON_ABORTS = 12'h01C;
  localparam logic [11:0] MUON_PULSES = 12'h020;
  localparam logic [11:0] MUON_FIFO_DATA = 12'h400;
  localparam logic [11:0] MUON_HIST_DATA = 12'h800;

  // configuration copied to clk_sys, held by the register file in clk_bus
  typedef struct packed {
    logic             enable;
    logic [2:0][17:0] threshold;
    logic [3:0]       pre_samples;
    logic [6:0]       window_length;
    logic [3:0]       charge_shift;
    logic [3:0]       peak_shift;
  } muon_config_t;

endpackage
