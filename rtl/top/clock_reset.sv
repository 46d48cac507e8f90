module clock_reset #(
  parameter int PARTS = 1,
  parameter int SYS_COPIES = 1,
  parameter int SDRAM_COPIES = 1,
  parameter int BUS_COPIES = 1,
  parameter logic [SYS_COPIES-1:0][7:0] SYS_PART = '0,
  parameter logic [SDRAM_COPIES-1:0][7:0] SDRAM_PART = '0,
  parameter logic [BUS_COPIES-1:0][7:0] BUS_PART = '0
) (
  input  logic       bus_clk_pin,
  input  logic       bus_reset_n,
  input  logic [2:0] adc_dco,
  input  logic       sys_reset_request,
  input  logic       sdram_reset_request,

  output logic       clk_sys,
  output logic       clk_sys90,
  output logic       clk_sdram,
  output logic       clk_bus,
  output logic       clk_adc0,
  output logic       clk_adc1,
  output logic       clk_adc2,
  output logic       pll0_lock,
  output logic [2:0] adc_lock,

  output logic       rst_sys,
  output logic       rst_sdram,
  output logic       rst_bus,

  output logic [SYS_COPIES-1:0]   rst_sys_copy,
  output logic [SDRAM_COPIES-1:0] rst_sdram_copy,
  output logic [BUS_COPIES-1:0]   rst_bus_copy
);

  // system pll, fed back from the bus clock output so clk_bus is aligned to its pin
  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "120", FREQUENCY_PIN_CLKOS = "100",
     FREQUENCY_PIN_CLKOS2 = "40", FREQUENCY_PIN_CLKOS3 = "120" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOS2"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(2),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(15),
    .CLKOS2_CPHASE(2),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(5),
    .CLKOS3_CPHASE(3),
    .CLKOS3_FPHASE(2)
  ) pll_system (
    .CLKI(bus_clk_pin),
    .CLKFB(clk_bus),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_sys),
    .CLKOS(clk_sdram),
    .CLKOS2(clk_bus),
    .CLKOS3(clk_sys90),
    .LOCK(pll0_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // one capture pll per adc chip, locked to its dco
  logic [2:0] clk_adc;

  assign clk_adc0 = clk_adc[0];
  assign clk_adc1 = clk_adc[1];
  assign clk_adc2 = clk_adc[2];

  for (genvar chip = 0; chip < 3; chip++) begin : adc_pll
    (* FREQUENCY_PIN_CLKI = "120", FREQUENCY_PIN_CLKOP = "120" *)
    EHXPLLL #(
      .PLLRST_ENA("DISABLED"),
      .INTFB_WAKE("DISABLED"),
      .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"),
      .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"),
      .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(1),
      .CLKFB_DIV(1),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(5),
      .CLKOP_CPHASE(2),
      .CLKOP_FPHASE(0)
    ) pll_capture (
      .CLKI(adc_dco[chip]),
      .CLKFB(clk_adc[chip]),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(1'b0),
      .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(1'b0),
      .ENCLKOP(1'b0),
      .ENCLKOS(1'b0),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(clk_adc[chip]),
      .CLKOS(),
      .CLKOS2(),
      .CLKOS3(),
      .LOCK(adc_lock[chip]),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
    );
  end

  // domain resets, asynchronous assert and synchronous release, with the second flop
  // replicated for each part of the device and the third for each unit, so no reset net
  // spans the device; copy 0 is the domain reset itself
  reset_copies #(.PARTS(PARTS), .COPIES(BUS_COPIES + 1), .PART({BUS_PART, 8'd0})) bus_reset (
    .clk(clk_bus),
    .arst(!bus_reset_n || !pll0_lock),
    .rst({rst_bus_copy, rst_bus})
  );

  reset_copies #(.PARTS(PARTS), .COPIES(SYS_COPIES + 1), .PART({SYS_PART, 8'd0})) sys_reset (
    .clk(clk_sys),
    .arst(!pll0_lock || sys_reset_request),
    .rst({rst_sys_copy, rst_sys})
  );

  reset_copies #(.PARTS(PARTS), .COPIES(SDRAM_COPIES + 1), .PART({SDRAM_PART, 8'd0})) sdram_reset (
    .clk(clk_sdram),
    .arst(!pll0_lock || sdram_reset_request),
    .rst({rst_sdram_copy, rst_sdram})
  );

endmodule

// three flops from assertion to release like reset_sync, the second one replicated for each
// part and the third for each copy, so every copy asserts at once and releases on the same edge
module reset_copies #(
  parameter int PARTS = 1,
  parameter int COPIES = 1,
  parameter logic [COPIES-1:0][7:0] PART = '0
) (
  input  logic              clk,
  input  logic              arst,
  output logic [COPIES-1:0] rst
);

  // keep on each process, because yosys merges equal flops whatever the signal's attributes
  logic sync_reset = 1'b1;
  logic [PARTS-1:0] part_reset = '1;
  logic [COPIES-1:0] copy = '1;

  always_ff @(posedge clk or posedge arst)
    if (arst)
      sync_reset <= 1'b1;
    else
      sync_reset <= 1'b0;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    (* keep *)
    always_ff @(posedge clk or posedge arst)
      if (arst)
        part_reset[part] <= 1'b1;
      else
        part_reset[part] <= sync_reset;
  end

  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or posedge arst)
      if (arst)
        copy[index] <= 1'b1;
      else
        copy[index] <= part_reset[int'(PART[index])];
  end

  assign rst = copy;

endmodule
