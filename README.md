# Front-end digitizer for ground-array detector stations

FPGA image for the station's front-end board on one LFE5U-85F-8 in the CABGA554 package. Three dual 12-bit ADCs deliver the high- and low-gain channels of three photomultipliers on 36 LVDS lanes with one output clock per chip, and a co-located sensor delivers two 12-bit channels on 3.3 V CMOS with its own clock. The design trains every lane, merges the two gains of each photomultiplier into an 18-bit sample, forms the threshold, time-over-threshold, multiplicity and auxiliary triggers at a fixed latency, stamps each trigger against the GPS PPS, records traces in four on-chip slots, copies every event into a 64 MB SDR SDRAM ring and serves events and registers over the station controller's 16-bit bus at 40 MHz. A muon buffer with double-buffered charge and peak histograms and a flash bridge that protects the fallback image complete the shipping image. One top-level parameter builds release 1, the fallback image, or release 2, the field image, from the same sources. Release 2 adds the shape trigger: three 28-tap template filters with 84 multipliers in three bands around the multiplier rows, which release 1 keeps empty, a coefficient store on the bus and a stream into clk_sys. Release 1.0 is commit 35521b5 (section "Release 1.0" below). Release 2.0 is commit 489c6e1, whose release run passed every step, the full-length runs of both releases included (section "Release 2.0" below). Release 1.1 and its release 2 are commit c786970, whose release run from a clean clone passed every step, the full-length runs of both releases included, with release 2's seed 2 missing clk_sdram (section "Release 1.1" below, known issue 3). Release 3, the second template bank, is specified and modelled but not built (known issue 19).

