# r07: full-length run at 1,000 events a second

The run drives the top-level testbench with Poisson triggers at an average of 1,000 a second, 80% photomultiplier coincidences (two or three photomultipliers, 1,800 to 30,000 high-gain codes) and 20% auxiliary pulses, with TRACE_LEN 2,048 and PRETRIG_LEN 640 on all eight channels. The controller model reads every event in order over the bus in bursts of 64 to 160 words with stalls of 0 to 24 cycles. After every eighth event it also requests an event between 2 and 1,000 behind the last one written, which must come back complete, and after every sixteenth one more than 1,100 behind, which must give 0x5A01. Every stream is compared word for word with the reference model, and `trig_out` is compared with the model in every cycle. The PPS period is the testbench's 12,000 cycles (100 us seconds), as in the CI list.

`make full-run` builds and runs it (`tb/top/run.sh rate_check`, then `tb/top/run.sh rate`, output under `build/fullrun`). The test is `rate_run` in `tb/top/tb_tests_rate.svh`, and its plusargs `+rate_ms`, `+rate_hz` and `+rate_aux_percent` set the length, the rate and the auxiliary share.

Two designs were run. The first runs used the working tree of 21:15 (head d2b550a with the uncommitted changes of that time) and found the fault described below. The recorded run used commit 8c87212, which alternates the two DMAs' SDRAM bursts, with the rate run's length set to 400 ms (`+rate_ms=400 +timeout_us=600000` in place of the list's 2,150 ms). Verilator 5.046, one thread, on the shared 15-core machine at a load of 15 to 18.

## Capture bypass

The run uses a build variant of its own (`tb/top/run.sh rate`, defines FAST_FRONT and RATE_PROBES). In it the three ADC chip models stop their clocks before reset, so the 36 LVDS lanes and the DCOs never toggle, and the testbench forces `cap_sample`, `cap_dead`, `cap_trained`, `cap_training` and `cap_train_failed` at the capture unit's outputs. The forced samples are the forwarded-edge samples that the chip models would have sent, taken from the testbench's sample ring L_CAP (16) cycles after their edge, and the forced dead flags read live. Everything from the capture outputs on is the real RTL: calibration and merge, triggers, trace slots, write DMA, SDRAM controller and model, read DMA, readout crossing and host bus. The auxiliary channels stay real (100 MHz CMOS model, auxiliary capture and its FIFO).

**Capture and training are not exercised by this run.** They are covered by the CI list of the top-level testbench (smoke, r3_boundary, r4_relock, one_edge and the reset_adc tests train every chip against per-lane skews) and by the capture unit tests.

The force was checked in two ways. In the rate build, the value that the trace slots sample on each clk_sys edge is compared with the expected forwarded-edge sample for 200,000 cycles after bring-up, with 0 differences, and `trig_out` and the complete events match the model, so the capture logic behind the forced nets does not fight them. The check was seen to fail: with the forced value set on the clock edge itself it reached the logic one cycle late, and the check reported 99 differing cycles of 200,000 while the pin comparison reported `trig_out` one cycle late and the scoreboard found no model event for the first event. The generator now sets the value in the middle of the cycle. `run.sh rate_check` builds the real capture with the same probes and compares its output with the same expected samples. There the trace slots saw exactly the expected samples in all 129,026 cycles compared after training (1.4 ms simulated in 135 s), so the forced stream is the one that trained capture delivers.

## Simulation speed

| build | speed | 2.15 s would take |
|---|---|---|
| CI build, smoke (chips drive the lanes) | 5.6 us/s | 107 h |
| rate check build (real capture, rate probes) | 10.4 us/s | 57 h |
| rate build, no triggers | 59.6 us/s | 10.0 h |
| rate build, 2,000 triggers a second | 51.7 to 75.7 us/s | 7.9 to 11.6 h |
| rate build, `--threads 4` | under 9.3 us/s (stopped after 145 s short of 1.35 ms) | |

The rate build is compiled with `-O3 -CFLAGS -O2`. A profile of the rate build shows 41% of the time in the evaluation of the active-region triggers and the logic placed there, which threads do not spread, and with the machine fully loaded four threads were more than six times slower than one, so the run uses one thread. At the measured speed the 2,044 events that wrap the ring need 10 to 12 hours, well above the 3 hours aimed for.

Two runs were therefore started. The fitted run covers 600 ms of triggers, about 600 events in about 3.3 hours, and does not wrap the ring. The full-count run covers 2,150 ms, about 2,150 events and one wrap, projected at 12 hours.

## Fault found in the first runs: data port time-out while the write DMA copies

Every run at the full trace length inserts 0xDEAD into the event stream when a readout overlaps the copy of a later event. In a 4 ms check run at 2,000 triggers a second the first fault came in cycle 100,821, while event 0 was read, at word 10,784 of 16,418, and the first header word can be hit as well (event 2):

```
[840213000] data port time-out in cycle 100821, reading event 0 word 10784, write DMA copying for 80.2 us
[1008665000] ERROR: event 0: trailer 0x0225
[1008665000] ERROR: event 0: 4099 words differ from the model
[1653338000] data port time-out in cycle 198396, reading event 2 word 0, write DMA copying for 68.0 us
[2260040000] ERROR: event 2: header marker 0xdead
```

A copy takes 89.0 us on average (longest 90.1 us). The arbiter gives the write DMA the SDRAM whenever it has a command, and during a copy it always has one, so the read DMA gets no grant for the whole copy. The skid buffer (512 words of 32 bits) and the readout FIFO (1,024 words) hold about 2,048 bus words, about 51 us of reading at the bus rate, and less at the start of a stream. The port then waits 1,024 edges (25.6 us) and gives 0xDEAD with ACCESS_ERROR, as the interface manual states, and the stream goes on behind it. The controller takes 0xDEAD as a sample word, so every later word of the event is one place late and its trailer is left in the FIFO, where the next request found it as its status word. The request-to-first-header-word time is therefore bounded by a copy, not by the read DMA.

The controller model now reads single words after a failed stream until the port is empty and READOUT_BUSY is clear, so the events after a fault are compared cleanly and the fault is counted once for each event it hits. At 1,000 events a second a 470 us readout overlaps a copy for most events.

The fault is not the `aux_full_trace` stall. That test is no longer listed as a known miss, its fix appears to be the 11-bit channel word count that this build contains, and it reads its two events only after both are written, so no copy overlaps its readout. No CI test reads a full event while another one is copied. The fix belongs to the event store and bus readout and needs either a share of the SDRAM for the read DMA during a copy, or readout buffering and a port time-out that together outlast a copy (89 us measured, 132.8 us in the slot-loss derivation). The arbiter now alternates the two DMAs' bursts when both request (commit c9e2574), and the run of commit 8c87212 below had no readout time-out.

## Results, commit 8c87212

The run covered 400.19 ms of Poisson triggers at 1,000 a second and took 5,695 s of wall time (71.8 us of simulated time a second).

| figure | value |
|---|---|
| triggers planned (auxiliary), accepted, events written | 409 (86), 409, 409 |
| slot losses (LOST_COUNT, model) | 0, 0 |
| free slots at each accept: 0, 1, 2, 3, 4 | 0, 1, 7, 35, 366 |
| write DMA copies, mean and longest | 409, 99.9 us, 120.5 us |
| write rate, read rate | 33.55 MB/s, 37.74 MB/s |
| bus selected (cs_n low) | 49.3% of 16,007,601 clk_bus cycles |
| SDRAM cycles in copies, in reads | 10.2%, 47.0% |
| events read in order: complete, failed | 408, 1 |
| requests inside the latest 1,024 | 51 of 51 complete |
| requests outside the latest 1,024 | none made, since fewer than 1,100 events were written |
| streams compared with the model, failed | 460, 1 |
| longest request to first word, to first header word | 0.47 us, 1.80 us (event 247) |
| data port time-outs | 2: the bring-up drain of the empty port, and the resynchronization after the failed event |
| ring wraps | 0 (409 events against 2,044 records) |
| capture view compared with the forwarded-edge samples | 200,000 cycles, 0 differ |

With the bursts alternating, the copy takes 99.9 us on average and 120.5 us at most while the readout runs, within the 132.8 us of the slot-loss derivation, and no readout timed out. No trigger was lost and no trigger found fewer than one free slot. About 400 triggers cannot measure a loss rate near the specification's 1e-4 (0.02 losses expected at the derived 4.6e-5), so the figure that counts is the derivation, and the run shows its inputs: the copy time and the free slots at each accept.

One stream disagreed with the model:

```
[244729565000] ERROR: event 235 (model 235): header word 24 is 0x0257, model 0x0280
[244729565000] ERROR: event 235 (model 235): header word 31 is 0xec09, model 0xecde
[244729565000] ERROR: event 235: 2 words differ from the model
```

Header word 24 is the number of auxiliary samples written before the auxiliary reference: the design reports 599, the model 640 (PRETRIG_LEN), and the checksum follows. Every sample word of the event matched, so the traces are the same and only the count of valid auxiliary history differs; the slot was claimed soon after its refill, where the refill rule counts PRETRIG_LEN auxiliary samples. The cause is not found, and the test stays failed.

## Not checked

- The ring wrap and the requests outside the latest 1,024 events: at the measured speed the 2,044 events that wrap the ring take 10 to 12 hours, longer than a session allows, so the list's 2,150 ms run was not made. `cover_ring` in the full list covers the request window with 1,030 events at a higher rate.
- Capture and training, which the rate build bypasses.
- A PPS period of one real second, because bring-up waits for the second PPS edge after arming.

## Earlier runs and the fault they found

The 7 ms check run at 2,000 triggers a second on the tree of 21:15 ran the whole chain before the fault was fixed, with the figures below.

| figure | check run, 2,000 a second |
|---|---|
| simulated time, wall time | 7.26 ms, 143.6 s |
| triggers planned, accepted, events written | 12, 12, 12 |
| slot losses (LOST_COUNT, model) | 0, 0 |
| free slots at each accept | 4 at 9, 3 at 3 |
| write DMA copies, mean and longest | 12, 89.0 us, 90.1 us |
| write rate over the 6.9 ms window | 57.1 MB/s |
| read rate over the window | 61.8 MB/s |
| bus selected (cs_n low) | 88.7% of clk_bus cycles (reads fell behind at twice the rate) |
| longest request to first word, to first complete header word | 0.47 us, 0.57 us |
| events read in order, complete, failed | 12, 5, 7 (all by data port time-outs) |
| inside requests complete | 1 of 1 |
| data port time-outs | 22, one of them in the bring-up drain |

The specification's slot-loss bound is 1e-4 a trigger. Its derivation (event store, Slot loss) takes a copy time of 132.8 us, and the copy measured here is 89.0 us, so the loss at 1,000 triggers a second is lower than the derived 4.6e-5. A run of about 2,000 triggers cannot measure a rate of that size (0.1 losses expected at the derived figure), so the run counts the losses, checks that each is reported, and records the free slots at each accept, which show how close the run came to a loss.

