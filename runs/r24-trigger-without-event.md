# r24: one planned trigger without an event of its own

## Cause

In both full-length runs of 489c6e1 (r23) one planned trigger gave no event of its own: release 1 planned 2,139 triggers and accepted 2,138, release 2 planned 2,093 and accepted 2,092. In each run two pulses of the Poisson schedule fell a few cycles apart on shared photomultipliers, and the trigger merge made one trigger of them. The design and the model agree, and the outcome is the one that the specification gives. The planned count was wrong, because the testbench counted every drawn pulse as an event.

| release | first pulse | second pulse | trigger | rule |
|---|---|---|---|---|
| 1 | planned trigger 1761, cycle 213,124,200 (1,776.0 ms), PMT1 and PMT3, fast, amplitude 17,806 | planned trigger 1762, cycle 213,124,212, 12 cycles later, PMT1 and PMT2, fast, amplitude 5,840 | reference cycle 213,124,216, type mask 0x01, no merge | first-sample rule |
| 2 | planned trigger 871, cycle 107,287,196 (894.1 ms), PMT1 and PMT2, fast, amplitude 13,805 | planned trigger 872, cycle 107,287,197, 1 cycle later, PMT1 and PMT2, fast, amplitude 5,147 | reference cycle 107,287,212, type mask 0x21, merged | first-sample rule for T1, holdoff for the shape candidate |

In release 1, PMT1 and PMT3 stay above T1_THRESHOLD (800) from the first pulse's sample s0 to s0 + 16. The second pulse lifts PMT2 above it from s0 + 12 (merged 1,460), while the T1 condition has held since s0. The Triggers section of the specification (Conditions) says that "Each type fires on the first sample of its condition, that is when the condition holds at `n` and did not hold at `n - 1`", so the second pulse has no candidate. Each pulse alone fires.

In release 2 the second pulse starts one sample after the first, whose first sample (merged 3,451) already satisfies T1, so T1 has no new first sample either. The sum of the two pulses has one local maximum of the six-tap correlation, at s0 + 1 (y = 7,232,000 on PMT1 and PMT2), as the first pulse alone has. The Shape trigger section (Hit rule) requires "`y(n) > y(n - 1)` and `y(n) >= y(n + 1)`, so `n` is a local maximum", and the Triggers section (Trigger merge) says "A candidate at `c` is accepted unless a trigger was accepted at `c - 1`, `c - 2` or `c - 3`. Otherwise it is merged: its bits are ORed into the accepted trigger's type mask and header, and HOLDOFF_COUNT counts it once per merged cycle." The shape candidate at s0 + 1 therefore merges into the T1 trigger at s0, as for every fast pulse whose first sample passes T1.

The schedule draws exponential gaps with a mean of 120,000 cycles and rounds them to whole cycles. A pair within 16 cycles is expected about 0.2 times in a 2,150 ms run (about 1,700 photomultiplier pulses, each followed within 16 cycles with a chance of 16 in 120,000), and a gap of 0 cycles would put two pulses on one reference cycle, which the trigger merge also makes one trigger.

## Holdoff count of release 2

Three quarters of the photomultiplier pulses are fast. Their first sample is a quarter of the peak, and the six-tap correlation then peaks one sample later, because y(s0 + 1) - y(s0) = 100 (x(s0 + 6) - x(s0)) and sample 6 of the pulse shape (370 per mille) is above sample 0 (250). When the first sample passes T1_THRESHOLD (amplitude 3,204 or more), T1 is accepted at s0 and the shape candidate at s0 + 1 is merged, which is the worked example in the Shape trigger section (Shape and other types on one pulse) with the types the other way round. The plan and model trigger lists of the release-2 run give the split below. The comment in the rate test and the verification manual had said that every pulse gives its shape hit at its first sample, which holds for flat pulses only. Both now give the split.

| pulses with a trigger of their own, release 2 | triggers | merged |
|---|---|---|
| fast, first sample above T1_THRESHOLD | 1,203 | 1,203 |
| fast, first sample not above it (T1 and shape both at s0 + 1) | 63 | 0 |
| flat, 40 samples (T1 and shape both at s0) | 414 | 0 |
| auxiliary | 412 | 0 |

All 1,680 photomultiplier triggers carry the shape bit, which is the SHAPE_COUNT of r23. Release 1 has no shape candidate, and in its run no two candidates came within 3 cycles of each other, so its holdoff count is 0.

