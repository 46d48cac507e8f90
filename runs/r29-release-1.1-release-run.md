# r29: release run of 93abffe, release 1.1 and its release 2 signed off

## What ran

`RELEASE_WORK=/var/cache/feb-digitizer/release-work/w RELEASE_FULL_RUN_SECONDS=10200 make release` on commit 93abffe, which flow/release.sh cloned afresh with every build folder empty. 93abffe has the RTL, constraints and nextpnr options of 7dfb7cb, whose release run (r28) failed three steps; the commits between them mend those steps outside the RTL: the rate check's testbench name (82712c6), two coverage exclusion lines (1b1c8ac) and the sampler placement step's handling of a flop without a site (3f3b396, 1de7b64). The run started at about 22:56 UTC and ended at 01:09 UTC (about 2 h 13 min, the release-2 full-length run the longest branch). The generated summary and the step excerpts are in `runs/release-93abffe615f0/`.

```
full-run         PASS    5651 s
full-run-release2 PASS    7694 s
release1.0-flash PASS     656 s
pnr-seeds        PASS     807 s
pnr-release2-seeds PASS    2124 s
pnr-judge        PASS      10 s
release2-judge   PASS      14 s
crossings        PASS      20 s
round-trip       PASS       4 s
pins             PASS       0 s
ring             PASS      10 s
flash-upgrade    PASS     112 s
gatesim          PASS     977 s
xcheck           PASS     254 s
cover            PASS    1863 s
gatesim-release2 PASS    1421 s
xcheck-release2  PASS     286 s
cover-release2   PASS    3121 s
release 93abffe615f0: PASS, summary in runs/release-93abffe615f0/summary.md
```

## Place and route

Both judges pass with the committed seed and 3 of 3 other seeds met (MHz; hold in ns):

| image, seed | clk_sys | clk_sdram | aux_clk | clk_bus | worst hold |
|---|---|---|---|---|---|
| release 1, 1 (committed) | 146.99 | 130.77 | 152.81 | 90.31 | +0.027 |
| release 1, 2 | 141.38 | 133.96 | 162.39 | 95.19 | +0.108 |
| release 1, 3 | 141.50 | 129.48 | 159.18 | 96.26 | +0.108 |
| release 1, 4 | 134.90 | 127.32 | 130.33 | 92.09 | +0.108 |
| release 2, 1 (committed) | 132.91 | 100.88 | 164.77 | 75.20 | +0.027 |
| release 2, 2 | 141.14 | 112.73 | 180.12 | 75.63 | +0.027 |
| release 2, 3 | 139.86 | 103.62 | 178.44 | 78.81 | +0.108 |
| release 2, 4 | 139.88 | 105.16 | 178.57 | 71.95 | +0.108 |

Release 1 and release 2 seeds 1 and 2 repeat r28's figures exactly, and release 2 seeds 3 and 4 repeat those of the clean clone of 1de7b64 in r28. On release 2's seeds 3 and 4 the sampler step left one chip on the placer's sites:

```
place_samplers: chip 0, 12 sampler flops placed, left on the placer's sites, 5 in or next to their pointer's tile, fastest path 0.495 to 0.979 ns
place_samplers: chip 1, 12 sampler flops placed, left on the placer's sites, 7 in or next to their pointer's tile, fastest path 0.369 to 0.794 ns
```

Release 2's committed seed meets clk_sdram with 0.09 ns on the read DMA's availability compare (README known issue 3).

## Crossings, round trip, budgets

`make crossings-all`: PASS on all eight routed runs. Worst elastic-buffer arrival (the report's arrival plus 0.717 ns) 7.055 / 7.097 / 7.111 / 7.280 ns in release 1 and 7.480 / 7.398 / 7.129 / 7.102 ns in release 2, against one clk_sys period, 8.333 ns; each is above 3/4 of a period, which the drift case needs (README known issue 20).

`make round-trip-budget` over the eight runs:

```
| release2-seed3 | 0.14 | 0.54 | 0.78 |
| release2-seed4 | 0.34 | 0.67 | 0.78 |
Without corrections (releases 1.0 and 2.0), best ROUND_TRIP 79: worst chip margin -0.56 ns
worst chip margin 0.14 ns, chip A line-by-line margin 0.14 ns: PASS
```

Corrections derived -2 / 0 / 0, the reset value. `make io-budget` on the committed seed of release 1: ADC lanes 0.66 ns, auxiliary inputs 1.48, PPS 7.98, host bus 1.84, trigger output 3.83, ADC serial port 63.36; the round-trip lines against the reset value ROUND_TRIP 76 are -3.62 / -3.27 / -3.32 ns (README known issue 10), and `margin: one ROUND_TRIP for all three chips -0.00` (known issue 21).

## Simulations

- Netlist smoke tests `smoke` and `r2_shape_amplitude` PASS; four-state runs 21 of 21 and 27 of 27.
- Coverage: release 1 98.4% of rtl/ lines (3,884 of 3,949, 7 excluded), 41 of 41 tests passing; release 2 98.4% (4,148 of 4,215, 7 excluded), 55 of 55, every file of `rtl/shape` 100%.
- Full-length runs, both to their end:

```
release 1: window 2150.076 ms, triggers planned 2162 (437 auxiliary), accepted 2162, holdoff 0
           events written 2162, ring wraps 1, lost 0 (model 0), loss ratio 0.00e+00
           sequential reads 2162 complete, 0 failed; inside requests 270 of 270 complete; outside requests 60 of 60 refused
           events compared 2432, failed 0; write 33.01 MB/s, read 37.14 MB/s, bus selected 48.5%
           capture view 200000 cycles compared, 0 differ; copies 2162, mean 99.1 us, longest 121.0 us
           sdram: 0 violations; rate_run_claim_sweep_pmt, rate_run_claim_sweep_aux, rate_run_aux_history PASS
release 2: window 2151.317 ms, triggers planned 2140 (418 auxiliary), accepted 2140, holdoff 1193
           events written 2140, ring wraps 1, lost 0 (model 0); shape triggers 1722 (model 1722)
           events compared 2407, failed 0; inside requests 267 of 267, outside 58 of 58 refused
           write 32.66 MB/s, read 36.74 MB/s, bus selected 48.1%; sdram: 0 violations
```

The rate checks (real capture, PLL and pads, 0.4 ms) passed in both releases inside the steps.

## Not run or not met

- The elastic buffer's drift case and one ROUND_TRIP for all three chips with half an eighth of rounding (-0.00 ns) stay open (README known issues 20 and 21); no design change for either is in this run.
- Only the committed seed of release 1 was budgeted for the interfaces, as in every earlier release run.
