module cdc_async_fifo #(
  parameter int W  = 8,
  parameter int AW = 4
) (
  input  logic         wclk,
  input  logic         wrst,
  input  logic         wen,
  input  logic [W-1:0] wdata,
  output logic         full,
  output logic         stopped,

  input  logic         rclk,
  input  logic         rrst,
  input  logic         ren,
  output logic [W-1:0] rdata,
  output logic         empty
);

  localparam int DEPTH = 2 ** AW;
  localparam logic [AW:0] FULL_FILL = 1 << AW;
  localparam logic [AW:0] FULL_GRAY = FULL_FILL ^ (FULL_FILL >> 1);

  logic write_run;
  logic read_run;
  logic read_drained;

  // The pointers are never reset. A reset of either end is a handshake after
  // which the reader has stepped its pointer up to the writer's, one Gray code
  // at a time, so every pointer change seen across the crossing is one bit.
  logic [AW:0] write_count = '0;
  logic [AW:0] write_gray  = '0;
  logic [AW:0] read_count  = '0;
  logic [AW:0] read_gray   = '0;
  logic [AW:0] write_gray_seen;
  logic [AW:0] read_gray_seen;

  logic [W-1:0] memory [DEPTH];
  (* keep *) logic [W-1:0] xfer_rdata;

  cdc_reset_pair u_pair (
    .clk_lead       (wclk),
    .rst_lead       (wrst),
    .run_lead       (write_run),
    .clk_follow     (rclk),
    .rst_follow     (rrst),
    .drained_follow (read_drained),
    .run_follow     (read_run)
  );

  cdc_sync #(.W(AW + 1)) u_write_gray_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  cdc_sync #(.W(AW + 1)) u_read_gray_sync (
    .clk (wclk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // write side
  // full is registered from the count after this edge and the read pointer
  // seen before it. The read pointer only moves on, so full can only be late
  // to fall, by one write edge, and never late to rise.
  logic [AW:0] write_next;
  logic [AW:0] write_gray_next;
  logic [AW:0] read_gray_full;
  logic write_accept;
  logic full_count = 1'b0;

  assign write_next      = write_count + 1'b1;
  assign write_gray_next = write_next ^ (write_next >> 1);
  assign read_gray_full  = read_gray_seen ^ FULL_GRAY;
  assign full            = !write_run || full_count;
  assign stopped         = !write_run;
  assign write_accept    = wen && !full;

  always_ff @(posedge wclk) begin
    full_count <= write_accept ? write_gray_next == read_gray_full : write_gray == read_gray_full;
    if (write_accept) begin
      memory[write_count[AW-1:0]] <= wdata;
      write_count <= write_next;
      write_gray  <= write_gray_next;
    end
  end

  // read side
  logic [AW:0] read_next;
  assign read_next    = read_count + 1'b1;
  assign read_drained = read_gray == write_gray_seen;
  assign empty        = !read_run || read_drained;

  always_ff @(posedge rclk) begin
    if (ren && !empty)
      xfer_rdata <= memory[read_count[AW-1:0]];
    if ((ren && !empty) || (!read_run && !read_drained)) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  assign rdata = xfer_rdata;

`ifdef FORMAL
  // pointer properties, any clocks and resets
  logic [AW:0] write_gray_last = '0;
  logic [AW:0] read_gray_last  = '0;
  logic [AW:0] write_step;
  logic [AW:0] read_step;

  assign write_step = write_gray ^ write_gray_last;
  assign read_step  = read_gray ^ read_gray_last;

  always @($global_clock) begin
    write_gray_last <= write_gray;
    read_gray_last  <= read_gray;
    assert ((write_step & (write_step - 1'b1)) == '0);
    assert ((read_step & (read_step - 1'b1)) == '0);
    assert (write_count - read_count <= FULL_FILL);
    assert (write_gray == (write_count ^ (write_count >> 1)));
    assert (read_gray == (read_count ^ (read_count >> 1)));
  end
`endif

endmodule
