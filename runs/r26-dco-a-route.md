# r26: per-chip round trip and DCO A's route

## Why

Chip A's DCO enters on ball N6, whose dedicated PLL input belongs to PLL0, so it reaches PLL1 at the upper-right corner over general routing. Releases 1.0 and 2.0 had one ROUND_TRIP for all three chips, and chip A's round trip is about 0.75 cycle longer than those of B and C for equal board delays, so no setting kept all three within the capture's tolerance of 3/8 cycle less d (2.92 ns with d = 0.2 ns assumed). The first fix (commit dba7655) gave each chip its own correction in eighths of a cycle (ROUND_TRIP_CHIP, chip A +6 at reset). `scripts/round_trip_budget.py` then computed the budget of every chip over every routed run.

## Router's own route (commit 60d6b15, RTL of release 2.0)

Both releases on seeds 1 to 4 (`make pnr-seeds`, `make pnr-release2-seeds` in a clean worktree), then `make round-trip-budget`:

```
| run | chip A | chip B | chip C | chip A offset |
| release1-seed1 | 6.29 to 6.79 | 0.25 | 0.25 | 6.30 |
| release2-seed1 | 6.97 to 7.68 | 0.25 | 0.25 | 7.08 |
| release1-seed2 | 6.29 to 6.79 | 0.25 | 0.25 | 6.30 |
| release2-seed2 | 6.49 to 7.12 | 0.25 | 0.25 | 6.56 |
| release1-seed3 | 6.29 to 6.79 | 0.25 | 0.25 | 6.30 |
| release2-seed3 | 6.74 to 7.32 | 0.25 | 0.25 | 6.78 |
| release1-seed4 | 6.34 to 6.87 | 0.25 | 0.25 | 6.36 |
| release2-seed4 | 6.57 to 7.15 | 0.25 | 0.25 | 6.62 |
worst chip margin -0.11 ns, chip A line-by-line margin 0.65 ns: FAIL: worst margin -0.11 ns
```

With the correction of +6 eighths, chip A's offset from chips B and C spread over 0.78 ns between the runs, because release 2 fills the middle of the device and the router detours DCO A around it. One board setting (ROUND_TRIP 80) then left release 1's chip A 0.11 ns outside the tolerance, while release 2's were inside. No eighth-cycle correction can take out a spread that is most of an eighth (1.04 ns) and that moves with every placement.

## Fix

`flow/dco_route.py` runs before the router (from `flow/pre_route.py`, after the reset copies are moved). It searches the device graph from the pad's output wire to PLL1's CLKI for the path of least slow-corner delay, with ties broken by wire name, binds its 39 pips to the net with locked strength and writes them to `dco_route.tsv`. The path depends only on the ball, the PLL site and the device, so every build and seed gets the same delay. The search takes about 2.5 minutes (0.85 million wires). `round_trip_budget.py` fails a run whose routed DCO A delay differs from the locked path's.

## Validation run (commit 7a1120e's parent, both releases, seed 1)

```
dco_route: adc_dco[0]$TRELLIS_IO_IN locked on 39 pips from X0/Y44/PIOC to X125/Y4/EHXPLL_UR, 6.263 to 6.754 ns, 848991 wires searched
| r1s1 | 6.26 to 6.75 | 0.25 | 0.25 | 6.26 |
| r2s1 | 6.26 to 6.75 | 0.25 | 0.25 | 6.26 |
worst chip margin 0.53 ns, chip A line-by-line margin 0.53 ns: PASS
```

Release 1 met clk_sys 145.71 MHz, clk_sdram 104.59, clk_bus 78.17, aux_clk 155.71, worst hold +0.108 ns; release 2 clk_sys 134.97, clk_sdram 128.44, clk_bus 78.15, aux_clk 179.21, worst hold +0.108 ns.

| figure | router's route (60d6b15, 8 runs) | locked route |
|---|---|---|
| DCO A ball to PLL1 CLKI, slow corner | 6.79 to 7.68 ns | 6.75 ns in every run |
| chip A's offset from chips B and C | 6.30 to 7.08 ns | 6.26 ns |
| worst chip margin against one ROUND_TRIP | -0.11 ns | 0.53 ns (2 runs) |

