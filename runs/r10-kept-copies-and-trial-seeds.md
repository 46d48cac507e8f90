# r10: kept reset and configuration copies, four release-1 seeds and the trial

Commit 1872472: r09's netlist plus the lost-event counting, the alternating DMA bursts, the SDRAM precharge after a controller reset, `(* keep *)` on the processes of every replicated flop (reset copies, capture's per-chip configuration chains, the top's configuration transport), one registered stage each way in the status bridges to the muon and status units, and the timestamp's claim lag. `make synth`, then `make pnr` and `make pnr-trial` on seeds 1 to 4, all eight side by side.

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | place / route |
|---|---|---|---|---|---|
| release 1, 1 | 102.24 MHz | 120.34 | 123.75 | 85.32 | 239 s / 188 s |
| release 1, 2 | 102.89 | 127.29 | 105.66 | 85.27 | 269 s / 163 s |
| release 1, 3 | 103.10 | 133.10 | 117.84 | 76.66 | 257 s / 130 s |
| release 1, 4 | 104.72 | 121.12 | 87.54 | 82.88 | 381 s / 139 s |
| trial, 2 | 107.07 | 94.46 | 106.25 | 96.25 | 237 s / 275 s |
| trial, 4 | 110.30 | 110.22 | 115.69 | 88.82 | 262 s / 343 s |
| trial, 1 and 3 | | | | | refinement stalled after iteration 10, stopped after 25 minutes |

Keeping the copies apart took clk_sdram from 92 to 107 MHz (r09) to 120 to 133 MHz, and every release-1 seed now routes in under 190 s, where r09's seed 4 took 2,565 s. clk_sys is 102 to 105 MHz on all four seeds, against 98 to 109 MHz in r09: the spread closed, and the limit is now the same few paths on every seed.

```
64 endpoints of clk_sys later than 8.33 ns             (seed 1)
    48    9.49 ns  u_store.u_manager  (aux_recorded[1])
68 endpoints of clk_sys later than 8.33 ns             (seed 2)
    15    8.85 ns  u_capture.chip_capture[2]  (align.state)
    13    8.92 ns  u_store.u_manager  (pmt_recorded[0])
     5    9.38 ns  u_muon.g_channel[1]  (e1_charge_above)
```

| seed | worst clk_sys path | logic / routing | cause |
|---|---|---|---|
| 1 | store reset copy (25,50) to slot manager counter enable (91,28) | 1.94 / 7.84 ns | one reset copy for the whole store, whose cells spread over the device |
| 2 | sys status bridge address stage (24,9) to `lane_word` (50,52) | 1.30 / 8.42 ns | the single address stage sits by the bus; the 36-way lane multiplexer is across the device |
| 3 | muon bridge address stage (63,6) to `answer_word` (73,17) | 2.20 / 7.50 ns | ten LUT levels of the muon status multiplexer after the address stage |
| 4 | muon bridge address stage (68,18) to `answer_word` (71,19) | 2.20 / 7.35 ns | as seed 3 |

clk_aux misses on seed 4 (87.54 MHz): its path runs from the auxiliary FIFO's reset pair through the FIFO's full flag and the PPS window's reset term into the window counter, nine LUT levels spread over 40 columns (1.84 ns logic, 9.59 ns routing). The trial's clk_sdram miss on seed 2 (94.46 MHz) starts at the SDRAM controller's reset copy, which the placer left at (27,3) beside the other copies' shared part flop, 5.44 ns from its 62 loads at columns 117 to 121.

## Trial build

Two of four trial seeds finished, and both place every multiplier in its band and keep every other trial cell in the area or the ring. Seeds 1 and 3 stalled in the placer's annealing refinement after iteration 10 although the multipliers were pinned, as the unpinned trial did in r09; a rerun of both seeds with `--parallel-refine` was started to see whether the experimental refinement engine avoids the stall.

`scripts/ring_utilisation.py --trial` failed seed 4:

```
ring_utilisation: 2 release-1 cells inside the shape-trigger area
  TRELLIS_FF u_muon.g_channel[2].u_channel.w_data_TRELLIS_FF_Q at (85, 61)
  TRELLIS_FF u_store.u_slots.pmt_data_q_TRELLIS_FF_Q_7 at (54, 55)
```

The trial's transport and pad stages had no region, and a free stage packed into one slice with a release-1 flop took the flop into the area. They are now held in the ring with release 1.

| part (trial seed 4) | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| left strip | 7,569 of 16,720 (45%) | 9,955 (60%) | 14 of 32 | 7 of 48 |
| right strip | 3,307 of 8,800 (38%) | 2,211 (25%) | 6 of 16 | 1 of 24 |
| bottom band | 668 of 29,520 (2%) | 1,197 (4%) | 45 of 104 | 0 |
| top strip | 1,342 of 2,600 (52%) | 1,151 (44%) | 0 | 0 |
| upper inner strip | 5,678 of 8,320 (68%) | 4,660 (56%) | 27 of 28 | 0 |
| lower inner strip | 3,127 of 4,160 (75%) | 3,169 (76%) | 0 | 0 |
| area | 4,069 of 13,520 (30%) | 5,768 (43%) | 0 of 28 | 84 of 84 |

## Next (r11)

The slot manager's counter enables apart from the slot write enables and its own reset copy, two registered stages each way in both status bridges, the muon prefix OR's last level after its register, the SDRAM controller's reset copy on its own part flop, and the trial's transport held in the ring.
