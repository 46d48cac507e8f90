# r21: release run of both releases on ae2d8b7, and the full-length runs on this host

## What was run

`make release` (flow/release.sh) on commit ae2d8b7, in its own clone under `/var/cache` with every build folder empty, started 07:58 UTC on 2026-12-23 and ended at 09:55. `RELEASE_FULL_RUN_SECONDS=5400` bounded each full-length run to 90 minutes (reason below). The generated summary is `runs/release-ae2d8b77f9cb/summary.md`, the step excerpts beside it. ae2d8b7 has the RTL, `sim/` and `refmodel/` of ccc9325; its testbench differs from ccc9325 in the coverage, netlist and four-state scripts only.

Result: every step passes except the two full-length runs, which were stopped at the limit with no failure (`release ae2d8b77f9cb: FAIL`).

| step | result | minutes |
|---|---|---|
| synthesis, both releases | PASS | 2.9, 3.9 |
| release 1, seeds 1 to 4 | judge PASS: committed seed 1 met, 3 of 3 others met, 4 of 4 placed | 21.8 |
| release 2, seeds 1 to 4 | judge PASS: committed seed 1 met, 3 of 3 others met, 4 of 4 placed | 87.0 |
| crossings, all eight routed runs | PASS | 0.1 |
| interface budgets, seed 1 | every budget positive but the round trip (-8.88 ns, known issue 10) | 0.0 |
| flash image, release 1 in both regions | PASS | 0.5 |
| flash image, release 2 in the field region, release 1 as fallback | PASS, 1,088,696-byte bitstream, field image ends at 0x20AC31 | 0.6 |
| pins against release 1.0 | PASS: empty diff of `constraints/` against 35521b5e950b, all 155 pins on the same bels in both routed releases | 0.0 |
| ring and bands, every seed | PASS (tables in the summary) | 0.2 |
| resources, release 2 seed 1 | recorded (below) | 0.0 |
| release 1.0's flash image from its own commit | PASS; its seed 1 gives clk_sys 134.30 and clk_sdram 105.24 MHz, the figures of the release-1.0 run | 23.0 |
| upgrade of that image to release 2 through the flash bridge | PASS: 64 field sectors erased, 8,364 pages programmed, fallback, free region and jump table equal to the old image | 2.5 |
| netlist smoke test, release 1 / release 2 | PASS / PASS (`r2_shape_amplitude`) | 39.8 / 38.7 |
| four-state run, release 1 / release 2 | 14 of 14 / 20 of 20 | 2.1 / 2.7 |
| line coverage, release 1 | 98.3% (3,824 of 3,889 lines, 7 excluded), 33 of 33 tests | 36.1 |
| line coverage, release 2 | 98.2% (4,078 of 4,151 lines, 7 excluded), 44 of 44 tests, `rtl/shape` included | 65.6 |
| full-length run, release 1 | FAIL: stopped at 5,400 s at 520 ms of 2,150 ms, 557 events planned and in the model, 556 read, 625 streams compared, 0 failed; rate check and the three directed slot tests PASS | 90.0 |
| full-length run, release 2 | FAIL: stopped at 5,400 s at 310 ms, 290 events, 289 read, 325 streams compared, 0 failed; rate check PASS | 90.0 |

## Place and route

Excerpt of the summary (MHz, worst hold in ns):

| clock | r1 s1 | r1 s2 | r1 s3 | r1 s4 | r2 s1 | r2 s2 | r2 s3 | r2 s4 |
|---|---|---|---|---|---|---|---|---|
| clk_sys (120) | 143.78 | 137.10 | 136.18 | 140.43 | 131.56 | 129.05 | 137.16 | 137.08 |
| clk_sdram (100) | 129.18 | 124.36 | 133.74 | 107.50 | 130.16 | 121.95 | 122.61 | 114.38 |
| aux_clk (100) | 148.04 | 168.35 | 156.42 | 151.13 | 175.99 | 170.68 | 194.06 | 184.77 |
| clk_bus (40) | 92.50 | 96.54 | 91.73 | 96.35 | 80.70 | 78.40 | 71.92 | 76.23 |
| clk_adc0..2 (120), lowest | 403.88 | 477.33 | 441.11 | 403.88 | 407.00 | 398.88 | 364.03 | 394.79 |
| worst hold | +0.108 | +0.108 | +0.108 | +0.108 | +0.027 | +0.016 | +0.027 | +0.027 |

The release-1 figures equal those of the working-tree run of ccc9325, and the release-2 figures those of the working-tree run of the same RTL started at 06:38 (same netlist, byte for byte); seed 3 is the slow one in both: 5,923 s in the router in the working-tree run and 3,913 s in the release (seeds 1, 2 and 4: 502 to 645 s), most of it in the last 3,000 of 221,000 iterations, with 34 to 90 overused wires left, so the release-2 seeds step took 87 minutes against 22 for release 1. This is the routing stall of known issue 13, now on a committed netlist.

Worst clk_sys path of each release-2 seed, from `pnr.log`: seed 1 photomultiplier 3's filter row sum into its hit flop (2.69 ns logic, 4.91 ns routing); seeds 2 and 4 the `tot_history` block RAM read into `leaving` (4.62 ns logic, 3.13 and 2.67 ns routing, as in r20); seed 3 `trig_accept` (2.06 ns logic, 5.23 ns routing). The seed-3 path of r20 (reset select ahead of the SHAPE_STRETCH clamp) is gone after ccc9325. No clock misses, so no ten-path list is given.

