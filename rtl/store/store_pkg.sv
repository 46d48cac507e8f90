package store_pkg;

  localparam int ADDRESS_W = 11;
  localparam int SAMPLE_W = 13;

  // clk_sdram cycles from read_address to read_data of the trace slots
  localparam int SLOT_READ_LATENCY = 6;

  // one header fifo entry, written at claim
  typedef struct packed {
    logic [1:0] slot;
    logic [5:0] trig_type;
    logic [2:0] shape;
    logic [3:0] dead;
    logic pps_missing;
    logic pps_rejected;
    logic ts_unlocked;
    logic aux_ts_unlocked;
    logic holdoff;
    logic [31:0] second;
    logic [26:0] count;
    logic [26:0] aux_count;
    logic [15:0] lost;
    logic [11:0] trace_len;
    logic [10:0] pretrig_len;
    logic [1:0] mult;
    logic [2:0][17:0] merged;
    logic [15:0] pps_rejected_count;
    logic [15:0] pps_missing_count;
    logic [10:0] aux_filled;
    logic [10:0] pmt_start;
    logic [10:0] aux_start;
  } header_entry_t;

  localparam int HEADER_ENTRY_W = $bits(header_entry_t);

  // slot state codes, also reported in SLOT_STATE
  typedef enum logic [2:0] {
    SLOT_HELD    = 3'd0,
    SLOT_FILLING = 3'd1,
    SLOT_FREE    = 3'd2,
    SLOT_POST    = 3'd3,
    SLOT_HANDED  = 3'd4
  } slot_state_t;

  // record layout in 32-bit words: samples of record r at r * 8192, header table at 0xFF8000
  function automatic logic [23:0] sample_address(logic [10:0] record_index, logic [2:0] channel,
                                                 logic [9:0] word);
    return {record_index, channel, word};
  endfunction

  function automatic logic [23:0] header_address(logic [10:0] record_index);
    return {9'h1FF, record_index, 4'h0};
  endfunction

endpackage
