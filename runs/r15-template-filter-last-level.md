# r15: template filter, last row level

The working tree after commit 8d6de4f. r06 left the template filter at 159.21 MHz in the band shape on seed 1, below the unit rule of 160 MHz, with the worst path of every run in the last row level. This run moves that level to three operands and the threshold to the last stage, with L_FILTER = 6, the ports and the multiplier registers unchanged. `make ooc-filter` and `tb/unit/shape/run.sh` ran on the original file and on the changed one, on two cores (each `make ooc-filter` runs two nextpnr processes side by side and took about 1.5 minutes).

## Cause

In r06 each row added `quad[0] + quad[1] + quad[2] + quad[3]` in one cycle, and row 0 also formed `row_test` from the same `lower = quad[0] + quad[1]`. Because `lower` had two users, yosys (`alumacc`) kept it as an `$alu` of its own and made `row_sum[0]` and `row_test` three-addend `$macc_v2` cells, which the `$macc` techmap (maccmap) turns into a rank of full adders and a second `$alu`. The path from `quad[*]` therefore ran through two carry chains with a 3:2 LUT between them and three routed hops. Row 1, with nothing shared, became one four-addend `$macc_v2`, mapped to three LUT levels ahead of its carry chain. In band seed 1 the two chains took 1.24 and 1.07 ns and the three hops 3.27 ns:

```
Info:   clk-to-q  0.40  0.40 Source filter.row[0].quad[1]_TRELLIS_FF_Q_2.Q
Info:    routing  1.02  1.42 Net filter.row[0].quad[1][2] (49,57) -> (50,56)
Info:      logic  0.35  1.77 Source filter.row[0].quad[0]_CCU2C_B1_CIN_..._CCU2C_COUT$CCU2_COMB0.FCO
Info:      logic  0.33  2.66 Source filter.row[0].quad[0]_CCU2C_B1_CIN_..._CCU2C_COUT$CCU2_COMB0.F
Info:    routing  1.23  3.89 Net filter.row[0].quad[0]_CCU2C_B1_CIN_..._CCU2C_COUT_S0[2] (53,56) -> (63,56)
Info:      logic  0.18  4.07 Source filter.row[0].quad[0]_CCU2C_B1_S1_LUT4_D_1_Z_CCU2C_B0_S1_CCU2C_S1_6_A0_LUT4_Z.F
Info:    routing  1.02  5.09 Net filter.row[0].quad[0]_CCU2C_B1_S1_LUT4_D_1_Z_CCU2C_B0_S1_CCU2C_S1_6_A0 (63,56) -> (63,57)
Info:      logic  0.35  5.44 Source filter.row[0].quad[0]_CCU2C_B1_S1_LUT4_D_1_Z_CCU2C_B0_S1_CCU2C_S1_6$CCU2_COMB0.FCO
Info:      logic  0.33  6.16 Source filter.row[0].quad[0]_CCU2C_B1_S1_LUT4_D_1_Z_CCU2C_B0_S1_CCU2C_S0$CCU2_COMB0.F
Info:      setup  0.00  6.28 Source filter.row_test_TRELLIS_FF_Q_9.DI
Info: 2.89 ns logic, 3.39 ns routing
```

(Carry steps left out, repeated `_CCU2C_COUT_CIN` shortened to `...`.)

## Fix

Each row now sums 14 products in 7, 3 and 1 registered partial sums: seven pairs straight from the multiplier output registers, then groups of three, two and two pairs, then the row as the sum of the three groups. The threshold leaves the rows. The last stage forms `sum = row 0 + row 1` and, beside it, `256 T - row 0 - row 1` in 41 bits, whose sign is the decision (y > 256 T), so no compare or inverter follows it and the decision register takes the carry chain's sign output with `rst_sys || !filled` on its LSR. No adder has more than three operands, and every one maps to at most one rank of 3:2 LUTs and one carry chain. `quad_test`, `row_test` and the `quad[3]` copies are gone. The widths stay exact (37 bits a pair, 38 a group, 39 a row, 40 for `sum` and 41 for the decision). The threshold now enters at the last stage instead of the second row level, so a change of T reaches the outputs two cycles sooner, well inside the specification's L_FILTER + 27 cycles.

