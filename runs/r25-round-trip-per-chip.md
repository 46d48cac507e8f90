# r25: per-chip round trip with DCO A's route in the board model

The top-level testbench now delays chip A's DCO by 6.8 ns between its ball and the design, the routed figure of DCO A's general-routing path to PLL1, while the lanes and the DCOs of chips B and C are not delayed. The new test `round_trip_chips` gives all three chips equal board round trips of 9.6 cycles, writes ROUND_TRIP 77 for chips B and C and leaves ROUND_TRIP_CHIP at its reset value. It was run in both images on the design of 489c6e1 (release 2.0, no correction) and of dba7655 (chip A +6 eighths at reset), with the testbench of this branch copied over the older commit's `tb/top`.

The correction of dba7655 puts chip A one sample away from chips B and C, and the design of 489c6e1 aligns all three. With the route, chip A gives sample n on the capture outputs in cycle n + 15 on dba7655, in every training, and a trigger referenced on PMT1 alone rises one cycle before n + L_CAP + L_TRIG. The capture section's round trip R counts from the routed DCO edge (R = 10.42 cycles for chip A here) and its derivation assumes that the lanes are edge-aligned with `clk_adc`. With the route, `clk_adc` lags the lanes by 6.8 ns (1.63 bits), and training centres every lane within its 0 to 3.175 ns delay range. The lanes are therefore taken on the `clk_adc` edges one cycle earlier than the derivation assumes, and chip A's buffer is written 6.8 - 8.33 = -1.53 ns (-0.18 cycle) from where a chip without the route writes it. The round trip that the read offset needs is about 9.42 cycles (RT 75.3), not 10.42. RT_A = 83 is 0.96 cycle above it, so the integer part I is one too large. RT_A = 77, as in 489c6e1, is 0.21 cycle above it, within 3/8 cycle less d. Chip A's lane taps agree with this: 0 to 64 (mean 26) with the route, against 44 to 116 (mean 83) with the same skews and no route.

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

| `round_trip_chips`, DCO A route 6.8 ns | 489c6e1 release 1 | 489c6e1 release 2 | dba7655 release 1 | dba7655 release 2 |
|---|---|---|---|---|
| chip A's RT at training | 77 | 77 | 83 | 83 |
| chip A's sample n on `cap_sample` (B and C: n + 16) | n + 16 | n + 16 | n + 15 | n + 15 |
| after TRAIN_A alone | n + 16 | n + 16 | n + 15 | n + 15 |
| PMT1 alone at the pin | n + 80 | n + 80 | n + 79 | n + 79 |
| events against the model | equal | equal | chip A's channels one sample off | as release 1 |
| VERSION, ROUND_TRIP_CHIP reset and read-back | 4 errors | 4 errors | pass | pass |
| result | FAIL (4 errors) | FAIL (4 errors) | FAIL (43 errors) | FAIL (43 errors) |
| simulation wall time | 121 s | 99 s | 103 s | 85 s |

On dba7655, `+round_trip_chip=N` set chip A's correction for the whole run (release 1). Corrections 0 and -1 put chip A on n + 16 at routes of 6.5, 6.8 and 7.1 ns, and so does -2 at 6.8 ns, the only route run with it. The test passes with -1 and -2. With 0 it fails on its tolerance check alone (chip 0 round trip 10.416 cycles is outside the tolerance of RT 77), because the specification's rule counts the route in R. The reset value +6 gives n + 15, and so does +6 with no route (RT_A 83 against 9.6 cycles, outside the tolerance by the rule as well). With -1, the release-1 CI list passes except `r3_boundary`, whose retraining fails the tolerance check alone (chip 0 round trip 10.694 cycles against RT 79) while every event equals the model. The release-2 CI list passes except `r2_coefficient_traffic`, where the design lost one trigger for want of a free slot that the model, which has no DMA timing, kept; seeds 2 and 3 of that test pass with -1.

With the reset correction and the route on in every test, the CI lists on dba7655 give 5 passed and 18 failed in release 1 (695 s with the build, 3 jobs) and 1 passed and 8 failed in release 2 (339 s). Every failure is chip A's samples or a trigger referenced on chip A one cycle early. These tests are listed as known misses. The capture unit bench (14 passed), `make lint`, the four-state runs of both releases (14 and 20 passed) and the rate build's `bus_errors` pass. The loopback test fails with or without the route (`pps: 6 edges seen, 7 sent`), so the release-1 self-check list passes while its test fails without a planted fault, and the release-2 self-check list passes while both of its tests fail on chip A as well. The full lists, the coverage runs, the gate-level runs and the full-length runs were not run.
