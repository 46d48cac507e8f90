# r11: closing round, release 1 and the trial on seeds 1 to 4

Commit 51343d1: r10's netlist plus the slot write enables kept apart from the recording counters, the header FIFO split into groups, the slot manager's own reset copy, two registered stages each way in both status bridges, the last level of the muon prefix OR after its register, the SDRAM controller's reset copy on its own part flop, and the trial's transport held in the ring. `make synth` and the trial synthesis side by side, then `make pnr` and `make pnr-trial` on seeds 1 to 4, all eight side by side (each trial seed under a 45-minute limit, which none reached).

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | worst hold | place / route |
|---|---|---|---|---|---|---|
| release 1, 1 | 100.07 MHz | 107.90 | 112.84 | 84.93 | +0.108 ns | 270 s / 186 s |
| release 1, 2 | 102.22 | 120.50 | 126.53 | 77.59 | +0.108 ns | 257 s / 171 s |
| release 1, 3 | 100.96 | 115.38 | 113.83 | 82.42 | +0.108 ns | 483 s / 178 s |
| release 1, 4 | 109.70 | 130.77 | 118.15 | 97.45 | +0.108 ns | 395 s / 140 s |
| trial, 1 | 103.14 | 133.28 | 108.98 | 83.89 | +0.108 ns | 370 s / 429 s |
| trial, 2 | 103.17 | 110.22 | 116.88 | 81.37 | +0.016 ns | 288 s / 580 s |
| trial, 3 | 103.34 | 115.55 | 119.83 | 93.76 | +0.027 ns | 302 s / 384 s |
| trial, 4 | 104.79 | 106.64 | 112.83 | 95.42 | +0.108 ns | 288 s / 435 s |

Every seed of both builds finished routing, and every clock but clk_sys meets its target on every seed: clk_sdram, clk_aux, clk_bus, clk_adc0 to 2 and clk_sys90, with hold positive after the 0.3 ns skew allowance. clk_sys reaches 100.07 to 109.70 MHz in release 1 and 103.14 to 104.79 MHz in the trial, against 120 MHz, so `scripts/release_summary.py judge` fails both builds:

```
FAIL release1: committed seed 1 missed, 0 of 3 other seeds met
FAIL trial: committed seed 1 missed, 0 of 3 other seeds met
```

Release 1 used 21,774 LUTs, 22,228 FFs, 92 EBRs, 8 multipliers, 155 I/O and 4 PLLs (seed 1); the trial 25,839 LUTs, 28,260 FFs, 92 EBRs and 92 multipliers. The placer's refinement finished on all four trial seeds; the stall of r10's seeds 1 and 3 did not recur once the trial's transport stages were held in the ring, although that is not shown to be its cause. No release-1 cell is in the area in any run, and the trial's filters fill it:

| part | release 1, seed 1: LUT / FF / EBR / MULT | trial, seed 1 |
|---|---|---|
| left strip (columns 2-39, rows 2-61) | 32% / 43% / 13 of 32 / 8 of 48 | 43% / 55% / 10 / 6 |
| right strip (105-124, 2-61) | 20% / 15% / 6 of 16 / 0 of 24 | 33% / 26% / 9 / 2 |
| bottom band (2-124, 62-93) | 16% / 18% / 46 of 104 | 7% / 12% / 45 |
| top strip (40-104, 2-6) | 55% / 57% | 55% / 52% |
| upper inner strip (40-104, 14-30) | 64% / 49% / 27 of 28 | 60% / 55% / 28 |
| lower inner strip (40-104, 47-54) | 77% / 70% | 77% / 76% |
| area (three bands) | 0% | 30% / 31% / 0 of 28 / 84 of 84 |

