# r25: per-chip round trip with DCO A's route in the board model

The top-level testbench first delayed chip A's DCO by 6.8 ns between its ball and the design, the routed figure of DCO A's general-routing path to PLL1, while the lanes and the DCOs of chips B and C were not delayed. The new test `round_trip_chips` gives all three chips equal board round trips of 9.6 cycles, writes ROUND_TRIP 77 for chips B and C and leaves ROUND_TRIP_CHIP at its reset value. It was run in both images on the design of 489c6e1 (release 2.0, no correction) and of dba7655 (chip A +6 eighths at reset), with the testbench of this branch copied over the older commit's `tb/top`.

The correction of dba7655 puts chip A one sample away from chips B and C, and the design of 489c6e1 aligns all three. With the route, chip A gives sample n on the capture outputs in cycle n + 15 on dba7655, in every training, and a trigger referenced on PMT1 alone rises one cycle before n + L_CAP + L_TRIG. The capture section's round trip R then counted from the routed DCO edge (R = 10.42 cycles for chip A here), and its derivation assumed that the lanes are edge-aligned with `clk_adc`. With the route, `clk_adc` lags the lanes by 6.8 ns (1.63 bits), and training centres every lane within its 0 to 3.175 ns delay range. The lanes are therefore taken on the `clk_adc` edges one cycle earlier than the derivation assumes, and chip A's buffer is written 6.8 - 8.33 = -1.53 ns (-0.18 cycle) from where a chip without the route writes it. The round trip that the read offset needs is about 9.42 cycles (RT 75.3), not 10.42. RT_A = 83 is 0.96 cycle above it, so the integer part I is one too large. RT_A = 77, as in 489c6e1, is 0.21 cycle above it, within 3/8 cycle less d. Chip A's lane taps agree with this: 0 to 64 (mean 26) with the route, against 44 to 116 (mean 83) with the same skews and no route.

```
dba7655, release 1 (CI list of this branch)
[157890000] first training: chip 0 round trip 10.416, RT 83, CHIP_STATUS 0x1a21 (phase 1, read offset 2, fill 3)
[158190000] first training: chip 1 round trip 9.600, RT 77, CHIP_STATUS 0x2141 (phase 2, read offset 1, fill 4)
[162090000] chip 0 lane tap/slip: 44/1 27/1 12/1 22/1 64/1 0/1 64/1 36/1 0/1 0/1 18/1 30/1
[181404000] ERROR: pulse on three photomultipliers: chip A gives sample n in cycle n + 15, 1 cycle early (samples 21263 to 21563)
[324588000] ERROR: pulse on three photomultipliers after chip A's retrain: chip A gives sample n in cycle n + 15, 1 cycle early (samples 38445 to 38745)
[338454000] ERROR: pulse on PMT1 alone: trig_out rose in cycle 40288, -1 cycles from n + L_CAP + L_TRIG = 40289
FAIL round_trip_chips (43 errors)

489c6e1, release 1 (this branch's tb/top before the tap report)
[232290000] ERROR: VERSION reads 0x0100, 0x0101 expected
[232390000] ERROR: ROUND_TRIP_CHIP reads 0x0000 after the bus reset, 0x0006 expected
[245404000] pulse on three photomultipliers: chip A gives sample n in cycle n + 16, samples 28943 to 29243
[402454000] pulse on PMT1 alone: chip A gives sample n in cycle n + 16, samples 47789 to 48089
[822765000] ERROR: ROUND_TRIP_CHIP reads 0x0000 after 0x7866 was written
FAIL round_trip_chips (4 errors)
```

The testbench's RT for chip A reads 83 in the log of 489c6e1 too, because the testbench takes the reset correction, while that design trains chip A with 77 (its CHIP_STATUS shows read offset 1 and fill 4, as for chips B and C).

