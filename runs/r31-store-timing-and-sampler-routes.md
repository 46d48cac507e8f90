# r31: event store staging path and the phase-sampler routes, laid out and signed off once (release run of c786970)

## What changed

- 56d3df2: the write DMA compares the filler's sample index with the entry's pretrigger length on the address stage and carries the bit down the slot read pipeline beside the read (`stage_reference`), so the data stage between the slot RAM and the staging EBR only places it in the sample word. Trace and header output are unchanged: store unit tests 37 of 37, CI lists 33 of 33 and 22 of 22 (`make sim` on the working tree of c786970, before the release run). One coverage exclusion row moved with the three added lines.
- c786970: the write pointer's routes to the phase-sampler flops. `flow/place_samplers.py` now ranks sites within four tiles over the wires that DCO A's locked route leaves free and takes one target delay for all three chips, the target whose assignments spread least in the worst chip. A new pre-route step, `flow/sampler_routes.py`, routes the nine pointer nets whole on the fastest free paths (sampler sinks first) and locks them; a sampler more than 30 ps from its chip's middle is tried on up to six other sites, six rounds a chip. `scripts/round_trip_budget.py` fails a run whose routed pointer rows differ from the locked record; `scripts/io_budget.py` fails when the margin of one ROUND_TRIP for all three chips prints below -0.00 ns.

## Event store out of context

`tb/unit/store/timing.sh` with `SEEDS="1 2 3 4"`, clk_sys / clk_sdram / clk_bus in MHz, targets 160 / 133 / 53.3:

| seed | sources of b806074 | sources of 56d3df2 |
|---|---|---|
| 1 | 177.53 / 126.41 / 198.85 | 177.94 / 154.08 / 186.57 |
| 2 | 172.53 / 125.64 / 187.13 | 174.13 / 146.35 / 157.06 |
| 3 | 177.90 / 114.30 / 183.65 | 191.42 / 151.65 / 179.73 |
| 4 | 174.52 / 123.67 / 170.56 | 185.29 / 143.45 / 167.95 |

The script exits 1 on the sources of b806074 (every seed misses clk_sdram) and 0 on 56d3df2. Worst clk_sdram path of b806074, seed 3:

```
routing  0.69  1.09 Net u_write.stage_sample[70] (42,9) -> (43,9)
routing  0.38  1.65 Net u_write.reference_sample_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2] (43,9) -> (43,9)
routing  0.59  3.55 Net u_write.reference_sample_LUT4_Z_D[3] (43,9) -> (42,8)
routing  0.17  3.90 Net u_write.even_sample[13] (42,8) -> (42,8)
routing  4.54  8.62 Net u_write.staging_write_data[29] (42,8) -> (69,70)
1.60 ns logic, 7.14 ns routing
```

On 56d3df2 the staging path is the worst on no seed; the worst clk_sdram paths are the read DMA's request handling from the readout link (seeds 1 and 3, 6.2 and 6.6 ns), the write DMA's burst address (seed 2, 6.8 ns) and the skid buffer's EBR output (seed 4, 2.71 ns of route from the EBR at (75,70)). Resources: 2,715 LUT4 (2,745 before), 614 CCU2C (603), 3,861 flip-flops (3,875), 67 DP16KD.

## Phase-sampler routes: trials before the release run

All on the netlists of 56d3df2 (release 1 and release 2), seeds 1 to 4; the placement is the same in every trial of a seed, only the pre-route steps differ.

- Trial 1 (`make pnr-seeds`, `make pnr-release2-seeds`): sites by one common target, routes locked net by net, each net's samplers then its other sinks. One ROUND_TRIP margin on release 1 0.01 / 0.07 / 0.06 / 0.06 ns. Chip A's spread on release 1 seed 1 stayed 0.10 ns: two pointer bits leave tile (3,38) for the same sampler tile (5,37), and the second net found the fast wire taken (0.721 ns where 0.567 ns was ranked). Routed delays were 8 to 27 ps above the record written at bind time, because a pip's delay grows with the pips bound downhill of its source wire. Release 2 seed 2 missed clk_sdram (76.24 MHz) on the DROPPED_BY_RESET Gray decode.
- Trial 2: DCO A routed before the sampler move and its wires excluded from the ranking; all sampler sinks before any other sink. Release 1 seed 1 unchanged (0.01 ns).
- Trial 3 (the committed scripts): outlier samplers moved to other sites; the record gives each sink's delay over the finished tree. Release 1: 0.07 / 0.07 / 0.06 / 0.08 ns, half spreads 0.01 to 0.04 ns, chip margins 0.35 to 0.89 ns. Release 2: 0.08 ns on seed 1, -0.01 on seed 3 and -0.03 on seed 4, where chip A's sampler flops of the binary pointer bit find no free site near their pointer for two phases (0.72 to 0.80 ns against 0.52 to 0.58 for the other bits). The step takes about 7 minutes of each run.

