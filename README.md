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

It lints the whole design with Verilator, runs the reference model's tests, the pin-plan and constraints checks, every unit testbench, the top-level testbench's CI list against the reference model, synthesizes the whole design, packs it for the device and runs the planted-fault check.

| target | step |
|---|---|
| `make lint` | Verilator `-Wall` lint of the whole design |
| `make refmodel-test` | reference model against the hand-worked cases |
| `make pins-test`, `make constraints` | pin plan and constraints checks, with their bad inputs |
| `make unit` | every unit testbench |
| `make sim` | top-level testbench, CI list |
| `make synth`, `make pack` | yosys `synth_ecp5` of the whole design, nextpnr packing |
| `make pnr SEED=n` | full place and route with the committed options and the given seed, then the timing summary |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make pnr-trial SEED=n`, `make pnr-trial-seeds` | the trial build, release 1 with three template filters in the reserved bands |
| `make ooc-filter` | the template filter alone out of context at 160 MHz, free, split over two rows and in one band |
| `make crossings` | every clock-domain crossing of a routed run with its routed delay |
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

A later clean clone (commit 7284b32, all 15 cores, with other simulations and a gate-level build running beside it) took 12 min 1 s: lint 10 s, reference model 32 s, pin plan 6 s, constraints 11 s, flash check 53 s, unit testbenches 609 s (store 609 s, capture 163 s, sdram 138 s, dsp 135 s, the rest under a minute), top-level CI list 466 s (22 of 22), synthesis 185 s, packing 23 s and the planted faults 115 s (6 of 6), with the four groups side by side.

## Status

Figures come from the runs recorded in `runs/`, each named with its commit. The closing place-and-route round is r12, commit 6aedcfa, whose RTL is that of the current tree.

**Met**

| item | figure | source |
|---|---|---|
| every port on its ball and standard, bank voltages, pair legality, three-ball and three-pad spacing | checked by `scripts/pinplan.py`, with 8 bad inputs rejected | `make pins-test` |
| clock constraints, I/O standards, balls and nextpnr options against the specification's tables | 16 bad copies rejected | `make constraints` |
| the whole design synthesizes, packs and places and routes on the LFE5U-85F-8 | 22,080 LUTs (26%), 23,527 FFs, 92 EBRs, 8 multipliers, 155 I/O, 4 PLLs | r12, seed 1 |
| every clock at its target on the real pins, with hold, release 1 with the area reserved: clk_sys 120, clk_sdram 100, clk_aux 100, clk_bus 40, clk_adc0 to 2 and clk_sys90 120 MHz | clk_sys 135.56 / 128.24 / 135.23 / 136.35 MHz on seeds 1 (committed) to 4; clk_sdram 118.55 to 135.52, clk_aux 101.08 to 134.14, clk_bus 89.47 to 93.15 MHz; `release_summary.py judge`: committed seed met, 3 of 3 others met | r12 |
| the same in the trial build (three template filters in the area) | clk_sys 141.52 / 144.51 / 139.18 / 133.56 MHz; clk_sdram 103.54 to 126.36, clk_aux 126.77 to 139.22 MHz; committed seed met, 3 of 3 others | r12 |
| every seed finishes routing, release 1 and trial | 4 of 4 and 4 of 4, 168 to 579 s of routing | r12 |
| hold, from routed minimum delays with a 0.3 ns clock-skew allowance | worst +0.027 ns (release-1 seed 1, trial seed 3), +0.108 ns on the other six runs | r12 |
| no release-1 cell in the reserved area | 0 cells in every release-1 and trial run | r09 to r12, `scripts/ring_utilisation.py` |
| every clock crossing synchronized and bounded in the routed delays | worst 1.648 ns into clk_sys against 8.33 ns, 2.535 ns into clk_bus against 25 ns, the capture sampler hop 1.124 ns against 2.083 ns | `scripts/crossings.py` on r12 release-1 seeds 1 to 4 and trial seed 1 |
| the reserved area sized from a real template filter | 1,554 LUTs, 1,780 FFs, 28 multipliers, 165 to 170 MHz out of context free and split | r06, `make ooc-filter` |
| template filter bit for bit against the model, coefficient loads in mid-stream | 35 checks pass | `tb/unit/shape/run.sh` |
| slot loss at 1,000 Poisson triggers a second | 4.6e-5 worst case, 8.82e-5 with the copy at 164 us under a full-rate readout, against 1e-4 (Monte Carlo) | `scripts/slot_loss.py`, event-store section |
| event-store protocol model-checked, broken variants caught | three models (1,667,551, 34,068 and 6,721 states) without error; seven broken variants give their counterexamples | `make model`, commit 8c87212 |
| reference model against hand-worked cases | 1,359 passed, 0 failed | `make refmodel-test`, commit 23e0206 |
| top-level testbench against the reference model | CI list 22 of 22 and no known misses on commit 7284b32 (`.ci/run`); full list 11 of 11 on the tree before the last three timing commits, whose reset tests were run again on 51343d1 | `.ci/run`, verification section |
| each domain's reset alone in mid-traffic, with an access in the first cycle after it | clk_bus, clk_sys by command and by PLL0 lock, clk_sdram, clk_aux, each clk_adc: all pass | full list, verification section "Resets of one domain" |
| flash bridge at the top level | identification, erase, program and read-back of the upgrade region, refused write into the fallback region | `flash_bridge` in the CI list |
| flash image layout, seen to fail on bad images | 9 checks, eight bad images each rejected | `make flash-test` |
| line coverage of the RTL by the top-level testbench, 90% | 98.5% over the 33 tests of the CI and full lists, every unit 97.0% or above | commit 23e0206, the RTL before the logic-depth round (known issue 8), verification section "Line coverage" |
| four-state run, no unknown control output after reset | 14 passed, 0 failed | `make xcheck` on commit 4370eb0 (the RTL of r12) |
| smoke test on the synthesized netlist | PASS on the netlist of the current RTL | `tb/top/run.sh --gate`, commit cd53f4b |
| flash image with the fallback and the jump table | every layout and content check passes on the bitstream of r12 seed 1 | `make flash`, commit 6aedcfa |
| planted faults caught | 6 of 6 | `make planted` |
| CI within about twenty minutes | 12 min 1 s for `.ci/run` on a clean clone of commit 7284b32 (15 cores, shared with other runs); 601 s on 8 cores in the table above | `.ci/run` |

**Open**

| item | best figure | limit |
|---|---|---|
| full-length run, 2,044 or more events to wrap the SDRAM ring, every event equal to the model | 409 events in 400 ms at 1,000 a second, 408 equal to the model (r07); the disagreement's cause found in the model and fixed; a 2,150 ms run of the current tree is in progress | known issue 1 |

## Known issues

1. The full-length run has not yet wrapped the SDRAM ring. The 400 ms run of r07 (commit 8c87212) gave 409 events, none lost, write 33.55 MB/s and read 37.74 MB/s, the bus selected 49.3% of the time, copies of 99.9 us on average and 120.5 us at most, 51 of 51 requests inside the latest 1,024 complete and the longest request-to-first-header-word 1.80 us; no request outside the latest 1,024 was made. Its one disagreement (event 235, header word 24: 599 auxiliary samples before the reference against the model's 640) came from the model, which released each slot after a fixed copy time while the real copy is longer and varies with the read traffic; the specification's word 24 is the samples actually written, so the design was right. The rate builds now give the model each slot's release and the model claims with the design's exact offsets (hand-worked case `release`, the directed test `rate_run_aux_history` and two claim sweeps that move a pulse across both claim limits one cycle at a time, all passing). The rate build simulates 155 us a second on an idle machine (a stub for the forced ADC capture, fewer time steps), so 2,150 ms takes about 4 to 6 hours; `rate_run` stays a listed miss until such a run passes. About 2,000 triggers cannot measure a loss rate near 1e-4; the figure that counts is the derivation of the event-store section.
2. The template filter placed alone in one band misses the 160 MHz unit rule on seed 1 (159.21 MHz, 163.56 MHz on seed 2, r06) in its last adder level; L_FILTER = 7 would leave T_PAD = 4 of the shape-trigger budget. The event store's clk_sdram side, which missed the 133 MHz unit rule out of context on seeds 1 and 4 (128.39 and 128.62 MHz), now reaches 145.4 and 146.8 MHz on seeds 1 and 2 (`tb/unit/store/timing.sh`, commit 6859732); seed 4 was not run again.
3. Six clk_sys register inputs of the full netlist still have 6 LUT levels (the auxiliary sample crossing's `follow_hold` and `aux_valid`, capture's `step_exit`, `state_none` and `cap_training`) and the slots' auxiliary write enables 5.4, above the five of this round's rule, although every clock meets its target on every seed of r12. The smallest margins of r12 are routing, not depth: clk_aux 101.08 MHz on release-1 seed 3 (the sample crossing's reset into the auxiliary PPS window counter, 8.41 ns of routing) and clk_sdram 103.54 MHz on trial seed 3 (the SDRAM-side reset copy into the write DMA's staging register, 7.72 ns of routing).
4. The placer keeps release 1 in rows 2 to 69 and leaves the bottom band almost empty, so the inner strips between the bands are 64 to 85% full (r12); the option to hold each unit in its part of the ring (`FLOORPLAN_PARTS=1`) has not been run.
5. The SDRAM read-data hold margin is negative with the assumed board and device figures unless the 60-tap input delay is used, which the design does; the figures are assumptions until the board is measured.
6. Resource use differs from the specification's estimates, which stay as they are: capture, the muon unit and the bus unit are above theirs, calibration and merge and the triggers far below, and the template filter (1,554 LUTs, 0 EBRs) a quarter of the shape trigger's per-photomultiplier estimate.
7. The gate-level smoke test's build takes about 24 to 35 minutes, so it is a release step, not a CI step. It had failed on the netlist of commit 51343d1 until its probes moved to each domain's first reset copy, because the domain resets themselves drive nothing and synthesis leaves them undriven.
8. The line coverage figure (98.5%) is of the RTL before the logic-depth round (commit 23e0206); the round rewrote parts of nine units, whose coverage on the current RTL is not yet measured.
9. ecpmulti 1.4-12 needs a two-run workaround for the jump table (flash section).
10. The PPS window flags a missing pulse when the configured period plus window reaches exactly 2^27 cycles, which the specification and the reference model say is never reached; which of the two is right is not decided.