`scripts/crossings.py` on release 1 seed 1 lists every crossing as landing on a synchronizer, a handshake data register, the capture phase sampler or an asynchronous reset input, each within its bound; the worst is 2.52 ns into clk_sys against 8.33 ns (the clk_sys reset's asynchronous input), and the clk_sys90 to clk_sys sampler hop 1.13 ns against its 2.08 ns bound.

## Worst paths

nextpnr reports one critical path for each clock and run, so the eight worst clk_sys paths below are the critical paths of the eight runs. All eight are the same path: the muon unit's status read multiplexer, from the muon bridge's last address stage to `answer_word`.

| run | delay | logic / routing | LUT levels | from | to | longest hop |
|---|---|---|---|---|---|---|
| release 1, 1 | 9.99 ns | 2.38 / 7.62 | 11 | address stage (59,23) | `answer_word[8]` (76,21) | 1.07 ns |
| release 1, 2 | 9.78 ns | 2.56 / 7.23 | 12 | (70,19) | (71,16) | 0.92 ns |
| release 1, 3 | 9.91 ns | 2.38 / 7.53 | 11 | (69,24) | (78,17) | 1.21 ns |
| release 1, 4 | 9.12 ns | 2.38 / 6.74 | 11 | (67,5) | (78,14) | 1.51 ns |
| trial, 1 | 9.70 ns | 2.38 / 7.32 | 11 | (67,5) | (74,16) | 1.27 ns |
| trial, 2 | 9.69 ns | 2.20 / 7.50 | 10 | (64,5) | (74,14) | 1.46 ns |
| trial, 3 | 9.68 ns | 2.20 / 7.48 | 10 | (62,18) | (73,17) | 1.42 ns |
| trial, 4 | 9.54 ns | 2.20 / 7.35 | 10 | (67,17) | (70,17) | 1.28 ns |

The path no longer crosses the device: its ends are within 20 tiles, and no hop is longer than 1.5 ns. Its cause is depth, ten to twelve LUT levels of address decode and word selection over the three channels' counters, FIFO pops and histogram stream, each level with its own short route, so another transport stage cannot help. The next attempt must split the multiplexer into registered levels (the status bridge already takes a parameter for the answer's lateness).

The other late endpoint groups, from the census of each run (arrival at the endpoint; their paths are not reported separately):

| group | worst arrival | runs | cause |
|---|---|---|---|
| muon `e1_charge_above` | 9.60 ns | release 1 seeds 2 and 3 | the accumulated sum feeds the prefix OR and the e1 registers far apart inside a muon channel of about 2,000 LUTs |
| capture chip C `align.state`, `align.trained` | 9.00 ns | release 1 seed 3, trial 1 | the synchronous reset term of the alignment state machine (clock lost or training restart) is a LUT function that fans out to the whole state register |
| sys status `lane_word`, `lane_pick` | 8.75 ns | release 1 seeds 1, 2 and 4 | the 36-way lane multiplexer after the address stage |
| capture chip A `align.state` | 8.39 ns | release 1 seed 1 | as chip C |
| trial `tap[27].multiplier` input | 8.48 ns | trial 1 | the clamped sample into the last tap, the band's long hop of r06 |
| slot manager `lost_add` | 8.42 ns | release 1 seed 3 | the lost-count adder |

Late endpoints fell from 64 to 69 (r10) to 18 to 48. The spread between seeds is 10%, so one more cause fixed gives no certainty, and every group above would have to go for 120 MHz.

## Before and after

| round | commit | clk_sys, release 1 seeds 1-4 | trial | clk_sdram range | routed |
|---|---|---|---|---|---|
| r05, three large bands | 9e28a72 | 71.32 (one seed routed) | | 93.26 | 1 of 3 |
| r09, three thin bands | cfb4c87 | 109.03 / 98.40 / 100.55 / 97.80 | 102.32 (seed 1) | 92.19-106.63 | 4 of 4 |
| r10, copies kept apart | 1872472 | 102.24 / 102.89 / 103.10 / 104.72 | 107.07, 110.30 (2 of 4) | 120.34-133.10 | 4 of 4, trial 2 of 4 |
| r11, closing round | 51343d1 | 100.07 / 102.22 / 100.96 / 109.70 | 103.14-104.79 | 107.90-133.28 | 4 of 4, trial 4 of 4 |

The placement pictures of release 1 seed 4 and of trial seed 4 are `runs/placement.png` and `runs/placement-trial.png` (drawn by `scripts/placement_png.py`).