| `round_trip_chips` run | DCO A route | chip A's RT at training | chip A's sample n on `cap_sample` (B and C: n + 16) | after TRAIN_A alone | PMT1 alone at the pin | events against the model | VERSION, ROUND_TRIP_CHIP reset and read-back | result | simulation wall time |
|---|---|---|---|---|---|---|---|---|---|
| 489c6e1 release 1 | 6.8 ns | 77 | n + 16 | n + 16 | n + 80 | equal | 4 errors | FAIL (4 errors) | 121 s |
| 489c6e1 release 2 | 6.8 ns | 77 | n + 16 | n + 16 | n + 80 | equal | 4 errors | FAIL (4 errors) | 99 s |
| dba7655 release 1 | 6.8 ns | 83 | n + 15 | n + 15 | n + 79 | chip A's channels one sample off | pass | FAIL (43 errors) | 103 s |
| dba7655 release 2 | 6.8 ns | 83 | n + 15 | n + 15 | n + 79 | as release 1 | pass | FAIL (43 errors) | 85 s |
| f2194ea release 1 (CI list) | 6.3 ns | 75 | n + 16 | n + 16 | n + 80 | equal | pass | PASS | 107 s |
| f2194ea release 2 (CI list) | 6.3 ns | 75 | n + 16 | n + 16 | n + 80 | equal | pass | PASS | 91 s |
| f2194ea release 1 | 6.26 ns | 75 | n + 16 | n + 16 | n + 80 | equal | pass | PASS | 118 s |
| f2194ea release 1 | 6.75 ns | 75 | n + 16 | n + 16 | n + 80 | equal | pass | PASS | 117 s |
| f2194ea release 2 | 6.26 ns | 75 | n + 16 | n + 16 | n + 80 | equal | pass | PASS | 101 s |
| f2194ea release 2 | 6.75 ns | 75 | n + 16 | n + 16 | n + 80 | equal | pass | PASS | 102 s |
| f2194ea release 1, `+round_trip_chip=0006` | 6.3 ns | 83 | n + 15 | n + 15 | n + 79 | chip A's channels one sample off | not shown (past 20 errors) | FAIL (44 errors) | 131 s |
| f2194ea release 1 | 3.0 ns | refused | | | | | | FAIL (1 error) | 0.5 s |

On dba7655, `+round_trip_chip=N` set chip A's correction for the whole run (release 1). Corrections 0 and -1 put chip A on n + 16 at routes of 6.5, 6.8 and 7.1 ns, and so does -2 at 6.8 ns, the only route run with it. The test passes with -1 and -2. With 0 it fails on its tolerance check alone (chip 0 round trip 10.416 cycles is outside the tolerance of RT 77), because the specification's rule then counted the route in R. The reset value +6 gives n + 15, and so does +6 with no route (RT_A 83 against 9.6 cycles, outside the tolerance by the rule as well). With -1, the release-1 CI list passes except `r3_boundary`, whose retraining fails the tolerance check alone (chip 0 round trip 10.694 cycles against RT 79) while every event equals the model. The release-2 CI list passes except `r2_coefficient_traffic`, where the design lost one trigger for want of a free slot that the model, which has no DMA timing, kept; seeds 2 and 3 of that test pass with -1.

With the reset correction and the route on in every test, the CI lists on dba7655 give 5 passed and 18 failed in release 1 (695 s with the build, 3 jobs) and 1 passed and 8 failed in release 2 (339 s). Every failure is chip A's samples or a trigger referenced on chip A one cycle early. These tests are listed as known misses. The capture unit bench (14 passed), `make lint`, the four-state runs of both releases (14 and 20 passed) and the rate build's `bus_errors` pass. The loopback test fails with or without the route (`pps: 6 edges seen, 7 sent`), so the release-1 self-check list passes while its test fails without a planted fault, and the release-2 self-check list passes while both of its tests fail on chip A as well. The full lists, the coverage runs, the gate-level runs and the full-length runs were not run.

## Outcome on f2194ea (chip A -2)

The capture section now states that training takes a chip's lanes one cycle early when its capture clock lags them by 4.0 to 8.0 ns, so chip A's round trip in the capture's terms is R + L - T, and f2194ea resets chip A's correction to -2 eighths (ROUND_TRIP_CHIP 0x001E). The testbench follows that rule wherever a chip's round trip meets RT_k (`chip_round_trip`, `chip_cycles` and the tolerance check of `r3_boundary` and `round_trip_chips`), takes the corrections at -2, 0 and 0 after every bus reset and delays DCO A by 6.3 ns by default, the routed difference between chip A's capture clock and those of chips B and C. A route below 0, from 3.0 to 4.0 ns or above 8.0 ns stops a test before it starts. `r3_boundary` now runs chip A at 10.03 cycles in the capture's terms against RT 78, across the boundary at 10 cycles.

Both CI lists were run on f2194ea with `TBTOP_JOBS=4`. Release 1 gave 23 passed and 1 failed (638 s with the build), release 2 gave 10 passed (444 s). All three chips are on n + 16 in every `round_trip_chips` run at 6.26, 6.3 and 6.75 ns in both releases. The test fails as it should with the old correction written (`+round_trip_chip=0006`) and is refused at 3.0 ns.

