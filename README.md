# Front-end digitizer for ground-array detector stations

FPGA image for the station's front-end board on one LFE5U-85F-8 in the CABGA554 package. Three dual 12-bit ADCs deliver the high- and low-gain channels of three photomultipliers on 36 LVDS lanes with one output clock per chip, and a co-located sensor delivers two 12-bit channels on 3.3 V CMOS with its own clock. The design trains every lane, merges the two gains of each photomultiplier into an 18-bit sample, forms the threshold, time-over-threshold, multiplicity and auxiliary triggers at a fixed latency, stamps each trigger against the GPS PPS, records traces in four on-chip slots, copies every event into a 64 MB SDR SDRAM ring and serves events and registers over the station controller's 16-bit bus at 40 MHz. A muon buffer with double-buffered charge and peak histograms and a flash bridge that protects the fallback image complete the shipping image. Three thin bands around the multiplier rows, sized from the first template filter of the next release's shape trigger, are kept empty, and a trial build fills them with three such filters.

The reference manual is in `doc/`: `specification.rst` (with its sections in `doc/spec/`), `interface.rst` (ports, bus protocol, register map), `design_review.rst` (review findings and the tests that cover them) and `verification.rst` (reference model, testbenches, test list).

## Layout

| folder | contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one folder per unit (`capture`, `dsp`, `store`, `sdram`, `bus`, `muon`, `common`, `top`), and `shape` with the template filter and the trial wrapper, which are outside the release-1 image |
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

It lints the whole design with Verilator, runs the reference model's tests, the pin-plan, constraints and crossing-report checks, every unit testbench, the top-level testbench's CI list against the reference model, synthesizes the whole design, packs it for the device and runs the planted-fault check.

