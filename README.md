# Front-end digitizer for ground-array detector stations

FPGA image for the station's front-end board on one LFE5U-85F-8 in the CABGA554 package. Three dual 12-bit ADCs deliver the high- and low-gain channels of three photomultipliers on 36 LVDS lanes with one output clock per chip, and a co-located sensor delivers two 12-bit channels on 3.3 V CMOS with its own clock. The design trains every lane, merges the two gains of each photomultiplier into an 18-bit sample, forms the threshold, time-over-threshold, multiplicity and auxiliary triggers at a fixed latency, stamps each trigger against the GPS PPS, records traces in four on-chip slots, copies every event into a 64 MB SDR SDRAM ring and serves events and registers over the station controller's 16-bit bus at 40 MHz. A muon buffer with double-buffered charge and peak histograms and a flash bridge that protects the fallback image complete the shipping image. Floorplan regions for the shape trigger of the next release are kept empty.

The reference manual is in `doc/`: `specification.rst` (with its sections in `doc/spec/`), `interface.rst` (ports, bus protocol, register map), `design_review.rst` (review findings and the tests that cover them) and `verification.rst` (reference model, testbenches, test list).

## Layout

| folder | contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one folder per unit (`capture`, `dsp`, `store`, `sdram`, `bus`, `muon`, `common`, `top`) |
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
| `make crossings` | every clock-domain crossing of a routed run with its routed delay |
| `make bit`, `make flash` | bitstream, and the flash image with the fallback |
| `make model` | Murphi models of the event store, with their broken variants |
| `make cover`, `make gatesim`, `make xcheck` | line coverage, netlist smoke test, four-state run |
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

## Status

Figures come from the runs recorded in `runs/`, each named with its commit.

**Met**

| item | figure | source |
|---|---|---|
| every port on its ball and standard, bank voltages, pair legality, three-ball and three-pad spacing | checked by `scripts/pinplan.py`, with 8 bad inputs rejected | `make pins-test` |
| clock constraints, I/O standards, balls and nextpnr options against the specification's tables | 16 bad copies rejected | `make constraints` |
| the whole design synthesizes, packs and places and routes on the LFE5U-85F-8 | 21,119 LUTs (25 %), 18,273 FFs, 92 EBRs, 8 multipliers, 155 I/O, 4 PLLs | run r04, commit f6cdc01, seed 2 |
| no release-1 cell in the reserved shape-trigger regions | 0 cells | runs r03, r04 |
| clk_adc0, 1, 2 and clk_sys90 | 440 MHz and above against 120 MHz | run r04, all seeds |
| clk_bus | 75.8 to 91.4 MHz against 40 MHz | run r04 |
| hold, from routed minimum delays with a 0.3 ns clock-skew allowance | worst +0.108 ns (r04, seed 2), +0.027 ns (r05, seed 3) | runs r04, r05 |
| every clock crossing synchronized and bounded in the routed delays | every crossing lands on a synchronizer, handshake data register, the capture phase sampler or a reset input; worst 5.94 ns into clk_bus against 25 ns | `scripts/crossings.py` on run r05, seed 3 |
| slot loss at 1,000 Poisson triggers a second | 4.6e-5 worst case against 1e-4 (Monte Carlo) | `scripts/slot_loss.py`, event-store section |
| event-store protocol model-checked, broken variants caught | 1,057,356 and 34,068 states, no error; three broken variants give their counterexamples | `make model` |
| reference model against hand-worked cases | 1,001 passed, 0 failed | `make refmodel-test` |
| unit testbenches | capture 12, dsp 74, cdc 14, sdram 8, bus 6,029, store 17, muon 109,168, primitive models 14 checks, all passing | `make unit` |
| four-state run, no unknown control output after reset | 14 passed, 0 failed | `make xcheck` |
| smoke test on the synthesized netlist | PASS (netlist of the tree at 16:52, built in 17 to 19 minutes) | `make gatesim` |
| flash image with fallback and jump table | layout checks pass on the bitstream of run r03 | `make flash` |
| planted faults caught | 6 of 6 | `make planted` |
| top-level testbench against the reference model, CI list | 14 of 16 pass; r8_sys_reset and aux_full_trace are listed known misses | `make sim` at commit ea834b0, clean clone |

