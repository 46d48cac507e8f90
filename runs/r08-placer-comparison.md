# r08: heap against static placer, one reserved block

The netlist of commit fca66cd (release 1 before the boundary registers, 21,297 LUTs) was placed and routed twice on seed 1, with the default placer (`--placer heap`) and with `--placer static`, side by side on the same machine. Both kept every cell out of one provisional reserved block, columns 22 to 115 and rows 30 to 62, the shape of two multiplier rows of 42 that the floorplan section derives (its final coordinates came later). Both used the committed options otherwise.

| placer | placement | HPWL after legalisation | final placer wirelength | routing | clk_sys | clk_sdram | clk_aux | clk_bus |
|---|---|---|---|---|---|---|---|---|
| heap | 165 s | 180,766 | 222,757 | 1,751 s, complete | 87.44 MHz | 108.12 | 124.70 | 88.42 |
| static | 256 s (SA refinement) | 436,711 | 295,595 | stopped after 1,998 s with 55,275 overused wires | 56.33 (placement estimate) | 79.38 (estimate) | 121.11 (estimate) | 66.45 (estimate) |

The static placer's analytic phase does not see the region constraint, so its strict legalisation has to move the cells that it spread into the block out to the ring:

```
Info: system potential: 1097.143066 hpwl: 166122.593750
Info: Strict legalising 26649 cells...
Info: HPWL after legalise: 436711.000000 (delta: 270588.406250)
```

The heap placer legalises against the regions as it goes (HPWL 180,766 after legalisation), uses a quarter less wire and routes. With a reserved area, which every release-1 and trial build has, the static placer is the worse choice on this design, so the committed options keep the default placer. Router2 was not tried in this run.

The heap run is also the first release-1 result with one block instead of three bands: 87.44 MHz against r04's 81.41 MHz best with the bands, on a netlist without the later fixes. Its late clk_sys endpoints were 95 in the slot manager (9.73 ns), 16 in capture chip 2's alignment control, 16 in the auxiliary merge products, 11 in the muon leading-bit chains and 14 in the status multiplexer `lane_pick` of sys_status_regs, all causes that the next netlist addresses except the last. Routing took 29 minutes, against 6 to 9 minutes without regions in r04.
