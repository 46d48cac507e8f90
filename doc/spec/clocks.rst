Clocks
======

The station controller supplies the 40 MHz bus clock (``bus_clk``), which enters
on the GPLL input of the upper-left PLL (PLL0). PLL0 derives the processing,
SDRAM and bus clocks from it. Each ADC chip sends its own 120 MHz output clock
(``adc_dco[k]``), and PLL1 to PLL3 lock to these clocks to give the capture
clocks. The auxiliary sensor clock (``aux_clk``) is used as it arrives, without
a PLL.

The figures below are checked against the sysCLOCK PLL limits of the ECP5 and
ECP5-5G Family Data Sheet (section "sysCLOCK PLL Timing"): input frequency 8 to
400 MHz, output frequency 3.125 to 400 MHz and VCO frequency 400 to 800 MHz.
The phase detector (PFD) input must lie between 3.125 and 400 MHz, which is the
range that the Project Trellis PLL calculator (ecppll) applies. The same
calculator gives the divider relations used here: the PFD runs at the input
frequency divided by CLKI_DIV, and the VCO at the PFD frequency times CLKFB_DIV
times the divider of the output chosen as feedback.

PLL0
----

PLL0 is placed at the upper-left corner (EHXPLL_UL), which the dedicated input
ball A2 (ULC_GPLL1T_IN) reaches without the general routing. The PFD runs at
40 MHz / CLKI_DIV = 40 MHz. CLKOS2 is the feedback output, so the VCO runs at
40 MHz x CLKFB_DIV x CLKOS2_DIV = 40 x 1 x 15 = 600 MHz, which lies 200 MHz
inside both VCO limits.

.. table:: PLL0 settings

   =============  ========  ============================================
   parameter      value     result
   =============  ========  ============================================
   CLKI_DIV       1         PFD 40 MHz
   CLKFB_DIV      1         feedback 40 MHz / 1 matches the PFD
   FEEDBK_PATH    CLKOS2    VCO 40 x 1 x 15 = 600 MHz
   CLKOP_DIV      5         ``clk_sys`` 600 / 5 = 120 MHz
   CLKOS_DIV      6         ``clk_sdram`` 600 / 6 = 100 MHz
   CLKOS2_DIV     15        ``clk_bus`` 600 / 15 = 40 MHz
   CLKOS3_DIV     5         ``clk_sys90`` 600 / 5 = 120 MHz
   CLKOP_CPHASE   2         reference phase
   CLKOS_CPHASE   2         edges coincide with CLKOP
   CLKOS2_CPHASE  2         edges coincide with CLKOP
   CLKOS3_CPHASE  3         one VCO period after CLKOP
   CLKOS3_FPHASE  2         a further 2/8 VCO period
   =============  ========  ============================================

CLKFB is connected to the ``clk_bus`` net. nextpnr routes it from the PLL's
CLKOS2 output ahead of the primary clock buffer, through general routing of
0.58 to 0.77 ns in r16, so the loop removes that route and not the insertion
delay of the clock tree, and ``clk_bus`` reaches the bus flops 0.48 to 1.02 ns
after the edge at the ``bus_clk`` ball. nextpnr does not model the
compensation at all, so the host bus budget in the section "Interface timing
budgets" derives the clock from the routed delays.

The coarse phase (CPHASE) counts VCO periods and the fine phase (FPHASE) eighths
of a VCO period. Outputs with equal settings have coincident rising edges at
their common period, so ``clk_sys``, ``clk_sdram`` and ``clk_bus`` all use
CPHASE 2, the value that the Project Trellis PLL calculator gives a divider of 5.
``clk_sys90`` has the same divider as ``clk_sys`` and is set 1 + 2/8 = 1.25 VCO
periods later. One VCO period is 1.667 ns, so the offset is 2.083 ns, which is
a quarter of the 8.333 ns ``clk_sys`` period (90 degrees). It clocks only the
phase measurement of each ``clk_adc`` against ``clk_sys``, and every path from
it into ``clk_sys`` logic is a synchronized crossing. nextpnr treats it as a
separate 120 MHz clock and does not time the 90 degree relation.

PLL1 to PLL3
------------

PLL k+1 locks to ``adc_dco[k]`` and delivers ``clk_adc[k]`` (net ``clk_adc0``,
``clk_adc1``, ``clk_adc2``). ``adc_dco[2]`` enters on LRC_GPLL0T_IN, so PLL3 is
placed at the lower-right corner (EHXPLL_LR). ``adc_dco[0]`` and ``adc_dco[1]``
enter on the PCLK balls N6 (bank 7) and H2 (bank 6), because the GPLL inputs
near them lie outside the LVDS rows. In the routed release-1 runs of r16
(commit 989277f, seeds 1 to 4) neither is promoted to the primary clock network.
``adc_dco[1]`` reaches PLL2 (EHXPLL_LL) on that PLL's dedicated reference input
from H2, and ``adc_dco[0]`` goes from N6 on the left edge to PLL1 (EHXPLL_UR) at
the upper-right corner over general routing across the device, because the PLL
with a dedicated input from N6 is the upper-left one, which PLL0 takes. The
feedback path is CLKOP, but CLKFB is routed from the PLL's own CLKOP output
through three or four general routing switches ahead of the clock buffer, so the
loop contains neither the clock tree nor the route from the pad to CLKI. No
``clk_adc`` is therefore aligned to its DCO pin. Each lags its DCO ball by its
input path and its clock tree, less the short feedback route. The input path
of ``clk_adc0`` is a fabric route that nextpnr does not time. Left to the
router it took 6.29 to 7.08 ns over the four seeds of both releases at commit
60d6b15, so ``flow/dco_route.py`` routes it before the router runs, on the
path of least delay from the pad's output wire to PLL1's CLKI in the device
graph (39 pips, 6.26 to 6.75 ns), and locks it. The path depends only on the
ball, the PLL site and the device, so every build and seed has the same delay.
The script writes the path to ``dco_route.tsv`` beside the run, and the
round-trip budget checks that the routed delay equals it.

