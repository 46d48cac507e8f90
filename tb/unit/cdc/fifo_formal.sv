module fifo_formal (
  input logic       wclk,
  input logic       rclk,
  input logic       write_arst,
  input logic       read_arst,
  input logic       wen,
  input logic       ren,
  input logic [3:0] wdata
);

  logic wrst;
  logic rrst;
  logic full;
  logic empty;
  logic [3:0] rdata;
  logic started = 1'b0;

  reset_sync u_write_reset (.clk(wclk), .arst(write_arst), .rst(wrst));
  reset_sync u_read_reset  (.clk(rclk), .arst(read_arst),  .rst(rrst));

  cdc_async_fifo #(.W(4), .AW(2), .GROUP_W(2)) dut (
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

  // both ends start in reset
  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (write_arst);
      assume (read_arst);
    end
  end

endmodule
