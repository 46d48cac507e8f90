# r12: logic depth round, release 1 and the trial on seeds 1 to 4

Commit 6aedcfa. r11 showed that the limit was no longer distance but depth: every worst path had 10 to 12 LUT levels in short hops. This round measured the depth of every register input of the synthesized netlist (`scripts/logic_depth.py`, new) and cut every clk_sys group that r11's census named, unit by unit, to five levels or fewer:

| group | LUT levels, r11 netlist | r12 netlist | change |
|---|---|---|---|
| muon status read (`answer_word`, now `read_data`) | 11 to 12 | 5 | address decoded into registered selects in the strobe cycle, answer picked from strobe-cycle copies in the next; latency unchanged |
| muon `e1_charge_above` | 12 | removed | full-scale flags as masked ORs, compares on the carry chain |
| sys status `lane_pick`, `lane_word` | 7, 6 | 2 to 4 | registered entry selects per group, words picked in groups of four, SYS_STATUS_LATENCY 2 to 3 |
| PPS window `in_window`, `at_late` | 9, 7 | 4, 3 | next count compared one cycle ahead, window state copied per group of loads |
| capture `align.state`, `lane_select` | 8, 7 | 4 (unit alone), 6 in two groups of the full netlist | restart term registered in six copies, per-pass lane counters, chip reset in ten copies |
| slot manager `lost_add`, `claim`, `in_flight` | 7, 6, 6 | 4, 4, 2 | counting after a link reset from registers of the next state |
| header FIFO `full_copy` | 7 | 4 | Gray code of the next write count registered |
| trigger `hit_mult`, `tot_count` | 7, 6.4 | 2.9, 2.4 | threshold compares on one carry chain; input stages kept apart from the muon unit's, which yosys had merged |
| trial tap 27 input | (routing, 8.48 ns) | | last input stage and settings registered inside the filter's band |

In the r12 netlist the deepest clk_sys input has 6 levels (the auxiliary sample crossing's `follow_hold` and `aux_valid`, capture's `step_exit`, `state_none` and `cap_training`), against 12 in r11. `make synth` and the trial synthesis side by side, then `make pnr` and `make pnr-trial` on seeds 1 to 4, all eight side by side (`timeout 2700` on each trial seed, which none reached), 21 minutes from the start of synthesis to the last routed seed.

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | worst hold | place / route |
|---|---|---|---|---|---|---|
| release 1, 1 | 135.56 MHz | 121.05 | 125.75 | 90.46 | +0.027 ns | 318 s / 188 s |
| release 1, 2 | 128.24 | 135.52 | 134.14 | 93.15 | +0.108 ns | 260 s / 168 s |
| release 1, 3 | 135.23 | 133.42 | 101.08 | 89.47 | +0.108 ns | 286 s / 200 s |
| release 1, 4 | 136.35 | 118.55 | 121.64 | 91.14 | +0.108 ns | 362 s / 188 s |
| trial, 1 | 141.52 | 126.36 | 137.32 | 92.27 | +0.108 ns | 266 s / 579 s |
| trial, 2 | 144.51 | 106.46 | 139.22 | 87.23 | +0.108 ns | 368 s / 353 s |
| trial, 3 | 139.18 | 103.54 | 126.77 | 91.31 | +0.027 ns | 318 s / 344 s |
| trial, 4 | 133.56 | 109.16 | 137.27 | 84.22 | +0.108 ns | 230 s / 364 s |

clk_adc0 to 2 and clk_sys90 meet 120 MHz on every run (the lowest clk_adc figure is 395.57 MHz). Every seed of both builds finished routing. Hold is positive after the 0.3 ns clock-skew allowance on every run. `scripts/release_summary.py judge` passes both builds:

```
PASS release1: committed seed 1 met, 3 of 3 other seeds met
PASS trial: committed seed 1 met, 3 of 3 other seeds met
```

The smallest margins: clk_sys 128.24 MHz on release-1 seed 2 (6.9%), clk_aux 101.08 MHz on release-1 seed 3 (1.1%, from the auxiliary sample crossing's reset into the auxiliary PPS window counter, 9.89 ns of which 8.41 ns routing), clk_sdram 103.54 MHz on trial seed 3 (3.5%, from the SDRAM-side reset copy into the write DMA's staging register, 9.66 ns of which 7.72 ns routing).

Release 1 used 22,080 LUTs, 23,527 FFs, 92 EBRs, 8 multipliers, 155 I/O and 4 PLLs (seed 1); the trial 26,156 LUTs, 29,556 FFs, 92 EBRs and 92 multipliers. The round added 306 LUTs and 1,299 FFs to release 1 (registered levels and copies).