The floor of `scripts/io_budget.py` on the eight routed runs of the release run of b806074, every one rejected:

```
io_budget: one ROUND_TRIP for all three chips has a margin of -0.13 ns, below the floor of -0.00 ns   (release 1, seed 1)
release 1 seeds 2 to 4: -0.10, -0.20, -0.06 ns; release 2 seeds 1 to 4: -0.11, -0.07, -0.01, -0.07 ns
```

## Release run of c786970

`RELEASE_WORK=/var/cache/feb-digitizer/release-work/w RELEASE_FULL_RUN_SECONDS=10200 make release`, started 10:30 UTC, ended 12:41 UTC: `release c786970ac7c2: PASS`. Generated summary and excerpts in `runs/release-c786970ac7c2/`. The place and route of every seed gave the same figures as trial 3 (same netlists, seeds and scripts).

| image, seed | clk_sys | clk_sdram | aux_clk | clk_bus | worst hold |
|---|---|---|---|---|---|
| release 1, 1 (committed) | 120.50 | 128.92 | 147.73 | 80.50 | +0.108 |
| release 1, 2 | 140.35 | 110.66 | 158.78 | 94.88 | +0.108 |
| release 1, 3 | 139.80 | 131.49 | 140.51 | 97.57 | +0.108 |
| release 1, 4 | 136.74 | 123.90 | 136.99 | 95.79 | +0.108 |
| release 2, 1 (committed) | 135.39 | 120.28 | 170.85 | 73.91 | +0.016 |
| release 2, 2 | 137.02 | 75.13 (miss) | 177.46 | 85.16 | +0.027 |
| release 2, 3 | 136.48 | 120.13 | 179.44 | 81.32 | +0.027 |
| release 2, 4 | 135.15 | 115.31 | 151.58 | 69.53 | +0.027 |

Judges: `PASS release1: committed seed 1 met, 3 of 3 other seeds met, 4 of 4 seeds placed`, `PASS release2: committed seed 1 met, 2 of 3 other seeds met, 4 of 4 seeds placed`. Release 2 seed 2 misses clk_sdram on the DROPPED_BY_RESET Gray decode (the path that missed on release 1 seed 4 of r30):

```
clk-to-q  0.40  0.40 Source u_bus_sdram_status.dropped_last_TRELLIS_FF_Q_15.Q
routing  1.51  1.91 Net u_bus_sdram_status.dropped_last[15] (68,30) -> (69,47)
2.56 ns logic, 10.76 ns routing (13 nets)
```

Release 1 seed 1 meets clk_sys with 0.03 ns: the muon unit's histogram sweep, `u_muon.sweep_bin[3]` (66,30) -> (68,47) and five more nets, 1.29 ns logic and 7.00 ns routing. Release 2 seed 1's worst clk_sdram path is the write DMA's `half_words` into the SDRAM sequencer's write-open compare (13 nets, 2.41 ns logic, 5.90 ns routing).

Round trip (`make round-trip-budget`, all eight runs):