The reference manual is in `doc/`: `specification.rst` (with its sections in `doc/spec/`), `interface.rst` (ports, bus protocol, register map), `design_review.rst` (review findings and the tests that cover them), `verification.rst` (reference model, testbenches, test list) and `handoff.rst` (board hand-off: pin and bank plan with the generated `handoff_pins.rst`, clock and reset plan, floorplan). The interface timing budgets are a section of the specification (`doc/spec/io_budgets.rst`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one folder per unit (`capture`, `dsp`, `store`, `sdram`, `bus`, `muon`, `common`, `top`), and `shape` with the template filter and the release-2 units `shape_trigger` and `shape_store`, which only release 2 builds |
| `sim/prims/` | the project's simulation models of the ECP5 primitives, used only in simulation |
| `refmodel/` | the C++ reference model, shared by its own tests and the top-level testbench through DPI-C |
| `tb/unit/`, `tb/top/` | unit testbenches and the self-checking top-level testbench with its board models |
| `murphi/` | Murphi models of the event-store protocol (`make model`) |
| `constraints/`, `scripts/`, `flow/` | generated LPF, pin plan and checks, synthesis and place-and-route scripts |
| `tests/` | hand-written test inputs (`tests/cases/`), the planted-fault table and test drivers |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are the machine image's: yosys 0.69 (with read_slang), nextpnr-ecp5 0.11, Project Trellis, Verilator 5.046, Icarus Verilog 13, and Debian's rumur for `make model`. `build/` holds every output and is not part of the repository.

The test command, which `.ci/run` calls, is:

```
make test
```

It lints both releases with Verilator, runs the reference model's tests, the pin-plan, constraints, crossing-report, flash, release-summary and pin-comparison checks, every unit testbench, the top-level testbench's CI lists of both releases against the reference model, synthesizes and packs both images for the device and runs the planted-fault check.

| target | step |
|---|---|
| `make lint` | Verilator `-Wall` lint of the whole design, release 1 and release 2 |
| `make refmodel-test` | reference model against the hand-worked cases |
| `make pins-test`, `make handoff-test`, `make constraints`, `make crossings-test`, `make io-budget-test` | pin plan, hand-off pin table, constraints, crossing-report and interface-budget checks, with their bad inputs |
| `make unit` | every unit testbench |
| `make sim` | top-level testbench, CI lists of both releases side by side (`sh tb/top/run.sh [--release 2] ci`) |
| `make synth`, `make pack` | yosys `synth_ecp5` of release 1, nextpnr packing |
| `make synth-release2`, `make pack-release2` | the same for release 2 |
| `make pnr SEED=n` | full place and route of release 1 with the committed options and the given seed, then the timing summary |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make pnr-release2 SEED=n`, `make pnr-release2-seeds` | release 2, with the shape unit held in the bands and its multipliers pinned |
| `make ooc-filter` | the template filter alone out of context at 160 MHz, free, split over two rows and in one band |
| `make crossings`, `make crossings-all` | every register of a routed run (of every routed run of both builds) that a clock other than its own reaches through any logic, each launch clock followed through the routed netlist and counted against nextpnr's arrivals: the register must be a named synchronizer, FIFO or handshake register (by its cell name or a net name of its output in the synthesized netlist), phase sampler, reset input or a capture's elastic-buffer register, its routed arrival within the smaller of the two periods into `sync_meta`, within one clk_sys period from the write edge into an elastic-buffer register (the LUT RAM's write clock to output added) and within the destination period elsewhere, and its driver a flop or a LUT of one flop (into `xfer_` also a FIFO word in distributed RAM, into a reset input an OR gate, which is listed) |
| `make io-budget SEED=n` | the interface timing budgets from a routed run's I/O delays |
| `make bit`, `make flash`, `make flash-test` | bitstream, the flash image with the fallback, and the flash check against eight bad images with an upgrade of the field region through the flash bridge |
| `make bit-release2`, `make flash-release2` | the release-2 bitstream and the flash image with release 2 in the field region and release 1 as the fallback |
| `make flash-upgrade-test FLASH_OLD=... FIELD_BIT=...` | the upgrade procedure on a full-size flash image and field bitstream |
| `make model` | Murphi models of the event store, with their broken variants |
| `make cover`, `make gatesim`, `make xcheck` | line coverage, netlist smoke test, four-state run, release 1 |
| `make cover-release2`, `make gatesim-release2`, `make xcheck-release2` | the same on release 2: coverage over its CI and full lists with the shape unit required, the smoke test on its netlist with the shape unit's nets probed, the four-state run with the shape unit's outputs |
| `make full-run`, `make full-run-release2` | the full-length run at 1,000 events a second with the capture outputs forced, release 1, and release 2 with shape triggers among the others |
| `python3 scripts/resource_record.py RUN` | LUTs, flip-flops, EBRs and multipliers of a routed release-2 run against the architecture's estimates |
| `make release` | every full-size step from a clean clone of the current commit, figures into `runs/`: synthesis, then both releases on seeds 1 to 4 with the crossings of every routed run, the budgets, both flash images, the placement pictures, the pins of both routed releases against release 1.0's constraints (`scripts/same_pins.py`), the ring and band utilisation, the resources against the estimates, and the upgrade of release 1.0's own flash image (built from its commit by `flow/release1_flash.sh`) to release 2, side by side with the netlist smoke tests, the four-state runs, coverage of both releases and the full-length runs of both releases |

Each stage is redone only when the content of its inputs changes.

`make test` runs its steps in four groups side by side: the checks followed by the unit testbenches, the top-level CI list, synthesis followed by packing, and the planted-fault check, whose rows also run side by side. The jobs of each group are shared out from `nproc`: a quarter of the cores (at least two) for the units, a sixth (at least one) for the planted rows, one for synthesis and the checks, and the rest for the top-level tests. Each step writes its log to `build/ci/<step>.log`, the summary of every step is printed when all have finished, and the target fails if any step fails. `.ci/run` installs ccache where it is missing, so the Verilator builds share their compiled objects through `build/ccache`, and a planted row recompiles little more than the module that carries its fault.

The CI list is built with an SDRAM power-up wait of 2,000 cycles (20 us) through the `SDRAM_POWER_UP_CYCLES` parameter of `digitizer_top`, and the SDRAM model checks the same wait. The full list, the coverage run, the netlist and the synthesized design keep the specification's 200 us.

The times below are of `.ci/run` on a clean copy of the repository, limited to 8 of the machine's 15 cores, which other work was sharing. Before, the steps ran one after another, the CI list had 16 tests and no flash check, and one planted row ran into the 600 s time-out of its check.

| step | before | after | jobs after |
|---|---|---|---|
| lint, reference model, pin plan, constraints, flash | 37 s | 87 s | 1 |
| unit testbenches | 694 s | 513 s | 2 |
| top-level CI list (22 tests after, 16 before) | 569 s | 568 s | 4 |
| synthesis and packing | 135 s | 162 s | 1 |
| planted faults | 857 s | 227 s | 1 |
| `.ci/run` in all | 2,292 s | 601 s | 8 cores |

A later clean clone (commit 7284b32, all 15 cores, with other simulations and a gate-level build running beside it) took 12 min 1 s: lint 10 s, reference model 32 s, pin plan 6 s, constraints 11 s, flash check 53 s, unit testbenches 609 s (store 609 s, capture 163 s, sdram 138 s, dsp 135 s, the rest under a minute), top-level CI list 466 s (22 of 22), synthesis 185 s, packing 23 s and the planted faults 115 s (6 of 6), with the four groups side by side. A clean clone of commit 64481c5 (13 of the 15 cores, one simulation running beside it) took 6 min 57 s: lint 5 s, reference model 15 s (1,463 passed), pin plan 2 s, constraints 7 s, flash check 26 s, unit testbenches 358 s (store 358 s), top-level CI list 358 s (22 of 22), synthesis 88 s, packing 9 s and the planted faults 77 s. A clean clone of commit 7787d38 (15 cores, one simulation running beside it) took 6 min 40 s: lint 5 s, reference model 13 s, pin plan 4 s, constraints 5 s, crossing-report cases 1 s (10 of 10), flash check 26 s, unit testbenches 343 s (store 342 s), top-level CI list 266 s (22 of 22), synthesis 96 s, packing 8 s and the planted faults 70 s (6 of 6).

## Release 1.0

Release 1.0 is commit 35521b5. `make release` ran once from a clean clone of it (flow/release.sh, its own clone in `/var/cache`, every build folder empty), and its generated summary and step excerpts are in `runs/release-35521b5e950b/` with the record `runs/r19-release-1.0.md`. The commits after it change the release-1 image as well: the release parameter, the trigger unit's queue of late configuration fields (which also corrects TRACE_LEN and PRETRIG_LEN for copies less than 62 cycles apart), SHAPE_COUNT and header word 25 (both 0 in release 1), and the write wait of release 2 in the host bus (never active in release 1). Release 1 at those commits is therefore not the image signed off here; r20 places and routes it again on four seeds (commit 05a868c), the release run of ae2d8b7 (r21) passes every release-1 step but the bounded full-length run, and the release run of 489c6e1 (r23), which signs off release 2.0, passes every release-1 step including the full-length run. The trial build is retired.

| step | result |
|---|---|
| release 1 with the area reserved, seeds 1 (committed) to 4 | every clock met with hold on all four seeds, every seed placed and routed: clk_sys 134.30 / 137.36 / 146.22 / 136.07 MHz, clk_sdram 105.24 / 114.89 / 118.19 / 122.59, clk_aux 164.42 / 166.50 / 145.52 / 144.20, clk_bus 91.22 to 96.45, clk_adc0 to 2 at least 420.70, worst hold +0.027 ns; judge PASS, 3 of 3 others |
| trial build, three template filters in the area, seeds 1 to 4 | every clock met with hold on all four seeds, every seed placed and routed: clk_sys 138.27 / 123.05 / 137.59 / 137.55 MHz, clk_sdram 125.68 / 125.47 / 123.69 / 132.64, clk_aux 140.53 to 177.15, clk_bus 89.46 to 97.39, worst hold +0.016 ns; judge PASS, 3 of 3 others |
| clock crossings of all eight routed runs | PASS on every run; worst routed delay into clk_sys 5.28 ns against 8.33 ns, clk_sdram 5.98 ns against 10 ns (both the asynchronous assertion of a reset copy), clk_aux 4.11 ns, clk_bus 3.43 ns, capture sampler hop 1.16 ns against 2.083 ns |
| interface timing budgets, committed seed | every budget positive but the round trip: ADC lanes 0.66 ns, auxiliary inputs 1.97, PPS 7.79, host bus 1.88, trigger output 3.83, ADC serial port 63.01; round trip of chip A -9.15 ns against the reset value of ROUND_TRIP and -2.45 ns for one value on all three chips (known issue 10) |
| bitstream and flash image | 947,996-byte bitstream; every layout and content check of `make flash` passes |
| smoke test on the synthesized netlist | PASS |
| four-state run | 14 passed, 0 failed |
| line coverage | 98.8% (3,756 of 3,803 lines, 7 excluded) over the 33 tests of the CI and full lists, every unit 97.3% or above, all 33 tests passing |
| full-length run | 2,150 ms at 1,000 Poisson events a second: 2,161 events (443 auxiliary), one ring wrap, 0 lost (model 0), 2,431 streams equal to the model, 270 of 270 inside requests complete, 61 of 61 outside refused, write 33.00 MB/s, read 37.13 MB/s, bus selected 48.5%, longest request to first header word 1.82 us, 9,869 s for the step; rate check (real capture, 200,000 capture cycles, none different) and the three slot-release tests pass |

Release 1.0 meets every clock target with hold in both builds on all four seeds, every crossing is bounded, and coverage, the netlist smoke test, the four-state run, the full-length run, the bitstream and the flash image pass; `release_summary.py` gives PASS for every step. It does not meet the round-trip budget of chip A (known issue 10), and the known issues below hold for it.

## Release 2.0

Release 2.0 is commit 489c6e1: release 2, the field image, built from the same sources with `RELEASE = 2` on `digitizer_top`, on the pins, clocks and constraints of release 1.0, with release 1 from the same commit as the fallback. `make release` ran once from a clean clone of it (flow/release.sh, its own clone in `/var/cache`, every build folder empty, `RELEASE_FULL_RUN_SECONDS=16000`, which neither full-length run came near) and ended with `release 489c6e1d75c9: PASS`; its generated summary, the step excerpts and the placement pictures (`placement-release1.png`, `placement-release2.png`) are in `runs/release-489c6e1d75c9/`, and the record is `runs/r23-release-2.0.md`. 489c6e1 has the RTL of ae2d8b7, whose release run (r21) gave the same place-and-route figures; it differs in the rate build of the testbench and two primitive models, which made the full-length runs fit in the release run (r22).

| step | result |
|---|---|
| release 2, seeds 1 (committed) to 4 | every clock met with hold, every seed placed and routed: clk_sys 131.56 / 129.05 / 137.16 / 137.08 MHz, clk_sdram 130.16 / 121.95 / 122.61 / 114.38, aux_clk 170.68 to 194.06, clk_bus 71.92 to 80.70, clk_adc0 to 2 at least 364.03, worst hold +0.016 ns; judge PASS, 3 of 3 others |
| release 1 (fallback) on the same commit, seeds 1 to 4 | every clock met with hold: clk_sys 143.78 / 137.10 / 136.18 / 140.43 MHz, clk_sdram 129.18 / 124.36 / 133.74 / 107.50, aux_clk 148.04 to 168.35, clk_bus 91.73 to 96.54, worst hold +0.108 ns; judge PASS, 3 of 3 others |
| clock crossings of all eight routed runs | PASS on every run |
| constraints and pin plan | `constraints/` equal to release 1.0's (empty `git diff 35521b5e950b HEAD -- constraints/`), all 155 pins on the same bels in both routed releases (`scripts/same_pins.py`) |
| shape unit in the bands | bands 0 and 2 at 51 to 54% of their LUTs, band 1 at 22 to 23%, all 84 multipliers pinned on every seed; no release-1 cell in the area and no shape-trigger cell outside it; ring parts per seed in the summary |
| resources, seed 1 | shape trigger 5,965 LUTs (4,887 in the area, 1,078 in the store), 6,624 flip-flops, 0 EBRs, 84 multipliers against the estimate of 19,500 / 12 / 84; whole image 28,857 LUTs, 31,699 flip-flops, 92 EBRs, 92 multipliers against the units' sum of 45,500 / 112 / 92 (34.5% of the device's LUTs); arithmetic in r23 |
| field image | 1,088,696-byte bitstream; the flash image with release 2 in the field region (ends at 0x20AC31, inside its 4 MiB) and release 1 as the fallback passes every layout and content check |
| field upgrade | release 1.0's own flash image, built from 35521b5 by `flow/release1_flash.sh`, upgraded to release 2 through the flash bridge: 64 field sectors erased and 8,364 pages programmed, fallback region, free region and jump table equal to the old image |
| full-length run, release 2 | 2,150 ms at 1,000 Poisson triggers a second with shape triggers enabled beside T1 and the auxiliary triggers: 2,092 events (412 auxiliary planned), 1,680 of them with a shape trigger (model 1,680), one ring wrap, 0 lost (model 0), 2,353 streams equal to the model, 261 of 261 inside requests complete, 55 of 55 outside refused, counters equal to the model's, write 31.94 MB/s, read 35.93 MB/s, bus selected 47.0%, longest request to first header word 1.75 us; rate check with the real capture PASS; 155.9 minutes for the step |
| full-length run, release 1 | 2,150 ms: 2,138 events, one ring wrap, 0 lost, 2,405 streams equal to the model, 267 of 267 inside requests complete, 58 of 58 outside refused; rate check and the three directed slot tests PASS; 125.5 minutes for the step |
| line coverage | release 2 98.2% (4,078 of 4,151 lines, 7 excluded) over the 44 tests of its CI and full lists, all passing, `rtl/shape` included; release 1 98.3% over 33 tests |
| netlist smoke test, four-state run | `r2_shape_amplitude` PASS on the release-2 netlist; 20 of 20 outputs known, the shape unit's included; release 1 PASS and 14 of 14 |
| top-level tests | release-2 CI list 8 of 8 (G1 to G4 of the review table, the latency test of every type with shape at L_TRIG = 64), release-1 CI list 22 of 22 (CI on a clean clone of 489c6e1, 24 min 41 s beside the release run) |

Release 2.0 meets every clock target with hold in both images on all four seeds, every crossing is bounded, its pins and constraints are release 1.0's, the field image fits the field region and upgrades release 1.0's flash image through the flash bridge, and coverage, the netlist smoke tests, the four-state runs and the full-length runs of both images pass; `release_summary.py` gives PASS for every step. It does not meet the round-trip budget of chip A (known issue 10), and the known issues below hold for it.

## Release 1.1

Release 1.1 is commit c786970: release 1 from the current sources, the fallback image for every station built from now on, with release 2 from the same commit as its field image. Besides each chip's own round-trip correction (ROUND_TRIP_CHIP, chip A -2 eighths at reset, DCO A's route locked before routing) and the coefficient-store and reset outcomes, it counts PPS rejections and missing pulses in the cycle after the decision (header words 22 and 23 agree with word 4 bits 8 and 9), reads READ_STATUS 3 after a busy answer, owes one 0x5A02 after any loss of the readout link, also one that falls while the owed word is being read, and never queues it ahead of a stream, answers every EVENT_REQUEST taken while the readout link runs (0x5A03 after the stream for one that comes while an earlier request still crosses, however close the COMMAND words), clears LOST_COUNT with CLEAR_COUNTERS without raising LOST, shows APPLY_PENDING in a read chained to APPLY, reads word 4 bit 11 set after a clk_sys reset until the first auxiliary sample, reads IMAGE 1 in the fallback image, and carries DROPPED_BY_RESET into clk_sdram as a Gray code. VERSION reads 0x0101 (0x0201 for release 2). Since the release run of b806074 the write DMA makes its reference-sample compare on the address stage (the event store out of context meets its 133 MHz clk_sdram rule on four seeds again, known issue 2), and each chip's write pointer reaches its phase-sampler flops on routes locked before routing, on sites chosen for the least spread (known issue 21); the trace and header output and every register are unchanged. `make release` ran once from a clean clone of c786970 (flow/release.sh, its own clone in `/var/cache`, every build folder empty, `RELEASE_FULL_RUN_SECONDS=10200`, which neither full-length run reached) and ended with `release c786970ac7c2: PASS`; its generated summary, the step excerpts and the placement pictures are in `runs/release-c786970ac7c2/`, and the record is r31. The release run of b806074, the earlier sign-off of these releases with the readout mends, is recorded in r30, and that of 93abffe in r29.

| step | result |
|---|---|
| release 1, seeds 1 (committed) to 4 | every clock met with hold: clk_sys 120.50 / 140.35 / 139.80 / 136.74 MHz, clk_sdram 128.92 / 110.66 / 131.49 / 123.90, aux_clk 136.99 to 158.78, clk_bus 80.50 to 97.57, clk_adc0 to 2 above 420, worst hold +0.108 ns; seed 1's clk_sys has 0.03 ns of slack (known issue 3); judge PASS, 3 of 3 others |
| release 2, seeds 1 (committed) to 4 | clk_sys 135.39 / 137.02 / 136.48 / 135.15 MHz, clk_sdram 120.28 / 75.13 / 120.13 / 115.31, aux_clk 151.58 to 179.44, clk_bus 69.53 to 85.16, clk_adc0 to 2 above 312, worst hold +0.016 ns; every clock met with hold on seeds 1, 3 and 4, seed 2 misses clk_sdram on the DROPPED_BY_RESET Gray decode (known issue 3); judge PASS, 2 of 3 others |
| clock crossings | PASS on all eight routed runs with the check that follows every launch clock; worst elastic-buffer arrival 6.803 to 7.281 ns in release 1 and 6.607 to 7.335 ns in release 2 against 8.333 ns (known issue 20) |
| round trip of each chip | DCO A 6.26 to 6.75 ns, corrections derived -2 / 0 / 0 (the reset value) over all eight runs, pointer half spreads 0.01 to 0.07 ns on six runs and up to 0.14 ns on release 2's seeds 3 and 4, chip margins 0.31 to 0.89 ns, chip A line by line 0.14 ns; without corrections (releases 1.0 and 2.0) -0.43 ns; one ROUND_TRIP for all three chips with half an eighth for rounding 0.07 ns on release 1's committed seed (the budget step's floor is -0.00 ns), 0.08 on release 2's, -0.03 to 0.08 ns over the eight runs (known issue 21) |
| interface budgets, committed seed | ADC lanes 0.66 ns, auxiliary inputs 1.10, PPS 8.03, host bus 1.80, trigger output 3.83, ADC serial port 63.24; the round-trip line against the reset value ROUND_TRIP 76 is -3.62 ns (known issue 10) |
| flash images, pins, resources | both flash images pass every layout and content check; constraints equal to release 1.0's (empty diff) and all 155 pins on the same bels in both images; release 2 29,155 LUTs, 31,897 FFs, 92 EBRs, 92 multipliers, the shape trigger 5,680 LUTs, 0 EBRs, 84 multipliers against the estimate of 19,500 / 12 / 84 |
| field upgrade | release 1.0's own flash image, built from 35521b5, upgraded to the release-2 field image through the flash bridge; fallback region, free region and jump table equal to the old image |
| netlist smoke tests, four-state runs | `smoke` and `r2_shape_amplitude` PASS; four-state run 21 of 21 (release 1) and 27 of 27 (release 2) with trained chips, bus accesses and an event copied and read |
| coverage | release 1 98.4% of rtl/ lines over the 44 tests of its CI and full lists; release 2 98.4% over 58 tests; every test passing |
| full-length run, release 1 | 2,150 ms at 1,000 Poisson events a second: 2,162 events (437 auxiliary), one ring wrap, 0 lost (model 0), 2,432 streams equal to the model, 270 of 270 inside requests complete, 60 of 60 outside refused, write 33.01 MB/s, read 37.14 MB/s, bus selected 48.5%, longest copy 121.0 us, longest request to first header word 1.75 us; rate check and the three slot-release tests PASS; 94.3 minutes for the step |
| full-length run, release 2 | 2,151 ms with shape triggers beside T1 and the auxiliary triggers: 2,140 events (418 auxiliary), 1,722 with a shape trigger (model 1,722), 1,193 holdoffs, one ring wrap, 0 lost (model 0), 2,407 streams equal to the model, 267 of 267 inside requests complete, 58 of 58 outside refused, write 32.66 MB/s, read 36.74 MB/s, longest request to first header word 1.80 us; rate check PASS; 128.6 minutes for the step |
| event store out of context | `tb/unit/store/timing.sh`, seeds 1 to 4: clk_sdram 154.08 / 146.35 / 151.65 / 143.45 MHz against 133, clk_sys 174.13 to 191.42 against 160 (r31; 126.41 / 125.64 / 114.30 / 123.67 MHz on b806074) |
| top-level tests | CI lists 33 of 33 (release 1) and 22 of 22 (release 2) on a clean clone of d468a6f (this run's commit with its record), and with the write DMA change before the release run (r31) |

Release 1 meets every clock target with hold on all four seeds and release 2 on its committed seed and two of three others, every crossing that the check takes is bounded, their pins and constraints are release 1.0's, the field image upgrades release 1.0's flash image, and coverage, the netlist smoke tests, the four-state runs and the full-length runs of both images pass; `release_summary.py` gives PASS for every step. Known issues 3, 20 and 21 (release 2 seed 2's clk_sdram and release 1 seed 1's thin clk_sys, the elastic buffer's drift case, one ROUND_TRIP for all three chips on release 2's seeds 3 and 4) and the others below hold for them.

## Status

Figures come from the runs recorded in `runs/`, each named with its commit. The release run of c786970 (r31) is the latest place-and-route and sign-off round of both images; the release runs of 35521b5 (r19) and 489c6e1 (r23) signed off releases 1.0 and 2.0.

**Met**

| item | figure | source |
|---|---|---|
| every port on its ball and standard, bank voltages, pair legality, three-ball and three-pad spacing | checked by `scripts/pinplan.py`, with 8 bad inputs rejected | `make pins-test` |
| hand-off pin table generated from the LPF and the device database | every port with ball, bank, VCCIO, standard, pair, termination and drive; five bad inputs rejected | `make handoff-test` |
| clock constraints, I/O standards, balls and nextpnr options against the specification's tables | 16 bad copies rejected | `make constraints` |
| the whole design synthesizes, packs and places and routes on the LFE5U-85F-8 | 22,340 LUTs (27%), 23,688 FFs, 92 EBRs, 8 multipliers, 155 I/O, 4 PLLs | release run, seed 1 |
| every clock at its target on the real pins, with hold, release 1 and the trial build, every seed placed | see "Release 1.0" | release run of 35521b5 |
| no release-1 cell in the reserved area | 0 cells in every routed release-1 and trial run | r09 to the release run, `scripts/ring_utilisation.py` |
| interface timing budget of every external interface, assumed figures marked | seven budgets from the routed delays of the committed seed; SDRAM and flash budgets in their sections | `make io-budget`, section "Interface timing budgets" |
| the reserved area sized from a real template filter | sized from 1,554 LUTs, 1,780 FFs, 28 multipliers (r06); the filter now takes 1,455 LUTs and 1,624 FFs | r06, r15, `make ooc-filter` |
| template filter at the unit rule of 160 MHz out of context | 161.94 to 179.92 MHz free and split, 214.73 and 225.07 MHz in its band, seeds 1 and 2 | r15, `make ooc-filter` |
| event store out of context at its unit rule of 133 MHz in clk_sdram | 154.08 / 146.35 / 151.65 / 143.45 MHz on seeds 1 to 4, clk_sys 174.13 to 191.42 MHz against 160 | `tb/unit/store/timing.sh`, r31 |
| template filter bit for bit against the model, coefficient loads in mid-stream | 35 checks pass | `tb/unit/shape/run.sh` |
| full-length run at 1,000 events a second: ring wrapped, every event read in order and equal to the model, requests inside and outside the latest 1,024 | 2,150 ms at 1,000 Poisson events a second: 2,162 events (437 auxiliary), one ring wrap, 0 lost (model 0), 2,432 streams equal to the model, 270 of 270 inside requests complete, 60 of 60 outside refused, write 33.01 MB/s, read 37.14 MB/s, bus selected 48.5%, longest request to first header word 1.75 us; the rate check and the three slot-release tests pass | release run of c786970, `make full-run` |
| slot loss at 1,000 Poisson triggers a second | 4.6e-5 worst case, 8.82e-5 with the copy at 164 us under a full-rate readout, against 1e-4 (Monte Carlo) | `scripts/slot_loss.py`, event-store section |
| event-store protocol model-checked, broken variants caught | three models (1,667,551, 34,068 and 6,721 states) without error; seven broken variants give their counterexamples | `make model`, commit 8c87212 |
| reference model against hand-worked cases | 1,359 passed, 0 failed | `make refmodel-test`, commit 23e0206 |
| top-level testbench against the reference model | CI lists 33 of 33 (release 1) and 22 of 22 (release 2) on a clean clone of d468a6f; CI and full lists 44 of 44 (release 1) and 58 of 58 (release 2) in the coverage builds of the release run of c786970 | `make sim`, `make cover` and `make cover-release2` in the release run of c786970 |
| each domain's reset alone in mid-traffic, with an access in the first cycle after it | clk_bus, clk_sys by command and by PLL0 lock, clk_sdram, clk_aux, each clk_adc: 8 of 8 on 2662272 | full list, verification section "Resets of one domain" |
| flash bridge at the top level | identification, erase, program and read-back of the upgrade region, refused write into the fallback region | `flash_bridge` in the CI list |
| field upgrade beside running traffic | erase, program and read-back of field sectors through the flash bridge with every domain running, triggers at 8,000 a second, every event read and equal to the model, the fallback untouched, in release 2 with two coefficient loads among the flash steps | `flash_traffic` in both CI lists |
| every chip within the capture's tolerance at the assumed board's setting | chip margins 0.31 to 0.89 ns on the eight routed runs of the release run of c786970, with ROUND_TRIP_CHIP's reset corrections, DCO A's locked route and the write pointer's locked routes to the sampler flops counted | release run of c786970, `make round-trip-budget`, r31 |
| all three chips on one sample with chip A's DCO delayed by its route | `round_trip_chips` in both CI lists: same-cycle samples, merged samples and coincidences equal to the model, a retrain of chip A alone keeps L_CAP, PMT1 alone at L_TRIG | r25 |
| coefficient store outcomes where requests meet | a read on every cycle of a stream, SHAPE_LOAD at s, s + 1 and s + 2 of a replay, LOAD_PENDING after a bus reset, the full flag: `r2_coefficient_read_stream`, `r2_coefficient_replay_join`, `r2_coefficient_replay_drop` in the release-2 CI list, each check seen to fail in the self-check list | verification section "Coefficient store during a stream" |
| flash image layout, seen to fail on bad images | 9 checks, eight bad images each rejected | `make flash-test` |
| line coverage of the RTL by the top-level testbench, 90% | 98.4% in release 1 (3,909 of 3,974 lines, 44 tests) and 98.4% in release 2 (4,173 of 4,240 lines, 58 tests) | release run of c786970, r31 |
| four-state run, no unknown control output after reset | 21 of 21 (release 1) and 27 of 27 (release 2) with the CI power-up wait, trained chips, bus accesses and an event copied to the SDRAM and read | release run of c786970 |
| smoke test on the synthesized netlist | PASS in both releases | release run of c786970 |
| flash image with the fallback and the jump table | every layout and content check passes on the bitstream of the committed seed | release run of 35521b5 |
| planted faults caught | 13 rows: 11 run and caught (two of them in the coefficient store, two in the constraints), 2 in the shape unit shown equivalent and listed with the reasoning (`tests/planted_equivalent.tsv`) | `make planted`, CI on commit 3c44019 |
| release 2 signed off by `make release` from a clean clone, with release 1 as the fallback | every step PASS, both images met on four seeds | release run of 489c6e1 (r23), section "Release 2.0" |
| release 1.1 and its release 2 signed off by `make release` from a clean clone | every step PASS, release 1 met on all four seeds and release 2 on the committed seed and two of three others, crossings on all eight routed runs, both full-length runs equal to the model | release run of c786970 (r31), section "Release 1.1" |
| full-length run at 1,000 events a second with shape triggers, every event equal to the model | 2,140 events, 1,722 with a shape trigger (model 1,722), one ring wrap, 0 lost, 2,407 streams equal to the model; the rate check passes | release run of c786970, `make full-run-release2` |
| CI within about twenty minutes | 12 min 23 s (743 s) for `.ci/run` on a clean clone of commit d468a6f (15 cores, nothing else running): lint with the coverage-exclusion texts 16 s, reference model 26 s (4,088 passed), pin plan 5 s, hand-off 3 s, constraints 14 s, crossing cases 11 s (26 of 26), budget cases 9 s (14 of 14), flash check 86 s, release-summary and pin-comparison cases 11 s, unit testbenches 354 s (store 37 of 37), top-level CI lists side by side 742 s (release 1 33 of 33, release 2 22 of 22), synthesis 113 s and 133 s, packing 13 s and 8 s, planted faults 305 s (11 caught, 2 equivalent); the top-level lists are the longest group | `.ci/run` |

**Open**

| item | best figure | limit |
|---|---|---|
| every clock crossing synchronized, bounded in the routed delays and driven by a flop or a LUT of one flop | PASS on the eight routed runs of the release run of c786970 with the check that follows every launch clock; the elastic buffer's drift case is not bounded by any check (known issue 20) | `make crossings-all`, r31 |
| one ROUND_TRIP for all three chips with half an eighth for the setting's rounding | 0.07 ns on release 1's committed seed and 0.08 ns on release 2's (-0.13 ns in the release run of b806074); -0.01 and -0.03 ns on release 2's seeds 3 and 4 of the release run of c786970 | known issue 21, `make io-budget` (fails below -0.00 ns), r31 |
| every clock met with hold on all four seeds of both images | release 1 met on all four seeds; release 2 seed 2 clk_sdram 75.13 MHz against 100 (release run of c786970) | known issue 3 |

## Known issues

1. About 2,000 triggers of the full-length run cannot measure a loss rate near 1e-4; the figure that counts is the derivation of the event-store section. The rate build bypasses capture and training, and its second is 12,000 cycles.
2. Closed in r31; the entry keeps its number so that the numbers after it hold. The event store out of context (`tb/unit/store/timing.sh`) missed its 133 MHz clk_sdram rule on every seed of the sources of b806074 (126.41, 125.64, 114.30 and 123.67 MHz on seeds 1 to 4) on the write DMA's staging path through the reference-sample compare. The compare is now made on the address stage (56d3df2), and the script gives 154.08, 146.35, 151.65 and 143.45 MHz on seeds 1 to 4; its worst clk_sdram paths are now the read DMA's request handling, the write DMA's burst address and the skid buffer's EBR output. Nothing of it is open.
3. The smallest margins of the release run have causes that were read but not changed. In the release run of c786970 release 2's seed 2 misses clk_sdram, 75.13 MHz against 100: the worst path is the DROPPED_BY_RESET Gray decode in the bus unit's clk_sdram status registers (`from_gray` on the 16 synchronized bits, one XOR per bit in series), twelve LUT levels with 10.76 ns of routing between rows 30 and 47; the same path missed on release 1's seed 4 of the release run of b806074 (93.14 MHz), and on the other runs of both release runs it is not the worst path. Decoding in a tree, or over two registered stages (which moves the interface manual's settling bound for DROPPED_BY_RESET by one edge), would shorten it; the judge passes with the committed seed and two of three others. Release 1's committed seed meets clk_sys at 120.50 MHz, 0.03 ns of slack: the muon unit's histogram sweep (`sweep_bin` into the enable of the histogram clear), six LUT levels with 7.00 ns of routing between rows 30 and 47; the other seeds reach 136.74 MHz or more. Release 2's committed seed meets clk_sdram at 120.28 MHz on the write DMA's burst length into the SDRAM sequencer's write-open compare. In the release run of b806074 release 2's committed seed met clk_sdram at 104.59 MHz on the read DMA's availability compare (`request_number_held` into `available`), and the release runs of 7dfb7cb and 93abffe met it at 100.88 MHz on the same compare; registering its operands would give it room.
4. The lower inner strip is 82% full in release 1 and 84% in the trial, while the bottom band holds 18% and 6% (release run, seed 1). On commit 05a868c (r20) it holds 83 to 95% of its LUTs in release 1 and 58 to 72% in release 2, and the bottom band 18 to 22%.
5. The SDRAM read-data hold margin is negative with the assumed board and device figures unless the 60-tap input delay is used, which the design does; the figures are assumptions until the board is measured, and the budget is nominal (no tap spread).
6. Resource use differs from the specification's estimates, which stay as they are. Release 2 (release runs of ae2d8b7 and 489c6e1, seed 1, r21 and r23, the same figures): the shape trigger takes 5,965 LUTs, 0 EBRs and 84 multipliers against 19,500 / 12 / 84, and the image 28,857 LUTs, 92 EBRs and 92 multipliers against the units' sum of 45,500 / 112 / 92 (`scripts/resource_record.py`, arithmetic in the run record). Release 1: capture, the muon unit and the bus unit are above theirs, calibration and merge and the triggers far below, and the template filter (1,455 LUTs, 0 EBRs, r15) a quarter of the shape trigger's per-photomultiplier estimate. The reserved area stays derived from r06's filter counts (1,554 LUTs, 1,780 FFs), so the trial's filters fill a little less of it than the floorplan section gives.
7. The gate-level smoke test's build takes about 15 minutes, so it is a release step, not a CI step.
8. ecpmulti 1.4-12 needs a two-run workaround for the jump table (flash section).
9. Every reset copy is moved before routing to the centre of its loads (`flow/place_copies.py`), but the loads of most copies span 50 to 100 tiles, because the placer spreads a unit over several parts of the ring, so the move halves a copy's longest route rather than making it short. The asynchronous assertion of the moved copies now takes up to 5.98 ns from the reset gate. The RTL's four part labels of the reset tree (top band, bottom band, left and right strip) do not match the six parts of the ring; the placement no longer depends on them.
10. The round trip of chip A is corrected per chip from release 1.1 on (ROUND_TRIP_CHIP, chip A -2 eighths at reset), and DCO A's general-routing path to PLL1 is locked before routing on the fastest path of the device graph, 6.26 to 6.75 ns in every build (r26). The earlier reading of this issue, that chip A's round trip is 0.75 cycle longer than the others' and that releases 1.0 and 2.0 capture it a sample away, was wrong: training takes chip A's lanes one cycle early, so its round trip in the capture's terms is a quarter of a cycle shorter (r25, where `round_trip_chips` passes on 489c6e1's design at a 6.8 ns route and a correction of +6 put chip A a sample early). What remains: the rule that training takes one cycle for a capture-clock lag of 4.0 to 8.0 ns and none below 3.0 ns was established by simulation at 3.0 to 8.0 ns, not derived, and the budgets rest on it; every board figure is assumed; without the correction (releases 1.0 and 2.0) the worst case of the assumed board figures leaves chip A 0.43 ns outside the tolerance once the write pointer's routes to the sampler flops are counted (release run of c786970), so such a board can capture chip A a sample away from B and C in those images. The round-trip margins are in section "Release 1.1" below.
11. Every PLL's feedback pin is fed from the PLL's output ahead of its clock buffer (0.58 to 0.77 ns of general routing), so the PLLs do not compensate the clock tree; the budgets count it. At the nominal 25 ps DELAYF tap the eye centre of some lane skews on chip A lies beyond the delay range, and the eye-centre rule then takes a candidate half a bit from the one edge it saw (lane budget). Every board and external-part figure of the budgets is assumed, none from a data sheet, and only the committed seed of release 1 was budgeted.
12. The registered read enable of the asynchronous FIFO is proved equal to the old one by induction for AW up to 5 only; the readout FIFO (AW = 10) rests on 1.17 billion edges of side-by-side simulation. The read DMA's skid change rests on side-by-side simulation alone.
13. Two flops of photomultiplier 2's coefficient transport are fed from LUTs of the coefficient store and stay in the ring with them. Seed 3 of release 2 routed several times slower than the other seeds in the release runs of ae2d8b7 and 489c6e1 (3,913 s in the router, its seed step 92.5 minutes); the cause is not known. The coefficient store's open points are closed (interface manual, "Shape trigger registers"): a coefficient read waits on every cycle of a stream and returns the addressed word, a SHAPE_LOAD taken at s or s + 1 of a replay joins it, LOAD_PENDING has no reset value and keeps its rule through a clk_bus reset, the FIFO's full flag counts from s + 2 to f, and `in_flight` is registered, which starts a replay one clk_bus cycle after its condition. A stale-condition corner remains: after a clk_bus reset with no loaded set in clk_sys, a stream cut by that reset whose last entry loads just after the replay becomes due makes the replay reload the cleared store.
14. An auxiliary sample from before a clk_sys reset is no event's sample after it, in the design and the model (resets and trigger sections), and the slot manager's dead-channel fill now waits for the slots' first recording after a reset, which fixes the index PRETRIG_LEN of such an event (development run: 0x2147 and 0x2224 there before). The RTL takes header word 4 bit 11 from the auxiliary window's lock state at the claim, about c_ref + 64, while the specification and the model take it from sample j_ref; they differ only when an auxiliary PPS locks the window in the roughly 60 cycles between c_ref and the first sample after a reset. The model, outside the releases mode, can lose a trigger that the design keeps when the auxiliary channels return after a slot's refill with fewer than PRETRIG_LEN samples before the claim; the tests keep their claims clear of it.
15. TRIGGER_COUNT, LOST_COUNT, HOLDOFF_COUNT and SHAPE_COUNT are cleared by a clk_sys reset and read 0 from the first access after it (interface manual). DROPPED_BY_RESET crosses into clk_sdram as a Gray code through `u_dropped_sync` and is shown only when two successive samples agree. CLEAR_COUNTERS clears LOST_COUNT on the accept's pipeline (`lost_count_clear` at the top level, `lost_clear` in the store's unit tests with the accept one cycle before, in and after the clear's cycle); the top-level test checks the count 1 us after the clear, not the cycle-exact rule.
16. The flash upgrade beside running traffic is covered by `flash_traffic` in both CI lists (every domain running, triggers at 8,000 a second on 256-sample traces, every event read and equal to the model, and in release 2 two coefficient loads among the flash steps); it erases 2 of the 64 field sectors, the flash model's program and erase times (20 and 40 us) are about 2,000 times shorter than the assumed data-sheet figures, and the station's upgrade time is an estimate. The testbench's bus model starts the next address phase one cycle earlier after a read than the interface manual's read table allows (no contention in simulation, because the FPGA releases the bus first). The new probes are not in the netlist, so this test does not run at gate level.
17. The full-length runs fit in a release run only since the rate build was made faster (r22). The rate build departs further from the board than the other builds: besides bypassing capture and training, it drives the auxiliary clock on the clock grid in the phase of clk_sdram, drives the bus outputs 4.17 ns instead of 2 ns after the clock, and moves the SDRAM read delay from the DELAYG pads into the SDRAM model; the rate check (real capture, PLL and pads) runs only 0.4 ms. It is built with `--no-sched-zero-delay`, which rests on the reasoning in the verification section that none of its delays is zero; no run checks that at run time. The one planned trigger without an event of its own in each full-length run of 489c6e1 is a second pulse joined to the trigger of the pulse before it by the first-sample rule (release 1) or the holdoff merge (release 2), as the trigger section gives, and the 1,203 holdoffs of release 2 are the shape candidates one cycle after the T1 trigger of a fast pulse (r24); the rate test now accounts for every planned trigger by rule. No full-length run has been made since.
18. The loopback test (`sh tb/top/run.sh loopback`, not in CI or the release run) fails with "pps: 6 edges seen, 7 sent" on 60d6b15 as well; it is listed as a known miss and the cause was not found. The self-check list built on it therefore passes without showing that its planted faults are caught.
19. Release 3 (the second template bank) is specified and in the reference model (shape trigger section, interface manual, cases `shape_bank` and `shape_bank_store`), but its RTL, tests, builds and sign-off do not exist yet. The store departs from the architecture with one valid flag per coefficient and bank instead of one per word, to stay under the growth bar (specification, departures); its growth of about 353 LUTs and 75 flip-flops is an estimate (r27), not a build.
20. The crossing check follows every launch clock through the logic of the routed netlist. It passed on the eight routed runs of the release run of c786970, with the two reset OR gates listed and the release-2 register `coefficient_last` accepted as bit 54 of the coefficient stream FIFO's `xfer_rdata` by its net name in the synthesized netlist beside the run (`../../synth`), which the check matches to the run by its flops only. The elastic-buffer bound of one clk_sys period covers every accepted training but not a round trip that drifts later while the fill still reads 2, where the window needs 3/4 of a period (capture section, fill); no check bounds that case, and the worst elastic-buffer arrivals of that release run, 6.803 to 7.281 ns in release 1 and 6.607 to 7.335 ns in release 2, exceed 3/4 of a period (6.25 ns; each the report's arrival, which times the read address, plus 0.717 ns, so an upper bound of the write-to-read delay). The hold check times every register that its own clock reaches through any logic; the worst hold slack of the release run is +0.016 ns (release 2, seed 1).
21. With the write pointer's clock-to-output and routes to the phase-sampler flops counted, one ROUND_TRIP setting for all three chips with half an eighth for the setting's rounding has a margin of 0.07 ns on release 1's committed seed and 0.08 ns on release 2's in the release run of c786970 (-0.13 ns on the committed seed of the release run of b806074, -0.00 ns in those of 93abffe and 7dfb7cb), 0.06 to 0.08 ns on release 1's other seeds, and 0.03, -0.01 and -0.03 ns on release 2's seeds 2 to 4. The pointer routes are locked on the fastest free paths before routing (`flow/sampler_routes.py`) and the sampler sites chosen for the least spread with one target delay for all chips (`flow/place_samplers.py`), so the chips' half spreads are 0.01 to 0.07 ns on six of the eight runs (0.08 to 0.30 ns in the release run of b806074). On release 2's seeds 3 and 4 the steps found no site for some sampler flops of chip A's binary pointer bit (one phase on seed 3, three on seed 4) that the pointer reaches within 0.66 ns once the chip's other flops had their tiles, nor did moving them help, so they are reached in 0.72 to 0.80 ns, chip A's half spread is 0.12 and 0.14 ns there (chip B's 0.10 ns on seed 3) and the margin goes below zero; a board whose best setting lies half an eighth off the grid can then have one chip captured a sample away in those two layouts, which are not the committed seed. At the assumed board's setting every chip keeps 0.31 ns or more over the eight runs, and chip A's line-by-line margin is 0.14 ns. `scripts/io_budget.py` fails a run whose margin prints below -0.00 ns; the release step runs it on release 1's committed seed only. What limits the remaining runs: nextpnr puts a flop in a logic tile only where every flop shares its clock, edge and reset, so the pointer's clk_adc tile takes no sampler and the four phases need tiles of their own near the device's left edge, where the placer leaves few free; clearing the tiles beside each pointer before placement or giving the samplers a pointer copy of their own would remove that dependence, and neither was tried.
22. READ_STATUS reads 0 while a stream is in progress and after a stream dropped by a clk_bus reset (stated in the interface manual). The event store counts up to 65,535 requests waiting to cross as busy and the read DMA up to 65,535 owed busy words; a request beyond either gets no answer, and no test reaches either bound. Requests that a stop of the readout link drops (busy requests still waiting to cross, a request while the link does not run) and several stops with no take between them are answered by one owed 0x5A02 together, as the interface manual states. The event store's owed-word rule rests on the bus unit reporting a take in the cycle after its offer (host bus section); no assertion checks that timing. `owed_word_stop` sees only the pins: on the sources before the mend only its read at W + 2 and the cut-stream case failed, its cut-stream case reads the stream's fetched words during the reset, so fetched words ahead of the owed word are not exercised across the second stop, and the empty port after the owed word is checked in those two cases only. `request_chained` cannot see the event number latched by a request answered busy. The other tests issue a request only while READOUT_BUSY is clear.
23. The four-state run does not exercise a domain reset after power-up, time-over-threshold, multiplicity, auxiliary or shape triggers, a PPS fault or muon FIFO pops, and holds the flash input low. The new top-level tests `pps_header_counters` and `apply_pending_read` read probes that are unknown at gate level, so they do not run on the netlist.
