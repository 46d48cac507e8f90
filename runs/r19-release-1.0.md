# r19: release 1.0

Release 1.0 was run three times with `make release`, each time from a clean clone of the commit in its own folder under `/var/cache`, with every build folder empty. The first run, on commit af8fcd6, failed its rate check on a simulation time limit of the testbench. The second, on bfa5a9a with that limit raised, stopped in its coverage report on an exclusion left at an old line number. The third, on 35521b5 with the exclusion moved, is the release. Neither fix touches an RTL, flow or constraint file, so the netlist, every routed run and the interface budgets are the same in all three (the routed I/O delays of seed 1 compared equal byte for byte). The third run's generated summary and step excerpts are in `runs/release-35521b5e950b/`.

## First run, commit af8fcd6

Synthesis, both builds on seeds 1 to 4, the judges, the crossings of all eight routed runs, the interface budgets, the flash image, the netlist smoke test and the four-state run passed:

```
synth            PASS      79 s
pnr-seeds        PASS     460 s
pnr-trial-seeds  PASS     844 s
pnr-judge        PASS       1 s
trial-judge      PASS       5 s
crossings        PASS       5 s
io-budget        PASS       1 s
flash            PASS      18 s
gatesim          PASS     944 s
xcheck           PASS      45 s
```

The full-length run's first part, the rate check with the real capture, failed:

```
[257413000] rate: 10000 triggers a second for 0.400 ms, cycles 31884 to 79884, 20% auxiliary
[2000001000] ERROR: test did not finish within 2000 us of simulated time
[2000001000] sdram: 547 activates, 27968 reads, 41040 writes, 247 refreshes, 0 violations
FAIL rate_run (1 errors) +rate_ms=0.4 +rate_hz=10000 +timeout_us=2000
```

Reverting one RTL change at a time on top of af8fcd6 found that the check passed with the old configuration handshake and failed with the new one, while the old read DMA, the old FIFO and the old auxiliary capture each still failed. A probe on `trig_accept` then showed that the two builds saw different stimulus: the wider handshake delivers the configuration one clk_sys cycle later, the bring-up's polls took a different number of random draws, and the 0.4 ms window drew five triggers instead of three. Reading five events takes about 2.8 ms, past the 2,000 us limit; the same binary with a limit of 4,000 us passed with all five events written, read and equal to the model and 200,000 capture cycles compared with none different. The design was not at fault, and the limit became 6,000 us (commit bfa5a9a). The coverage run and the long rate run were stopped when the first release run was abandoned.

## Second run, commit bfa5a9a

Everything up to the coverage report passed again, with the same figures; the rate check now passed with its new limit. The coverage report stopped on its own check of the exclusion list:

```
33 passed, 0 failed
FAIL coverage: tb/top/coverage_exclusions.txt:6: rtl/store/read_dma.sv:239 reads 'if (single_push) begin', not 'default: state <= R_IDLE;'
```

The registered skid push of r18 moved the read DMA's state default from line 239 to 248. With the exclusion moved, the report of this run's data gives 98.8% (3,756 of 3,803 lines). The exclusion was moved in commit 35521b5 and the run abandoned.

## Third run, commit 35521b5

Every step passed (`runs/release-35521b5e950b/summary.md`, generated; the release run wrote it as `runs/release-summary.md`, which later release runs replaced, so it now stands in its own folder):

```
synth            PASS      82 s
pnr-seeds        PASS     407 s
pnr-trial-seeds  PASS     878 s
pnr-judge        PASS       2 s
trial-judge      PASS       7 s
crossings        PASS       7 s
io-budget        PASS       0 s
flash            PASS      20 s
gatesim          PASS     195 s
xcheck           PASS      62 s
cover            PASS    1028 s
full-run         PASS    9869 s
release 35521b5e950b: PASS
```

Both builds met every clock with hold on all four seeds, and every seed placed and routed (release 1 clk_sys 134.30 to 146.22 MHz, clk_sdram 105.24 to 122.59, clk_aux 144.20 to 166.50; trial clk_sys 123.05 to 138.27, clk_sdram 123.69 to 132.64; worst hold +0.016 ns). The crossings of all eight runs passed, coverage reached 98.8% over 33 passing tests, the four-state run gave 14 of 14, and the full-length run gave 2,161 events in 2,150 ms with one ring wrap, 0 lost, 2,431 streams equal to the model, 270 of 270 inside requests complete and 61 of 61 outside refused, at 33.00 MB/s written and 37.13 MB/s read, the same figures as r17 and r13.

## Smallest margins before and after

| clock | r16 (989277f), build and seed, path | release 1.0, build and seed, path |
|---|---|---|
| clk_aux | 100.99 MHz, release 4, the auxiliary reset through the crossing's write-accept into the PPS window counter's reset | 144.20 MHz, release 4, the crossing's full flag into the overflow counter's enable beside the bus (6.93 ns); the reset path no longer exists |
| clk_sdram | 109.22 MHz, release 2, the header FIFO's empty compare into its read-register enable | 105.24 MHz, release 1, the read DMA's availability compare (3.18 ns of logic, six LUT levels); the header FIFO is not the worst path of any seed |
| clk_sys, trial | 132.14 MHz, trial 1, the configuration copy's load enable through a LUT across the device | 123.05 MHz, trial 2, chip C's capture samples across the device to photomultiplier 3's merge subtractor and on to its multiplier in the left columns (3.45 and 3.28 ns of routing) |
| reset copies | 4 to 6 ns from a copy beside its synchronizer to its unit | each copy moved to the centre of its loads; the asynchronous assertion of a moved copy takes up to 5.98 ns, within the crossing bound |

Each path that r16 named is gone, and the minimum of clk_sdram and of the trial's clk_sys is now set by other paths, which the README's known issue 3 gives with their causes.
