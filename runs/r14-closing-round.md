# r14: closing round, release 1 and the trial on seeds 1 to 4

Two rounds on the same machine, each `make synth` and the trial synthesis side by side, then `make pnr` and `make pnr-trial` on seeds 1 to 4, all eight side by side, with the full-length simulation running beside them on one core. Each round took 11 to 12 minutes from the start of synthesis to the last routed seed.

## First round, commit 8d6de4f

The commits after r12 cut the last six-level clk_sys inputs of the full netlist: capture's alignment exit decode, state OR and stable-time compare and the auxiliary crossing's empty compare are split into kept nets of at most four inputs, and the slot manager's fill-room compare is registered from the next values of both counts. `scripts/logic_depth.py --clock clk_sys --min 5` on the synthesized netlist now reports no clk_sys register input deeper than 5.0 LUT levels, and 16 groups at exactly 5.0 (muon histogram and stream logic, the trigger's `window_two` and `stretch_left`, capture's `above_10` and `above_20` compares, one configuration copy bit). r12's netlist had five groups at 6 and the slots' auxiliary write enables at 5.4.

Release 1 met every clock with hold on all four seeds (clk_sys 136.99, 150.99, 135.45 and 135.78 MHz). The trial met on seeds 1, 2 and 4 and missed clk_sdram on seed 3:

```
ERROR: Max frequency for clock '$glbnet$clk_sdram': 92.40 MHz (FAIL at 100.00 MHz)
PASS trial: committed seed 1 met, 2 of 3 other seeds met
```

The path ran from the SDRAM controller's reset copy through the `wr_ready` gate and the staging read-address adder of the write DMA, then through three LUTs that compare the read address with the write address, into a flop beside the staging RAM:

```
Info:   clk-to-q  0.40  0.40 Source u_sdram.rst_sdram_TRELLIS_FF_Q.Q
Info:    routing  4.51  4.90 Net rst_sdram_copy[0] (44,2) -> (107,38)
Info:    routing  2.07  7.69 Net u_sdram.u_sequencer.write_open_LUT4_C_Z_LUT4_D_1_Z[1] (107,38) -> (90,51)
Info:      logic  0.29  8.33 Source u_store.u_write.stage_read_address_CCU2C_S1_3$CCU2_COMB1.F
Info:      logic  0.18  9.19 Source u_store.u_write.staging.0.0_ADA6_LUT4_B.F
Info:      logic  0.18  9.83 Source u_store.u_write.staging.0.0_ADA9_LUT4_B_Z_LUT4_Z_2.F
Info:      logic  0.18 10.70 Source u_store.u_write.staging.0.0_DOA0_TRELLIS_FF_Q_1_DI_LUT4_Z.F
Info:      setup  0.00 10.82 Source u_store.u_write.staging.0.0_DOA0_TRELLIS_FF_Q_1.DI
```

The compare is yosys's emulation of the RTL's read-before-write order across the EBR's two ports (`memory_libmap` reported the staging RAM's write port as "non-transparent"). The burster reads only a half the filler has finished, so no read meets a write at its address. The staging RAM now carries `no_rw_check` (yosys then reports "don't care on collision"), and an assertion in the write DMA checks that no word taken by the SDRAM came from a read that met a write. With the filler allowed into a half being read (its `half_full` test removed in a copy of the RTL), the event-store unit testbench fails on that assertion in 32 of 33 tests; with the RTL as committed it passes 33 of 33. The same path had given r12's smallest clk_sdram figure (103.54 MHz, trial seed 3).

## Second round, commit 84b8ef6