| target | step |
|---|---|
| `make lint` | Verilator `-Wall` lint of the whole design |
| `make refmodel-test` | reference model against the hand-worked cases |
| `make pins-test`, `make constraints`, `make crossings-test` | pin plan, constraints and crossing-report checks, with their bad inputs |
| `make unit` | every unit testbench |
| `make sim` | top-level testbench, CI list |
| `make synth`, `make pack` | yosys `synth_ecp5` of the whole design, nextpnr packing |
| `make pnr SEED=n` | full place and route with the committed options and the given seed, then the timing summary |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make pnr-trial SEED=n`, `make pnr-trial-seeds` | the trial build, release 1 with three template filters in the reserved bands |
| `make ooc-filter` | the template filter alone out of context at 160 MHz, free, split over two rows and in one band |
| `make crossings` | every clock-domain crossing of a routed run with its routed delay and its driver |
| `make bit`, `make flash`, `make flash-test` | bitstream, the flash image with the fallback, and the flash check against eight bad images |
| `make model` | Murphi models of the event store, with their broken variants |
| `make cover`, `make gatesim`, `make xcheck` | line coverage, netlist smoke test, four-state run |
| `make full-run` | the full-length run at 1,000 events a second with the capture outputs forced |
| `make release` | every full-size step from a clean checkout, figures into `runs/` |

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

## Status

Figures come from the runs recorded in `runs/`, each named with its commit. The closing place-and-route round is r16 (its second round, commit 989277f), whose RTL is that of the current tree.

**Met**

| item | figure | source |
|---|---|---|
| every port on its ball and standard, bank voltages, pair legality, three-ball and three-pad spacing | checked by `scripts/pinplan.py`, with 8 bad inputs rejected | `make pins-test` |
| clock constraints, I/O standards, balls and nextpnr options against the specification's tables | 16 bad copies rejected | `make constraints` |
| the whole design synthesizes, packs and places and routes on the LFE5U-85F-8 | 22,239 LUTs (27%), 23,527 FFs, 92 EBRs, 8 multipliers, 155 I/O, 4 PLLs | r16, seed 1 |
| every clock at its target on the real pins, with hold, release 1 with the area reserved: clk_sys 120, clk_sdram 100, clk_aux 100, clk_bus 40, clk_adc0 to 2 and clk_sys90 120 MHz | clk_sys 137.46 / 139.04 / 141.92 / 139.06 MHz on seeds 1 (committed) to 4; clk_sdram 109.22 to 126.52, clk_aux 100.99 to 130.50, clk_bus 89.61 to 97.35 MHz; `release_summary.py judge`: committed seed met, 3 of 3 others met | r16, commit 989277f |
| the same in the trial build (three template filters in the area) | clk_sys 132.14 / 145.45 / unplaced / 134.16 MHz on seeds 1 to 4; clk_sdram 113.58 to 123.14, clk_aux 121.73 to 144.24 MHz; committed seed met, 2 of 3 others (seed 3 is a miss, known issue 4) | r16, commit 989277f |
| every seed finishes routing, release 1 | 4 of 4, 103 to 178 s of routing; the trial 3 of 4 | r16 |
| hold, from routed minimum delays with a 0.3 ns clock-skew allowance | worst +0.108 ns on all seven routed runs | r16 |
| no release-1 cell in the reserved area | 0 cells in every routed release-1 and trial run | r09 to r16, `scripts/ring_utilisation.py` |
| every clock crossing synchronized, bounded in the routed delays and driven by a flop or a LUT of one flop | worst 2.40 ns into clk_sys against 8.33 ns, 4.71 ns into clk_bus against 25 ns, 2.16 ns into clk_sdram and 2.65 ns into clk_aux against 10 ns, the capture sampler hop 1.19 ns against 2.083 ns; two reset OR gates listed | `scripts/crossings.py` on the seven routed runs of r16 |
| the reserved area sized from a real template filter | sized from 1,554 LUTs, 1,780 FFs, 28 multipliers (r06); the filter now takes 1,455 LUTs and 1,624 FFs | r06, r15, `make ooc-filter` |
| template filter at the unit rule of 160 MHz out of context | 161.94 to 179.92 MHz free and split, 214.73 and 225.07 MHz in its band, seeds 1 and 2 | r15, `make ooc-filter` |
| template filter bit for bit against the model, coefficient loads in mid-stream | 35 checks pass | `tb/unit/shape/run.sh` |
| full-length run at 1,000 events a second: ring wrapped, every event read in order and equal to the model, requests inside and outside the latest 1,024 | 2,150 ms, 2,161 events, 1 wrap, 0 lost, 2,431 streams compared with 0 failed, 270 of 270 inside requests complete, 61 of 61 outside refused, write 33.00 MB/s, read 37.13 MB/s, bus selected 48.5%, longest request to first header word 1.82 us, 9,607 s of wall time | r17, commit 989277f (the RTL of r16), `make full-run`; r13 gave the same on 1e48131 |
| slot loss at 1,000 Poisson triggers a second | 4.6e-5 worst case, 8.82e-5 with the copy at 164 us under a full-rate readout, against 1e-4 (Monte Carlo) | `scripts/slot_loss.py`, event-store section |
| event-store protocol model-checked, broken variants caught | three models (1,667,551, 34,068 and 6,721 states) without error; seven broken variants give their counterexamples | `make model`, commit 8c87212 |
| reference model against hand-worked cases | 1,359 passed, 0 failed | `make refmodel-test`, commit 23e0206 |
| top-level testbench against the reference model | full list 11 of 11 and CI list 22 of 22 in the coverage build of commit 989277f; rate check and the three slot-release tests pass in the rate builds of 989277f | coverage run, `run.sh rate_check`, `run.sh rate_directed` |
| each domain's reset alone in mid-traffic, with an access in the first cycle after it | clk_bus, clk_sys by command and by PLL0 lock, clk_sdram, clk_aux, each clk_adc: all pass | full list, verification section "Resets of one domain" |
| flash bridge at the top level | identification, erase, program and read-back of the upgrade region, refused write into the fallback region | `flash_bridge` in the CI list |
| flash image layout, seen to fail on bad images | 9 checks, eight bad images each rejected | `make flash-test` |
| line coverage of the RTL by the top-level testbench, 90% | 98.7% over the 33 tests of the CI and full lists, every unit 97.3% or above | commit 989277f (the RTL of r16), verification section "Line coverage" |
| four-state run, no unknown control output after reset | 14 passed, 0 failed | `make xcheck` on commit 989277f (the RTL of r16) |
| smoke test on the synthesized netlist | PASS on the netlist of the current RTL (build about 15 minutes, 397 us simulated) | `tb/top/run.sh --gate` on the synthesis of commit 989277f |
| flash image with the fallback and the jump table | every layout and content check passes on the bitstream of r16 seed 1 | `make flash`, commit 7787d38 (the RTL of 989277f) |
| planted faults caught | 6 of 6 | `make planted` |
| CI within about twenty minutes | 6 min 40 s for `.ci/run` on a clean clone of commit 7787d38 (15 cores, one simulation beside it); 601 s on 8 cores in the table above | `.ci/run` |

**Open**

| item | best figure | limit |
|---|---|---|
| event store out of context at 133 MHz in clk_sdram on every seed | 137.36 / 122.96 / 131.75 / 108.19 MHz on seeds 1 to 4 (commit 989277f); 132.96 / 153.63 / 157.75 / 145.56 on 84b8ef6 | known issue 2 |
| trial build routed on every seed | 3 of 4 (seed 3 found no legal placement within the placer's attempt limit) | known issue 4 |

## Known issues

1. About 2,000 triggers of the full-length run (r17, commit 989277f) cannot measure a loss rate near 1e-4; the figure that counts is the derivation of the event-store section. The rate build bypasses capture and training, and its second is 12,000 cycles.
2. The event store out of context (`tb/unit/store/timing.sh`, commit 989277f, r16) reaches clk_sdram 137.36, 122.96, 131.75 and 108.19 MHz on seeds 1 to 4, so seeds 2 to 4 miss the 133 MHz unit rule (on 84b8ef6 only seed 1 missed, by 0.04 MHz). Seeds 1, 2 and 4 end on the read DMA's single-word push into the skid RAM's data input, with 6.17 to 7.95 ns of routing, most of it the hop to where the placer put the skid EBR, and seed 3 on the slot RAM's read data into the staging RAM. Neither path changed since 84b8ef6. In the whole design clk_sdram meets 100 MHz on every routed seed, at 109.22 MHz or more in release 1, and these paths are not its worst.
3. The smallest margins of r16 have causes that were read but not changed: clk_aux 100.99 MHz on release-1 seed 4 (the auxiliary reset through the sample crossing's write-accept into the auxiliary PPS window counter's reset, 8.50 ns of routing between (48,47), (106,31) and (51,17)), clk_sdram 109.22 MHz on release-1 seed 2 (the header FIFO's empty compare into the load enable of its read register, 7.86 ns of routing), and clk_sys 132.14 MHz on trial seed 1 (the configuration copy's load enable, one LUT at (3,18) driving the copy registers across the device to (95,64), 5.99 ns). r14's limits remain in the netlist: the write DMA's last-word compare on `cmd_len`, the read DMA's availability carry chain, and the trigger's time-over-threshold history EBR read without its output register. Every clk_sys register input of the full netlist is at most 5 LUT levels deep (r14).
4. Trial seed 3 of r16 stopped in placement: the HeAP legaliser found no legal place for a muon line-buffer flop within its 10,000 attempts. With the attempt limit removed (`--placer-heap-cell-placement-timeout 0`, a probe outside the flow) the same seed placed and met every clock (clk_sys 137.34 MHz, 738 s of routing), so the limit is the number of attempts, not a full region; the committed options were not changed. The lower inner strip is 93% full in release 1 and the bottom band 16% (r16 seed 1). The option that holds each unit in its part of the ring (`FLOORPLAN_PARTS=1`) was run once on seeds 1 and 2 of r14's netlist and neither found a legal placement (a write DMA cell in the bottom band's share); its cause was not looked into.
5. The SDRAM read-data hold margin is negative with the assumed board and device figures unless the 60-tap input delay is used, which the design does; the figures are assumptions until the board is measured.
6. Resource use differs from the specification's estimates, which stay as they are: capture, the muon unit and the bus unit are above theirs, calibration and merge and the triggers far below, and the template filter (1,455 LUTs, 0 EBRs, r15) a quarter of the shape trigger's per-photomultiplier estimate. The reserved area stays derived from r06's filter counts (1,554 LUTs, 1,780 FFs), so the trial's filters fill a little less of it than the floorplan section gives.
7. The gate-level smoke test's build takes about 15 minutes on two threads, so it is a release step, not a CI step.
8. ecpmulti 1.4-12 needs a two-run workaround for the jump table (flash section).
9. The reset copies of each domain are placed beside their synchronizer, so a copy's route to a distant unit can take 4 to 6 ns (r16: the SDRAM controller's copy, 5.61 ns, which the write DMA's `wr_open` took out of the staging RAM's address). The reset gates of the controller's own ready outputs stay behind that route.
