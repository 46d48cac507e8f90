# r16: two rounds after the PPS window fixes, with the crossing drivers checked

Two rounds on one machine, each `make pnr-seeds` and `make pnr-trial-seeds` side by side (synthesis of both builds, then seeds 1 to 4 of each), with unit testbenches, simulations and later the full-length run beside them. The post-route step now writes the driver of every net (`drivers.tsv`), and `scripts/crossings.py` checks it.

## First round, commit 3a0d9a6

The RTL of r14 with one change in the PPS window: a late limit (period plus window) of exactly 2^27 no longer flags a missing pulse at the saturated count. The netlist changed by a few LUTs, and the placement with it.

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | worst hold |
|---|---|---|---|---|---|
| release 1, 1 | 142.65 MHz | 107.85 | 110.72 | 93.52 | +0.108 ns |
| release 1, 2 | 140.13 | 123.21 | 124.05 | 93.51 | +0.108 ns |
| release 1, 3 | 137.06 | 101.40 | 149.01 | 88.28 | +0.108 ns |
| release 1, 4 | 136.22 | 129.15 | 119.15 | 94.54 | +0.108 ns |
| trial, 1 | 145.10 | 112.20 | 108.48 | 92.17 | +0.027 ns |
| trial, 2 | 138.20 | **97.93** | 105.46 | 88.07 | +0.027 ns |
| trial, 3 | 138.22 | 123.18 | 101.91 | 92.36 | +0.108 ns |
| trial, 4 | 140.61 | 104.89 | 114.36 | 93.62 | +0.027 ns |

Trial seed 2 missed clk_sdram. Its path is the one of r14's first round, without the collision logic that r14 removed: the SDRAM controller's reset copy, placed beside its synchronizer, crosses the device into the reset gate of `wr_ready`, which the write DMA adds to its staging read address.

```
Info:   clk-to-q  0.40  0.40 Source u_sdram.rst_sdram_TRELLIS_FF_Q.Q
Info:    routing  5.61  6.01 Net rst_sdram_copy[0] (16,9) -> (115,44)
Info:      logic  0.18  6.19 Source u_sdram.u_sequencer.write_open_LUT4_C.F
Info:    routing  1.55  7.95 Net u_sdram.u_sequencer.write_open_LUT4_C_Z_LUT4_D_Z[1] (115,44) -> (111,35)
Info:      logic  0.33  8.80 Source u_store.u_write.stage_read_address_CCU2C_S0$CCU2_COMB0.F
Info:    routing  1.24 10.04 Net u_store.u_write.stage_read_address[8] (112,35) -> (111,22)
Info:      setup  0.17 10.21 Source u_store.u_write.staging.0.0.ADB13
Info: 1.78 ns logic, 8.43 ns routing
```

The gate is needed on `wr_ready` itself, because the controller's interface forbids a word in a reset cycle, but the look-ahead address does not need it: a word read ahead in the first cycle of a reset is never used, because the write DMA is reset in the same cycle and starts its next burst from `B_IDLE`. The sequencer now also gives `wr_open`, the registered write window without the gate, and the write DMA takes its look-ahead address from it. Store 33 of 33, SDRAM 9 of 9 and the top-level CI list 22 of 22 pass.

The same commit range also makes PPS_LATCH take the count on every accepted edge, a first edge and a reacquisition included, as the timestamp section gives; the RTL took it only for an edge inside the window.

## Second round, commit 989277f

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | worst hold | placement / routing |
|---|---|---|---|---|---|---|
| release 1, 1 | 137.46 MHz | 116.24 | 119.98 | 89.61 | +0.108 ns | 314 s / 178 s |
| release 1, 2 | 139.04 | 109.22 | 120.82 | 97.35 | +0.108 ns | 380 s / 136 s |
| release 1, 3 | 141.92 | 126.06 | 130.50 | 93.84 | +0.108 ns | 315 s / 108 s |
| release 1, 4 | 139.06 | 126.52 | 100.99 | 96.48 | +0.108 ns | 342 s / 103 s |
| trial, 1 | 132.14 | 123.14 | 126.42 | 91.58 | +0.108 ns | 345 s / 345 s |
| trial, 2 | 145.45 | 113.58 | 144.24 | 90.50 | +0.108 ns | 444 s / 212 s |
| trial, 3 | no legal placement | | | | | |
| trial, 4 | 134.16 | 117.99 | 121.73 | 94.03 | +0.108 ns | 322 s / 201 s |

Placement is the HeAP time plus the annealing time. clk_adc0 to 2 and clk_sys90 meet 120 MHz on every routed run (the lowest clk_adc figure is 388.95 MHz). `scripts/release_summary.py judge`:

```
PASS release1: committed seed 1 met, 3 of 3 other seeds met
PASS trial: committed seed 1 met, 2 of 3 other seeds met
problem: build/trial/seed3: nextpnr did not finish normally (unrouted or stopped)
```

