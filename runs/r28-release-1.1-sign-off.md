# r28: release 1.1 and its release 2, mended and laid out once

## What went in

Commit 7dfb7cb carries the mends of seven defects found by top-level sequences against the interface manual and the specification (PPS counters and header words 22/23 one cycle late, READ_STATUS after a busy answer, the owed 0x5A02 after a clk_bus reset and in front of the next stream, APPLY_PENDING in a chained read, word 4 bit 11 after a clk_sys reset with clk_aux stopped, IMAGE 1 in the fallback image, DROPPED_BY_RESET through a Gray-code crossing), each with a top-level test in both CI lists that fails on 2dad4e1 and passes on 7dfb7cb (`pps_header_counters`, `readout_status`, `apply_pending_read`, `aux_stop_sys_reset`, `image_register`). The sign-off checks were made stronger at the same time:

- the crossing check follows every launch clock through the logic of the routed netlist, bounds `sync_meta` arrivals by the smaller period, bounds the elastic buffer's write-to-read delay by one clk_sys period and reads net-name aliases from the synthesized netlist;
- the hold check times every register that its own clock reaches through any logic;
- both round-trip budgets take the write pointer's clock-to-output and its routes to the phase-sampler flops (mean into the phase, half spread into d), and `flow/place_samplers.py` places those flops next to the pointer before routing;
- the four-state run trains the chips, accesses the bus and copies and reads an event; it found the slot manager's claim and loss flags without power-on values.

## Timing after the counter mend

Seed 1 of both images from commit 5e751b9 (the mends merged, before the timing change) put clk_sys at 123.11 MHz in release 1 (140.39 before) and 123.50 MHz in release 2:

```
Source aux_reference_delay.rst_sys_TRELLIS_FF_Q.Q
routing  2.60  2.99 Net rst_sys_copy[8] (80,49) -> (39,37)
  Sink u_bus_timestamp.reject_next_LUT4_Z_D_LUT4_D.C
routing  2.62  5.79 Net u_bus_timestamp.reject_next_LUT4_Z_D_LUT4_D_Z[2] (39,37) -> (49,69)
  Sink ...reject_next..._CCU2C_S1$CCU2_COMB0.A   (PPS_REJECTED's 16-bit carry chain)
```

The window's next-cycle decision entered the counter's carry chain, and a reset term that its loads did not need added a far reset copy. Commit 8a293fd makes the decision select the incremented value and drops the term; the release run's clk_sys is 134.90 to 146.99 MHz in release 1 and 132.91 to 141.14 MHz in release 2.

## Release run of 7dfb7cb

`make release` from a clean clone (`runs/release-7dfb7cb5ccd7/`). Release 1 placed and routed on all four seeds and met every clock with hold:

| seed | clk_sys | clk_sdram | aux_clk | clk_bus | worst hold |
|---|---|---|---|---|---|
| 1 (committed) | 146.99 | 130.77 | 152.81 | 90.31 | +0.027 |
| 2 | 141.38 | 133.96 | 162.39 | 95.19 | +0.108 |
| 3 | 141.50 | 129.48 | 159.18 | 96.26 | +0.108 |
| 4 | 134.90 | 127.32 | 130.33 | 92.09 | +0.108 |

Release 2 met on seed 1 (clk_sys 132.91, clk_sdram 100.88 MHz, hold +0.027 ns) and seed 2 (141.14 / 112.73 MHz), and the judge passed (committed seed and 1 of 3 others). Seeds 3 and 4 stopped before routing in the new pre-route step:

```
RuntimeError: place_samplers: no free flop site within 3 tiles of the pointer for
  u_capture.chip_capture[0].align.sampler.sample_270_TRELLIS_FF_Q_1, u_capture.chip_capture[0].align.sampler.sample_90_TRELLIS_FF_Q_1
stage release2-pnr3: failed with exit code 125
```

Release 2's area leaves fewer free flop sites near chips A and B's pointers at the left edge, and once the other phases had closed the near tiles (every flop of a tile shares one clock, edge and reset) two flops had none. Because the crossing, ring and round-trip steps take every seed, those three steps failed on the missing runs; on the six routed runs the crossing check passed and the round-trip budget passed (below). Commit 3f3b396 keeps such a flop at or beside the placer's site instead of stopping, which does not change a seed that places every flop; seeds 3 and 4 of release 2 were then placed and routed from a clean clone of 3f3b396 (below).