| run | chip A route / middle / half spread | chip B | chip C | one ROUND_TRIP margin (io_budget) |
|---|---|---|---|---|
| release 1, 1 | 0.44-0.60 / 0.82-0.99 / 0.04 | 0.44-0.58 / 0.81-0.98 / 0.03 | 0.44-0.56 / 0.81-0.97 / 0.02 | 0.07 |
| release 1, 2 | 0.62-0.80 / 1.00-1.19 / 0.03 | 0.62-0.78 / 0.98-1.19 / 0.03 | 0.64-0.78 / 1.00-1.20 / 0.01 | 0.07 |
| release 1, 3 | 0.47-0.65 / 0.85-1.04 / 0.04 | 0.46-0.59 / 0.83-1.00 / 0.02 | 0.47-0.58 / 0.83-1.01 / 0.01 | 0.06 |
| release 1, 4 | 0.44-0.58 / 0.81-0.98 / 0.03 | 0.44-0.59 / 0.81-0.98 / 0.04 | 0.44-0.56 / 0.81-0.97 / 0.02 | 0.08 |
| release 2, 1 | 0.44-0.58 / 0.82-0.98 / 0.03 | 0.44-0.66 / 0.84-1.02 / 0.07 | 0.44-0.58 / 0.81-0.98 / 0.03 | 0.08 |
| release 2, 2 | 0.59-0.84 / 0.99-1.21 / 0.06 | 0.59-0.79 / 0.98-1.18 / 0.04 | 0.59-0.76 / 0.97-1.17 / 0.03 | 0.03 |
| release 2, 3 | 0.44-0.77 / 0.90-1.08 / 0.12 | 0.44-0.72 / 0.88-1.05 / 0.10 | 0.44-0.55 / 0.80-0.96 / 0.01 | -0.01 |
| release 2, 4 | 0.44-0.80 / 0.91-1.09 / 0.14 | 0.44-0.58 / 0.82-0.98 / 0.03 | 0.44-0.57 / 0.81-0.97 / 0.02 | -0.03 |

(b806074, the same columns for release 1 seed 1: 0.30-0.83 / 0.85-1.03 / 0.23, 0.30-0.57 / 0.74-0.90 / 0.10, 0.30-0.57 / 0.74-0.90 / 0.10, -0.13.)

```
Margin of each chip against one ROUND_TRIP of 80 for every run: release 1 seeds 1-4 chip A 0.55 / 0.35 / 0.49 / 0.57, release 2 0.56 / 0.31 / 0.38 / 0.35; chips B and C 0.62 to 0.89
Without corrections (releases 1.0 and 2.0), best ROUND_TRIP 79: worst chip margin -0.43 ns
worst chip margin 0.31 ns, chip A line-by-line margin 0.14 ns: PASS
```

On release 2 seeds 3 and 4 the outliers are chip A's sampler flops of the binary pointer bit (seed 3: `sample_180` at 0.766 ns; seed 4: `sample_180`, `sample_270`, `sample_90` at 0.726, 0.718, 0.795 ns) and chip B's `sample_90` of that bit on seed 3 (0.722 ns); the move step found no site that did better. The release step `io-budget` runs on release 1's committed seed (0.07 ns, PASS).

- Crossings PASS on all eight runs; worst elastic-buffer arrival (write clock to output included) 7.281 / 7.033 / 6.803 / 7.217 ns in release 1 and 6.860 / 6.607 / 6.836 / 7.335 ns in release 2, against 8.333 ns.
- Budgets of the committed seed: lanes 0.66, auxiliary 1.10, PPS 8.03, host bus 1.80, trigger 3.83, serial port 63.24 ns; round-trip lines against ROUND_TRIP 76 -3.62 / -3.27 / -3.34 ns; one ROUND_TRIP for all three chips 0.07 ns.
- Resources of release 2: 29,155 LUTs, 31,897 FFs, 92 EBRs, 92 multipliers; shape trigger 5,680 LUTs, 0 EBRs, 84 multipliers.
- Netlist smoke tests PASS, four-state runs 21 of 21 and 27 of 27; coverage 98.4% in release 1 (3,909 of 3,974, 44 tests) and release 2 (4,173 of 4,240, 58 tests), every test passing; flash images, empty constraints diff, 155 pins on the same bels, release 1.0's flash upgraded.
- Full-length runs: release 1 2,162 events, one wrap, 0 lost, 2,432 streams equal, rate check and the three slot tests PASS (94.3 min); release 2 2,140 events, 1,722 shape triggers (model 1,722), one wrap, 0 lost, 2,407 streams equal (128.6 min). Both equal r30's figures; the step times are longer because the trials' last two release-2 runs and the coverage builds shared the machine with them.

## Not done

- The DROPPED_BY_RESET Gray decode (release 2 seed 2 here, release 1 seed 4 in r30) and release 1 seed 1's thin clk_sys were read and left (README known issue 3).
- Release 2's seeds 3 and 4 keep a one-ROUND_TRIP margin below zero; clearing the tiles beside each pointer before placement or a pointer copy for the samplers was not tried.
- `flow/sampler_routes.py` repeats two small helpers of `flow/place_samplers.py` (the sampler name pattern and the port walk); both run in one pre-route script and could share them.
