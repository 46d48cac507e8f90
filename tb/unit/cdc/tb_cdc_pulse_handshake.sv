`timescale 1ns/1ps

module tb_cdc_pulse_handshake #(
  parameter int LOAD_W = 64
);

  localparam int W = 16;

  real src_half = 3.55;
  real dst_half = 5.15;
  real jitter   = 0.2;
  bit  src_clock_on = 1;
  bit  dst_clock_on = 1;
  logic clk_src = 0;
  logic clk_dst = 0;

  always begin
    #(src_half + jitter * ($urandom_range(0, 1000) / 1000.0 - 0.5));
    if (src_clock_on || clk_src) clk_src = ~clk_src;
  end

  always begin
    #(dst_half + jitter * ($urandom_range(0, 1000) / 1000.0 - 0.5));
    if (dst_clock_on || clk_dst) clk_dst = ~clk_dst;
  end

  logic src_arst = 1;
  logic dst_arst = 1;
  logic rst_src;
  logic rst_dst;

  reset_sync u_src_reset (.clk(clk_src), .arst(src_arst), .rst(rst_src));
  reset_sync u_dst_reset (.clk(clk_dst), .arst(dst_arst), .rst(rst_dst));

  logic pulse_src = 0;
  logic pulse_dst;
  logic req = 0;
  logic [W-1:0] data = '0;
  logic busy;
  logic ack;
  logic valid;
  logic [W-1:0] q;

  cdc_pulse u_pulse (
    .clk_src   (clk_src),
    .rst_src   (rst_src),
    .pulse_src (pulse_src),
    .clk_dst   (clk_dst),
    .rst_dst   (rst_dst),
    .pulse_dst (pulse_dst)
  );

  cdc_handshake #(.W(W), .LOAD_W(LOAD_W)) u_handshake (
    .clk_src (clk_src),
    .rst_src (rst_src),
    .req     (req),
    .data    (data),
    .busy    (busy),
    .ack     (ack),
    .clk_dst (clk_dst),
    .rst_dst (rst_dst),
    .valid   (valid),
    .q       (q)
  );

  int errors = 0;
  int resets = 0;
  int src_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%t ERROR %s", $realtime, message);
  endtask

  real last_reset_time = 0;

  always @(posedge src_arst or posedge dst_arst) begin
    resets++;
    last_reset_time = $realtime;
    src_edges = 0;
  end

  // pulse scoreboard
  int pulse_tags[$];
  int pulses_sent = 0;
  int pulses_seen = 0;
  int pulses_dropped = 0;
  bit pulse_enable = 1;
  int pulse_gap = 0;
  int min_gap;

  always @(posedge clk_src) begin
    src_edges++;
    if (pulse_src && u_pulse.run_src) begin
      pulse_tags.push_back(resets - (src_edges <= 2 ? 1 : 0));
      pulses_sent++;
    end
    pulse_gap = pulse_src ? 0 : pulse_gap + 1;
    pulse_src <= !rst_src && pulse_enable && pulse_gap >= min_gap && $urandom_range(0, 3) == 0;
  end

  always @(posedge clk_dst) begin
    if (pulse_dst) begin
      pulses_seen++;
      if (rst_dst) fail("pulse out of a destination in reset");
      if ($realtime - last_reset_time > 20 * (src_half + dst_half)) forget_old_pulses;
      if (pulse_tags.size() == 0) fail("pulse that was never sent");
      else void'(pulse_tags.pop_front());
    end
  end

  task automatic forget_old_pulses;
    while (pulse_tags.size() > 0 && pulse_tags[0] < resets) begin
      void'(pulse_tags.pop_front());
      pulses_dropped++;
    end
    foreach (pulse_tags[i])
      if (pulse_tags[i] < resets) fail("old pulse kept behind a new one");
  endtask

  // handshake scoreboard
  typedef struct {
    int value;
    int tag;
  } request_t;

  request_t requests[$];
  int  request_index = 0;
  int  requests_sent = 0;
  int  requests_seen = 0;
  int  acks = 0;
  int  dropped_busy = 0;
  int  last_seen = -1;
  int  outstanding = -1;
  bit  delivered_outstanding = 0;
  int  acked[$];
  bit  delivered[int];
  bit  request_enable = 1;
  int  busy_cycles = 0;
  int  busy_tag = 0;

  always @(posedge clk_src) begin
    if (ack) begin
      acks++;
      if (outstanding < 0) fail("ack without a request");
      else acked.push_back(outstanding);
      outstanding = -1;
    end
    if (req && !busy && u_handshake.run_src) begin
      requests.push_back('{value: request_index, tag: resets - (src_edges <= 2 ? 1 : 0)});
      outstanding = request_index;
      busy_tag = resets - (src_edges <= 2 ? 1 : 0);
      delivered_outstanding = 0;
      request_index++;
      requests_sent++;
    end else if (outstanding >= 0 && !busy && !ack && !req) begin
      if (busy_tag == resets) fail($sformatf("busy fell without ack or reset, request %0d run %0d delivered %0d", outstanding, u_handshake.run_src, delivered_outstanding));
      dropped_busy++;
      outstanding = -1;
    end
    busy_cycles = busy ? busy_cycles + 1 : 0;
    if (busy_cycles > 200) fail("busy stuck");
    req  <= !rst_src && request_enable && $urandom_range(0, 2) == 0;
    data <= W'(request_index);
  end

  always @(posedge clk_dst) begin
    if (valid) begin
      int value;
      value = int'(q);
      requests_seen++;
      if (rst_dst) fail("valid out of a destination in reset");
      if (value <= last_seen) fail($sformatf("request %0d after %0d", value, last_seen));
      while (requests.size() > 0 && requests[0].value != value) begin
        if (requests[0].tag == resets) fail($sformatf("request %0d lost without a reset", requests[0].value));
        void'(requests.pop_front());
      end
      if (requests.size() == 0) fail($sformatf("request %0d never sent", value));
      else void'(requests.pop_front());
      if (value == outstanding) delivered_outstanding = 1;
      delivered[value] = 1;
      last_seen = value;
    end
  end

  task automatic check_acks;
    while (acked.size() > 0) begin
      if (!delivered.exists(acked[0])) fail($sformatf("ack for request %0d that never arrived", acked[0]));
      void'(acked.pop_front());
    end
  endtask

  task automatic settle(input real time_ns);
    #(time_ns);
  endtask

  task automatic restart(input string name);
    real start;
    start = $realtime;
    fork
      begin
        @(posedge clk_dst iff pulse_dst);
        @(posedge clk_src iff ack);
      end
      begin
        #(80 * (src_half + dst_half) * 2);
        fail({"no transfer after ", name});
      end
    join_any
    disable fork;
    settle(200);
    forget_old_pulses;
    check_acks;
  endtask

  // a reset with an idle source must not produce a pulse or a request
  task automatic idle_reset(input bit source, input bit stop_clock);
    int pulses_before;
    int requests_before;
    pulse_enable = 0;
    request_enable = 0;
    settle(300);
    forget_old_pulses;
    pulses_before = pulses_seen;
    requests_before = requests_seen;
    if (source) begin
      src_arst = 1;
      if (stop_clock) begin settle(3.0); src_clock_on = 0; settle(2000); src_clock_on = 1; end
      settle(100);
      @(negedge clk_src) src_arst = 0;
    end else begin
      dst_arst = 1;
      if (stop_clock) begin settle(3.0); dst_clock_on = 0; settle(2000); dst_clock_on = 1; end
      settle(100);
      @(negedge clk_dst) dst_arst = 0;
    end
    settle(500);
    if (pulses_seen != pulses_before) fail("reset made a pulse");
    if (requests_seen != requests_before) fail("reset made a request");
    pulse_enable = 1;
    request_enable = 1;
    restart("idle reset");
  endtask

  string test_name;
  int episodes = 60;

  initial begin
    if ($value$plusargs("whalf=%f", src_half)) ;
    if ($value$plusargs("rhalf=%f", dst_half)) ;
    if ($value$plusargs("episodes=%d", episodes)) ;
    if (!$value$plusargs("name=%s", test_name)) test_name = "pulse_handshake";
    min_gap = int'($ceil(3.0 * dst_half / src_half)) + 2;

    #(41.0);
    @(negedge clk_dst) dst_arst = 0;
    #(17.0);
    @(negedge clk_src) src_arst = 0;
    restart("power up");
    settle(2000);

    idle_reset(1, 0);
    idle_reset(0, 0);
    idle_reset(1, 1);
    idle_reset(0, 1);

    for (int episode = 0; episode < episodes; episode++) begin
      int kind;
      kind = $urandom_range(0, 4);
      settle($urandom_range(200, 2000) + 0.37 * $urandom_range(0, 10));
      case (kind)
        0: begin src_arst = 1; settle($urandom_range(1, 300)); src_arst = 0; end
        1: begin dst_arst = 1; settle($urandom_range(1, 300)); dst_arst = 0; end
        2: begin
          src_arst = 1; settle($urandom_range(0, 60));
          dst_arst = 1; settle($urandom_range(0, 60));
          src_arst = 0; settle($urandom_range(0, 60));
          dst_arst = 0;
        end
        3: begin
          dst_arst = 1; settle($urandom_range(1, 40)); dst_arst = 0;
          settle($urandom_range(0, 80));
          src_arst = 1; settle($urandom_range(1, 40)); src_arst = 0;
        end
        default: begin
          src_arst = 1; src_clock_on = 0; settle($urandom_range(100, 1500));
          src_clock_on = 1; settle($urandom_range(0, 50)); src_arst = 0;
        end
      endcase
      restart($sformatf("episode %0d kind %0d", episode, kind));
    end

    pulse_enable = 0;
    request_enable = 0;
    settle(1000);
    check_acks;
    if (pulse_tags.size() != 0) fail($sformatf("%0d pulses never arrived, tag %0d resets %0d", pulse_tags.size(), pulse_tags[0], resets));
    if (busy) fail("busy at the end");

    $display("%s: pulses %0d sent %0d seen %0d dropped, requests %0d sent %0d seen %0d acks %0d dropped, resets %0d errors %0d",
             test_name, pulses_sent, pulses_seen, pulses_dropped, requests_sent, requests_seen, acks, dropped_busy, resets, errors);
    if (errors == 0 && pulses_seen > 300 && acks > 300) $display("PASS %s", test_name);
    else $display("FAIL %s", test_name);
    $finish;
  end

endmodule
