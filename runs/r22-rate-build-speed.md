# r22: rate build speed

## Why

The full-length run at 1,000 events a second (2,150 ms of simulated time) did not fit in a release run on this host: the rate build of release 2 simulated 3 to 5 ms a minute (r21). A gprof build of 20a0c7c's rate variant over 16 ms (one thread, `--prof-cfuncs`) gave, per clk_sys cycle, about 6.5 calls of the model's evaluation (one per time step), 16.3 passes of the active region and 7.5 of the NBA region. Most of the time was in the active region: 38% in `_eval_act` and 11.8% in computing its triggers. Four causes were read from the generated code:

- each MULT18X18D register was clocked by a bit of a vector of the four CLKn pins, so each multiplier's vector was a clock of its own, and its logic was evaluated in the active region (84 of the triggers belong to the shape filters' multipliers);
- the PLL model's eight processes waiting for its start (`wait (running)`) were resumed in every active pass, because Verilator tests a `wait` as a dynamic trigger;
- the 32 DELAYG models of the SDRAM data pads were resumed in every active pass;
- the auxiliary clock (1.234 ns phase), the forwarded-edge sample process (1 ps after clk_sys) and the bus model's outputs (2 ns after clk_bus) each added time steps of their own to the grid of clk_sys, clk_sdram and clk_bus.

Verilator 5.046 also schedules `#0` delays by the standard ("may require `--no-sched-zero-delay` to maintain performance", its change log), and warned about every computed delay of the testbench.

## What changed (489c6e1)

- `sim/prims/MULT18X18D.v`: each stage register takes the CLKn, CEn and RSTn pin that its parameter names, selected by constant expressions, so it is clocked by the net on the pin. The primitive benches (`tb/unit/prims/run.sh`, four MULT18X18D configurations, 3,999 checks each, asynchronous reset included) pass.
- `sim/prims/EHXPLLL.v`: the start is awaited with `while (running !== 1'b1) @(running)`.
- Rate build only (`FAST_FRONT`): DELAYG passes the pad through and the SDRAM model adds the design's 60 taps of 25 ps (1.5 ns) to its read data; the testbench stops if the design's `READ_DELAY_TAPS` is not 60. The auxiliary clock runs on the 1/1200 us grid in the phase of the clk_sdram edges; the forwarded-edge samples are taken on the falling clk_sys edge; the bus model drives its outputs five grid slots (4.17 ns) after the rising clk_bus edge, where clk_sys has an edge. The rate variant is built with `--no-sched-zero-delay`; every delay it runs is positive (doc/verification.rst lists them).

## Runs

`tb/top/run.sh --release 2 rate "rate_run +rate_ms=40 +timeout_us=400000"`, one thread, each in its own build folder:

| build | simulated | wall | speed | events (planned = model = read) | streams compared, failed |
|---|---|---|---|---|---|
| 20a0c7c | 41 ms | 537.9 s | 77.3 us/s (4.6 ms/min) | 38 | 42, 0 |
| 489c6e1 without `--no-sched-zero-delay` | 41 ms | 197.1 s | 207.2 us/s (12.4 ms/min) | 43 | 48, 0 |
| 489c6e1 | 41 ms | 144.9 s | 281.9 us/s (16.9 ms/min) | 43 | 48, 0 |

The run of 20a0c7c shared the host with the compilation of the second build and then with the unit and CI runs below, so part of its lower speed is load; the other two ran beside those same jobs. The bring-up ends some cycles earlier in the new builds (cycle 27,817 against 27,841), so the random schedule differs and the first row holds five events fewer. The two new builds agree in every design figure (43 triggers, 43 events, 48 streams, 0 lost, 37 shape triggers equal to the model, 5,915 SDRAM activates, 393,984 reads, 352,944 writes, 0 violations); two testbench-side figures differ by the order of processes in one time step: the bus cycle count (1,622,624 against 1,622,625) and the longest request to the first header word (1.12 against 1.10 us).

Excerpt, 489c6e1:

```
[40839292000] rate result: events written 43, ring wraps 0, lost 0 (model 0), loss ratio 0.00e+00
[40839292000] rate result: sequential reads 43 complete, 0 failed; inside requests 5 of 5 complete; outside requests 0 of 0 refused
[40839292000] rate result: events compared 48, failed 0, port words 788064
[40839892000] rate result: shape triggers 37 (model 37) of 43 accepted
[40839892000] sdram: 5915 activates, 393984 reads, 352944 writes, 5426 refreshes, 0 violations
PASS rate_run
- Verilator: $finish at 41ms; walltime 144.896 s; speed 281.911 us/s
```

With the changes, on the working tree of 489c6e1 (before the commit): the CI lists of release 1 (22 of 22) and release 2 (8 of 8), every unit bench (10 of 10 units), the primitive benches (14 of 14), the release-1 rate check (0.4 ms at 10,000 triggers a second with the real capture) and the three directed rate tests (3 of 3), and the four-state runs of release 1 (14 of 14) and release 2 (20 of 20) passed.

The read-delay guard was seen to fail once: with `READ_DELAY_TAPS` set to 59 in a scratch copy of the design, the rate build stops at time 0 with `rate build: the SDRAM model adds 60 taps of read delay, the design has 59`.

Not done: no new gprof profile of 489c6e1; no `--threads` build of it.
