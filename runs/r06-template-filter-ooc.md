# r06: template filter out of context, L_FILTER = 6

One photomultiplier's template filter (`rtl/shape/template_filter.sv`) was built out of context at 160 MHz in two shapes: unconstrained (free), and split over multiplier rows 34 and 58 as release 2 may place it (split). The split shape uses `flow/ooc/split_rows.py`, which constrains taps 0 to 13 to the MULT18X18D sites of tile row 34 and taps 14 to 27 to those of row 58, both between columns 22 and 70, and every other cell to the rectangle of columns 22 to 70 and rows 30 to 62. Each shape ran on seeds 1 and 2 side by side.

The filter is direct form. The clamped sample goes straight into the A input register of tap 27 and into a 27-stage delay line that feeds the other A registers. The working coefficient set lives in the B input registers (CE for the load, RST for the reset), the products in the output registers, and the pipeline register is bypassed. Each row of 14 products sums on its own in three registered levels (the last adds four operands), and one more level adds the two rows. Row 0 carries a second sum with `-256 T - 1` added at the odd operand of its second level, so the decision is the sign of the final test sum and needs no compare stage.

| stage | cycles |
|---|---|
| multiplier input register | 1 |
| multiplier output register | 1 |
| row levels | 3 |
| sum of the two rows | 1 |
| L_FILTER | 6 |

With T_IN = T_OUT = 3, T_PAD = 17 - 3 - 6 - 3 = 5 in either shape.

## Commands

```
make ooc-filter
```

runs, in order: `verilator --lint-only -Wall` on the filter with `sim/prims/MULT18X18D.v`; `yosys -c flow/ooc/template_filter.tcl` (the filter alone, and the filter inside `flow/ooc/template_filter_ooc.sv`, whose boundary registers stand in for the last T_IN and first T_OUT stage); `flow/ooc/check_mult.py` on the synthesized JSON; `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only` on the filter alone for its cell counts; `flow/ooc/nextpnr.sh free|split SEED` (`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed SEED --pre-pack flow/ooc/clock.py [--pre-place flow/ooc/split_rows.py]`, with clk_sys constrained to 160 MHz by `flow/ooc/clock.py`); and `flow/ooc/summary.py`, which fails on a missing run, a missing report line or a clock below 160 MHz.

The L_FILTER = 6 figures below were first made on a candidate copy of the source and then again by `make ooc-filter` on the file as committed, with the same results to the last digit.

## Resources

| build | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| filter alone, packed | 1,554 | 1,780 | 0 | 28 |
| filter with boundary registers, placed | 1,554 | 2,412 | 0 | 28 |

The boundary registers are 632 flip-flops (582 inputs, 50 outputs) and belong to transport, not to the filter. Of the filter's 1,780 flip-flops, 486 are the delay line, 264 the tag delay and the rest the adder tree. yosys keeps all registers in the cells: `check_mult.py` finds REG_INPUTA_CLK, REG_INPUTB_CLK and REG_OUTPUT_CLK at CLK0, REG_INPUTB_CE at CE1, REG_INPUTB_RST at RST1, REG_PIPELINE_CLK at NONE and SIGNEDA and SIGNEDB tied high on all 28 cells.

## Timing

| L_FILTER | shape | seed | clk_sys fmax | worst path logic / routing | worst path |
|---|---|---|---|---|---|
| 7 | free | 1 | 221.14 MHz | 1.71 / 2.81 ns | sample register, clamp, tap 27 A input |
| 7 | free | 2 | 232.72 MHz | 1.64 / 2.66 ns | sample register, clamp, tap 27 A input |
| 7 | split | 1 | 179.92 MHz | 1.71 / 3.85 ns | baseline register (row 33), clamp, tap 27 A input (row 58) |
| 7 | split | 2 | 175.90 MHz | 1.75 / 3.94 ns | baseline register (row 30), clamp, tap 27 A input (row 58) |
| 6 | free | 1 | 169.32 MHz | 2.95 / 2.96 ns | `quad[0]` to `row_test`, last row level |
| 6 | free | 2 | 170.18 MHz | 2.91 / 2.96 ns | `quad[1]` to `row_test` |
| 6 | split | 1 | 168.63 MHz | 2.89 / 3.04 ns | `quad[1]` to `row_test` |
| 6 | split | 2 | 165.45 MHz | 2.84 / 3.21 ns | `quad[1]` to `row_sum[0]` |

| 6 | band | 1 | 159.21 MHz | 2.89 / 3.39 ns | `quad[1]` (49,57) to `row_test` (65,57), last row level |
| 6 | band | 2 | 163.56 MHz | 2.95 / 3.16 ns | `quad[1]` (51,57) to `row_test` (68,56), last row level |

The band shape was added after the floorplan chose three bands: `flow/ooc/band_row.py` holds the filter's cells (not the wrapper's boundary registers, which stand in for transport stages outside the band) in band 2 of the reserved area, columns 40 to 104 and rows 55 to 61, with all 28 multipliers in row 58. Its worst path is still the four-operand last row level, now stretched over 16 columns, and seed 1 misses the unit rule of 160 MHz by 0.8 MHz (0.5%). L_FILTER = 7 would add a stage there and leave T_PAD = 4; that choice is left to the release that builds the whole shape-trigger unit, and the miss is listed.

Every free and split run met 160 MHz, and L_FILTER = 6 is the smallest tried that does, so it is the chosen value. Its margin is 0.21 to 0.33 ns, all in the four-operand last row level. The split shape's long hop is the clamp output to tap 27 in row 58, about 2.3 ns of routing:

```
Info:    routing  2.33  5.52 Net filter.x[12] (69,33) -> (63,58)
Info:      setup  0.04  5.56 Source filter.tap[27].multiplier.A12
```

An earlier build with a clamp register, a multiplier pipeline register and a row transport stage (L_FILTER = 9) reached 233.81 MHz free and 240.21 MHz split on seed 1, so those stages were removed.

## Failures and fixes

The first place-and-route runs failed in routing on both shapes with `Failed to find a route for arc ... of net $PACKER_GND_NET`. The multiplier's cascade inputs (SRIA, SRIB), the C operand and the spare clock, enable and reset pins had been tied to zero. They are now left open, and every run routes.

## Unchecked

- nextpnr times a MULT18X18D with input and output registers as one cell (setup 0.04 ns at A and B, clock to P 0.58 ns) and does not see the path from the input register through the array to the output register. From the same speed-8 database, clock to P is 3.05 ns with input registers only and A to the output register's setup is 2.64 ns with output registers only, so that internal path is about 3 ns of the 6.25 ns period. The pipeline register is bypassed on that basis.
- The coefficient bank is captured by the B registers in the cycle after `coefficient_load` (cycle c + 1), not in cycle c. The result equals the specification's rule only if the bank does not change in that cycle. Two loads in consecutive cycles must therefore carry the same bank.
- Only seeds 1 and 2 were run, and only out of context. The boundary registers sit wherever the placer puts them, so the sample path's routing in the trial build can differ.
- The unit testbench and reference model are separate and were not run here. A small self-check (`tb/unit/shape/filter_smoke.sv`) passed 19,897 valid outputs against direct arithmetic. Moving the B register's load to `coefficient_load` itself made it fail at cycle 106.
