# r20: release 2 in the image, both releases on four seeds

Commit 05a868c (RTL, flow and testbench of this record; later commits change documents, tests and scripts only unless the README says otherwise). The runs were made from the working tree of /work/main with `make pnr-seeds SEEDS="1 2 3 4"` (release 1) and `make pnr-release2-seeds SEEDS="1 2 3 4"` (release 2) side by side, followed by `make crossings-all SEEDS="1 2 3 4"`, both judges of `scripts/release_summary.py`, `scripts/resource_record.py` on release-2 seed 1, and `scripts/placement_png.py` for `runs/placement-release2.png`. This is not a release run: the release run of `make release` from a clean clone has not been made for release 2.

## What changed

`digitizer_top` has the parameter `RELEASE` (1 or 2) and builds both images from `flow/rtl_files.f`. Release 2 places `shape_trigger` between the merge and the trigger merge and `shape_store` in the bus unit, with the shape registers in the register file, the stream wait in the host bus, SHAPE_COUNT in the clk_sys status and header word 25 carried from the trigger merge through the slot manager to the write DMA. The trigger merge takes the shape hits with the 28-cycle shape-live rule, SHAPE_STRETCH and SHAPE_COINC, and gates every type with the rule `l + 1 <= c_ref` of the coefficient load. Fields used 48 or more cycles after their copy arrives wait in an eight-entry queue. The flow builds release 2 in place of the trial build, with the whole shape unit held in the bands and its multipliers pinned, and `make release` judges both.

## Place and route

Release 1 (judge: PASS release1: committed seed 1 met, 3 of 3 other seeds met, 4 of 4 seeds placed):

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_sys | 120 | 137.01 | 130.92 | 138.35 | 135.76 |
| clk_sdram | 100 | 119.01 | 132.80 | 128.70 | 106.20 |
| aux_clk | 100 | 165.15 | 138.62 | 147.73 | 151.24 |
| clk_bus | 40 | 93.27 | 91.74 | 97.78 | 98.53 |
| clk_adc0 / 1 / 2 | 120 | 448.03 / 492.13 / 437.45 | 476.87 / 495.29 / 443.07 | 414.77 / 519.48 / 441.31 | 463.82 / 554.02 / 456.41 |
| worst hold ns | 0 | +0.027 | +0.027 | +0.108 | +0.027 |

Release 2 (judge output, excerpt):

```
| clock | target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| adc_dco[0] | 120.00 | no register | no register | no register | no register |
| adc_dco[1] | 120.00 | no register | no register | no register | no register |
| adc_dco[2] | 120.00 | no register | no register | no register | no register |
| aux_clk | 100.00 | 165.67 | 193.27 | 171.29 | 165.21 |
| bus_clk | 40.00 | no register | no register | no register | no register |
| clk_adc0 | 120.00 | 375.09 | 457.04 | 464.90 | 414.77 |
| clk_adc1 | 120.00 | 539.37 | 495.29 | 560.85 | 553.40 |
| clk_adc2 | 120.00 | 415.28 | 394.94 | 396.67 | 364.83 |
| clk_aux | 100.00 | no register | no register | no register | no register |
| clk_bus | 40.00 | 78.94 | 76.77 | 75.09 | 74.83 |
| clk_sdram | 100.00 | 105.50 | 106.84 | 111.86 | 105.34 |
| clk_sys | 120.00 | 133.49 | 141.90 | 122.65 | 131.10 |
| clk_sys90 | 120.00 | 1282.05 | 1060.45 | 1060.45 | 1282.05 |
| worst hold slack ns | 0 | +0.027 | +0.108 | +0.108 | +0.108 |
| shape-trigger area | | shape trigger only | shape trigger only | shape trigger only | shape trigger only |
| placed | | yes | yes | yes | yes |
| routed | | yes | yes | yes | yes |
| verdict | | met | met | met | met |
```

Use of each part of the ring and each band of the area in percent, release 2 (LUT / FF / EBR / MULT):

