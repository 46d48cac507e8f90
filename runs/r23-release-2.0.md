# r23: release run of 489c6e1, release 2.0

## What was run

`make release` (flow/release.sh) on commit 489c6e1, in its own clone under `/var/cache` with every build folder empty, started 13:11 UTC on 2026-12-23 and ended at 15:52 with `release 489c6e1d75c9: PASS`. `RELEASE_FULL_RUN_SECONDS=16000` bounded each full-length run; neither came near it (125.5 and 155.9 minutes for the two steps). The generated summary is `runs/release-489c6e1d75c9/summary.md`, with the step excerpts and both placement pictures beside it.

489c6e1 has the RTL of ae2d8b7 (and of ccc9325). It differs from ae2d8b7 in the rate build of the top-level testbench and in two primitive models (r22): the MULT18X18D registers take their CLKn pin by constant selection, and the PLL model awaits its start on an event control. Both serve every build, so the coverage, netlist and four-state runs of this release ran on them; the place-and-route figures are those of r21 to the last digit, as the RTL, constraints and options are the same.

A CI run (`.ci/run`, empty HOME) on a clean clone of 489c6e1 passed beside the release run in 24 min 41 s: every step, CI lists of both releases 22 of 22 and 8 of 8, planted faults 11 caught and 2 equivalent.

## Steps

| step | result | minutes |
|---|---|---|
| synthesis, both releases | PASS | 2.1, 2.6 |
| release 1, seeds 1 to 4 | judge PASS: committed seed 1 met, 3 of 3 others met, 4 of 4 placed | 23.5 |
| release 2, seeds 1 to 4 | judge PASS: committed seed 1 met, 3 of 3 others met, 4 of 4 placed | 92.5 |
| crossings, all eight routed runs | PASS | 0.1 |
| interface budgets, seed 1 | every budget positive but the round trip (-8.88 ns, known issue 10) | 0.0 |
| flash image, release 1 in both regions | PASS, 949,831-byte bitstream | 0.6 |
| flash image, release 2 in the field region, release 1 as fallback | PASS, 1,088,696-byte bitstream, field image ends at 0x20AC31 | 0.6 |
| pins against release 1.0 | PASS: empty diff of `constraints/` against 35521b5e950b, all 155 pins on the same bels in both routed releases | 0.0 |
| ring and bands, every seed | PASS (tables in the summary) | 0.2 |
| resources, release 2 seed 1 | recorded (below) | 0.0 |
| release 1.0's flash image from its own commit | PASS | 26.4 |
| upgrade of that image to release 2 through the flash bridge | PASS: 64 field sectors erased, 8,364 pages programmed, fallback, free region and jump table equal to the old image | 2.6 |
| netlist smoke test, release 1 / release 2 | PASS / PASS (`r2_shape_amplitude`) | 41.5 / 42.5 |
| four-state run, release 1 / release 2 | 14 of 14 / 20 of 20 | 2.3 / 2.6 |
| line coverage, release 1 | 98.3% (3,824 of 3,889 lines, 7 excluded), 33 of 33 tests | 36.6 |
| line coverage, release 2 | 98.2% (4,078 of 4,151 lines, 7 excluded), 44 of 44 tests, `rtl/shape` included | 65.2 |
| full-length run, release 1 | PASS: rate check, three directed slot tests, 2,150 ms run | 125.5 |
| full-length run, release 2 with shape triggers | PASS: rate check, 2,150 ms run | 155.9 |

## Place and route

| clock | r1 s1 | r1 s2 | r1 s3 | r1 s4 | r2 s1 | r2 s2 | r2 s3 | r2 s4 |
|---|---|---|---|---|---|---|---|---|
| clk_sys (120) | 143.78 | 137.10 | 136.18 | 140.43 | 131.56 | 129.05 | 137.16 | 137.08 |
| clk_sdram (100) | 129.18 | 124.36 | 133.74 | 107.50 | 130.16 | 121.95 | 122.61 | 114.38 |
| aux_clk (100) | 148.04 | 168.35 | 156.42 | 151.13 | 175.99 | 170.68 | 194.06 | 184.77 |
| clk_bus (40) | 92.50 | 96.54 | 91.73 | 96.35 | 80.70 | 78.40 | 71.92 | 76.23 |
| clk_adc0..2 (120), lowest | 477.33 | 477.33 | 441.11 | 403.88 | 407.00 | 398.88 | 364.03 | 394.79 |
| worst hold (ns) | +0.108 | +0.108 | +0.108 | +0.108 | +0.027 | +0.016 | +0.027 | +0.027 |

Release 2 seed 3 again took the longest in the router; the release-2 seed step took 92.5 minutes against 87.0 in r21.

## Full-length runs

