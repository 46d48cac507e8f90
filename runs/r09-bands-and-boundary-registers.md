# r09: three bands, boundary registers, seeds 1 to 4 and the first trial build

Commit cfb4c87: the three shape-trigger bands of the floorplan section, the merge products in the MULT18X18D, the muon prefix OR, the slot decisions a cycle ahead, the slot RAM output register, capture's local control and the top's transport stages. `make synth`, then `make pnr` on seeds 1 to 4 side by side, then `make pnr-trial SEED=1`. The machine ran other simulations at the same time, which slows the runs but does not change their figures.

| seed | clk_sys | clk_sdram | clk_aux | clk_bus | place / route |
|---|---|---|---|---|---|
| 1 | 109.03 MHz | 106.63 | 104.29 | 75.59 | 384 s / 317 s |
| 2 | 98.40 | 104.54 | 118.76 | 87.22 | 466 s / 205 s |
| 3 | 100.55 | 92.19 | 102.60 | 90.74 | 411 s / 407 s |
| 4 | 97.80 | 92.81 | 119.53 | 81.08 | 452 s / 2,565 s |
| 4, `--router router2` | 76.12 | 80.19 | 99.81 | 63.60 | router2 105 s |
| trial, seed 1 | 102.32 | 93.03 | 105.63 | 95.28 | 173 s / 843 s |

Every seed finished routing, clk_adc0 to 2 and clk_sys90 pass on all of them, and hold is positive after the 0.3 ns skew allowance (worst +0.027 ns). No release-1 cell is in the area. The best clk_sys is 109.03 MHz, against r04's 81.41 MHz with the old bands and 87.44 MHz with one block on the older netlist (r08).

Late clk_sys endpoints fell from 583 (r05) to 33, 192, 70 and 43:

```
33 endpoints of clk_sys later than 8.33 ns             (seed 1)
    21    8.78 ns  u_store.u_manager  (aux_recorded[1])
     3    8.91 ns  u_muon.g_channel[1]  (e1_charge_above)
     7    9.17 ns  u_muon.answer_word
     2    9.14 ns  u_bus_sys_status.lane_pick ... read_data
192 endpoints of clk_sys later than 8.33 ns            (seed 2)
   147   10.12 ns  u_store.u_manager  (aux_recorded[1])
    17    9.10 ns  u_capture.chip_capture[2]  (align.state)
```

Seed 1's worst path (9.18 ns, 2.20 ns logic and 6.98 ns routing) runs from the muon read request register of the bus bridge through ten LUT levels of the muon unit's status multiplexer to `answer_word`. The slot manager's late endpoints are the clock enables of the recording counters, which share their LUTs with the slot write enables that yosys merged into `u_slots.pmt_write`, so they sit beside the trace slots and reach the manager's counters across the bottom band. Reading the synthesized netlist showed that every replicated reset copy of the top and of capture's per-chip configuration chains had been merged back into one flop by yosys: `(* keep *)` on a signal does not stop it merging equal flops, while `(* keep *)` on the process does.

The static clk_sdram misses (seeds 3 and 4, and 93.03 MHz in the trial) start at the domain reset flop beside the clock generator, 5.09 ns of routing away from the SDRAM sequencer, whose readies are gated by the reset; the merged reset copies are the cause.

Router2 finished seed 4's routing in 105 s where router1 took 2,565 s, but with a clk_sys of 76.12 MHz against 97.80 MHz, so router1 stays in the committed options.

## Trial build

The first trial runs (before this record) stalled: the annealing refinement made no progress for more than 12 minutes after the analytic placer had put 84 multipliers on the 84 multiplier sites of the area. The trial now pins each filter's multipliers on the sites that the filter took in its own out-of-context band run (seed 2, `flow/trial/multiplier_sites.py`, written by `flow/trial/make_multiplier_sites.py`), one band per photomultiplier, and the refinement then runs normally: the trial placed in 173 s and routed in 843 s.

```
part left strip               7946/16720 48%  9495/16720 57%   10/32 31%  8/48 17%
part right strip               3602/8800 41%   3012/8800 34%    9/16 56%   0/24 0%
part bottom band                105/29520 0%    181/29520 1%  45/104 43%     0/0 -
part top strip                 1318/2600 51%   1248/2600 48%       0/0 -     0/0 -
part upper inner strip         5621/8320 68%   4611/8320 55%  28/28 100%     0/0 -
part lower inner strip         2838/4160 68%   2952/4160 71%       0/0 -     0/0 -
area                          4069/13520 30%  5857/13520 43%     0/28 0% 84/84 100%
```

The placer keeps release 1 in rows 2 to 69 and leaves the bottom band almost empty apart from the slot EBRs, so the inner strips between the bands are 68% full of release-1 logic; the parts assignment of the floorplan section (`FLOORPLAN_PARTS=1`) was not used in this run.

## Next

Per-process keep on every replicated flop, the status bridge's registered transport to the muon and status units, the slot manager's counter enables apart from the slot write enables, and the next four seeds with the trial.