| region | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| part left strip | 45 / 52 / 50 / 12 | 45 / 52 / 56 / 17 | 44 / 49 / 69 / 12 | 47 / 51 / 62 / 12 |
| part right strip | 25 / 20 / 25 / 8 | 23 / 20 / 19 / 0 | 30 / 26 / 25 / 8 | 19 / 18 / 56 / 8 |
| part bottom band | 21 / 24 / 44 / - | 20 / 23 / 44 / - | 22 / 26 / 48 / - | 18 / 24 / 40 / - |
| part top strip | 49 / 42 / - / - | 34 / 33 / - / - | 28 / 28 / - / - | 30 / 28 / - / - |
| part upper inner strip | 54 / 52 / 93 / - | 56 / 51 / 89 / - | 51 / 51 / 57 / - | 64 / 57 / 75 / - |
| part lower inner strip | 58 / 58 / - / - | 70 / 70 / - / - | 58 / 56 / - / - | 72 / 67 / - / - |
| area | 36 / 47 / 0 / 100 | 36 / 47 / 0 / 100 | 36 / 47 / 0 / 100 | 36 / 47 / 0 / 100 |
| area shape_band0 | 53 / 66 / - / 100 | 53 / 66 / - / 100 | 52 / 65 / - / 100 | 52 / 66 / - / 100 |
| area shape_band1 | 22 / 30 / 0 / 100 | 22 / 30 / 0 / 100 | 23 / 31 / 0 / 100 | 23 / 32 / 0 / 100 |
| area shape_band2 | 52 / 67 / - / 100 | 52 / 65 / - / 100 | 51 / 64 / - / 100 | 51 / 62 / - / 100 |

Release 1 on the same commit, for comparison:

| region | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| part left strip | 33 / 45 / 22 / 15 | 32 / 45 / 38 / 17 | 32 / 46 / 38 / 17 | 32 / 45 / 78 / 17 |
| part right strip | 19 / 16 / 69 / 4 | 18 / 14 / 44 / 0 | 14 / 13 / 38 / 0 | 14 / 11 / 56 / 0 |
| part bottom band | 18 / 20 / 44 / - | 18 / 21 / 43 / - | 20 / 23 / 44 / - | 21 / 25 / 29 / - |
| part top strip | 58 / 61 / - / - | 62 / 59 / - / - | 56 / 60 / - / - | 2 / 4 / - / - |
| part upper inner strip | 63 / 55 / 100 / - | 61 / 56 / 100 / - | 63 / 53 / 100 / - | 70 / 61 / 100 / - |
| part lower inner strip | 83 / 70 / - / - | 86 / 68 / - / - | 85 / 63 / - / - | 95 / 75 / - / - |
| area | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| area shape_band0 | 0 / 0 / - / 0 | 0 / 0 / - / 0 | 0 / 0 / - / 0 | 0 / 0 / - / 0 |
| area shape_band1 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| area shape_band2 | 0 / 0 / - / 0 | 0 / 0 / - / 0 | 0 / 0 / - / 0 | 0 / 0 / - / 0 |

The lower inner strip holds 83 to 95% of its LUTs in release 1 and 58 to 72% in release 2, because release 2's band rows take the shape unit that release 1 leaves empty and the placer spreads the rest differently.

## Smallest margins and their causes

No clock misses, so no ten-path list is given. The worst clk_sys path of each release-2 seed, from `pnr.log`:

| seed | MHz | path | split |
|---|---|---|---|
| 1 | 133.49 | chip C's capture sample to photomultiplier 3's merge multiplier (known issue 3) | 1.23 ns logic, 6.26 ns routing |
| 2 | 141.90 | `u_dsp_trigger.tot_history` block RAM read (4.26 ns clock to output) through two LUTs into `leaving` | 4.62 ns logic, 2.42 ns routing |
| 3 | 122.65 | the trigger unit's reset copy `rst_sys_copy[6]` (4.25 ns across the device, (41,62) to (7,6)) selecting between the port and the queue ahead of SHAPE_STRETCH's clamp and its subtraction into `shape_stretch_last` | 1.88 ns logic, 6.28 ns routing |
| 4 | 131.10 | the same block RAM read as seed 2 | 4.62 ns logic, 3.01 ns routing |

Seed 3's path is new in this commit: the reset selects the value to be clamped. Registering the clamped value of the port and of the queue's head every cycle, and letting the reset only choose between the two registers, would take the clamp off the reset's path. It was not changed, because seed 3 meets 120 MHz and the full-length run of this commit was already running.

