module cdc_async_fifo #(
  parameter int W  = 8,
  parameter int AW = 4,
  parameter int GROUP_W = 64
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
  localparam int GROUPS = (W + GROUP_W - 1) / GROUP_W;
  localparam int SLICE = (W + GROUPS - 1) / GROUPS;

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
  logic [AW:0] read_gray_seen;

  cdc_reset_pair u_pair (
    .clk_lead       (wclk),
    .rst_lead       (wrst),
    .run_lead       (write_run),
    .clk_follow     (rclk),
    .rst_follow     (rrst),
    .drained_follow (read_drained),
    .run_follow     (read_run)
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
  // to fall, by one write edge, and never late to rise. The Gray code of the
  // next count is kept in a register, so that both compares are formed beside
  // each other and the accept only selects between them.
  localparam logic [AW:0] GRAY_ONE = 1;

  logic [AW:0] write_next;
  logic [AW:0] write_after;
  logic [AW:0] write_gray_next = GRAY_ONE;
  logic [AW:0] read_gray_full;
  logic write_accept;
  logic full_count = 1'b0;

  assign write_next      = write_count + 1'b1;
  assign write_after     = write_count + (AW + 1)'(2);
  assign read_gray_full  = read_gray_seen ^ FULL_GRAY;
  assign full            = !write_run || full_count;
  assign stopped         = !write_run;
  assign write_accept    = wen && !full;

  always_ff @(posedge wclk) begin
    full_count <= write_accept ? write_gray_next == read_gray_full : write_gray == read_gray_full;
    if (write_accept) begin
      write_count     <= write_next;
      write_gray      <= write_gray_next;
      write_gray_next <= write_after ^ (write_after >> 1);
    end
  end

  // read side
  // The write pointer crosses into one stage of flops. The not-empty flags of
  // the reader and of each group are its second stage, registered from that
  // stage and the read pointer after the edge, so each flag equals the compare
  // against a two-stage synchronizer and no read enable waits for a compare.
  // A flag samples a net that can be metastable, so the compare in front of it
  // must stay a few LUTs deep.
  (* keep, async_reg *) logic [AW:0] sync_meta = '0;

  always_ff @(posedge rclk)
    sync_meta <= write_gray;

  logic [AW:0] read_next;
  logic [AW:0] read_after;
  logic [AW:0] read_gray_next = GRAY_ONE;
  logic read_filled = 1'b0;
  logic read_advance;

  assign read_next    = read_count + 1'b1;
  assign read_after   = read_count + (AW + 1)'(2);
  assign read_drained = !read_filled;
  assign empty        = !read_run || !read_filled;
  assign read_advance = read_filled && (ren || !read_run);

  always_ff @(posedge rclk) begin
    read_filled <= read_advance ? read_gray_next != sync_meta : read_gray != sync_meta;
    if (read_advance) begin
      read_count     <= read_next;
      read_gray      <= read_gray_next;
      read_gray_next <= read_after ^ (read_after >> 1);
    end
  end

  // Data in groups of at most GROUP_W bits, each with its own copy of both
  // pointers, of full and of the not-empty flag, so that no enable or address
  // drives more than about 64 loads and full reaches each write enable through
  // one LUT. The copies sit in kept processes because synthesis would merge
  // them back otherwise. A single group uses the pointers themselves.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * SLICE;
    localparam int WIDTH = (W - LOW < SLICE) ? W - LOW : SLICE;

    logic [AW-1:0] group_write_address;
    logic group_full;
    logic [AW-1:0] group_read_address;
    logic group_accept;
    logic group_filled;
    logic group_read;
    logic [WIDTH-1:0] memory [DEPTH];
    (* keep *) logic [WIDTH-1:0] xfer_rdata;

    assign group_accept = wen && write_run && !group_full;
    assign group_read   = ren && read_run && group_filled;

    if (GROUPS == 1) begin : g_pointers
      assign group_write_address = write_count[AW-1:0];
      assign group_full          = full_count;
      assign group_read_address  = read_count[AW-1:0];
      assign group_filled        = read_filled;
    end else begin : g_copies
      logic [AW:0] write_count_copy = '0;
      logic [AW:0] write_gray_copy  = '0;
      logic [AW:0] write_gray_next_copy = GRAY_ONE;
      logic full_copy = 1'b0;
      logic [AW:0] read_count_copy  = '0;
      logic [AW:0] read_gray_copy   = '0;
      logic [AW:0] read_gray_next_copy = GRAY_ONE;
      logic read_filled_copy = 1'b0;
      logic [AW:0] write_next_copy;
      logic [AW:0] write_after_copy;
      logic [AW:0] read_after_copy;
      logic group_advance;

      assign write_next_copy  = write_count_copy + 1'b1;
      assign write_after_copy = write_count_copy + (AW + 1)'(2);
      assign read_after_copy  = read_count_copy + (AW + 1)'(2);
      assign group_advance    = read_filled_copy && (ren || !read_run);

      (* keep *) always_ff @(posedge wclk) begin
        full_copy <= group_accept ? write_gray_next_copy == read_gray_full : write_gray_copy == read_gray_full;
        if (group_accept) begin
          write_count_copy     <= write_next_copy;
          write_gray_copy      <= write_gray_next_copy;
          write_gray_next_copy <= write_after_copy ^ (write_after_copy >> 1);
        end
      end

      (* keep *) always_ff @(posedge rclk) begin
        read_filled_copy <= group_advance ? read_gray_next_copy != sync_meta
                                          : read_gray_copy != sync_meta;
        if (group_advance) begin
          read_count_copy     <= read_count_copy + 1'b1;
          read_gray_copy      <= read_gray_next_copy;
          read_gray_next_copy <= read_after_copy ^ (read_after_copy >> 1);
        end
      end

      assign group_write_address = write_count_copy[AW-1:0];
      assign group_full          = full_copy;
      assign group_read_address  = read_count_copy[AW-1:0];
      assign group_filled        = read_filled_copy;

`ifdef FORMAL
      always @($global_clock)
        assert (write_count_copy == write_count && write_gray_copy == write_gray &&
                write_gray_next_copy == write_gray_next && full_copy == full_count &&
                read_count_copy == read_count && read_gray_copy == read_gray &&
                read_gray_next_copy == read_gray_next && read_filled_copy == read_filled);
`endif
    end

    always_ff @(posedge wclk)
      if (group_accept)
        memory[group_write_address] <= wdata[LOW +: WIDTH];

    always_ff @(posedge rclk)
      if (group_read)
        xfer_rdata <= memory[group_read_address];

    assign rdata[LOW +: WIDTH] = xfer_rdata;
  end

`ifdef FORMAL
  // pointer properties, any clocks and resets
  logic [AW:0] write_gray_last = '0;
  logic [AW:0] read_gray_last  = '0;
  logic [AW:0] write_gray_seen = '0;
  logic [AW:0] write_step;
  logic [AW:0] read_step;

  assign write_step = write_gray ^ write_gray_last;
  assign read_step  = read_gray ^ read_gray_last;

  always_ff @(posedge rclk)
    write_gray_seen <= sync_meta;

  always @($global_clock) begin
    write_gray_last <= write_gray;
    read_gray_last  <= read_gray;
    assert ((write_step & (write_step - 1'b1)) == '0);
    assert ((read_step & (read_step - 1'b1)) == '0);
    assert (write_count - read_count <= FULL_FILL);
    assert (write_gray == (write_count ^ (write_count >> 1)));
    assert (write_gray_next == (write_next ^ (write_next >> 1)));
    assert (read_gray == (read_count ^ (read_count >> 1)));
    assert (read_gray_next == (read_next ^ (read_next >> 1)));
    assert (read_filled == (read_gray != write_gray_seen));
  end
`endif

endmodule
