module sdram_sequencer #(
  parameter int POWER_UP_CYCLES  = 20000,
  parameter int REFRESH_INTERVAL = 750
) (
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [8:0]  cmd_len,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        wr_open,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        init_done,

  output logic        pin_cke,
  output logic        pin_cs_n,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n,
  output logic [1:0]  pin_ba,
  output logic [12:0] pin_a,
  output logic [3:0]  pin_dqm,
  output logic [31:0] pin_dq_out,
  output logic        pin_dq_oe,
  input  logic [31:0] pin_dq_in
);

  // device timing in cycles of 10 ns (-7 grade, CL 3)
  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 5;
  localparam int T_WR  = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;

  // burst length 1, sequential, CL 3, programmed write burst
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_000;

  // io register to io register, the read word is captured on the fourth
  // clk_sdram edge after the edge that launches READ from the pin register
  localparam int CAPTURE_EDGE = 4;

  // ras, cas, we
  localparam logic [2:0] COMMAND_NOP       = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVE    = 3'b011;
  localparam logic [2:0] COMMAND_READ      = 3'b101;
  localparam logic [2:0] COMMAND_WRITE     = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH   = 3'b001;
  localparam logic [2:0] COMMAND_MODE      = 3'b000;

  typedef enum logic [2:0] {
    STATE_POWER_UP,
    STATE_INIT,
    STATE_IDLE,
    STATE_ACCESS,
    STATE_CLOSE
  } state_t;

  state_t      state;
  logic [14:0] wait_count;
  logic [2:0]  active_count;
  logic [3:0]  init_refreshes;
  logic        write_burst;
  logic [1:0]  bank;
  logic [8:0]  column;
  logic [8:0]  words_left;
  logic [9:0]  refresh_timer;
  logic        refresh_pending;
  logic        waited;

  assign waited = wait_count == '0;

  // Set once the power-up wait has passed and cleared only by the power-on value,
  // because the SDRAM stays powered and initialized through a controller reset.
  // A reset then waits out tRAS and tWR of a burst it cut off, and the first
  // command is PRECHARGE all, so a row left open is closed within tRAS max.
  logic powered;

  initial powered = 1'b0;

  always_ff @(posedge clk_sdram)
    if (!rst_sdram && state == STATE_POWER_UP && waited)
      powered <= 1'b1;

  // The ready outputs are registers set a cycle ahead from the moves into IDLE
  // and ACCESS with the wait count run out. The reset gate stays after them,
  // because the first cycle of a reset must not take a transfer either.
  logic refresh_due;
  logic command_open;
  logic write_open;

  assign cmd_ready = command_open && !rst_sdram;
  assign wr_ready  = write_open && !rst_sdram;

  // ungated copy for read-ahead only, so the far reset copy stays out of the write DMA's RAM address
  assign wr_open   = write_open;

  assign refresh_due = init_done && refresh_timer == 10'(REFRESH_INTERVAL - 1);

  always_ff @(posedge clk_sdram)
    if (rst_sdram) begin
      command_open <= 1'b0;
      write_open   <= 1'b0;
    end else begin
      command_open <= state == STATE_IDLE && !refresh_due &&
                      (waited ? !refresh_pending && !cmd_valid : wait_count == 15'd1 && !refresh_pending);
      write_open   <= state == STATE_ACCESS && write_burst && (waited ? words_left != 9'd1 : wait_count == 15'd1);
    end

  // refresh timer runs from the end of initialization
  always_ff @(posedge clk_sdram)
    if (rst_sdram || !init_done) begin
      refresh_timer   <= '0;
      refresh_pending <= 1'b0;
    end else begin
      refresh_timer <= refresh_timer == 10'(REFRESH_INTERVAL - 1) ? '0 : refresh_timer + 1'b1;
      if (refresh_timer == 10'(REFRESH_INTERVAL - 1))
        refresh_pending <= 1'b1;
      else if (state == STATE_IDLE && waited)
        refresh_pending <= 1'b0;
    end

  // command sequencer
  always_ff @(posedge clk_sdram) begin
    {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_NOP;
    pin_dq_oe <= 1'b0;
    if (!waited)
      wait_count <= wait_count - 1'b1;
    if (active_count != '0)
      active_count <= active_count - 1'b1;

    if (rst_sdram) begin
      state          <= STATE_POWER_UP;
      wait_count     <= powered ? 15'(T_RAS - 1) : 15'(POWER_UP_CYCLES - 1);
      active_count   <= '0;
      init_refreshes <= '0;
      init_done      <= 1'b0;
      pin_cke        <= 1'b1;
      pin_cs_n       <= 1'b1;
      pin_dqm        <= '1;
      pin_ba         <= '0;
      pin_a          <= '0;
      write_burst    <= 1'b0;
      bank           <= '0;
      column         <= '0;
      words_left     <= '0;
    end else begin
      case (state)
        STATE_POWER_UP: begin
          if (waited) begin
            pin_cs_n <= 1'b0;
            {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_PRECHARGE;
            pin_a[10]      <= 1'b1;
            wait_count     <= 15'(T_RP - 1);
            init_refreshes <= 4'(INIT_REFRESHES);
            state          <= STATE_INIT;
          end
        end

        STATE_INIT: begin
          if (waited) begin
            if (init_refreshes != '0) begin
              {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_REFRESH;
              init_refreshes <= init_refreshes - 1'b1;
              wait_count     <= 15'(T_RFC - 1);
            end else begin
              {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_MODE;
              pin_ba     <= '0;
              pin_a      <= MODE;
              wait_count <= 15'(T_MRD - 1);
              pin_dqm    <= '0;
              init_done  <= 1'b1;
              state      <= STATE_IDLE;
            end
          end
        end

        STATE_IDLE: begin
          if (waited) begin
            if (refresh_pending) begin
              {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_REFRESH;
              wait_count <= 15'(T_RFC - 1);
            end else if (cmd_valid) begin
              {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_ACTIVE;
              pin_ba       <= cmd_addr[10:9];
              pin_a        <= cmd_addr[23:11];
              bank         <= cmd_addr[10:9];
              column       <= cmd_addr[8:0];
              words_left   <= cmd_len;
              write_burst  <= cmd_write;
              wait_count   <= 15'(T_RCD - 1);
              active_count <= 3'(T_RAS - 1);
              state        <= STATE_ACCESS;
            end
          end
        end

        // one read or write per cycle, column by column, within the row
        STATE_ACCESS: begin
          if (waited) begin
            {pin_ras_n, pin_cas_n, pin_we_n} <= write_burst ? COMMAND_WRITE : COMMAND_READ;
            pin_ba     <= bank;
            pin_a      <= {4'b0000, column};
            pin_dq_out <= wr_data;
            pin_dq_oe  <= write_burst;
            column     <= column + 1'b1;
            words_left <= words_left - 1'b1;
            if (words_left == 9'd1) begin
              wait_count <= write_burst ? 15'(T_WR - 1) : '0;
              state      <= STATE_CLOSE;
            end
          end
        end

        STATE_CLOSE: begin
          if (waited && active_count == '0) begin
            {pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_PRECHARGE;
            pin_ba     <= bank;
            pin_a[10]  <= 1'b0;
            wait_count <= 15'(T_RP - 1);
            state      <= STATE_IDLE;
          end
        end

        default: state <= STATE_POWER_UP;
      endcase
    end
  end

  // read return, one more stage for the pin registers
  logic [CAPTURE_EDGE+1:0] read_pipe;
  logic                    read_valid;

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      read_pipe  <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[CAPTURE_EDGE:0], state == STATE_ACCESS && waited && !write_burst};
      read_valid <= read_pipe[CAPTURE_EDGE+1];
    end
    rd_data <= pin_dq_in;
  end

  assign rd_valid = read_valid && !rst_sdram;

`ifndef SYNTHESIS
  always_ff @(posedge clk_sdram)
    if (!rst_sdram)
      assert (command_open == (state == STATE_IDLE && waited && !refresh_pending) &&
              write_open == (state == STATE_ACCESS && waited && write_burst))
        else $error("registered ready differs from the state decode");
`endif

endmodule
