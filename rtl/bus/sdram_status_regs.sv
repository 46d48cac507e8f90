module sdram_status_regs (
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        read_strobe,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,

  input  logic [31:0] events_written,
  input  logic [15:0] read_status,
  input  logic        init_done,
  input  logic [15:0] dropped_gray
);

  // DROPPED_BY_RESET comes from clk_sys as a Gray code, which steps by one except at
  // a clk_sys reset, where it jumps to 0 once. A value is taken only when two
  // successive samples agree, so a sample torn by the jump is never shown.
  logic [15:0] dropped_seen;
  logic [15:0] dropped_last = '0;
  logic [15:0] dropped_by_reset = '0;

  cdc_sync #(.W(16)) u_dropped_sync (
    .clk (clk_sdram),
    .rst (1'b0),
    .d   (dropped_gray),
    .q   (dropped_seen)
  );

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  always_ff @(posedge clk_sdram) begin
    dropped_last <= dropped_seen;
    if (dropped_seen == dropped_last)
      dropped_by_reset <= from_gray(dropped_last);
  end

  logic [15:0] events_high;

  always_ff @(posedge clk_sdram or posedge rst_sdram)
    if (rst_sdram) begin
      read_data <= '0;
      events_high <= '0;
    end else if (read_strobe) begin
      read_data <= '0;
      case (read_address)
        8'h00: begin
          read_data <= events_written[15:0];
          events_high <= events_written[31:16];
        end
        8'h01: read_data <= events_high;
        8'h02: read_data <= read_status;
        8'h03: read_data <= 16'(init_done);
        8'h04: read_data <= dropped_by_reset;
        default: ;
      endcase
    end

endmodule