```
f2194ea, release 1 (CI list)
[1000] DCO A route 6.30 ns, round trips in the capture's terms A 9.356, B 9.600, C 9.600 cycles, ROUND_TRIP 77
[157890000] first training: chip 0 round trip 9.356, RT 75, CHIP_STATUS 0x2121 (phase 1, read offset 1, fill 4)
[158190000] first training: chip 1 round trip 9.600, RT 77, CHIP_STATUS 0x2141 (phase 2, read offset 1, fill 4)
[181404000] pulse on three photomultipliers: chip A gives sample n in cycle n + 16, samples 21263 to 21563
[324588000] pulse on three photomultipliers after chip A's retrain: chip A gives sample n in cycle n + 16, samples 38445 to 38745
[338454000] pulse on PMT1 alone: chip A gives sample n in cycle n + 16, samples 40109 to 40409
PASS round_trip_chips

f2194ea, release 2, +dco_route_ns=6.75
[239465000] first training: chip 0 round trip 9.410, RT 75, CHIP_STATUS 0x2121 (phase 1, read offset 1, fill 4)
PASS round_trip_chips

f2194ea, release 1, +round_trip_chip=0006
[231165000] ERROR: first training: chip 0 round trip 9.356 cycles is outside the tolerance of RT 83
[255179000] ERROR: pulse on three photomultipliers: chip A gives sample n in cycle n + 15, 1 cycle early (samples 30116 to 30416)
[412229000] ERROR: pulse on PMT1 alone: trig_out rose in cycle 49141, -1 cycles from n + L_CAP + L_TRIG = 49142
FAIL round_trip_chips (44 errors)

f2194ea, release 1, +dco_route_ns=3.0
[1000] ERROR: DCO A route 3.00 ns: the capture section gives no sample for it, so no check can follow it
FAIL round_trip_chips (1 errors)
```

The release-1 failure is `flash_traffic`, whose Poisson schedule planned 3 triggers during the flash steps on seed 1 at 6.3 ns (`ERROR: 3 events compared, 0 failed, 3 in the model`), while the test asks for at least 4. The same build planned 5 at 6.8 ns and 7 and 9 on seeds 2 and 3 at 6.3 ns, and each of these passed, as did release 2. It is listed as a known miss with that reason. The 25 misses of the +6 correction are no longer listed.

## Why the test does not fail on 489c6e1

`round_trip_chips` does not fail on 489c6e1 because of chip A's timing. Its 4 errors there are the VERSION and ROUND_TRIP_CHIP checks of a register that design lacks, and its alignment, trigger and model checks pass. The capture takes chip A's lanes a cycle early, so at a 6.8 ns route chip A's round trip in the capture's terms is 6.8 - 8.33 = -1.53 ns (-0.18 cycle) from those of chips B and C. At the testbench's equal board round trips of 9.6 cycles that is 9.42 cycles against RT 77 (9.625), 0.21 cycle off and inside the tolerance of 3/8 cycle less d, so releases 1.0 and 2.0 keep chip A on n + 16 in this test. Their offset shows only when the board round trips differ. The budget's worst case without correction is negative, because the assumed board figures add to chip A's quarter-cycle offset:

```
python3 scripts/round_trip_budget.py tests/cases/io_budget/good
Without corrections (releases 1.0 and 2.0), best ROUND_TRIP 78: worst chip margin -0.26 ns
worst chip margin 0.53 ns, chip A line-by-line margin 0.53 ns: PASS
```

The test, with equal board round trips, does not reach that case. The budget above was run on the committed routed run of the budget's test cases, and `make round-trip-budget` over all eight routed runs was not run here.

## Routes below 4.0 ns

`round_trip_chips` was also run in release 1 with corrections that fit the capture section's rule for a short lag (lanes on their own cycle). At 1.0 ns (correction 0), 2.0 ns (0) and 2.5 ns (+1) chip A stays on n + 16 and the test passes. At 2.9 ns (+1) chip A gives sample n in cycle n + 15 on seeds 1 and 2 with every lane at slip 0, so training took its lanes one cycle early, against the capture section's statement for lags below 3.0 ns. At 2.9 ns with the reset correction the tolerance check and the alignment check both fail (44 errors).

```
+dco_route_ns=2.5 +round_trip_chip=0001
[235865000] chip 0 lane tap/slip: 40/2 21/2 6/2 17/2 64/2 0/2 64/2 30/2 127/1 0/2 13/2 25/2
[255179000] pulse on three photomultipliers: chip A gives sample n in cycle n + 16, samples 30116 to 30416
+dco_route_ns=2.9 +round_trip_chip=0001
[231665000] first training: chip 0 round trip 9.948, RT 78, CHIP_STATUS 0x2161 (phase 3, read offset 1, fill 4)
[235865000] chip 0 lane tap/slip: 64/0 37/0 22/0 33/0 64/0 2/0 64/0 44/0 0/0 6/0 29/0 41/0
[255179000] ERROR: pulse on three photomultipliers: chip A gives sample n in cycle n + 15, 1 cycle early (samples 30116 to 30416)
FAIL round_trip_chips (43 errors)
```

The lags of the routed design (chip A 6.05 to 7.05 ns, chips B and C 0.04 to 0.56 ns) are far from this edge, and no CI test runs between 2.5 and 4.0 ns.

The four-state runs of both releases pass with DCO A at 6.3 ns (14 and 20 passed). The full lists, the coverage runs, the gate-level runs, the full-length runs, the loopback and self-check lists and the capture unit bench were not run on f2194ea.
