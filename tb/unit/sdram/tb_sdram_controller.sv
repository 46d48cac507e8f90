`timescale 1ns/1ps

module tb_sdram_controller;

  localparam int POWER_UP_CYCLES = 20000;

  logic clk_sdram = 0;
  logic rst_sdram = 1;

  always #5.0 clk_sdram = ~clk_sdram;

  // board, in ns
  real clock_out = 3.5;
  real pin_out   = 3.5;
  real trace     = 0.5;

  logic        cmd_valid = 0;
  logic        cmd_ready;
  logic        cmd_write = 0;
  logic [23:0] cmd_addr = '0;
  logic [8:0]  cmd_len = 9'd1;
  logic [31:0] wr_data;
  logic        wr_ready;
  logic [31:0] rd_data;
  logic        rd_valid;
  logic        init_done;

  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller #(
    .POWER_UP_CYCLES  (POWER_UP_CYCLES),
    .REFRESH_INTERVAL (750)
  ) dut (
    .clk_sdram   (clk_sdram),
    .rst_sdram   (rst_sdram),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_len     (cmd_len),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .init_done   (init_done),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // pins to the sdram, output delay plus trace
  logic        board_clk = 0;
  logic [23:0] board_control = '1;
  logic [31:0] board_dq = '0;
  logic [31:0] model_out;
  logic        model_drive;
  logic [31:0] return_out = '0;
  logic        return_drive = 0;

  // each delay is split in two so that no stage is longer than a pulse
  logic        clock_half = 0;
  logic [23:0] control_half = '1;
  logic [31:0] dq_half = '0;

  always @(sdram_clk) clock_half <= #((clock_out + trace) / 2.0) sdram_clk;
  always @(clock_half) board_clk <= #((clock_out + trace) / 2.0) clock_half;
  always @({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})
    control_half <= #((pin_out + trace) / 2.0) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(control_half) board_control <= #((pin_out + trace) / 2.0) control_half;
  always @(sdram_dq) dq_half <= #((pin_out + trace) / 2.0) sdram_dq;
  always @(dq_half) board_dq <= #((pin_out + trace) / 2.0) dq_half;
  always @(model_out) return_out <= #(trace) model_out;
  always @(model_drive) return_drive <= #(trace) model_drive;

  assign sdram_dq = return_drive ? return_out : 'z;

  sdram_model #(
    .POWER_UP (POWER_UP_CYCLES * 10.0)
  ) model (
    .clk      (board_clk),
    .cke      (board_control[23]),
    .cs_n     (board_control[22]),
    .ras_n    (board_control[21]),
    .cas_n    (board_control[20]),
    .we_n     (board_control[19]),
    .ba       (board_control[18:17]),
    .a        (board_control[16:4]),
    .dqm      (board_control[3:0]),
    .dq_in    (board_dq),
    .dq_out   (model_out),
    .dq_drive (model_drive)
  );

  // scoreboard, updated on clock edges only
  int errors = 0;
  logic [31:0] expected [int];
  int read_addresses[$];
  int write_words = 0;
  int write_expected = 0;
  int read_words = 0;
  int read_checked = 0;
  logic [23:0] write_base = '0;
  logic [8:0]  write_offset = '0;
  logic [31:0] write_seed = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%t ERROR %s", $realtime, message);
  endtask

  // write data changes on the falling edge, away from the sampling edge
  always @(negedge clk_sdram) wr_data <= write_seed ^ {write_base[15:0], 7'd0, write_offset};

  always @(posedge clk_sdram) begin
    if (cmd_valid && cmd_ready) begin
      if (write_words != write_expected) fail("wr_ready count");
      if (int'(cmd_addr[8:0]) + int'(cmd_len) > 512 || cmd_len == 0) fail("command crosses a row");
      if (cmd_write) begin
        write_expected += int'(cmd_len);
        write_base   = cmd_addr;
        write_offset = '0;
        write_seed   = $urandom;
      end else
        for (int i = 0; i < int'(cmd_len); i++) read_addresses.push_back(int'(cmd_addr) + i);
    end
    if (wr_ready) begin
      if (rst_sdram) fail("write word taken in reset");
      expected[int'(write_base) + int'(write_offset)] = wr_data;
      write_offset = write_offset + 1'b1;
      write_words++;
    end
    if (rd_valid) begin
      read_words++;
      if (rst_sdram) fail("read word in reset");
      if (read_addresses.size() == 0) fail("read word that was not asked for");
      else begin
        automatic int address = read_addresses.pop_front();
        if (expected.exists(address)) begin
          read_checked++;
          if (rd_data !== expected[address])
            fail($sformatf("read %h at %h, expected %h", rd_data, address, expected[address]));
        end
      end
    end
    if (cmd_ready && (rst_sdram || !init_done)) fail("command ready before initialization");
  end

  // one command, held until taken, inputs change on the falling edge
  task automatic issue(input bit write, input int address, input int length);
    @(negedge clk_sdram);
    cmd_valid = 1;
    cmd_write = write;
    cmd_addr  = 24'(address);
    cmd_len   = 9'(length);
    @(posedge clk_sdram iff cmd_ready);
    @(negedge clk_sdram);
    cmd_valid = 0;
  endtask

  int written_bursts[$];
  int written_lengths[$];

  task automatic random_burst(input int long_percent);
    int length;
    int row;
    int bank;
    int column;
    int address;
    length = ($urandom_range(1, 100) <= long_percent) ? 256 : $urandom_range(1, 256);
    if ($urandom_range(0, 1) == 0 || written_bursts.size() == 0) begin
      row = $urandom_range(0, 8191);
      bank = $urandom_range(0, 3);
      column = $urandom_range(0, 512 - length);
      address = (row << 11) | (bank << 9) | column;
      issue(1, address, length);
      written_bursts.push_back(address);
      written_lengths.push_back(length);
      if (written_bursts.size() > 64) begin
        void'(written_bursts.pop_front());
        void'(written_lengths.pop_front());
      end
    end else begin
      int pick;
      pick = $urandom_range(0, written_bursts.size() - 1);
      issue(0, written_bursts[pick], written_lengths[pick]);
    end
  endtask

  // every burst finished and every read word returned
  task automatic wait_idle;
    @(posedge clk_sdram iff (read_addresses.size() == 0 && cmd_ready));
  endtask

  // throughput of saturated traffic
  task automatic measure(input string name, input int bursts, input int length);
    int start_cycle;
    int words;
    real efficiency;
    int address;
    wait_idle;
    start_cycle = cycle;
    words = 0;
    for (int i = 0; i < bursts; i++) begin
      address = ((i * 37) % 8192) << 11 | ((i % 4) << 9);
      issue(i % 2 == 0, address, length);
      words += length;
    end
    wait_idle;
    efficiency = real'(words) / real'(cycle - start_cycle);
    $display("%s: %0d words in %0d cycles, %.3f words per cycle, %.1f MB/s",
             name, words, cycle - start_cycle, efficiency, efficiency * 400.0);
  endtask

  int cycle = 0;
  always @(posedge clk_sdram) cycle++;

  string corner;

  // watchdog: each step has a limit in simulated time and the whole run has one,
  // so a controller that stops answering fails at once instead of hanging
  localparam realtime RUN_LIMIT = 8ms;
  string step_name = "power-up";
  realtime step_end = 400us;

  task automatic step(input string name, input realtime limit);
    step_name = name;
    step_end = $realtime + limit;
  endtask

  always @(posedge clk_sdram)
    if ($realtime > step_end || $realtime > RUN_LIMIT) begin
      $display("%t ERROR watchdog, step %s over its limit", $realtime, step_name);
      $display("FAIL %s", corner);
      $finish;
    end

  // Controller reset with a row open. The SDRAM keeps its rows through the reset,
  // so the model is told only when the reset ends, and it checks that PRECHARGE
  // all comes first, that tRAS max holds and that the mode register is loaded
  // again before any ACTIVE. The port must be back within 2 us.
  task automatic reset_with_row_open(input int cycles, input bit row_seen = 1);
    int start;
    int reinits;
    if (row_seen && model.all_idle()) fail("no row open at the reset");
    reinits = model.reinits;
    rst_sdram = 1;
    repeat (cycles) @(negedge clk_sdram);
    rst_sdram = 0;
    start = cycle;
    repeat (2) @(posedge board_clk);
    #1 model.controller_reset();
    @(posedge clk_sdram iff init_done);
    $display("%s: %0d-cycle reset, init_done %0d cycles after it", corner, cycles, cycle - start);
    if (cycle - start > 200) fail($sformatf("port closed for %0d cycles after a controller reset", cycle - start));
    repeat (2) @(posedge clk_sdram);
    if (model.reinits != reinits + 1) fail("mode register not loaded again after the reset");
    expected.delete();
    read_addresses.delete();
    written_bursts.delete();
    written_lengths.delete();
    write_expected = write_words;
  endtask

  initial begin
    if ($value$plusargs("clock_out=%f", clock_out)) ;
    if ($value$plusargs("pin_out=%f", pin_out)) ;
    if ($value$plusargs("trace=%f", trace)) ;
    if (!$value$plusargs("name=%s", corner)) corner = "sdram";

    repeat (5) @(negedge clk_sdram);
    rst_sdram = 0;
    cmd_valid = 1;

    // access from the first cycle out of reset
    step("first access", 300us);
    issue(1, 24'h000100, 8);
    issue(0, 24'h000100, 8);

    step("random bursts", 3ms);
    for (int i = 0; i < 600; i++) random_burst(30);

    step("throughput", 2ms);
    measure("256-word bursts, write and read alternating", 200, 256);
    measure("64-word bursts, write and read alternating", 400, 64);

    // reset in mid-burst with the row open, then access in the first cycle after it
    step("reset in a write burst", 500us);
    fork
      issue(1, 24'h123400, 256);
      begin
        repeat (100) @(negedge clk_sdram);
        reset_with_row_open(4);
      end
    join
    issue(1, 24'h000200, 16);
    issue(0, 24'h000200, 16);
    for (int i = 0; i < 100; i++) random_burst(30);

    // reset during a read burst, with the row open and reads in flight
    step("reset in a read burst", 500us);
    wait_idle;
    issue(0, 24'h000200, 16);
    repeat (9) @(negedge clk_sdram);
    reset_with_row_open(3);
    issue(1, 24'h000300, 16);
    issue(0, 24'h000300, 16);
    for (int i = 0; i < 100; i++) random_burst(30);

    // a reset of one cycle on the edge after ACTIVE, which reaches the SDRAM
    // pins only during the reset, so tRAS alone bounds the precharge
    step("short reset after activate", 500us);
    wait_idle;
    fork
      issue(1, 24'h0A0000, 64);
      begin
        realtime reset_time;
        @(posedge clk_sdram iff (cmd_valid && cmd_ready));
        @(negedge clk_sdram);
        reset_time = $realtime;
        reset_with_row_open(1, 0);
        if (model.bank_activate[0] < reset_time) fail("no ACTIVE at the short reset");
      end
    join
    issue(0, 24'h0A0000, 64);
    for (int i = 0; i < 50; i++) random_burst(30);

    step("drain", 100us);
    wait_idle;
    if (read_addresses.size() != 0) fail($sformatf("%0d read words missing", read_addresses.size()));
    if (model.refreshes < int'(($realtime - model.init_time) / 7812.5) - 1)
      fail($sformatf("%0d refreshes in %.0f ns", model.refreshes, $realtime - model.init_time));
    $display("%s: writes %0d words, reads %0d words, %0d compared, refreshes %0d, worst refresh gap %.0f ns, sdram errors %0d, errors %0d",
             corner, write_words, read_words, read_checked, model.refreshes, model.worst_refresh_gap, model.errors, errors);
    if (errors == 0 && model.errors == 0 && read_checked > 10000) $display("PASS %s", corner);
    else $display("FAIL %s", corner);
    $finish;
  end

endmodule
