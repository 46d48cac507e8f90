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
  logic [AW:0] write_gray_seen;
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
  // The empty compare is cut into kept pairs of bits, so that it stays two LUTs deep
  // for up to eight pointer bits. Synthesis of the full design chained it four deep.
  localparam int PAIRS = AW / 2 + 1;

  logic [AW:0] read_next;
  (* keep *) logic [PAIRS-1:0] read_pair_equal;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_read_pair
    localparam int HIGH = 2 * pair + 1 > AW ? AW : 2 * pair + 1;
    assign read_pair_equal[pair] = read_gray[HIGH:2*pair] == write_gray_seen[HIGH:2*pair];
  end

  assign read_next    = read_count + 1'b1;
  assign read_drained = &read_pair_equal;
  assign empty        = !read_run || read_drained;

  always_ff @(posedge rclk)
    if ((ren && !empty) || (!read_run && !read_drained)) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end

  // Data in groups of at most GROUP_W bits, each with its own copy of both
  // pointers and of full, so that no enable or address drives more than about
  // 64 loads and full reaches each write enable through one LUT. The copies
  // sit in kept processes because synthesis would merge them back otherwise.
  // A single group uses the pointers themselves.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * SLICE;
    localparam int WIDTH = (W - LOW < SLICE) ? W - LOW : SLICE;

    logic [AW-1:0] group_write_address;
    logic group_full;
    logic [AW-1:0] group_read_address;
    logic [AW:0] group_read_gray;
    logic group_accept;
    logic group_drained;
    (* keep *) logic [PAIRS-1:0] group_pair_equal;
    logic group_read;
    logic [WIDTH-1:0] memory [DEPTH];
    (* keep *) logic [WIDTH-1:0] xfer_rdata;

    assign group_accept  = wen && write_run && !group_full;
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int HIGH = 2 * pair + 1 > AW ? AW : 2 * pair + 1;
      assign group_pair_equal[pair] = group_read_gray[HIGH:2*pair] == write_gray_seen[HIGH:2*pair];
    end

    assign group_drained = &group_pair_equal;
    assign group_read    = ren && read_run && !group_drained;

    if (GROUPS == 1) begin : g_pointers
      assign group_write_address = write_count[AW-1:0];
      assign group_full          = full_count;
      assign group_read_address  = read_count[AW-1:0];
      assign group_read_gray     = read_gray;
    end else begin : g_copies
      logic [AW:0] write_count_copy = '0;
      logic [AW:0] write_gray_copy  = '0;
      logic [AW:0] write_gray_next_copy = GRAY_ONE;
      logic full_copy = 1'b0;
      logic [AW:0] read_count_copy  = '0;
      logic [AW:0] read_gray_copy   = '0;
      logic [AW:0] write_next_copy;
      logic [AW:0] write_after_copy;
      logic [AW:0] read_next_copy;

      assign write_next_copy  = write_count_copy + 1'b1;
      assign write_after_copy = write_count_copy + (AW + 1)'(2);
      assign read_next_copy   = read_count_copy + 1'b1;

      (* keep *) always_ff @(posedge wclk) begin
        full_copy <= group_accept ? write_gray_next_copy == read_gray_full : write_gray_copy == read_gray_full;
        if (group_accept) begin
          write_count_copy     <= write_next_copy;
          write_gray_copy      <= write_gray_next_copy;
          write_gray_next_copy <= write_after_copy ^ (write_after_copy >> 1);
        end
      end

      (* keep *) always_ff @(posedge rclk)
        if (group_read || (!read_run && !group_drained)) begin
          read_count_copy <= read_next_copy;
          read_gray_copy  <= read_next_copy ^ (read_next_copy >> 1);
        end

      assign group_write_address = write_count_copy[AW-1:0];
      assign group_full          = full_copy;
      assign group_read_address  = read_count_copy[AW-1:0];
      assign group_read_gray     = read_gray_copy;

`ifdef FORMAL
      always @($global_clock)
        assert (write_count_copy == write_count && write_gray_copy == write_gray &&
                write_gray_next_copy == write_gray_next && full_copy == full_count &&
                read_count_copy == read_count && read_gray_copy == read_gray);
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
    assert (write_gray_next == (write_next ^ (write_next >> 1)));
    assert (read_gray == (read_count ^ (read_count >> 1)));
  end
`endif

endmodule