The final runs of the fixed sources on all four seeds of both releases are below.

## Correction of the correction

The top-level test written for the per-chip correction (r25) showed that training takes chip A's lanes one cycle early when its capture clock lags them by several nanoseconds, so chip A's round trip in the capture's terms is R + L - T, a quarter of a cycle shorter than those of chips B and C, not 0.75 cycle longer. Commit f2194ea sets chip A's reset correction to -2 eighths, derived from the runs with that cycle taken off, and `round_trip_budget.py` takes it off for a lag of 4.0 to 8.0 ns (no cycle up to 2.5 ns, and no rule between), as the capture section now states.

## Final runs (commit f2194ea, both releases, seeds 1 to 4)

| run | clk_sys MHz | clk_sdram MHz | aux_clk MHz | clk_bus MHz | worst hold ns | verdict |
|---|---|---|---|---|---|---|
| release 1, seed 1 (committed) | 140.39 | 115.41 | 146.58 | 83.31 | +0.108 | met |
| release 1, seed 2 | 139.02 | 127.11 | 158.78 | 91.14 | +0.108 | met |
| release 1, seed 3 | 126.77 | 110.71 | 146.56 | 88.66 | +0.108 | met |
| release 1, seed 4 | 144.07 | 129.38 | 147.54 | 94.49 | +0.108 | met |
| release 2, seed 1 (committed) | 134.28 | 108.20 | 178.99 | 77.15 | +0.108 | met |
| release 2, seed 2 | 121.74 | 99.44 | 170.42 | 73.59 | +0.108 | clk_sdram missed by 0.06 ns |
| release 2, seed 3 | 136.18 | 112.07 | 187.90 | 76.77 | +0.027 | met |
| release 2, seed 4 | 129.27 | 106.86 | 172.24 | 78.81 | +0.108 | met |

clk_adc0 to 2 are above 358 MHz on every run. `crossings.py` passes on all eight. Release 2's seed 1 spent 2,806 s in the router, most of it in a long tail of a few overused wires, as seed 3 did in earlier release runs (known issue 13). Release 2's seed 2 misses clk_sdram: its worst path is the read DMA's availability compare (known issue 3), from `request_number_held` through the carry chain of `available` in `rtl/store/read_dma.sv` line 96, 3.16 ns of logic and 6.90 ns of routing, with hops of 1.54 and 1.10 ns between (73,15), (75,6) and (91,14). The same path set the smallest clk_sdram margin of release 1.0 (105.24 MHz); registering the compare's operands would shorten it and was not done here.

`make round-trip-budget` over seven of the runs gave the lines below, and over all eight, once release 2's seed 1 had finished, the same figures and PASS:

```
Round trip of each chip over 7 routed runs, corrections [-2, 0, 0] eighths (ROUND_TRIP_CHIP reset value), derived [-2, 0, 0]
| release1-seed1 | 6.26 to 6.75 | 0.25 | 0.25 | 6.26 | -2.07 |
...
| release2-seed4 | 6.26 to 6.75 | 0.25 | 0.25 | 6.26 | -2.07 |
| correction rounded to 1/8 cycle | 0.01 | middle of chip A's offset from chips B and C over the runs less -2/8 cycle |
| DCO A route spread over the runs | 0.00 | half the range of chip A's offset |
| ROUND_TRIP against chips B and C | 0.17 | their middle less 79/8 cycle, toward chip A |
| chip A's capture clock and forwarded clock within a run | 0.51 | half their min-to-max width, PLL phase error included |
| board difference between chips | 1.70 | half the width of the assumed board figures |
| residual | 2.39 | sum |
| tolerance, 3/8 cycle less d | 2.92 | d = 0.20 ns assumed |
| margin | 0.53 | |
Without corrections (releases 1.0 and 2.0), best ROUND_TRIP 78: worst chip margin -0.26 ns
worst chip margin 0.53 ns, chip A line-by-line margin 0.53 ns: PASS
```

Every chip's margin is the same on every run (chip A 0.53, B 0.86, C 0.78 ns), because the only figure that changed with the placement was DCO A's route. The board figures are assumed, and the rule of the cycle taken by training was found by simulation (capture section).
