`timescale 1ns/1ps

module sdram_model #(
  parameter real POWER_UP = 200000.0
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
  inout  wire  [31:0] dq
);

  import tb_pkg::*;

  // -7 speed grade at CL 3
  localparam real T_RC = 63.0;
  localparam real T_RAS = 42.0;
  localparam real T_RAS_MAX = 120000.0;
  localparam real T_RCD = 15.0;
  localparam real T_RP = 15.0;
  localparam real T_RRD = 14.0;
  localparam real T_XSR = 70.0;
  localparam int T_WR = 2;
  localparam int T_MRD = 2;
  localparam int CAS_LATENCY = 3;
  localparam real T_AC = 5.4;
  localparam real T_OH = 2.7;
  localparam real T_IS = 1.5;
  localparam real T_IH = 0.8;
  localparam real T_CK_MIN = 7.0;

  // refresh: 7.8125 us average; the 64 ms rule is scaled to 64 commands
  // in every 500 us, and eight commands may be postponed
  localparam real T_REFI = 7812.5;
  localparam int REFRESH_GROUP = 64;
  localparam real REFRESH_WINDOW = 500000.0;

  // board traces, assumed
  real clock_delay = 0.5;
`ifdef FAST_FRONT
  // the rate build's DELAYG passes the pad through, so the read data carry
  // the design's fixed input delay (60 taps of 25 ps) from here
  real data_delay = 0.5 + 1.5;