.. table:: PLL1 to PLL3 settings

   ============  ========  ============================================
   parameter     value     result
   ============  ========  ============================================
   CLKI_DIV      1         PFD 120 MHz
   CLKFB_DIV     1         feedback 120 MHz / 1 matches the PFD
   FEEDBK_PATH   CLKOP     VCO 120 x 1 x 5 = 600 MHz
   CLKOP_DIV     5         ``clk_adc[k]`` 600 / 5 = 120 MHz
   CLKOP_CPHASE  2         reference phase
   ============  ========  ============================================

Forwarded and derived clocks
----------------------------

The forwarded sample clock (``sample_clk_out``) is produced by an ODDRX1F that
is clocked by ``clk_sys`` with D0 = 1 and D1 = 0. The pin therefore follows
``clk_sys`` at 120 MHz, delayed by the output register and buffer. It leaves on
a true LVDS driver, which exists only on the A/B pair of a left or right bank
(ECP5 and ECP5-5G sysIO Usage Guide, section "sysIO Buffer Overview"), and it is
placed in bank 6 among the LVDS inputs. The spacing rule for switching outputs
does not apply to it, because it is a differential output and not a
single-ended one.

The SDRAM clock pin (``sdram_clk``) is driven by an ODDRX1F clocked by
``clk_sdram`` with inverted data (D0 = 0, D1 = 1). The pin rises on the falling
edge of ``clk_sdram``, which puts it 180 degrees (5 ns) from ``clk_sdram``. The
SDRAM interface timing budget derives the margins from this relation.

``clk_aux`` is ``aux_clk`` taken from its PCLKT2 ball onto the primary clock
network without a PLL. Its frequency and phase are those of the sensor ADC.

Constraints
-----------

Every clock pin and every internal clock net has a frequency constraint in the
LPF. A port name in the net column is constrained with FREQUENCY PORT and a net
name with FREQUENCY NET. The top level must keep exactly these net names,
because nextpnr drops a constraint on a missing net with a warning only, and the
net is then timed against the default target.

.. table:: Clock constraints

   ===========  =============  ===========================================
   net          frequency MHz  source
   ===========  =============  ===========================================
   bus_clk      40             controller clock pin, ULC_GPLL1T_IN
   adc_dco[0]   120            ADC A clock pin, PCLK ball of bank 7
   adc_dco[1]   120            ADC B clock pin, PCLK ball of bank 6
   adc_dco[2]   120            ADC C clock pin, LRC_GPLL0T_IN
   aux_clk      100            sensor ADC clock pin, PCLKT2 ball
   clk_sys      120            PLL0 CLKOP
   clk_sys90    120            PLL0 CLKOS3, 90 degrees after clk_sys
   clk_sdram    100            PLL0 CLKOS
   clk_bus      40             PLL0 CLKOS2, feedback path
   clk_adc0     120            PLL1 CLKOP from adc_dco[0]
   clk_adc1     120            PLL2 CLKOP from adc_dco[1]
   clk_adc2     120            PLL3 CLKOP from adc_dco[2]
   clk_aux      100            aux_clk through the primary clock network
   ===========  =============  ===========================================

The place and route run of the whole design uses the options below, and the
flow reads them from its options file. The flow adds the netlist, the LPF
(constraints/digitizer.lpf) and its output files to them. The committed seed is 1. A value of
"none" marks an option without a value. The out-of-context option
(``--out-of-context``) is used only for the timing runs of single units and
never in the run of the whole design. No option that allows a timing failure,
an unconstrained port or an ignored loop is accepted.

.. table:: Place and route options

   ======================================  ========
   option                                  value
   ======================================  ========
   --85k                                   none
   --package                               CABGA554
   --speed                                 8
   --seed                                  1
   --placer-heap-cell-placement-timeout    0
   ======================================  ========

The placer's legaliser gives up on a cell after a number of attempts that nextpnr
computes as the square of the cell count over the option's value, in a 32-bit
integer. Above 46,341 cells the product wraps, and the limit falls to its floor
of 10,000 attempts. Release 1 has 46,292 cells (r14), 49 under the edge, and
gets about 268 million attempts, while the trial build of release 1, three
filters in the area as timing stimulus before release 2 was built, was above
the edge and got 10,000, which stopped its seed 3 in r16. Release 2 is above
the edge as well. The value 0 removes the limit,
which is what the default gives release 1 in practice, and the flow stops a
run that has not finished after three hours instead (``PNR_TIME_LIMIT`` in
seconds). A run stopped by that limit is a seed that did not place.

scripts/check_constraints.py compares both tables with the LPF, the pin table
and the flow's options file, and fails on any difference.
