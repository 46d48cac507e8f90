`timescale 1ns/1ps

module sdram_model #(
  parameter real CLOCK_PERIOD   = 10.0,
  parameter real POWER_UP       = 200000.0,
  parameter real REFRESH_PERIOD = 7812.5,
  parameter real REFRESH_SLACK  = 2700.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  wire  [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_drive
);

  // -7 grade, CL 3
  localparam real T_RC  = 63.0;
  localparam real T_RAS = 42.0;
  localparam real T_RAS_MAX = 120000.0;
  localparam real T_RCD = 15.0;
  localparam real T_RP  = 15.0;
  localparam real T_RRD = 14.0;
  localparam real T_RFC = 63.0;
  localparam real T_IS  = 1.5;
  localparam real T_IH  = 0.8;
  localparam real T_AC  = 5.4;
  localparam real T_OH  = 2.7;
  localparam real T_LZ  = 1.0;
  localparam real T_HZ  = 5.4;
  localparam int  T_WR_CYCLES  = 2;
  localparam int  T_MRD_CYCLES = 2;
  localparam int  INIT_REFRESHES = 8;

  int errors = 0;
  int refreshes = 0;
  int commands = 0;
  real worst_refresh_gap = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%t sdram ERROR %s", $realtime, message);
  endtask

  // setup and hold at the pins
  logic [23:0] control;
  real control_change = -1000.0;
  real data_change    = -1000.0;
  real clock_edge     = -1000.0;
  bit  last_sampled   = 0;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};

  always @(control) begin
    control_change = $realtime;
    if ($realtime - clock_edge < T_IH && last_sampled) fail("command hold");
  end

  always @(dq_in) begin
    data_change = $realtime;
  end

  // state
  typedef enum {PHASE_POWER_UP, PHASE_PRECHARGED, PHASE_READY} phase_t;
  phase_t phase = PHASE_POWER_UP;
  bit initialized_once = 0;
  real power_start = 0.0;
  int  init_refreshes = 0;
  real last_refresh = -1000.0;
  real refresh_reference = 0.0;
  real init_time = 0.0;
  int  cycle = 0;
  int  mode_cycle = -100;

  bit       bank_open [4];
  int       bank_row [4];
  real      bank_activate [4] = '{-1000.0, -1000.0, -1000.0, -1000.0};
  real      bank_precharge [4] = '{-1000.0, -1000.0, -1000.0, -1000.0};
  int       bank_write_cycle [4] = '{-100, -100, -100, -100};
  bit       bank_too_long [4];
  real      any_activate = -1000.0;
  bit [2:0] mode_latency = 0;

  logic [31:0] memory [int];

  // read pipeline in clock edges, CL 3
  bit          read_valid [4];
  logic [31:0] read_word [4];

  // CKE stays high through a controller reset, so the testbench calls this
  // when the controller enters reset and initializes again
  task automatic restart();
    phase = PHASE_POWER_UP;
    power_start = $realtime;
    init_refreshes = 0;
    for (int b = 0; b < 4; b++) bank_open[b] = 0;
  endtask

  always @(negedge cke) restart();

  // A controller reset leaves the device powered and initialized. The testbench
  // calls this when the reset ends, and the controller must then close every row
  // with PRECHARGE all first and load the mode register before any ACTIVE.
  bit reinit = 0;
  bit reinit_first = 0;
  int reinit_refreshes = 0;
  int reinits = 0;

  task automatic controller_reset();
    reinit = 1;
    reinit_first = 1;
    reinit_refreshes = 0;
  endtask

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b]) return 0;
    return 1;
  endfunction

  // the invalid parts of the read window carry the inverted word, so a capture
  // outside the window is seen as a data error in two-state simulation too
  initial begin
    dq_out = '0;
    dq_drive = 0;
  end

  always @(posedge clk) begin
    logic [2:0] command;
    bit write_now;
    bit read_now;
    logic [31:0] read_now_word;
    int key;
    clock_edge = $realtime;
    cycle++;
    command = {ras_n, cas_n, we_n};
    last_sampled = cke && !cs_n && command != 3'b111;
    if (!cke && initialized_once) fail("cke low after initialization");
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && !bank_too_long[b] && $realtime - bank_activate[b] > T_RAS_MAX) begin
        bank_too_long[b] = 1;
        fail($sformatf("tRAS max, bank %0d open for %.0f ns", b, $realtime - bank_activate[b]));
      end
    if (last_sampled && $realtime - control_change < T_IS) fail("command setup");
    write_now = 0;
    read_now = 0;

    if (cke && !cs_n && command != 3'b111) begin
      commands++;
      if (reinit_first && !(command == 3'b010 && a[10]))
        fail($sformatf("first command after a controller reset is %b, not PRECHARGE all", command));
      reinit_first = 0;
      case (command)
        3'b010: begin
          if (phase == PHASE_POWER_UP) begin
            if (!a[10]) fail("first precharge is not to all banks");
            if ($realtime - power_start < POWER_UP) fail($sformatf("power-up wait %.0f ns", $realtime - power_start));
            phase = PHASE_PRECHARGED;
          end
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (bank_open[b]) begin
                if ($realtime - bank_activate[b] < T_RAS - 0.01) fail("tRAS");
                if (cycle - bank_write_cycle[b] < T_WR_CYCLES) fail("tWR");
              end
              bank_open[b] = 0;
              bank_precharge[b] = $realtime;
            end
        end

        3'b001: begin
          if (phase == PHASE_POWER_UP) fail("refresh before precharge all");
          if (!all_idle()) fail("refresh with a bank open");
          for (int b = 0; b < 4; b++)
            if ($realtime - bank_precharge[b] < T_RP - 0.01) fail("tRP before refresh");
          if ($realtime - last_refresh < T_RFC - 0.01) fail("tRFC");
          if (phase == PHASE_READY) begin
            if ($realtime - refresh_reference > worst_refresh_gap) worst_refresh_gap = $realtime - refresh_reference;
            if ($realtime - refresh_reference > REFRESH_PERIOD + REFRESH_SLACK)
              fail($sformatf("refresh gap %.0f ns", $realtime - refresh_reference));
            refresh_reference = $realtime;
            refreshes++;
          end else init_refreshes++;
          if (reinit) reinit_refreshes++;
          last_refresh = $realtime;
        end

        3'b000: begin
          if (phase == PHASE_POWER_UP || (phase == PHASE_READY && !reinit)) fail("mode register outside initialization");
          if (phase == PHASE_PRECHARGED && init_refreshes < INIT_REFRESHES)
            fail($sformatf("%0d refreshes before mode register", init_refreshes));
          if (reinit && reinit_refreshes < INIT_REFRESHES)
            fail($sformatf("%0d refreshes before mode register after a controller reset", reinit_refreshes));
          if (reinit) reinits++;
          reinit = 0;
          if (!all_idle()) fail("mode register with a bank open");
          if (a[2:0] != 3'b000 || a[3] || a[6:4] != 3'b011 || a[9]) fail($sformatf("mode %h", a));
          if ($realtime - last_refresh < T_RFC - 0.01) fail("tRFC before mode register");
          mode_latency = a[6:4];
          mode_cycle = cycle;
          phase = PHASE_READY;
          if (!initialized_once) init_time = $realtime;
          initialized_once = 1;
          refresh_reference = $realtime;
        end

        3'b011: begin
          if (phase != PHASE_READY) fail("activate before initialization");
          if (reinit) fail("activate before the mode register after a controller reset");
          if (cycle - mode_cycle < T_MRD_CYCLES) fail("tMRD");
          if (bank_open[ba]) fail("activate to an open bank");
          if ($realtime - bank_activate[ba] < T_RC - 0.01) fail("tRC");
          if ($realtime - bank_precharge[ba] < T_RP - 0.01) fail("tRP");
          if ($realtime - any_activate < T_RRD - 0.01) fail("tRRD");
          if ($realtime - last_refresh < T_RFC - 0.01) fail("tRFC before activate");
          bank_open[ba] = 1;
          bank_too_long[ba] = 0;
          bank_row[ba] = int'(a);
          bank_activate[ba] = $realtime;
          any_activate = $realtime;
        end

        3'b101, 3'b100: begin
          if (!bank_open[ba]) fail("read or write to a closed bank");
          if ($realtime - bank_activate[ba] < T_RCD - 0.01) fail("tRCD");
          if (a[10]) fail("auto precharge not expected");
          key = (int'(ba) << 22) | (bank_row[ba] << 9) | int'(a[8:0]);
          if (command == 3'b100) begin
            write_now = 1;
            if ($realtime - data_change < T_IS) fail("write data setup");
            if (dq_drive) fail("write while the sdram drives the bus");
            if ($isunknown(dq_in)) fail("write data unknown");
            if (!memory.exists(key)) memory[key] = 'x;
            for (int byte_index = 0; byte_index < 4; byte_index++)
              if (!dqm[byte_index]) memory[key][8*byte_index +: 8] = dq_in[8*byte_index +: 8];
            bank_write_cycle[ba] = cycle;
          end else begin
            read_now = 1;
            read_now_word = memory.exists(key) ? memory[key] : 'x;
          end
        end

        default: fail("burst terminate not expected");
      endcase
    end

    // data out, valid tAC after the second edge and held tOH after the third
    for (int stage = 3; stage > 0; stage--) begin
      read_valid[stage] = read_valid[stage-1];
      read_word[stage]  = read_word[stage-1];
    end
    read_valid[0] = read_now;
    read_word[0]  = read_now_word;
    if (read_valid[2]) begin
      automatic logic [31:0] word = read_word[2];
      automatic bit following = read_valid[3];
      fork
        begin
          if (following) begin #(T_OH); dq_out = ~word; #(T_AC - T_OH); end
          else begin #(T_LZ); dq_drive = 1; dq_out = ~word; #(T_AC - T_LZ); end
          dq_out = word;
        end
      join_none
    end else if (read_valid[3]) begin
      automatic logic [31:0] last_word = read_word[3];
      fork
        begin
          #(T_OH); dq_out = ~last_word;
          #(T_HZ - T_OH); dq_drive = 0;
        end
      join_none
    end
    if (write_now && (read_valid[2] || read_valid[3])) fail("write over read data");
  end

  // data hold at a write edge
  real write_edge = -1000.0;

  always @(posedge clk)
    if (cke && !cs_n && {ras_n, cas_n, we_n} == 3'b100) write_edge = $realtime;

  always @(dq_in)
    if ($realtime - write_edge < T_IH && !dq_drive) fail("write data hold");

endmodule
