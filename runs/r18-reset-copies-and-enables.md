# r18: registered enables and reset copies among their loads, before release 1.0

r16 left four small margins with their causes read and not changed: clk_aux 100.99 MHz (the auxiliary reset through the sample crossing's write-accept into the PPS window counter's reset), clk_sdram 109.22 MHz (the header FIFO's empty compare into its read-register enable), clk_sys 132.14 MHz on the trial (the configuration copy's load enable, one LUT driving registers across the device), and every reset copy placed beside its synchronizer. This round fixes each at its cause and checks the result on two seeds of each build before the release run.

## Changes

- Configuration copies wider than 64 bits load from a kept flop for every 64 bits, one destination edge after the request is seen, so the load enable is a flop driving at most 64 clock enables. `q` and `valid` still change on the same edge.
- The asynchronous FIFO keeps a registered not-empty flag for its reader and for each data group, computed from the next read pointer and the first stage of the write pointer's synchronizer, so each group's read enable is one LUT of `ren` and flops. Old and new ran side by side in a scratch testbench for about 1.17 billion clock edges over nine width and depth settings with no output difference, and a k-induction miter proved them equal for AW up to 5 (AW = 10 ran out of memory). The read DMA registers its skid push beside the EBR, with a two-stage bypass for a pop of the word still being written (side by side with the old unit in 260 store simulations, about 5.2 million cycles, no difference; no proof).
- The auxiliary PPS window is held by a flop instead of the OR of the reset and the crossing's full flag. One write more is held back, so the first sample written still carries count 0. Each auxiliary consumer (crossing write side, window logic, bus side) has its own reset copy.
- `flow/place_copies.py` runs before routing and moves every reset copy to the free flop site nearest the centre of its loads, and every per-part flop to the centre of its copies.
- The options file gives `--placer-heap-cell-placement-timeout 0` (review G5).

## Runs

Round A ran on the working tree with the handshake, auxiliary, placement and option changes only (release seeds 1 and 2, trial seeds 1 and 3). Round B ran on the tree of commit 2662272 with the FIFO and read DMA changes as well and a DCCA on chip A's DCO that was later removed (release seed 1, trial seed 3). The DCCA does not touch a timed path.

| build, seed | clk_sys | clk_sdram | clk_aux | clk_bus | worst hold | routing |
|---|---|---|---|---|---|---|
| r16 release 1, 1 | 137.46 MHz | 116.24 | 119.98 | 89.61 | +0.108 ns | 178 s |
| r16 release 1, 2 | 139.04 | 109.22 | 120.82 | 97.35 | +0.108 ns | 136 s |
| r16 release 1, 4 | 139.06 | 126.52 | 100.99 | 96.48 | +0.108 ns | 103 s |
| r16 trial, 1 | 132.14 | 123.14 | 126.42 | 91.58 | +0.108 ns | 345 s |
| r16 trial, 3 | no legal placement | | | | | |
| A release 1, 1 | 135.19 | 118.13 | 152.16 | 95.01 | +0.108 ns | |
| A release 1, 2 | 143.62 | 120.34 | 138.83 | 79.76 | +0.108 ns | |
| A trial, 1 | 133.05 | 112.18 | 144.43 | 83.76 | +0.027 ns | |
| A trial, 3 | 135.01 | 113.17 | 151.77 | 90.13 | +0.027 ns | 1,297 s |
| B release 1, 1 | 136.67 | 115.26 | 168.55 | 89.12 | +0.108 ns | |
| B trial, 3 | 139.63 | 108.33 | 157.26 | 89.53 | | 325 s |

Trial seed 3 placed in both rounds with the attempt limit off. The named paths are gone from the reports. The worst clk_aux path is now the crossing's full flag into the overflow counter's enable beside the bus (5.93 to 7.20 ns), the worst trial clk_sys path of round A the slot manager's pretrigger length into its refill adder (7.52 ns), and in round B the auxiliary calibration's difference into its multiplier (7.16 to 7.32 ns) and, for clk_sdram, the read DMA's availability and the sequencer's data-output enable (8.68 and 9.23 ns).

`copies.tsv` of round A, release seed 1, shows how far the copies moved, for example the event store's clk_sdram copy from (14,8) beside its synchronizer to (108,26) among its 175 loads, and the muon copy from (39,42) to (69,30) among 923 loads. The loads of most copies span 50 to 100 tiles, because the placer spreads a unit over several parts of the ring, so the centre halves the longest route rather than making it short.

## What failed on the way

- The first version also moved the configuration load flops. Each is fed by a LUT and packed beside it, and the moved flop's data input could not be routed ("Failed to find a route for arc 0 of net u_bus.u_second_copy.u_copy.request_last_LUT4_C_Z", both release seeds). The script now takes only flops fed by a flop.
- The second version found no copy at all, because a flop fed by a flop takes its data on the slice's M input, not DI. Seen in the log line `place_copies: 0 copies and 0 shared flops`, after which the script stops the run as it should.
- A DCCA between chip A's DCO ball and PLL1, meant to take the reference off 6.3 to 6.8 ns of general routing, was promoted by nextpnr but never routed: the net into PLL1's CLKI had no wires in a debug run, while the run finished normally. It was removed before the release.

## Not checked

Seeds 3 and 4 of release 1 and seeds 2 and 4 of the trial were not run in this round; the release run covers all four of both builds. The auxiliary change moves the first auxiliary sample after a clk_aux reset by one write, which the top-level tests (r7_aux_stop, reset_aux_clock, aux_full_trace) accept against the model.
