# r27: release-2 coefficient store alone, for the release-3 growth estimate

The release-3 bank store doubles the coefficient RAM's depth and needs a valid flag for every word of the second bank. Its growth was estimated from the release-2 store (`rtl/shape/shape_store.sv` at commit 743297c) synthesized on its own with the image's synthesis options, because no release-3 RTL exists. The run decided how the release-3 store keeps its valid flags (shape trigger section, Release 3, Growth).

## Commands

```
make ooc-store
```

runs `yosys -c flow/ooc/shape_store.tcl` (`synth_ecp5 -nowidelut` of `shape_store` and the crossing modules it instantiates), `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only` on the result, and `scripts/flop_cones.py`, which counts the LUT4 cells in the fan-in of the flip-flops whose Q net name begins with `pmt` (the valid flags, whose Q nets yosys lists first under names from the `pmt` generate block) and the LUT4 cells that their outputs feed.

## Figures

```
Info:     Total LUT4s:      1064/83640     1%
Info:         logic LUTs:    686/83640     0%
Info:         carry LUTs:     30/83640     0%
Info:           RAM LUTs:    232/10455     2%
Info:          RAMW LUTs:    116/20910     0%
LUT4 cells: 686
flip-flops named pmt*: 169
LUT4 cells setting them: 251
LUT4 cells fed by them and not setting them: 301
  of which also fed by distributed RAM: 136
  of which fed by them alone: 165
```

yosys gives 686 LUT4, 15 CCU2C, 58 TRELLIS_DPR16X4 and 321 flip-flops. The 58 RAM cells are 30 for the coefficients (3 photomultipliers, 5 columns of 4 bits, 2 cells of 16 words) and 28 for the crossing FIFO (14 columns, 2 cells). nextpnr counts 4 RAM LUTs and 2 RAMW LUTs for each cell, so one 16 x 4 cell is one slice pair of RAM plus the slice that holds its write port, 6 LUTs in the count that the resource record uses. The routed release 2.0 run gave 1,078 LUTs and 309 flip-flops for the store, 14 LUTs more than the packed netlist.

The flag pattern matches 169 flip-flops, one more than the 168 flags, because yosys names a flip-flop after a net that it shares with the flags. The 165 cells fed by the flags alone are the six selects of 1 of 28 flags for the read port, where a select of 1 of N costs N - 1 LUT4 without wide multiplexers (6 x 27 = 162). The 251 cells in the flags' fan-in are one cell a flag that holds it set plus the address decode. The 136 cells fed by both flags and RAM are the gate of the RAM data and everything behind it (read data select, FIFO write data).

## Result

Doubling the flags with the words, as in release 2, costs about 168 more set cells and 165 more select cells, and with the RAM and its select the release-3 store would grow by about 660 LUTs, over the 596 allowed. One flag per coefficient and bank keeps 168 flags for both banks, and the store grows by about 344 LUTs. The estimate is arithmetic on these figures and has not been checked by a synthesis of release-3 RTL.