`scripts/logic_depth.py` on the filter alone puts the deepest inputs at 5.1 levels (`row_sum`, row 1's four-addend sum) and 5.0 (`row_test`) before, and 4.0 (`decision`), 3.9 (`row_sum`) and 3.8 (the groups) after. Band seed 1 now ends in a row level 2 group:

```
Info:   clk-to-q  0.40  0.40 Source filter.row[0].pair[0]_TRELLIS_FF_Q_3.Q
Info:    routing  1.07  1.47 Net filter.row[0].pair[0][3] (52,59) -> (56,60)
Info:      logic  0.18  1.65 Source filter.row[0].group[0]_TRELLIS_FF_Q_DI_CCU2C_S1_17_A1_LUT4_Z.F
Info:    routing  1.29  2.94 Net filter.row[0].group[0]_TRELLIS_FF_Q_DI_CCU2C_S1_17_A1 (56,60) -> (66,59)
Info:      logic  0.35  3.29 Source filter.row[0].group[0]_TRELLIS_FF_Q_DI_CCU2C_S1_17$CCU2_COMB1.FCO
Info:      logic  0.29  4.54 Source filter.row[0].group[0]_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB1.F
Info:      setup  0.00  4.66 Source filter.row[0].group[0]_TRELLIS_FF_Q_36.DI
Info: 2.17 ns logic, 2.48 ns routing
```

yosys widens the arrays into one register each, so `group[0]` holds all three groups of a row and `row_sum[0]` both rows.

## Results

| shape | seed | r06 tree: fmax | logic / routing | worst path | this run: fmax | logic / routing | worst path |
|---|---|---|---|---|---|---|---|
| free | 1 | 169.32 MHz | 2.95 / 2.96 ns | `quad[0]` to `row_test` | 161.94 MHz | 1.60 / 4.57 ns | `sample_in`, subtract, clamp, tap 27 A input |
| free | 2 | 170.18 MHz | 2.91 / 2.96 ns | `quad[1]` to `row_test` | 179.34 MHz | 1.69 / 3.88 ns | `baseline_in`, subtract, clamp, tap 27 A input |
| split | 1 | 168.63 MHz | 2.89 / 3.04 ns | `quad[1]` to `row_test` | 168.49 MHz | 1.75 / 4.19 ns | `baseline_in`, subtract, clamp, tap 27 A input |
| split | 2 | 165.45 MHz | 2.84 / 3.21 ns | `quad[1]` to `row_sum` | 179.92 MHz | 1.71 / 3.85 ns | `sample_in`, subtract, clamp, tap 27 A input |
| band | 1 | 159.21 MHz | 2.89 / 3.39 ns | `quad[1]` to `row_test` | 214.73 MHz | 2.17 / 2.48 ns | `pair[0]` to `group` |
| band | 2 | 163.56 MHz | 2.95 / 3.16 ns | `quad[1]` to `row_test` | 225.07 MHz | 2.21 / 2.23 ns | `group` to `row_sum` |

The r06 column was made again by `make ooc-filter` on the original file at the start of this run and matches r06 to the last digit. `summary.py` passes every run of the changed file, and `check_mult.py` finds all 28 MULT18X18D with their input and output registers as before.

| build | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| filter alone, packed | 1,455 | 1,624 | 0 | 28 |
| filter with boundary registers, placed | 1,455 | 2,256 | 0 | 28 |
| r06 tree, filter alone, packed | 1,554 | 1,780 | 0 | 28 |
| r06 tree, filter with boundary registers, placed | 1,554 | 2,412 | 0 | 28 |

The filter is 99 LUTs and 156 flip-flops smaller. Of its 1,624 flip-flops, 486 are the delay line, 264 the tag delay and 824 the three row levels.

`tb/unit/shape/run.sh` passes 35 of 35 checks on the changed file, as on the original. With `+seed=2`, `+seed=3` and `+seed=12345` at 50,000 cycles it passes 35 of 35 each. Two faults planted in copies of the changed file failed it: the decision compare as `<=` instead of `<` (4 checks failed) and one pair zero-extended instead of sign-extended (10 checks failed).

## Attempts

Three versions were built. The second is the one in the tree.

| version | free 1 / 2 | split 1 / 2 | band 1 / 2 | COMB / FF | worst path on band |
|---|---|---|---|---|---|
| 7, 3, 1 per row, decision as `-256 T - 1 + row 0 + row 1 >= 0` | 192.27 / 181.82 | 180.25 / 176.74 | 176.21 / 190.55 | 1,456 / 1,624 | `row_sum` to `decision`, 5.68 ns |
| 7, 3, 1 per row, decision as `256 T - row 0 - row 1 < 0` | 161.94 / 179.34 | 168.49 / 179.92 | 214.73 / 225.07 | 1,455 / 1,624 | `pair` to `group`, 4.66 ns |
| 5, 2, 1 per row (3, 3, 3, 3 and 2 products, then 3 and 2) | 181.52 / 187.58 | 175.75 / 177.24 | 195.66 / 186.15 | 1,631 / 1,402 | multiplier output to a first-level group, 5.11 ns |

In the first, the decision needed an inverter LUT after its carry chain, and the 3:2 rank took bit 0 through a LUT of the sum chain, so its path had three LUTs and a chain. The third puts a 3:2 rank directly after the multiplier outputs, whose clock-to-output (0.58 ns) and hop of about 1.9 ns out of the multiplier row then share one cycle with the 3:2 LUT and the chain. The first passed the unit testbench. The third was placed and routed only (same commands on a copy of the flow outside the build folder) and was never simulated.

## Unchecked and weaknesses

- On free and split the worst path is now the sample input, from the boundary register through the baseline subtract and clamp to tap 27's A input register, which this change does not touch. Its length is routing to wherever the placer puts the multiplier of tap 27 (3.07 ns in one hop on free seed 1), so free seed 1 passes with 0.07 ns to spare and is lower than in r06 although its arithmetic is shorter. In the band shape it is not the worst path.

  ```
  Info:   clk-to-q  0.40  0.40 Source sample_in_TRELLIS_FF_Q_2.Q
  Info:      logic  0.29  2.22 Source filter.tap[27].operand_LUT4_Z_7_B_CCU2C_S0$CCU2_COMB1.F
  Info:      logic  0.18  3.06 Source filter.tap[27].operand_LUT4_Z_12.F
  Info:    routing  3.07  6.13 Net filter.x[11] (64,12) -> (36,34)
  Info:      setup  0.04  6.18 Source filter.tap[27].multiplier.A11
  ```

- Only seeds 1 and 2 and only out of context were run, and hold was not examined. The trial build with three filters (`make pnr-trial`) was not run, so r12's trial figures are from the r06 tree.
- Bit-exact behaviour rests on the unit testbench against the reference model. No equivalence proof of the two adder trees was attempted.
- The floorplan derivation (`flow/floorplan_regions.py`), the floorplan specification and the README still carry r06's counts and the band miss. They were not changed in this run.