## Round trip

`round_trip_budget.py` on the six routed runs of the release: pointer routes 0.30 to 0.78 ns (0.30 to 0.94 ns on seed 1 of 2dad4e1 without the placement step), every chip's margin 0.37 to 0.79 ns, chip A line by line 0.33 ns, corrections derived [-2, 0, 0] (the reset value), worst margin without corrections -0.55 ns. The single-run budget of the committed seed gives -0.00 ns for one ROUND_TRIP over all three chips with half an eighth for the setting's rounding, so that figure is not positive (README known issues).

## Release 2, seeds 3 and 4 again

From a clean clone of 3f3b396 seed 4 routed, but seed 3 stopped again: its flop's own site and every site within two tiles had been closed by samplers of other phases that had moved there. Commit 1de7b64 keeps the placer's sites, which were legal together, for every sampler of a chip that has a flop without a site, and places the other chips again around them; a seed on which every flop finds a site is placed as in 7dfb7cb. Seeds 3 and 4 from a clean clone of 1de7b64 (`make pnr-release2 SEED=3/4`, then `timing_summary.py` and `crossings.py`):

```
seed 3: place_samplers: chip 0, 12 sampler flops placed, left on the placer's sites, 5 in or next to their pointer's tile, fastest path 0.495 to 0.979 ns
seed 4: place_samplers: chip 1, 12 sampler flops placed, left on the placer's sites, 7 in or next to their pointer's tile, fastest path 0.369 to 0.794 ns
```

| seed | clk_sys | clk_sdram | aux_clk | clk_bus | worst hold | crossings |
|---|---|---|---|---|---|---|
| 3 | 139.86 | 103.62 | 178.44 | 78.81 | +0.108 | PASS |
| 4 | 139.88 | 105.16 | 178.57 | 71.95 | +0.108 | PASS |

`round_trip_budget.py` over all eight routed runs: corrections derived [-2, 0, 0], worst chip margin 0.14 ns (release 2 seed 3, chip A, whose samplers stayed on the placer's sites with pointer routes 0.43 to 1.01 ns), chip A line by line 0.14 ns, PASS.

## Rate check and coverage

The full-length runs' rate check could not be built (Verilator: `Can't find definition of 'reset_copy' in dotted signal: 'copies.reset_copy'` in pipe_delay.sv). Its build passed on 489c6e1 and fails from e88ae87 on (bisected over the first-parent commits); a testbench variable named `copies` under RATE_PROBES was renamed in 82712c6, after which the rate check passed in both releases (`sh tb/top/run.sh [--release 2] rate_check`): 200,000 capture cycles compared, 0 differ, 5 events compared, 0 failed, and in release 2 6 shape triggers (model 6).

Both coverage reports stopped at a stale exclusion line (`read_dma.sv:248 reads 'end'`; the slot manager's two lines had also moved). With the lines moved (1b1c8ac) the release run's merged data gives 98.4% of rtl/ lines in release 1 (41 tests, every test passing) and 98.4% in release 2 (55 tests, the shape unit 100%).

## Full-length runs

Both ran to their end inside the release run and failed only on the rate check's build:

```
release 1: window 2150.076 ms, triggers planned 2162 (437 auxiliary), accepted 2162
           events written 2162, ring wraps 1, lost 0 (model 0)
           sequential reads 2162 complete, 0 failed; inside requests 270 of 270 complete; outside requests 60 of 60 refused
           events compared 2432, failed 0; copies 2162, mean 99.1 us, longest 121.0 us
release 2: triggers planned 2140 (418 auxiliary), accepted 2140, holdoff 1193
           events written 2140, ring wraps 1, lost 0 (model 0); shape triggers 1722 (model 1722)
           events compared 2407, failed 0; inside 267 of 267, outside 58 of 58 refused
```

## Not run or not met

- No release run has been made of a commit with the three mends above, so the release run of 7dfb7cb is the layout of record and its summary says FAIL.
- The single-ROUND_TRIP margin with half an eighth of rounding is -0.00 ns on the committed seed, not above zero.
- Release 2's seeds 3 and 4 are from 1de7b64 in a clean clone, outside the release run; the interface budgets, ring utilisation and the field flash image were not made of them.