## Crossings

`make crossings-all` passes on all eight routed runs. Release-2 seed 1, largest routed delays: clk_bus to clk_sys 4.374 ns against 8.333 ns (asynchronous assertion of a reset copy), clk_sys to clk_bus 2.287 ns against 25 ns, clk_sys90 to clk_sys 1.122 ns against 2.083 ns.

## Resources of release 2, seed 1

Resources of build/release2/pnr/seed1, counted from placement.tsv (cell kinds) and floorplan_cells.tsv (regions)

| part | LUTs | flip-flops | EBRs | multipliers |
|---|---|---|---|---|
| shape_trigger (cells held in the area) | 4,887 | 6,315 | 0 | 84 |
| shape_store (in the bus unit) | 1,045 | 315 | 0 | 0 |
| whole image | 28,825 | 31,687 | 92 | 92 |

| figure | built | estimate | built / estimate |
|---|---|---|---|
| shape trigger LUTs | 5,932 | 19,500 | 0.30 |
| shape trigger EBRs | 0 | 12 | 0.00 |
| shape trigger multipliers | 84 | 84 | 1.00 |
| image LUTs | 28,825 | 45,500 | 0.63 |
| image EBRs | 92 | 112 | 0.82 |
| image multipliers | 92 | 92 | 1.00 |

The image estimate is the sum of the eight units of the architecture's table: 2,800 + 4,800 + 7,000 + 2,000 + 3,000 + 3,900 + 2,500 + 19,500 = 45,500 LUTs, 0 + 0 + 4 + 64 + 20 + 8 + 4 + 12 = 112 EBRs and 0 + 8 + 0 + 0 + 0 + 0 + 0 + 84 = 92 multipliers. A LUT is one TRELLIS_COMB cell, which counts carry-chain and distributed-RAM LUTs as well; the architecture gives no flip-flop estimate.

| device share | LUTs | flip-flops | EBRs | multipliers |
|---|---|---|---|---|
| whole image | 34.5% | 37.9% | 44.2% | 59.0% |

## Field image and upgrade

`make -o pnr -o pnr-release2 flash-release2 SEED=1` put the release-2 bitstream of seed 1 (1,088,534 bytes) in the field region and the release-1 bitstream of seed 1 in the fallback; every layout and content check passed, and the field image ends at 0x20AC31, inside its 4 MiB region. `make flash-upgrade-test` then took the release-1 flash image of this commit (`make flash`, release 1 in both regions) and upgraded its field region to the release-2 bitstream through the flash bridge (field image 22 s, simulation 48 s, comparison 1 s):

```
PASS SECTOR_ERASE of all 64 field sectors, each with a clean status (0 faults)
PASS SECTOR_ERASE in the fallback region at 0x400000 REFUSED with no SPI traffic (FLASH_STATUS 0002, FLASH_COMMAND 3, 0 transactions)
PASS PAGE_PROGRAM in the fallback region at 0x7fff00 REFUSED with no SPI traffic (FLASH_STATUS 0002, FLASH_COMMAND 2, 0 transactions)
PASS SECTOR_ERASE of the jump table sector at 0xff0000 REFUSED with no SPI traffic (FLASH_STATUS 0002, FLASH_COMMAND 3, 0 transactions)
PASS PAGE_PROGRAM of the jump table page at 0xffff00 REFUSED with no SPI traffic (FLASH_STATUS 0002, FLASH_COMMAND 2, 0 transactions)
PASS PAGE_PROGRAM of 8363 pages after 0x000200, 0 blank pages left erased, each with a clean status
PASS READ of the 8364 other image pages equals the image (0 words differ)
PASS flash saw 64 erases and 8364 programs, none outside the field region (0 outside), 8364 of 8364 image pages, none twice (0)
PASS field region 0x000000 to 0x3FFFFF equals the new field image: equal
PASS fallback region 0x400000 to 0x7FFFFF equals the old image: equal
PASS free region 0x800000 to 0xFEFFFF equals the old image: equal
PASS jump table sector 0xFF0000 to 0xFFFFFF equals the old image: equal
```