| part | release 1, seed 1: LUT / FF / EBR / MULT | trial, seed 1 |
|---|---|---|
| left strip (columns 2-39, rows 2-61) | 33% / 45% / 10 of 32 / 8 of 48 | 38% / 49% / 13 / 8 |
| right strip (105-124, 2-61) | 14% / 13% / 8 of 16 / 0 of 24 | 24% / 22% / 6 / 0 |
| bottom band (2-124, 62-93) | 16% / 20% / 46 of 104 | 19% / 25% / 45 |
| top strip (40-104, 2-6) | 60% / 59% | 37% / 51% |
| upper inner strip (40-104, 14-30) | 64% / 54% / 28 of 28 | 53% / 49% / 28 |
| lower inner strip (40-104, 47-54) | 85% / 66% | 65% / 60% |
| area (three bands) | 0% | 30% / 31% / 0 of 28 / 84 of 84 |

The trial's three filters use 43%, 19% and 43% of the LUTs of their shares; 1,653 trial cells (transport, pad stages and banks) are in the ring. No release-1 cell is in the area on any run.

`scripts/crossings.py` on release 1 seeds 1 to 4 and trial seed 1 lists every crossing as landing on a synchronizer, a handshake data register, the capture phase sampler or an asynchronous reset input, each within its bound. On release 1 seed 1 the worst is 2.535 ns into clk_bus against 25 ns and 1.648 ns into clk_sys against 8.33 ns (the clk_sys reset's asynchronous input), and the clk_sys90 to clk_sys sampler hop 1.124 ns against its 2.083 ns bound.

## Worst paths

nextpnr reports one critical path for each clock and run. The clk_sys ones, with the logic and routing split, the cells on the path (LUTs and carry cells) and the longest hop:

| run | delay | logic / routing | cells | from | to | longest hop |
|---|---|---|---|---|---|---|
| release 1, 1 | 7.38 ns | 2.00 / 5.38 | 25 | `u_muon.g_histogram[1].u_charge.select5` | `u_charge.count5` | 2.04 ns |
| release 1, 2 | 7.80 ns | 1.40 / 6.40 | 4 | `u_store.trigger_stage` | `u_store.u_manager.trace_length` | 1.65 ns |
| release 1, 3 | 7.40 ns | 1.34 / 6.05 | 11 | `u_capture.chip_capture[2].align.sample` | `u_dsp_merge.pmt[2].high_gain.multiplier` | 5.01 ns |
| release 1, 4 | 7.33 ns | 2.05 / 5.28 | 27 | `u_muon.g_histogram[2].u_charge.select5` | `u_charge.count5` | 1.88 ns |
| trial, 1 | 7.07 ns | 1.32 / 5.75 | 4 | `trigger_config` | `pmt[2].u_filter.tap[27].multiplier` | 3.91 ns |
| trial, 2 | 6.92 ns | 1.62 / 5.30 | 5 | `u_muon.g_channel[0].u_channel.sample2` | `u_channel.baseline` | 3.08 ns |
| trial, 3 | 7.19 ns | 1.69 / 5.49 | 18 | `trigger_config` | `pmt[0].u_filter.tap[27].multiplier` | 3.74 ns |
| trial, 4 | 7.49 ns | 1.12 / 6.37 | 4 | `u_bus_timestamp.u_pps_sync.sync_stage` | `u_window.gap_in_window_copy` | 2.81 ns |

The endpoints of clk_sys later than 7.0 ns (`scripts/timing_census.py --limit 7.0`) fell from 106 to 234 on the release-1 seeds of r11 to 9 to 16 on release 1 and 0 to 24 on the trial: the histogram count (muon), the high-gain multiplier of photomultiplier 2 (a capture sample crossing the device to the merge, 5.0 ns hop), the slot manager's trace length, the trial's tap 27 and the PPS window's gap copy.

## Before and after

| round | commit | clk_sys, release 1 seeds 1-4 | trial | routed |
|---|---|---|---|---|
| r09, three thin bands | cfb4c87 | 109.03 / 98.40 / 100.55 / 97.80 | 102.32 (seed 1) | 4 of 4 |
| r10, copies kept apart | 1872472 | 102.24 / 102.89 / 103.10 / 104.72 | 107.07, 110.30 (2 of 4) | 4 of 4, trial 2 of 4 |
| r11, closing round | 51343d1 | 100.07 / 102.22 / 100.96 / 109.70 | 103.14-104.79 | 4 of 4, trial 4 of 4 |
| r12, logic depth | 6aedcfa | 135.56 / 128.24 / 135.23 / 136.35 | 133.56-144.51 | 4 of 4, trial 4 of 4 |

The placement pictures of release 1 seed 1 and of trial seed 1 are `runs/placement.png` and `runs/placement-trial.png` (drawn by `scripts/placement_png.py`).