Crossings, release 2 seed 1, largest routed delay into each domain: clk_bus to clk_sys 4.284 ns against 8.333 ns (asynchronous assertion of a reset copy), clk_bus to clk_sdram 2.955 ns against 10 ns, clk_sys to aux_clk 2.986 ns against 10 ns, clk_sys90 to clk_sys 0.999 ns against 2.083 ns.

## Resources, release 2 seed 1

| part | LUTs | flip-flops | EBRs | multipliers |
|---|---|---|---|---|
| shape_trigger (cells held in the area) | 4,887 | 6,315 | 0 | 84 |
| shape_store (in the bus unit) | 1,078 | 309 | 0 | 0 |
| whole image | 28,857 | 31,699 | 92 | 92 |

Shape trigger 5,965 LUTs (4,887 + 1,078), 6,624 flip-flops, 0 EBRs and 84 multipliers against the estimate of 19,500 / 12 / 84 (0.31, 0.00, 1.00); the image 28,857 LUTs, 92 EBRs and 92 multipliers against the units' sum 2,800 + 4,800 + 7,000 + 2,000 + 3,000 + 3,900 + 2,500 + 19,500 = 45,500 LUTs, 0 + 0 + 4 + 64 + 20 + 8 + 4 + 12 = 112 EBRs and 0 + 8 + 0 + 0 + 0 + 0 + 0 + 84 = 92 multipliers (0.63, 0.82, 1.00). A LUT is one TRELLIS_COMB cell; the architecture gives no flip-flop estimate. Device share 34.5% of the LUTs, 37.9% of the flip-flops, 44.2% of the EBRs, 59.0% of the multipliers.

## Why the full-length runs were bounded

On this host the rate build simulates far slower than on the host of the release-1.0 run (9,869 s for the whole release-1 step there). Measured from the progress lines of the runs of this session, with 4 to 18 other jobs on the 15 cores: release 1 at 5 to 7.8 ms of simulated time per minute, release 2 at 3 to 5.1 ms per minute, so 2,150 ms take about 4.6 to 7 hours (release 1) and 7 to 12 hours (release 2). An unbounded release run would not have ended inside the session; the bound lets the rest of the release be recorded, and the bounded steps fail.

Two measurements for the next attempt:

- A `--threads 4` build of the release-2 rate build simulated 10 ms of the run in 5.5 minutes, bring-up included, slower than the one-thread build.
- A one-thread build with `--prof-cfuncs` and gprof (16 ms of the release-2 rate run, 377 s) spent 38% of its time in `_eval_act`, 12% in the trigger evaluation and 8% in `_eval_nba`; `_eval_act` ran 31.2 million times in 16 ms, about 16 times per clk_sys cycle, so the cost is the number of distinct event times of the free-running clocks and delayed inputs, not the logic of one cycle. The SDRAM input-delay models (`DELAYG` on the DQ pads) are the largest single term after those (673 million calls of one of their functions). The rate build already holds the system PLL and the chips' clocks still; the auxiliary clock and the SDRAM read-data delays are not on the clock grid.

## Full-length runs from the working tree

Both full-length runs were also started at 06:35 and 06:36 (`make full-run`, `make full-run-release2`) from the working tree of this checkout, whose RTL and testbench are those of ae2d8b7 (rtl/, sim/, refmodel/ of ccc9325, the testbench changes then uncommitted and committed unchanged in 2561ce8). Their state at the time of this record:

| run | simulated | events planned / in the model / read | streams compared | failed |
|---|---|---|---|---|
| release 1, 09:40 | 1,080 ms of 2,150 | 1,108 / 1,108 / 1,107 | 1,245 | 0 |
| release 2, 09:40 | 670 ms of 2,150 | 667 / 667 / 665 | 748 | 0 |

Release 1 finished before 12:18 UTC and passed: rate check, the three directed slot tests, and the 2,150 ms run (19,167 s wall time, 117.96 us/s):

```
rate result: window 2150.053 ms, triggers planned 2161 (443 auxiliary), accepted 2161, holdoff 0
rate result: events written 2161, ring wraps 1, lost 0 (model 0), loss ratio 0.00e+00
rate result: sequential reads 2161 complete, 0 failed; inside requests 270 of 270 complete; outside requests 61 of 61 refused
rate result: events compared 2431, failed 0, port words 39912219
rate result: write 33.00 MB/s, read 37.13 MB/s, bus selected 48.5% of 86002138 cycles
rate result: copies 2161, mean 99.7 us, longest 120.9 us; sdram copy 10.0%, read 46.3% of cycles
rate result: longest request to first word 0.47 us, to first header word 1.82 us (event 500)
sdram: 298480 activates, 19953648 reads, 17737488 writes, 286690 refreshes, 0 violations
PASS rate_run
```

These are the figures of release 1.0's run, event for event. Release 2 had reached 1,430 ms at 12:18 UTC (1,465 events planned and in the model, 1,465 read, 1,648 streams compared, 0 failed) and cannot finish inside the session.