## What changed

- `tb/top/tb_tests_rate.svh`: the schedule keeps every planned trigger. After the run, each one is matched with the model's accepted trigger in its window (`at + L_CAP` and the cycle after for a photomultiplier pulse, 2 to 6 cycles after `at` for an auxiliary pulse). A planned trigger without a trigger of its own is reported as joined to the trigger before it, by the distance from that trigger's reference to its own first candidate cycle: the same reference cycle, within the holdoff, or the condition already true. The run fails on an unplanned trigger, on a planned trigger that is not explained in this way, and when TRIGGER_COUNT differs from the planned triggers that have a trigger of their own. It also counts the triggers with a merged candidate by pulse kind. The random draws and their order are unchanged, so the schedule is the one of r23.
- `tests/cases/refmodel/rate_pairs.txt` (36 checks): both pairs on hand-made samples, with each second pulse alone for comparison, and the fast pulse whose shape candidate merges into its T1 trigger.
- `doc/verification.rst`: the check, the holdoff of release 2 and the new case file.

## Runs

The two runs of r23 were repeated from the testbench with a log of the plan and of the model's triggers (no change to the draws), release 1 and release 2 side by side with one thread each, in 69 and 84 minutes. They ended with the figures of r23 to the time stamp (`[2150526242000] rate result: window 2150.259 ms, triggers planned 2139 (401 auxiliary), accepted 2138, holdoff 0`). Matching the logs gave the two pairs above and the table of the holdoff count. The reference model was also fed both pulse pairs with the rate run's configuration through a small harness that is not committed (the committed case file has hand-made samples of the same form). It gave one trigger for each pair (release 2: holdoff 1) and one trigger for each second pulse alone.

With the change, in the rate build (`tb/top/run.sh [--release 2] rate "rate_run +rate_ms=N ..."`):

| run | planned | own trigger | joined (rule) | accepted | merged candidates | result |
|---|---|---|---|---|---|---|
| release 1, 50 ms | 50 | 50 | 0 | 50 | 0 | PASS |
| release 2, 50 ms | 50 | 50 | 0 | 50 | 31, all fast | PASS |
| release 2, 900 ms | 879 | 878 | 1 (holdoff) | 878 | 511, all fast | PASS |
| release 1, 1,780 ms | 1,764 | 1,763 | 1 (condition already true) | 1,763 | 0 | PASS |

``
[1780322117000] rate: planned trigger 1762 (fast photomultiplier, pattern 011, amplitude 5840, cycle 213124212) joined the trigger at reference cycle 213124216, 12 cycles before its own first candidate cycle: condition already true
[1780322117000] rate result: planned 1764 = own trigger 1763 + joined 1 (same reference cycle 0, within the holdoff 0, condition already true 1); accepted 1763
[900335842000] rate: planned trigger 872 (fast photomultiplier, pattern 011, amplitude 5147, cycle 107287197) joined the trigger at reference cycle 107287212, 1 cycles before its own first candidate cycle: within the holdoff
[900335842000] rate result: planned 879 = own trigger 878 + joined 1 (same reference cycle 0, within the holdoff 1, condition already true 0); accepted 878
[900335842000] rate result: triggers with a merged candidate: 511 of fast photomultiplier, 0 of flat photomultiplier, 0 of auxiliary pulses
``

The rate check (0.4 ms at 10,000 triggers a second, real capture) passed in both releases (5 and 7 planned, all with a trigger of their own), and so did the three directed rate tests in both releases (3 of 3 each). `make -C refmodel test` gave 2,670 passed, 0 failed. The new check was seen to fail once: with the amplitude of planned trigger 5 divided by 100 in a scratch copy of the test, a 10 ms release-1 run failed with `rate: planned trigger 5 (fast photomultiplier, cycle 524915) gave no trigger`.

## Not run

No full-length run was made with the change. The release-1 case is shown with the change by the 1,780 ms run and the release-2 case by the 900 ms run (66 and 39 minutes, beside other jobs). The joined planned triggers are classified by cycle distance, not by evaluating each rule, so the release-2 pair is counted under the holdoff although T1 had already lost its first sample to the first-sample rule. The auxiliary window (2 to 6 cycles after `at`) comes from the offsets of 3 and 4 cycles seen in these runs and in the rate checks. Two pulses of different kinds within a few cycles, whose windows overlap, would be matched in the wrong order and fail the run rather than pass it.