`else
  real data_delay = 0.5;
`endif
  bit strict_data_window = 1;

  typedef enum int {CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_BST,
                    CMD_PRECHARGE, CMD_REFRESH, CMD_MODE, CMD_DESELECT} command_t;

  // banks
  bit bank_open [4];
  int bank_row [4];
  real activate_time [4];
  real precharge_time [4];
  longint last_write_edge [4];
  bit auto_precharge_pending [4];
  longint auto_precharge_edge [4];
  real last_activate_any = -1.0e9;
  real last_refresh = -1.0e9;
  longint mode_edge = -1000;

  // mode register
  int burst_length = 1;
  bit full_page = 0;
  bit single_write = 0;
  bit mode_set = 0;

  // initialization and refresh
  bit powered = 0;
  real first_clock = -1.0;
  int init_step = 0;
  int init_refreshes = 0;
  bit initialized = 0;
  bit refresh_suspended = 0;
  real refresh_times[$];
  real refresh_origin = 0.0;
  int refresh_count = 0;

  int count_activate = 0;
  int count_read = 0;
  int count_write = 0;
  int count_refresh = 0;
  int violations = 0;

  // storage, every word of the 64 MB part; a sparse array grew to one
  // node a word over a ring wrap and slowed every access
  localparam int WORDS = 1 << 24;
  logic [31:0] memory [];

  initial begin
    memory = new[WORDS];
    foreach (memory[i]) memory[i] = 32'hDEADBEEF;
  end

  // bursts in flight
  typedef struct packed {
    longint at;
    int bank;
    int unsigned address;
  } word_t;
  word_t read_words[$];
  word_t write_words[$];
  int burst_bank = -1;
  bit burst_is_read = 0;

  // dq driver
  logic [31:0] dq_drive = '0;
  bit dq_enable = 0;
  assign dq = dq_enable ? dq_drive : 'z;

  logic [3:0] dqm_history [4];
  longint edge_count = 0;
  real now;

  // the pin edge lies clock_delay after clk, and the model works on clk
  // with its times moved by that delay, because a delayed copy of the clock
  // cost two more time steps a cycle; the inputs never change in between,
  // since the design launches them on the opposite clock edge

  function automatic void violation(string message);
    violations++;
    error($sformatf("sdram: %s", message));
  endfunction

  // commands after a clk_sdram reset restart the refresh bookkeeping at the
  // next mode register write, because the ring contents are dropped anyway
  task automatic reset_hint();
    refresh_suspended = 1;
  endtask

  // input setup and hold
  real input_change = -1.0e9;
  real dq_change = -1.0e9;
  real clk_rise = -1.0e9;
  always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    input_change = $realtime;
    if (powered && $realtime - clk_rise < T_IH)
      violation($sformatf("input changed %.2f ns after the clock edge (tIH)", $realtime - clk_rise));
  end
  always @(dq) if (!dq_enable) dq_change = $realtime;

  function automatic int unsigned word_address(int bank, int row, int column);
    return (bank << 22) | (row << 9) | column;
  endfunction

  function automatic int burst_column(int start, int index, int length, bit page);
    if (page) return (start + index) % 512;
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  // a bank that closes by itself when its burst ends
  task automatic close_auto_precharge();
    for (int b = 0; b < 4; b++)
      if (auto_precharge_pending[b] && edge_count >= auto_precharge_edge[b]) begin
        if (now - activate_time[b] < T_RAS - 0.01)
          violation($sformatf("bank %0d auto precharge %.1f ns after activate (tRAS)", b, now - activate_time[b]));
        auto_precharge_pending[b] = 0;
        bank_open[b] = 0;
        precharge_time[b] = now;
      end
  endtask

  // interrupting a burst drops its remaining words
  task automatic end_burst(longint keep_read_until);
    while (write_words.size() > 0) void'(write_words.pop_back());
    for (int i = read_words.size() - 1; i >= 0; i--)
      if (read_words[i].at > keep_read_until) read_words.delete(i);
  endtask

  task automatic precharge_bank(int b);
    if (!bank_open[b]) return;
    if (now - activate_time[b] < T_RAS - 0.01)
      violation($sformatf("bank %0d precharge %.1f ns after activate (tRAS)", b, now - activate_time[b]));
    if (now - activate_time[b] > T_RAS_MAX)
      violation($sformatf("bank %0d open %.1f ns (tRAS max)", b, now - activate_time[b]));
    if (edge_count - last_write_edge[b] < T_WR)
      violation($sformatf("bank %0d precharge %0d clocks after write data (tWR)", b, edge_count - last_write_edge[b]));
    bank_open[b] = 0;
    auto_precharge_pending[b] = 0;
    precharge_time[b] = now;
  endtask

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b] || auto_precharge_pending[b]) return 0;
    return 1;
  endfunction

  function automatic real last_precharge();
    real latest = -1.0e9;
    for (int b = 0; b < 4; b++) if (precharge_time[b] > latest) latest = precharge_time[b];
    return latest;
  endfunction

  task automatic check_mode_delay(string what);
    if (edge_count - mode_edge < T_MRD)
      violation($sformatf("%s %0d clocks after load mode (tMRD)", what, edge_count - mode_edge));
  endtask

  task automatic refresh_command();
    count_refresh++;
    if (!initialized || refresh_suspended) return;
    if (now - last_refresh_point() > 9.0 * T_REFI)
      violation($sformatf("refresh gap %.2f us, more than eight postponed", (now - last_refresh_point()) / 1000.0));
    refresh_times.push_back(now);
    if (refresh_times.size() > REFRESH_GROUP) begin
      if (now - refresh_times[0] > REFRESH_WINDOW)
        violation($sformatf("%0d refreshes took %.1f us (scaled 64 ms rule)", REFRESH_GROUP, (now - refresh_times[0]) / 1000.0));
      void'(refresh_times.pop_front());
    end
  endtask

  // the mode register write ends initialization and starts the count
  function automatic real last_refresh_point();
    return refresh_times.size() > 0 ? refresh_times[$] : refresh_origin;
  endfunction

  // refresh starvation is also caught without further commands
  always #(T_REFI) begin
    if (initialized && !refresh_suspended && $realtime - last_refresh_point() > 9.0 * T_REFI + 1.0) begin
      violation($sformatf("no refresh for %.2f us", ($realtime - last_refresh_point()) / 1000.0));
      refresh_times.delete();
      refresh_origin = $realtime;
    end
  end

  function automatic command_t decode();
    if (cs_n) return CMD_DESELECT;
    case ({ras_n, cas_n, we_n})
      3'b111: return CMD_NOP;
      3'b011: return CMD_ACTIVE;
      3'b101: return CMD_READ;
      3'b100: return CMD_WRITE;
      3'b110: return CMD_BST;
      3'b010: return CMD_PRECHARGE;
      3'b001: return CMD_REFRESH;
      default: return CMD_MODE;
    endcase
  endfunction

  always @(posedge clk) begin
    command_t command;
    int b;
    int column;
    int length;
    bit auto_pre;
    now = $realtime + clock_delay;
    edge_count++;

    if (first_clock < 0.0) first_clock = now;
    if (powered && now - clk_rise < T_CK_MIN)
      violation($sformatf("clock period %.2f ns", now - clk_rise));
    if (powered && now - input_change < T_IS)
      violation($sformatf("input changed %.2f ns before the clock edge (tIS)", now - input_change));
    powered = 1;
    clk_rise = now;

    for (int i = 3; i > 0; i--) dqm_history[i] = dqm_history[i-1];
    dqm_history[0] = dqm;

    close_auto_precharge();

    command = cke ? decode() : CMD_NOP;
    if (!cke && initialized)
      violation("cke low (power down and self refresh are not used)");
    b = ba;
    column = a[8:0];
    auto_pre = a[10];

    // initialization sequence
    if (!initialized && command != CMD_NOP && command != CMD_DESELECT) begin
      if (init_step == 0) begin
        if (command != CMD_PRECHARGE || !auto_pre)
          violation($sformatf("initialization starts with %s, not precharge all", command.name()));
        if (now - first_clock < POWER_UP)
          violation($sformatf("command %s %.1f us after the first clock, before the %.0f us power-up",
                              command.name(), (now - first_clock) / 1000.0, POWER_UP / 1000.0));
        init_step = 1;
      end
      case (command)
        CMD_PRECHARGE: if (init_step == 1 && !auto_pre) violation("initialization must precharge all banks");
        CMD_REFRESH: begin
          if (init_step == 1 && all_idle()) init_step = 2;
          if (init_step == 2) init_refreshes++;
        end
        CMD_MODE: begin
          if (init_refreshes < 2)
            violation($sformatf("load mode after %0d auto refreshes, 2 needed", init_refreshes));
          else if (init_refreshes < 8)
            note($sformatf("sdram: load mode after %0d auto refreshes", init_refreshes));
        end
        default: violation($sformatf("command %s during initialization", command.name()));
      endcase
    end

    case (command)
      CMD_ACTIVE: begin
        count_activate++;
        check_mode_delay("activate");
        if (bank_open[b] || auto_precharge_pending[b])
          violation($sformatf("activate bank %0d, which is open", b));
        if (now - precharge_time[b] < T_RP - 0.01)
          violation($sformatf("activate bank %0d %.1f ns after precharge (tRP)", b, now - precharge_time[b]));
        if (now - activate_time[b] < T_RC - 0.01)
          violation($sformatf("activate bank %0d %.1f ns after activate (tRC)", b, now - activate_time[b]));
        if (now - last_activate_any < T_RRD - 0.01)
          violation($sformatf("activate %.1f ns after another bank (tRRD)", now - last_activate_any));
        if (now - last_refresh < T_RC - 0.01)
          violation($sformatf("activate %.1f ns after refresh (tRC)", now - last_refresh));
        bank_open[b] = 1;
        bank_row[b] = a;
        activate_time[b] = now;
        last_activate_any = now;
      end

      CMD_READ, CMD_WRITE: begin
        bit is_read;
        is_read = (command == CMD_READ);
        check_mode_delay(is_read ? "read" : "write");
        if (is_read) count_read++; else count_write++;
        if (!bank_open[b] || auto_precharge_pending[b])
          violation($sformatf("%s bank %0d, which is not open", is_read ? "read" : "write", b));
        else if (now - activate_time[b] < T_RCD - 0.01)
          violation($sformatf("%s bank %0d %.1f ns after activate (tRCD)", is_read ? "read" : "write", b, now - activate_time[b]));
        if (auto_pre && full_page)
          violation("auto precharge with full-page bursts");
        if (!mode_set)
          violation("column access before the mode register is loaded");

        if (!is_read) dq_contention_check();
        end_burst(is_read ? edge_count + CAS_LATENCY - 1 : edge_count - 1);
        length = full_page ? 512 : ((!is_read && single_write) ? 1 : burst_length);
        for (int i = 0; i < length; i++) begin
          word_t word;
          word.bank = b;
          word.address = word_address(b, bank_row[b], burst_column(column, i, length, full_page));
          if (is_read) begin
            word.at = edge_count + CAS_LATENCY + i;
            read_words.push_back(word);
          end else begin
            word.at = edge_count + i;
            write_words.push_back(word);
          end
        end
        burst_bank = b;
        burst_is_read = is_read;
        if (auto_pre) begin
          auto_precharge_pending[b] = 1;
          auto_precharge_edge[b] = is_read ? edge_count + length : edge_count + length - 1 + T_WR;
        end
      end

      CMD_BST: end_burst(burst_is_read ? edge_count + CAS_LATENCY - 1 : edge_count - 1);

      CMD_PRECHARGE: begin
        if (edge_count - mode_edge < T_MRD) check_mode_delay("precharge");
        if (burst_bank >= 0 && (auto_pre || burst_bank == b))
          end_burst(burst_is_read ? edge_count + CAS_LATENCY - 1 : edge_count - 1);
        if (auto_pre) for (int k = 0; k < 4; k++) precharge_bank(k);
        else precharge_bank(b);
        if (auto_pre) for (int k = 0; k < 4; k++) precharge_time[k] = now;
        else precharge_time[b] = now;
      end

      CMD_REFRESH: begin
        check_mode_delay("refresh");
        if (!all_idle()) violation("auto refresh with a bank open");
        if (now - last_precharge() < T_RP - 0.01)
          violation($sformatf("refresh %.1f ns after precharge (tRP)", now - last_precharge()));
        if (now - last_refresh < T_RC - 0.01)
          violation($sformatf("refresh %.1f ns after refresh (tRFC)", now - last_refresh));
        last_refresh = now;
        refresh_command();
      end

      CMD_MODE: begin
        if (!all_idle()) violation("load mode with a bank open");
        if (now - last_precharge() < T_RP - 0.01)
          violation("load mode within tRP of a precharge");
        if (now - last_refresh < T_RC - 0.01)
          violation("load mode within tRFC of a refresh");
        if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
          violation($sformatf("mode register reserved bits set (ba %0d a 0x%04h)", ba, a));
        if (a[6:4] != 3'd3)
          violation($sformatf("CAS latency %0d, board needs 3", a[6:4]));
        if (a[3])
          violation("interleaved bursts not modelled");
        case (a[2:0])
          3'd0: begin burst_length = 1; full_page = 0; end
          3'd1: begin burst_length = 2; full_page = 0; end
          3'd2: begin burst_length = 4; full_page = 0; end
          3'd3: begin burst_length = 8; full_page = 0; end
          3'd7: begin burst_length = 512; full_page = 1; end
          default: violation($sformatf("reserved burst length code %0d", a[2:0]));
        endcase
        single_write = a[9];
        mode_set = 1;
        mode_edge = edge_count;
        initialized = 1;
        init_step = 3;
        refresh_suspended = 0;
        refresh_times.delete();
        refresh_origin = now;
      end

      default: ;
    endcase

    // write data on this edge
    if (write_words.size() > 0 && write_words[0].at == edge_count) begin
      word_t word;
      logic [31:0] stored;
      word = write_words.pop_front();
      if (now - dq_change < T_IS)
        violation($sformatf("write data changed %.2f ns before the clock edge (tDS)", now - dq_change));
      stored = memory[word.address];
      for (int i = 0; i < 4; i++)
        if (!dqm[i]) stored[8*i +: 8] = dq[8*i +: 8];
      memory[word.address] = stored;
      last_write_edge[word.bank] = edge_count;
    end

    drive_read_data();
  end

  always @(dq) if (!dq_enable && powered && $realtime - clk_rise < T_IH && write_words.size() > 0)
    violation("write data changed within tDH of the clock edge");

  // read words due on the write edge or the one after must have been
  // masked two clocks ahead, or they meet the write data on dq
  task automatic dq_contention_check();
    foreach (read_words[i]) begin
      if (read_words[i].at == edge_count && dqm_history[2] != 4'hF)
        violation("write while read data is due on dq (mask it with dqm)");
      if (read_words[i].at == edge_count + 1 && dqm_history[1] != 4'hF)
        violation("write while read data is due on dq (mask it with dqm)");
    end
  endtask

  // word for edge s is driven from edge s-1 + tAC to edge s + tOH
  task automatic drive_read_data();
    bit next_valid = 0;
    word_t next_word;
    logic [31:0] value;
    while (read_words.size() > 0 && read_words[0].at <= edge_count)
      void'(read_words.pop_front());
    if (read_words.size() > 0 && read_words[0].at == edge_count + 1) begin
      next_word = read_words[0];
      next_valid = dqm_history[1] != 4'hF;
    end

    if (dq_enable) begin
      if (strict_data_window)
        drive_later(~dq_drive ^ 32'h5A5A5A5A, 1'b1, data_delay + T_OH);
      if (!next_valid) drive_later(dq_drive, 1'b0, data_delay + T_OH);
    end

    if (next_valid) begin
      value = memory[next_word.address];
      for (int i = 0; i < 4; i++)
        if (dqm_history[1][i]) value[8*i +: 8] = ~value[8*i +: 8];
      drive_later(value, 1'b1, data_delay + (strict_data_window ? T_AC : T_OH));
    end
  endtask

  // the value is passed in, because a delayed assignment would read its
  // right-hand side only when the delay ends
  task automatic drive_later(logic [31:0] value, bit enable, real delay);
    fork
      begin
        #(clock_delay + delay);
        dq_drive = value;
        dq_enable = enable;
      end
    join_none
  endtask

  task automatic report();
    note($sformatf("sdram: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d violations",
                   count_activate, count_read, count_write, count_refresh, violations));
  endtask

endmodule
