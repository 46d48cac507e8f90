module config_copy #(
  parameter int W = 8,
  parameter bit RESEND = 1'b1
) (
  input  logic         clk_bus,
  input  logic         rst_bus,
  input  logic         apply,
  input  logic [W-1:0] data,
  output logic         pending,

  input  logic         clk_dst,
  input  logic         rst_dst,
  output logic         loaded,
  output logic [W-1:0] q,
  output logic         valid,
  output logic [7:0]   copies
);

  logic req;
  logic busy;
  logic ack;
  logic want_seen;

  // bus side
  logic wanted;
  logic in_flight;
  logic req_last;
  logic [2:0] guard;

  // apply is in the bit because wanted rises only in the cycle after it
  assign req = wanted && !in_flight && !busy;
  assign pending = apply || wanted || in_flight;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      wanted <= 1'b0;
      in_flight <= 1'b0;
      req_last <= 1'b0;
      guard <= '0;
    end else begin
      req_last <= req;
      if (guard != 0)
        guard <= guard - 1'b1;

      if (apply || (RESEND && want_seen && guard == 0 && !in_flight))
        wanted <= 1'b1;

      if (req_last && busy) begin
        in_flight <= 1'b1;
        wanted <= apply;
      end else if (in_flight && ack) begin
        in_flight <= 1'b0;
        guard <= 3'd6;
      end else if (in_flight && !busy) begin
        // the far end went through reset and dropped the copy
        in_flight <= 1'b0;
        wanted <= 1'b1;
      end
    end

  cdc_sync #(.W(1)) u_want_sync (
    .clk (clk_bus),
    .rst (rst_bus),
    .d   (!valid),
    .q   (want_seen)
  );

  cdc_handshake #(.W(W)) u_copy (
    .clk_src (clk_bus),
    .rst_src (rst_bus),
    .req     (req),
    .data    (data),
    .busy    (busy),
    .ack     (ack),
    .clk_dst (clk_dst),
    .rst_dst (rst_dst),
    .valid   (loaded),
    .q       (q)
  );

  // destination side
  always_ff @(posedge clk_dst or posedge rst_dst)
    if (rst_dst) begin
      valid <= 1'b0;
      copies <= '0;
    end else if (loaded) begin
      valid <= 1'b1;
      copies <= copies + 1'b1;
    end

endmodule