The clk_sdram minimum rose from 101.40 to 109.22 MHz in release 1 and from 97.93 to 113.58 MHz in the trial. The lowest margin of the round is clk_aux on release-1 seed 4, 100.99 MHz, on the path that r14 named: the auxiliary reset into the sample crossing's write-accept LUT at (106,31), then 3.09 ns back to the window counter's reset at (51,17), 8.50 ns of routing in all. It was not changed.

Trial seed 3 stopped in placement:

```
ERROR: Unable to find legal placement for cell 'u_muon.g_channel[0].u_channel.line[0]_TRELLIS_FF_Q_214' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

A seed that does not finish is a miss. The same netlist and seed were placed once more outside the flow with `--placer-heap-cell-placement-timeout 0`, which removes the legaliser's attempt limit, and placement then finished, so the limit is the number of attempts, not a full region; the committed options were not changed. The routed figures of that probe are given below.

Release 1 uses 22,239 LUTs, 23,527 FFs, 92 EBRs, 8 multipliers, 155 I/O and 4 PLLs (seed 1); the trial 26,490 LUTs, 29,316 FFs, 92 EBRs and 92 multipliers.

| part | release 1, seed 1: LUT / FF / EBR / MULT | trial, seed 1 |
|---|---|---|
| left strip | 35% / 41% / 10 of 32 / 8 of 48 | 39% / 49% / 12 / 6 |
| right strip | 15% / 12% / 8 of 16 / 0 of 24 | 22% / 18% / 6 / 2 |
| bottom band | 16% / 23% / 57 of 104 | 17% / 24% / 46 |
| top strip | 25% / 31% | 33% / 54% |
| upper inner strip | 70% / 58% / 17 of 28 | 57% / 51% / 28 |
| lower inner strip | 93% / 78% | 75% / 66% |
| area | 0 cells | 31% / 30% / 0 of 28 / 84 of 84 |

## Crossings

`scripts/crossings.py` passes on release-1 seeds 1 to 4 and trial seeds 1, 2 and 4 of this round, and on all eight runs of the first round. Every crossing lands on a synchronizer, an `xfer_` register, the capture sampler, a delay-line control or an asynchronous reset input, and every crossing net is driven by a flop or by a LUT of one flop, except the two reset gates that the script lists:

```
reset gate: u_clock.sdram_reset.arst, LUT of 2 inputs (pll0_lock u_clock.sdram_reset.arst_LUT4_Z_D[1])
reset gate: u_clock.sys_reset.arst, LUT of 2 inputs (pll0_lock u_clock.sys_reset.arst_LUT4_Z_D[1])
```

The LUTs of one flop are the four inverters that r14 found by hand (the three configuration copies' `!valid` and `aux_alive`). The worst routed delays of the second round, by destination: 2.40 ns into clk_sys and 2.65 ns into clk_adc0 to 2 against 8.33 ns, 2.65 ns into clk_aux and 2.16 ns into clk_sdram against 10 ns, 4.71 ns into clk_bus against 25 ns, and the clk_sys90 to clk_sys sampler hop 1.19 ns against 2.083 ns.

## Not checked

- The placement pictures (`runs/placement.png`, `runs/placement-trial.png`) are of seed 1 of the second round; no other seed was drawn.
- The first round's trial seed 2 path was not run again on the second round's netlist with that seed's placement, since the placement changed with the netlist; the second round's clk_sdram figures are the evidence.

## Probe: trial seed 3 without the legaliser's attempt limit

The same netlist, seed 3, the committed options plus `--placer-heap-cell-placement-timeout 0`, run by hand outside the flow (`build/probe/trial3b`):

| clk_sys | clk_sdram | clk_aux | clk_bus | worst hold | placement / routing |
|---|---|---|---|---|---|
| 137.34 MHz | 105.82 | 130.28 | 89.02 | +0.108 ns | 315 s / 738 s |

`scripts/crossings.py` passes on it. It is a probe of the cause, not a result of the flow, so the verdict of the round stays 2 of 3 other trial seeds.

## Event store out of context

`tb/unit/store/timing.sh` with seeds 1 to 4 on commit 989277f gave clk_sdram 137.36, 122.96, 131.75 and 108.19 MHz against the unit rule of 133 MHz (r14 on 84b8ef6: 132.96, 153.63, 157.75, 145.56), and clk_sys 175.53 to 185.74 MHz against 160 MHz. Seeds 1, 2 and 4 end on the read DMA's single-word push into the skid RAM's data input, the path of r14's seed 1, with 6.17 to 7.95 ns of routing, the last hop 3.60 ns on seed 4 to where the placer put the skid EBR. Seed 3 ends on the slot RAM's read data into the write DMA's staging RAM. Neither path was changed by this round's commits, which touch only the staging RAM's read address, so the spread is the placement of the two EBRs out of context. It was not fixed in this round.
