`timescale 1ns/1ps
module pps_window_limit_tb;

  localparam int CASES = 6;
  localparam longint CYCLE_LIMIT = 1_000_000;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic rst = 1'b1;
  logic [CASES-1:0] done;
  int errors [CASES];
  int total;

  // limit 2^18 - 1, reached
  pps_window_limit_case #(.PERIOD(196608), .WINDOW(65535)) largest_limit_wide (
    .clk(clk), .rst(rst), .done(done[0]), .errors(errors[0]));
  pps_window_limit_case #(.PERIOD(262142), .WINDOW(1)) largest_limit_narrow (
    .clk(clk), .rst(rst), .done(done[1]), .errors(errors[1]));

  // limit 2^18, never reached
  pps_window_limit_case #(.PERIOD(262044), .WINDOW(100)) limit_at_range (
    .clk(clk), .rst(rst), .done(done[2]), .errors(errors[2]));

  // limit 2^18 + 1, never reached
  pps_window_limit_case #(.PERIOD(262143), .WINDOW(2)) limit_above_range (
    .clk(clk), .rst(rst), .done(done[3]), .errors(errors[3]));
  pps_window_limit_case #(.PERIOD(196610), .WINDOW(65535)) limit_above_range_wide (
    .clk(clk), .rst(rst), .done(done[4]), .errors(errors[4]));

  // limit 2^18, edges near the top of the count
  pps_window_limit_case #(.PERIOD(262044), .WINDOW(100), .LATE_EDGES(1)) edges_near_top (
    .clk(clk), .rst(rst), .done(done[5]), .errors(errors[5]));

  initial begin
    longint cycles;

    cycles = 0;
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;

    while (!(&done) && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    #1;

    total = 0;
    for (int index = 0; index < CASES; index++)
      total = total + errors[index];
    if (!(&done)) begin
      $display("ERROR timeout after %0d cycles, cases done %b", cycles, done);
      total = total + 1;
    end

    if (total == 0)
      $display("PASS pps_window_limit");
    else
      $display("FAIL pps_window_limit (%0d errors)", total);
    $finish;
  end

endmodule

module pps_window_limit_case #(
  parameter int PERIOD = 262044,
  parameter int WINDOW = 100,
  parameter bit LATE_EDGES = 1'b0
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   errors
);

  localparam int COUNT_W = 18;
  localparam longint TOP = (longint'(1) << COUNT_W) - 1;
  localparam longint LIMIT = longint'(PERIOD) + WINDOW;
  localparam bit REACHABLE = LIMIT <= TOP;

  logic pps_rise = 1'b0;
  logic [COUNT_W-1:0] count, latch;
  logic [31:0] second;
  logic locked, accept, reject, missing, reacquire;

  pps_window #(.COUNT_W(COUNT_W)) dut (
    .clk(clk), .rst(rst), .pps_rise(pps_rise), .period(COUNT_W'(PERIOD)), .window(16'(WINDOW)),
    .second_set_valid(1'b0), .second_set(32'd0),
    .count(count), .second(second), .locked(locked), .accept(accept), .reject(reject),
    .missing(missing), .reacquire(reacquire), .latch(latch)
  );

  longint cycle = 0;
  longint release_cycle = -1;
  longint last_accept = -1;
  longint expected_count, expected_second, expected_latch, elapsed, late;
  bit expected_missing;
  int edges = 0;
  int misses = 0;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      if (errors < 10)
        $display("ERROR %m at cycle %0d: %s (count %0d second %0d missing %0d locked %0d accept %0d reject %0d latch %0d)",
                 cycle, message, count, second, missing, locked, accept, reject, latch);
      errors = errors + 1;
    end
  endtask

  // expected state of every cycle, sampled at its closing edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (release_cycle < 0)
        release_cycle = cycle;

      if (edges == 0) begin
        elapsed = -1;
        expected_count = cycle - release_cycle;
        expected_second = 0;
        expected_missing = 1'b0;
      end else begin
        elapsed = cycle - last_accept;
        if (REACHABLE && elapsed > LIMIT) begin
          // each miss takes the period off at the limit, so the count then repeats every period
          late = elapsed - (LIMIT + 1);
          expected_count = WINDOW + 1 + late % PERIOD;
          expected_second = edges + 1 + late / PERIOD;
          expected_missing = late % PERIOD == 0;
        end else begin
          expected_count = elapsed < TOP ? elapsed : TOP;
          expected_second = edges;
          expected_missing = 1'b0;
        end
      end

      if (!(count == expected_count && second == expected_second && missing == expected_missing &&
            locked == (edges > 0) && accept == (elapsed == 0) && !reject && !reacquire &&
            !(elapsed == 0 && latch != expected_latch)))
        check(1'b0, $sformatf("expected count %0d second %0d missing %0d locked %0d accept %0d latch %0d",
                              expected_count, expected_second, expected_missing, edges > 0, elapsed == 0,
                              expected_latch));
      misses = misses + missing;

      // every edge driven here must be accepted
      if (pps_rise) begin
        edges = edges + 1;
        last_accept = cycle + 1;
        expected_latch = expected_count;
      end
    end
  end

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  // pps_rise high for the one cycle target
  task automatic edge_in(input longint target);
    wait_until(target);
    pps_rise = 1'b1;
    @(posedge clk);
    #1 pps_rise = 1'b0;
  endtask

  initial begin : scenario
    longint first, accepted, flagged;

    wait (rst == 1'b0);
    @(posedge clk);
    #1;
    wait_until(cycle + 50);

    // first edge, rule 1
    first = cycle;
    edge_in(first);
    accepted = first + 1;
    check(cycle == accepted && accept && locked && count == 0 && second == 1,
          "first edge accepted");

    if (REACHABLE) begin
      // count = k - accepted reaches P + W in cycle accepted + P + W, rule 5 acts one cycle later
      flagged = accepted + LIMIT + 1;
      wait_until(flagged - 1);
      check(count == LIMIT && !missing && second == 1, "count at the limit");
      wait_until(flagged);
      check(missing && second == 2 && count == WINDOW + 1, "missing pulse at the limit");
      wait_until(flagged + 1);
      check(!missing && second == 2 && count == WINDOW + 2, "count runs on after the missing pulse");

      // count W + 1 is back at P + W after P - 1 cycles
      wait_until(flagged + PERIOD);
      check(missing && second == 3 && count == WINDOW + 1, "second missing pulse one period later");
      wait_until(flagged + PERIOD + 4096);
      check(misses == 2 && second == 3, "two missing pulses");
    end else if (!LATE_EDGES) begin
      // count = k - accepted reaches 2^18 - 1 in cycle accepted + 2^18 - 1
      wait_until(accepted + TOP - 1);
      check(count == TOP - 1, "count below the top");
      wait_until(accepted + TOP);
      check(count == TOP && !missing && second == 1, "count saturates");
      // rule 5 would act in cycle accepted + P + W + 1
      wait_until(accepted + LIMIT + 1);
      check(count == TOP && !missing && second == 1, "no missing pulse after the limit");
      wait_until(accepted + TOP + 8192);
      check(count == TOP && misses == 0 && second == 1, "count held at the top");
    end else begin
      check(TOP - 1 - PERIOD <= WINDOW && TOP - PERIOD <= WINDOW, "top counts inside the window");

      // count 2^18 - 2 in cycle accepted + 2^18 - 2, rule 2
      edge_in(accepted + TOP - 1);
      accepted = accepted + TOP;
      check(cycle == accepted && accept && count == 0 && latch == TOP - 1 && second == 2,
            "edge at the last count below the top accepted");

      // edge 5000 cycles into saturation, rule 2 on count 2^18 - 1
      edge_in(accepted + TOP + 5000);
      accepted = accepted + TOP + 5001;
      check(cycle == accepted && accept && count == 0 && latch == TOP && second == 3,
            "edge on the saturated count accepted");

      wait_until(accepted + 4096);
      check(count == 4096 && misses == 0 && second == 3, "count runs from the last edge");
    end

    $display("%m: period %0d window %0d, %0d edges, %0d missing, %0d errors",
             PERIOD, WINDOW, edges, misses, errors);
    done = 1'b1;
  end

endmodule