**Open**

| item | best figure | limit |
|---|---|---|
| clk_sys at 120 MHz on the real pins | 81.41 MHz with the regions reserved, 96.63 MHz without them (r04); 71.32 MHz on r05 seed 3 | runs r04, r05; see the known issues |
| clk_sdram at 100 MHz on every seed | 106.16 MHz on seed 1, 89.61 MHz on seed 2 | run r04 |
| clk_aux at 100 MHz on every seed | 104.83 MHz on seed 2, 98.80 MHz on seed 1 | run r04 |
| line coverage of the RTL by the top-level testbench, 90 % | 86.4 % after 5 of the 16 CI tests | `make cover`, not run to the end |
| full-length run at the stated rates | not run | `tb/top/run.sh full` |

## Known issues

1. clk_sys does not meet 120 MHz on the full device. Runs r01 to r04, each after a fix of the reported cause (slot decisions a cycle ahead, capture training shared and registered at its boundaries, PPS window compares registered, muon pipeline), took it from 71.8 to 81.4 MHz with the shape-trigger regions reserved; r05, after capture's training logic became one-hot with registered decode (176 to 186 MHz out of context), reached 71.3 MHz because of the two new paths of item 8. Up to r04 capture's per-chip training logic was the limit in every run, followed by the merge multipliers, whose product registers sit outside the MULT18X18D because yosys does not absorb them.
2. The reserved regions cost about 15 MHz of clk_sys and make routing four to five times slower (run r04: 81.4 MHz with them, 96.6 MHz without). They are sized from the shape trigger's estimate, not yet from an out-of-context build of one template filter, which does not exist yet.
3. clk_sdram and clk_aux miss their targets on some seeds (run r04). The worst clk_sdram path is the slot RAM's clock-to-output into the write DMA; yosys does not use the DP16KD output register for inferred memories.
4. Out of context the event store's clk_sdram side (125.6 MHz) misses the unit rule of 133 MHz, limited by the slot RAM's clock-to-output. Capture (176 to 186 MHz), the muon unit (164.5 to 171.9 MHz), the store's clk_sys side (160.6 MHz on seed 1) and calibration with triggers (175.5 to 177.3 MHz) meet the 160 MHz rule, which the full device shows is not enough margin for paths that cross the reserved regions.
5. The SDRAM read-data hold margin is negative with the assumed board and device figures unless the 60-tap input delay is used, which the design does; the figures are assumptions until the board is measured.
6. Resource use differs from the specification's estimates, which stay as they are: capture about 5,300 logic cells against 2,800, the muon unit about 6,100 against 3,000, the bus unit about 3,700 against 2,500; calibration and merge (434) and triggers (840) are far below theirs.
7. r8_sys_reset (design-review row R8) is a listed known miss of the top-level testbench (`tb/top/known_misses.list`): after a clk_sys reset, which also resets the auxiliary domain, the design's auxiliary PPS window ignores an auxiliary PPS edge on which the model locks, so header word 9 (auxiliary count) differs. The cause is not found yet. Its remaining errors are this header word.
8. Run r05 showed two long paths that the units' out-of-context runs did not catch: the muon unit's 31-stage OR chain that finds the leading bit of the charge sum (14.0 ns), and the slot manager's auxiliary post-trigger choice added with the auxiliary dead-time fix (11.1 ns, 385 endpoints).
9. aux_full_trace (second-review case on the auxiliary trace) is a listed known miss: the readout of a full 2,048-sample event with an auxiliary trigger does not finish within the test's 4,000 us limit, about half of the 16,418 words move. The cause is not found; the store unit test and the shorter top-level tests read complete events.
10. Line coverage has been measured only on 5 of the 16 CI tests (86.4 %), below the 90 % target; the flash bridge has no top-level test.
11. The full-length run at 1,000 events a second, which measures the slot loss and the stated rates, has not been run.
12. The gate-level smoke test ran on a netlist synthesized before the last RTL changes, and its build takes 17 to 19 minutes, so it is a release step, not a CI step.
13. The CI run takes about 35 minutes on a clean checkout (units 10, top-level list 9, synthesis, packing and the planted faults the rest), above the 20 minutes aimed at.