This round also carries the template filter of r15 (rows summed in levels of at most three operands), so the trial's three filters are the rebuilt ones.

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | worst hold | place / route |
|---|---|---|---|---|---|---|
| release 1, 1 | 134.83 MHz | 105.63 | 114.27 | 91.02 | +0.108 ns | 146 s / 87 s |
| release 1, 2 | 149.10 | 106.21 | 113.11 | 91.90 | +0.027 ns | 122 s / 91 s |
| release 1, 3 | 148.92 | 125.80 | 120.37 | 95.43 | +0.108 ns | 118 s / 87 s |
| release 1, 4 | 138.62 | 109.89 | 109.90 | 92.04 | +0.108 ns | 107 s / 92 s |
| trial, 1 | 139.45 | 115.34 | 154.01 | 99.03 | +0.108 ns | 145 s / 275 s |
| trial, 2 | 126.73 | 114.10 | 117.86 | 89.21 | +0.027 ns | 179 s / 219 s |
| trial, 3 | 139.12 | 101.44 | 145.79 | 85.51 | +0.027 ns | 123 s / 201 s |
| trial, 4 | 138.52 | 122.49 | 128.65 | 92.01 | +0.108 ns | 139 s / 167 s |

clk_adc0 to 2 and clk_sys90 meet 120 MHz on every run (the lowest clk_adc figure is 358.42 MHz). Every seed of both builds finished routing, and hold is positive after the 0.3 ns clock-skew allowance on every run. `scripts/release_summary.py judge`:

```
PASS release1: committed seed 1 met, 3 of 3 other seeds met
PASS trial: committed seed 1 met, 3 of 3 other seeds met
```

Release 1 uses 22,224 LUTs, 23,527 FFs, 92 EBRs, 8 multipliers, 155 I/O and 4 PLLs (seed 1); the trial 26,411 LUTs, 29,316 FFs, 92 EBRs and 92 multipliers.

| part | release 1, seed 1: LUT / FF / EBR / MULT | trial, seed 1 |
|---|---|---|
| left strip (columns 2-39, rows 2-61) | 35% / 46% / 12 of 32 / 8 of 48 | 44% / 56% / 9 / 6 |
| right strip (105-124, 2-61) | 8% / 8% / 7 of 16 / 0 of 24 | 29% / 28% / 9 / 2 |
| bottom band (2-124, 62-93) | 18% / 20% / 45 of 104 | 8% / 13% / 46 |
| top strip (40-104, 2-6) | 55% / 66% | 33% / 49% |
| upper inner strip (40-104, 14-30) | 64% / 54% / 28 of 28 | 70% / 67% / 28 |
| lower inner strip (40-104, 47-54) | 86% / 70% | 79% / 72% |
| area (three bands) | 0% | 31% / 30% / 0 of 28 / 84 of 84 |

The trial's three filters use 45%, 19% and 45% of the LUTs of their shares; 1,653 trial cells (transport, pad stages and banks) are in the ring. No release-1 cell is in the area on any run.

`scripts/crossings.py` on release 1 seeds 1 to 4 and trial seed 1 lists every crossing as landing on a synchronizer, a handshake data register, the capture phase sampler, a delay-line control or an asynchronous reset input, each within its bound. The worst into clk_bus is 4.126 ns against 25 ns (seed 2, the clk_sys reset copy into the muon bridge's reset synchronizer), into clk_sdram 1.652 ns against 10 ns, into clk_sys 1.796 ns against 8.33 ns (the clk_sys reset's asynchronous input), and the clk_sys90 to clk_sys sampler hop 1.179 ns against 2.083 ns.

`scripts/crossings.py` checks where a crossing lands but not what drives it. A scan of the same reports for crossing nets whose driver is not a flop's Q found, on release-1 seed 1 and trial seed 1, the two asynchronous reset nets (`arst` of the clk_sys and clk_sdram reset trees, an OR of PLL lock and the reset request, into LSR pins) and four data nets into clk_bus synchronizers: the three configuration copies' `!valid` and `aux_alive` (`!status_aux_dead`). Each of the four is the inverse of one register in a LUT, which cannot glitch, so they are left as they are; the script does not flag such a driver.

## Worst paths

