`timescale 1ns/1ps

module tb_cdc_async_fifo;

  localparam int W     = 24;
  localparam int AW    = 3;
  localparam int DEPTH = 2 ** AW;

  // clocks
  real write_half = 3.55;
  real read_half  = 5.15;
  real jitter     = 0.2;
  bit  write_clock_on = 1;
  bit  read_clock_on  = 1;
  logic wclk = 0;
  logic rclk = 0;

  always begin
    #(write_half + jitter * ($urandom_range(0, 1000) / 1000.0 - 0.5));
    if (write_clock_on || wclk) wclk = ~wclk;
  end

  always begin
    #(read_half + jitter * ($urandom_range(0, 1000) / 1000.0 - 0.5));
    if (read_clock_on || rclk) rclk = ~rclk;
  end

  // resets as the design makes them
  logic write_arst = 1;
  logic read_arst  = 1;
  logic wrst;
  logic rrst;

  reset_sync u_write_reset (.clk(wclk), .arst(write_arst), .rst(wrst));
  reset_sync u_read_reset  (.clk(rclk), .arst(read_arst),  .rst(rrst));

  logic         wen = 0;
  logic         ren = 0;
  logic [W-1:0] wdata = '0;
  logic [W-1:0] rdata;
  logic         full;
  logic         empty;

  cdc_async_fifo #(.W(W), .AW(AW), .GROUP_W(10)) dut (
    .wclk  (wclk),
    .wrst  (wrst),
    .wen   (wen),
    .wdata (wdata),
    .full  (full),
    .stopped (),
    .rclk  (rclk),
    .rrst  (rrst),
    .ren   (ren),
    .rdata (rdata),
    .empty (empty)
  );

  // scoreboard
  typedef struct {
    int index;
    int resets;
  } entry_t;

  entry_t expected[$];
  int  resets         = 0;
  int  errors         = 0;
  int  written        = 0;
  int  read_count     = 0;
  int  discarded      = 0;
  int  write_index    = 0;
  int  write_percent  = 70;
  int  read_percent   = 60;
  bit  write_enable   = 1;
  bit  read_enable    = 1;
  bit  read_pending   = 0;
  int  last_read      = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%t ERROR %s", $realtime, message);
  endtask

  // writes accepted in the two write clock edges after a reader reset asserts
  // are still taken, and are discarded with the rest
  int write_edges = 0;

  always @(posedge write_arst or posedge read_arst) begin
    resets++;
    write_edges = 0;
  end

  // writer client, active from the first cycle out of reset
  always @(posedge wclk) begin
    write_edges++;
    if (wen && !full) begin
      expected.push_back('{index: write_index, resets: resets - (write_edges <= 2 ? 1 : 0)});
      write_index++;
      written++;
    end
    wen   <= !wrst && write_enable && ($urandom_range(1, 100) <= write_percent);
    wdata <= W'(write_index);
  end

  // reader client
  always @(posedge rclk) begin
    if (read_pending) begin
      int value;
      value = int'(rdata);
      if ($isunknown(rdata)) fail("rdata unknown");
      else if (value <= last_read) fail($sformatf("word %0d read after %0d (stale or repeated)", value, last_read));
      else begin
        while (expected.size() > 0 && expected[0].index != value) begin
          if (expected[0].resets == resets)
            fail($sformatf("word %0d lost without a reset", expected[0].index));
          discarded++;
          void'(expected.pop_front());
        end
        if (expected.size() == 0) fail($sformatf("word %0d was never written", value));
        else void'(expected.pop_front());
        last_read = value;
      end
      read_count++;
    end
    read_pending = ren && !empty;
    ren <= !rrst && read_enable && ($urandom_range(1, 100) <= read_percent);
  end

  // the far end in reset blocks the port within three cycles
  int write_reset_cycles = 0;
  int read_reset_cycles  = 0;

  always @(posedge rclk) begin
    write_reset_cycles = wrst ? write_reset_cycles + 1 : 0;
    if (write_reset_cycles > 3 && !empty) fail("reader not empty while the writer is in reset");
  end

  always @(posedge wclk) begin
    read_reset_cycles = rrst ? read_reset_cycles + 1 : 0;
    if (read_reset_cycles > 3 && !full) fail("writer not full while the reader is in reset");
  end

  // gray pointers move one bit a step
  logic [AW:0] write_gray_last = '0;
  logic [AW:0] read_gray_last  = '0;

  always @(posedge wclk) begin
    if ($countones(dut.write_gray ^ write_gray_last) > 1) fail("write gray pointer jumped");
    write_gray_last <= dut.write_gray;
  end

  always @(posedge rclk) begin
    if ($countones(dut.read_gray ^ read_gray_last) > 1) fail("read gray pointer jumped");
    read_gray_last <= dut.read_gray;
  end

  // time to the first transfer after a reset
  real release_time;
  real worst_restart = 0;

  task automatic wait_restart(input string name);
    real start;
    start = $realtime;
    fork
      begin
        @(posedge wclk iff (wen && !full));
        @(posedge rclk iff (ren && !empty));
      end
      begin
        #(40 * (write_half + read_half) * 2);
        fail({"no transfer after ", name});
      end
    join_any
    disable fork;
    if ($realtime - start > worst_restart) worst_restart = $realtime - start;
  endtask

  task automatic release_write;
    @(negedge wclk) write_arst = 0;
  endtask

  task automatic release_read;
    @(negedge rclk) read_arst = 0;
  endtask

  task automatic settle(input real time_ns);
    #(time_ns);
  endtask

  task automatic check_limits;
    int read_start;
    read_enable = 0;
    write_enable = 1;
    write_percent = 100;
    #(60 * (write_half + read_half));
    if (expected.size() != DEPTH) fail($sformatf("%0d words held when full, expected %0d", expected.size(), DEPTH));
    if (!full) fail("full not asserted at the limit");
    write_enable = 0;
    read_start = read_count;
    read_enable = 1;
    read_percent = 100;
    #(60 * (write_half + read_half));
    if (read_count - read_start != DEPTH) fail($sformatf("%0d words read from a full fifo", read_count - read_start));
    if (!empty) fail("empty not asserted after draining");
    write_enable = 1;
    write_percent = 70;
    read_percent = 60;
  endtask

  string test_name;
  int episodes = 60;

  initial begin
    if ($value$plusargs("whalf=%f", write_half)) ;
    if ($value$plusargs("rhalf=%f", read_half)) ;
    if ($value$plusargs("episodes=%d", episodes)) ;
    if (!$value$plusargs("name=%s", test_name)) test_name = "fifo";

    // power up
    #(37.0);
    release_read;
    #(23.0);
    release_write;
    wait_restart("power up");
    settle(2000);

    check_limits;
    settle(500);

    // write side alone in mid-traffic
    @(posedge wclk); #(1.3) write_arst = 1;
    settle(200);
    release_write;
    wait_restart("write reset");
    settle(500);

    // read side alone in mid-traffic
    @(posedge rclk); #(2.1) read_arst = 1;
    settle(200);
    release_read;
    wait_restart("read reset");
    settle(500);

    // write clock stopped in reset
    #(0.7) write_arst = 1;
    #(3.0) write_clock_on = 0;
    settle(3000);
    write_clock_on = 1;
    settle(100);
    release_write;
    wait_restart("write clock stop");
    settle(500);

    // read clock stopped in reset
    #(0.9) read_arst = 1;
    #(2.0) read_clock_on = 0;
    settle(3000);
    read_clock_on = 1;
    settle(100);
    release_read;
    wait_restart("read clock stop");
    settle(500);

    // reset pulses shorter than a clock period
    #(0.4) write_arst = 1;
    #(0.8) write_arst = 0;
    wait_restart("short write pulse");
    settle(300);
    #(0.4) read_arst = 1;
    #(0.8) read_arst = 0;
    wait_restart("short read pulse");
    settle(300);

    check_limits;

    // random overlapping resets
    for (int episode = 0; episode < episodes; episode++) begin
      int kind;
      kind = $urandom_range(0, 5);
      settle($urandom_range(200, 3000) + 0.37 * $urandom_range(0, 10));
      case (kind)
        0: begin write_arst = 1; settle($urandom_range(1, 300)); write_arst = 0; end
        1: begin read_arst = 1;  settle($urandom_range(1, 300)); read_arst = 0; end
        2: begin
          write_arst = 1; settle($urandom_range(0, 60));
          read_arst = 1;  settle($urandom_range(0, 60));
          write_arst = 0; settle($urandom_range(0, 60));
          read_arst = 0;
        end
        3: begin
          write_arst = 1; settle($urandom_range(1, 40)); write_arst = 0;
          settle($urandom_range(0, 80));
          read_arst = 1; settle($urandom_range(1, 40)); read_arst = 0;
        end
        4: begin
          read_arst = 1; settle($urandom_range(1, 40)); read_arst = 0;
          settle($urandom_range(0, 80));
          write_arst = 1; settle($urandom_range(1, 40)); write_arst = 0;
        end
        default: begin
          write_arst = 1; write_clock_on = 0; settle($urandom_range(100, 1500));
          write_clock_on = 1; settle($urandom_range(0, 50)); write_arst = 0;
        end
      endcase
      wait_restart($sformatf("episode %0d kind %0d", episode, kind));
    end

    // drain everything written since the last reset
    settle(1000);
    write_enable = 0;
    settle(1000);
    foreach (expected[i])
      if (expected[i].resets == resets) fail($sformatf("word %0d never read", expected[i].index));

    $display("%s: written %0d read %0d discarded %0d resets %0d worst restart %.1f ns errors %0d",
             test_name, written, read_count, discarded, resets, worst_restart, errors);
    if (errors == 0 && read_count > 1000) $display("PASS %s", test_name);
    else $display("FAIL %s", test_name);
    $finish;
  end

endmodule
