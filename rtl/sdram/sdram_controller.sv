module sdram_controller #(
  parameter int POWER_UP_CYCLES  = 20000,
  parameter int REFRESH_INTERVAL = 750,
  parameter int READ_DELAY_TAPS  = 60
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

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic        pin_cke;
  logic        pin_cs_n;
  logic        pin_ras_n;
  logic        pin_cas_n;
  logic        pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out;
  logic        pin_dq_oe;
  logic [31:0] pin_dq_in;

  sdram_sequencer #(
    .POWER_UP_CYCLES  (POWER_UP_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) u_sequencer (
    .clk_sdram  (clk_sdram),
    .rst_sdram  (rst_sdram),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_len    (cmd_len),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready),
    .wr_open    (wr_open),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .init_done  (init_done),
    .pin_cke    (pin_cke),
    .pin_cs_n   (pin_cs_n),
    .pin_ras_n  (pin_ras_n),
    .pin_cas_n  (pin_cas_n),
    .pin_we_n   (pin_we_n),
    .pin_ba     (pin_ba),
    .pin_a      (pin_a),
    .pin_dqm    (pin_dqm),
    .pin_dq_out (pin_dq_out),
    .pin_dq_oe  (pin_dq_oe),
    .pin_dq_in  (pin_dq_in)
  );

  // clock at 180 degrees, so commands and data are centred on its rising edge
  ODDRX1F u_clock_out (
    .SCLK (clk_sdram),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );

  // every pin registered in its io cell
  logic [23:0] control_in;
  logic [23:0] control_out;

  assign control_in = {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = control_out;

  for (genvar i = 0; i < 24; i++) begin : g_control
    OFS1P3DX u_register (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (control_in[i]),
      .Q    (control_out[i])
    );
  end

  // the tristate register is kept once per pin so each io cell owns its copy, and it drives
  // the pad's T input directly, since an inverter between them keeps it out of the io cell
  // the fixed input delay moves the read capture window onto the data's hold side
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic data_out;
    logic tristate;
    logic pad_in;
    logic delayed_in;

    OFS1P3DX u_data_out (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (pin_dq_out[i]),
      .Q    (data_out)
    );

    (* keep *)
    OFS1P3DX u_enable (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (!pin_dq_oe),
      .Q    (tristate)
    );

    BB u_pad (
      .I (data_out),
      .T (tristate),
      .O (pad_in),
      .B (sdram_dq[i])
    );

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (READ_DELAY_TAPS)
    ) u_read_delay (
      .A (pad_in),
      .Z (delayed_in)
    );

    IFS1P3DX u_data_in (
      .SCLK (clk_sdram),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (delayed_in),
      .Q    (pin_dq_in[i])
    );
  end

endmodule