| run | clock | delay | logic / routing | cells | from | to | longest hop |
|---|---|---|---|---|---|---|---|
| release 1, 1 | clk_sys | 7.42 ns | 1.12 / 6.30 | 4 | muon `enable_early` copy | `stream_position` CE | 1.62 ns |
| release 1, 4 | clk_sys | 7.21 ns | 1.37 / 5.85 | 11 | capture chip C `sample` | merge `pmt[2].high_gain` multiplier | 5.02 ns |
| trial, 2 | clk_sys | 7.89 ns | 4.62 / 3.27 | 2 | trigger `tot_history` EBR output | `leaving` | 2.84 ns |
| release 1, 1 | clk_sdram | 9.47 ns | 3.18 / 6.29 | 24 | `written_q` | read DMA `available` | 1.09 ns |
| trial, 3 | clk_sdram | 9.86 ns | 2.41 / 7.44 | 12 | write DMA `burst_half` | write DMA `stage_index` | 2.14 ns |
| release 1, 4 | clk_aux | 9.10 ns | 1.40 / 7.70 | 4 | `rst_aux` | auxiliary PPS window counter (LSR) | 2.88 ns |

The three remaining kinds of limit are these. The trigger's time-over-threshold history EBR is read without its output register, and its clock-to-output (about 4.4 ns) leaves one LUT and one hop in the cycle; trial seed 2's 126.73 MHz is that path. In clk_sdram the write DMA's last-word compare uses `cmd_len`, a multiplexer of `half_words` by `burst_half` that the SDRAM sequencer also uses, so the path leaves the write DMA for the sequencer's columns and comes back (2.14 and 1.99 ns hops on trial seed 3), and the read DMA's `available` is a carry chain on `written_q` followed by four LUT levels. In clk_aux the auxiliary crossing's reset reaches the window counter's synchronous resets across the device. None of these was changed in this round.

`scripts/timing_census.py --clock clk_sys --limit 7.0` counts 16, 0, 0 and 11 endpoints later than 7.0 ns on release-1 seeds 1 to 4 and 1, 21, 3 and 1 on the trial, against 9 to 16 and 0 to 24 in r12.

## Before and after

| round | commit | clk_sys, release 1 seeds 1-4 | trial | lowest clk_sdram | routed |
|---|---|---|---|---|---|
| r12 | 6aedcfa | 135.56 / 128.24 / 135.23 / 136.35 | 133.56-144.51 | 103.54 (trial 3) | 4 of 4, trial 4 of 4 |
| r14, first round | 8d6de4f | 136.99 / 150.99 / 135.45 / 135.78 | 140.41-147.58 | 92.40, miss (trial 3) | 4 of 4, trial 4 of 4 |
| r14, second round | 84b8ef6 | 134.83 / 149.10 / 148.92 / 138.62 | 126.73-139.45 | 101.44 (trial 3) | 4 of 4, trial 4 of 4 |

## Event store out of context

`tb/unit/store/timing.sh` with seeds 1 to 4 on commit 84b8ef6 gave clk_sdram 132.96, 153.63, 157.75 and 145.56 MHz against the unit rule of 133 MHz, so seed 1 misses it by 0.04 MHz. Its path is the read DMA's single-word push into the skid RAM's data input, 1.29 ns of logic and 6.23 ns of routing, the last hop 2.77 ns to wherever the placer put the skid EBR. clk_sys reached 178.28 to 185.63 MHz against 160 MHz.

## Parts option

The option that holds each release-1 unit in its part of the ring (`FLOORPLAN_PARTS=1 bash flow/nextpnr.sh route`) was run once on the second round's netlist, seeds 1 and 2 side by side. Neither placed:

```
ERROR: Unable to find legal placement for cell 'u_store.u_write.burst_odd_LUT4_C_D_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_Z_7' of type 'TRELLIS_COMB' after 267868659 attempts, check constraints and utilisation.
```

The pre-place script gave 24,735 cells to the left strip, 15,291 to the bottom band and 2,820 to the right strip, and the write DMA's cell above is in the bottom band's share. The cause was not looked into further, and the option stays unused by the flow.

## Not run or not checked

- The worst paths above were read from nextpnr's one critical path per clock; only clk_sys was censused over every endpoint.
- The first round's release-1 and trial results other than trial seed 3 were not read beyond their summaries.
