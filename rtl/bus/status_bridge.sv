module status_bridge
  import digitizer_pkg::*;
#(
  parameter int ADDRESS_W = 8,
  parameter int STAGES = 0,
  // destination cycles from read_strobe to its read_data (2 for a unit whose answer
  // register is followed by its output register)
  parameter int LATENCY = 2
) (
  input  logic        clk_bus,
  input  logic        rst_bus,
  input  logic        start,
  input  logic [ADDRESS_W-1:0] address,
  output logic        done,
  output logic [15:0] data,
  output logic        error,

  input  logic        clk_dst,
  input  logic        rst_dst,
  output logic        read_strobe,
  output logic [ADDRESS_W-1:0] read_address,
  input  logic [15:0] read_data
);

  // the last answer word leaves the pins at most ACCESS_TIMEOUT cycles after the address phase
  localparam int TIMER_LIMIT = ACCESS_TIMEOUT - 3;

  logic        request_req;
  logic        request_busy;
  logic        request_valid;
  logic [ADDRESS_W+1:0] request_q;

  logic        answer_req;
  logic        answer_busy;
  logic        answer_valid;
  logic [17:0] answer_q;

  // bus side
  logic [1:0]  tag;
  logic [ADDRESS_W-1:0] address_hold;
  logic        waiting;
  logic        issue;
  logic        request_req_last;
  logic [5:0]  timer;
  logic        answered;
  logic        expired;
  logic        dst_in_reset;
  logic        reset_seen;
  logic        reset_hit;

  // q shows rst_dst as it was at the previous clk_bus edge, so in the first waiting
  // cycle it covers the address phase edge and no earlier one
  cdc_sync #(.W(1)) u_reset_sync (
    .clk (clk_bus),
    .rst (rst_bus),
    .d   (rst_dst),
    .q   (dst_in_reset)
  );

  // a refused request is offered again while the reset handshake finishes, but an
  // access that saw the far domain in reset is never served
  assign reset_hit = reset_seen || dst_in_reset;
  assign request_req = issue && !request_busy && !reset_hit;
  assign answered = waiting && !reset_hit && answer_valid && answer_q[17:16] == tag;
  assign expired = waiting && timer == 6'(TIMER_LIMIT);
  assign done = answered || expired;
  assign data = answered ? answer_q[15:0] : ACCESS_ERROR_WORD;
  assign error = expired && !answered;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      tag <= '0;
      address_hold <= '0;
      waiting <= 1'b0;
      issue <= 1'b0;
      request_req_last <= 1'b0;
      timer <= '0;
      reset_seen <= 1'b0;
    end else begin
      // an acceptance belongs to the access that offered it, never to a new start
      request_req_last <= request_req && !start;
      if (request_req_last && request_busy)
        issue <= 1'b0;

      if (waiting)
        timer <= timer + 1'b1;

      if (waiting && dst_in_reset) begin
        reset_seen <= 1'b1;
        issue <= 1'b0;
      end

      if (start) begin
        tag <= tag + 1'b1;
        address_hold <= address;
        waiting <= 1'b1;
        issue <= 1'b1;
        timer <= '0;
        reset_seen <= 1'b0;
      end else if (done) begin
        waiting <= 1'b0;
        issue <= 1'b0;
      end
    end

  if (LATENCY < 2) begin : latency_check
    $error("status_bridge: LATENCY below 2 is not supported");
  end

  cdc_handshake #(.W(ADDRESS_W + 2)) u_request (
    .clk_src (clk_bus),
    .rst_src (rst_bus),
    .req     (request_req),
    .data    ({tag, address_hold}),
    .busy    (request_busy),
    .ack     (),
    .clk_dst (clk_dst),
    .rst_dst (rst_dst),
    .valid   (request_valid),
    .q       (request_q)
  );

  // destination side
  logic [1:0] tag_seen;
  logic       strobe_last;
  logic       answer_issue;
  logic       answer_req_last;

  // transport stages to a destination across the device and back, so the
  // answer is taken 2 * STAGES cycles later than the destination's own LATENCY
  logic [STAGES:0] strobe_stage;
  logic [STAGES:0][ADDRESS_W-1:0] address_stage;
  logic [STAGES:0][15:0] data_stage;
  localparam int WAIT = 2 * STAGES + LATENCY - 2;
  logic [WAIT:0] issue_delay;

  assign strobe_stage[0] = request_valid;
  assign address_stage[0] = request_q[ADDRESS_W-1:0];
  assign data_stage[0] = read_data;
  assign issue_delay[0] = request_valid;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : transport
    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst)
        strobe_stage[stage] <= 1'b0;
      else
        strobe_stage[stage] <= strobe_stage[stage-1];

    always_ff @(posedge clk_dst) begin
      address_stage[stage] <= address_stage[stage-1];
      data_stage[stage] <= data_stage[stage-1];
    end
  end

  for (genvar stage = 1; stage <= WAIT; stage++) begin : answer_wait
    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst)
        issue_delay[stage] <= 1'b0;
      else
        issue_delay[stage] <= issue_delay[stage-1];
  end

  assign read_strobe = strobe_stage[STAGES];
  assign read_address = address_stage[STAGES];
  assign answer_req = answer_issue && !answer_busy;

  always_ff @(posedge clk_dst or posedge rst_dst)
    if (rst_dst) begin
      tag_seen <= '0;
      strobe_last <= 1'b0;
      answer_issue <= 1'b0;
      answer_req_last <= 1'b0;
    end else begin
      strobe_last <= issue_delay[WAIT];
      answer_req_last <= answer_req;
      if (request_valid)
        tag_seen <= request_q[ADDRESS_W+1:ADDRESS_W];
      if (strobe_last)
        answer_issue <= 1'b1;
      else if (answer_req_last && answer_busy)
        answer_issue <= 1'b0;
    end

  cdc_handshake #(.W(18)) u_answer (
    .clk_src (clk_dst),
    .rst_src (rst_dst),
    .req     (answer_req),
    .data    ({tag_seen, data_stage[STAGES]}),
    .busy    (answer_busy),
    .ack     (),
    .clk_dst (clk_bus),
    .rst_dst (rst_bus),
    .valid   (answer_valid),
    .q       (answer_q)
  );

endmodule
