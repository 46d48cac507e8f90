module cdc_handshake #(
  parameter int W = 8,
  parameter int LOAD_W = 64
) (
  input  logic         clk_src,
  input  logic         rst_src,
  input  logic         req,
  input  logic [W-1:0] data,
  output logic         busy,
  output logic         ack,

  input  logic         clk_dst,
  input  logic         rst_dst,
  output logic         valid,
  output logic [W-1:0] q
);

  logic run_src;
  logic run_dst;

  logic request_toggle = 1'b0;
  logic request_seen;
  logic request_last = 1'b0;
  logic answer_toggle = 1'b0;
  logic answer_seen;
  logic answer_last = 1'b0;

  localparam int LOADS = (W + LOAD_W - 1) / LOAD_W;

  logic [W-1:0] data_hold;
  (* keep *) logic [W-1:0] xfer_q;

  // the answer toggle is not reset, so its enable starts known
  logic copy_valid = 1'b0;

  cdc_reset_pair u_pair (
    .clk_lead       (clk_src),
    .rst_lead       (rst_src),
    .run_lead       (run_src),
    .clk_follow     (clk_dst),
    .rst_follow     (rst_dst),
    .drained_follow (1'b1),
    .run_follow     (run_dst)
  );

  cdc_sync #(.W(1)) u_request_sync (
    .clk (clk_dst),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_seen)
  );

  cdc_sync #(.W(1)) u_answer_sync (
    .clk (clk_src),
    .rst (1'b0),
    .d   (answer_toggle),
    .q   (answer_seen)
  );

  // source: issue and wait for the answer
  always_ff @(posedge clk_src)
    if (req && !busy && run_src) begin
      data_hold      <= data;
      request_toggle <= ~request_toggle;
    end

  always_ff @(posedge clk_src)
    answer_last <= answer_seen;

  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else begin
      ack <= 1'b0;
      if (!run_src)
        busy <= 1'b0;
      else if (req && !busy)
        busy <= 1'b1;
      else if (busy && answer_seen != answer_last) begin
        busy <= 1'b0;
        ack  <= 1'b1;
      end
    end

  // destination: capture, then answer once the client has had valid
  always_ff @(posedge clk_dst) begin
    request_last <= request_seen;
    if (copy_valid)
      answer_toggle <= ~answer_toggle;
  end

  if (W > LOAD_W) begin : g_wide
    // A copy wider than LOAD_W is loaded one cycle after the request is seen,
    // by a flop for every LOAD_W bits, so no enable of a wide copy goes through
    // a LUT or drives more than LOAD_W flops. data_hold stays put until the
    // answer, which follows valid.
    logic [LOADS-1:0] load = '0;

    // keep on each process, because yosys merges equal flops whatever the signal's attributes
    for (genvar part = 0; part < LOADS; part++) begin : g_load
      localparam int LOW = part * LOAD_W;
      localparam int WIDTH = W - LOW < LOAD_W ? W - LOW : LOAD_W;

      (* keep *)
      always_ff @(posedge clk_dst or posedge rst_dst)
        if (rst_dst) load[part] <= 1'b0;
        else         load[part] <= run_dst && request_seen != request_last;

      always_ff @(posedge clk_dst)
        if (load[part])
          xfer_q[LOW +: WIDTH] <= data_hold[LOW +: WIDTH];
    end

    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst) copy_valid <= 1'b0;
      else         copy_valid <= load[0];
  end else begin : g_narrow
    always_ff @(posedge clk_dst)
      if (run_dst && request_seen != request_last)
        xfer_q <= data_hold;

    always_ff @(posedge clk_dst or posedge rst_dst)
      if (rst_dst) copy_valid <= 1'b0;
      else         copy_valid <= run_dst && request_seen != request_last;
  end

  assign valid = copy_valid;

  assign q = xfer_q;

endmodule