Both ran the rate build of r22 (capture outputs forced, one thread) at 1,000 Poisson triggers a second, 20% auxiliary, for 2,150 ms. Release 2 sets six equal taps and a shape threshold of 2,110 on every photomultiplier and enables shape triggers beside T1 and the auxiliary triggers. Every stream read was compared with the reference model word for word, and the counters with the model's.

Release 2, `build/fullrun-r2/rate/logs/1-rate_run.log` of the clone (7,775 s, 276.7 us of simulated time a second):

```
[2150450567000] counters: accepted 2092 lost 0 holdoff 1203, model lost 0
[2150451167000] SHAPE_COUNT 1680
[2150456167000] rate result: window 2150.182 ms, triggers planned 2093 (412 auxiliary), accepted 2092, holdoff 1203
[2150456167000] rate result: events written 2092, ring wraps 1, lost 0 (model 0), loss ratio 0.00e+00
[2150456167000] rate result: sequential reads 2092 complete, 0 failed; inside requests 261 of 261 complete; outside requests 55 of 55 refused
[2150456167000] rate result: events compared 2353, failed 0, port words 38631609
[2150456767000] rate result: shape triggers 1680 (model 1680) of 2092 accepted
[2150456767000] rate result: write 31.94 MB/s, read 35.93 MB/s, bus selected 47.0% of 86007300 cycles
[2150456767000] rate result: capture view 200000 cycles compared, 0 differ
[2150456767000] rate result: free slots at accept 0:0 1:2 2:17 3:194 4:1879
[2150456767000] rate result: copies 2092, mean 99.1 us, longest 119.9 us; sdram copy 9.6%, read 45.1% of cycles
[2150456767000] rate result: data port time-outs 1
[2150456767000] rate result: longest request to first word 0.50 us, to first header word 1.75 us (event 504)
[2150456767000] rate result: port resynchronized 0 times, 0 words drained
[2150456767000] sdram: 288925 activates, 19313424 reads, 17171136 writes, 286708 refreshes, 0 violations
PASS rate_run
```

Release 1, `build/fullrun/rate/logs/1-rate_run.log` (6,222 s, 345.9 us a second):

```
[2150521242000] counters: accepted 2138 lost 0 holdoff 0, model lost 0
[2150526242000] rate result: window 2150.259 ms, triggers planned 2139 (401 auxiliary), accepted 2138, holdoff 0
[2150526242000] rate result: events written 2138, ring wraps 1, lost 0 (model 0), loss ratio 0.00e+00
[2150526242000] rate result: sequential reads 2138 complete, 0 failed; inside requests 267 of 267 complete; outside requests 58 of 58 refused
[2150526242000] rate result: events compared 2405, failed 0, port words 39485348
[2150526242000] rate result: write 32.64 MB/s, read 36.73 MB/s, bus selected 48.0% of 86010369 cycles
[2150526242000] rate result: copies 2138, mean 99.1 us, longest 120.1 us; sdram copy 9.9%, read 46.1% of cycles
[2150526242000] rate result: longest request to first word 0.50 us, to first header word 1.80 us (event 1863)
[2150526242000] sdram: 295295 activates, 19740240 reads, 17548704 writes, 286717 refreshes, 0 violations
PASS rate_run
```

In both runs one planned trigger was not accepted (2,093 planned, 2,092 accepted; 2,139 and 2,138); TRIGGER_COUNT and HOLDOFF_COUNT equal the model's (the test fails otherwise), so the design and the model agree on it; why that trigger gave no event of its own was not looked up. Release 2 counts 1,203 triggers in holdoff against 0 in release 1, also equal to the model's; the run did not record which trigger types they were. The single data-port time-out of each run is the one of the bring-up, before the rate window (cycle 27,427 in release 2 and 27,454 in release 1, both before cycle 27,817 and 27,844 where the bring-up ended).

## Resources, release 2 seed 1

Shape trigger 5,965 LUTs (4,887 held in the area, 1,078 in the coefficient store), 6,624 flip-flops, 0 EBRs, 84 multipliers against the estimate of 19,500 / 12 / 84; whole image 28,857 LUTs, 31,699 flip-flops, 92 EBRs, 92 multipliers against the units' sum of 45,500 / 112 / 92 (2,800 + 4,800 + 7,000 + 2,000 + 3,000 + 3,900 + 2,500 + 19,500 LUTs; 0 + 0 + 4 + 64 + 20 + 8 + 4 + 12 EBRs; 0 + 8 + 0 + 0 + 0 + 0 + 0 + 84 multipliers), 34.5% of the device's LUTs. The figures are those of r21.

## Not run or not met

- The round-trip budget of chip A stays negative (known issue 10); it is reported by the budget step and is not a release gate.
- The release ran once, on one host; no other host repeated it.
