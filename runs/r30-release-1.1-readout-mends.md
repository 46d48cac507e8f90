# r30: readout and counter mends, laid out and signed off once (release run of b806074)

## What changed

- 85a372b: the owed 0x5A02 is kept when a link stop or a handshake drop falls in the take's cycle or the two before it (the bus unit's offer-to-take window); an EVENT_REQUEST taken while an earlier one still crosses to the read DMA is counted and crosses as a busy request, answered 0x5A03 after the streams before it (read DMA busy count 16 bits, and a request in the cycle of a busy word no longer lost); CLEAR_COUNTERS reaches the slot manager on the accept's pipeline and the LOST interrupt comes from a loss pulse.
- a2ca24c: top-level tests `owed_word_stop`, `request_chained`, `lost_count_clear` in both CI lists; unit tests `lost_clear` and `chained_requests` of the event store.
- b806074: three coverage exclusion rows moved to the lines the store edits moved them to, and `make lint` checks every row's text against the sources.

## Tests before and after the mends

Top-level tests on 636dd3c (both releases, the same result): `owed_word_stop` fails at the read from W + 2 and in the cut-stream case ("the data port gave 0xdead after 1023 waits ..., one owed 0x5A02 without wait expected"), the reads at W + 1, W + 3, W + 4 and W + 5 already passed; `request_chained` fails with 0xDEAD after 1,023 waits where 0x5A03 is expected in cases a, b and c and READ_STATUS 0; `lost_count_clear` fails with LOST_COUNT 3 after the clear. With the mends all three pass in both releases. Store unit tests with the old request take and the old clear planted back into copies of the mended RTL:

```
error: requests 1 edges apart: 2082 words ending 05db 0610 5af0, two busy words after the trailer expected
error: requests 3 edges apart: 2083 words ending 0610 5af0 5a03, two busy words after the trailer expected
FAIL chained_requests (4 errors)
error: lost count 2 after the clear, expected 0
error: lost count 4 with the accept 0 cycles after the clear, expected 1
```

CI on a clean clone of 68e2c8e (the mends and tests, before the exclusion fix): 13 min 15 s, every step passing, release 1 list 33 of 33, release 2 list 22 of 22, planted 11 caught and 2 equivalent.

## A first release run that failed

`make release` of d26d1e6 (same RTL, constraints and flow as b806074) was stopped after its coverage step in release 1 failed:

```
FAIL coverage: .../tb/top/coverage_exclusions.txt:6: rtl/store/read_dma.sv:249 reads 'R_FLUSH:', not 'default: state <= R_IDLE;', release 1
```

The store edits had moved three excluded lines. The report with the moved rows gives `PASS coverage: 98.4% of rtl/ lines in release 1` on that run's data. b806074 carries the moved rows and the CI check of their texts.

## Release run of b806074

`RELEASE_WORK=/var/cache/feb-digitizer/release-work/w RELEASE_FULL_RUN_SECONDS=10200 make release`, started 05:32 UTC, ended about 07:00 UTC: `release b806074f46fc: PASS`. Generated summary and excerpts in `runs/release-b806074f46fc/`.

| image, seed | clk_sys | clk_sdram | aux_clk | clk_bus | worst hold |
|---|---|---|---|---|---|
| release 1, 1 (committed) | 138.77 | 131.72 | 144.68 | 98.44 | +0.108 |
| release 1, 2 | 136.82 | 107.93 | 144.51 | 101.16 | +0.108 |
| release 1, 3 | 141.00 | 102.34 | 176.52 | 97.64 | +0.108 |
| release 1, 4 | 142.19 | 93.14 (miss) | 166.81 | 95.08 | +0.108 |
| release 2, 1 (committed) | 135.74 | 104.59 | 184.40 | 74.19 | +0.108 |
| release 2, 2 | 136.54 | 101.63 | 174.95 | 78.75 | +0.108 |
| release 2, 3 | 142.27 | 113.01 | 159.46 | 75.41 | +0.027 |
| release 2, 4 | 137.51 | 113.87 | 186.05 | 75.91 | +0.108 |

Judges: `PASS release1: committed seed 1 met, 2 of 3 other seeds met, 4 of 4 seeds placed`, `PASS release2: committed seed 1 met, 3 of 3 other seeds met`. Release 1 seed 4 misses clk_sdram; its worst path is the DROPPED_BY_RESET Gray decode in the bus unit's clk_sdram status registers, twelve LUT levels and 8.18 ns of routing:

```
Source u_bus_sdram_status.dropped_last_TRELLIS_FF_Q_14.Q
Net u_bus_sdram_status.dropped_by_reset_TRELLIS_FF_Q_10_DI[1] (97,5) -> (92,14)   1.29
Net u_bus_sdram_status.dropped_by_reset_TRELLIS_FF_Q_3_DI_LUT4_D_Z[2] (88,4) -> (92,14)   1.34
Sink u_bus_sdram_status.dropped_by_reset_TRELLIS_FF_Q.DI   10.74
2.56 ns logic, 8.18 ns routing
```

- Crossings PASS on all eight runs; worst elastic-buffer arrival (write clock to output included) 7.162 / 7.137 / 7.320 / 7.193 ns in release 1 and 7.393 / 7.421 / 6.794 / 7.123 ns in release 2, against 8.333 ns.
- Round trip: corrections -2 / 0 / 0, chip margins 0.16 to 0.79 ns, chip A line by line 0.12 ns; without corrections -0.57 ns. Budgets of the committed seed: lanes 0.66, auxiliary 1.75, PPS 7.65, host bus 1.80, trigger 3.83, serial port 63.24 ns; round-trip lines against ROUND_TRIP 76 -3.85 / -3.26 / -3.34 ns; one ROUND_TRIP for all three chips -0.13 ns.
- Resources of release 2: 29,148 LUTs, 31,911 FFs, 92 EBRs, 92 multipliers; shape trigger 6,147 LUTs, 0 EBRs, 84 multipliers.
- Netlist smoke tests PASS, four-state runs 21 of 21 and 27 of 27; coverage 98.4% in release 1 (3,909 of 3,974, 44 tests) and release 2 (4,173 of 4,240, 58 tests), every test passing; flash images, empty constraints diff, 155 pins on the same bels, release 1.0's flash upgraded.
- Full-length runs: release 1 2,162 events, one wrap, 0 lost, 2,432 streams equal, rate check and the three slot tests PASS (71.8 min); release 2 2,140 events, 1,722 shape triggers (model 1,722), one wrap, 0 lost, 2,407 streams equal (84.2 min). Both equal r29's figures; the rate run issues no chained request.

## Event store out of context

`tb/unit/store/timing.sh` on the mended sources, seeds 1 to 4 (clk_sys / clk_sdram / clk_bus, MHz): 177.53 / 126.41 / 198.85, 172.53 / 125.64 / 187.13, 177.90 / 114.30 / 183.65, 174.52 / 123.67 / 170.56. On 636dd3c seeds 1 and 3 gave clk_sdram 133.19 and 131.44. Every seed ends on the write DMA's staging write data into the staging EBR placed at (69,70), 4.1 to 4.5 ns on the last hop.
